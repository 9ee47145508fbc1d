# Stand-in for hazard_strip_shift_typ.sdc in the hand-off check's bad case.
