Stand-in for hazard_engine_typ.lib in the hand-off check's bad case.
