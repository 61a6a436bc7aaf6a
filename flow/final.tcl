source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/net_names.tcl
read_db $::env(RESULTS)/8_prewired.odb

rename_instance_named_nets

source [file dirname [info script]]/fill_write.tcl

# TIMING WITH EXTRACTED PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed $::env(PLATFORM_DIR)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_corners final {}
