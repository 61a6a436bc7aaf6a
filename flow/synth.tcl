yosys -import

set top $::env(DESIGN)
set reports $::env(REPORTS)

# LIBRARIES
read_liberty -lib -overwrite {*}$::env(LIBERTY_FILES)

# SLVT stays out of mapping, since its share of cells is capped. Timing repair uses it
# where a path needs it.
set liberty_args {}
foreach lib $::env(LIBERTY_FILES) {
  if {![string match *_SLVT_* [file tail $lib]]} {
    lappend liberty_args -liberty $lib
  }
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
set include_args {}
foreach dir $::env(RTL_INCLUDES) {
  lappend include_args -I $dir
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
  -G LAG_CHANNELS=$::env(LAG_CHANNELS) {*}$include_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# MEMORIES
# Register arrays become one register per word before the generic synthesis: memory_share
# would otherwise widen write ports and pack several words of an array (the delay lines'
# slots) into one wide register, whose bits then keep no name of the RTL.
yosys proc
memory_share -nowiden
memory_collect
memory_map

# GENERIC SYNTHESIS
# Modules stay apart until the cell count per module is written.
synth -top $top -run :fine -booth
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge

# MAPPING
dfflibmap -liberty $::env(SEQ_LIB_SS) {*}$dont_use_args
opt
setundef -zero

set constraints $::env(RESULTS)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script [file dirname [info script]]/abc.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D [expr {int($::env(CLOCK_PERIOD_PS))}]

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# CELL COUNT PER MODULE
tee -o $reports/synth_cells.txt stat {*}$liberty_args -top $top

# FLAT NETLIST
flatten
opt_clean -purge
tee -a $reports/synth_cells.txt stat {*}$liberty_args
tee -o $reports/synth_check.txt check -mapped -assert
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS)/1_synth.v
