set flow [file dirname [info script]]
set input $::env(ECO_INPUT)
set nets $::env(ECO_NETS)
set output $::env(ECO_OUTPUT)
set guides [expr {[info exists ::env(ECO_GUIDES)] ? $::env(ECO_GUIDES) : "-"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 0}]
set widened [expr {[info exists ::env(ECO_WIDEN)] ? $::env(ECO_WIDEN) : 0}]
set stage [file rootname [file tail $output]]
if {$round > 0} {
  set stage ${stage}_v1_round$round
}
set work $::env(RESULTS)/${stage}_scratch
if {$widened > 0} {
  set work $::env(RESULTS)/${stage}_widen${widened}_scratch
}
set reports $::env(REPORTS)
file mkdir $work $reports
set_thread_count $::env(THREADS)
set splice [list openroad -python -exit $flow/eco_splice.py]

# HELD NETS
# Every routed net outside the change list goes into a scratch DEF as a special net, with
# its shapes as special wires. The router then neither moves them nor builds access to
# their pins. A plain detailed_route on the database took up every net again.
exec {*}$splice hold $input $nets $guides $work/held.def $work/changed.guide $work/wires_before.txt \
  >@ stdout 2>@ stderr

# SCRATCH DESIGN
# The scratch design is read from DEF, as the router has been seen to crash on a database
# whose nets were made special in place.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $work/held.def

# V1 BLOCKAGES
# ECO_BLOCKS names files of V1 blockages, one rectangle per line in database units: those
# that keep a metal-only edit's vias on its pins (flow/eco_splice.py pinvias) and, in a
# round of the V1 guard (below), those around the V1 shapes drawn inside the nearby
# cells. They exist in the scratch design only.
if {[info exists ::env(ECO_BLOCKS)]} {
  set v1 [[ord::get_db_tech] findLayer V1]
  foreach path $::env(ECO_BLOCKS) {
    set count 0
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 0} {
        continue
      }
      if {[llength $line] != 4 || [lsearch -not [lmap value $line {string is integer -strict $value}] 1] >= 0} {
        utl::error FLW 82 "$path: not a rectangle: $line"
      }
      odb::dbObstruction_create [ord::get_db_block] $v1 {*}$line
      incr count
    }
    close $file
    if {$count == 0} {
      utl::error FLW 83 "$path holds no blockage"
    }
    puts "eco route: $count V1 blockages from $path in the scratch design"
  }
}

# GUIDES
# Without a guide file, the scratch design is routed globally, and only the changed nets
# are signal nets in it.
set_routing_layers -signal M2-M7 -clock M4-M7
if {$guides eq "-"} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -congestion_report_file $reports/${stage}_congestion.rpt
} else {
  read_guides $work/changed.guide
}

# DETAILED ROUTE
file delete -force $reports/${stage}_drc.rpt
set start [clock seconds]
detailed_route \
  -output_drc $reports/${stage}_drc.rpt \
  -verbose 1
set seconds [expr {[clock seconds] - $start}]

# The router writes its marker file even when it is empty, so a missing file is a failure.
if {![file exists $reports/${stage}_drc.rpt]} {
  utl::error FLW 81 "detailed_route wrote no $reports/${stage}_drc.rpt"
}
set drc [open $reports/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc]]
close $drc
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts "eco route: $violations violations, $seconds s, peak [expr {$peak_kb / 1024}] MB"
write_db $work/routed.odb

# WIDENING
# Held nets are special wires in the scratch design, so the router cannot move one that a
# changed net's new cell or wire now meets: a short between the two stays. When the route
# leaves violations, the held nets that they name lose their wires and the route runs
# again in a run of this script of its own, with those nets added to the changed ones and
# routed from a global route of the scratch design. At most two such runs; the one that
# widened stops here.
if {$violations > 0 && $round == 0 && $widened < 2} {
  set next [expr {$widened + 1}]
  file copy -force $reports/${stage}_drc.rpt $reports/${stage}_drc_widen$next.rpt
  exec {*}$splice widen $input $nets $reports/${stage}_drc.rpt $work/widened.odb $work/widened_nets.txt \
    $reports/${stage}_widen_$next.txt >@ stdout 2>@ stderr
  array set ::env [list ECO_WIDEN $next ECO_INPUT $work/widened.odb ECO_NETS $work/widened_nets.txt \
    ECO_GUIDES - ECO_OUTPUT $output]
  exec openroad -exit $flow/eco_route.tcl >@ stdout 2>@ stderr
  exit
}

# SPLICE AND CHECKS
# Only the changed nets' wires are copied from the scratch design into the input database.
# The step fails on a held net whose wire differs, an unrouted or open changed net, or a
# remaining violation.
exec {*}$splice splice $input $nets $work/routed.odb $output $work/wires_before.txt \
  $reports/${stage}_route.txt $violations $seconds [expr {$peak_kb / 1024}] >@ stdout 2>@ stderr
exec {*}$splice placement $output $reports/${stage}_placement.txt >@ stdout 2>@ stderr

# V1 GUARD
# The routed result is searched for router V1 too close to a V1 drawn inside a cell
# (flow/eco_splice.py v1guard). Each round routes the nets that carry one again, in a run
# of this script of its own, with every other wire held and V1 blockages around the cell
# shapes nearby. The stage fails if any is left after three rounds.
# A round's own run stops here; the first run goes on with the guard and the comparison.
if {$round == 0} {
  set file [open $nets]
  set routed [split [string trim [read $file]] "\n"]
  close $file
  set blocks $work/v1_blocks.txt
  file delete -force $blocks
  for {set next 1} {1} {incr next} {
    if {$next > 3} {
      exec {*}$splice v1guard $output $::env(ECO_CELL_V1) check >@ stdout 2>@ stderr
      break
    }
    set found $work/v1_nets_$next.txt
    exec {*}$splice v1guard $output $::env(ECO_CELL_V1) $work/v1_unwired.odb $found $blocks \
      $reports/${stage}_v1_guard_$next.txt >@ stdout 2>@ stderr
    set file [open $found]
    set names [string trim [read $file]]
    close $file
    if {$names eq ""} {
      puts "eco route: V1 guard round $next found nothing to route again"
      break
    }
    set routed [lsort -unique [concat $routed [split $names "\n"]]]
    set saved [array get ::env ECO_*]
    set round_blocks [expr {[info exists ::env(ECO_BLOCKS)] ? [concat $::env(ECO_BLOCKS) $blocks] : $blocks}]
    array set ::env [list ECO_ROUND $next ECO_INPUT $work/v1_unwired.odb ECO_NETS $found \
      ECO_GUIDES - ECO_BLOCKS $round_blocks ECO_OUTPUT $output]
    exec openroad -exit $flow/eco_route.tcl >@ stdout 2>@ stderr
    array unset ::env ECO_*
    array set ::env $saved
  }
  set all_nets $work/all_nets.txt
  set file [open $all_nets w]
  puts $file [join $routed "\n"]
  close $file

  # REFERENCE DATABASE
  if {[info exists ::env(ECO_BASE)]} {
    exec {*}$splice compare $::env(ECO_BASE) $output $all_nets >@ stdout 2>@ stderr
  }
}
