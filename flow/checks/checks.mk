# Project checks beyond signoff: scan shift, four-state reset, flat timing, hold-cell share, macro-pin hold,
# hand-off abstracts against release 1.1, clock-net rules

CHECKS := flow/checks
CHECK_OUT := build/checks
CHECK_TIMEOUT := 1800

# Stage under check
# The checks read the final netlists, databases and SPEF unless CHECK_STAGE names another stage
# (3_place, 4_cts, 5_route). A stage before the clock tree is timed with ideal clocks.
CHECK_STAGE ?= final
check_clock_tree = $(if $(filter 1_% 2_% 3_%,$(1)),0,1)

STRIP_CHECK_NETLIST ?= build/hazard_strip/pnr/$(CHECK_STAGE).v
ENGINE_CHECK_NETLIST ?= build/hazard_engine/pnr/$(CHECK_STAGE).v
STRIP_CHECK_ODB ?= build/hazard_strip/pnr/$(CHECK_STAGE).odb
ENGINE_CHECK_ODB ?= build/hazard_engine/pnr/$(CHECK_STAGE).odb
STRIP_SPEF_slow ?= build/hazard_strip/pnr/$(CHECK_STAGE)_slow.spef
STRIP_SPEF_fast ?= build/hazard_strip/pnr/$(CHECK_STAGE)_fast.spef
ENGINE_SPEF_slow ?= build/hazard_engine/pnr/$(CHECK_STAGE)_slow.spef
ENGINE_SPEF_fast ?= build/hazard_engine/pnr/$(CHECK_STAGE)_fast.spef

# The -fails targets break a copy of the placed design, or read a hand-written input.
FAILS_STAGE := 3_place
PLACED_NETLISTS := build/hazard_engine/pnr/$(FAILS_STAGE).v build/hazard_strip/pnr/$(FAILS_STAGE).v

.PHONY: scan-shift scan-shift-fails four-state four-state-fails flat-timing flat-timing-estimate flat-timing-fails flat-timing-annotation-fails \
  hold-share hold-share-fails macro-hold macro-hold-fails project-checks project-checks-fails

project-checks: scan-shift four-state flat-timing hold-share macro-hold
project-checks-fails: scan-shift-fails four-state-fails flat-timing-fails hold-share-fails macro-hold-fails \
  check-abstract-fails check-clock-rule-fails

# Scan shift through every chain
scan-shift:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) $(CHECKS)/scan_shift.py --engine $(ENGINE_CHECK_NETLIST) --strip $(STRIP_CHECK_NETLIST) \
	  --out $(CHECK_OUT)/scan_shift --threads $(THREADS) | tee $(CHECK_OUT)/scan_shift.log

# The check must reject a strip with one chain link cut, and an engine whose u_strip1 takes its reset
# from the last reset stage, which shift data toggles.
scan-shift-fails: $(PLACED_NETLISTS)
	@mkdir -p $(CHECK_OUT)/scan_shift_fails
	$(PYTHON) tests/cases/scan_shift_check/break_netlists.py build/hazard_engine/pnr/$(FAILS_STAGE).v \
	  build/hazard_strip/pnr/$(FAILS_STAGE).v $(CHECK_OUT)/scan_shift_fails/hazard_engine.v \
	  $(CHECK_OUT)/scan_shift_fails/hazard_strip.v
	@status=0; $(PYTHON) $(CHECKS)/scan_shift.py --engine build/hazard_engine/pnr/$(FAILS_STAGE).v \
	  --strip $(CHECK_OUT)/scan_shift_fails/hazard_strip.v --out $(CHECK_OUT)/scan_shift_fails/cut \
	  > $(CHECK_OUT)/scan_shift_fails/cut.log || status=$$?; \
	cat $(CHECK_OUT)/scan_shift_fails/cut.log; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL, chains not traced' $(CHECK_OUT)/scan_shift_fails/cut.log; then \
	  echo "scan_shift did not reject the strip with a cut chain"; exit 1; fi
	@status=0; $(PYTHON) $(CHECKS)/scan_shift.py --engine $(CHECK_OUT)/scan_shift_fails/hazard_engine.v \
	  --strip build/hazard_strip/pnr/$(FAILS_STAGE).v --out $(CHECK_OUT)/scan_shift_fails/reset \
	  --threads $(THREADS) > $(CHECK_OUT)/scan_shift_fails/reset.log || status=$$?; \
	cat $(CHECK_OUT)/scan_shift_fails/reset.log; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL, [1-8] of 8 chains lose' $(CHECK_OUT)/scan_shift_fails/reset.log; then \
	  echo "scan_shift did not reject the engine whose strip reset follows shift data"; exit 1; fi; \
	echo "scan_shift rejects the cut chain and the strip reset behind the bypass, as it must"

# Four-state reset check of the RTL
four-state:
	@mkdir -p $(CHECK_OUT)
	$(PYTHON) $(CHECKS)/four_state.py --out $(CHECK_OUT)/four_state | tee $(CHECK_OUT)/four_state.log

# The check must reject a copy of the RTL in which output_framer's listing register has no reset.
four-state-fails:
	@rm -rf $(CHECK_OUT)/four_state_fails
	@mkdir -p $(CHECK_OUT)/four_state_fails
	cp -r rtl $(CHECK_OUT)/four_state_fails/
	patch -s -d $(CHECK_OUT)/four_state_fails -p1 < tests/cases/four_state_check/listing_without_reset.patch
	@status=0; $(PYTHON) $(CHECKS)/four_state.py --sources $(CHECK_OUT)/four_state_fails \
	  --out $(CHECK_OUT)/four_state_fails/run > $(CHECK_OUT)/four_state_fails/run.log || status=$$?; \
	cat $(CHECK_OUT)/four_state_fails/run.log; \
	if [ $$status -ne 1 ] || ! grep -q 'four_state: FAIL, [1-9][0-9]* of' $(CHECK_OUT)/four_state_fails/run.log; then \
	  echo "four_state did not reject the RTL without the listing reset"; exit 1; fi; \
	echo "four_state rejects the RTL without the listing reset, as it must"

# Flat timing across the hierarchy
# $(1) mode, $(2) corner, $(3) engine netlist, $(4) strip netlist, $(5) engine SPEF, $(6) strip SPEF,
# $(7) extra environment, $(8) log
define flat_session
env ENGINE_NETLIST=$(3) STRIP_NETLIST=$(4) ENGINE_SPEF=$(5) STRIP_SPEF=$(6) CORNER=$(2) SIGNOFF_MODE=$(1) $(7) \
  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(THREADS) $(CHECKS)/flat_timing.tcl > $(8) 2>&1
endef

flat-timing:
	@mkdir -p $(CHECK_OUT)/flat_timing
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call flat_session,$(mode),$(corner),$(ENGINE_CHECK_NETLIST),$(STRIP_CHECK_NETLIST),$(ENGINE_SPEF_$(corner)),$(STRIP_SPEF_$(corner)),CLOCK_TREE=$(call check_clock_tree,$(CHECK_STAGE)),$(CHECK_OUT)/flat_timing/$(mode)_$(corner).log) || failed=1; \
	  grep '^flat_timing' $(CHECK_OUT)/flat_timing/$(mode)_$(corner).log || echo "flat_timing: $(mode) $(corner): no result"; )) \
	exit $$failed

# Estimate for development
# Each level's placement parasitics are written as SPEF by OpenROAD and timed flat in sta. The runs are
# labelled ESTIMATE and never print PASS.
ESTIMATE_STAGE ?= 3_place
ESTIMATE_OUT := $(CHECK_OUT)/flat_estimate
estimate_spefs = $(ESTIMATE_OUT)/$(1)/hazard_engine.spef $(ESTIMATE_OUT)/$(1)/hazard_strip.spef

$(ESTIMATE_OUT)/%/hazard_strip.spef: build/hazard_strip/pnr/%.odb $(CHECKS)/estimate_spef.tcl
	@mkdir -p $(@D)
	env ODB=$(CURDIR)/$< SPEF=$(CURDIR)/$@ openroad -exit -no_init -threads $(THREADS) $(CHECKS)/estimate_spef.tcl \
	  > $(@D)/hazard_strip.log 2>&1 || { tail -20 $(@D)/hazard_strip.log; exit 1; }

$(ESTIMATE_OUT)/%/hazard_engine.spef: build/hazard_engine/pnr/%.odb $(CHECKS)/estimate_spef.tcl
	@mkdir -p $(@D)
	env ODB=$(CURDIR)/$< SPEF=$(CURDIR)/$@ STRIP_LIB=$(CURDIR)/build/hazard_strip/views/hazard_strip_slow.lib \
	  openroad -exit -no_init -threads $(THREADS) $(CHECKS)/estimate_spef.tcl \
	  > $(@D)/hazard_engine.log 2>&1 || { tail -20 $(@D)/hazard_engine.log; exit 1; }

flat-timing-estimate: $(call estimate_spefs,$(ESTIMATE_STAGE))
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call flat_session,$(mode),$(corner),build/hazard_engine/pnr/$(ESTIMATE_STAGE).v,build/hazard_strip/pnr/$(ESTIMATE_STAGE).v,$(ESTIMATE_OUT)/$(ESTIMATE_STAGE)/hazard_engine.spef,$(ESTIMATE_OUT)/$(ESTIMATE_STAGE)/hazard_strip.spef,ESTIMATE=1 CLOCK_TREE=$(call check_clock_tree,$(ESTIMATE_STAGE)),$(ESTIMATE_OUT)/$(ESTIMATE_STAGE)/$(mode)_$(corner).log) || failed=1; \
	  grep '^flat_timing' $(ESTIMATE_OUT)/$(ESTIMATE_STAGE)/$(mode)_$(corner).log || echo "flat_timing ESTIMATE: $(mode) $(corner): no result"; )) \
	exit $$failed

# The check must reject an engine netlist whose u_strip2 has lost its clock. It runs on the placement
# estimate, because no routed SPEF exists yet; an unclocked strip is found before any slack is read.
flat-timing-fails: $(PLACED_NETLISTS) $(call estimate_spefs,$(FAILS_STAGE))
	@mkdir -p $(CHECK_OUT)/flat_timing_fails
	sed -E '/ hazard_strip u_strip2 \(/,/;$$/ s/\.clk\([^)]*\)/.clk()/' build/hazard_engine/pnr/$(FAILS_STAGE).v \
	  > $(CHECK_OUT)/flat_timing_fails/hazard_engine.v
	@status=0; $(call flat_session,func,slow,$(CHECK_OUT)/flat_timing_fails/hazard_engine.v,build/hazard_strip/pnr/$(FAILS_STAGE).v,$(ESTIMATE_OUT)/$(FAILS_STAGE)/hazard_engine.spef,$(ESTIMATE_OUT)/$(FAILS_STAGE)/hazard_strip.spef,ESTIMATE=1 CLOCK_TREE=0,$(CHECK_OUT)/flat_timing_fails/run.log) || status=$$?; \
	grep -E '^(flat_timing|Warning: There are)' $(CHECK_OUT)/flat_timing_fails/run.log || true; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL, func mode, slow corner: registers without a clock' $(CHECK_OUT)/flat_timing_fails/run.log \
	  || ! grep -q '^  u_strip2/' $(CHECK_OUT)/flat_timing_fails/run.log; then \
	  echo "flat_timing did not reject the engine with u_strip2 unclocked"; exit 1; fi; \
	echo "flat_timing rejects the engine with u_strip2 unclocked, as it must"

# The check must reject the final engine when one routed net has lost its parasitics. It needs the
# extraction of a sign-off run, so it runs with the project checks, not in CI.
flat-timing-annotation-fails:
	@mkdir -p $(CHECK_OUT)/flat_timing_annotation_fails
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' $(ENGINE_SPEF_slow) \
	  > $(CHECK_OUT)/flat_timing_annotation_fails/hazard_engine.spef
	@status=0; $(call flat_session,func,slow,$(ENGINE_CHECK_NETLIST),$(STRIP_CHECK_NETLIST),$(CHECK_OUT)/flat_timing_annotation_fails/hazard_engine.spef,$(STRIP_SPEF_slow),CLOCK_TREE=1,$(CHECK_OUT)/flat_timing_annotation_fails/run.log) || status=$$?; \
	grep '^flat_timing' $(CHECK_OUT)/flat_timing_annotation_fails/run.log || true; \
	if [ $$status -ne 1 ] || ! grep -q 'FAIL, 1 loaded drivers without parasitics' $(CHECK_OUT)/flat_timing_annotation_fails/run.log; then \
	  echo "flat_timing did not reject the engine SPEF with one net removed"; exit 1; fi; \
	echo "flat_timing rejects the engine SPEF with one net removed, as it must"

# Hold-fixing share of cell area
# $(1) database, $(2) log
define hold_share_session
env ODB=$(CURDIR)/$(1) timeout $(CHECK_TIMEOUT) openroad -exit -no_init $(CHECKS)/hold_share.tcl > $(2) 2>&1 || failed=1; \
grep '^hold_share' $(2) || { tail -5 $(2); failed=1; }
endef

hold-share:
	@mkdir -p $(CHECK_OUT)
	@failed=0; \
	$(call hold_share_session,$(STRIP_CHECK_ODB),$(CHECK_OUT)/hold_share_strip.log); \
	$(call hold_share_session,$(ENGINE_CHECK_ODB),$(CHECK_OUT)/hold_share_engine.log); \
	exit $$failed

# The check must reject a hand-written netlist in which hold buffers take over 15% of the area.
hold-share-fails:
	@mkdir -p $(CHECK_OUT)
	@status=0; env NETLIST=$(CURDIR)/tests/cases/hold_share_check/hold_heavy.v TOP=hold_heavy \
	  openroad -exit -no_init $(CHECKS)/hold_share.tcl > $(CHECK_OUT)/hold_share_fails.log 2>&1 || status=$$?; \
	grep '^hold_share' $(CHECK_OUT)/hold_share_fails.log || true; \
	if [ $$status -ne 1 ] || ! grep -q 'hold_share: FAIL' $(CHECK_OUT)/hold_share_fails.log; then \
	  echo "hold_share did not reject tests/cases/hold_share_check/hold_heavy.v"; exit 1; fi; \
	echo "hold_share rejects tests/cases/hold_share_check/hold_heavy.v, as it must"

# Hold at every macro input, one corner a session
# $(1) corner, $(2) database, $(3) extra environment, $(4) log
define macro_hold_session
env ODB=$(CURDIR)/$(2) SDC=$(CURDIR)/flow/constraints/hazard_strip.sdc CORNER=$(1) $(3) \
  timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(THREADS) $(CHECKS)/macro_hold.tcl > $(4) 2>&1
endef

macro-hold:
	@mkdir -p $(CHECK_OUT)
	@failed=0; \
	$(foreach corner,slow fast, \
	  $(call macro_hold_session,$(corner),$(STRIP_CHECK_ODB),CLOCK_TREE=$(call check_clock_tree,$(CHECK_STAGE)) $(if $(wildcard $(STRIP_SPEF_$(corner))),SPEF=$(CURDIR)/$(STRIP_SPEF_$(corner))),$(CHECK_OUT)/macro_hold_$(corner).log) || failed=1; \
	  grep -E '^(macro_hold|  )' $(CHECK_OUT)/macro_hold_$(corner).log || { tail -5 $(CHECK_OUT)/macro_hold_$(corner).log; failed=1; }; ) \
	exit $$failed

# Before the clock tree the macros have no advance, so every corner must fail on the placed strip.
macro-hold-fails: build/hazard_strip/pnr/$(FAILS_STAGE).odb
	@mkdir -p $(CHECK_OUT)
	@$(foreach corner,slow fast, \
	  status=0; $(call macro_hold_session,$(corner),build/hazard_strip/pnr/$(FAILS_STAGE).odb,CLOCK_TREE=0,$(CHECK_OUT)/macro_hold_fails_$(corner).log) || status=$$?; \
	  grep -E '^(macro_hold|  )' $(CHECK_OUT)/macro_hold_fails_$(corner).log || true; \
	  if [ $$status -ne 1 ] || ! grep -q 'macro_hold: FAIL, worst hold slack -' $(CHECK_OUT)/macro_hold_fails_$(corner).log; then \
	    echo "macro_hold did not fail on the placed strip at the $(corner) corner"; exit 1; fi; ) \
	echo "macro_hold fails on the placed strip with ideal clocks at both corners, as it must"


# Hand-off abstracts against release 1.1
# A later release must be a drop-in for 1.1, so each level's abstract is compared with 1.1's pin table and
# shape list, written by flow/report/pin_table.py from 1.1's abstracts of run RC7 (8660d9e). The shape
# list holds every pin and obstruction rectangle. The pin table alone would miss a pin moved inside its bus
# run, and an obstruction opening.
ABSTRACT_LEVELS := hazard_strip hazard_engine

.PHONY: check-abstract check-abstract-fails
check-abstract: handoff
	@failed=0; for level in $(ABSTRACT_LEVELS); do \
	  $(PYTHON) $(CHECKS)/check_abstract.py $(HANDOFF)/$$level/$$level.lef runs/pins_$$level.txt \
	    runs/pin_shapes_$$level.txt || failed=1; \
	done; exit $$failed

# The check must reject a hand-written abstract with one pin moved by 0.84 um, an empty abstract and a
# missing shape list.
ABSTRACT_CASE := tests/cases/abstract_check
ABSTRACT_FAILS := $(CHECK_OUT)/abstract_fails
check-abstract-fails:
	@mkdir -p $(ABSTRACT_FAILS)
	@: > $(ABSTRACT_FAILS)/empty.lef
	@status=0; $(PYTHON) $(CHECKS)/check_abstract.py $(ABSTRACT_CASE)/moved_pin.lef $(ABSTRACT_CASE)/pins_reference.txt \
	  $(ABSTRACT_CASE)/pin_shapes_reference.txt > $(ABSTRACT_FAILS)/moved_pin.log || status=$$?; \
	cat $(ABSTRACT_FAILS)/moved_pin.log; \
	if [ $$status -ne 1 ] || ! grep -q 'pin table, LEF only: *west lane_data.2:0. .*y = 12 to 14.52' $(ABSTRACT_FAILS)/moved_pin.log \
	  || ! grep -q 'shape list, LEF only: *lane_data.2. INPUT SIGNAL Metal3 0 14.42 0.72 14.62' $(ABSTRACT_FAILS)/moved_pin.log; then \
	  echo "check_abstract did not reject $(ABSTRACT_CASE)/moved_pin.lef (exit $$status)"; exit 1; fi
	@status=0; $(PYTHON) $(CHECKS)/check_abstract.py $(ABSTRACT_FAILS)/empty.lef $(ABSTRACT_CASE)/pins_reference.txt \
	  $(ABSTRACT_CASE)/pin_shapes_reference.txt > $(ABSTRACT_FAILS)/empty.log || status=$$?; \
	cat $(ABSTRACT_FAILS)/empty.log; \
	if [ $$status -ne 2 ] || ! grep -q 'ERROR, .*empty.lef: no MACRO' $(ABSTRACT_FAILS)/empty.log; then \
	  echo "check_abstract did not reject the empty abstract (exit $$status)"; exit 1; fi
	@status=0; $(PYTHON) $(CHECKS)/check_abstract.py $(ABSTRACT_CASE)/reference.lef $(ABSTRACT_CASE)/pins_reference.txt \
	  $(ABSTRACT_FAILS)/missing.txt > $(ABSTRACT_FAILS)/missing.log || status=$$?; \
	cat $(ABSTRACT_FAILS)/missing.log; \
	if [ $$status -ne 2 ] || ! grep -q 'ERROR, cannot read .*missing.txt' $(ABSTRACT_FAILS)/missing.log; then \
	  echo "check_abstract did not reject the missing shape list (exit $$status)"; exit 1; fi
	@echo "check_abstract rejects the moved pin, the empty abstract and the missing shape list, as it must"

# Clock-net rules on a routed database
# Every clock net must carry one of the non-default rules that the clock tree builder puts on the block,
# keep that rule's width, and have no signal wire on its layer within the rule's spacing. clock_rule.py
# takes as clock nets those of sigType CLOCK and those that a buffer, inverter or clock gate drives from
# one. Give another database as CLOCK_RULE_ODB.
CLOCK_RULE_ODB ?= build/hazard_strip/final.odb
CLOCK_RULE_OUT := $(CHECK_OUT)/clock_rule
CLOCK_RULE_RUN = $(CLOCK_RULE_OUT)/$(subst /,_,$(patsubst /%,%,$(CLOCK_RULE_ODB:.odb=)))

# $(1) database, $(2) report, $(3) log
define clock_rule_session
timeout $(CHECK_TIMEOUT) openroad -python -exit -no_init -threads $(THREADS) $(CHECKS)/clock_rule.py $(1) --report $(2) > $(3) 2>&1
endef

.PHONY: check-clock-rule check-clock-rule-fails
check-clock-rule:
	@mkdir -p $(CLOCK_RULE_OUT)
	@status=0; $(call clock_rule_session,$(CLOCK_RULE_ODB),$(CLOCK_RULE_RUN).txt,$(CLOCK_RULE_RUN).log) || status=$$?; \
	grep -E '^(clock_rule|  )' $(CLOCK_RULE_RUN).log || tail -5 $(CLOCK_RULE_RUN).log; \
	exit $$status

# The check must list the clock net whose rule is taken off a copy of the routed database. The copy is
# written at run time and never kept.
CLOCK_RULE_FAILS := $(CLOCK_RULE_OUT)/fails
check-clock-rule-fails:
	@mkdir -p $(CLOCK_RULE_FAILS)
	env ODB=$(abspath $(CLOCK_RULE_ODB)) OUT=$(abspath $(CLOCK_RULE_FAILS))/stripped.odb \
	  openroad -exit -no_init tests/cases/clock_rule_check/strip_rule.tcl > $(CLOCK_RULE_FAILS)/strip_rule.log 2>&1 \
	  || { tail -5 $(CLOCK_RULE_FAILS)/strip_rule.log; exit 1; }
	@net=$$(sed -n 's/^strip_rule: \(.*\) had .*/\1/p' $(CLOCK_RULE_FAILS)/strip_rule.log); \
	grep '^strip_rule' $(CLOCK_RULE_FAILS)/strip_rule.log; \
	status=0; $(call clock_rule_session,$(CLOCK_RULE_FAILS)/stripped.odb,$(CLOCK_RULE_FAILS)/report.txt,$(CLOCK_RULE_FAILS)/run.log) || status=$$?; \
	grep '^clock_rule' $(CLOCK_RULE_FAILS)/run.log || true; \
	rm -f $(CLOCK_RULE_FAILS)/stripped.odb; \
	if [ -z "$$net" ] || [ $$status -ne 1 ] || ! grep -qF "no rule: $$net (" $(CLOCK_RULE_FAILS)/report.txt; then \
	  echo "clock_rule did not list $$net, whose rule was taken off"; exit 1; fi; \
	echo "clock_rule lists $$net without a rule, as it must"

# Both levels' finished databases, and the check's own failing case on the strip
.PHONY: check-clock-rule-all
check-clock-rule-all:
	$(MAKE) --no-print-directory check-clock-rule CLOCK_RULE_ODB=build/hazard_strip/final.odb
	$(MAKE) --no-print-directory check-clock-rule CLOCK_RULE_ODB=build/hazard_engine/final.odb
	$(MAKE) --no-print-directory check-clock-rule-fails CLOCK_RULE_ODB=build/hazard_strip/final.odb

# Chains of sg13g2_buf_1 on near-critical paths of the engine (a report), on the last ECO round's database
# and extraction
ENGINE_CHAIN_STAGE ?= 10_eco
.PHONY: buffer-chains
buffer-chains:
	@mkdir -p $(CHECK_OUT)
	env ODB=$(CURDIR)/build/hazard_engine/pnr/$(ENGINE_CHAIN_STAGE).odb \
	  SPEF_SLOW=$(CURDIR)/build/hazard_engine/pnr/$(ENGINE_CHAIN_STAGE)_slow.spef \
	  SPEF_FAST=$(CURDIR)/build/hazard_engine/pnr/$(ENGINE_CHAIN_STAGE)_fast.spef \
	  STRIP_LIB_SLOW=$(CURDIR)/$(CHECK_STRIP_VIEWS)/hazard_strip_slow.lib \
	  STRIP_LIB_FAST=$(CURDIR)/$(CHECK_STRIP_VIEWS)/hazard_strip_fast.lib \
	  SDC=$(CURDIR)/flow/constraints/hazard_engine.sdc CHAIN_SLACK=0.5 \
	  openroad -exit -no_init -threads $(THREADS) flow/report/buffer_chains.tcl > $(CHECK_OUT)/buffer_chains.log 2>&1 \
	  || { tail -5 $(CHECK_OUT)/buffer_chains.log; exit 1; }
	grep '^buffer_chains' $(CHECK_OUT)/buffer_chains.log

