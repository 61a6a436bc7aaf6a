set_thread_count 2
suppress_message STA 1212
set start [clock seconds]

# VERDICT
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {} {
  puts [format "run time %d s" [expr {[clock seconds] - $::start}]]
  if {$::failures == 0} {
    puts PASS
    exit 0
  }
  puts FAIL
  exit 1
}

proc skip_clock {label message} {
  fail $message
  puts "clock $label: not measured"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Prints at most a screenful of failing pins for one check, then their count.
proc fail_pins {check label lines} {
  foreach line [lrange $lines 0 19] {
    fail "$check $label $line"
  }
  if {[llength $lines] > 20} {
    fail "$check $label: [expr {[llength $lines] - 20}] more pins"
  }
}

# INPUTS
foreach name {DATABASE MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setup: $name is not set"
  }
}
if {$failures} {
  finish
}
set database $::env(DATABASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set run "$mode $corner"
set sdc [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
set libraries LIBERTY_FILES_[string toupper $corner]
puts "clock tree check of $database, mode $mode, corner $corner"

if {![file isfile $database]} {
  fail "setup $run: no database at $database"
}
if {![file isfile $sdc]} {
  fail "setup $run: no constraints for mode $mode at $sdc"
}
if {![info exists ::env($libraries)] || [llength $::env($libraries)] == 0} {
  fail "setup $run: $libraries names no Liberty files"
} else {
  foreach library $::env($libraries) {
    if {![file isfile $library]} {
      fail "setup $run: no Liberty file $library"
    }
  }
}
if {$failures} {
  finish
}

# DESIGN AND LIBERTY
read_db $database
foreach library $::env($libraries) {
  read_liberty $library
}
set block [ord::get_db_block]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {$routed} {
  set rules $platform/rcx_patterns.rules
  if {![file isfile $rules]} {
    fail "setup $run: no extraction rules at $rules"
    finish
  }
  source [file join [file dirname [info script]] .. flow extract.tcl]
  extract_routed $platform
  puts "parasitics: extracted from routed wires with $rules"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no routed wires in the database"
}

# CONSTRAINTS
# Sign-off reads each mode with scan_en held by the mode, not freed for the resizer.
unset -nocomplain ::env(SCAN_ENABLE_FREE)

# STA has no query for a clock-path slew limit, so the limits are recorded as the mode sets them.
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    set name [sta::get_name $clock]
    if {![dict exists $::clock_slew_limits $name] || $slew < [dict get $::clock_slew_limits $name]} {
      dict set ::clock_slew_limits $name $slew
    }
  }
  ::sta::set_slew_limit_clk_recorded $clock $transition $path_type $min_max $slew
}

# Port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion delay and skew are the tree's own, so the OCV derates come off. They scale
# every arrival alike, and sign-off's slack checks carry them.
unset_timing_derate

# Shift mode holds scan_en, and so every clock gate's SE, at 1. OpenSTA then passes no
# rising edge through the gate, although the gate passes the clock, so the case value is
# lifted here. The tree is the same in both modes.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  fail "setup $run: $sdc defines no clock"
  finish
}

# Full timing update
report_worst_slack -max -digits 1

if {[dict size $clock_slew_limits] == 0} {
  puts "clock-path slew: $mode.sdc sets no set_max_transition -clock_path, so clock-pin slew is reported and not judged"
}

# SINKS
# Clock gates sit a tree level ahead of their flops, so they are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [[[$pin instance] cell] name]]} {
    dict set sinks $pin register
  }
}
set macros [get_cells -quiet -filter {ref_name =~ fakeram*} *]
foreach macro $macros {
  set pin [$macro find_pin clk]
  if {$pin eq "NULL"} {
    fail "sinks $run: macro [get_full_name $macro] has no clk pin"
    continue
  }
  dict set sinks $pin macro
}
if {[llength $macros] == 0} {
  fail "sinks $run: no fakeram macro in the design"
}

# Walks a clock from its source through wires, buffers, inverters and clock gates. Returns
# the tree's pins, the sinks reached, and the sinks with no buffer or inverter above them.
proc clock_tree {clock sinks} {
  set tree {}
  set reached {}
  set bare {}
  set queue {}
  foreach source [$clock sources] {
    lappend queue $source 0
  }
  for {set index 0} {$index < [llength $queue]} {incr index 2} {
    lassign [lrange $queue $index [expr {$index + 1}]] pin buffers
    if {[dict exists $tree $pin]} {
      continue
    }
    dict set tree $pin 1
    if {[dict exists $sinks $pin]} {
      lappend reached $pin
      if {$buffers == 0} {
        lappend bare $pin
      }
      continue
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire"} {
        lappend queue [$edge to_pin] $buffers
      } elseif {$role eq "combinational"} {
        set cell [[[$pin instance] cell] name]
        if {[regexp {^(BUF|INV|CKINV|HB[0-9])} $cell]} {
          lappend queue [$edge to_pin] [expr {$buffers + 1}]
        } elseif {[string match ICG* $cell]} {
          lappend queue [$edge to_pin] $buffers
        }
      }
    }
    $edges finish
  }
  return [list [dict keys $tree] $reached $bare]
}

# The latest arrival of the clock at the pin for one transition there, from the clock's own
# edge (seconds), and whether any of it is ideal. Empty when no such transition arrives.
proc clock_arrival {pin clock transition} {
  set name [sta::get_name $clock]
  set latest ""
  set ideal 0
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> source edge kind]} {
      continue
    }
    if {$source ne $name} {
      continue
    }
    if {$kind ne "prop"} {
      set ideal 1
    }
    set latency [expr {[$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
    }
  }
  $paths finish
  return [list $latest $ideal]
}

proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

# MEASUREMENT
set insertion_limit 350e-12
set skew_limit 80e-12
# Upper end of the clock slew in the fakeram views' tables
set macro_slew_limit 227e-12
set clocked {}

foreach clock $clocks {
  set name [sta::get_name $clock]
  set label "$name $mode $corner"
  if {[$clock is_virtual]} {
    continue
  }
  if {![$clock is_propagated]} {
    skip_clock $label "ideal $label: the clock is not propagated"
    continue
  }

  lassign [clock_tree $clock $sinks] tree reached bare
  foreach pin $reached {
    dict set clocked $pin $name
  }
  if {[llength $reached] == 0} {
    skip_clock $label "sinks $label: the clock reaches no register or macro clock pin"
    continue
  }
  if {[llength $bare] > 0} {
    skip_clock $label "tree $label: [llength $bare] of [llength $reached] sinks have no clock buffer between them and the clock source, so the tree is not built (such as [get_full_name [lindex $bare 0]])"
    continue
  }

  # Arrivals
  set arrivals {}
  set register_arrivals {}
  set missing {}
  set falling 0
  set ideal_pins {}
  foreach pin $reached {
    lassign [clock_arrival $pin $clock rise] arrival ideal
    if {$arrival eq ""} {
      lappend missing "[get_full_name $pin]: no rising clock arrival"
      if {[lindex [clock_arrival $pin $clock fall] 0] ne ""} {
        incr falling
      }
      continue
    }
    if {$ideal} {
      lappend ideal_pins "[get_full_name $pin]: the clock arrives ideal"
      continue
    }
    lappend arrivals [list $pin $arrival]
    if {[dict get $sinks $pin] eq "register"} {
      lappend register_arrivals $arrival
    }
  }
  fail_pins ideal $label $ideal_pins
  # With SE held at 1, OpenSTA disables a clock gate's rising arc, so its flops see the falling
  # edge alone and have no arrival to measure.
  fail_pins arrival $label $missing
  if {[llength $missing] > 0} {
    fail "arrival $label: [llength $missing] of [llength $reached] sinks have no rising clock arrival, $falling of them see the clock falling only"
  }
  if {[llength $arrivals] == 0} {
    puts "clock $label: not measured"
    continue
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  # Insertion delay and skew
  set over {}
  foreach entry [lreverse $arrivals] {
    lassign $entry pin arrival
    if {$arrival <= $insertion_limit} {
      break
    }
    lappend over "[get_full_name $pin]: [ps $arrival] ps, limit [ps $insertion_limit] ps"
  }
  fail_pins insertion $label $over
  if {$skew > $skew_limit} {
    fail "skew $label: [ps $skew] ps, limit [ps $skew_limit] ps, from [get_full_name $earliest_pin] at [ps $earliest] ps to [get_full_name $latest_pin] at [ps $latest] ps"
  }

  # Macro clock pins
  if {[llength $register_arrivals] > 0} {
    set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  }
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {[dict get $sinks $pin] ne "macro"} {
      continue
    }
    set slew [pin_slew $pin]
    set lead [expr {[llength $register_arrivals] > 0 ? [ps [expr {$register_mean - $arrival}]] : "n/a"}]
    puts "macro $label [get_full_name $pin]: arrival [ps $arrival] ps, lead $lead ps on the register mean, slew [ps $slew] ps"
    if {$slew > $macro_slew_limit} {
      fail "macro slew $label [get_full_name $pin]: [ps $slew] ps, limit [ps $macro_slew_limit] ps"
    }
  }

  # Clock-pin slew
  set worst_slew 0.0
  set worst_pin ""
  set over {}
  foreach pin $tree {
    set slew [pin_slew $pin]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
    if {[dict exists $clock_slew_limits $name] && $slew > [dict get $clock_slew_limits $name]} {
      lappend over "[get_full_name $pin]: [ps $slew] ps, limit [ps [dict get $clock_slew_limits $name]] ps"
    }
  }
  fail_pins "clock slew" $label $over

  # Summary
  set registers [llength $register_arrivals]
  puts [format "clock %s: insertion max %s mean %s min %s ps, skew %s ps, worst slew %s ps at %s, register mean %s ps, %d registers, %d macros, %d tree pins" \
    $label [ps $latest] [ps $mean] [ps $earliest] [ps $skew] [ps $worst_slew] [get_full_name $worst_pin] \
    [expr {$registers > 0 ? [ps $register_mean] : "n/a"}] $registers [expr {[llength $arrivals] - $registers}] [llength $tree]]
  if {[llength $missing] + [llength $ideal_pins] > 0} {
    puts "clock $label: [expr {[llength $missing] + [llength $ideal_pins]}] sinks without a propagated rising arrival are left out of these figures"
  }
}

# UNCLOCKED SINKS
set unclocked {}
dict for {pin kind} $sinks {
  if {![dict exists $clocked $pin]} {
    if {$kind eq "macro"} {
      fail "sinks $run [get_full_name $pin]: no clock reaches the macro"
    } else {
      lappend unclocked $pin
    }
  }
}
if {[llength $unclocked] > 0} {
  fail "sinks $run: [llength $unclocked] register clock pins are reached by no clock (such as [get_full_name [lindex $unclocked 0]])"
}

finish
