# Constraint checks, repair, legalization and reports shared by both levels

# Constraint checks
# Any unconstrained endpoint, unclocked register, port without a delay or loop stops the flow here.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks > $out/3_check_setup.rpt
set report [open $out/3_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  error "check_setup: the constraints leave paths open"
}

# Electrical and timing repair on placement parasitics
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/3_place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_db $out/3_place.odb
write_verilog $out/3_place.v
