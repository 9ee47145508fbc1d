# hazard_engine power grid: TopMetal2 over everything onto the strips' TopMetal1 pins

set stages [file dirname [info script]]
set out $::env(STAGE_OUT)
source $stages/load.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(STRIP_LIB_[string toupper $corner])
}
read_db $out/1_floorplan.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top's own cells in the margins and channels
# Rails join short TopMetal1 straps between the strips, and TopMetal2 ties those and the strips together.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.6 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Strips
# Each strip's supply pins are its own TopMetal1 straps; the engine only drops vias onto them.
define_pdn_grid -name strips -macro -cells hazard_strip -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid strips -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/2_pdn.odb
