source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/extract.tcl
read_db $::env(RESULTS)/8_route.odb
set reports $::env(REPORTS)
set block [ord::get_db_block]

# HOLD REPAIR ON THE ROUTED DATABASE
# Status: on run 8 the repair and the incremental global route ran (714 cells, 1,425
# nets), but the detailed route below then took up every net again, reached over a million
# violations at 30% of its first iteration and 45 GB, and was stopped. The stage is not yet
# in the chain to the final stage.
# Hold was repaired to 10 ps at global route, with wire parasitics estimated from the global
# route. Timed with parasitics extracted from the routed wires, run 8 missed hold at 5
# endpoints in sign-off, by up to 6.6 ps at ff. This stage times the routed database with
# extracted parasitics at ss, tt and ff, adds delay cells where hold fails, places only
# the new cells, and routes the nets that they touch.

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed $::env(PLATFORM_DIR)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

utl::teeFileBegin $reports/eco_before.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {ss tt ff} {
  puts "corner $corner hold"
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
utl::teeFileEnd

# The state of every instance before the change: only new cells may move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
set_dont_use $::env(DONT_USE)
global_connect

# PLACEMENT OF THE NEW CELLS
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose -report_file_name $reports/eco_placement_violations.txt

# ROUTING OF THE CHANGED NETS
# A net is rerouted when it reaches a new cell or a cell that moved or changed size.
set changed_nets {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets $net 1
    }
  }
}
foreach net [dict keys $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold eco: $added cells added, [dict size $changed_nets] nets to route again"
# The incremental router reported congestion around the new cells on run 8; the detailed
# router resolves it.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
write_guides $::env(RESULTS)/8_eco.guide
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1

write_db $::env(RESULTS)/8_eco.odb

# REPORTS
extract_routed $::env(PLATFORM_DIR)
report_corners eco [list "hold eco added $added instances"]
