# Timing libraries and corners shared by every stage

source [file join [file dirname [info script]] paths.tcl]

# Corners
define_corners slow fast
read_liberty -corner slow $library/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $library/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
