source [file dirname [info script]]/platform.tcl
read_db $::env(RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Signals keep M1 to M7, so the rails are joined straight to the M9 straps by via stacks.
# Every stack costs the vertical signal layers a strap's width. Narrow straps at a short
# pitch give the same resistance as wide ones and cross every macro, the 8.36 um frame
# buffers too, with both nets.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.8 -pitch 7.2 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}

# A wider cut pitch than pdngen's own keeps the V6 and V8 arrays within the spacing rules.
# Each stack is two cuts wide, not the strap's full width: a full-width stack at every rail
# closed a 0.8 um column of M3, M5 and M7 under every strap (22% of the vertical tracks),
# and the detailed router left thousands of M3 shorts there. Two cuts carry a rail's share
# of the current with a drop far below a millivolt.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# MACRO GRID
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

# M8 STRAPS
# pdngen builds no via stack through a grid layer, so the horizontal M8 straps are drawn
# here. Each lies right above a rail of its own net, where that rail's stacks to M9 pass
# through and join it, and it keeps 0.1 um from the other net's stacks on the rails beside.
# Rail j (from the core's bottom edge) is VSS when j is even, VDD when it is odd.
set m8 [[ord::get_db_tech] findLayer M8]
set half_width [expr {int(0.144 * $dbu)}]
set row_pitch [expr {int(0.270 * $dbu)}]
set core_ly [[$block getCoreArea] yMin]
foreach net_name {VSS VDD} rail {0 3} {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yMin] - $core_ly) / $row_pitch}]
    if {$j % 8 == $rail} {
      odb::dbSBox_create $wire $m8 [$box xMin] [expr {[$box yMin] - $half_width}] \
        [$box xMax] [expr {[$box yMin] + $half_width}] STRIPE
    }
  }
}

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS)/3_pdn.odb
