Stand-in for hazard_engine.v in the hand-off check's bad case.
