# Chains of sg13g2_buf_1 on the engine's near-critical paths: a report, not a check
#
# Lists every sg13g2_buf_1 driven by another sg13g2_buf_1 whose worst setup slack at the slow corner is
# under CHAIN_SLACK ns, on the database ODB with the slow and fast SPEF files SPEF_SLOW and SPEF_FAST.
# Hold buffers are chained on purpose and carry large setup slack, so they stay out of the list.
source [file join [file dirname [info script]] .. stages load.tcl]
read_liberty -corner slow $::env(STRIP_LIB_SLOW)
read_liberty -corner fast $::env(STRIP_LIB_FAST)
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set limit $::env(CHAIN_SLACK)
set chains 0
set near 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  incr chains
  set slack [get_property [get_pins [$inst getName]/X] slack_max]
  if {$slack < $limit} {
    incr near
    puts [format "buffer_chains: %s after %s, slack %.3f ns" [$inst getName] [$driver getName] $slack]
  }
}
puts "buffer_chains: $chains sg13g2_buf_1 driven by a sg13g2_buf_1, $near with setup slack under $limit ns at slow"
