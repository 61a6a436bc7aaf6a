# Usage: DATABASE=<odb> OUTPUT=<folder> openroad -no_init -exit scripts/cluster_drc.tcl
# Writes the router's rule check around each spare cluster, one report per cluster.
read_db $::env(DATABASE)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
set block [ord::get_db_block]
file mkdir $::env(OUTPUT)

# A cluster's box is 12 um wide around its tie-high cell.
set reach 6000
set clusters 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_tiehi} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  drt::check_drc -box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] \
    -output_file $::env(OUTPUT)/cluster_$cluster.rpt
  incr clusters
}
if {$clusters == 0} {
  utl::error FLW 140 "No spare cluster in $::env(DATABASE)"
}
puts "cluster drc: $clusters clusters checked"
