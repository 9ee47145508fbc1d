# hazard_strip parasitics for the hand-off, one SPEF a corner as for the strip's timing views

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
read_db $::env(VIEW_ODB)
set_thread_count $::env(THREADS)
source $stages/extract.tcl
file mkdir $out/spef
write_corner_spefs $out/spef/hazard_strip {slow typ fast}
