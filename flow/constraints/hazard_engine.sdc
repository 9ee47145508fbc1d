# hazard_engine constraints for the func and shift modes

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without it and times the
# functional clock with scan_enable and test_mode free, so that shift paths also get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "hazard_engine.sdc: unknown mode $mode"
}

# Clock
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 8.47
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Functional use and at-speed capture hold scan_enable low. Capture also holds rst_n high, so the
# test_mode reset bypass never switches in func, and every other test_mode gate is open there.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_enable]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift runs with both controls high, which selects the scan inputs and holds the memories.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_enable]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without a driver on clk, which would otherwise enter every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {score_*}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set rest [expr {0.4 * $period}]

# West stream
# The gridding block abuts, so its stream arrives early in the cycle.
if {$mode eq "func"} {
  set elev_arrival 3.4
} else {
  set elev_arrival $rest
}
set_input_delay {*}$outside -max $elev_arrival [get_ports {elev_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {elev_*}]

# East stream
if {$mode eq "func"} {
  set score_required 4.2
} else {
  set score_required $rest
}
set_output_delay {*}$outside -max $score_required [get_ports {score_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {score_*}]

# Test and memory-test ports, north
set north_inputs [get_ports {scan_enable test_mode scan_in* bist_start}]
set north_outputs [get_ports {scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max $rest $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $rest $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# Reset
# rst_n is asserted asynchronously and released through reset_synchronizer, so it gets a bound
# instead of a budget: the 60% of the cycle that a budgeted input leaves, with hold not checked.
set_max_delay -ignore_clock_latency [expr {0.6 * $period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
