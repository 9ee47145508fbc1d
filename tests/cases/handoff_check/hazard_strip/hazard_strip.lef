Stand-in for hazard_strip.lef in the hand-off check's bad case.
