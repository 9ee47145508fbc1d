# Extraction at sign-off's corners

# The kit's rules hold one process model. Sign-off times the slow corner with its capacitance raised by
# 12% and the fast corner with it lowered by 12%, through the SPEF's capacitance unit, so each corner's
# SPEF is written here the same way from one extraction.
proc write_corner_spefs {prefix corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $prefix.nominal.spef
  set file [open $prefix.nominal.spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $unit PF" scaled] != 1} {
      error "extract: no *C_UNIT 1 PF line in $prefix.nominal.spef"
    }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  file delete $prefix.nominal.spef
}
