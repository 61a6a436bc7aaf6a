# HOLD SLACK BY ENDPOINT, FROM AN ESTIMATE OR FROM EXTRACTION
# Run as: DATABASE=x.odb PARASITICS=global_route|extracted OUT=file \
#   openroad -no_init -exit scripts/hold_estimate.tcl   (with the Makefile's environment)
# Writes one line per endpoint, "endpoint PIN SETUP HOLD" in ps, the worst over the loaded
# corners, with the global-route estimate of the flow's global route stage or the extraction
# of its final stage. scripts/hold_estimate.py compares two such files: the difference on
# the same netlist is what routing does to each endpoint's slack.
set flow [file dirname [info script]]/../flow
source $flow/corners.tcl
source $flow/platform.tcl
source $flow/checks.tcl
source $flow/extract.tcl
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
  global_route {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
  }
  extracted {
    extract_routed $::env(PLATFORM_DIR)
  }
  default {
    utl::error FLW 131 "PARASITICS must be global_route or extracted, not $::env(PARASITICS)"
  }
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set stream [open $::env(OUT) w]
set count 0
foreach pin [sta::endpoints] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.2f $slack] : "-"}]
  }
  puts $stream "endpoint [get_full_name $pin] [join $slacks]"
  incr count
}
close $stream
if {$count == 0} {
  utl::error FLW 132 "No endpoint in $::env(DATABASE)"
}
puts "hold estimate: $count endpoints written to $::env(OUT)"
