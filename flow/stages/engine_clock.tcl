# hazard_engine clock tree: spine in the west margin, channel branches, one tree per region

# The strips block Metal1 to TopMetal1, and the tree builder lays its nets across them as if they were
# open: on global-route wires that cost up to 1.5 ns and a 2.5 ns slew at a strip's pin. So the trunk is
# laid out here, down the margin and along the channels, and the builder only grows trees inside regions
# that need no detour. The strips' registers sit one view insertion delay (max_clock_tree_path) behind
# the strips' pins, so the pins are fed first and the engine's own regions later, and the few pads that
# are left bring each region level with the strips' registers. cts.tcl sources this file in place of
# its clock_tree_synthesis call.

source [file join [file dirname [info script]] clock_balance.tcl]
set clock_dbu $dbu

# Clock wire estimate
# The platform gives clock wires 2.49 ohm/um, four times what the extracted trunk shows. In SOE5 the
# trunk, feed and tap wires over 200 um (13.5 mm on Metal2 and Metal3) extracted at 0.65 ohm/um and
# 0.134 fF/um, so the tree stage saw the strips' pins up to 0.35 ns late and padded every other region
# to match. The trunk is balanced here on the extracted figures, with the slow corner's 12% more
# capacitance.
set_wire_rc -clock -resistance 0.65e-3 -capacitance 0.150e-3
set trunk_master [$db findMaster sg13g2_buf_8]
# Longest trunk wire between two buffers, um
# At 450 um the trunk's slew stayed under 0.07 ns at the slow corner. At 700 um it is 0.09 to 0.11 ns,
# and the strips' pins are reached in two stages fewer.
set trunk_step 700.0
# x of the spine in the west margin, um
set spine_x 150.0

# One trunk buffer at (x, y) um, fed from parent_net; returns its output net
proc clock_node {name master x y parent_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent_net
  [$inst findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[clock_um $x] - $width / 2}] [clock_um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers along a Manhattan path of points (um), one at least every trunk_step and one at the end
proc clock_path {name points parent_net} {
  set net $parent_net
  set index 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length == 0} {
      continue
    }
    set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
      set net [clock_node "${name}_$index" $::trunk_master $x $y $net]
      incr index
    }
    set x0 $x1
    set y0 $y1
  }
  return $net
}

# Sinks by region
# A register west or east of the strips belongs to that margin, one between the strips to the channel
# whose strip lies below it, and one below strip 3 to the nearer margin. Each strip's pin is a region of its
# own: in one tree with the channel's registers the builder clocked the pin 0.14 ns ahead of them
# instead of the strip's 1.39 ns.
set strips {}
for {set index 0} {$index < 4} {incr index} {
  lappend strips [$block findInst u_strip$index]
}
set strip_west [[[lindex $strips 0] getBBox] xMin]
set strip_east [[[lindex $strips 0] getBBox] xMax]
proc clock_region_of {x y} {
  global strips strip_west strip_east
  if {$x < $strip_west} {
    return west
  }
  if {$x > $strip_east} {
    return east
  }
  for {set index 0} {$index < 4} {incr index} {
    if {$y >= [[[lindex $strips $index] getBBox] yMax]} {
      return channel$index
    }
  }
  # Below strip 3 there is no feed: a sink there joins the nearer margin.
  return [expr {$x - $strip_west < $strip_east - $x ? "west" : "east"}]
}

# Clock gates, one a leaf cluster
# Each gate is copied for every cluster of up to eight registers within 60 um (CK11). sg13g2_slgcp_1 is
# the only gate cell, and eight registers spread over a cluster load it beyond the clock slew limit: in
# SF1, 578 register pins behind copies and slice gates saw 196 ps at the typical corner on sign-off's
# extraction (limit 150 ps). A gate that drives more than three registers, or registers over more than
# 60 um, therefore drives them through one sg13g2_buf_4 at their centroid (CK13: 263 buffers, no gated
# clock pin over 0.132 ns at the slow corner at the tree stage). Copies of at most four registers within
# 30 um (CK12) also met the slew, with 372 more gates and 9,800 um2 more cells, and each copy's clock pin
# toggles every cycle where a buffer behind a gate toggles only when the gate opens.
source [file join [file dirname [info script]] clock_gates.tcl]
set gates [clock_gate_split $clock_net clock_region_of 8 [clock_um 60]]
clock_gate_buffer $gates sg13g2_buf_4 3 [clock_um 60]

set regions [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[regexp {^u_strip([0-3])$} $name -> index]} {
    dict lappend regions strip$index $iterm
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    error "clock: $name ([[$inst getMaster] getName]) on the port net is not a register"
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend regions [clock_region_of $x $y] $iterm
}
foreach region [lsort [dict keys $regions]] {
  puts "clock: region $region, [llength [dict get $regions $region]] sinks"
}

# Trunk
# The strips' registers sit one view insertion delay behind their pins, far more than any of the engine's
# own trees takes, so the strips are fed first: an H down the spine and along the channels gives each pin
# the same length of wire from the root. The engine's regions then hang off the strip feed in the channel
# nearest the die's middle, past the point where it meets its strip, so that their shallower trees start
# later and need few pads.
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {$die_top - 20.0}]
set tap_y {}
foreach strip $strips {
  lappend tap_y [expr {[[$strip getBBox] yMax] / double($dbu) + 15.0}]
}
set upper_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2.0}]
set lower_y [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2.0}]
set root_y [expr {($upper_y + $lower_y) / 2.0}]

# The port net keeps one load, the first trunk buffer beside the port.
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root_net [clock_path clk_trunk_root [list [list $port_x $die_top] [list $spine_x $entry_y] \
  [list $spine_x $root_y]] $clock_net]
set upper_net [clock_path clk_trunk_upper [list [list $spine_x $root_y] [list $spine_x $upper_y]] $root_net]
set lower_net [clock_path clk_trunk_lower [list [list $spine_x $root_y] [list $spine_x $lower_y]] $root_net]

# Strip feeds
# The strip's clock pin lies mid-way along its north edge, some 1 mm from the spine. The feed runs along
# the channel to its middle, and the strip's tap, the feed's last stage, stands beside the pin, so the
# pin sees a sharp edge and no long unbuffered wire. feed_corner: the net at the spine's end of the
# channel, feed_end: the net at the channel's middle.
set tap_parent [dict create]
set tap_point [dict create]
set feed_corner [dict create]
set feed_end [dict create]
set feed_x [dict create]
for {set index 0} {$index < 4} {incr index} {
  set from [expr {$index < 2 ? $upper_net : $lower_net}]
  set from_y [expr {$index < 2 ? $upper_y : $lower_y}]
  set y [lindex $tap_y $index]
  set pin [[[lindex $strips $index] findITerm clk] getBBox]
  set pin_x [expr {[$pin xCenter] / double($dbu)}]
  set middle_x [expr {($spine_x + $pin_x) / 2.0}]
  set corner [clock_path clk_feed_strip$index [list [list $spine_x $from_y] [list $spine_x $y]] $from]
  set net [clock_path clk_feed_strip${index}_channel [list [list $spine_x $y] [list $middle_x $y]] $corner]
  dict set feed_corner $index $corner
  dict set feed_end $index $net
  dict set feed_x $index $middle_x
  dict set tap_parent strip$index $net
  dict set tap_point strip$index [list $pin_x $y]
}

# Engine regions
# The hub is a buffer beside the middle of the strip feed in the channel nearest the die's middle, fed
# from that feed's corner at the spine, so that the strip's tap does not carry the regions' wires. The
# west region and channel 2 hang off the hub, the west region fed back to the spine. The east region
# is fed from the corner along the channel to the east margin, and channel 1 from the end of its strip's
# feed.
set hub 0
for {set index 1} {$index < 4} {incr index} {
  if {abs([lindex $tap_y $index] - $die_top / 2.0) < abs([lindex $tap_y $hub] - $die_top / 2.0)} {
    set hub $index
  }
}
set hub_y [lindex $tap_y $hub]
set hub_x [dict get $feed_x $hub]
set hub_net [clock_node clk_trunk_hub $trunk_master $hub_x [expr {$hub_y + 5.0}] [dict get $feed_corner $hub]]
dict set feed_end $hub $hub_net
puts [format "clock: engine regions hang off the feed of strip %d at %.1f %.1f" $hub $hub_x $hub_y]

dict set tap_parent west [clock_path clk_feed_west [list [list $hub_x $hub_y] [list [expr {$spine_x + 60.0}] $hub_y]] $hub_net]
dict set tap_point west [list [expr {$spine_x + 10.0}] $hub_y]
set east_x [expr {($strip_east / double($dbu) + $die_east) / 2.0}]
dict set tap_parent east [clock_path clk_feed_east [list [list $spine_x $hub_y] [list [expr {$east_x - 60.0}] $hub_y]] \
  [dict get $feed_corner $hub]]
dict set tap_point east [list $east_x $hub_y]
foreach region [dict keys $regions] {
  if {![regexp {^channel([0-3])$} $region -> index]} {
    continue
  }
  set x 0.0
  foreach iterm [dict get $regions $region] {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x / double($dbu) / [llength [dict get $regions $region]]}]
  }
  dict set tap_parent $region [dict get $feed_end $index]
  dict set tap_point $region [list $x [lindex $tap_y $index]]
}

set region_nets {}
dict for {region sinks} $regions {
  lassign [dict get $tap_point $region] x y
  set net [clock_node clk_tap_$region $trunk_master $x $y [dict get $tap_parent $region]]
  foreach iterm $sinks {
    $iterm connect $net
  }
  lappend region_nets [$net getName]
}
detailed_placement

# Region trees
# A leaf drives eight registers at most within 60 um. sg13g2_buf_4 does that with the slew well inside
# the limit, and in place of the sg13g2_buf_8 that the builder picks otherwise it took 30% off the west
# region's clock power at the tree stage.
clock_tree_synthesis {*}$cts_args -sink_clustering_buffer sg13g2_buf_4 -clk_nets [join $region_nets " "]

# Repeaters to moved taps
# The tree builder moves a root towards its sinks, up to 1.3 mm along a channel in the first try, and
# leaves the wire from the trunk unbuffered. Such a tap is fed again along the channel from its planned
# point.
dict for {region sinks} $regions {
  set tap [$block findInst clk_tap_$region]
  lassign [$tap getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  lassign [dict get $tap_point $region] planned_x planned_y
  if {abs($x - $planned_x) + abs($y - $planned_y) > $trunk_step / 2.0} {
    set input [$tap findITerm A]
    set parent [$input getNet]
    $input disconnect
    $input connect [clock_path clk_feed_${region}_tap [list [list $planned_x $planned_y] [list $x $planned_y] \
      [list $x $y]] $parent]
    puts [format "clock: tap %s moved to %.1f %.1f, fed along the channel" $region $x $y]
  }
}

# Padding
# Each region is padded once, here. The ECO reports the regions' arrivals on the extracted routes and
# adds no clock cell.
set_propagated_clock [all_clocks]
clock_balance $regions [clock_strip_insertion $::env(STRIP_LIB_SLOW)] {estimate_parasitics -placement}
detailed_placement

