# Clock gate cloning before the clock tree.
#
# Synthesis gives each enable one clock gate, whatever the number of registers behind it:
# after placement 69 gates drove 65 to 2,901 registers each, spread over the slice. The tree
# builder then built a tree of up to eight levels below each gate and padded the free
# registers' branches to the same depth, 12 to 17 levels in all. Each gate is split here
# into copies that drive at most MAX_SINKS registers lying close together, so that a copy
# sits a single level above its registers and the builder treats the copies as sinks of
# the main tree.

# Splits a list of {iterm x y} entries by recursive bisection along the longer side of
# their bounding box, until no group holds more than max_sinks entries or spans more than
# max_span (database units, width plus height).
proc gate_clone_groups {entries max_sinks max_span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $max_sinks && ($width + $height <= $max_span || [llength $entries] < 4)} {
    return [list $entries]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $entries]
  # The cut shares the entries out in proportion to the groups on each side, so that the
  # groups come out of equal size.
  set groups_needed [expr {max(2, ([llength $entries] + $max_sinks - 1) / $max_sinks)}]
  set first_groups [expr {$groups_needed / 2}]
  set cut [expr {[llength $entries] * $first_groups / $groups_needed}]
  return [concat \
    [gate_clone_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_sinks $max_span] \
    [gate_clone_groups [lrange $sorted $cut end] $max_sinks $max_span]]
}

# Gives each gate copies of at most max_sinks registers within max_span_um (width plus
# height of their bounding box). Returns the number of copies added.
proc clone_clock_gates {max_sinks max_span_um} {
  set block [ord::get_db_block]
  set max_span [expr {int($max_span_um * [$block getDbUnitsPerMicron])}]
  set added 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set master [$gate getMaster]
    set output [$gate findITerm GCLK]
    set gated_net [$output getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set entries {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend entries [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [gate_clone_groups $entries $max_sinks $max_span]
    if {[llength $groups] == 1} {
      continue
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$index == 0} {
        # The first group keeps the original gate, moved to its registers.
        set inst $gate
      } else {
        set name "[$gate getName]_copy$index"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $net setSigType [$gated_net getSigType]
        foreach pin {CLK ENA SE} {
          set source_net [[$gate findITerm $pin] getNet]
          if {$source_net ne "NULL"} {
            [$inst findITerm $pin] connect $source_net
          }
        }
        [$inst findITerm GCLK] connect $net
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  return $added
}
