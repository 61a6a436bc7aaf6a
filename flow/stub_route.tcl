set work $::env(WORK)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

# SCRATCH DESIGN
# Every held net is special wiring, and each pin of a changed net is the M2 stub of a
# generated master, so that the router reaches it on M2 and draws no V1.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_lef $work/stub_masters.lef
read_def $work/held_stubs.def

# GLOBAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/stub_congestion.rpt

# DETAILED ROUTE
file delete -force $reports/stub_drc.rpt
set start [clock seconds]
detailed_route -output_drc $reports/stub_drc.rpt -verbose 1 {*}[expr {[info exists ::env(ROUTE_ARGS)] ? $::env(ROUTE_ARGS) : ""}]
set seconds [expr {[clock seconds] - $start}]
if {![file exists $reports/stub_drc.rpt]} {
  utl::error FLW 81 "detailed_route wrote no $reports/stub_drc.rpt"
}
set drc [open $reports/stub_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts "stub route: $violations violations, $seconds s, peak [expr {$peak_kb / 1024}] MB"
write_db $work/routed.odb
