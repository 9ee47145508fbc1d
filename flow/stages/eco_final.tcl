# Last ECO round of the engine: the routed ECO with resizing only

# The antenna diodes that each round adds count as loads, so repair_design buffers a net over its fanout
# limit in every round, and the last round's buffer is timed without wires (RC18: +0.07 ns on the second
# round's extraction, -0.45 and -0.06 after the third and fourth). Sign-off does not count the diodes.
# The last round therefore leaves repair_design out, upsizes the drivers over a load or slew limit in place,
# and repairs setup by sizing and pin swaps alone, so that every net it times has wires.
rename repair_design repair_design_stock
proc repair_design {args} {
  puts "eco: repair_design left out of the last round"
}

rename repair_timing repair_timing_stock
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  repair_timing_stock {*}$args
}

source [file join [file dirname [info script]] routed_eco.tcl]
