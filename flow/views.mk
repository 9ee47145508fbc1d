# Engine views and parasitics

CORNERS := slow typ fast
HANDOFF := build/handoff

# Engine views, one session a corner
# ENGINE_VIEW_EXTRACT=0 estimates the wires instead, for a database that is not routed.
ENGINE_VIEW_ODB ?= $(ENGINE_PNR)/10_eco.odb
ENGINE_VIEW_EXTRACT ?= 1
engine_view = $(call stage,$(ENGINE_PNR),6_views_$(1),$(STAGES)/engine_views.tcl,$(ENGINE_VIEW_ODB) \
  flow/constraints/hazard_engine.sdc $(STRIP_VIEWS)/hazard_strip.lef $(STRIP_VIEWS)/hazard_strip_$(1).lib,\
  SDC=$(CURDIR)/flow/constraints/hazard_engine.sdc SIGNOFF_MODE=func VIEW_CORNER=$(1) \
  VIEW_EXTRACT=$(ENGINE_VIEW_EXTRACT) VIEW_ODB=$(CURDIR)/$(ENGINE_VIEW_ODB) \
  STRIP_LIB=$(CURDIR)/$(STRIP_VIEWS)/hazard_strip_$(1).lib)

.PHONY: views-engine
views-engine: eco-engine views-strip
	$(call engine_view,slow)
	$(call engine_view,fast)
	$(call engine_view,typ)

# Strip parasitics
# Extracted as in the strip's view sessions, so that the SPEF and the Liberty views agree.
.PHONY: spef-strip
spef-strip: eco-strip
	$(call stage,$(STRIP_PNR),4_spef,$(STAGES)/strip_spef.tcl,$(STRIP_VIEW_ODB),VIEW_ODB=$(CURDIR)/$(STRIP_VIEW_ODB))

