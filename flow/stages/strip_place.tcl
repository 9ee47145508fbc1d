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
