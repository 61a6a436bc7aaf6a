# Three corners for the stages from the clock tree on: setup closes at ss, hold at ss, tt and ff.
# The macros have one typical view, read at each corner; the SDC derates it.
set ::multi_corner 1
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(LIBERTY_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# REPAIR
# Setup at ss, then hold at every corner. The delay cells that the platform bars (HB*xp67)
# are freed for hold alone. Returns the number of instances that hold repair added.
proc repair_corners {} {
  set block [ord::get_db_block]
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100
  set before [llength [$block getInsts]]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
  set_dont_use $::env(DONT_USE)
  return [expr {[llength [$block getInsts]] - $before}]
}

# REPORTS
# A summary of every corner, the 20 worst setup paths at ss and the 20 worst hold paths at
# each corner, under the stage's name.
proc report_corners {stage lines} {
  set reports $::env(REPORTS)
  utl::teeFileBegin $reports/${stage}_summary.txt
  foreach line $lines {
    puts $line
  }
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  foreach corner {ss tt ff} {
    puts "corner $corner setup"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    puts "corner $corner hold"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
  }
  report_design_area
  utl::teeFileEnd
  report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
  foreach corner {ss tt ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.txt
  }
}
