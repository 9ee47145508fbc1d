# hazard_engine placement: global placement, scan stitching, repair, legalization

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
source $stages/load.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(STRIP_LIB_[string toupper $corner])
}
read_db $out/2_pdn.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(SDC)

# Global placement
set_thread_count $::env(THREADS)
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db $out/3_1_global.odb

# Scan chains
# Each chain continues from strip 3's scan_out through the engine's own flops to the engine's scan_out.
set chain_heads {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_heads [[[ord::get_db_block] findInst u_strip3] findITerm "scan_out\[$chain\]"]
}
set block [ord::get_db_block]
set head_nets {}
foreach iterm $chain_heads {
  lappend head_nets [[$iterm getNet] getName]
}
set chain_heads $head_nets
set entry_x 0.0
source $stages/scan_stitch.tcl

# rst_n is asynchronous and bounded by set_max_delay in the SDC.
set asynchronous_inputs {rst_n}
source $stages/place_repair.tcl
