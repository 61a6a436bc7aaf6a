# SCAN CHAIN ORDER BY CLOCK LEAF
# After the tree is built, each chain keeps its flops, its scan input and its last flop,
# and its flops are taken leaf by leaf: the flops on one leaf net of the tree (the net on
# their CLK pins) follow each other in the order they had, and the leaves follow each other
# by the mean place of their flops in the old order, so the chain keeps its route through
# the floorplan. A shift path then crosses from one leaf to another once for each leaf of
# the chain, and those crossings are where the tree's skew meets a path with no logic.
#
# reorder_scan_chains CHAIN_FILE rewrites CHAIN_FILE (chain, position, clock, instance)
# and reconnects every SI pin to the QN net of the flop before it, or, for the first flop,
# to the net that fed the old first flop's SI. The last flop stays last, so the scan
# output keeps its driver; the stitch had already kept synchronizer first stages off the
# chain ends. It returns the leaf crossings before and after.
proc reorder_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set file [open $chain_file]
  set header [gets $file]
  if {$header ne "chain\tposition\tclock\tinstance"} {
    utl::error FLW 120 "$chain_file does not start with the chain table's header"
  }
  set chains {}
  set clocks {}
  while {[gets $file line] >= 0} {
    if {[llength [split $line \t]] != 4} {
      utl::error FLW 121 "$chain_file: unreadable line '$line'"
    }
    lassign [split $line \t] chain position clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 122 "$chain_file names $name, which the database does not hold"
    }
    set listed [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
    if {$listed != $position} {
      utl::error FLW 123 "$chain_file: chain $chain is not listed in position order"
    }
    dict lappend chains $chain $inst
    dict set clocks $chain $clock
  }
  close $file
  if {[dict size $chains] == 0} {
    utl::error FLW 124 "$chain_file lists no chain"
  }

  set crossings_before 0
  set crossings_after 0
  set out [open $chain_file.new w]
  puts $out $header
  foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set first_input [[[lindex $flops 0] findITerm SI] getNet]
    if {$first_input eq "NULL"} {
      utl::error FLW 125 "Chain $chain: the first flop's SI is not connected"
    }
    # Leaves by the mean position of their flops; the last flop goes last.
    set last [lindex $flops end]
    set members {}
    set sums {}
    set index 0
    set previous_leaf {}
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
        incr crossings_before
      }
      set previous_leaf $leaf
      if {$inst ne $last} {
        dict lappend members $leaf $inst
        dict incr sums $leaf $index
      }
      incr index
    }
    set keyed {}
    foreach leaf [dict keys $members] {
      lappend keyed [list [expr {double([dict get $sums $leaf]) / [llength [dict get $members $leaf]]}] $leaf]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
      lappend order {*}[dict get $members [lindex $item 1]]
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 126 "Chain $chain: [llength $order] flops after the reorder, [llength $flops] before"
    }

    # Stitch in the new order.
    set previous $first_input
    set previous_leaf {}
    set position 0
    foreach inst $order {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
        incr crossings_after
      }
      set previous_leaf $leaf
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        utl::error FLW 127 "Chain $chain: [$inst getName] has no QN net"
      }
      puts $out "$chain\t$position\t[dict get $clocks $chain]\t[$inst getName]"
      incr position
    }
  }
  close $out
  file rename -force $chain_file.new $chain_file
  utl::info FLW 128 "Scan chains reordered by clock leaf: $crossings_before leaf crossings before, $crossings_after after"
  return [list $crossings_before $crossings_after]
}
