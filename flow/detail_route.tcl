source [file dirname [info script]]/platform.tcl
read_db $::env(RESULTS)/7_grt.odb
read_guides $::env(RESULTS)/7_grt.guide
set reports $::env(REPORTS)

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $::env(RESULTS)/8_route.odb
