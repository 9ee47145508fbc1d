# Scan chains in clock-leaf order, after the clock tree

# The flops between each chain's entry and output buffers are dealt out again by leaf (the net on their
# CLK pins), so that most shift paths launch and capture on one leaf and need no hold buffers.
set chains 8

# Flops and chain ends behind a net
# A load is looked for through at most eight buffers, since repair may have buffered a scan net.
proc scan_chain_loads {net exit} {
  set found {}
  set buffers {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $found] == 0 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found $inst
        } elseif {$pin eq "A" && $inst eq $exit} {
          lappend found $inst
        } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend buffers $inst
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return [list $found $buffers]
}

# Flops of one chain in shift order
proc scan_chain_trace {block chain} {
  set entry [$block findInst "scan_chain${chain}_in_buffer"]
  set exit [$block findInst "scan_chain${chain}_out_buffer"]
  if {$entry eq "NULL" || $exit eq "NULL"} {
    error "scan_order: chain $chain has no entry or output buffer"
  }
  set net [[$entry findITerm X] getNet]
  set flops {}
  set buffers {}
  set seen {}
  while {1} {
    lassign [scan_chain_loads $net $exit] found path
    lappend buffers {*}$path
    if {[llength $found] != 1} {
      error "scan_order: chain $chain reaches [llength $found] loads from net [$net getName] after [llength $flops] flops"
    }
    set next [lindex $found 0]
    if {$next eq $exit} {
      return [list $flops $buffers]
    }
    if {[dict exists $seen $next]} {
      error "scan_order: chain $chain loops at [$next getName]"
    }
    dict set seen $next 1
    lappend flops $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan_order: chain $chain ends at [$next getName], whose Q has no net"
    }
  }
}

proc scan_chain_leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

proc scan_chain_length {flops dbu} {
  set length 0
  set previous {}
  foreach inst $flops {
    set here [$inst getLocation]
    if {[llength $previous] > 0} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
  }
  return [expr {round(double($length) / $dbu)}]
}

# Chains as stitched
set stitched {}
set chain_buffers {}
set leaves {}
set count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [scan_chain_trace $block $chain] flops buffers
  lappend stitched $flops
  lappend chain_buffers {*}$buffers
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
    incr count
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$count != $scan_flops} {
  error "scan_order: $count of $scan_flops scan flops on the chains"
}

# Leaves by centroid
set leaf_list {}
dict for {name members} $leaves {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set size [llength $members]
  lappend leaf_list [list $name [expr {$x / $size}] [expr {$y / $size}] [lsort -real -index 2 -decreasing $members]]
}
set leaf_list [lsort -real -index 2 -decreasing $leaf_list]

# Lanes of equal length
# Lanes are cut from the north by leaf centroid. The leaf at a lane's border is split there, its upper
# flops staying in the upper lane, so every chain has count / 8 flops within one.
set lanes {}
set lane {}
set filled 0
set chain 0
set limit [expr {$count / $chains}]
foreach leaf $leaf_list {
  lassign $leaf name x y members
  while {$filled + [llength $members] > $limit && $chain < $chains - 1} {
    set taken [expr {$limit - $filled}]
    if {$taken > 0} {
      lappend lane [list $name $x $y [lrange $members 0 [expr {$taken - 1}]]]
      set members [lrange $members $taken end]
    }
    lappend lanes $lane
    set lane {}
    set filled $limit
    incr chain
    set limit [expr {($chain + 1) * $count / $chains}]
  }
  if {[llength $members] > 0} {
    lappend lane [list $name $x $y $members]
    incr filled [llength $members]
  }
}
lappend lanes $lane

if {![info exists entry_x]} {
  set entry_x [[[$block findBTerm {scan_in[0]}] getBBox] xCenter]
}

# Serpentine over the leaves of each lane
# A lane runs east on its upper half from the entry, west on its lower half and east again to the
# output, as at placement, with the leaves in place of single flops.
set ordered {}
foreach lane $lanes {
  set size 0
  foreach leaf $lane {
    incr size [llength [lindex $leaf 3]]
  }
  set middle_y [lindex [lindex $lane end] 2]
  set running 0
  foreach leaf $lane {
    incr running [llength [lindex $leaf 3]]
    if {2 * $running >= $size} {
      set middle_y [lindex $leaf 2]
      break
    }
  }

  set east_upper {}
  set west_lower {}
  set home_upper {}
  foreach leaf $lane {
    lassign $leaf name x y members
    if {$y < $middle_y} {
      lappend west_lower $leaf
    } elseif {$x >= $entry_x} {
      lappend east_upper $leaf
    } else {
      lappend home_upper $leaf
    }
  }

  set order {}
  foreach {leg direction} [list \
    [lsort -real -index 1 -increasing $east_upper] -increasing \
    [lsort -real -index 1 -decreasing $west_lower] -decreasing \
    [lsort -real -index 1 -increasing $home_upper] -increasing] {
    foreach leaf $leg {
      foreach member [lsort -real -index 1 $direction [lindex $leaf 3]] {
        lappend order [lindex $member 0]
      }
    }
  }

  # The first stage of a synchronizer must not drive a chain's output, so it moves one place up.
  set last [lindex $order end]
  if {[llength $order] > 1 && [regexp {synchronizer/stage\\?\[0\\?\]} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend ordered $order
}

# Rewiring by SCD
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $ordered $chain]
  set entry [$block findInst "scan_chain${chain}_in_buffer"]
  set exit [$block findInst "scan_chain${chain}_out_buffer"]
  set previous [[$entry findITerm X] getNet]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set exit_input [$exit findITerm A]
  $exit_input disconnect
  $exit_input connect $previous

  # The buffers move beside their new end flops and are legalized with the tree.
  lassign [[lindex $order 0] getLocation] x y
  $entry setLocation $x $y
  $entry setPlacementStatus PLACED
  lassign [[lindex $order end] getLocation] x y
  $exit setLocation $x $y
  $exit setPlacementStatus PLACED
}

# Chain buffers left without a load
# A removed buffer can leave the one before it unloaded, so the sweep repeats until nothing is removed.
set removed 0
set swept 1
while {$swept} {
  set swept 0
  set kept {}
  foreach inst $chain_buffers {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set swept 1
  }
  set chain_buffers $kept
}

# Chains as rewired
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex [scan_chain_trace $block $chain] 0]
  if {$flops ne [lindex $ordered $chain]} {
    error "scan_order: chain $chain does not trace as ordered"
  }
  incr total [llength $flops]
  puts [format "scan_order: chain %d has %d flops, leaf changes %d before and %d after, scan wire %d um before and %d um after" \
    $chain [llength $flops] [scan_chain_leaf_changes [lindex $stitched $chain]] [scan_chain_leaf_changes $flops] \
    [scan_chain_length [lindex $stitched $chain] $dbu] [scan_chain_length $flops $dbu]]
}
if {$total != $count} {
  error "scan_order: $total of $count flops on the chains after ordering"
}
puts "scan_order: $total flops on [dict size $leaves] leaves, $removed chain buffers removed"
