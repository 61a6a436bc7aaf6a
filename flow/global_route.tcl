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
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
utl::teeFileBegin $reports/grt_before_repair.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

# REPAIR
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_dont_use $::env(DONT_USE)
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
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
utl::teeFileBegin $reports/grt_summary.txt
puts "hold repair added $hold_buffers instances"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {ss tt ff} {
  puts "corner $corner setup"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  puts "corner $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_design_area
report_wire_length -net * -global_route -summary
utl::teeFileEnd
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/grt_setup.txt
foreach corner {ss tt ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/grt_hold_$corner.txt
}
