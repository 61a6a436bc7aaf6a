# Three corners for the stages from the clock tree on: setup closes at ss, hold at ss, tt and ff.
# The macros have one typical view, read at each corner; the SDC derates it.
set ::multi_corner 1
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib $::env(LIBERTY_FILES_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
