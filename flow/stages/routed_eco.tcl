# ECO on a routed database of either level: slew, load and hold repaired, nets rerouted

# ECO_FROM names the routed database and its SPEF, ECO_TO the stage written. A round's new nets have no
# parasitics while it repairs, so a second round checks them on their own extraction. STRIP_LIB_* are set
# for the engine only, whose strips are macros with their own clock insertion.
set engine [info exists ::env(STRIP_LIB_SLOW)]

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
source $stages/load.tcl
if {$engine} {
  foreach corner {slow fast} {
    read_liberty -corner $corner $::env(STRIP_LIB_[string toupper $corner])
  }
}
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $out/$from.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $stages/clock_balance.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set clock_dbu [$block getDbUnitsPerMicron]

# Extracted parasitics
# The finishing stage's extraction is read from its SPEF file. Extracting here would rewrite the routes
# in the database, which the detailed router then cannot read (DRT-1010 at the strips' pins).
foreach corner {slow fast} {
  read_spef -corner $corner $out/${from}_$corner.spef
}
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

# Cells and connections before the edits
remove_fillers
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
# Incremental routes
# The engine's incremental routes allow a residue of overflow, as its route stage does, and leave it to the
# detailed router, since the west margin has none to spare (GRT-0232 otherwise). The antenna repair's own
# incremental route needs the same option, or the detailed router refuses its congested guides (DRT-0352).
set incremental_options [expr {$engine ? {-allow_congestion} : {}}]
global_route -start_incremental {*}$incremental_options

# Clock regions
# The engine's tree stage balanced the regions on wire estimates taken from the extracted trunk. Their mean
# arrivals are reported here on the extracted routes, and no clock cell is added.
if {$engine} {
  set insertion [clock_strip_insertion $::env(STRIP_LIB_SLOW)]
  foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_(.+)$} [$inst getName] -> region]} {
      puts [format "eco: clock region %s, mean arrival %.3f ns at slow" $region \
        [clock_region_arrival [clock_region_sinks $region] $insertion]]
    }
  }
}

# Slew and load
# As in the route stage, with the scan controls free, every net held to sign-off's own limits and the
# hand-built trunk left alone. The extraction is the one that sign-off reads, so the margins are smaller.
# The region trees are repaired for slew too, since their extracted wires can exceed what the global-route
# estimate showed.
set ::SIGNOFF_MODE flow
unset_case_analysis [get_ports {scan_enable test_mode}]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition 0.25 -clock_path [all_clocks]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [regexp $::env(CLOCK_HOLD) [$net getName]]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

# A net that a round creates has no parasitics until the next round extracts it. The last round therefore
# inserts no buffer smaller than sg13g2_buf_4, since a small repeater timed without wires can drive several
# nanoseconds of slew once extracted.
set resize_only [expr {[info exists ::env(ECO_RESIZE_ONLY)] && $::env(ECO_RESIZE_ONLY)}]
if {$resize_only} {
  set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
}
# The margins are 10%, because each buffer added costs a reroute and 20% flagged several times the nets that
# sign-off finds over.
repair_design -slew_margin 10 -cap_margin 10

# Drivers still over a limit
# In the last round a buffer that still drives a pin over its load or slew limit is upsized in place,
# because repair_design can leave a small buffer with a long wire exactly at its limit. Other drivers are
# listed only.
if {$resize_only} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set violators [sta::redirect_string_end]
  set upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set upsized [dict create]
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "eco: $name over a limit, no driving cell"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![dict exists $upsize $master]} {
      puts "eco: $name over a limit, driven by [get_full_name $cell] ($master), not upsized"
      continue
    }
    if {[dict exists $upsized [get_full_name $cell]]} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */[dict get $upsize $master]] 0]
    dict set upsized [get_full_name $cell] 1
    puts "eco: $name over a limit, [get_full_name $cell] $master upsized to [dict get $upsize $master]"
  }
}

# Clock leaves
# repair_design leaves the clock tree alone. A leaf whose register pins see more than 0.2 ns of slew at the
# slow corner, about 135 ps at the typical corner against sign-off's 150 ps, is treated here.
proc clock_leaf_sinks {net} {
  set driver ""
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend sinks $iterm
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return [list $driver $sinks $worst]
}

# Instance names as the timer prints them, without the escapes of the database
proc clock_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc clock_distance {a b} {
  lassign [$a getAvgXY] found xa ya
  lassign [$b getAvgXY] found xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Registers on the engine's port paths, and the clock gates above them
proc clock_port_sinks {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_enable test_mode}} {
      lappend inputs $port
    }
  }
  # Each search frees the paths of the one before, so each is read before the next.
  set registers [dict create]
  foreach search [list [list -from $inputs -endpoint_path_count 1] \
      [list -to [all_outputs] -endpoint_path_count 50 -unique_paths_to_endpoint]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 5000] {
      foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
          dict set registers [get_full_name $cell] 1
        }
      }
    }
  }
  set block [ord::get_db_block]
  set sinks $registers
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set following {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isOutputSignal] || $load eq $inst} {
            continue
          }
          if {[dict exists $registers [clock_name $load]]} {
            dict set sinks [clock_name $inst] 1
          } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend following [[$load findITerm X] getNet]
          }
        }
      }
      set nets $following
    }
  }
  return $sinks
}

# The engine's long leaves are limited by their sg13g2_buf_4 drivers rather than by their wires, since near and
# far registers see the same slew. The driver is therefore upsized first, in every round. The leaf keeps its
# extracted wires, so the slew is read again on them. Only the buffer round then splits a leaf that is still
# over, because a split's new net has no parasitics until the next round extracts it.
set leaf_upsize {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8}
set port_sinks ""
set upsized_leaves 0
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [regexp $::env(CLOCK_HOLD) [$net getName]]} {
    continue
  }
  lassign [clock_leaf_sinks $net] driver sinks worst
  if {$driver eq "" || $worst <= 0.2 || [llength $sinks] < 2} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {[dict exists $leaf_upsize $master]} {
    set cell [get_cells -of_objects [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
    replace_cell $cell [lindex [get_lib_cells */[dict get $leaf_upsize $master]] 0]
    set before $worst
    lassign [clock_leaf_sinks $net] driver sinks worst
    puts [format "eco: clock leaf %s at %.3f ns, %s upsized from %s to %s, %.3f ns on the extracted wires" \
      [$net getName] $before [$driver_inst getName] $master [dict get $leaf_upsize $master] $worst]
    incr upsized_leaves
    if {$worst <= 0.2} {
      continue
    }
  }
  if {$resize_only} {
    puts [format "eco: clock leaf %s still at %.3f ns, not split in a resize-only round" [$net getName] $worst]
    continue
  }

  # Split
  # The moved registers are those nearest to the register farthest from the driver: at most half of the
  # leaf, each nearer to that register than to the driver, so the new buffer stands among them. A register
  # on a port path, or a gate above one, stays on the driver, so that no cell is added ahead of it.
  if {$port_sinks eq ""} {
    set port_sinks [clock_port_sinks]
  }
  set movable [lmap iterm $sinks {
    if {[dict exists $port_sinks [clock_name [$iterm getInst]]]} continue
    set iterm
  }]
  if {[llength $movable] == 0} {
    puts [format "eco: clock leaf %s still at %.3f ns, only port registers, not split" [$net getName] $worst]
    continue
  }
  set seed [lindex [lsort -real -decreasing -index 0 [lmap iterm $movable {
    list [clock_distance $iterm $driver] $iterm
  }]] 0 1]
  set far {}
  foreach entry [lsort -real -index 0 [lmap iterm $movable {list [clock_distance $iterm $seed] $iterm}]] {
    lassign $entry distance iterm
    if {[llength $far] >= max(1, [llength $sinks] / 2)} {
      break
    }
    if {$iterm eq $seed || $distance < [clock_distance $iterm $driver]} {
      lappend far $iterm
    }
  }
  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px / [llength $far] / $clock_dbu}]
    set y [expr {$y + $py / [llength $far] / $clock_dbu}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [$net getName]_${to}_buffer]
  set branch [odb::dbNet_create $block [$net getName]_$to]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {int($x * $clock_dbu)}] [expr {int($y * $clock_dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: clock leaf %s at %.3f ns, %d of %d registers moved to a new buffer at (%.1f, %.1f) um" \
    [$net getName] $worst [llength $far] [llength $sinks] $x $y]
  incr split_leaves
}
puts "eco: $upsized_leaves clock leaf drivers upsized, $split_leaves clock leaves split"

# Setup and hold
# Hold on the shift paths first with the scan controls free, then setup and hold in func, as in the
# earlier stages.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# A round's reroute can take 0.1 ns off the setup slack that its repair saw, and more in the buffer round,
# whose new nets are timed without wires. The buffer round therefore repairs to 0.15 ns and the resize-only
# rounds to 0.1 ns.
repair_timing -setup -setup_margin [expr {$resize_only ? 0.1 : 0.15}] -skip_last_gasp
if {$resize_only} {
  unset_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Legalization of the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized"

# Clock rule on the split leaves
source $stages/clock_rule.tcl
clock_rule_apply

# Routes of the changed nets
# A net whose pins changed or moved loses its wires and is routed again.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set name [$net getName]
  set shifted 0
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set shifted 1
      break
    }
  }
  if {!$shifted && [dict exists $connections $name] && [dict get $connections $name] eq $pins} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental {*}$incremental_options

# The detailed router runs only when a net lost its wires: on an unchanged database it would still
# reassign every track.
set round 0
if {$rerouted > 0 || $added > 0 || $resized > 0} {
  detailed_route -output_drc $out/${to}_drc.rpt -save_guide_updates -verbose 1

  # Antennas on the new routes
  while {[check_antennas] > 0 && $round < 5} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 {*}$incremental_options
    detailed_route -output_drc $out/${to}_drc.rpt -save_guide_updates -verbose 1
    incr round
  }
} else {
  puts "eco: nothing changed, no routing"
  close [open $out/${to}_drc.rpt w]
}
puts "eco: $round antenna rounds"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Database before extraction
write_db $out/$to.odb
write_def $out/$to.def
write_verilog $out/$to.v

# Extracted timing
source $stages/extract.tcl
write_corner_spefs $out/$to {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $out/${to}_$corner.spef
}
report_parasitic_annotation
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $out/${to}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $out/${to}_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -max_fanout -violators
report_design_area
