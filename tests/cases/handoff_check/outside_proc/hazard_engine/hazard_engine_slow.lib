Stand-in for hazard_engine_slow.lib in the hand-off check's bad case.
