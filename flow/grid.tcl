# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Signals keep M1 to M7, so the rails are joined straight to the M9 straps by via stacks.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.8 -pitch 7.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# A wider cut pitch than pdngen's own keeps the V6 and V8 arrays within the spacing rules.
# Each stack is two cuts wide: a full-width stack at every rail closed a 0.8 um column of
# M3, M5 and M7 under every strap (22% of the vertical tracks).
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# MACRO GRID
# The macro stacks are four cuts wide, 0.37 um. Full-width pads broke the M7 maximum width
# over the macros and the M5 width rule where a strap crosses a macro's edge.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4

pdngen

# M9 WIDTH
# Every M9 strap is widened about its centre after pdngen, to 1.9 um where the other net's
# straps leave room, so that its stacks stay two cuts wide where pdngen put them for the
# 0.8 um strap. M9 carries the block's current from the feed points, and sign-off gives it
# 0.4 ohm a square. The deck allows 2 um and wants 1 um between wide straps. A strap that
# pdngen adds in a narrow channel stands closer to its neighbours, so each strap takes only
# half the room beyond 1 um to the nearest strap of the other net.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set straps {}
foreach net_name {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set spacing [expr {int(1.0 * $dbu)}]
set widest [expr {int(0.55 * $dbu)}]
set widened 0
foreach strap $straps {
  lassign $strap net_name x0 y0 x1 y1
  set extra $widest
  foreach other $straps {
    lassign $other other_net ox0 oy0 ox1 oy1
    if {$other_net eq $net_name || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    set gap [expr {$ox0 >= $x1 ? $ox0 - $x1 : $x0 - $ox1}]
    if {$gap < 0} {
      continue
    }
    set room [expr {($gap - $spacing) / 2}]
    if {$room < $extra} {
      set extra [expr {max(0, $room)}]
    }
  }
  if {$extra > 0} {
    set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $m9 [expr {$x0 - $extra}] $y0 [expr {$x1 + $extra}] $y1 STRIPE
    incr widened
  }
}
puts "grid: [llength $straps] M9 straps, $widened widened"

# M8 STRAPS
# pdngen builds no via stack through a grid layer, so the horizontal M8 straps are drawn
# here, one over every sixth rail of each net, across the whole core. In the rows each lies
# right above a rail of its own net, where that rail's stacks to M9 pass through and join it,
# and it keeps 0.1 um from the other net's stacks on the rails beside. Across the macros the
# straps join the M9 straps above a macro to those beside it, so that a macro does not draw
# its current tens of microns along single M9 straps to the nearest feed.
# Rail j (from the core's bottom edge) is VSS when j is even, VDD when it is odd, so a
# strap of one net every three rails is the densest that keeps the other net's stacks clear.
#
# Over a macro a strap runs on the row of its own net's M4 pins nearest to its rail, so
# that the macro stacks of that row lie inside it and the other net's rows, 0.384 um to
# either side, keep 0.22 um from it: no macro stack is left out. Where that row is off the
# rail, the strap steps from its rail to that row 0.55 um out in the halo, through a
# connector as wide as the strap, and back on the far side. The nearest row is at most
# 0.384 um off the rail, and the other net's straps are 0.81 um away, so steps of the two
# nets at one place keep 0.1 um apart. Over macros side by side the pieces stand alone,
# without steps, as steps in a narrow channel cross those of the other net. A strap that
# passes within 0.26 um of a macro's outer pin row stops 0.55 um into the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set half_width [expr {int(0.144 * $dbu)}]
set row_pitch [expr {int(0.270 * $dbu)}]
# A stack's V7 and V8 reach 0.04 um either side of its pin row.
set inside [expr {$half_width - int(0.040 * $dbu)}]
set step_at [expr {int(0.55 * $dbu)}]
set core [$block getCoreArea]
set rails {}
foreach row [$block getRows] {
  dict set rails [[$row getBBox] yMin] 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc grid_over_macro {macros x y} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
# The rows of a macro's pins of each net, read from the V4 cuts of its stacks.
set pin_rows {}
foreach net_name {VSS VDD} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getTechVia] eq "NULL" && [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {![string match -nocase via45* [$via getName]]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach m $macros {
        lassign $m x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set pin_rows $net_name $m $y 1
        }
      }
    }
  }
}
# Macros that stand side by side closer than two halos count as one where the rows of their
# pins line up: the strap runs across both on one row. Where no row lines up, each keeps
# its own piece, ended 0.1 um short of the gap between them.
set units {}
set unit_rows {}
set trim [expr {int(0.1 * $dbu)}]
foreach m [lsort -integer -index 0 $macros] {
  lassign $m x0 y0 x1 y1
  set last [lindex $units end]
  if {[llength $units] && [lindex $last 1] < $y1 && [lindex $last 3] > $y0 && $x0 - [lindex $last 2] < 2 * $step_at} {
    set common [expr {[lindex $last 1] == $y0 && [lindex $last 3] == $y1}]
    foreach net_name {VSS VDD} {
      set rows {}
      foreach row [dict keys [dict get $pin_rows $net_name $m]] {
        if {[dict exists $unit_rows $last $net_name $row]} {
          lappend rows $row
        }
      }
      if {[llength $rows] == 0} {
        set common 0
      }
      dict set joined_rows $net_name $rows
    }
    if {$common} {
      set unit [list [lindex $last 0] $y0 $x1 $y1]
      foreach net_name {VSS VDD} {
        foreach row [dict get $joined_rows $net_name] {
          dict set unit_rows $unit $net_name $row 1
        }
      }
      lset units end $unit
      continue
    }
    # No common row: both pieces end short of the gap.
    lset units end 2 [expr {[lindex $last 2] - $trim}]
    dict set unit_rows [lindex $units end] [dict get $unit_rows $last]
    set x0 [expr {$x0 + $trim}]
  }
  set unit [list $x0 $y0 $x1 $y1]
  foreach net_name {VSS VDD} {
    if {[dict exists $pin_rows $net_name $m]} {
      dict set unit_rows $unit $net_name [dict get $pin_rows $net_name $m]
    }
  }
  lappend units $unit
}
# Each strap: the pieces on its rail, and over a macro the piece on a pin row of its net.
set m8_rects {}
set straps {VSS {} VDD {}}
set shifted 0
set steps 0
set reach_rows [expr {$half_width + int(0.12 * $dbu)}]
foreach net_name {VSS VDD} rail {0 3} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach y [lsort -integer [dict keys $rails]] {
    if {([expr {($y - [$core yMin]) / $row_pitch}]) % 6 != $rail} {
      continue
    }
    set gaps {}
    foreach m $units {
      lassign $m x0 y0 x1 y1
      if {![dict exists $unit_rows $m $net_name]} {
        continue
      }
      set own [dict keys [dict get $unit_rows $m $net_name]]
      set all [concat $own [dict keys [dict get $unit_rows $m [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]]]
      if {$y >= $y0 && $y <= $y1} {
        set best [lindex $own 0]
        foreach row $own {
          if {abs($row - $y) < abs($best - $y)} {
            set best $row
          }
        }
        # A row whose stacks already lie inside the strap on its rail needs no other piece.
        if {abs($best - $y) <= $inside} {
          continue
        }
        lappend gaps [list [expr {$x0 - $step_at}] [expr {$x1 + $step_at}] $best $x0 $x1]
        incr shifted
      } else {
        foreach row $all {
          if {abs($row - $y) < $reach_rows} {
            lappend gaps [list [expr {$x0 - $step_at}] [expr {$x1 + $step_at}] {} $x0 $x1]
            break
          }
        }
      }
    }
    # Gaps that overlap form one group. A group of one macro's piece steps to its row and
    # back through connectors; in any other group the pieces over the macros stand alone.
    set groups {}
    foreach gap [lsort -integer -index 0 $gaps] {
      if {[llength $groups] && [lindex $gap 0] <= [lindex $groups end 1]} {
        lset groups end 1 [expr {max([lindex $groups end 1], [lindex $gap 1])}]
        lset groups end 2 [concat [lindex $groups end 2] [list $gap]]
      } else {
        lappend groups [list [lindex $gap 0] [lindex $gap 1] [list $gap]]
      }
    }
    # The rail's pieces are the core's width less the groups, none shorter than 1 um.
    set pieces {}
    set x [$core xMin]
    foreach group $groups {
      lassign $group g0 g1
      if {$g0 - $x >= $dbu} {
        lappend pieces [list $x $g0 $y]
      }
      set x [expr {max($x, $g1)}]
    }
    if {[$core xMax] - $x >= $dbu} {
      lappend pieces [list $x [$core xMax] $y]
    }
    set ends {}
    set starts {}
    foreach p $pieces {
      dict set starts [lindex $p 0] 1
      dict set ends [lindex $p 1] 1
    }
    # Over the macros; a lone macro's piece reaches the rail's pieces through connectors,
    # and each rail piece reaches half a strap into its connector.
    set connectors {}
    foreach group $groups {
      lassign $group g0 g1 members
      set step [expr {[llength $members] == 1}]
      foreach gap $members {
        lassign $gap m0 m1 row x0 x1
        if {$row eq {}} {
          continue
        }
        set px0 $x0
        set px1 $x1
        if {$step && [dict exists $ends $g0]} {
          set px0 [expr {$g0 - $half_width}]
          lappend connectors [list $g0 $row]
        }
        if {$step && [dict exists $starts $g1]} {
          set px1 [expr {$g1 + $half_width}]
          lappend connectors [list $g1 $row]
        }
        lappend pieces [list $px0 $px1 $row]
      }
    }
    foreach c $connectors {
      lassign $c cx row
      for {set i 0} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces $i] px0 px1 py
        if {$py == $y && $px1 == $cx} {
          lset pieces $i 1 [expr {$cx + $half_width}]
        }
        if {$py == $y && $px0 == $cx} {
          lset pieces $i 0 [expr {$cx - $half_width}]
        }
      }
      set cy0 [expr {min($y, $row) - $half_width}]
      set cy1 [expr {max($y, $row) + $half_width}]
      odb::dbSBox_create $wire $m8 [expr {$cx - $half_width}] $cy0 [expr {$cx + $half_width}] $cy1 STRIPE
      lappend m8_rects [list $net_name [expr {$cx - $half_width}] $cy0 [expr {$cx + $half_width}] $cy1]
      incr steps
    }
    foreach p $pieces {
      lassign $p px0 px1 py
      odb::dbSBox_create $wire $m8 $px0 [expr {$py - $half_width}] $px1 [expr {$py + $half_width}] STRIPE
      lappend m8_rects [list $net_name $px0 [expr {$py - $half_width}] $px1 [expr {$py + $half_width}]]
      dict lappend straps $net_name $p
    }
  }
}

# MACRO STACKS BY THE M8 STRAPS
# A macro stack whose M8 pad, V7 or V8 would come within 0.08 um of a strap, a step or a
# connector of the other net, or lie partly on one of its own net (a notch the deck
# forbids), is taken out with its patches. With the straps on the pin rows none should be.
set clearance [expr {int(0.08 * $dbu)}]
set removed 0
set joined 0
proc grid_m8_conflict {rects net_name bx0 by0 bx1 by1 clearance} {
  foreach r $rects {
    lassign $r rnet rx0 ry0 rx1 ry1
    if {$bx1 + $clearance <= $rx0 || $bx0 - $clearance >= $rx1 || $by1 + $clearance <= $ry0 || $by0 - $clearance >= $ry1} {
      continue
    }
    if {$rnet ne $net_name || $bx0 < $rx0 || $bx1 > $rx1 || $by0 < $ry0 || $by1 > $ry1} {
      return 1
    }
  }
  return 0
}
# The rectangles sorted by their lower edge, in buckets of 2 um, for the search.
set buckets {}
foreach r $m8_rects {
  for {set b [expr {[lindex $r 2] / (2 * $dbu)}]} {$b <= [lindex $r 4] / (2 * $dbu)} {incr b} {
    dict lappend buckets $b $r
  }
}
foreach net_name {VSS VDD} {
  set stack {}
  set cut {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![grid_over_macro $macros $x $y]} {
        continue
      }
      if {![$box isVia] && ([$box xMax] - [$box xMin] > 2 * $dbu || [[$box getTechLayer] getName] eq "M9")} {
        continue
      }
      lappend stack $box
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {![string match -nocase via7_8* [$via getName]] && ![string match -nocase via8_9* [$via getName]]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set near {}
      foreach b [list [expr {[$box yMin] / (2 * $dbu) - 1}] [expr {[$box yMin] / (2 * $dbu)}] [expr {[$box yMin] / (2 * $dbu) + 1}]] {
        if {[dict exists $buckets $b]} {
          lappend near {*}[dict get $buckets $b]
        }
      }
      if {[grid_m8_conflict $near $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clearance]} {
        dict lappend cut [expr {$x / $dbu}] [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
  # A stack goes whole, every cut and landing patch at its place.
  foreach box $stack {
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {![dict exists $cut $key]} {
      continue
    }
    foreach span [dict get $cut $key] {
      lassign $span y0 y1
      if {[$box yMax] >= $y0 && [$box yMin] <= $y1} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
# The joins take the V8 pair of the rail stacks, which pdngen names by the strap's width.
set uses {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via8_9_*_80_1_2_* [[$box getBlockVia] getName]]} {
      dict incr uses [[$box getBlockVia] getName]
    }
  }
}
if {[dict size $uses] == 0} {
  utl::error FLW 90 "grid: the rail stacks have no V8 pair"
}
set m9_via [$block findVia [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]]
# A join keeps 0.5 um from any V8 of its net, so that cuts neither overlap nor crowd.
set reach [expr {int(0.5 * $dbu)}]
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set columns {}
  set joins {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [string match via8_9_* [$via getName]]} {
          dict lappend joins [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach segment [dict get $straps $net_name] {
    lassign $segment sx0 sx1 y
    foreach column $columns {
      lassign $column x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$y <= $y0 || $y >= $y1 || $x - $reach < $sx0 || $x + $reach > $sx1} {
        continue
      }
      set taken 0
      foreach bucket [list [expr {$y / $dbu - 1}] [expr {$y / $dbu}] [expr {$y / $dbu + 1}]] {
        if {![dict exists $joins $bucket]} {
          continue
        }
        foreach near [dict get $joins $bucket] {
          lassign $near nx0 ny0 nx1 ny1
          if {$nx1 > $x - $reach && $nx0 < $x + $reach && $ny1 > $y - $reach && $ny0 < $y + $reach} {
            set taken 1
          }
        }
      }
      if {!$taken} {
        odb::dbSBox_create $wire $m9_via $x $y STRIPE
        incr joined
      }
    }
  }
}
puts "grid: $shifted M8 pieces on macro pin rows, $steps steps, $removed macro stack shapes removed by the M8 straps, $joined V8 joins off the rail stacks"
