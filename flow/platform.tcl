set_thread_count $::env(THREADS)
suppress_message STA 1212

# Stages from the clock tree on load three corners first (corners.tcl); the others load ss alone.
if {![info exists ::multi_corner]} {
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
  }
}
