# Engine's steps before global routing

source [file join [file dirname [info script]] engine_diodes.tcl]

# Metal3 reserve
# The stream controls', the decoder's and the west clock region's nets turn into the channel at the die's
# middle at its west end, where the global route overflows the horizontal layers by up to 3 tracks a gcell
# while Metal3 is 20% used overall. The engine keeps 0.4 of Metal3 in reserve instead of 0.5, and 0.2 of
# Metal3 and 0.05 of Metal5 at that channel's west end.
set_global_routing_layer_adjustment Metal3 0.4

set hook_block [ord::get_db_block]
set hook_dbu [$hook_block getDbUnitsPerMicron]
set hook_middle [expr {[[$hook_block getDieArea] yMax] / 2}]
set hook_gaps {}
set hook_strips [lsort -integer -index 0 [lmap inst [$hook_block getInsts] {
  if {[[$inst getMaster] getName] ne "hazard_strip"} continue
  set box [$inst getBBox]
  list [$box yMin] [$box yMax] [$box xMin]
}]]
foreach lower [lrange $hook_strips 0 end-1] upper [lrange $hook_strips 1 end] {
  lappend hook_gaps [list [expr {abs(([lindex $lower 1] + [lindex $upper 0]) / 2 - $hook_middle)}] \
    [lindex $lower 1] [lindex $upper 0] [lindex $lower 2]]
}
lassign [lindex [lsort -integer -index 0 $hook_gaps] 0] distance gap_low gap_high strip_west
set mouth [list [expr {($strip_west / $hook_dbu) - 20}] [expr {($gap_low / $hook_dbu) - 30}] \
  [expr {($strip_west / $hook_dbu) + 60}] [expr {($gap_high / $hook_dbu) + 30}]]
set_global_routing_region_adjustment $mouth -layer Metal3 -adjustment 0.2
set_global_routing_region_adjustment $mouth -layer Metal5 -adjustment 0.05
puts "route: channel mouth at [join $mouth { }] um keeps Metal3 0.2 and Metal5 0.05 in reserve"

# Incremental routes
# The stage leaves a small residue of overflow to the detailed router, so the engine's incremental routes,
# at their start and at their end, and the antenna repair's own incremental route allow it too. Without
# that they stop on the residue (GRT-0232 and GRT-0116).
rename global_route global_route_stock
proc global_route {args} {
  if {("-start_incremental" in $args || "-end_incremental" in $args) && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}

rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  repair_antennas_stock {*}$args
}
