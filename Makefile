DESIGN := gse_dedup
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
CARRIERS ?=
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := sdc/$(DESIGN)_func.sdc
SHIFT_SDC := sdc/$(DESIGN)_shift.sdc
FLOW_COMMON := flow/setup.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route final picture bench early equiv equiv-rtl equiv-chain check model ci ci-signoff signoff clean FORCE \
  scan-shift reset-x reset-x-synth head-latency full-rate own hold-typical hold-buffers clock-tree ir-crossings ir-sources \
  routed-checks views views-list views-check unit

all: place

# CONTENT STAMPS
# A stage runs again only when the digest of its inputs changes. Checkouts and
# copies give every file a new date, so dates alone would redo every stage.
# A stage's command line is part of its digest, not the whole tool include.
define stamp
@mkdir -p $(@D) $(BUILD)/logs
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.sha256: FORCE
	$(call stamp,design.json $(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC),CARRIERS=$(CARRIERS) $(SYNTH_RUN))

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	$(SYNTH_RUN) || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@cat $(BUILD)/synth_summary.txt

# LAYOUT
# Each stage reads the database of the one before and writes its own.
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.checked
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
final: $(BUILD)/6_final.def

# Warnings that the constraints name something the design lacks.
UNMATCHED := \[WARNING STA-0(363|366|471)\]|\[WARNING STA-[0-9]+\] [a-z]+ '.*' not found

# $(call layout_stage,STAGE): run flow/STAGE.tcl and refuse its log if the
# constraints named anything that is not there.
define layout_stage
$(call PNR_RUN,$(1)) || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
@if grep -E "$(UNMATCHED)" $(BUILD)/logs/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(BUILD)/2_floorplan.sha256: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(call layout_stage,floorplan)

$(BUILD)/3_pdn.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),THREADS=$(THREADS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256
	$(call layout_stage,pdn)

$(BUILD)/4_place.sha256: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD)/4_place.odb $(BUILD)/4_place.def $(BUILD)/4_place.v &: $(BUILD)/4_place.sha256
	$(call layout_stage,place)

# Supplies, macros and legality of the placed design.
$(BUILD)/4_place.checked: $(BUILD)/4_place.odb scripts/check_placed.tcl
	$(call PNR_SCRIPT,scripts/check_placed.tcl,$(BUILD)/logs/check_placed.log) || { cat $(BUILD)/logs/check_placed.log; exit 1; }
	@touch $@

$(BUILD)/5_cts.sha256: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/cts.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha256
	$(call layout_stage,cts)

$(BUILD)/6_route.sha256: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb flow/route.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(BUILD)/6_route.odb $(BUILD)/6_route.spef $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef &: $(BUILD)/6_route.sha256
	$(call layout_stage,route)

$(BUILD)/6_final.sha256: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.odb flow/final.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(BUILD)/6_final.def $(BUILD)/6_final.gds &: $(BUILD)/6_final.sha256 scripts/def_to_gds.py
	$(call layout_stage,final)
	$(call GDS_RUN,$(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(BUILD)/logs/gds.log) || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# Pictures of the placed design (cell density) and the routed one (signal wires).
picture: $(BUILD)/layout.png $(BUILD)/layout_routed.png

$(BUILD)/layout.png: $(BUILD)/4_place.def flow/picture.tcl
	$(call PICTURE_RUN,$(BUILD)/4_place.def,$@,$(BUILD)/logs/picture.log) || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

$(BUILD)/layout_routed.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_ROUTED=1 $(call PICTURE_RUN,$(BUILD)/6_final.def,$@,$(BUILD)/logs/picture_routed.log) || { tail -20 $(BUILD)/logs/picture_routed.log; exit 1; }

# CHECKS
# The floorplan and scan targets, held against the placed design.
check: $(BUILD)/4_place.def
	$(call PNR_SCRIPT,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log) || { cat $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(ok|FAIL) ' $(BUILD)/logs/check_floorplan.log

# Constraints and taps on the placed design, in both modes.
early: $(BUILD)/4_place.def
	signoff run $(CONFIG) --early $(BUILD)/4_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

# The placed netlist, scan chains and all, against the RTL as synthesis read
# it, which names every flop as the netlist does.
equiv: $(BUILD)/equiv/report.json

$(BUILD)/equiv.sha256: $(BUILD)/4_place.v FORCE
	$(call stamp,$(BUILD)/4_place.v $(BUILD)/synth_words.v $(EQUIV_SCRIPT),CARRIERS=$(CARRIERS) $(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_BUDGET))

$(BUILD)/equiv/report.json: $(BUILD)/equiv.sha256
	@rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(call EQUIV_JOB,$(BUILD)/equiv,words,$(BUILD)/synth_words.v,$(BUILD)/4_place.v,-)
	$(call EQUIV_RUN,$(BUILD)/equiv) || { tail -8 $(BUILD)/equiv/run.log; rm -f $@; exit 1; }
	@$(call EQUIV_VERDICT,$(BUILD)/equiv)

# The synthesized netlist against the RTL as written, guided by the stages of
# synthesis. Its search stalls on the release aligner's queue, whose read can
# pass the end, so CI runs equiv-chain in its place.
equiv-rtl: $(BUILD)/equiv_rtl/report.json

$(BUILD)/equiv_rtl.sha256: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(RTL) $(EQUIV_SCRIPT),CARRIERS=$(CARRIERS) $(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_BUDGET))

$(BUILD)/equiv_rtl/report.json: $(BUILD)/equiv_rtl.sha256
	@rm -rf $(BUILD)/equiv_rtl && mkdir -p $(BUILD)/equiv_rtl/in
	$(call EQUIV_REF,$(BUILD)/equiv_rtl)
	$(call EQUIV_JOB,$(BUILD)/equiv_rtl,reference,-,$(BUILD)/synth.v,$(BUILD)/synth_stages)
	$(call EQUIV_RUN,$(BUILD)/equiv_rtl) || { tail -8 $(BUILD)/equiv_rtl/run.log; rm -f $@; exit 1; }
	@$(call EQUIV_VERDICT,$(BUILD)/equiv_rtl)

# RTL TO PLACED NETLIST, UNIT BY UNIT
# The flat proof of the RTL runs out of time, so a second synthesis keeps the
# units of the top apart for the proof alone. Each unit is proven against the
# RTL with the other units as black boxes on both sides, and the placed
# netlist against that synthesis register by register.
EQUIV_UNITS := gd_ingress gd_unit_fifo gd_mover gd_scoreboard gd_bank_array gd_release
CHAIN := $(BUILD)/equiv_chain
CHAIN_REPORTS := $(foreach unit,$(EQUIV_UNITS),$(CHAIN)/$(unit)/report.json) $(CHAIN)/placed/report.json

equiv-chain: $(CHAIN_REPORTS)

$(CHAIN).sha256: FORCE
	$(call stamp,design.json $(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(EQUIV_SCRIPT) $(EQUIV_UNIT_SCRIPT),$(EQUIV_UNITS) CARRIERS=$(CARRIERS) $(call SYNTH_UNITS_RUN,DIR) $(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_UNIT_BUDGET))

$(CHAIN)/synth.v: $(CHAIN).sha256
	@rm -rf $(CHAIN) && mkdir -p $(CHAIN)
	$(call SYNTH_UNITS_RUN,$(CHAIN),$(EQUIV_UNITS)) || { tail -20 $(CHAIN)/synth.log; exit 1; }

$(CHAIN_REPORTS): EQUIV_BUDGET = $(EQUIV_UNIT_BUDGET)

$(CHAIN)/%/report.json: $(CHAIN)/synth.v
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call EQUIV_REF,$(@D),$(filter-out $*,$(EQUIV_UNITS)))
	$(call EQUIV_UNIT_NETLIST,$(CHAIN)/synth.v,$(@D),$*)
	$(call EQUIV_JOB,$(@D),reference,-,$(@D)/unit.v,-)
	$(call EQUIV_RUN,$(@D)) || { tail -8 $(@D)/run.log; rm -f $@; exit 1; }
	@$(call EQUIV_VERDICT,$(@D))

$(CHAIN)/placed/report.json: $(CHAIN)/synth.v $(BUILD)/4_place.v
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call EQUIV_JOB,$(@D),netlist,$(CHAIN)/synth.v,$(BUILD)/4_place.v,-)
	$(call EQUIV_RUN,$(@D)) || { tail -8 $(@D)/run.log; rm -f $@; exit 1; }
	@$(call EQUIV_VERDICT,$(@D))

# OWN SIMULATIONS
# Chains flushed on the placed netlist, egress controls known after reset, the
# head-of-window latency, and the smallest frames at full rate.
scan-shift: $(BUILD)/4_place.v
	$(SCAN_SHIFT_RUN)

reset-x:
	$(RESET_X_RUN)

reset-x-synth: $(BUILD)/synth.v
	$(RESET_X_SYNTH_RUN)

head-latency:
	$(HEAD_LATENCY_RUN)

full-rate:
	$(FULL_RATE_RUN)

own: scan-shift reset-x reset-x-synth head-latency full-rate

# UNIT BENCHES
# The ingress and release benches run at the top's carrier count. The
# scoreboard and mover benches fix 32 carriers and the field widths that go
# with them, so they run as written.
UNIT_CARRIERS := $(or $(CARRIERS),16)
UNIT_DIR := $(SIM_DIR)/unit

unit:
	@mkdir -p $(UNIT_DIR); status=0; \
	($(call UNIT_CHECK,gd_ingress_tb,tests/unit/gd_ingress_tb.f,$(UNIT_DIR)/gd_ingress.log,UNIT PASS gd_ingress_tb,CARRIERS=$(UNIT_CARRIERS))) || status=1; \
	($(call UNIT_CHECK,gd_scoreboard_tb,tests/unit/gd_scoreboard_tb.f,$(UNIT_DIR)/gd_scoreboard.log,PASS gd_scoreboard_tb,)) || status=1; \
	($(call UNIT_CHECK,mover_banks_tb,tests/unit/mover_banks.f,$(UNIT_DIR)/mover_banks.log,PASS$$,)) || status=1; \
	($(call UNIT_CHECK,gd_release_tb,tests/unit/gd_release_tb.f,$(UNIT_DIR)/gd_release.log,PASS: [0-9],CARRIERS=$(UNIT_CARRIERS))) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, slow and fast Liberty, netlist, SPEF, the constraints of both
# modes and the hold-buffer report, gathered in one folder. The folder is
# emptied first, so that a view left from an earlier run can't pass the list.
VIEWS := $(BUILD)/views
VIEW_FIGURES := $(BUILD)/view_figures
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc hold_buffers.rpt

views: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef hold-buffers
	rm -rf $(VIEWS) $(VIEW_FIGURES)
	$(call VIEWS_RUN,slow)
	$(call VIEWS_RUN,fast)
	$(call VIEW_ARRIVALS_RUN,func,slow)
	$(call VIEW_ARRIVALS_RUN,func,fast)
	$(call VIEW_ARRIVALS_RUN,shift,slow)
	$(call VIEW_ARRIVALS_RUN,shift,fast)
	tclsh scripts/standalone_sdc.tcl $(FUNC_SDC) $(VIEW_FIGURES)/arrival_func_slow.txt \
	  $(VIEW_FIGURES)/arrival_func_fast.txt $(VIEWS)/$(DESIGN)_func.sdc
	tclsh scripts/standalone_sdc.tcl $(SHIFT_SDC) $(VIEW_FIGURES)/arrival_shift_slow.txt \
	  $(VIEW_FIGURES)/arrival_shift_fast.txt $(VIEWS)/$(DESIGN)_shift.sdc
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_route_max.spef $(VIEWS)/$(DESIGN)_slow.spef
	cp $(BUILD)/6_route_min.spef $(VIEWS)/$(DESIGN)_fast.spef
	cp $(BUILD)/reports/hold_buffers.rpt $(VIEWS)/
	@$(MAKE) --no-print-directory views-list

# Sizes of the views; fails when one is missing or empty.
views-list:
	@missing=0; for view in $(VIEW_FILES); do \
	  if [ -s $(VIEWS)/$$view ]; then \
	    printf '%14s  %s\n' "$$(stat -L -c %s $(VIEWS)/$$view)" $$view; \
	  else \
	    echo "missing or empty: $(VIEWS)/$$view"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	test $$missing -eq 0

# The abstract against the final DEF; the hand-off SDC against the project
# SDC on the routed block, in both modes at both corners; each timing view,
# in a wrapper, against the routed block with the hand-off SDC. Every check
# runs, and any failure fails the target.
SDC_SLACK_TOLERANCE := 0.001
LIBERTY_SLACK_TOLERANCE := 0.020

views-check: views-list
	@mkdir -p $(VIEW_FIGURES)
	@status=0; \
	$(call LEF_CHECK_RUN,$(VIEWS)/$(DESIGN).lef,$(BUILD)/logs/check_lef.log) || status=1; \
	for mode in func shift; do for corner in slow fast; do \
	  $(call PORT_SLACKS_RUN,$$corner,sdc/$(DESIGN)_$$mode.sdc,$(VIEW_FIGURES)/slacks_project_$${mode}_$$corner.txt,) && \
	  $(call PORT_SLACKS_RUN,$$corner,$(VIEWS)/$(DESIGN)_$$mode.sdc,$(VIEW_FIGURES)/slacks_handoff_$${mode}_$$corner.txt,) && \
	  python3 scripts/compare_slacks.py $(VIEW_FIGURES)/slacks_project_$${mode}_$$corner.txt \
	    $(VIEW_FIGURES)/slacks_handoff_$${mode}_$$corner.txt --label "sdc $$mode $$corner" \
	    --above $(SDC_SLACK_TOLERANCE) --below $(SDC_SLACK_TOLERANCE) \
	    --below-from $(VIEW_FIGURES)/arrival_$${mode}_$$corner.txt || status=1; \
	done; done; \
	for corner in slow fast; do \
	  $(call PORT_SLACKS_RUN,$$corner,$(VIEWS)/$(DESIGN)_func.sdc,$(VIEW_FIGURES)/slacks_view_func_$$corner.txt,$(VIEWS)/$(DESIGN)_$$corner.lib) && \
	  grep -h '^view arcs' $(VIEW_FIGURES)/slacks_view_func_$$corner.txt.log && \
	  python3 scripts/compare_slacks.py $(VIEW_FIGURES)/slacks_handoff_func_$$corner.txt \
	    $(VIEW_FIGURES)/slacks_view_func_$$corner.txt --label "liberty $$corner" --skip-bounded \
	    --above $(LIBERTY_SLACK_TOLERANCE) --below $(LIBERTY_SLACK_TOLERANCE) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL"; else echo "views-check: all views match the routed block"; fi; \
	exit $$status

# ROUTED BLOCK CHECKS
# Hold at the typical corner in both modes, the hold-buffer share, skew and
# insertion delay of each clock tree, and the static IR drop fed at the hub's
# strap crossings.
hold-typical: $(BUILD)/6_route.odb
	$(HOLD_TYPICAL_RUN)

hold-buffers: $(BUILD)/6_route.odb
	$(HOLD_BUFFERS_RUN)

clock-tree: $(BUILD)/6_route.odb
	$(CLOCK_TREE_RUN)

# The hub's TopMetal2 straps over the block, as "gse_dedup integration notes",
# section Power, gives them: pitch for each net, width, and the centre of the
# first VDD strap above the south edge (VSS half a pitch above VDD), in um.
HUB_STRAP_PITCH ?= 100.0
HUB_STRAP_WIDTH ?= 10.0
HUB_STRAP_OFFSET ?= 25.0
# Total power that the drop is computed at: sign-off's, typical corner, workload.
IR_POWER_MW ?= 93.4

ir-crossings: $(BUILD)/6_final.def
	$(IR_CROSSINGS_RUN)

# The same crossings as sign-off's feed points.
ir-sources: ir-crossings
	{ echo '# Generated by make ir-sources from the TopMetal1 straps of the final database'; \
	  echo '# and the hub straps of the Makefile. Do not edit.'; \
	  cat $(BUILD)/ir_crossings/sources.toml; } > signoff/$(DESIGN).sources.toml

routed-checks: hold-typical hold-buffers clock-tree ir-crossings

# FUNCTION
bench:
	signoff run $(CONFIG) --only design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# Each step is counted. The steps after placement need its database, so they
# count as failed without running when placement fails.
ci-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci

ci:
	@passed=0; failed=0; placed=1; \
	for step in ci-signoff unit place equiv equiv-chain early check own; do \
	  if [ $$placed = 0 ]; then \
	    echo "CI step $$step not run: no placed design"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "CI step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "CI step $$step failed"; failed=$$((failed + 1)); \
	    if [ $$step = place ]; then placed=0; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The sign-off command first, then every own check, so that one miss does not
# hide the others. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory -k check own unit routed-checks views-check || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
