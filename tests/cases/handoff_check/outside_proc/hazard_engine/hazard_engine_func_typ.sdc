# Stand-in for hazard_engine_func_typ.sdc in the hand-off check's bad case.
