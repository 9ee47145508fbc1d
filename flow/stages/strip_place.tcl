# hazard_strip placement: global placement, scan stitching, repair, legalization

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
source $stages/load.tcl
read_db $out/2_pdn.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(SDC)

# Global placement
set_thread_count $::env(THREADS)
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
write_db $out/3_1_global.odb

# Scan chains by location
source $stages/scan_stitch.tcl

source $stages/place_repair.tcl

# Each scan control port drives its own port buffer and nothing else.
set block [ord::get_db_block]
foreach port {scan_enable test_mode} {
  set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] != 1 || ![string match "sg13g2_buf_*" [lindex $loads 0]]} {
    error "strip_place: port $port drives $loads, not one port buffer"
  }
}
