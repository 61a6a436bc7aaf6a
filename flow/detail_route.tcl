source [file dirname [info script]]/platform.tcl
read_db $::env(RESULTS)/7_grt.odb
read_guides $::env(RESULTS)/7_grt.guide
set reports $::env(REPORTS)

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $::env(RESULTS)/8_route.odb
