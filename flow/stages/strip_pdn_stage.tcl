# hazard_strip power-grid stage

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
source $stages/load.tcl
read_db $out/1_floorplan.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $stages/strip_pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/2_pdn.odb
