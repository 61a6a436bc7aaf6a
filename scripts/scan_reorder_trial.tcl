# SCAN REORDER TRIAL ON A TREE-STAGE DATABASE
# Run as: TRIAL_DB=6_cts.odb TRIAL_CHAINS=scan_chains.tsv TRIAL_REORDER=0|1 TRIAL_WORK=dir \
#   openroad -no_init -exit scripts/scan_reorder_trial.tcl   (with the Makefile's environment)
# The tree stage's hold buffers (hold<N>) are taken out again, the chains are reordered by
# clock leaf or left as they are, and the tree stage's repair (repair_corners) runs again.
# It reports the hold buffers that the repair adds and the hold slack at each corner. A
# trial measures; it writes nothing back to the flow's results.
set flow [file dirname [info script]]/../flow
source $flow/corners.tcl
source $flow/platform.tcl
source $flow/checks.tcl
source $flow/scan_reorder.tcl
set work $::env(TRIAL_WORK)
file mkdir $work
read_db $::env(TRIAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

set holds [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^hold[0-9]+$}]
if {[llength $holds] == 0} {
  utl::error FLW 129 "$::env(TRIAL_DB) holds no hold buffer named hold<N>"
}
# Each hold buffer is taken out by moving its output's loads onto its input net. (The
# resizer's remove_buffers, handed this list, removed 10,535 buffers, the clock tree's too.)
set before [llength [$block getInsts]]
set kept 0
foreach name $holds {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    incr kept
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set removed [expr {$before - [llength [$block getInsts]]}]
puts "trial: [llength $holds] hold buffers, $removed removed, $kept kept (a port on the output)"
if {$removed + $kept != [llength $holds]} {
  utl::error FLW 130 "$removed hold buffers removed and $kept kept, of [llength $holds]"
}
puts "trial: with the hold buffers removed"
report_worst_slack -min -digits 1
report_tns -min -digits 1

file copy -force $::env(TRIAL_CHAINS) $work/scan_chains.tsv
if {$::env(TRIAL_REORDER)} {
  lassign [reorder_scan_chains $work/scan_chains.tsv] before after
  puts "trial: leaf crossings $before before, $after after"
}
estimate_parasitics -placement
puts "trial: before the repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
set added [repair_corners]
detailed_placement
estimate_parasitics -placement
puts "trial: repair added $added instances (reorder $::env(TRIAL_REORDER))"
foreach corner {ss tt ff} {
  puts "trial: corner $corner"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
}
write_db $work/trial.odb
