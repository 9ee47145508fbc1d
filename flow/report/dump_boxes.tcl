# Boxes of the die, macros, cells, halos and pins of a database, for layout_image.py

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_*buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
    set kind buffer
  } elseif {[$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL"} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
