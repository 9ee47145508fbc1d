# Sohag-HDA build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
NUM_CORES := 4

# The project's own checks beside sign-off
# They read the finished databases and the parasitics that sign-off extracted from them.
CHECK_STAGE ?= 6_final
ifeq ($(CHECK_STAGE),6_final)
  STRIP_SPEF_slow ?= build/signoff/hazard_strip/parasitics/slow_1p08V_125C.spef
  STRIP_SPEF_fast ?= build/signoff/hazard_strip/parasitics/fast_1p32V_m40C.spef
  ENGINE_SPEF_slow ?= build/signoff/hazard_engine/parasitics/slow_1p08V_125C.spef
  ENGINE_SPEF_fast ?= build/signoff/hazard_engine/parasitics/fast_1p32V_m40C.spef
  ENGINE_CHECK_NETLIST ?= build/hazard_engine/pnr/10_eco.v
  ENGINE_CHECK_ODB ?= build/hazard_engine/pnr/10_eco.odb
  STRIP_CHECK_NETLIST ?= build/hazard_strip/pnr/8_eco.v
  STRIP_CHECK_ODB ?= build/hazard_strip/pnr/8_eco.odb
endif
CHECK_STRIP_VIEWS ?= build/hazard_strip/views
include flow/checks/checks.mk

LIBRARY := build/library
SRAM_VIEWS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_*.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_*.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_*.lib)
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
netlist = build/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v

.PHONY: library check-cells check-cells-fails synth-strip synth-top

# Approved library
# Derived again on every call, which takes a second; the synthesis steps below compare content, not dates.
library:
	$(PYTHON) flow/library/make_library.py --out $(LIBRARY) --check

# Cell-list check
CELL_CHECK_FILES ?= $(call netlist,hazard_strip) $(call netlist,hazard_engine)

check-cells: synth-strip synth-top
	$(PYTHON) flow/library/check_cells.py $(CELL_CHECK_FILES)

# The check must reject the hand-written netlist and name both of its unapproved cells, and in a chip
# netlist take hazard_engine and the cells named by --macro as macros while rejecting its delay cell.
check-cells-fails:
	@mkdir -p build/cell_check
	@status=0; $(PYTHON) flow/library/check_cells.py tests/cases/cell_check/bad_netlist.v \
	  > build/cell_check/bad_netlist.log || status=$$?; \
	cat build/cell_check/bad_netlist.log; \
	if [ $$status -ne 1 ] || ! grep -q 'unapproved cell sg13g2_and4_1 ' build/cell_check/bad_netlist.log \
	  || ! grep -q 'unapproved cell sg13g2_dlygate4sd1_1 ' build/cell_check/bad_netlist.log; then \
	  echo "check_cells did not reject tests/cases/cell_check/bad_netlist.v (exit $$status)"; exit 1; \
	fi; \
	echo "check_cells rejects tests/cases/cell_check/bad_netlist.v, as it must"; \
	status=0; $(PYTHON) flow/library/check_cells.py --macro 'chip_pad_*' tests/cases/cell_check/chip_netlist.v \
	  > build/cell_check/chip_netlist.log || status=$$?; \
	cat build/cell_check/chip_netlist.log; \
	if [ $$status -ne 1 ] || [ $$(grep -c 'unapproved cell' build/cell_check/chip_netlist.log) -ne 1 ] \
	  || ! grep -q '3 macros, 1 unapproved kinds' build/cell_check/chip_netlist.log; then \
	  echo "check_cells did not take hazard_engine and the named pads as macros in tests/cases/cell_check/chip_netlist.v"; exit 1; \
	fi; \
	echo "check_cells takes hazard_engine and --macro cells as macros and still rejects the chip netlist's delay cell"

# Synthesis
# Yosys runs again only when the hash of its inputs changes. The hash covers the RTL, the settings,
# the constraints, the approved and macro libraries, the flow's synthesis scripts and the Yosys version.
# The library files are globbed by the shell when a step runs: on a fresh checkout make starts before the
# library exists, and a glob of make's own left them out of the first run's hashes, so the second make
# of `make signoff` rebuilt both levels after their sign-off.
# $(1) level, $(2) extra inputs
define synthesize
	mkdir -p build/$(1)
	@inputs="$(call design_files,$(1)) designs/$(1).json flow/$(1)/config.mk flow/constraints/$(1).sdc \
	  $(LIBRARY)/*.lib $(LIBRARY)/dont_use.txt $(SRAM_VIEWS) $(2) \
	  $(wildcard $(FLOW_HOME)/scripts/synth*.tcl) $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk"; \
	hash=$$( (sha256sum $$inputs && yosys -V) | sha256sum | cut -d' ' -f1 ); \
	if [ -f build/$(1)/synth.sha256 ] && [ "$$(cat build/$(1)/synth.sha256)" = "$$hash" ] \
	  && [ -f $(call netlist,$(1)) ]; then \
	  echo "$(1): synthesis inputs unchanged"; \
	else \
	  rm -f build/$(1)/synth.sha256; \
	  $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/build/$(1) NUM_CORES=$(NUM_CORES) clean_synth do-yosys-canonicalize do-yosys && \
	  echo "$$hash" > build/$(1)/synth.sha256; \
	fi
	$(PYTHON) flow/synthesis/synth_report.py $(call netlist,$(1)) --top $(1) \
	  --liberty $(LIBRARY)/sg13g2_stdcell_slow_1p08V_125C.lib --out build/$(1)/synth_report.txt
endef

synth-strip: library
	$(call synthesize,hazard_strip,)

synth-top: library
	$(call synthesize,hazard_engine,flow/hazard_engine/strip_parameters.tcl)

# Floorplan, power grid and placement
# Each stage saves its database and runs again only when the hash of its inputs changes: the previous
# stage's database, its own scripts, the constraints and the approved library.
THREADS := 4
STAGES := flow/stages
STRIP_PNR := build/hazard_strip/pnr
ENGINE_PNR := build/hazard_engine/pnr
STAGE_COMMON := $(STAGES)/paths.tcl $(STAGES)/extract.tcl $(STAGES)/load.tcl $(STAGES)/physical.tcl $(LIBRARY)/*.lib

# $(1) output folder, $(2) stage name, $(3) script, $(4) inputs, $(5) extra environment
define stage
	@mkdir -p $(1)
	@hash=$$( (sha256sum $(4) $(3) $(STAGE_COMMON) && openroad -version && echo "$(5)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1)/$(2).sha256 ] && [ "$$(cat $(1)/$(2).sha256)" = "$$hash" ]; then \
	  echo "$(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2).sha256; \
	  echo "$(2): running $(3)"; \
	  env STAGE_OUT=$(CURDIR)/$(1) THREADS=$(THREADS) $(5) openroad -exit -no_init $(3) \
	    > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }; \
	  $(PYTHON) flow/checks/check_log.py $(1)/$(2).log; \
	  echo "$$hash" > $(1)/$(2).sha256; \
	fi
endef

# The stages repair in the functional mode; shift paths get their own hold repair with the clock tree.
STRIP_ENV := NETLIST=$(CURDIR)/$(call netlist,hazard_strip) SDC=$(CURDIR)/flow/constraints/hazard_strip.sdc SIGNOFF_MODE=func

.PHONY: floorplan-strip pdn-strip place-strip check-floorplan check-floorplan-fails

floorplan-strip: synth-strip
	$(call stage,$(STRIP_PNR),1_floorplan,$(STAGES)/strip_floorplan.tcl,$(call netlist,hazard_strip) flow/constraints/hazard_strip.sdc $(STAGES)/scan_replace.tcl,$(STRIP_ENV))

pdn-strip: floorplan-strip
	$(call stage,$(STRIP_PNR),2_pdn,$(STAGES)/strip_pdn_stage.tcl,$(STRIP_PNR)/1_floorplan.odb $(STAGES)/strip_pdn.tcl,$(STRIP_ENV))

place-strip: pdn-strip
	$(call stage,$(STRIP_PNR),3_place,$(STAGES)/strip_place.tcl,$(STRIP_PNR)/2_pdn.odb $(STAGES)/scan_stitch.tcl $(STAGES)/place_repair.tcl flow/constraints/hazard_strip.sdc,$(STRIP_ENV))

# Floorplan and scan targets of the placed strip
check-floorplan: place-strip
	env ODB=$(CURDIR)/$(STRIP_PNR)/3_place.odb FLOW_SETTINGS=$(CURDIR)/flow/hazard_strip/config.mk \
	  openroad -exit -no_init flow/checks/check_floorplan.tcl | tee $(STRIP_PNR)/check_floorplan.log

# The check must reject a strip whose u_elev is mirrored and has lost its halo.
check-floorplan-fails: place-strip
	env ODB=$(CURDIR)/$(STRIP_PNR)/3_place.odb BAD_ODB=$(CURDIR)/$(STRIP_PNR)/broken.odb \
	  openroad -exit -no_init tests/cases/floorplan_check/break_floorplan.tcl > $(STRIP_PNR)/broken.log 2>&1
	@status=0; env ODB=$(CURDIR)/$(STRIP_PNR)/broken.odb FLOW_SETTINGS=$(CURDIR)/flow/hazard_strip/config.mk \
	  openroad -exit -no_init flow/checks/check_floorplan.tcl > $(STRIP_PNR)/check_broken.log 2>&1 || status=$$?; \
	grep FAIL $(STRIP_PNR)/check_broken.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'FAIL macro/u_elev' $(STRIP_PNR)/check_broken.log; then \
	  echo "check_floorplan did not reject the broken strip"; exit 1; fi; \
	echo "check_floorplan rejects the broken strip, as it must"

# The log check must reject a log with an unmatched port, unconstrained endpoints and an open supply.
.PHONY: check-log-fails
check-log-fails:
	@status=0; $(PYTHON) flow/checks/check_log.py tests/cases/flow_log/bad_stage.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_log did not reject tests/cases/flow_log/bad_stage.log"; exit 1; fi; \
	echo "check_log rejects tests/cases/flow_log/bad_stage.log, as it must"

# Model self-tests
.PHONY: model-test
model-test:
	$(PYTHON) model/test_model.py

# Sign-off groups that need only the sources, one run a level, each in its own folder, so that make -j
# runs them beside each other and beside synthesis
.PHONY: function function-engine function-strip
function: function-engine function-strip
function-engine:
	signoff run signoff/hazard_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/engine_function
function-strip:
	signoff run signoff/hazard_strip.toml --only lock,design,bench,coverage,mutants --out build/ci/strip_function

# Every reStructuredText file parses with docutils, and the check rejects a malformed table.
RST_FILES = $(shell git ls-files '*.rst' 2>/dev/null | grep -v '^tests/cases/docs/')
.PHONY: docs docs-fails
docs:
	$(PYTHON) flow/checks/check_docs.py $(RST_FILES)
docs-fails:
	@status=0; $(PYTHON) flow/checks/check_docs.py tests/cases/docs/bad_table.rst || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_docs did not reject tests/cases/docs/bad_table.rst"; exit 1; fi; \
	echo "check_docs rejects tests/cases/docs/bad_table.rst, as it must"

# Constraints and taps before routing
.PHONY: early
early: place-strip synth-top
	signoff run signoff/hazard_strip.toml --early $(STRIP_PNR)/3_place.odb --out build/ci/strip_early
	signoff run signoff/hazard_engine.toml --early $(call netlist,hazard_engine) --out build/ci/engine_early

# Continuous integration, the README's test command
.PHONY: ci
ci: library check-cells-fails check-log-fails handoff-check-fails check-supply-access-fails check-abstract-fails docs docs-fails model-test function check-cells place-strip check-cells-placed check-floorplan check-floorplan-fails early

# Strip views for the engine, one session a corner
# Until the strip is routed, the views come from its placed database with estimated wires.
STRIP_VIEW_ODB ?= $(STRIP_PNR)/8_eco.odb
STRIP_VIEW_ENV := VIEW_TREE=1 VIEW_EXTRACT=1
.PHONY: views-strip
views-strip: eco-strip
	$(call stage,$(STRIP_PNR),4_views_slow,$(STAGES)/strip_views.tcl,$(STRIP_VIEW_ODB) flow/constraints/hazard_strip.sdc,$(STRIP_ENV) SIGNOFF_MODE=flow $(STRIP_VIEW_ENV) VIEW_CORNER=slow VIEW_ODB=$(CURDIR)/$(STRIP_VIEW_ODB))
	$(call stage,$(STRIP_PNR),4_views_fast,$(STAGES)/strip_views.tcl,$(STRIP_VIEW_ODB) flow/constraints/hazard_strip.sdc,$(STRIP_ENV) SIGNOFF_MODE=flow $(STRIP_VIEW_ENV) VIEW_CORNER=fast VIEW_ODB=$(CURDIR)/$(STRIP_VIEW_ODB))
	$(call stage,$(STRIP_PNR),4_views_typ,$(STAGES)/strip_views.tcl,$(STRIP_VIEW_ODB) flow/constraints/hazard_strip.sdc,$(STRIP_ENV) SIGNOFF_MODE=flow $(STRIP_VIEW_ENV) VIEW_CORNER=typ VIEW_ODB=$(CURDIR)/$(STRIP_VIEW_ODB))
	@mkdir -p build/hazard_strip/views
	cp $(STRIP_PNR)/views/* build/hazard_strip/views/

# Engine floorplan, power grid and placement on the strip's views
STRIP_VIEWS := build/hazard_strip/views
ENGINE_ENV := NETLIST=$(CURDIR)/$(call netlist,hazard_engine) SDC=$(CURDIR)/flow/constraints/hazard_engine.sdc SIGNOFF_MODE=func \
  STRIP_LEF=$(CURDIR)/$(STRIP_VIEWS)/hazard_strip.lef STRIP_LIB_SLOW=$(CURDIR)/$(STRIP_VIEWS)/hazard_strip_slow.lib \
  STRIP_LIB_FAST=$(CURDIR)/$(STRIP_VIEWS)/hazard_strip_fast.lib
ENGINE_VIEW_INPUTS = $(STRIP_VIEWS)/hazard_strip.lef $(STRIP_VIEWS)/hazard_strip_slow.lib $(STRIP_VIEWS)/hazard_strip_fast.lib

.PHONY: floorplan-engine pdn-engine place-engine
floorplan-engine: views-strip synth-top
	$(call stage,$(ENGINE_PNR),1_floorplan,$(STAGES)/engine_floorplan.tcl,$(call netlist,hazard_engine) flow/constraints/hazard_engine.sdc $(STAGES)/scan_replace.tcl $(ENGINE_VIEW_INPUTS) runs/pin_shapes_hazard_engine.txt,$(ENGINE_ENV) PIN_SHAPES=$(CURDIR)/runs/pin_shapes_hazard_engine.txt)

pdn-engine: floorplan-engine
	$(call stage,$(ENGINE_PNR),2_pdn,$(STAGES)/engine_pdn.tcl,$(ENGINE_PNR)/1_floorplan.odb $(ENGINE_VIEW_INPUTS),$(ENGINE_ENV))

place-engine: pdn-engine
	$(call stage,$(ENGINE_PNR),3_place,$(STAGES)/engine_place.tcl,$(ENGINE_PNR)/2_pdn.odb $(STAGES)/tie_share.tcl $(STAGES)/clusters.tcl $(STAGES)/scan_stitch.tcl $(STAGES)/place_repair.tcl flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS),$(ENGINE_ENV))

# Layout pictures for the README and the run records
.PHONY: images
images:
	@mkdir -p doc/images
	env IMAGE_ODB=$(CURDIR)/$(STRIP_PNR)/3_place.odb IMAGE_BOXES=$(CURDIR)/$(STRIP_PNR)/boxes.txt \
	  openroad -exit -no_init flow/report/dump_boxes.tcl > $(STRIP_PNR)/boxes.log 2>&1
	$$PYTHON_EXE flow/report/layout_image.py $(STRIP_PNR)/boxes.txt doc/images/hazard_strip_place.png 1200
	env CONGESTION_ODB=$(CURDIR)/$(STRIP_PNR)/5_1_global_route.odb CONGESTION_GUIDE=$(CURDIR)/$(STRIP_PNR)/5_route.guide \
	  CONGESTION_DATA=$(CURDIR)/$(STRIP_PNR)/congestion.txt CONGESTION_TILE=3 \
	  openroad -exit -no_init -threads 4 flow/report/congestion_image.tcl > $(STRIP_PNR)/congestion.log 2>&1
	$$PYTHON_EXE flow/report/congestion_image.py $(STRIP_PNR)/congestion.txt doc/images/hazard_strip_congestion.png 1400
	$(PYTHON) flow/report/path_excerpts.py build/signoff/hazard_strip runs/paths
	if [ -d build/signoff/hazard_engine/timing ]; then \
	  $(PYTHON) flow/report/path_excerpts.py build/signoff/hazard_engine runs/paths; \
	fi
	if [ -f build/hazard_strip/final.gds ]; then \
	  $$PYTHON_EXE flow/report/gds_image.py build/hazard_strip/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    doc/images/hazard_strip_routed.png 1200; \
	fi
	if [ -f build/hazard_engine/final.gds ]; then \
	  $$PYTHON_EXE flow/report/gds_image.py build/hazard_engine/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	    doc/images/hazard_engine_routed.png 800; \
	fi
	if [ -f $(ENGINE_PNR)/3_place.odb ]; then \
	  env IMAGE_ODB=$(CURDIR)/$(ENGINE_PNR)/3_place.odb IMAGE_BOXES=$(CURDIR)/$(ENGINE_PNR)/boxes.txt \
	    openroad -exit -no_init flow/report/dump_boxes.tcl > $(ENGINE_PNR)/boxes.log 2>&1; \
	  $$PYTHON_EXE flow/report/layout_image.py $(ENGINE_PNR)/boxes.txt doc/images/hazard_engine_place.png 800; \
	fi

# Engine clock regions on sign-off's parasitics, one session a corner
# Written to runs/clock_regions_CORNER.txt, which the run records quote.
ENGINE_SPEF_typ ?= build/signoff/hazard_engine/parasitics/typ_1p20V_25C.spef
.PHONY: clock-report
clock-report:
	@mkdir -p build/checks/clock_report
	$(foreach corner,slow typ fast,env ODB=$(CURDIR)/$(ENGINE_CHECK_ODB) SPEF=$(CURDIR)/$(ENGINE_SPEF_$(corner)) \
	  STRIP_LIB=$(CURDIR)/$(CHECK_STRIP_VIEWS)/hazard_strip_$(corner).lib SDC=$(CURDIR)/flow/constraints/hazard_engine.sdc \
	  CORNER=$(corner) REPORT=$(CURDIR)/runs/clock_regions_$(corner).txt \
	  openroad -exit -no_init -threads $(THREADS) flow/report/clock_report.tcl > build/checks/clock_report/$(corner).log 2>&1 \
	  || { tail -5 build/checks/clock_report/$(corner).log; exit 1; }; )
	cat runs/clock_regions_slow.txt runs/clock_regions_typ.txt runs/clock_regions_fast.txt

# The kit's antenna deck in the stricter form of the tool notes and as installed, on both hand-off GDS
# files. The strip's two runs go beside the engine's, which run one after the other to bound the memory.
# On the strip the strict run also lists every gate above a ratio of 150 for antenna-nets.
ANTENNA_OUT := build/checks/antenna_strict
ANTENNA_LIST_RATIO := 150
.PHONY: antenna-strict antenna-nets antenna-nets-fails
antenna-strict: handoff
	@mkdir -p $(ANTENNA_OUT)
	@$(PYTHON) flow/checks/antenna_strict.py $(HANDOFF)/hazard_strip/hazard_strip.gds hazard_strip $(ANTENNA_OUT)/hazard_strip \
	  --threads $(THREADS) --list-above $(ANTENNA_LIST_RATIO) > $(ANTENNA_OUT)/hazard_strip.out 2>&1 & strip=$$!; \
	$(PYTHON) flow/checks/antenna_strict.py $(HANDOFF)/hazard_strip/hazard_strip.gds hazard_strip $(ANTENNA_OUT)/kit_hazard_strip \
	  --threads $(THREADS) --kit > $(ANTENNA_OUT)/kit_hazard_strip.out 2>&1 & strip_kit=$$!; \
	{ $(PYTHON) flow/checks/antenna_strict.py $(HANDOFF)/hazard_engine/hazard_engine.gds hazard_engine $(ANTENNA_OUT)/hazard_engine \
	  --threads $(THREADS) > $(ANTENNA_OUT)/hazard_engine.out 2>&1; engine=$$?; \
	  $(PYTHON) flow/checks/antenna_strict.py $(HANDOFF)/hazard_engine/hazard_engine.gds hazard_engine $(ANTENNA_OUT)/kit_hazard_engine \
	    --threads $(THREADS) --kit > $(ANTENNA_OUT)/kit_hazard_engine.out 2>&1 && exit $$engine; } & engines=$$!; \
	status=0; for job in $$strip $$strip_kit $$engines; do wait $$job || status=1; done; \
	grep -h -v 'listed gate' $(ANTENNA_OUT)/hazard_strip.out $(ANTENNA_OUT)/hazard_engine.out \
	  $(ANTENNA_OUT)/kit_hazard_strip.out $(ANTENNA_OUT)/kit_hazard_engine.out; exit $$status

# Nets behind the strip's listed gates, traced through the hand-off GDS to their pins and named from the
# database, in runs/antenna_nets_RELEASE.txt. Release 1.0's list comes from its own GDS and database:
# make antenna-strict antenna-nets HANDOFF=<1.0 folder> ANTENNA_ODB=build/hazard_strip/pnr/6_final.odb ANTENNA_RELEASE=1_0
ANTENNA_ODB ?= build/hazard_strip/final.odb
ANTENNA_RELEASE ?= 2_0
antenna-nets: antenna-strict
	$$PYTHON_EXE flow/checks/antenna_trace.py $(HANDOFF)/hazard_strip/hazard_strip.gds hazard_strip $(ANTENNA_ODB) \
	  $(ANTENNA_OUT)/hazard_strip/hazard_strip_antenna_list.json runs/antenna_nets_$(ANTENNA_RELEASE).txt

# The trace must reject a gate location on no gate and a memory-internal gate whose net reaches no pin.
# Both cases hold release 1.0's coordinates, which a metal-only ECO keeps.
antenna-nets-fails: handoff
	@mkdir -p $(ANTENNA_OUT)
	@for case in no_gate no_pin; do \
	  status=0; $$PYTHON_EXE flow/checks/antenna_trace.py $(HANDOFF)/hazard_strip/hazard_strip.gds hazard_strip \
	    $(ANTENNA_ODB) tests/cases/antenna_trace/$$case.json $(ANTENNA_OUT)/$$case.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "antenna_trace did not reject tests/cases/antenna_trace/$$case.json (exit $$status)"; exit 1; fi; \
	done; echo "antenna_trace rejects both bad gate lists, as it must"

# Pin and supply-strap tables of both hand-off abstracts, written to the build folder. The committed
# runs/pins_*.txt and runs/pin_shapes_*.txt are release 1.1's, which check-abstract compares against.
.PHONY: pin-tables
pin-tables:
	@mkdir -p build/checks/pin_tables
	$(foreach level,hazard_strip hazard_engine,$(PYTHON) flow/report/pin_table.py $(HANDOFF)/$(level)/$(level).lef \
	  $$(git rev-parse --short HEAD 2>/dev/null || echo handoff) > build/checks/pin_tables/pins_$(level).txt || exit 1; \
	  $(PYTHON) flow/report/pin_table.py --shapes $(HANDOFF)/$(level)/$(level).lef \
	  $$(git rev-parse --short HEAD 2>/dev/null || echo handoff) > build/checks/pin_tables/pin_shapes_$(level).txt || exit 1; )
	cat build/checks/pin_tables/pins_hazard_engine.txt

# Cell-list check on the placed databases, repair buffers and scan cells included
.PHONY: check-cells-placed
check-cells-placed: place-strip
	$(PYTHON) flow/library/check_cells.py $(STRIP_PNR)/3_place.odb $(wildcard $(ENGINE_PNR)/3_place.odb)

# Clock trees
.PHONY: cts-strip
cts-strip: place-strip
	$(call stage,$(STRIP_PNR),4_cts,$(STAGES)/cts.tcl,$(STRIP_PNR)/3_place.odb flow/constraints/hazard_strip.sdc $(STAGES)/scan_order.tcl,$(STRIP_ENV))

# Routing
.PHONY: route-strip
route-strip: cts-strip
	$(call stage,$(STRIP_PNR),5_route,$(STAGES)/route.tcl,$(STRIP_PNR)/4_cts.odb flow/constraints/hazard_strip.sdc,$(STRIP_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 METAL2_RESERVE=0.65)

# Layout stream
# KLayout merges the routed DEF with the kit's cell and memory layouts. The .lyt's LEF paths count from
# the DEF's folder, so it is generated there.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_NAMES),$(KIT)/sg13g2_sram/gds/$(macro).gds)

# The kit's memory layouts carry a few cells with no shapes (RM_IHPSG13_*P_BITKIT_16x2_*), which the
# merge would otherwise count as missing layouts. The stream runs again only when what it merges has changed,
# and the new GDS replaces the old one whole, since a sign-off run may be reading it.
# $(1) level folder, $(2) design, $(3) extra LEFs, $(4) extra GDS, $(5) stage (6_final unless given)
define stream
	@hash=$$( (sha256sum $(1)/pnr/$(or $(5),6_final).def $(1)/pnr/$(or $(5),6_final).odb $(3) $(4) && echo "$(KIT_LEFS) $(KIT_GDS)") | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1)/final.gds ] && [ -f $(1)/final.sha256 ] && [ "$$(cat $(1)/final.sha256)" = "$$hash" ]; then \
	  echo "$(2) stream: inputs unchanged"; \
	else \
	  rm -f $(1)/final.sha256; \
	  echo "$(2) stream: running def2stream"; \
	  $$PYTHON_EXE $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	    --output $(1)/pnr/klayout.lyt --lef-files $(KIT_LEFS) $(3) --reference-dir $(CURDIR)/$(1)/pnr \
	    --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map; \
	  ( cd $(1)/pnr && GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(2) -rd in_def=$(or $(5),6_final).def -rd in_files="$(KIT_GDS) $(4)" \
	    -rd seal_file="" -rd out_file=$(CURDIR)/$(1)/final.new.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > stream.log 2>&1 ) || { tail -20 $(1)/pnr/stream.log; exit 1; }; \
	  mv $(1)/final.new.gds $(1)/final.gds; \
	  cp $(1)/pnr/$(or $(5),6_final).odb $(1)/final.odb; \
	  echo "$$hash" > $(1)/final.sha256; \
	fi
endef

.PHONY: finish-strip eco-strip gds-strip
finish-strip: route-strip
	$(call stage,$(STRIP_PNR),6_finish,$(STAGES)/finish.tcl,$(STRIP_PNR)/5_route.odb flow/constraints/hazard_strip.sdc,$(STRIP_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5)

# Two ECO rounds on the routed strip, as the engine's: RC16's finished strip missed fast hold by 19 ps on
# three shift paths and slow slew on one clock-gate enable, which the route stage had repaired on global
# routes only. The second round only resizes, and checks the first round's new nets on their extraction.
STRIP_ECO_ENV := $(STRIP_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 CLOCK_HOLD='^\s'
eco-strip: finish-strip
	$(call stage,$(STRIP_PNR),7_eco,$(STAGES)/routed_eco.tcl,$(STRIP_PNR)/6_final.odb $(STRIP_PNR)/6_final_slow.spef $(STRIP_PNR)/6_final_fast.spef flow/constraints/hazard_strip.sdc $(STAGES)/clock_balance.tcl $(STAGES)/clock_rule.tcl,$(STRIP_ECO_ENV) ECO_FROM=6_final ECO_TO=7_eco)
	$(call stage,$(STRIP_PNR),8_eco,$(STAGES)/routed_eco.tcl,$(STRIP_PNR)/7_eco.odb $(STRIP_PNR)/7_eco_slow.spef $(STRIP_PNR)/7_eco_fast.spef flow/constraints/hazard_strip.sdc $(STAGES)/clock_balance.tcl $(STAGES)/clock_rule.tcl,$(STRIP_ECO_ENV) ECO_FROM=7_eco ECO_TO=8_eco ECO_RESIZE_ONLY=1)

gds-strip: eco-strip
	$(call stream,build/hazard_strip,hazard_strip,,,8_eco)

# Engine clock tree, routing and stream
.PHONY: cts-engine route-engine finish-engine eco-engine gds-engine
cts-engine: place-engine
	$(call stage,$(ENGINE_PNR),4_cts,$(STAGES)/cts.tcl,$(ENGINE_PNR)/3_place.odb flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS) $(STAGES)/engine_clock.tcl $(STAGES)/clock_gates.tcl $(STAGES)/clusters.tcl $(STAGES)/clock_balance.tcl $(STAGES)/scan_order.tcl $(STAGES)/clock_rule.tcl,$(ENGINE_ENV) CLOCK_TREE=$(CURDIR)/$(STAGES)/engine_clock.tcl)

route-engine: cts-engine
	$(call stage,$(ENGINE_PNR),5_route,$(STAGES)/route.tcl,$(ENGINE_PNR)/4_cts.odb flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS) $(STAGES)/engine_diodes.tcl $(STAGES)/engine_route_hook.tcl,$(ENGINE_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 METAL2_RESERVE=0.3 PRE_ROUTE=$(CURDIR)/$(STAGES)/engine_route_hook.tcl CLOCK_HOLD='^clk_(trunk|feed|pad|tap)_')

finish-engine: route-engine
	$(call stage,$(ENGINE_PNR),6_finish,$(STAGES)/finish.tcl,$(ENGINE_PNR)/5_route.odb flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS),$(ENGINE_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5)

# Clock balance and hold on the extracted routes
# Four rounds, each on the previous one's extraction: the first repairs with buffers, the next two only
# resize but may still buffer a net over its fanout, load or slew limit, and the last adds no buffer for
# such a net, so that every net it times has wires.
eco-engine: finish-engine
	$(call stage,$(ENGINE_PNR),7_eco,$(STAGES)/routed_eco.tcl,$(ENGINE_PNR)/6_final.odb $(ENGINE_PNR)/6_final_slow.spef $(ENGINE_PNR)/6_final_fast.spef flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS) $(STAGES)/clock_balance.tcl $(STAGES)/clock_rule.tcl,$(ENGINE_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 ECO_FROM=6_final ECO_TO=7_eco CLOCK_HOLD='^clk_(trunk|feed|pad|tap)_')
	$(call stage,$(ENGINE_PNR),8_eco,$(STAGES)/routed_eco.tcl,$(ENGINE_PNR)/7_eco.odb $(ENGINE_PNR)/7_eco_slow.spef $(ENGINE_PNR)/7_eco_fast.spef flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS) $(STAGES)/clock_balance.tcl $(STAGES)/clock_rule.tcl,$(ENGINE_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 ECO_FROM=7_eco ECO_TO=8_eco ECO_RESIZE_ONLY=1 CLOCK_HOLD='^clk_(trunk|feed|pad|tap)_')
	$(call stage,$(ENGINE_PNR),9_eco,$(STAGES)/routed_eco.tcl,$(ENGINE_PNR)/8_eco.odb $(ENGINE_PNR)/8_eco_slow.spef $(ENGINE_PNR)/8_eco_fast.spef flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS) $(STAGES)/clock_balance.tcl $(STAGES)/clock_rule.tcl,$(ENGINE_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 ECO_FROM=8_eco ECO_TO=9_eco ECO_RESIZE_ONLY=1 CLOCK_HOLD='^clk_(trunk|feed|pad|tap)_')
	$(call stage,$(ENGINE_PNR),10_eco,$(STAGES)/eco_final.tcl,$(ENGINE_PNR)/9_eco.odb $(STAGES)/routed_eco.tcl $(ENGINE_PNR)/9_eco_slow.spef $(ENGINE_PNR)/9_eco_fast.spef flow/constraints/hazard_engine.sdc $(ENGINE_VIEW_INPUTS) $(STAGES)/clock_balance.tcl $(STAGES)/clock_rule.tcl,$(ENGINE_ENV) THREADS=8 MIN_LAYER=Metal2 MAX_LAYER=Metal5 ECO_FROM=9_eco ECO_TO=10_eco ECO_RESIZE_ONLY=1 CLOCK_HOLD='^clk_(trunk|feed|pad|tap)_')

gds-engine: eco-engine gds-strip
	$(call stream,build/hazard_engine,hazard_engine,$(CURDIR)/$(STRIP_VIEWS)/hazard_strip.lef,$(CURDIR)/build/hazard_strip/final.gds,10_eco)

# Sign-off of both levels, strip first
.PHONY: signoff-strip signoff-engine signoff
signoff-strip: gds-strip
	signoff run signoff/hazard_strip.toml --record

# The engine's sign-off reads the strip's report, so make -j2 signoff builds the engine while the strip
# is signed off.
signoff-engine: gds-engine supply-sources-check signoff-strip
	signoff run signoff/hazard_engine.toml --record

# Cell-list check on the finished databases, fill and ECO cells included
.PHONY: check-cells-final
check-cells-final:
	$(PYTHON) flow/library/check_cells.py build/hazard_strip/final.odb build/hazard_engine/final.odb

# Both levels from a clean checkout: built, signed off, checked and handed off. Every check runs even when
# an earlier one fails (-k), and the target still fails if any did.
signoff: signoff-strip signoff-engine
	$(MAKE) -k check-cells-final project-checks flat-timing-annotation-fails handoff check-supply-access \
	  check-abstract check-clock-rule-all antenna-strict antenna-nets antenna-nets-fails clock-report

include flow/views.mk
include flow/handoff.mk

# Supply feed points of the engine's sign-off, at the strap ends of its abstract
ENGINE_VIEWS := $(ENGINE_PNR)/views
.PHONY: supply-sources supply-sources-check check-supply-access check-supply-access-fails
supply-sources: views-engine
	$(PYTHON) flow/report/strap_sources.py $(ENGINE_VIEWS)/hazard_engine.lef > signoff/hazard_engine.sources.toml

supply-sources-check: views-engine
	@mkdir -p build/checks
	$(PYTHON) flow/report/strap_sources.py $(ENGINE_VIEWS)/hazard_engine.lef > build/checks/hazard_engine.sources.toml
	@diff -q signoff/hazard_engine.sources.toml build/checks/hazard_engine.sources.toml \
	  || { echo "signoff/hazard_engine.sources.toml differs from the built abstract: run make supply-sources"; exit 1; }
	@echo "signoff/hazard_engine.sources.toml matches the built abstract"

check-supply-access: handoff
	$(PYTHON) flow/checks/check_supply_access.py $(HANDOFF)/hazard_engine/hazard_engine.lef hazard_engine

check-supply-access-fails:
	@mkdir -p build/checks/supply_access
	@for case in bad_inside bad_shallow bad_no_straps; do \
	  status=0; $(PYTHON) flow/checks/check_supply_access.py tests/cases/supply_access/$$case.lef supply_block \
	    > build/checks/supply_access/$$case.log || status=$$?; \
	  tail -1 build/checks/supply_access/$$case.log; \
	  if [ $$status -ne 1 ]; then echo "check_supply_access did not reject tests/cases/supply_access/$$case.lef (exit $$status)"; exit 1; fi; \
	done; \
	for case in good_outline good_channel; do \
	  $(PYTHON) flow/checks/check_supply_access.py tests/cases/supply_access/$$case.lef supply_block \
	    || { echo "check_supply_access rejected tests/cases/supply_access/$$case.lef"; exit 1; }; \
	done; \
	echo "check_supply_access rejects the three bad abstracts and passes the two good ones, as it must"

# Picture of the supply straps at the engine's west edge
EDGE_WINDOW := -10 1600 110 1690
SUPPLY_LAYERS := 126/0,133/0,134/0
.PHONY: images-edge
images-edge:
	@mkdir -p doc/images
	$$PYTHON_EXE flow/report/gds_image.py build/hazard_engine/final.gds $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  doc/images/hazard_engine_west_edge.png 900 --window $(EDGE_WINDOW) --layers $(SUPPLY_LAYERS)

# Power study
# Load counts of register groups in the workload case, and sign-off's power by class and unit. Release
# 1.1's figures came from RC10's runs: make power-study POWER_RUN=<its build>/signoff POWER_SUFFIX=_eco1
POWER_RUN ?= build/signoff
POWER_SUFFIX ?=
.PHONY: power-study
power-study:
	$(PYTHON) flow/studies/register_load.py --out build/register_load
	$(PYTHON) flow/report/power_breakdown.py --run $(POWER_RUN)/hazard_strip$(POWER_SUFFIX) --quiet history_count
	$(PYTHON) flow/report/power_breakdown.py --run $(POWER_RUN)/hazard_engine$(POWER_SUFFIX) --quiet cfg_stage \
	  cfg_roughness_threshold next_roughness_threshold cfg_slope_threshold next_slope_threshold kept \
	  --block-mw $$($(PYTHON) -c 'import json; print(json.load(open("$(POWER_RUN)/hazard_strip$(POWER_SUFFIX)/report.json"))["figures"]["power_mw"])')

# Lockstep study: the current RTL against release 1.1's RTL under the testbench, and a broken gate that
# it must catch
.PHONY: lockstep lockstep-fails
lockstep:
	$(PYTHON) flow/studies/lockstep.py --out build/lockstep
lockstep-fails:
	@status=0; $(PYTHON) flow/studies/lockstep.py --out build/lockstep_fails \
	  --patch tests/cases/lockstep/leaving_gate_inverted.patch || status=$$?; \
	if [ $$status -ne 1 ]; then echo "lockstep did not reject tests/cases/lockstep/leaving_gate_inverted.patch"; exit 1; fi; \
	echo "lockstep rejects tests/cases/lockstep/leaving_gate_inverted.patch, as it must"

# Random candidate streams through site_list against the model's strip list; release 1.1's site_list,
# which drops a blocked candidate for good and skips superseded entries, must fail it
.PHONY: site-list-random site-list-random-fails
site-list-random:
	$(PYTHON) flow/studies/site_list_random.py --out build/site_list_random
site-list-random-fails:
	@mkdir -p build/site_list_random_fails
	git show 3238e27:rtl/strip/site_list.sv > build/site_list_random_fails/site_list.sv
	@status=0; $(PYTHON) flow/studies/site_list_random.py --out build/site_list_random_fails \
	  --source build/site_list_random_fails/site_list.sv --streams 400 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "site_list_random did not reject release 1.1's site_list"; exit 1; fi; \
	echo "site_list_random rejects release 1.1's site_list, as it must"
