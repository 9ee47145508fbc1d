# Stand-in for hazard_engine_shift_typ.sdc in the hand-off check's bad case.
