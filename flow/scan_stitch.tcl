set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  utl::error FLW 40 "No master $name in the loaded LEF"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
  global clock_sources
  set start $net
  while {![dict exists $clock_sources [$net getName]]} {
    if {[llength [$net getBTerms]] > 0} {
      dict set clock_sources [$net getName] [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      utl::error FLW 41 "Clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      utl::error FLW 42 "Clock net [$net getName] is driven by a $master"
    }
  }
  set source [dict get $clock_sources [$net getName]]
  dict set clock_sources [$start getName] $source
  return $source
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SCAN FLOPS
set clock_sources {}
set flops {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    utl::error FLW 43 "[$inst getName] is clocked from $source"
  }
  dict lappend flops $source [list $inst {*}[centre $inst]]
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from a flop of the other clock is the first stage of a
# synchronizer. A chain must not end on one, since its QN would then also drive a scan
# output, which the crossing check refuses.
set first_stages {}
foreach {source entries} $flops {
  foreach entry $entries {
    set inst [lindex $entry 0]
    set driver [driver_of [[$inst findITerm D] getNet]]
    while {$driver ne {} && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne {} && [regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} {
      if {[clock_source [[$driver findITerm CLK] getNet]] ne $source} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}

# ORDER
# Chains 0 to 6 take clk_core and chain 7 clk_fabric. The core flops are cut into seven
# strips of equal count from west to east. Each chain runs north through the west half of
# its strip and back south through the east half, in bands of 10 um, so that both of its
# ends lie near the scan pins at the middle of the south edge.
set band 10.0

proc out_and_back {entries} {
  global band
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set order {}
  foreach part [list [lrange $entries 0 [expr {$half - 1}]] [lrange $entries $half end]] direction {1 -1} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set level [expr {int(floor($y / $band))}]
      set along [expr {$level % 2 == 0 ? $x : -$x}]
      lappend keyed [list [expr {$direction * $level}] [expr {$direction * $along}] $entry]
    }
    foreach item [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

set core_flops [lsort -real -index 1 [dict get $flops clk_core]]
set fabric_flops [dict get $flops clk_fabric]
set core_chains 7
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [out_and_back [lrange $core_flops $first $last]]
}
lappend chains [out_and_back $fabric_flops]

# The last flop of a chain trades places with the nearest earlier flop that is no first stage.
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set swap $end
  while {$swap >= 0 && [dict exists $first_stages [[lindex $chain $swap 0] getName]]} {
    incr swap -1
  }
  if {$swap < 0} {
    utl::error FLW 44 "A chain holds only synchronizer first stages"
  }
  if {$swap != $end} {
    set last [lindex $chain $end]
    lset chain $end [lindex $chain $swap]
    lset chain $swap $last
  }
  lappend ordered $chain
}

# STITCH
# Each scan input keeps its port buffer, or gets one at its pin. SI then follows the previous
# flop's QN. Each chain ends on a flop of its own beside its last flop, its D tied low and its
# clock the root of the chain's clock, upstream of every clock gate. In functional mode scan_en
# holds every flop on D, so the scan output is known from the first clock edge whether or not
# the last register of the design's own has a reset. Its QN drives the scan output through the
# buffer that held it low, or a new one.
proc place_near_pin {inst bterm} {
  global block
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# An end flop and its tie start on the chain's last flop, and detailed placement moves them
# beside it, so that the end flop's clock pin lies among its chain's. The fabric chain's
# flops lie by the east edge, far from the scan pins at mid-south.
proc place_beside {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

# The net behind a port and its port buffers.
proc port_root {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

set buffer [find_master BUFx2_ASAP7_75t_L]
set end_flop_master [find_master SDFHx1_ASAP7_75t_L]
set end_tie_master [find_master TIELOx1_ASAP7_75t_L]
set scan_enable [port_root scan_en]
set chain_file [open $::env(RESULTS)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
  set entries [lindex $ordered $chain]
  set clock [expr {$chain < $core_chains ? "clk_core" : "clk_fabric"}]

  set input_port [$block findBTerm scan_in\[$chain\]]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block scan_in\[$chain\]]
    $input_port connect $input_net
  }
  set loads [$input_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set input_buffer [[lindex $loads 0] getInst]
    set previous [[$input_buffer findITerm Y] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_buffered_$chain]
      [$input_buffer findITerm Y] connect $previous
    }
  } else {
    set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$input_buffer findITerm A] connect $input_net
    [$input_buffer findITerm Y] connect $previous
    place_near_pin $input_buffer $input_port
  }

  set position 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain\t$position\t$clock\t[$inst getName]"
    incr position
  }

  set output_port [$block findBTerm scan_out\[$chain\]]
  set end_flop [odb::dbInst_create $block $end_flop_master scan_end_$chain]
  set end_tie [odb::dbInst_create $block $end_tie_master scan_end_tie_$chain]
  set low [odb::dbNet_create $block scan_end_low_$chain]
  [$end_tie findITerm L] connect $low
  [$end_flop findITerm D] connect $low
  [$end_flop findITerm SE] connect $scan_enable
  [$end_flop findITerm CLK] connect [port_root $clock]
  [$end_flop findITerm SI] connect $previous
  set previous [odb::dbNet_create $block scan_end_qn_$chain]
  [$end_flop findITerm QN] connect $previous
  set last_flop [lindex $entries end 0]
  place_beside $end_flop $last_flop
  place_beside $end_tie $last_flop
  puts $chain_file "$chain\t$position\t$clock\t[$end_flop getName]"

  set held [$output_port getNet]
  set output_buffer [driver_of $held]
  if {$output_buffer ne {} && [string match BUF* [[$output_buffer getMaster] getName]]} {
    set held [[$output_buffer findITerm A] getNet]
    [$output_buffer findITerm A] disconnect
  } else {
    set output_net [odb::dbNet_create $block scan_out_buffered_$chain]
    $output_port disconnect
    $output_port connect $output_net
    set output_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$output_buffer findITerm Y] connect $output_net
  }
  [$output_buffer findITerm A] connect $previous
  place_near_pin $output_buffer $output_port

  # The tie cell that held the output low is removed once nothing reads it.
  if {$held ne "NULL" && [llength [$held getITerms]] == 1 && [llength [$held getBTerms]] == 0} {
    set tie [driver_of $held]
    if {$tie ne {} && [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $held
    }
  }

  utl::info FLW 45 "Scan chain $chain on $clock: [llength $entries] flops and its end flop"
}
close $chain_file
utl::info FLW 46 "Scan chains: [llength [dict get $flops clk_core]] core and [llength $fabric_flops] fabric flops, [dict size $first_stages] synchronizer first stages kept off the chain ends"
