# Engine's steps before global routing

source [file join [file dirname [info script]] engine_diodes.tcl]

# Metal3 reserve
# The stream controls', the decoder's and the west clock region's nets turn into the channel at the die's
# middle at its west end, where the first global route overflows Metal3 by up to 3 tracks a gcell while
# Metal3 is 18% used overall. The engine keeps 0.3 of Metal3 in reserve instead of 0.5.
set_global_routing_layer_adjustment Metal3 0.3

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
