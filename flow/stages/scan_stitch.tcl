# Eight scan chains stitched by placement, scan_in at the north gap to scan_out at the south gap

# The flops are cut into eight horizontal lanes of equal count. Each chain enters at scan_in, runs east
# on the upper half of its lane, back west on the lower half, then east again on the upper half to end
# next to scan_out, so no chain crosses the band more than three times.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set buffer_master [$db findMaster sg13g2_buf_2]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 2 -decreasing $flops]
set count [llength $flops]
puts "scan_stitch: $count flops in $chains chains"

if {![info exists entry_x]} {
  set entry_x [[[$block findBTerm {scan_in[0]}] getBBox] xCenter]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set lane [lrange $flops $first $last]
  set middle_y [lindex [lindex $lane [expr {[llength $lane] / 2}]] 2]

  set east_upper {}
  set west_lower {}
  set home_upper {}
  foreach flop $lane {
    lassign $flop inst x y
    if {$y < $middle_y} {
      lappend west_lower $flop
    } elseif {$x >= $entry_x} {
      lappend east_upper $flop
    } else {
      lappend home_upper $flop
    }
  }
  set order [concat \
    [lsort -real -index 1 -increasing $east_upper] \
    [lsort -real -index 1 -decreasing $west_lower] \
    [lsort -real -index 1 -increasing $home_upper]]

  # Input buffer at the chain's entry
  # A strip's chains start at its scan_in ports; the engine's continue from strip 3's scan_out nets.
  if {[info exists chain_heads]} {
    set scan_in [$block findNet [lindex $chain_heads $chain]]
  } else {
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  set entry_net [odb::dbNet_create $block "scan_chain${chain}_in"]
  set entry_buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_in_buffer"]
  [$entry_buffer findITerm A] connect $scan_in
  [$entry_buffer findITerm X] connect $entry_net
  lassign [[lindex [lindex $order 0] 0] getLocation] x y
  $entry_buffer setLocation $x $y
  $entry_buffer setPlacementStatus PLACED

  set previous $entry_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }

  # Output buffer in place of the RTL's tie
  # The RTL drives every scan_out bit from one constant net, which may carry a port's name and other
  # loads, so the port leaves it for a net of its own and the constant net gives up the port's name.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set constant_net [$out_port getNet]
  $out_port disconnect
  if {[$constant_net getName] eq "scan_out\[$chain\]"} {
    $constant_net rename "scan_constant_$chain"
  }
  set scan_out [odb::dbNet_create $block "scan_chain${chain}_out"]
  $out_port connect $scan_out
  set exit_buffer [odb::dbInst_create $block $buffer_master "scan_chain${chain}_out_buffer"]
  [$exit_buffer findITerm A] connect $previous
  [$exit_buffer findITerm X] connect $scan_out
  lassign [[lindex [lindex $order end] 0] getLocation] x y
  $exit_buffer setLocation $x $y
  $exit_buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $order] flops"
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}
