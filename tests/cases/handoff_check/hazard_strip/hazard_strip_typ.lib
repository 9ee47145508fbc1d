Stand-in for hazard_strip_typ.lib in the hand-off check's bad case.
