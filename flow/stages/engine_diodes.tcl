# Antenna diodes at the strips' edges, before global routing

# The strips' abstracts carry no antenna areas, so check_antennas sees neither a gate inside a strip on
# an engine net nor a strip's own wires on a net that an engine gate reads. Each strip input and each
# engine gate that a strip drives gets a diode beside it, which the router then joins on its way in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
set diode_count 0

proc place_diode {net x y} {
  set name "strip_diode_$::diode_count"
  incr ::diode_count
  set diode [odb::dbInst_create $::block $::diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach strip [$block getInsts] {
  if {[[$strip getMaster] getName] ne "hazard_strip"} {
    continue
  }
  set box [$strip getBBox]
  foreach iterm [$strip getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }

    # Strip input: the diode sits just outside the strip's nearest edge, level with the pin.
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
      switch $edge {
        0 { set x [expr {[$box xMin] - 6 * $dbu}] }
        1 { set x [expr {[$box xMax] + 2 * $dbu}] }
        2 { set y [expr {[$box yMin] - 6 * $dbu}] }
        3 { set y [expr {[$box yMax] + 2 * $dbu}] }
      }
      place_diode $net $x $y
      continue
    }

    # Engine gates that a strip drives
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$inst isBlock] || ![$load isInputSignal]} {
        continue
      }
      lassign [$inst getLocation] x y
      place_diode $net $x $y
    }
  }
}
puts "engine_diodes: $diode_count diodes at the strips' pins and loads"
detailed_placement
global_connect
