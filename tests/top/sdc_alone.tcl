set views $::env(VIEWS)
set mode $::env(MODE)
set sdc $::env(SDC)

suppress_msg 1212

foreach lib $::env(LIBERTY_FILES_SS) {
  read_liberty $lib
}
read_verilog $views/lopperblade.v
link_design lopperblade
read_spef $views/lopperblade_ss.spef

# STANDALONE READ
# Any source in the hand-off SDC fails the read, since integration has none of our files.
rename source source_file
proc source {args} {
  error "the SDC sources [lindex $args end]"
}
if {[catch {read_sdc $sdc} message]} {
  puts "SDC ALONE FAIL $mode: $message"
  exit 1
}
rename source ""
rename source_file source

# UNCONSTRAINED ENDPOINTS
set failures 0
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "FAIL check_setup reports a problem"
  incr failures
}

# ENDPOINTS
source [file join [file dirname [info script]] .. .. flow endpoints.tcl]
set work $::env(TOP_WORK)
file mkdir $work
write_endpoints $work/${mode}_endpoints.txt

proc read_endpoints {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set endpoints {}
  foreach line $lines {
    set words [split $line]
    dict set endpoints [join [lrange $words 0 1]] [lrange $words 2 end]
  }
  return $endpoints
}

# Setup and hold slack of every endpoint must agree with the session that wrote the SDC, to
# 0.05 ps for rounding between the two timers. An endpoint without any check may be listed by
# one session alone, because OpenROAD and OpenSTA list the pins behind constants differently.
# Against the committed SDC a slack may also fall, and an endpoint may gain a check, because
# the hand-off SDC clocks the registers behind the clock gates in shift mode (see
# flow/views.tcl).
proc compare {expected found bound} {
  set clocks 0
  set endpoints 0
  set gained 0
  set lower 0
  set worst_gap 0.0
  set misses {}
  dict for {key values} $expected {
    set kind [lindex [split $key] 0]
    if {$kind eq "clock"} {
      incr clocks
    } else {
      incr endpoints
    }
    if {![dict exists $found $key]} {
      if {$kind eq "clock" || $values ne "unconstrained unconstrained"} {
        lappend misses "$key is missing"
      }
      continue
    }
    set other [dict get $found $key]
    if {$kind eq "clock"} {
      if {$values ne $other} {
        lappend misses "$key: $other, expected $values"
      }
      continue
    }
    if {$bound && $values eq "unconstrained unconstrained" && $other ne $values} {
      incr gained
      continue
    }
    set wrong 0
    set fell 0
    foreach value $values value_found $other {
      if {[string is double -strict $value] && [string is double -strict $value_found]} {
        set gap [expr {$value_found - $value}]
        if {$bound && $gap < -0.05} {
          set fell 1
        } else {
          set worst_gap [expr {max($worst_gap, abs($gap))}]
          if {abs($gap) > 0.05} {
            set wrong 1
          }
        }
      } elseif {$value ne $value_found} {
        set wrong 1
      }
    }
    if {$wrong} {
      lappend misses "$key: slack $other, expected $values"
    } elseif {$fell} {
      incr lower
    }
  }
  dict for {key values} $found {
    if {[dict exists $expected $key] || $values eq "unconstrained unconstrained"} {
      continue
    }
    if {$bound && [lindex [split $key] 0] ne "clock"} {
      incr gained
    } else {
      lappend misses "$key is new"
    }
  }
  return [list $clocks $endpoints $gained $lower $worst_gap $misses]
}

proc report_misses {misses} {
  foreach miss [lrange $misses 0 19] {
    puts "FAIL $miss"
  }
  if {[llength $misses] > 20} {
    puts "FAIL and [expr {[llength $misses] - 20}] more"
  }
}

set found [read_endpoints $work/${mode}_endpoints.txt]
set read_endpoints 0
set read_unchecked 0
dict for {key values} $found {
  if {[lindex [split $key] 0] eq "endpoint"} {
    incr read_endpoints
    if {$values eq "unconstrained unconstrained"} {
      incr read_unchecked
    }
  }
}
puts [format "%s: read alone, %d endpoints, %d without any check" $mode $read_endpoints $read_unchecked]

lassign [compare [read_endpoints $::env(ENDPOINTS)] $found 0] clocks endpoints gained lower worst_gap misses
puts [format "%s: against the writing session, %d clocks and %d endpoints, largest slack difference %.2f ps" $mode $clocks $endpoints $worst_gap]
report_misses $misses
set failures [expr {$failures + [llength $misses]}]

lassign [compare [read_endpoints $::env(COMMITTED)] $found 1] clocks endpoints gained lower worst_gap misses
puts [format "%s: against the committed SDC, %d endpoints without any check there have one here, %d have a lower slack, the others differ by %.2f ps at most" $mode $gained $lower $worst_gap]
report_misses $misses
set failures [expr {$failures + [llength $misses]}]

if {$failures} {
  puts "SDC ALONE FAIL $mode"
  exit 1
}
puts "SDC ALONE PASS $mode"
