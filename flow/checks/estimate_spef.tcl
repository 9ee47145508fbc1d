# Placement parasitics of one level written as SPEF, for the estimate of flat timing only

source [file join [file dirname [info script]] .. stages paths.tcl]
read_liberty $library/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(STRIP_LIB)]} {
  read_liberty $::env(STRIP_LIB)
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
