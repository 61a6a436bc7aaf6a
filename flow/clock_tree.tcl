source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/macro_clock.tcl
source [file dirname [info script]]/gate_clone.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/clock_trunk.tcl
source [file dirname [info script]]/scan_reorder.tcl
read_db $::env(RESULTS)/5_dpl.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets are routed on M5 and above, and the tree builder sizes the tree from these values.
set_wire_rc -clock -layer M5
read_constraints
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# CLOCK GATES AND ROOTS
# ICGx2 in RVT puts every gated branch 30 ps behind the free ones, and the builder then pads
# the whole tree to match. The gates take the SLVT ICGx4 instead, and each clock port gets
# a BUFx24 right at its pin, so that the port's own driver sees no wire.
set tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : "stock"}]
if {$tree ni {stock trunk}} {
  utl::error FLW 63 "CLOCK_TREE must be stock or trunk, not $tree"
}
# The trunk's gate copies drive their registers straight, so they take the stronger ICGx8DC,
# which matches the free registers' BUFx12f leaf buffers within a few ps.
set gate_master [[ord::get_db] findMaster [expr {$tree eq "trunk" ? "ICGx8DC_ASAP7_75t_SL" : "ICGx4_ASAP7_75t_SL"}]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
# GATE COPIES
# With CLOCK_GATE_COPY_SINKS above 0, each gate is split into copies of at most that many
# nearby registers (flow/gate_clone.tcl), and the builder then builds only the two clocks'
# main trees, with the gates clustered 8 at a time within 40 um; each copy drives its
# registers straight. At 0 the gates stay as synthesis gave them, each with its own tree.
set copy_sinks $::env(CLOCK_GATE_COPY_SINKS)
set tree_options {}
if {$copy_sinks > 0 && $tree eq "stock"} {
  set gate_copies [clone_clock_gates $copy_sinks 40]
  puts "clock gates: $gate_copies copies added"
  lappend tree_options -macro_clustering_size 8 -macro_clustering_max_diameter 40
}

set dbu [$block getDbUnitsPerMicron]
set root_nets {}
foreach port {clk_core clk_fabric} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 1.0}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net $port -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_root
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    lappend root_nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$copy_sinks > 0 && $tree eq "stock"} {
  lappend tree_options -clk_nets [lmap net $root_nets {$net getName}]
}
detailed_placement

# MACRO CLOCK PINS OFF THE TREE
set detached [detach_macro_clocks]

if {$tree eq "trunk"} {
  # LEAF DRIVERS
  # At 0 the gate copies would be the synthesized gates, far too large for one level, so
  # the trunk falls back to 24 registers a leaf.
  set leaf_sinks [expr {$copy_sinks > 0 ? $copy_sinks : 24}]
  set gate_copies [clone_clock_gates $leaf_sinks 40]
  lassign $root_nets core_root fabric_root
  set leaf_buffers [trunk_leaf_buffers $core_root BUFx12f_ASAP7_75t_SL $leaf_sinks 40]
  puts "clock leaves: $gate_copies gate copies added, $leaf_buffers leaf buffers"

  # H-TREE
  # Two binary levels across the long wires at the top, then two levels of quarters. A gate
  # copy's clock pin is 5.9 fF, so a tap drives at most 10 leaf drivers.
  set trunk_levels {
    {x BUFx24_ASAP7_75t_SL}
    {y BUFx24_ASAP7_75t_SL}
    {xy BUFx24_ASAP7_75t_SL}
    {xy BUFx24_ASAP7_75t_SL}
  }
  set trunk_ndr [trunk_rule CLOCK_TRUNK {M4 M5 M6 M7}]
  lassign [build_clock_trunk $core_root $trunk_levels {BUFx24_ASAP7_75t_SL 10 50} $trunk_ndr] trunk_taps trunk_nodes
  puts "clock trunk: [llength $trunk_taps] taps"

  # FABRIC TREE
  # The builder moves the root buffer to the middle of its sinks, which left the port
  # driving 100 um of wire (180 ps of slew). The buffer goes back to its pin afterwards.
  set fabric_buffer [clock_net_driver $fabric_root]
  set fabric_location [$fabric_buffer getLocation]
  clock_tree_synthesis -clk_nets [$fabric_root getName] \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr root_only
  $fabric_buffer setLocation {*}$fabric_location
  detailed_placement
  estimate_parasitics -placement
  write_db $::env(RESULTS)/6_cts_tree.odb
} else {
  # TREES
  # SLVT buffers: the tree is a few hundred cells, and each level is faster than in LVT, which
  # keeps insertion delay under 350 ps at the slow corner. The builder starts each tree at its
  # root buffer by the mid-south pin; the top level runs from there to the middle of the sinks
  # (the trunk) and carries the double-spacing rule. Each clock gate gets a subtree of its own.
  # Clusters of up to 30 sinks within 40 um save a level against the defaults.
  clock_tree_synthesis {*}$tree_options \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr root_only

  # Long clock wires (the readout chains' clocks and some top-level branches) reached 120 ps
  # of slew at ss. Buffers every 60 um keep the clock pins near 60 ps at tt.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 60
  write_db $::env(RESULTS)/6_cts_tree.odb
}

# From here on the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCING
# The trunk is balanced by size, level 3 first, then the taps and the leaf drivers, each
# driver slowed while its registers are more than 15 ps ahead of the latest. With the stock
# builder and gate copies, the early leaf nets of clk_core get a buffer each, in rounds,
# until its registers' arrivals lie within 50 ps of the latest (flow/clock_balance.tcl).
if {$tree eq "trunk"} {
  # Below 60 fF the BUFx16f and BUFx12f are no slower than the BUFx24, so the trunk's
  # family skips to the BUFx10.
  set buffers {BUFx24_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
  set resized [balance_tree_sizes clk_core 2 [list $buffers] 15e-12 2]
  incr resized [balance_tree_sizes clk_core 1 [list $buffers] 15e-12 3]
  set leaves {
    {ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
    {BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  }
  incr resized [balance_tree_sizes clk_core 0 $leaves 15e-12 5]
  puts "tree sizing: $resized drivers slowed"
  estimate_parasitics -placement
} elseif {$copy_sinks > 0} {
  set balance_buffers [balance_clock_leaves clk_core BUFx8_ASAP7_75t_SL 50e-12 25e-12 4]
  puts "clock balance: $balance_buffers buffers added"
  estimate_parasitics -placement
}

# MACRO CLOCK PINS ON THEIR OWN BUFFERS
# On the trunk a BUFx4 had to reach back 60 to 100 um to a level early enough, and its
# wire slowed that level. A BUFx12f finds a last-level node or tap within 50 um.
if {$tree eq "trunk"} {
  attach_macro_clocks $detached clk_core BUFx12f_ASAP7_75t_SL $::env(MACRO_CLOCK_LEAD) 50 $reports/macro_clocks.txt
} else {
  attach_macro_clocks $detached clk_core BUFx4_ASAP7_75t_SL $::env(MACRO_CLOCK_LEAD) 100 $reports/macro_clocks.txt
}

# LEGALIZE THE TREE
detailed_placement
estimate_parasitics -placement
if {$tree eq "trunk"} {
  report_clock_trunk clk_core $core_root $trunk_nodes $trunk_taps $reports/clock_trunk.txt
}
utl::teeFileBegin $reports/cts_tree.txt
foreach corner {ss tt ff} {
  puts "corner $corner"
  report_clock_skew -setup -scenes $corner -digits 1
}
utl::teeFileEnd

# SCAN CHAIN ORDER
# Before the hold repair, each chain is reordered by clock leaf (flow/scan_reorder.tcl), so
# that a shift path crosses from one leaf net to another once for each leaf of the chain and
# not wherever the placement bands of the stitch happened to change leaf. The stitch's table
# stays as it was; the reordered one is this stage's and the scan shift check reads it.
file copy -force $::env(RESULTS)/scan_chains.tsv $::env(RESULTS)/6_scan_chains.tsv
lassign [reorder_scan_chains $::env(RESULTS)/6_scan_chains.tsv] crossings_before crossings_after
puts "scan chains reordered by clock leaf: $crossings_before leaf crossings before, $crossings_after after"
estimate_parasitics -placement

# REPAIR
set hold_buffers [repair_corners]
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement_violations.txt
estimate_parasitics -placement

write_db $::env(RESULTS)/6_cts.odb

# REPORTS
report_corners cts [list "scan chain leaf crossings $crossings_before before the reorder, $crossings_after after" "hold repair added $hold_buffers instances"]
