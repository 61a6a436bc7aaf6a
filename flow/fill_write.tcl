# FILL
# Every free site gets a filler, so the rows and wells are continuous. After a metal-only
# edit no cell has moved, so the base's fillers still cover every free site.
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $::env(REPORTS)/final_placement_violations.txt
check_supplies

# DATABASE, DEF AND NETLIST
# Written before any extraction, which drops the router's patches.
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
