# hazard_strip parasitics for the hand-off, extracted as for the strip's timing views

set out $::env(STAGE_OUT)
read_db $::env(VIEW_ODB)
set_thread_count $::env(THREADS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The platform's rules hold one process model, so every corner gets the same extracted network.
file mkdir $out/spef
foreach corner {slow typ fast} {
  write_spef $out/spef/hazard_strip_$corner.spef
}
