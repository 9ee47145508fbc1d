# hazard_strip abstract and timing view of one corner, for the engine

# Each corner is written in a session of its own: with several corners loaded, every view would carry
# the slow corner's clock-to-output and hide hold misses at the engine.
set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
set corner $::env(VIEW_CORNER)
source $stages/paths.tcl

define_corners $corner
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $library/$cell_lib.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(VIEW_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::env(TIMING_VIEW) 1
set ::clock_tree_built [expr {[info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE)}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# A routed database is extracted at the corner, a placed one is estimated. extract_parasitics only
# fills the database, so the timer reads the extraction back from a SPEF file.
if {[info exists ::env(VIEW_EXTRACT)] && $::env(VIEW_EXTRACT)} {
  source $stages/extract.tcl
  write_corner_spefs $out/4_views [list $corner]
  read_spef $out/4_views_$corner.spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

file mkdir $out/views
write_timing_model -library_name hazard_strip_$corner -cell_name hazard_strip $out/views/hazard_strip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/hazard_strip.lef
}
