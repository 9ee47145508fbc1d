# Study AN3 (runs/antenna.rst), not part of the flow: on a scratch copy of the strip's 6_final.odb, named
# in.odb in the working folder, a diode beside each of the two macro address pins that the strict
# antenna deck flags, at the nearest free site outside the 20 um halo, then an incremental route of the
# two nets. Writes out.odb and 6_final.def, which the strip's stream recipe turns into a GDS.
read_db in.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set diode_master [$db findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]


# The nearest free stretch of a row to (x, y), outside blockages, on the row's site grid.
proc free_spot {x y width} {
  set block [ord::get_db_block]
  set best {}; set bestd 1e18
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {abs([$rb yMin] - $y) > 30000} continue
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set ib [$inst getBBox]
      if {[$ib yMax] <= [$rb yMin] || [$ib yMin] >= [$rb yMax]} continue
      if {[$ib xMax] < $x - 60000 || [$ib xMin] > $x + 60000} continue
      lappend taken [list [$ib xMin] [$ib xMax]]
    }
    foreach blk [$block getBlockages] {
      set bb [$blk getBBox]
      if {[$bb yMax] <= [$rb yMin] || [$bb yMin] >= [$rb yMax]} continue
      lappend taken [list [$bb xMin] [$bb xMax]]
    }
    for {set k -200} {$k <= 200} {incr k} {
      set cx [expr {[$rb xMin] + (($x - [$rb xMin]) / $site + $k) * $site}]
      if {$cx < [$rb xMin] || $cx + $width > [$rb xMax]} continue
      set free 1
      foreach t $taken { if {$cx < [lindex $t 1] && $cx + $width > [lindex $t 0]} { set free 0; break } }
      if {!$free} continue
      set d [expr {abs($cx - $x) + abs([$rb yMin] - $y)}]
      if {$d < $bestd} { set bestd $d; set best [list $cx [$rb yMin] [$row getOrient]] }
    }
  }
  if {$best eq {}} { error "no free spot near $x $y" }
  return $best
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
remove_fillers

set nets {}
set n 0
foreach {macro pin} {u_rough/u_macro A_ADDR[1] u_colsum1/u_macro B_ADDR[3]} {
  set inst [$block findInst $macro]
  set it [$inst findITerm $pin]
  set net [$it getNet]
  set bb [$it getBBox]
  set mb [$inst getBBox]
  set x [expr {([$bb xMin] + [$bb xMax]) / 2}]
  # Pins on a macro's bottom edge face south, on its top edge north: step 21 um out of the halo.
  if {abs([$bb yMin] - [$mb yMin]) < abs([$bb yMax] - [$mb yMax])} {
    set y [expr {[$mb yMin] - 21 * $dbu}]
  } else {
    set y [expr {[$mb yMax] + 21 * $dbu}]
  }
  set diode [odb::dbInst_create $block $diode_master "study_diode_$n"]
  [$diode findITerm A] connect $net
  set spot [free_spot $x $y [$diode_master getWidth]]
  $diode setLocation [lindex $spot 0] [lindex $spot 1]
  $diode setOrient [lindex $spot 2]
  $diode setPlacementStatus PLACED
  lappend nets $net
  puts "study: diode $n on [$net getName] at ([expr {$x/double($dbu)}], [expr {$y/double($dbu)}]), pin at [expr {[$bb yMin]/double($dbu)}]"
  incr n
}
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
foreach d {study_diode_0 study_diode_1} { set i [$block findInst $d]; set l [$i getLocation]; puts "study: $d placed at ([expr {[lindex $l 0]/double($dbu)}], [expr {[lindex $l 1]/double($dbu)}])" }
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

global_route -start_incremental
foreach net $nets { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -output_drc route_drc.rpt -verbose 1
check_antennas
write_db out.odb
write_def 6_final.def
