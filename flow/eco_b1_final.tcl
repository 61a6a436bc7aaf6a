source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(RESULTS)/8_eco.odb
source [file dirname [info script]]/fill_write.tcl
