# Stand-in for hazard_strip_func_slow.sdc in the hand-off check's bad case.
