Stand-in for hazard_strip.sdc in the hand-off check's bad case.
