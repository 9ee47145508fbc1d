# Constraint checks, repair, legalization and reports shared by both levels

# Constraint checks
# Any unconstrained endpoint, unclocked register, port without a delay or loop stops the flow here.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks > $out/3_check_setup.rpt
# Inputs that the SDC bounds by set_max_delay, being asynchronous, are named in asynchronous_inputs and
# may lack an input delay; any other finding stops the flow.
if {![info exists asynchronous_inputs]} {
  set asynchronous_inputs {}
}
set report [open $out/3_check_setup.rpt]
set findings {}
set section {}
foreach line [split [read $report] "\n"] {
  if {[string match "Warning:*" $line]} {
    set section $line
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $section] && $item in $asynchronous_inputs} {
    continue
  }
  lappend findings "$section $item"
}
close $report
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  error "check_setup: the constraints leave paths open"
}

# Port buffers
# Every port that switches meets a buffer, so its load and drive are the buffer's whatever the logic
# behind it. buffer_ports passes inputs under case analysis by, so the SDC is read in the flow mode
# first, with scan_enable and test_mode free. The buffers start at their port and are legalized with
# the rest.
set ::SIGNOFF_MODE flow
unset_case_analysis [get_ports {scan_enable test_mode}]
read_sdc $::env(SDC)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 4000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Electrical repair with the scan controls free
# In func the case analysis holds scan_enable and test_mode constant and repair would leave their nets
# unbuffered, so slew, load and fanout are repaired in the flow mode, as shift drives them.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Setup repair in the functional mode
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
estimate_parasitics -placement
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
