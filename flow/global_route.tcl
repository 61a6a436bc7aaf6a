source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(RESULTS)/6_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals stay on M2 to M7, so that M1 is left to the cells and a metal-only change never
# touches it. Clocks start at M4. M8 and M9 carry the grid alone.
# Run 4's router put 71% of the wire on M2 and M3 and left M5 to M7 nearly empty, and the
# detailed route stalled at 11,500 violations, 6,200 of them shorts on M3. Larger
# adjustments on M2 and M3 move a fifth of that wire to M4 and M5.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
utl::teeFileBegin $reports/grt_before_repair.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

# REPAIR
set hold_buffers [repair_corners]
global_connect

# INCREMENTAL ROUTE OF THE REPAIRED NETS
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
check_placement -verbose -report_file_name $reports/grt_placement_violations.txt
estimate_parasitics -global_routing

write_db $::env(RESULTS)/7_grt.odb
write_guides $::env(RESULTS)/7_grt.guide

# REPORTS
report_corners grt [list "hold repair added $hold_buffers instances"]
utl::teeFileBegin $reports/grt_wire_length.txt
report_wire_length -net * -global_route -summary
utl::teeFileEnd
