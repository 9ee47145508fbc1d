# Stand-in for hazard_engine_shift_slow.sdc in the hand-off check's bad case.
