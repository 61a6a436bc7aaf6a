# Same steps as flow/eco_b1_final.tcl and flow/fill_write.tcl, without the Liberty files,
# which none of these commands needs and which take the session over 4 GB.
read_db $::env(RESULTS)/8_eco.odb

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $::env(REPORTS)/final_placement_violations.txt

# DATABASE, DEF AND NETLIST
write_db $::env(RESULTS)/9_final.odb
write_def $::env(RESULTS)/9_final.def
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match CORE_WELLTAP* [$master getType]] || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(RESULTS)/9_final.v
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts "b1 final: peak [expr {$peak_kb / 1024}] MB"
