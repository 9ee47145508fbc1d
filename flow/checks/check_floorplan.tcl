# Placed hazard_strip against the floorplan and scan targets of the specification

# Usage: openroad -exit check_floorplan.tcl with ODB set to a placed database. Each target prints a
# PASS or FAIL line; any failure, or a target that can't be measured, exits 1.
set failures 0
set checked 0

proc judge {ok name detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Utilization and aspect
set used 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
judge [expr {$utilization >= 47.0 && $utilization <= 57.0}] utilization [format "%.1f%% of the core (target 52%%, placed with repair)" $utilization]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
judge [expr {abs($aspect - 3.0) < 0.05}] aspect [format "%.3f (target 3:1)" $aspect]

# Macro rows and orientation
set expected {u_elev R0 north u_rough R0 north u_colsum0 MX south u_colsum1 MX south u_score MX south}
judge [expr {[llength $macros] == 5}] macro_count "[llength $macros] macros (5 planned)"
foreach {name orientation row} $expected {
  set found {}
  foreach inst $macros {
    if {[string match "${name}*" [$inst getName]]} {
      set found $inst
    }
  }
  if {$found eq ""} {
    judge 0 macro/$name "not found"
    continue
  }
  set box [$found getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  if {$row eq "north"} {
    set edge_ok [expr {abs($top - $core_y1) < 0.01}]
  } else {
    set edge_ok [expr {abs($bottom - $core_y0) < 0.01}]
  }
  judge [expr {[$found getOrient] eq $orientation && $edge_ok && [$found getPlacementStatus] in {FIRM LOCKED FIXED}}] \
    macro/$name "[$found getOrient], [$found getPlacementStatus], $row row edge [expr {$edge_ok ? "held" : "missed"}]"
}

# Keep-outs
# Every macro has a hard placement blockage reaching 20 um beyond each side, or to the core's edge.
foreach inst $macros {
  set box [$inst getBBox]
  set need_x0 [expr {max([$box xMin] - 20 * $dbu, [$core xMin])}]
  set need_y0 [expr {max([$box yMin] - 20 * $dbu, [$core yMin])}]
  set need_x1 [expr {min([$box xMax] + 20 * $dbu, [$core xMax])}]
  set need_y1 [expr {min([$box yMax] + 20 * $dbu, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $need_x0 && [$area yMin] <= $need_y0 &&
        [$area xMax] >= $need_x1 && [$area yMax] >= $need_y1} {
      set covered 1
    }
  }
  judge $covered keepout/[$inst getName] "20 um halo blockage [expr {$covered ? "present" : "missing"}]"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - 20 * $dbu && [$box xMin] < [$halo xMax] + 20 * $dbu &&
        [$box yMax] > [$halo yMin] - 20 * $dbu && [$box yMin] < [$halo yMax] + 20 * $dbu} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] keepout/cells "$intruders cells inside a halo"

# Pin sides and layers
set sides {lane_* west cfg_* west out_* east site_* east clk north rst_n north scan_enable north test_mode north scan_in* north bist_* north scan_out* south}
set wrong_side 0
set wrong_layer 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set box [$bterm getBBox]
  set die [$block getDieArea]
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin]}]}
    east {set ok [expr {[$box xMax] == [$die xMax]}]}
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
    south {set ok [expr {[$box yMin] == [$die yMin]}]}
    default {set ok 0}
  }
  if {!$ok} {
    incr wrong_side
    puts "  pin $name not on its $side edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        incr wrong_layer
      }
    }
  }
}
judge [expr {$pins > 0 && $wrong_side == 0}] pin_sides "$wrong_side of $pins signal pins off their planned edge"
judge [expr {$wrong_layer == 0}] pin_layers "$wrong_layer pin shapes outside Metal2 to Metal5"

# Routing layers of the flow settings
set settings [open $::env(FLOW_SETTINGS)]
set text [read $settings]
close $settings
judge [regexp {MIN_ROUTING_LAYER\s*\??=\s*Metal2} $text] min_layer "signals start at Metal2"
judge [regexp {MAX_ROUTING_LAYER\s*\??=\s*Metal5} $text] max_layer "signals end at Metal5"

# Scan chains
# Each chain is traced from its scan_in port to its scan_out port. From a net the trace looks through
# buffers for the one SCD pin or scan port that the net reaches, since repair may buffer a chain link.
proc chain_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 6} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop $inst]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master]} {
          lappend following [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $following
  }
  return {}
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set reached 0
  set length 0
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    while {$length <= [llength $flops]} {
      set step [chain_next $net]
      if {[lindex $step 0] eq "port"} {
        set reached [expr {[lindex $step 1] eq "scan_out\[$chain\]"}]
        break
      }
      if {[lindex $step 0] ne "flop"} {
        break
      }
      incr length
      set net [[[lindex $step 1] findITerm Q] getNet]
    }
  }
  judge $reached chain/$chain "$length flops, [expr {$reached ? "reaches" : "does not reach"}] scan_out\[$chain\]"
  incr chained $length
  lappend lengths $length
}
judge [expr {$chained == [llength $flops]}] chain_cover "$chained of [llength $flops] scan flops in the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
judge [expr {$longest - $shortest <= 1}] chain_balance "lengths $shortest to $longest"

puts "check_floorplan: $checked targets, $failures failed"
if {$failures > 0 || $checked == 0} {
  exit 1
}
