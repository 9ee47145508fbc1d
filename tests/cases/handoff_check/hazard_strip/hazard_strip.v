Stand-in for hazard_strip.v in the hand-off check's bad case.
