# Stand-in for hazard_strip_shift_fast.sdc in the hand-off check's bad case.
