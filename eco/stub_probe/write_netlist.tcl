# Netlist of a database as flow/fill_write.tcl writes it, for the netlist checks of the prewired base.
read_db $::env(DATABASE)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_WELLTAP* [$master getType]] || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
