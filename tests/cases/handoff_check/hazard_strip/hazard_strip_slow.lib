Stand-in for hazard_strip_slow.lib in the hand-off check's bad case.
