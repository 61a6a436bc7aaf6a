set_thread_count $::env(THREADS)
suppress_message STA 1212
set design $::env(DESIGN)
set views $::env(RESULTS)/views
set view $::env(VIEW)

# LIBERTY OF ONE CORNER
# Each timing view is written in a session of its own. With several corners loaded, the fast
# view takes the slow clock-to-output, which hides hold misses at the top. The constraints are
# written at ss, where the reference register of each port budget is chosen.
if {$view in {timing constraints}} {
  set corner ss
  if {$view eq "timing"} {
    set corner $::env(CORNER)
  }
  foreach lib $::env(LIBERTY_FILES_[string toupper $corner]) {
    read_liberty $lib
  }
}

read_db $::env(RESULTS)/9_final.odb
set block [ord::get_db_block]

# ABSTRACT AND NETLIST
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Taps, fillers and decaps stay out of the netlist.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/$design.v
}

# PARASITICS
# The kit's extraction rules describe one process corner, so one extraction serves every
# timing corner and is written once for each.
if {$view eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner $::env(CORNERS) {
    write_spef $views/${design}_$corner.spef
    if {![file exists $views/${design}_$corner.spef]} {
      utl::error FLW 80 "No parasitics were extracted: the database has no routed nets"
    }
  }
}

# CLOCK TREE
# The SDC counts the port budgets from the tree once one is built. A clock port that drives
# only buffers and inverters marks a built tree.
if {$view in {timing constraints}} {
  set ::clock_tree_built 1
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set ::clock_tree_built 0
        break
      }
    }
  }
  puts "clock tree built: $::clock_tree_built"
}

# TIMING MODEL OF ONE CORNER
if {$view eq "timing"} {
  read_spef $views/${design}_$corner.spef

  # CONSTRAINTS OF FUNCTIONAL MODE
  # The model is of functional mode as sign-off reads it, so scan_en is held at 0 here, not
  # left free as in the flow.
  set ::env(SCAN_ENABLE_FREE) 0

  # write_timing_model adds the clock port's driving cell to every arc that it writes, and
  # OpenSTA cannot take a driving cell off a port once it is set. The SDC is therefore read with
  # set_driving_cell narrowed to the inputs that are no clock source.
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {
    set data_ports {}
    foreach port [all_inputs -no_clocks] {
      dict set data_ports [get_name $port] 1
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[dict exists $data_ports [get_name $port]]} {
        lappend ports $port
      }
    }
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
  }
  read_sdc [lindex $::env(SDC_FILES) 0]
  rename set_driving_cell ""
  rename set_driving_cell_sdc set_driving_cell

  # TIMING MODEL
  # On a built tree the SDC times the design to find the mean clock arrival. A model written
  # after any timing update came out 22 to 29 ps slow at the outputs, so the parasitics are
  # read again first, which drops what the update kept.
  read_spef $views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# CONSTRAINTS OF ONE MODE
# The mode's SDC is read as sign-off reads it and written back by the timer. The port budgets
# then stand as plain delays from a reference register, and no file is sourced, because
# integration has no /opt/signoff.
if {$view eq "constraints"} {
  set mode $::env(MODE)
  read_spef $views/${design}_$corner.spef
  set ::env(SCAN_ENABLE_FREE) 0
  read_sdc constraints/$mode.sdc

  source [file join [file dirname [info script]] endpoints.tcl]
  file mkdir $::env(REPORTS)
  set count [write_endpoints $::env(REPORTS)/views_${mode}_committed_endpoints.txt]
  puts "constraints $mode: $count clocks and endpoints from the committed SDC"

  # SCAN ENABLE TREE
  # The loads of scan_en behind its buffers and inverters are the scan flops' SE pins and the
  # clock gates' test pins. Anything else would be left out of the case analysis below.
  set scan_enable_port [get_ports scan_en]
  set scan_enable_net [get_nets [get_name $scan_enable_port]]
  if {[get_name [get_ports -quiet -of_objects $scan_enable_net]] ne "scan_en"} {
    utl::error FLW 81 "No net named scan_en connects to the scan_en port"
  }
  set flop_enables {}
  set gate_enables {}
  set nets [list $scan_enable_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set pin_name [get_property $pin lib_pin_name]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[string match SDF* [get_name $lib_cell]] && $pin_name eq "SE"} {
        lappend flop_enables $pin
      } elseif {[string match ICG* [get_name $lib_cell]] && $pin_name eq "SE"} {
        lappend gate_enables $pin
      } else {
        utl::error FLW 82 "scan_en reaches [get_full_name $pin] of a [get_name $lib_cell]"
      }
    }
  }
  puts "scan_en: [llength $flop_enables] scan flop SE pins, [llength $gate_enables] clock gate test pins"

  # CLOCK GATES IN SHIFT
  # The kit's ICG cells give CLK to GCLK as a plain rising arc and a falling arc under the
  # condition ENA + !ENA * SE. With SE held at 1, OpenSTA takes that condition as true and drops
  # the plain arc, so no rising clock edge passes a gate and every register behind one loses its
  # clock. The hand-off SDC therefore holds the scan flops' SE pins in place of the port, and
  # times scan_en into the gates' test pins with the bound that func.sdc gives it in the flow.
  if {[llength $gate_enables] && [sta::pin_sim_logic_value [lindex $gate_enables 0]] eq "1"} {
    set values {}
    foreach pin $flop_enables {
      dict lappend values [sta::pin_sim_logic_value $pin] $pin
    }
    if {[lsort [dict keys $values]] ne {1}} {
      utl::error FLW 83 "scan_en leaves scan flop SE pins at [dict keys $values]"
    }
    unset_case_analysis $scan_enable_port
    set_case_analysis 1 $flop_enables
    set_input_delay 0 -clock clk_core $scan_enable_port
    set_max_delay 976.5625 -ignore_clock_latency -from $scan_enable_port -to $gate_enables
    set_false_path -hold -from $scan_enable_port
    puts "constraints $mode: case analysis moved from scan_en to [llength $flop_enables] scan flop SE pins"

    # OpenSTA keeps the endpoints of its first timing update, which left out the pins that were
    # constant then. The graph is built again and the parasitics read again, so that the gate
    # test pins are listed below.
    sta::network_changed_non_sdc
    read_spef $views/${design}_$corner.spef
  }

  write_sdc -no_timestamp $views/$mode.sdc
  set count [write_endpoints $::env(REPORTS)/views_${mode}_endpoints.txt]
  puts "constraints $mode: $count clocks and endpoints in views_${mode}_endpoints.txt"
}
