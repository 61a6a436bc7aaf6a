source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/extract.tcl
read_db $::env(RESULTS)/8_eco.odb

# NET NAMES
# The trunk's buffers and taps drive nets that carry the buffer's own name, and Verilog
# gives nets and instances one namespace, so a netlist simulator refuses the netlist (383
# such nets on run 10's tree). Each such net takes the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  set suffix 0
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    set new ${name}_net[incr suffix]
  }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 133 "Net [$net getName] still shares its name with an instance"
  }
}
puts "net names: $renamed nets renamed that shared an instance's name"

source [file dirname [info script]]/fill_write.tcl

# TIMING WITH EXTRACTED PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed $::env(PLATFORM_DIR)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corners final {}
