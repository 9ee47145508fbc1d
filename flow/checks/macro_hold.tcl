# Worst hold slack at every input pin of every SRAM macro, one corner a session

# Usage: openroad -exit macro_hold.tcl with ODB, SDC and CORNER set, and SPEF where the wires are extracted.
source [file join [file dirname [info script]] .. stages paths.tcl]
set corner $::env(CORNER)
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $library/$cell_lib.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::clock_tree_built [expr {![info exists ::env(CLOCK_TREE)] || $::env(CLOCK_TREE)}]
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
  puts "macro_hold: note: wires estimated from placement, no SPEF given"
}
if {!$::clock_tree_built} {
  puts "macro_hold: note: ideal clocks, so the macros get no clock advance"
}

# Slack at every macro input
# Clock pins are left out; a pin that no path reaches (a constant, an unused port) has no hold check.
set pins {}
set unchecked 0
set macro_count 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
  incr macro_count
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 1e20} {
      incr unchecked
      continue
    }
    lappend pins [list $slack [get_full_name $pin]]
  }
}
if {[llength $pins] == 0} {
  puts "macro_hold: FAIL, no macro input with a hold check in $::env(ODB) ($macro_count macros)"
  exit 1
}

set pins [lsort -real -index 0 $pins]
puts "macro_hold: $::env(SIGNOFF_MODE) mode, $corner corner, $macro_count macros,\
  [llength $pins] inputs timed, $unchecked without a hold check"
puts "macro_hold: worst ten inputs"
foreach entry [lrange $pins 0 9] {
  puts [format "  %8.3f ns  %s" {*}$entry]
}
set failing 0
foreach entry $pins {
  if {[lindex $entry 0] < 0} {
    incr failing
  }
}
set worst [lindex $pins 0 0]
if {$failing > 0} {
  puts [format "macro_hold: FAIL, worst hold slack %.3f ns, %d inputs negative" $worst $failing]
  exit 1
}
puts [format "macro_hold: PASS, worst hold slack %.3f ns" $worst]
