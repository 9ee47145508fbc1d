Stand-in for hazard_engine.lef in the hand-off check's bad case.
