# MACRO CLOCK PINS
# Each SRAM clock pin is a sink of its own: it stays off the tree builder's sinks, and is then
# driven by its own buffer from the ungated part of the built tree, at a point whose arrival
# puts the pin about MACRO_CLOCK_LEAD ps ahead of the mean register arrival at the slow corner.
# The macro inputs need 55 ps of hold, and the early clock gives most of it.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# Takes the macro clock pins off their nets before the tree is built; returns {iterm net ...}.
proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_pins] {
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $detached
}

# The clock arrival (ps, mean of early and late) of a pin at a corner; empty when the clock
# does not reach it.
proc clock_pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

proc macro_arrival {iterm clock} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [clock_pin_arrival $name $clock ss]
  if {$arrival eq ""} {
    utl::error FLW 60 "No $clock arrival at $name at ss"
  }
  return $arrival
}

# True when the net is driven through buffers and inverters alone from a port.
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return 0
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hangs each detached macro pin on a buffer of its own. Candidates are the output pins of
# ungated tree buffers on the macro's original clock, within MACRO_CLOCK_RADIUS um.
proc attach_macro_clocks {detached clock buffer_master lead_ps radius_um report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means ss] * 1e12}]
  set target [expr {$mean - $lead_ps}]
  # Drivers of the ungated tree of this clock.
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || ![ungated_clock_net $net]} {
      continue
    }
    set pin_name "[$inst getName]/[[$output getMTerm] getName]"
    set arrival [clock_pin_arrival $pin_name $clock ss]
    if {$arrival eq ""} {
      continue
    }
    lappend candidates [list $net $arrival {*}[pin_center $output]]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 61 "No ungated tree buffer found on $clock"
  }
  set lines [list [format "# %s: mean register arrival %.1f ps at ss, macro target %.1f ps" $clock $mean $target]]
  lappend lines "# macro source_net source_arrival_ps distance_um macro_arrival_ps lead_ps"
  # One buffer a macro, just outside the macro edge that holds the clock pin.
  set hung {}
  set index 0
  foreach {iterm net} $detached {
    set inst [$iterm getInst]
    lassign [pin_center $iterm] px py
    set box [$inst getBBox]
    set x [expr {abs($px - [$box xMin]) < abs($px - [$box xMax]) ? [$box xMin] - 2 * $dbu : [$box xMax] + $dbu}]
    set buffer [odb::dbInst_create $block $master "macro_clkbuf_$index"]
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "macro_clk_$index"]
    $out_net setSigType CLOCK
    [$buffer findITerm Y] connect $out_net
    $iterm connect $out_net
    lappend hung [list $iterm $buffer $x $py]
    incr index
  }
  # The own buffer and its wires take about 50 ps at ss, plus 0.35 ps for each um from the
  # source. The first pass chooses by that, the second adds each macro's measured error.
  set slope 0.35
  set offsets [lrepeat [llength $hung] 50.0]
  for {set pass 0} {$pass < 2} {incr pass} {
    set chosen {}
    foreach entry $hung offset $offsets {
      lassign $entry iterm buffer x y
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate cnet arrival cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance > $radius_um} {
          continue
        }
        set cost [expr {abs($arrival + $offset + $slope * $distance - $target)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $cnet $arrival $distance]
        }
      }
      if {$best eq ""} {
        utl::error FLW 62 "No tree buffer within $radius_um um of [[$iterm getInst] getName]"
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [lindex $best 0]
      lappend chosen $best
    }
    estimate_parasitics -placement
    set offsets {}
    foreach entry $hung best $chosen {
      lassign $best cnet arrival distance
      set measured [expr {[macro_arrival [lindex $entry 0] $clock] - $arrival}]
      lappend offsets [expr {$measured - $slope * $distance}]
    }
  }
  foreach entry $hung best $chosen {
    set iterm [lindex $entry 0]
    lassign $best cnet arrival distance
    set macro_arrival [macro_arrival $iterm $clock]
    lappend lines [format "%s %s %.1f %.1f %.1f %.1f" [[$iterm getInst] getName] [$cnet getName] $arrival $distance $macro_arrival [expr {$mean - $macro_arrival}]]
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
