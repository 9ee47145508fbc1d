# Stand-in for hazard_strip_func_typ.sdc in the hand-off check's bad case.
