read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS
# Registers are found by the names that the B1 netlist gives them, so every one of them
# must also stand in that netlist.
set registers {
  u_resampler.latched_lag_x[0] u_resampler.latched_lag_x[1] u_resampler.latched_lag_x[2]
  u_resampler.latched_lag_x[3] u_resampler.latched_lag_x[4] u_resampler.latched_lag_x[5]
  u_resampler.latched_lag_y[0] u_resampler.latched_lag_y[1] u_resampler.latched_lag_y[2]
  u_resampler.latched_lag_y[3] u_resampler.latched_lag_y[4] u_resampler.latched_lag_y[5]
  u_resampler.accept_frame u_resampler.valid_frame u_resampler.frame_decided
  u_packet.u_former.status_select u_packet.u_former.fifo_word[57] u_reset.core_retime_core[1]
}
set netlist [open $::env(B1_NETLIST)]
set text [read $netlist]
close $netlist
foreach name [concat $registers u_packet.u_former.shift_rejected] {
  if {[string first "\\$name\$_" $text] < 0} {
    utl::error FLW 90 "$::env(B1_NETLIST) has no register $name"
  }
}
unset text

# A register instance keeps its name with the mapped cell's suffix, and odb escapes brackets.
set register {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
    dict set register [string map {\\[ [ \\] ]} $name] $inst
  }
}
foreach name $registers {
  if {![dict exists $register $name]} {
    utl::error FLW 91 "No register $name in $::env(ECO_BASE)"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {names} {
  global register
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [centre [dict get $register $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
}

# REGISTER OUTPUTS
# Every flop is an SDFHx1 holding its D value, so its QN net carries the complement and the
# true value appears behind an inverter. The nets are followed through buffers and
# inverters, and the one of the wanted polarity nearest the new load is taken.
proc output_nets {inst} {
  set pending [list [list [[$inst findITerm QN] getNet] 0]]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lappend found $entry
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(INV|BUF|HB)} $cell kind]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend pending [list [$output getNet] [expr {$kind eq "INV" ? !$polarity : $polarity}]]
    }
  }
  return $found
}

proc register_net {name polarity point} {
  global register
  lassign $point x y
  set best {}
  foreach entry [output_nets [dict get $register $name]] {
    lassign $entry net value
    if {$value != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 92 "No net of $name with polarity $polarity"
  }
  return [lindex $best 1]
}

# SPARE POOL
# A spare is free while every input is on its cluster's tie-low net and its output drives
# nothing. A cluster's place is that of its tie-high cell, which every cluster holds.
set pool {}
set cluster_centre {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  set low [$block findNet spare_${cluster}_low]
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      # A prewired output keeps a net of its own with the stub and nothing else on it.
      if {$kind ne "flop" && $net ne "NULL" && ([$net getITermCount] != 1 || [$net getBTermCount] != 0)} {
        set free 0
      }
    } elseif {[$mterm getName] in {D A A1 A2 B B1 B2} && $net ne $low} {
      set free 0
    }
  }
  if {$free} {
    dict lappend pool "$cluster $kind" $inst
  }
  if {$kind eq "tiehi"} {
    dict set cluster_centre $cluster [centre $inst]
  }
}
puts "b1 edit: [llength [concat {*}[dict values $pool]]] free spares in [dict size $cluster_centre] clusters"

# EDIT HELPERS
# Each group of gates is taken from the nearest cluster that still holds every kind it
# needs, so that its nets stay inside one cluster.
set changed {}
set used {}
set touched {}

proc nearest_cluster {point kinds} {
  global pool cluster_centre
  lassign $point x y
  set best {}
  dict for {cluster place} $cluster_centre {
    set need {}
    foreach kind $kinds {
      dict incr need $kind
    }
    set enough 1
    dict for {kind count} $need {
      if {![dict exists $pool "$cluster $kind"] || [llength [dict get $pool "$cluster $kind"]] < $count} {
        set enough 0
      }
    }
    lassign $place px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$enough && ($best eq {} || $distance < [lindex $best 0])} {
      set best [list $distance $cluster]
    }
  }
  if {$best eq {}} {
    utl::error FLW 93 "No spare cluster holds $kinds"
  }
  return [lindex $best 1]
}

proc take {cluster kind} {
  global pool used touched
  set insts [dict get $pool "$cluster $kind"]
  dict set pool "$cluster $kind" [lrange $insts 1 end]
  set inst [lindex $insts 0]
  if {[$inst isDoNotTouch]} {
    lappend touched $inst
    $inst setDoNotTouch 0
  }
  lappend used $inst
  return $inst
}

proc attach {inst pin net} {
  global changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set changed [$old getName] $old
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}

proc gate {cluster kind output args} {
  global block changed
  set inst [take $cluster $kind]
  set prewired [[$inst findITerm Y] getNet]
  if {$prewired ne "NULL"} {
    $prewired setDoNotTouch 0
    $prewired rename $output
    set net $prewired
    dict set changed $output $net
  } else {
    set net [odb::dbNet_create $block $output]
    attach $inst Y $net
  }
  foreach {pin source} $args {
    attach $inst $pin $source
  }
  return $net
}

# The register's D pin moves to the gate's output, and BASE stands for its old D net.
proc gate_into {name cluster kind output args} {
  global register
  set inst [dict get $register $name]
  set base [[$inst findITerm D] getNet]
  set pins {}
  foreach {pin source} $args {
    lappend pins $pin [expr {$source eq "BASE" ? $base : $source}]
  }
  attach $inst D [gate $cluster $kind $output {*}$pins]
}

# LAG DECODE
# keep = b5 ? (b4 & b3 & b2 & (b1 | b0)) : ~(b4 | b3 | b2), from the lag registers'
# true nets, with the QN net of b5 as the lower select.
foreach axis {x y} {
  set bits {}
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend bits u_resampler.latched_lag_${axis}\[$bit\]
  }
  set point [centroid $bits]
  for {set bit 0} {$bit < 6} {incr bit} {
    set bit$bit [register_net [lindex $bits $bit] 1 $point]
  }
  set bit5_n [register_net [lindex $bits 5] 0 $point]
  set kinds {oai21 nand2 nor2 or2 nor2 mux2 and2}
  if {$axis eq "y"} {
    lappend kinds and2
  }
  set cluster_$axis [nearest_cluster $point $kinds]
  set cluster [set cluster_$axis]

  set low_bits [gate $cluster oai21 b1_${axis}_low_bits A1 $bit1 A2 $bit0 B $bit2]
  set high_bits [gate $cluster nand2 b1_${axis}_high_bits A $bit4 B $bit3]
  set upper [gate $cluster nor2 b1_${axis}_upper A $low_bits B $high_bits]
  set high_any [gate $cluster or2 b1_${axis}_high_any A $bit4 B $bit3]
  set lower [gate $cluster nor2 b1_${axis}_lower A $high_any B $bit2]
  set keep_$axis [gate $cluster mux2 b1_keep_${axis} A1 $bit5 A2 $upper B1 $bit5_n B2 $lower]
}

# FLAG GATES
# The x cluster keeps its spare AND2s for the product of both terms, and the y cluster
# gates the two D nets.
set keep [gate $cluster_x and2 b1_keep A $keep_x B $keep_y]
gate_into u_resampler.accept_frame $cluster_y and2 b1_accept_frame_next A BASE B $keep
gate_into u_resampler.valid_frame $cluster_y and2 b1_valid_frame_next A BASE B $keep

# LAG LIMIT FLAG
# The spare flop holds the complement of shift_rejected, so its QN net is the flag:
# D = rst | ~(frame_decided & ~valid_frame | flag).
set point [centre [dict get $register u_packet.u_former.fifo_word\[57\]]]
set cluster [nearest_cluster $point {flop aoi21 or2 inv mux2}]
set flop [take $cluster flop]
set flag [[$flop findITerm QN] getNet]
set frame_decided [register_net u_resampler.frame_decided 1 $point]
set valid_frame_n [register_net u_resampler.valid_frame 0 $point]
set hold [gate $cluster aoi21 b1_flag_hold A1 $frame_decided A2 $valid_frame_n B $flag]
set reset [register_net u_reset.core_retime_core\[1\] 1 $point]
attach $flop D [gate $cluster or2 b1_flag_next A $reset B $hold]

# STATUS BIT
# Bit 57 of the word register takes the flag while the first status word is selected. The
# select flop's true value is used nowhere in the base, so a spare inverter makes it. Both
# B inputs of the AO22 take the old D net, which leaves the tie-high cell unused.
set select_n [register_net u_packet.u_former.status_select 0 $point]
set select [gate $cluster inv b1_status_select A $select_n]
gate_into u_packet.u_former.fifo_word\[57\] $cluster mux2 b1_status_next A1 $select A2 $flag B1 BASE B2 BASE

# Used gates keep dont_touch, and so do the tie nets that they left.
foreach inst $touched {
  $inst setDoNotTouch 1
}
foreach name [dict keys $changed] {
  if {[string match spare_*_low $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# CHANGED NETS
set list [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

utl::teeFileBegin $::env(REPORTS)/b1_edit.txt
foreach inst $used {
  lassign [centre $inst] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts [format "b1 spare %-22s %-20s (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $pins " "]]
}
puts "b1 edit: [llength $used] spare cells connected, [dict size $changed] nets to route"
utl::teeFileEnd

write_db $::env(ECO_INPUT)
