# Stand-in for hazard_engine_func_fast.sdc in the hand-off check's bad case.
