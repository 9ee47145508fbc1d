# hazard_strip constraints for the func and shift modes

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
  error "hazard_strip.sdc: unknown mode $mode"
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
# engine's test_mode reset bypass never switches in func, and every other test_mode gate is open there.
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
# The engine's tree drives clk, and its repeaters drive every other input.
# Timing views are written without a driver on clk, which would otherwise enter every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
# Each lane_data meets its own engine register beside the west pins. Every other functional port meets
# a register that the engine shares between the strips or places towards mid-height, up to 1.25 mm away.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set rest [expr {0.4 * $period}]
if {$mode eq "shift"} {
  set near $rest
  set far $rest
} else {
  set near 1.3
  set far 2.5
}

# West edge
set_input_delay {*}$outside -max $near [get_ports {lane_data*}]
set_input_delay {*}$outside -max $far [get_ports {lane_start lane_valid cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {lane_* cfg_*}]

# East edge
set_output_delay {*}$outside -max $far [get_ports {out_* site_valid site_data* site_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_* site_valid site_data* site_last}]
set_input_delay {*}$outside -max $far [get_ports site_pop]
set_input_delay {*}$outside -min 0.0 [get_ports site_pop]

# North edge
# rst_n is released by the engine's last reset stage in step with clk, so its release is timed here
# as recovery and removal.
set_input_delay {*}$outside -max $far [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set north_inputs [get_ports {scan_enable test_mode scan_in* bist_start}]
set_input_delay {*}$outside -max $rest $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max $rest [get_ports {bist_done bist_fail}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail}]

# South edge
set_output_delay {*}$outside -max $rest [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]
