DESIGN := gse_dedup
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
THREADS ?= 8
CARRIERS ?=
SIGNOFF_CORES ?= 8

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := sdc/$(DESIGN)_func.sdc
SHIFT_SDC := sdc/$(DESIGN)_shift.sdc
FLOW_COMMON := flow/setup.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route final picture bench early equiv equiv-rtl check model ci ci-signoff signoff clean FORCE \
  scan-shift reset-x reset-x-synth head-latency full-rate own hold-typical hold-buffers clock-tree routed-checks views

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

$(BUILD)/6_route.odb: $(BUILD)/6_route.sha256
	$(call layout_stage,route)

$(BUILD)/6_final.sha256: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.odb flow/final.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(BUILD)/6_final.def $(BUILD)/6_final.gds &: $(BUILD)/6_final.sha256 scripts/def_to_gds.py
	$(call layout_stage,final)
	$(call GDS_RUN,$(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(BUILD)/logs/gds.log) || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# Picture of the placed design.
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/4_place.def flow/picture.tcl
	$(call PICTURE_RUN,$(BUILD)/4_place.def,$@,$(BUILD)/logs/picture.log) || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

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
# synthesis. It takes too long for every landing.
equiv-rtl: $(BUILD)/equiv_rtl/report.json

$(BUILD)/equiv_rtl.sha256: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(RTL) $(EQUIV_SCRIPT),CARRIERS=$(CARRIERS) $(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_BUDGET))

$(BUILD)/equiv_rtl/report.json: $(BUILD)/equiv_rtl.sha256
	@rm -rf $(BUILD)/equiv_rtl && mkdir -p $(BUILD)/equiv_rtl/in
	$(call EQUIV_REF,$(BUILD)/equiv_rtl)
	$(call EQUIV_JOB,$(BUILD)/equiv_rtl,reference,-,$(BUILD)/synth.v,$(BUILD)/synth_stages)
	$(call EQUIV_RUN,$(BUILD)/equiv_rtl) || { tail -8 $(BUILD)/equiv_rtl/run.log; rm -f $@; exit 1; }
	@$(call EQUIV_VERDICT,$(BUILD)/equiv_rtl)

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

# HAND-OFF VIEWS
# GDS, LEF, slow and fast Liberty, netlist, SPEF, the constraints of both
# modes and the hold-buffer report, gathered in one folder.
views: $(BUILD)/6_final.def $(BUILD)/6_final.gds hold-buffers
	$(call VIEWS_RUN,slow)
	$(call VIEWS_RUN,fast)
	cp $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).gds
	cp $(BUILD)/6_route_max.spef $(BUILD)/views/$(DESIGN)_slow.spef
	cp $(BUILD)/6_route_min.spef $(BUILD)/views/$(DESIGN)_fast.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/reports/hold_buffers.rpt $(BUILD)/views/
	@ls $(BUILD)/views

# ROUTED BLOCK CHECKS
# Hold at the typical corner in both modes, the hold-buffer share, and skew and
# insertion delay of each clock tree.
hold-typical: $(BUILD)/6_route.odb
	$(HOLD_TYPICAL_RUN)

hold-buffers: $(BUILD)/6_route.odb
	$(HOLD_BUFFERS_RUN)

clock-tree: $(BUILD)/6_route.odb
	$(CLOCK_TREE_RUN)

routed-checks: hold-typical hold-buffers clock-tree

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
	for step in ci-signoff place equiv early check own; do \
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
# hide the others.
signoff: final views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES); status=$$?; \
	$(MAKE) --no-print-directory -k own routed-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
