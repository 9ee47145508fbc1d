# Global-route demand and capacity per tile, for congestion_image.py

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion_image: $::env(CONGESTION_ODB) holds no global-route grid"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set layers {Metal2 Metal3 Metal4 Metal5}
set horizontal {}
foreach name $layers {
  dict set horizontal $name [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
}

# Demand from the guides
# Every net counts once on each gcell edge that its guides cross. A guide that covers a single
# gcell is a via or a pin access and uses no edge.
set demand [dict create]
set guide [open $::env(CONGESTION_GUIDE)]
set net_edges {}
while {[gets $guide line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] != 5} {
    if {$line eq ")"} {
      foreach key [dict keys $net_edges] {
        dict incr demand $key
      }
      set net_edges {}
    }
    continue
  }
  lassign $fields x0 y0 x1 y1 name
  if {![dict exists $horizontal $name]} {
    continue
  }
  set column0 [lsearch -integer -sorted -bisect $grid_x $x0]
  set column1 [lsearch -integer -sorted -bisect $grid_x [expr {$x1 - 1}]]
  set row0 [lsearch -integer -sorted -bisect $grid_y $y0]
  set row1 [lsearch -integer -sorted -bisect $grid_y [expr {$y1 - 1}]]
  if {[dict get $horizontal $name]} {
    for {set row $row0} {$row <= $row1} {incr row} {
      for {set column $column0} {$column < $column1} {incr column} {
        dict set net_edges "$name $column $row" 1
      }
    }
  } else {
    for {set column $column0} {$column <= $column1} {incr column} {
      for {set row $row0} {$row < $row1} {incr row} {
        dict set net_edges "$name $column $row" 1
      }
    }
  }
}
close $guide

# Capacity after the layer adjustments
# The router stores each gcell as raw tracks and as usage that includes the tracks taken by
# blockages and the adjustment. Free tracks are the difference, so the adjusted capacity of an
# edge is its free tracks plus the guide demand on it. The last column (horizontal) and row
# (vertical) have no edge and are skipped.
set tile $::env(CONGESTION_TILE)
set totals [dict create]
set tiles [dict create]
foreach name $layers {
  set layer [$tech findLayer $name]
  set is_horizontal [dict get $horizontal $name]
  for {set column 0} {$column < $columns} {incr column} {
    if {$is_horizontal && $column == $columns - 1} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      if {!$is_horizontal && $row == $rows - 1} {
        continue
      }
      set used 0
      if {[dict exists $demand "$name $column $row"]} {
        set used [dict get $demand "$name $column $row"]
      }
      set free [expr {int([$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row])}]
      set key "[expr {$column / $tile}] [expr {$row / $tile}] $name"
      dict incr tiles "$key demand" $used
      dict incr tiles "$key capacity" [expr {$free + $used}]
      dict incr totals "$name demand" $used
      dict incr totals "$name capacity" [expr {$free + $used}]
    }
  }
}

# Data file
set out [open $::env(CONGESTION_DATA) w]
puts $out "database $::env(CONGESTION_ODB)"
puts $out "guide $::env(CONGESTION_GUIDE)"
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach name $layers {
  set direction [expr {[dict get $horizontal $name] ? "horizontal" : "vertical"}]
  puts $out "layer $name $direction [dict get $totals "$name demand"] [dict get $totals "$name capacity"]"
  puts "congestion_image: $name $direction demand [dict get $totals "$name demand"] capacity [dict get $totals "$name capacity"]"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
for {set tile_x 0} {$tile_x * $tile < $columns} {incr tile_x} {
  set column0 [expr {$tile_x * $tile}]
  set column1 [expr {min($column0 + $tile, $columns)}]
  set x0 [expr {[lindex $grid_x $column0] / double($dbu)}]
  set x1 [expr {$column1 < $columns ? [lindex $grid_x $column1] / double($dbu) : [$die xMax] / double($dbu)}]
  for {set tile_y 0} {$tile_y * $tile < $rows} {incr tile_y} {
    set row0 [expr {$tile_y * $tile}]
    set row1 [expr {min($row0 + $tile, $rows)}]
    set y0 [expr {[lindex $grid_y $row0] / double($dbu)}]
    set y1 [expr {$row1 < $rows ? [lindex $grid_y $row1] / double($dbu) : [$die yMax] / double($dbu)}]
    set line "tile $x0 $y0 $x1 $y1"
    foreach name $layers {
      set key "$tile_x $tile_y $name"
      set used [expr {[dict exists $tiles "$key demand"] ? [dict get $tiles "$key demand"] : 0}]
      set capacity [expr {[dict exists $tiles "$key capacity"] ? [dict get $tiles "$key capacity"] : 0}]
      append line " $name $used $capacity"
    }
    puts $out $line
  }
}
close $out
