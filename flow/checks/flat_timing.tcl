# Flat timing of hazard_engine with its four hazard_strip instances, one corner and one mode a session

# Usage: sta -exit flat_timing.tcl with both netlists and SPEFs, CORNER and SIGNOFF_MODE in the environment.
# ESTIMATE=1 marks SPEFs estimated from placement: the run is then labelled an estimate and never prints PASS.
source [file join [file dirname [info script]] .. stages paths.tcl]
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
set label [expr {$estimate ? "flat_timing ESTIMATE" : "flat_timing"}]
set instances {u_strip0 u_strip1 u_strip2 u_strip3}

proc give_up {message} {
  global label
  puts "$label: FAIL, $message"
  exit 1
}

set missing {}
foreach name {ENGINE_NETLIST STRIP_NETLIST ENGINE_SPEF STRIP_SPEF} {
  if {![info exists ::env($name)]} {
    lappend missing "$name not set"
  } elseif {![file readable $::env($name)]} {
    lappend missing "$name $::env($name) missing"
  }
}
if {[llength $missing] > 0} {
  give_up "$mode mode, $corner corner: [join $missing {, }]"
}

# Libraries of the corner
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $library/$cell_lib.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}

# Netlists, the strip's under each u_stripN
read_verilog $::env(STRIP_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design -no_black_boxes hazard_engine
foreach instance $instances {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "hazard_strip"} {
    give_up "$instance is not a hazard_strip in $::env(ENGINE_NETLIST)"
  }
}

# Parasitics
read_spef $::env(ENGINE_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(STRIP_SPEF)
}
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "the parasitic annotation report was not read"
}

# Drivers without a load
# Dummy clock loads, unused tie outputs and scan constants drive no pin, so there is no wire to extract.
# They are counted apart; any other driver without parasitics fails.
set floating 0
set unloaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    give_up "unannotated driver $name is not a pin of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {![get_property $load is_hierarchical]} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  }
  if {$loads == 0} {
    incr floating
  } else {
    lappend unloaded $name
  }
}
if {$floating + [llength $unloaded] != $bare + $partial && $partial == 0} {
  give_up "the unannotated drivers were not all read ($floating + [llength $unloaded] of $bare)"
}
puts "$label: note: $floating drivers without a load have no wire and no parasitics"
if {[llength $unloaded] + $partial > 0} {
  puts [join [lrange $unloaded 0 20] "\n"]
  if {!$estimate} {
    give_up "[llength $unloaded] loaded drivers without parasitics and $partial with only part of their net"
  }
  puts "$label: note: [llength $unloaded] loaded drivers without parasitics and $partial with only part of their net"
}

# Constraints of the mode
set ::clock_tree_built [expr {![info exists ::env(CLOCK_TREE)] || $::env(CLOCK_TREE)}]
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc $root/flow/constraints/hazard_engine.sdc
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every register clocked and every endpoint constrained
# An unclocked strip would drop out of the timing without a negative slack, so it fails here.
sta::with_output_to_variable findings {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops
}
set findings [string trim $findings]
if {$findings ne ""} {
  puts [join [lrange [split $findings "\n"] 0 20] "\n"]
  give_up "$mode mode, $corner corner: registers without a clock or endpoints without a constraint"
}

# Slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "%s: %s mode, %s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $label $mode $corner $setup $hold]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
if {$setup < 0 || $hold < 0} {
  give_up [format "%s mode, %s corner: negative slack (setup %.3f, hold %.3f ns)" $mode $corner $setup $hold]
}
if {$estimate} {
  puts "$label: $mode mode, $corner corner: no negative slack on placement parasitics, which is not the check"
  exit 0
}
puts "$label: PASS, $mode mode, $corner corner"
