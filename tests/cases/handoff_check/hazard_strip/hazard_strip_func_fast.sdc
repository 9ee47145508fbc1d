# Stand-in for hazard_strip_func_fast.sdc in the hand-off check's bad case.
