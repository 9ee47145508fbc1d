# Clock gates of the engine, one copy a cluster of registers
#
# A clock gate of the RTL drives up to 338 registers, which placement spreads over the strips' length. One
# gate per group then needs a tree of its own below it, which the tree builder does not balance against
# the region trees (RC12's engine tree stage: 744 hold endpoints, -1.436 ns, hold repair at its buffer
# limit). Here each gate is copied once for every cluster of at most eight of its registers within 60 um
# and one clock region, as the tree builder's leaves are, and each copy sits among its cluster. A copy
# of sg13g2_slgcp_1 that drove eight registers spread over a region took 0.76 ns at the fast corner. The copies have the gate's own enable and test
# enable, so every register loads in exactly the cycles it did. The region tree then reaches each copy
# as a leaf reaches a register.

source [file join [file dirname [info script]] clusters.tcl]

proc clock_gate_is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Copies every clock gate on clock_net for each cluster of its registers; region_of {x y} names a
# sink's region in dbu. Returns the gates, copies included.
proc clock_gate_split {clock_net region_of max span} {
  set block [ord::get_db_block]
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {[clock_gate_is_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    }
  }
  set all {}
  set copies 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      error "clock: gate [$gate getName] drives nothing"
    }
    set by_region [dict create]
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [clock_gate_is_gate $inst]} {
        error "clock: gate [$gate getName] drives [$inst getName] ([[$inst getMaster] getName]), not a register"
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend by_region [{*}$region_of $x $y] [list $iterm $x $y]
    }
    set clusters {}
    set registers 0
    foreach region [dict keys $by_region] {
      incr registers [llength [dict get $by_region $region]]
    }
    foreach region [lsort [dict keys $by_region]] {
      lappend clusters {*}[cluster_bisect [dict get $by_region $region] $max $span]
    }
    set index 0
    foreach cluster $clusters {
      if {$index == 0} {
        set inst $gate
        set net $gated
      } else {
        set name "[$gate getName]_copy$index"
        set inst [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "CLK" || $pin eq "GCLK" || [$iterm getNet] eq "NULL"} {
            continue
          }
          if {[[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
          }
          [$inst findITerm $pin] connect [$iterm getNet]
        }
        [$inst findITerm CLK] connect $clock_net
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        incr copies
      }
      set x 0.0
      set y 0.0
      foreach item $cluster {
        lassign $item iterm sink_x sink_y
        if {$index > 0} {
          $iterm disconnect
          $iterm connect $net
        }
        set x [expr {$x + $sink_x / double([llength $cluster])}]
        set y [expr {$y + $sink_y / double([llength $cluster])}]
      }
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {int($x) - $width / 2}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      lappend all $inst
      incr index
    }
    puts "clock: gate [$gate getName], $registers registers in [dict size $by_region] regions, [llength $clusters] clusters"
  }
  puts "clock: [llength $gates] clock gates, $copies copies added, [llength $all] gates in all"
  return $all
}

# A buffer below every gate whose registers load it beyond one sg13g2_slgcp_1: more than max registers, or
# registers spread over more than span (half-perimeter, dbu). The buffer sits at the registers' centroid and
# drives them all, so the gate sees one input pin. Returns the number of buffers added.
proc clock_gate_buffer {gates master max span} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set added 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks $iterm
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $max && $extent <= $span} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach px $xs py $ys {
      set x [expr {$x + $px / double([llength $sinks])}]
      set y [expr {$y + $py / double([llength $sinks])}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_leaf"]
    set leaf [odb::dbNet_create $block "[$gate getName]_leaf_clk"]
    $leaf setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {int($x) - [$buffer_master getWidth] / 2}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "clock: $added gates drive their registers through a $master"
  return $added
}
