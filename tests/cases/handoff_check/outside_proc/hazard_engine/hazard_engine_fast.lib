Stand-in for hazard_engine_fast.lib in the hand-off check's bad case.
