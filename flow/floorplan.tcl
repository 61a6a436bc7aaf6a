source [file dirname [info script]]/platform.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE OUTLINE
# Scan flops, repair buffers and the clock tree are added after this point,
# so the cell area is grown by the share that the first placed run measured.
set utilization 0.54
set aspect 1.6
set cell_growth 1.20

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]

# A core of n rows and 8n sites is exactly 1.6:1, since a site is a fifth of a row. The
# row count is rounded down (run 15 rounded up to 708 rows and a die of 60,131 um2). A frozen
# outline gives its row count in FLOORPLAN_ROWS, and the sizing above is then only reported.
set row_height 0.270
set site_width 0.054
set sized_rows [expr {int(floor(sqrt($core_area / $aspect) / $row_height))}]
set rows $sized_rows
if {[info exists ::env(FLOORPLAN_ROWS)] && $::env(FLOORPLAN_ROWS) ne ""} {
  set rows $::env(FLOORPLAN_ROWS)
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {8 * $rows * $site_width}]

# Five rows of margin top and bottom keep the die at the same aspect.
set margin_y [expr {5 * $row_height}]
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS)/floorplan_outline.txt w]
puts $report [format "cell area           %10.1f um2" $cell_area]
puts $report [format "cell area grown     %10.1f um2 (x %.2f)" [expr {$cell_area * $cell_growth}] $cell_growth]
puts $report [format "macro area          %10.1f um2" $macro_area]
puts $report [format "rows sized          %10d" $sized_rows]
puts $report [format "core                %10.3f x %.3f um (%d rows)" $core_width $core_height $rows]
puts $report [format "die                 %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization         %10.1f %% with grown cells" [expr {100 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "utilization now     %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

# TRACKS
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TIE CELLS
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# MACROS AND PINS
source [file dirname [info script]]/macro_place.tcl
source [file dirname [info script]]/pin_place.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SCAN SWAP
if {[file exists [file dirname [info script]]/scan_swap.tcl]} {
  source [file dirname [info script]]/scan_swap.tcl
}

write_db $::env(RESULTS)/2_floorplan.odb
