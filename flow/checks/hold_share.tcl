# Share of standard-cell area taken by hold-fixing cells, which must stay below 10%

# Usage: openroad -exit hold_share.tcl with ODB set, or NETLIST and TOP (and STRIP_LEF for the engine).
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
  set source $::env(ODB)
} else {
  source [file join [file dirname [info script]] .. stages physical.tcl]
  if {[info exists ::env(STRIP_LEF)]} {
    read_lef $::env(STRIP_LEF)
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  set source $::env(NETLIST)
}

# Hold cells
# repair_timing -hold names its buffers hold1, hold2 and so on, and HOLD_PATTERN replaces the pattern where
# the flow names its own. It is anchored at the leaf name's start, since threshold and functional_hold
# registers exist.
if {[info exists ::env(HOLD_PATTERN)]} {
  set pattern $::env(HOLD_PATTERN)
} else {
  set pattern {^hold[0-9_]}
}
set limit 10.0

# Areas
# Macros, hardened blocks and fill cells are left out of the total.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0.0
set hold 0.0
set hold_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set total [expr {$total + $area}]
  incr cell_count
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp $pattern $leaf]} {
    set hold [expr {$hold + $area}]
    incr hold_count
  }
}

if {$cell_count == 0} {
  puts "hold_share: FAIL, no standard cells in $source"
  exit 1
}
set share [expr {100.0 * $hold / $total}]
puts [format "hold_share: %s: %d hold cells of %d, %.1f of %.1f um2, %.2f%%" \
  [$block getName] $hold_count $cell_count $hold $total $share]
if {$share >= $limit} {
  puts [format "hold_share: FAIL, %.2f%%, at or above %.0f%%" $share $limit]
  exit 1
}
puts [format "hold_share: PASS, %.2f%%, below %.0f%%" $share $limit]
