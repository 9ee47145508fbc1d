# Antenna repair on the detailed routes, final reports and views of the routed database

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
source $stages/load.tcl
if {[info exists ::env(STRIP_LIB_SLOW)]} {
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(STRIP_LIB_[string toupper $corner])
  }
}
read_db $out/5_route.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# Antennas on the real routes
# The diodes placed at global routing do not always hold once the detailed router has chosen its
# layers, so the routed nets are checked again and repaired until clean, five rounds at most.
set round 0
while {[check_antennas] > 0 && $round < 5} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $out/6_route_drc.rpt -save_guide_updates -verbose 1
  incr round
}
puts "finish: $round antenna rounds"

# Database before extraction
# extract_parasitics drops the router's patches, so the database and the DEF are written first.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# Extracted timing
# extract_parasitics only fills the database, so the timer reads each corner back from its SPEF file.
source $stages/extract.tcl
write_corner_spefs $out/6_final {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final_$corner.spef
}
report_parasitic_annotation
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $out/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $out/6_final_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
