# Stand-in for hazard_engine_shift_fast.sdc in the hand-off check's bad case.
