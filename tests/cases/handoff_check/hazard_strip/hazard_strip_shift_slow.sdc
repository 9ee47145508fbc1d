# Stand-in for hazard_strip_shift_slow.sdc in the hand-off check's bad case.
