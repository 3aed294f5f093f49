DESIGN := gse_dedup
# VARIANT=NAME builds the configuration of variant/NAME as a level of its own
# (gse_dedup_NAME), from main's RTL with the defines and testbench patch of
# that folder, on its own outline and in its own build folder.
VARIANT ?=
LEVEL := $(DESIGN)$(if $(VARIANT),_$(VARIANT))
# ECO=NAME builds and checks a functional ECO of eco/NAME on the frozen
# layout of the current release; without it every target is the release's.
ECO ?=
BASE_BUILD := build/$(LEVEL)
BUILD := $(BASE_BUILD)$(if $(ECO),_$(ECO))
CONFIG := signoff/$(LEVEL)$(if $(ECO),_$(ECO)).toml
THREADS ?= 8
CARRIERS ?=
VARIANT_DEFINES ?=
ifneq ($(VARIANT),)
include variant/$(VARIANT)/variant.mk
endif
# LAYOUT SETTINGS OF MAIN'S LEVEL
# The second buffers of far register-gate groups are at least sg13g2_buf_8:
# with the smallest that met the slew, those 194 groups were the latest sinks
# of core_clk and its skew came out at 0.622 ns against 0.6.
# The settings of trial E3 (run records 021 and 022) met core_clk's and
# scan_clk's skew, the Liberty views' match and 2.2's budgets, and sign-off
# passed on them, but left one scan_en net 0.0001 over the held-net glitch
# limit on the flow's extraction, so they are not yet the level's; make final
# FLOW_ENV='$(TRIAL_E3_ENV)' builds that layout.
TRIAL_E3_ENV := FAR_BUFFER_FLOOR=sg13g2_buf_8 SOUTH_GATES_TRUNK=0 RX_OFFSET=0.55 RX_CLOCK_INPUT_BUFFERS=1 \
  TAP_ROUTED_ALLOWANCE="south 0.10 south_gates 0.32 pair_0 0.21 pair_1 0.245 pair_2 0.245 pair_3 0.23 \
  gates_0 0.15 gates_1 0.23 gates_2 0.23 gates_3 0.235"
FLOW_ENV ?= FAR_BUFFER_FLOOR=sg13g2_buf_8
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_VARS ?=

include tools/tools.mk

# An ECO reads its patched copy of the sources, which make ecoNAME-TARGET
# writes before it runs TARGET at the ECO's level. The sign-off of main's
# level reads a copy too, with the runs of level/bench.patch in its bench,
# which make writes before each sign-off run of that level.
ECO_SOURCES := $(BUILD)/src
LEVEL_SOURCES := $(if $(ECO)$(VARIANT),,level-sources)
DESIGN_JSON := $(if $(ECO)$(VARIANT),$(ECO_SOURCES)/design.json,design.json)
TESTS := $(if $(ECO)$(VARIANT),$(ECO_SOURCES)/tests,tests)
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2> /dev/null)

# An ECO adds no register, so its chains are those of the frozen placement.
ifneq ($(ECO),)
SCAN_NETLIST := $(BUILD)/6_route.v
SCAN_PLACE_LOG := $(BASE_BUILD)/logs/place.log
endif
FUNC_SDC := sdc/$(DESIGN)_func.sdc
SHIFT_SDC := sdc/$(DESIGN)_shift.sdc
FLOW_COMMON := flow/setup.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route final picture bench early equiv equiv-rtl equiv-chain check model ci ci-signoff signoff clean FORCE \
  scan-shift reset-x reset-x-synth head-latency full-rate own hold-typical hold-buffers clock-tree ir-crossings ir-sources \
  routed-checks views views-list views-check unit signoff-level eco views-compare full-rate-skip full-rate-skip-spread \
  full-rate-skip-limit full-rate-skip-held full-rate-skip-backpressure full-rate-all-carriers full-rate-long-pdu full-rate-skew full-rate-two-word full-rate-gap-skip eco-patch-check early-final patch-synth \
  eco-tests-on-frozen-rtl release-1.0 release-1.1 release-1.2 release-2.0 release-2.2 release-3.0 pin-table register-loads gating-checks equiv-gating \
  reset-domains path-reset spare-reach spare-reach-cases reset-noise reset-noise-flow reset-immunity base-views \
  handoff rename-views-cases def-join-cases head-latency-short head-latency-eop level-sources release-2.2 release-3.0 port-rate-first-slot port-enable-write \
  port-rate-short-slots port-held-resync port-long-pdu port-window-pdus port-streamed-backlog \
  port-held-change-stream port-rate-eight-eight port-held-far port-pdu-lengths port-faults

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
	$(call stamp,$(DESIGN_JSON) $(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC),CARRIERS=$(CARRIERS) $(SYNTH_RUN))

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	$(SYNTH_RUN) || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@cat $(BUILD)/synth_summary.txt

# LAYOUT
# Each stage reads the database of the one before and writes its own.
# Warnings that the constraints name something the design lacks.
UNMATCHED := \[WARNING STA-0(363|366|471)\]|\[WARNING STA-[0-9]+\] [a-z]+ '.*' not found

# $(call layout_stage,STAGE): run flow/STAGE.tcl and refuse its log if the
# constraints named anything that is not there.
define layout_stage
$(call PNR_RUN,$(1)) || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
@if grep -E "$(UNMATCHED)" $(BUILD)/logs/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

ifeq ($(ECO),)
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.checked
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
final: $(BUILD)/6_final.def

$(BUILD)/2_floorplan.sha256: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tsv $(FLOW_COMMON) $(FUNC_SDC),$(strip THREADS=$(THREADS) $(FLOW_ENV)))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha256
	$(call layout_stage,floorplan)

$(BUILD)/3_pdn.sha256: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),THREADS=$(THREADS))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256
	$(call layout_stage,pdn)

$(BUILD)/4_place.sha256: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(BUILD)/3_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tsv $(FLOW_COMMON) $(FUNC_SDC),THREADS=$(THREADS))

$(BUILD)/4_place.odb $(BUILD)/4_place.def $(BUILD)/4_place.v &: $(BUILD)/4_place.sha256
	$(call layout_stage,place)

# Supplies, macros and legality of the placed design.
$(BUILD)/4_place.checked: $(BUILD)/4_place.odb scripts/check_placed.tcl
	$(call PNR_SCRIPT,scripts/check_placed.tcl,$(BUILD)/logs/check_placed.log) || { cat $(BUILD)/logs/check_placed.log; exit 1; }
	@touch $@

# The clock tree and route stages read the level's settings, so they are part of their stamps.
$(BUILD)/5_cts.sha256: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.odb flow/cts.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),$(strip THREADS=$(THREADS) $(FLOW_ENV)))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha256
	$(call layout_stage,cts)

$(BUILD)/6_route.sha256: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.odb flow/route.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),$(strip THREADS=$(THREADS) $(FLOW_ENV)))

$(BUILD)/6_route.odb $(BUILD)/6_route.spef $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef &: $(BUILD)/6_route.sha256
	$(call layout_stage,route)

else
include eco/$(ECO)/eco.mk

# The resynthesized netlist of the patched RTL is what sign-off proves the
# layout against.
route: $(BUILD)/6_route.odb
final: $(BUILD)/6_final.def $(BUILD)/synth.v

ifeq ($(ECO_KIND),metal)
# METAL-ONLY ECO ON THE FROZEN LAYOUT
final: $(BUILD)/6_final.gds $(BUILD)/6_final.odb

# flow/eco_spares.tcl connects spare cells of the release's final layout and
# routes only the nets that change, with every other wire held. Their wiring
# is then put into the release's DEF, whose other lines stay, and
# flow/eco_final.tcl writes the database, netlist and parasitics from it.
$(BUILD)/start.def: $(BASE_BUILD)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/eco.sha256: $(BUILD)/start.def FORCE
	$(call stamp,$(BUILD)/start.def $(ECO_SPARE_PATCH) flow/eco_spares.tcl $(FLOW_COMMON),THREADS=$(THREADS) $(ECO_REGISTERS) $(ECO_HELD_RULE))

$(BUILD)/eco_connected.def $(BUILD)/eco_routed.def $(BUILD)/eco_touched.txt $(BUILD)/eco_used.txt &: $(BUILD)/eco.sha256
	ECO_PREFIX=$(ECO)_ ECO_SPARE_PATCH=$(ECO_SPARE_PATCH) ECO_REGISTERS=$(ECO_REGISTERS) ECO_HELD_RULE=$(ECO_HELD_RULE) \
	  $(call layout_stage,eco_spares)
	@grep -E '^(moved loads|router violations)' $(BUILD)/logs/eco_spares.log

$(BUILD)/6_final.def: $(BUILD)/eco_routed.def scripts/def_splice_nets.py scripts/def_order_paths.py
	python3 scripts/def_splice_nets.py $(BUILD)/eco_connected.def $(BUILD)/eco_routed.def $(BUILD)/eco_touched.txt $@ \
	  --drop-rule $(ECO_HELD_RULE)
	python3 scripts/def_order_paths.py $@ $@

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/def_to_gds.py
	$(call GDS_RUN,$(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(BUILD)/logs/gds.log) || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

$(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_route.spef $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef &: \
  $(BUILD)/6_final.def flow/eco_final.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)
	ECO_PREFIX=$(ECO)_ $(call layout_stage,eco_final)
	@cat $(BUILD)/reports/eco.rpt

# The routed checks of the release read the route stage's database and
# netlist, which are the final ones here.
$(BUILD)/6_route.odb: $(BUILD)/6_final.odb
	cp $< $@

$(BUILD)/6_route.v: $(BUILD)/6_final.v
	cp $< $@

$(BUILD)/patch.v: $(ECO_PATCH_RTL) $(ECO_PATCH_SDC)
	@mkdir -p $(BUILD)/logs
	$(PATCH_SYNTH_RUN) || { tail -20 $(BUILD)/logs/patch_synth.log; exit 1; }

patch-synth: $(BUILD)/patch.v
	@grep -o 'sg13g2_[a-z0-9_]*' $< | sort | uniq -c

# The spare-cell patch against every register value, before it is laid out,
# and the faulty patches of tests/cases/eco_patch, each of which must fail
# with its line (tests/cases/eco_patch/make_cases.py writes them).
eco-patch-check: $(ECO_SPARE_PATCH) flow/spares.tsv scripts/eco_patch_check.py
	python3 scripts/eco_patch_check.py $(ECO_SPARE_PATCH) flow/spares.tsv --limit $(ECO_LIMIT) --bits $(ECO_BITS)
	@status=0; while IFS='	' read -r case expected; do \
	  case "$$case" in '#'*|'') continue ;; esac; \
	  out=$$(python3 scripts/eco_patch_check.py tests/cases/eco_patch/$$case flow/spares.tsv --limit $(ECO_LIMIT) --bits $(ECO_BITS)); rc=$$?; \
	  if [ $$rc -eq 1 ] && echo "$$out" | grep -q "$$expected"; then echo "case $$case: fails as it must ($$expected)"; \
	  else echo "case $$case: exit $$rc, expected a failure with \"$$expected\""; status=1; fi; \
	done < tests/cases/eco_patch/expected.tsv; exit $$status

else
# ECO ON THE FROZEN LAYOUT
# The patch is synthesized alone and bound to the registers of the frozen
# netlist, the slot masks of 1.0 are found in its final netlist, and
# flow/eco.tcl places, routes and repairs the patch on a copy of its final
# database. The final stage is the same as the frozen design's.
$(BUILD)/patch.sha256: FORCE
	$(call stamp,$(ECO_PATCH_RTL) $(ECO_PATCH_SDC),$(PATCH_SYNTH_RUN))

$(BUILD)/patch.v: $(BUILD)/patch.sha256
	$(PATCH_SYNTH_RUN) || { tail -20 $(BUILD)/logs/patch_synth.log; exit 1; }

$(BUILD)/eco_patch.tcl: $(BUILD)/patch.v $(ECO_BIND) $(BASE_BUILD)/synth.v scripts/eco_bind.py
	python3 scripts/eco_bind.py $(BUILD)/patch.v $(ECO_BIND) $(BASE_BUILD)/synth.v $@.new --prefix $(ECO)_ && mv $@.new $@

# Cell functions from the slow library, pin directions from the layout views.
ECO_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

$(BUILD)/eco_points.tsv: $(BASE_BUILD)/6_final.v $(ECO_POINTS) scripts/eco_points.py scripts/eco_cones.py
	python3 scripts/eco_points.py $(BASE_BUILD)/6_final.v $(ECO_POINTS) $(CELL_LIB) $(ECO_LEFS) --output $@.new && mv $@.new $@

$(BUILD)/start.odb $(BUILD)/start.def &: $(BASE_BUILD)/6_final.odb $(BASE_BUILD)/6_final.def
	cp $(BASE_BUILD)/6_final.odb $(BUILD)/start.odb
	cp $(BASE_BUILD)/6_final.def $(BUILD)/start.def

$(BUILD)/6_route.sha256: $(BUILD)/start.odb $(BUILD)/eco_patch.tcl $(BUILD)/eco_points.tsv FORCE
	$(call stamp,$(BUILD)/start.odb $(BUILD)/eco_patch.tcl $(BUILD)/eco_points.tsv flow/eco.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

$(BUILD)/6_route.odb $(BUILD)/6_route.v $(BUILD)/6_route.spef $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef &: $(BUILD)/6_route.sha256
	ECO_PREFIX=$(ECO)_ $(call layout_stage,eco)
	@cat $(BUILD)/reports/eco.rpt
endif
endif

ifneq ($(ECO_KIND),metal)
$(BUILD)/6_final.sha256: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.odb flow/final.tcl flow/reports.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC),THREADS=$(THREADS))

# The database reader that sign-off's extraction uses joins a routing path
# only where it starts, and read a spare's tie net as open where the router
# had written a branch ahead of the path that it starts on. The paths of
# each net are put in an order that the reader follows; the metal is the
# same. That order still left one spare tie net of a 32-carrier trial apart
# (a Metal3 branch from a point where two Metal2 wires, a stacked via pair
# and a Metal2 continuation met), so the final DEF is then read back and
# extracted as sign-off does, and a net whose pins the extraction leaves
# apart is written in another order of its paths that joins them.
$(BUILD)/6_final.def $(BUILD)/6_final.gds &: $(BUILD)/6_final.sha256 scripts/def_to_gds.py scripts/def_order_paths.py \
  scripts/def_join_check.py flow/def_extract.tcl
	$(call layout_stage,final)
	python3 scripts/def_order_paths.py $(BUILD)/6_final.def $(BUILD)/6_final.def
	$(call JOIN_CHECK,$(BUILD)/6_final.def)
	$(call GDS_RUN,$(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(BUILD)/logs/gds.log) || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
endif

# Pictures of the placed design (cell density) and the routed one (signal
# wires, and the register clock gates), and at an ECO the routed one with
# the patch cells marked.
ifeq ($(ECO),)
picture: $(BUILD)/layout.png $(BUILD)/layout_routed.png $(BUILD)/layout_gates.png $(BUILD)/layout_spares.png

# The spare islands marked over the routed layout.
$(BUILD)/layout_spares.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_HIGHLIGHT='spare_i*' \
	  $(call PICTURE_RUN,$(BUILD)/6_final.def,$@,$(BUILD)/logs/picture_spares.log) || { tail -20 $(BUILD)/logs/picture_spares.log; exit 1; }

# The register clock gates marked over the routed layout.
$(BUILD)/layout_gates.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_HIGHLIGHT='*.g_slot*.payload_gate.gate_cell *.g_slice*.state_gate.gate_cell *.ahead_gate.gate_cell *.g_entry*.entry_gate.gate_cell' \
	  $(call PICTURE_RUN,$(BUILD)/6_final.def,$@,$(BUILD)/logs/picture_gates.log) || { tail -20 $(BUILD)/logs/picture_gates.log; exit 1; }
else
picture: $(BUILD)/layout_routed.png $(BUILD)/layout_patch.png $(if $(filter metal,$(ECO_KIND)),$(BUILD)/layout_patch_region.png)

# The region of a metal-only change, 30 um around its used spares, with the
# spares and the nets routed again marked.
$(BUILD)/layout_patch_region.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_HIGHLIGHT="$$(cat $(BUILD)/eco_used.txt)" PICTURE_NETS="$$(cat $(BUILD)/eco_touched.txt)" PICTURE_MARGIN=30 \
	  $(call PICTURE_RUN,$(BUILD)/6_final.def,$@,$(BUILD)/logs/picture_patch_region.log) || { tail -20 $(BUILD)/logs/picture_patch_region.log; exit 1; }

# The patch's cells: the used spares of a metal-only change, else the
# cells named after the ECO.
$(BUILD)/layout_patch.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_HIGHLIGHT="$(if $(filter metal,$(ECO_KIND)),$$(cat $(BUILD)/eco_used.txt),$(ECO)_*)" \
	  $(call PICTURE_RUN,$(BUILD)/6_final.def,$@,$(BUILD)/logs/picture_patch.log) || { tail -20 $(BUILD)/logs/picture_patch.log; exit 1; }
endif

$(BUILD)/layout.png: $(BUILD)/4_place.def flow/picture.tcl
	$(call PICTURE_RUN,$(BUILD)/4_place.def,$@,$(BUILD)/logs/picture.log) || { tail -20 $(BUILD)/logs/picture.log; exit 1; }

$(BUILD)/layout_routed.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_ROUTED=1 $(call PICTURE_RUN,$(BUILD)/6_final.def,$@,$(BUILD)/logs/picture_routed.log) || { tail -20 $(BUILD)/logs/picture_routed.log; exit 1; }

# CHECKS
# The floorplan and scan targets, held against the placed design, or at an
# ECO against its final layout.
CHECK_DEF := $(if $(ECO),$(BUILD)/6_final.def,$(BUILD)/4_place.def)

check: $(CHECK_DEF)
	PLACED_DEF=$(CHECK_DEF) $(call PNR_SCRIPT,scripts/check_floorplan.tcl,$(BUILD)/logs/check_floorplan.log) || { cat $(BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E '^(ok|FAIL) ' $(BUILD)/logs/check_floorplan.log

# Constraints and taps on the placed design, in both modes.
early: $(BUILD)/4_place.def $(LEVEL_SOURCES)
	signoff run $(CONFIG) --early $(BUILD)/4_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

# An ECO's level from its final DEF, which CI builds on the release's final
# layout. Its synthesized netlist has no scan chains yet, and there the
# check finds the scan ports' exceptions matching no path.
early-final: final $(LEVEL_SOURCES)
	signoff run $(CONFIG) $(SIGNOFF_VARS) --early $(BUILD)/6_final.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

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
# An ECO's netlist is the one that its routing stage writes.
CHAIN_NETLIST := $(if $(ECO),$(BUILD)/6_route.v,$(BUILD)/4_place.v)
CHAIN := $(BUILD)/equiv_chain
CHAIN_REPORTS := $(foreach unit,$(EQUIV_UNITS),$(CHAIN)/$(unit)/report.json) $(CHAIN)/placed/report.json

equiv-chain: $(CHAIN_REPORTS)

$(CHAIN).sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(EQUIV_SCRIPT) $(EQUIV_UNIT_SCRIPT),$(EQUIV_UNITS) CARRIERS=$(CARRIERS) $(call SYNTH_UNITS_RUN,DIR) $(EQUIV_RUN) $(EQUIV_THREADS) $(EQUIV_UNIT_BUDGET))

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

$(CHAIN)/placed/report.json: $(CHAIN)/synth.v $(CHAIN_NETLIST)
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call EQUIV_JOB,$(@D),netlist,$(CHAIN)/synth.v,$(CHAIN_NETLIST),-)
	$(call EQUIV_RUN,$(@D)) || { tail -8 $(@D)/run.log; rm -f $@; exit 1; }
	@$(call EQUIV_VERDICT,$(@D))

# CLOCK GATING AGAINST RELEASE 1.1
# The gated unit FIFO against the ungated one of release 1.1, whose RTL is
# taken from its commit into the build folder. The scoreboard was proven the
# same way up to commit aefa6cc; its function has changed since (the release
# rules and the order of configuration writes), so make gating-checks alone
# holds its gates. Each unit is proven both ways, with scan_en held low: the
# netlist of the gated RTL against 1.1's RTL (gated/), and the netlist of
# 1.1's against the gated RTL (ungated/). GATING_RTL is the folder of the
# gated RTL.
RELEASE_1.1_RTL := a76fbcd
GATING_RTL ?= rtl
EQUIV_GATING := $(BUILD)/equiv_gating
GATING_RELEASE := $(EQUIV_GATING)/rtl_$(RELEASE_1.1_RTL)
GATING_UNITS := unit_fifo
GATING_FILES_scoreboard := gd_clock_gate.sv gd_sb_test.sv gd_sb_carrier.sv gd_scoreboard.sv
GATING_FILES_unit_fifo := gd_clock_gate.sv gd_sync2.sv gd_unit_fifo.sv
GATING_CLOCKS_scoreboard := clk
GATING_CLOCKS_unit_fifo := wr_clk rd_clk
GATING_RESETS_scoreboard := rst_n
GATING_RESETS_unit_fifo := wr_rst_n rd_rst_n
GATING_STAMPS := $(GATING_UNITS:%=$(EQUIV_GATING)/%.sha256)
GATING_GATED := $(GATING_UNITS:%=$(EQUIV_GATING)/%/gated/report.json)
GATING_UNGATED := $(GATING_UNITS:%=$(EQUIV_GATING)/%/ungated/report.json)
GATING_RELEASE_FILES := $(addprefix $(GATING_RELEASE)/,$(sort $(foreach unit,$(GATING_UNITS),$(GATING_FILES_$(unit)))))

# $(call gating_sources,UNIT,FOLDER) lists the unit's RTL in FOLDER and its wrapper.
gating_sources = $(addprefix $(2)/,$(GATING_FILES_$(1))) tests/cases/gating_$(1).sv

# $(call GATING_PROOF,UNIT,REFERENCE FOLDER,NETLIST FOLDER) proves, in $(@D),
# the netlist of the unit from one folder against its reference from the other.
define GATING_PROOF
@rm -rf $(@D) && mkdir -p $(@D)/in
$(call GATING_REF_RUN,$(@D),gating_$(1),$(call gating_sources,$(1),$(2))) || { tail -20 $(@D)/ref.log; exit 1; }
$(call GATING_SYNTH_RUN,$(@D),gating_$(1),$(call gating_sources,$(1),$(3))) || { tail -20 $(@D)/synth.log; exit 1; }
$(call GATING_JOB,$(@D),gating_$(1),$(GATING_CLOCKS_$(1)),$(GATING_RESETS_$(1)))
$(call EQUIV_RUN,$(@D)) || { tail -8 $(@D)/run.log; rm -f $@; exit 1; }
endef

equiv-gating: $(GATING_GATED) $(GATING_UNGATED)
	@$(foreach report,$^,echo "$(patsubst $(EQUIV_GATING)/%/report.json,%,$(report)): $$($(call EQUIV_VERDICT,$(dir $(report))))";)

$(GATING_RELEASE_FILES): $(GATING_RELEASE)/%.sv:
	@mkdir -p $(@D)
	git show $(RELEASE_1.1_RTL):rtl/$*.sv > $@

$(GATING_STAMPS): $(EQUIV_GATING)/%.sha256: $(GATING_RELEASE_FILES) FORCE
	$(call stamp,$(call gating_sources,$*,$(GATING_RTL)) $(call gating_sources,$*,$(GATING_RELEASE)) $(GATING_JOB_SCRIPT),$(RELEASE_1.1_RTL) $(GATING_CLOCKS_$*) $(GATING_RESETS_$*) $(call GATING_REF_RUN,DIR,TOP,) $(call GATING_SYNTH_RUN,DIR,TOP,) $(EQUIV_RUN) $(EQUIV_BUDGET))

$(GATING_GATED): $(EQUIV_GATING)/%/gated/report.json: $(EQUIV_GATING)/%.sha256
	$(call GATING_PROOF,$*,$(GATING_RELEASE),$(GATING_RTL))

$(GATING_UNGATED): $(EQUIV_GATING)/%/ungated/report.json: $(EQUIV_GATING)/%.sha256
	$(call GATING_PROOF,$*,$(GATING_RTL),$(GATING_RELEASE))

# OWN SIMULATIONS
# Chains flushed on the placed netlist, egress controls known after reset, the
# head-of-window latency, rx path resets against traffic, the smallest frames
# at full rate, and the gap timeout at its limit and above it.
scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT_RUN)

reset-x:
	$(RESET_X_RUN)

reset-x-synth: $(BUILD)/synth.v
	$(RESET_X_SYNTH_RUN)

head-latency:
	$(HEAD_LATENCY_RUN)

# The head-of-window latency of a PDU whose first fragment has fewer than 8
# data-field bytes, which fills its first egress word from later slots; a
# listed miss where that takes more than the next slot (signoff/pending).
head-latency-short:
	$(HEAD_LATENCY_SHORT_RUN)

# One-slot PDUs of 1 to 61 bytes, also timed from the rx eop word.
head-latency-eop:
	$(HEAD_LATENCY_EOP_RUN)

# Every path reset case runs, and any failure fails the target.
path-reset:
	@status=0; \
	for case in $(PATH_RESET_CASES); do \
	  ($(call PATH_RESET_RUN,$$case)) || { echo "failed: path-reset $$case"; status=1; }; \
	done; \
	exit $$status

full-rate:
	$(FULL_RATE_RUN)

full-rate-skip:
	$(FULL_RATE_SKIP_RUN)

full-rate-skip-spread:
	$(FULL_RATE_SKIP_SPREAD_RUN)

full-rate-skip-limit:
	$(FULL_RATE_SKIP_LIMIT_RUN)

full-rate-skip-held:
	$(FULL_RATE_SKIP_HELD_RUN)

full-rate-skip-backpressure:
	$(FULL_RATE_SKIP_BACKPRESSURE_RUN)

# Every carrier of a configuration at full rate with two-fragment PDUs,
# and again after a skip.
full-rate-all-carriers:
	$(FULL_RATE_ALL_CARRIERS_RUN)

# A PDU one fragment over WINDOW/2 behind a held fragment of another
# carrier, and the skew between the paths that the window absorbs, at a
# configuration whose tests have these cases.
full-rate-long-pdu:
	$(FULL_RATE_LONG_PDU_RUN)

full-rate-skew:
	$(FULL_RATE_SKEW_RUN)

# Two-fragment PDUs of two-word frames (design review V2).
full-rate-two-word:
	$(FULL_RATE_TWO_WORD_RUN)

# Cases at the ports, one target each, and all of them in port-faults, which
# fails when any fails.
PORT_FAULT_TARGETS := port-rate-first-slot port-enable-write port-rate-short-slots port-held-resync port-long-pdu \
  port-window-pdus port-streamed-backlog port-held-change-stream port-rate-eight-eight port-held-far port-pdu-lengths

port-rate-first-slot:
	$(PORT_RATE_FIRST_SLOT_RUN)

port-enable-write:
	$(PORT_ENABLE_WRITE_RUN)

port-rate-short-slots:
	$(PORT_RATE_SHORT_SLOTS_RUN)

port-held-resync:
	$(PORT_HELD_RESYNC_RUN)

port-long-pdu:
	$(PORT_LONG_PDU_RUN)

port-window-pdus:
	$(PORT_WINDOW_PDUS_RUN)

port-streamed-backlog:
	$(PORT_STREAMED_BACKLOG_RUN)

port-held-change-stream:
	$(PORT_HELD_CHANGE_STREAM_RUN)

port-rate-eight-eight:
	$(PORT_RATE_EIGHT_EIGHT_RUN)

port-held-far:
	$(PORT_HELD_FAR_RUN)

port-pdu-lengths:
	$(PORT_PDU_LENGTHS_RUN)

port-faults:
	@status=0; \
	for step in $(PORT_FAULT_TARGETS); do \
	  $(MAKE) --no-print-directory $$step || { echo "failed: $$step"; status=1; }; \
	done; \
	exit $$status

# The gap-skip runs of an ECO's patched tests: one carrier and the spread at
# the reset timeout, one carrier at the timeout's limit and above it.
full-rate-gap-skip:
	@status=0; \
	for step in full-rate-skip full-rate-skip-spread full-rate-skip-limit full-rate-skip-held; do \
	  $(MAKE) --no-print-directory $$step || { echo "failed: $$step"; status=1; }; \
	done; \
	exit $$status

# CLOCK GATING CHECKS
# Every run of the sign-off bench, on the RTL with the checks of
# tests/gating_checks.sv bound into the scoreboard carriers and unit FIFOs,
# four runs at a time. Sign-off refuses binds in its bench, so they run here.
BENCH_PLUSARGS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) 2> /dev/null)
GATING_TESTS := $(patsubst +test=%,%,$(BENCH_PLUSARGS))
GATING_JOBS ?= 4
GATING_SUMMARY_LINES := 6

gating-checks:
	@test -n "$(GATING_TESTS)" || { echo "gating-checks: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@test -z "$(filter-out +test=%,$(BENCH_PLUSARGS))" || { echo "gating-checks: runs other than +test=NAME: $(filter-out +test=%,$(BENCH_PLUSARGS))"; exit 1; }
	@mkdir -p $(GATING_DIR) && rm -f $(GATING_DIR)/*.log $(GATING_DIR)/*.passed
	@$(MAKE) --no-print-directory -k -j $(GATING_JOBS) -O $(GATING_TESTS:%=$(GATING_DIR)/%.passed); \
	failed=""; for run in $(GATING_TESTS); do test -f $(GATING_DIR)/$$run.passed || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "GATING FAIL in$$failed"; exit 1; fi; \
	echo "GATING PASS $(words $(GATING_TESTS)) bench runs"

$(GATING_DIR)/%.passed:
	@$(call GATING_CHECK,+test=$*,$(GATING_DIR)/$*.log,BENCH PASS,$(GATING_SUMMARY_LINES)) && touch $@

# RESET DOMAINS
# No flop or clock gate of the netlist may take data from a flop that an
# asynchronous reset clears while it is not cleared itself. Synchronizer
# first stages are left out, and scan_mode and scan_en are held low.
RESET_NETLIST ?= $(BUILD)/synth.v
RESET_LIB := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

reset-domains: $(RESET_NETLIST)
	python3 scripts/reset_domains.py $(RESET_NETLIST) --liberty $(RESET_LIB)

own: scan-shift reset-x reset-x-synth head-latency head-latency-eop full-rate full-rate-skip-limit full-rate-skip-held \
  full-rate-skip-backpressure full-rate-two-word port-faults $(ECO_OWN) $(VARIANT_OWN) gating-checks reset-domains path-reset

# REGISTER LOADS
# How often each register group takes a new value over the power window of
# the workload run, with the registers and their clocks from the netlist.
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2> /dev/null)
LOADS_NETLIST ?= $(BUILD)/synth.v

register-loads: $(LOADS_NETLIST)
	@mkdir -p $(LOADS_DIR)
	$(REGISTER_LOADS_RUN) || { tail -15 $(LOADS_DIR)/bench.log; exit 1; }
	@grep -q '^BENCH PASS' $(LOADS_DIR)/bench.log || { echo "$(LOADS_DIR)/bench.log: no pass line"; exit 1; }
	python3 scripts/register_loads.py --netlist $(LOADS_NETLIST) --vcd $(LOADS_DIR)/registers.vcd \
	  --log $(LOADS_DIR)/bench.log --from-ns 0 --to-ns power_end_ns > $(LOADS_DIR)/register_loads.rst \
	  || { tail -5 $(LOADS_DIR)/register_loads.rst; exit 1; }
	@cat $(LOADS_DIR)/register_loads.rst

# UNIT BENCHES
# The ingress and release benches run at the top's carrier count. The
# mover bench fixes 32 carriers and the field widths that go with them, so it
# runs as written. The scoreboard bench runs at 32 carriers and at the top's.
UNIT_CARRIERS := $(or $(CARRIERS),16)
UNIT_DIR := $(SIM_DIR)/unit

unit:
	@mkdir -p $(UNIT_DIR); status=0; \
	($(call UNIT_CHECK,gd_ingress_tb,$(TESTS)/unit/gd_ingress_tb.f,$(UNIT_DIR)/gd_ingress.log,UNIT PASS gd_ingress_tb,CARRIERS=$(UNIT_CARRIERS))) || status=1; \
	($(call UNIT_CHECK,gd_scoreboard_tb,$(TESTS)/unit/gd_scoreboard_tb.f,$(UNIT_DIR)/gd_scoreboard.log,PASS gd_scoreboard_tb,)) || status=1; \
	($(call UNIT_CHECK,gd_scoreboard_tb,$(TESTS)/unit/gd_scoreboard_tb.f,$(UNIT_DIR)/gd_scoreboard_$(UNIT_CARRIERS).log,PASS gd_scoreboard_tb,CARRIERS=$(UNIT_CARRIERS))) || status=1; \
	($(call UNIT_CHECK,mover_banks_tb,$(TESTS)/unit/mover_banks.f,$(UNIT_DIR)/mover_banks.log,PASS$$,)) || status=1; \
	($(call UNIT_CHECK,gd_release_tb,$(TESTS)/unit/gd_release_tb.f,$(UNIT_DIR)/gd_release.log,PASS: [0-9],CARRIERS=$(UNIT_CARRIERS))) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, LEF, slow and fast Liberty, netlist, SPEF, the constraints of both
# modes and the hold-buffer report, gathered in one folder. The folder is
# emptied first, so that a view left from an earlier run can't pass the list.
VIEWS := $(BUILD)/views
VIEW_FIGURES := $(BUILD)/view_figures
# The corners of the timing views. A configuration adds typical, timed on
# the nominal extraction, whose arrivals the hand-off SDC then carries too.
VIEW_CORNERS ?= slow fast
TYPICAL_VIEW := $(filter typical,$(VIEW_CORNERS))
TYPICAL_ARRIVALS_func := $(if $(TYPICAL_VIEW),$(VIEW_FIGURES)/arrival_func_typical.txt)
TYPICAL_ARRIVALS_shift := $(if $(TYPICAL_VIEW),$(VIEW_FIGURES)/arrival_shift_typical.txt)
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib) $(DESIGN).v \
  $(if $(TYPICAL_VIEW),$(DESIGN)_typical.spef) \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc hold_buffers.rpt

views: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef hold-buffers
	rm -rf $(VIEWS) $(VIEW_FIGURES)
	$(call VIEWS_RUN,slow)
	$(if $(TYPICAL_VIEW),$(call VIEWS_RUN,typical))
	$(call VIEWS_RUN,fast)
	$(call VIEW_ARRIVALS_RUN,func,slow)
	$(if $(TYPICAL_VIEW),$(call VIEW_ARRIVALS_RUN,func,typical))
	$(call VIEW_ARRIVALS_RUN,func,fast)
	$(call VIEW_ARRIVALS_RUN,shift,slow)
	$(if $(TYPICAL_VIEW),$(call VIEW_ARRIVALS_RUN,shift,typical))
	$(call VIEW_ARRIVALS_RUN,shift,fast)
	tclsh scripts/standalone_sdc.tcl $(FUNC_SDC) $(VIEW_FIGURES)/arrival_func_slow.txt \
	  $(VIEW_FIGURES)/arrival_func_fast.txt $(VIEWS)/$(DESIGN)_func.sdc $(TYPICAL_ARRIVALS_func)
	tclsh scripts/standalone_sdc.tcl $(SHIFT_SDC) $(VIEW_FIGURES)/arrival_shift_slow.txt \
	  $(VIEW_FIGURES)/arrival_shift_fast.txt $(VIEWS)/$(DESIGN)_shift.sdc $(TYPICAL_ARRIVALS_shift)
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_route_max.spef $(VIEWS)/$(DESIGN)_slow.spef
	cp $(BUILD)/6_route_min.spef $(VIEWS)/$(DESIGN)_fast.spef
	$(if $(TYPICAL_VIEW),cp $(BUILD)/6_route.spef $(VIEWS)/$(DESIGN)_typical.spef)
	cp $(BUILD)/reports/hold_buffers.rpt $(VIEWS)/
	@$(MAKE) --no-print-directory views-list

# HAND-OFF UNDER THE LEVEL'S NAME
# A configuration hands its views over under its own cell name
# (gse_dedup_c32), so that a chip library can hold it beside the 16-carrier
# block. Each renamed view must read back as the checked one with the old
# name put in again; the faulty folders of tests/cases/rename_views must
# fail that.
HANDOFF := $(BUILD)/handoff

handoff: views
	$(or $(PYTHON_EXE),python3) scripts/rename_views.py $(VIEWS) $(HANDOFF) $(DESIGN) $(LEVEL)

rename-views-cases:
	bash tests/cases/rename_views/run.sh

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
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  $(call PORT_SLACKS_RUN,$$corner,sdc/$(DESIGN)_$$mode.sdc,$(VIEW_FIGURES)/slacks_project_$${mode}_$$corner.txt,) && \
	  $(call PORT_SLACKS_RUN,$$corner,$(VIEWS)/$(DESIGN)_$$mode.sdc,$(VIEW_FIGURES)/slacks_handoff_$${mode}_$$corner.txt,) && \
	  python3 scripts/compare_slacks.py $(VIEW_FIGURES)/slacks_project_$${mode}_$$corner.txt \
	    $(VIEW_FIGURES)/slacks_handoff_$${mode}_$$corner.txt --label "sdc $$mode $$corner" \
	    --above $(SDC_SLACK_TOLERANCE) --below $(SDC_SLACK_TOLERANCE) \
	    --below-from $(VIEW_FIGURES)/arrival_$${mode}_$$corner.txt || status=1; \
	done; done; \
	for corner in $(VIEW_CORNERS); do \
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
# Total power that the drop is computed at: sign-off's, typical corner,
# workload, at 133.3 MHz on the layout of release 2.3 (55.8 mW in the whole
# run at c4631c4, record 019; a configuration sets its own).
IR_POWER_MW ?= 55.8
# Power of each instance, from the level's whole sign-off run.
IR_INSTANCE_POWER ?= build/signoff/$(notdir $(BUILD))/power/instances.tsv

ir-crossings: $(BUILD)/6_final.def
	$(IR_CROSSINGS_RUN)

# The same crossings as sign-off's feed points.
ir-sources: ir-crossings
	{ echo '# Generated by make ir-sources from the TopMetal1 straps of the final database'; \
	  echo '# and the hub straps of the Makefile. Do not edit.'; \
	  cat $(BUILD)/ir_crossings/sources.toml; } > signoff/$(LEVEL).sources.toml

routed-checks: hold-typical hold-buffers clock-tree ir-crossings

# SPARE CELLS
# The islands of spare cells on the final layout: count and mix as planned,
# every input tied within its island, no output loaded, and every logic
# cell within the reach of each spare type. The lattice follows the logic,
# so its island count is that of the layout of the release (192 in 2.1).
SPARE_ISLANDS ?= 186
SPARE_REACH := 150
SPARE_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
SPARE_DEF ?= $(BUILD)/6_final.def
# SPARE_FLAGS=--allow-used after a metal-only change that uses spares.
SPARE_FLAGS ?=

spare-reach: $(SPARE_DEF)
	python3 scripts/spare_reach.py --def $(SPARE_DEF) $(SPARE_LEFS:%=--lef %) \
	  --mix flow/spares.tsv --islands $(SPARE_ISLANDS) --reach $(SPARE_REACH) $(SPARE_FLAGS) \
	  --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib --table $(BUILD)/spare_islands.tsv

spare-reach-cases:
	bash tests/cases/spare_reach/run.sh

# Cases of the final DEF's join check: a joined net, the spare tie net that
# sign-off read as open, the same net cut, and a DEF without nets.
def-join-cases:
	bash tests/cases/def_join/run.sh "$(READBACK_RUN)"

# RESET IMMUNITY
# Glitch depths on RESET_B and SCE that the scan flops ride out, from
# transient simulation of the kit's transistor netlists at three corners.
# The specification takes its noise limit from the lowest of them.
reset-immunity:
	python3 scripts/reset_immunity.py $(BASE_BUILD)/reset_immunity --pdk-root $(PDK_ROOT) --jobs 8

# RESET NOISE
# Crosstalk glitch on the held reset and scan-enable nets. Every net that a
# source reaches through buffers, inverters and delay cells is a victim of
# that source, and each must carry the routing rule in the final DEF. The
# glitch is estimated from sign-off's extraction and from the flow's, which
# on the same layout finds up to ten times the coupling on long nets, and
# both must pass. NOISE_SOURCES=flow takes the flow's alone (CI).
NOISE_SOURCES ?= signoff flow
NOISE_SPEF_signoff := build/signoff/$(notdir $(BUILD))/parasitics/slow_1p08V_125C.spef build/signoff/$(notdir $(BUILD))/parasitics/fast_1p32V_m40C.spef
NOISE_SPEF_flow := $(BUILD)/6_route_max.spef $(BUILD)/6_route_min.spef
NOISE_LIMIT := 0.42
NOISE_RULE := held_spacing
NOISE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
# The fast view of the macros is characterized at -55 C, not at the cells'
# -40 C, and is the closest that the kit offers.
NOISE_LIBS_slow := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(NOISE_MACROS:%=$(KIT_LIBS)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
NOISE_LIBS_fast := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(NOISE_MACROS:%=$(KIT_LIBS)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)
# Held nets: the reset synchronizers' outputs and inner stages, the path
# reset requests from their ports through the gate with scan_mode to both
# synchronizers and out of them, and the test ports scan_en and scan_mode.
NOISE_SYNCS := rx_a_path_request_sync rx_b_path_request_sync abort_a_sync abort_b_sync
NOISE_ROOTS := core=pin:core_reset_sync.bypass_cell/X rx_a_block=pin:rx_a_block_reset_sync.bypass_cell/X \
  rx_b_block=pin:rx_b_block_reset_sync.bypass_cell/X rst_n=port:rst_n \
  rx_a_path=port:rx_a_rst_n rx_b_path=port:rx_b_rst_n scan_en=port:scan_en scan_mode=port:scan_mode \
  $(foreach sync,core_reset_sync rx_a_block_reset_sync rx_b_block_reset_sync,\
    $(sync)_first=pin:$(sync).first$$_DFF_PN0_/Q $(sync)_synced=pin:$(sync).synced$$_DFF_PN0_/Q) \
  $(foreach sync,$(NOISE_SYNCS),$(sync)_d=load:$(sync).first$$_DFF_PN0_/D \
    $(sync)_first=pin:$(sync).first$$_DFF_PN0_/Q $(sync)_q=pin:$(sync).q$$_DFF_PN0_/Q)
NOISE_LOW := scan_en scan_mode $(foreach sync,$(NOISE_SYNCS),$(sync)_d $(sync)_first $(sync)_q)
NOISE_RUN = python3 scripts/reset_noise.py --spef slow=$(word 1,$(NOISE_SPEF_$(1))) --spef fast=$(word 2,$(NOISE_SPEF_$(1))) \
  $(foreach corner,slow fast,$(NOISE_LIBS_$(corner):%=--liberty $(corner)=%)) \
  $(foreach root,$(NOISE_ROOTS),--root '$(root)') $(NOISE_LOW:%=--held %=low) --port-driver sg13g2_buf_4 \
  --limit $(NOISE_LIMIT) --def $(BUILD)/6_final.def --rule $(NOISE_RULE) --table $(BUILD)/noise/reset_noise_$(1).tsv

reset-noise-flow:
	$(MAKE) --no-print-directory reset-noise NOISE_SOURCES=flow

reset-noise:
	@mkdir -p $(BUILD)/noise
	@status=0; $(foreach source,$(NOISE_SOURCES),echo "reset-noise: $(source) extraction"; \
	  $(call NOISE_RUN,$(source)) > $(BUILD)/noise/reset_noise_$(source).txt; rc=$$?; \
	  cat $(BUILD)/noise/reset_noise_$(source).txt; test $$rc -eq 0 || status=1;) exit $$status

# FUNCTION
# The sources that the sign-off of main's level reads: the tree, with the
# bench patch of level/ (the runs of the GAP_TIMEOUT limit).
level-sources:
	@python3 scripts/eco_sources.py level $(BUILD)/src > /dev/null

bench: $(LEVEL_SOURCES)
	signoff run $(CONFIG) $(SIGNOFF_VARS) --only design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

# An ECO's models run from its patched copy.
model:
	$(MAKE) -C $(if $(ECO),$(ECO_SOURCES)/model BUILD=$(abspath $(BUILD))/model,model)

# CONTINUOUS INTEGRATION
# Each step is counted. The steps after placement need its database, so they
# count as failed without running when placement fails.
ci-signoff: $(LEVEL_SOURCES)
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_ci

# The steps named variant-* run at the configuration in CI_VARIANT: its
# bench with mutants and coverage, unit benches, the full-rate runs, its
# placement with the equivalence proofs, the early check and the floorplan
# check.
CI_VARIANT := c32
CI_STEPS := ci-signoff unit place equiv equiv-chain early check own final spare-reach spare-reach-cases def-join-cases reset-noise-flow \
  rename-views-cases \
  variant-ci-signoff variant-unit variant-full-rate variant-full-rate-skip-held variant-full-rate-skip-backpressure \
  variant-full-rate-all-carriers variant-full-rate-long-pdu variant-full-rate-skew variant-port-faults \
  variant-place variant-equiv variant-equiv-chain variant-early variant-check
ci:
	@passed=0; failed=0; placed=1; variant_placed=1; \
	for step in $(CI_STEPS); do \
	  if [ $$placed = 0 ] && [ $$step != own ] && [ $${step#variant-} = $$step ]; then \
	    echo "CI step $$step not run: no layout to build on"; failed=$$((failed + 1)); continue; \
	  fi; \
	  case $$step in variant-equiv|variant-equiv-chain|variant-early|variant-check) \
	    if [ $$variant_placed = 0 ]; then echo "CI step $$step not run: no layout to build on"; failed=$$((failed + 1)); continue; fi ;; \
	  esac; \
	  echo "CI step $$step"; \
	  if $(MAKE) --no-print-directory $$step $$(case $$step in variant-*) echo VARIANT=$(CI_VARIANT) ;; esac); then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "CI step $$step failed"; failed=$$((failed + 1)); \
	    case $$step in place) placed=0 ;; variant-place) variant_placed=0 ;; esac; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# The sign-off command comes first, then every own check, so that one miss
# does not hide the others. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# Main's level is built and judged first, then each configuration.
SIGNOFF_VARIANTS := c32

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) --no-print-directory variant-signoff-level VARIANT=$$variant || status=1; \
	done; \
	exit $$status

LEVEL_CHECKS ?= check own unit equiv-gating routed-checks views-check views-compare spare-reach spare-reach-cases def-join-cases reset-noise \
  head-latency-short
signoff-level: final views $(LEVEL_SOURCES)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory -k $(LEVEL_CHECKS) || status=1; \
	exit $$status

# ECO LEVELS
# make eco-TARGET ECO=NAME writes the patched sources of eco/NAME and runs
# TARGET at the ECO's level. make eco builds the release's layout and then
# the ECO's.
eco-%: FORCE
	@test -n "$(ECO)" || { echo "eco-$*: set ECO=NAME"; exit 1; }
	@python3 scripts/eco_sources.py eco/$(ECO) $(BUILD)/src > /dev/null
	@$(MAKE) --no-print-directory ECO=$(ECO) $*

eco:
	$(MAKE) --no-print-directory ECO= final
	$(MAKE) --no-print-directory eco-final

# CONFIGURATIONS
# make variant-TARGET VARIANT=NAME writes the sources of variant/NAME (main's
# RTL, its defines and its patched testbench) and runs TARGET at its level.
variant-%: FORCE
	@test -n "$(VARIANT)" || { echo "variant-$*: set VARIANT=NAME"; exit 1; }
	@python3 scripts/eco_sources.py variant/$(VARIANT) $(BUILD)/src $(VARIANT_DEFINES:%=--define %) > /dev/null
	@$(MAKE) --no-print-directory VARIANT=$(VARIANT) $*

# An ECO's test patches without its RTL patch, on the release's RTL: the runs
# that the ECO answers, which eco/NAME/eco.mk lists as ECO_ANSWERED. Each must
# fail there, so the target fails when one passes.
FROZEN_RTL_TESTS := $(BUILD)_frozen_rtl

eco-tests-on-frozen-rtl:
	@test -n "$(ECO)" || { echo "$@: set ECO=NAME"; exit 1; }
	python3 scripts/eco_sources.py eco/$(ECO) $(FROZEN_RTL_TESTS)/src --skip rtl.patch
	@passed=0; for step in $(ECO_ANSWERED); do \
	  if $(MAKE) --no-print-directory ECO=$(ECO) BUILD=$(FROZEN_RTL_TESTS) SIGNOFF_VARS="-D sources=$(FROZEN_RTL_TESTS)/src" $$step; then \
	    echo "passes on the release's RTL: $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "fails on the release's RTL, as it must: $$step"; \
	  fi; \
	done; \
	test $$passed -eq 0

# EARLIER RELEASES
# Each is rebuilt from its own commit in a folder of the build, by the make of
# that commit: 1.0 to its final layout and views, 1.1 (the ECO on 1.0's
# layout) to its final layout and views, 1.2 to its final layout and views.
# The final DEFs of 1.1 and 1.2 must be those of their recorded runs, byte
# for byte.
RELEASE_1.0 := 31485f9
RELEASE_1.1 := ce9d777
RELEASE_1.1_DEF_SHA256 := 173b0edc7229
RELEASE_1.2 := 2c552dc
RELEASE_1.2_DEF_SHA256 := e680eace8257
RELEASE_2.0 := 0259fd7
RELEASE_2.0_DEF_SHA256 := 7f234005f730
# 2.2 (the metal-only change eco/eco2 on 2.1's layout) and 3.0 (the
# configuration c32) from the last commit at which both are built.
RELEASE_2.2 := aefa6cc
RELEASE_2.2_DEF_SHA256 := cc28526d2071
RELEASE_3.0 := aefa6cc
RELEASE_3.0_DEF_SHA256 := 5ebbccb79ca5
RELEASES := build/releases

$(RELEASES)/%/src/Makefile:
	@rm -rf $(RELEASES)/$* && mkdir -p $(RELEASES)/$*/src
	git archive $(RELEASE_$*) | tar -x -C $(RELEASES)/$*/src

release-1.0: $(RELEASES)/1.0/src/Makefile
	$(MAKE) -C $(RELEASES)/1.0/src THREADS=8 final views

release-1.1: $(RELEASES)/1.1/src/Makefile
	$(MAKE) -C $(RELEASES)/1.1/src THREADS=8 eco eco1-views
	@sha256sum $(RELEASES)/1.1/src/build/gse_dedup_eco1/6_final.def | grep -q '^$(RELEASE_1.1_DEF_SHA256)' \
	  || { echo "release-1.1: final DEF is not that of the recorded run"; exit 1; }
	@echo "release-1.1: final DEF sha256 $$(sha256sum $(RELEASES)/1.1/src/build/gse_dedup_eco1/6_final.def | cut -c1-12)..., as recorded"

release-1.2: $(RELEASES)/1.2/src/Makefile
	$(MAKE) -C $(RELEASES)/1.2/src THREADS=8 final views
	@sha256sum $(RELEASES)/1.2/src/build/gse_dedup/6_final.def | grep -q '^$(RELEASE_1.2_DEF_SHA256)' \
	  || { echo "release-1.2: final DEF is not that of the recorded run"; exit 1; }
	@echo "release-1.2: final DEF sha256 $$(sha256sum $(RELEASES)/1.2/src/build/gse_dedup/6_final.def | cut -c1-12)..., as recorded"

release-2.0: $(RELEASES)/2.0/src/Makefile
	$(MAKE) -C $(RELEASES)/2.0/src THREADS=8 final views
	@sha256sum $(RELEASES)/2.0/src/build/gse_dedup/6_final.def | grep -q '^$(RELEASE_2.0_DEF_SHA256)' \
	  || { echo "release-2.0: final DEF is not that of the recorded run"; exit 1; }
	@echo "release-2.0: final DEF sha256 $$(sha256sum $(RELEASES)/2.0/src/build/gse_dedup/6_final.def | cut -c1-12)..., as recorded"

release-2.2: $(RELEASES)/2.2/src/Makefile
	$(MAKE) -C $(RELEASES)/2.2/src THREADS=8 final
	$(MAKE) -C $(RELEASES)/2.2/src THREADS=8 eco-final ECO=eco2
	$(MAKE) -C $(RELEASES)/2.2/src THREADS=8 eco-views ECO=eco2
	@sha256sum $(RELEASES)/2.2/src/build/gse_dedup_eco2/6_final.def | grep -q '^$(RELEASE_2.2_DEF_SHA256)' \
	  || { echo "release-2.2: final DEF is not that of the recorded run"; exit 1; }
	@echo "release-2.2: final DEF sha256 $$(sha256sum $(RELEASES)/2.2/src/build/gse_dedup_eco2/6_final.def | cut -c1-12)..., as recorded"

release-3.0: $(RELEASES)/3.0/src/Makefile
	$(MAKE) -C $(RELEASES)/3.0/src THREADS=8 variant-views VARIANT=c32
	@sha256sum $(RELEASES)/3.0/src/build/gse_dedup_c32/6_final.def | grep -q '^$(RELEASE_3.0_DEF_SHA256)' \
	  || { echo "release-3.0: final DEF is not that of the recorded run"; exit 1; }
	@echo "release-3.0: final DEF sha256 $$(sha256sum $(RELEASES)/3.0/src/build/gse_dedup_c32/6_final.def | cut -c1-12)..., as recorded"

# The signal pins of release 1.1's abstract, which the floorplan keeps.
pin-table: release-1.1
	python3 scripts/pin_table.py $(RELEASES)/1.1/src/build/gse_dedup_eco1/views/$(DESIGN).lef flow/pins.tsv

# The abstract and hand-off constraints against those of the release before:
# pins, outline and port budgets must be the same. At an ECO's level the
# release before is the frozen design.
REFERENCE_VIEWS ?= $(if $(ECO),$(BASE_BUILD)/views,$(RELEASES)/2.2/src/build/gse_dedup_eco2/views)
REFERENCE_BUILD ?= $(if $(ECO),,release-2.2)
COMPARE_FLAGS ?= $(if $(ECO),,--release)

# A new release, and an ECO, must also meet the hand-off constraints of the
# release before at every port, so that the chip needs no new budgets. Any
# arc that the views add or lose against the release before fails.
PREVIOUS_SLACKS := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_FIGURES)/slacks_previous_$(mode)_$(corner).txt))

# The views of main's level, which a configuration is held to.
base-views:
	$(MAKE) --no-print-directory VARIANT= ECO= BUILD=build/$(DESIGN) views

views-compare: views-list $(REFERENCE_BUILD)
	@test -d $(REFERENCE_VIEWS) || { echo "views-compare: no views at $(REFERENCE_VIEWS)"; exit 1; }
	@mkdir -p $(VIEW_FIGURES)
	@for mode in func shift; do for corner in slow fast; do \
	  $(call PORT_SLACKS_RUN,$$corner,$(REFERENCE_VIEWS)/$(DESIGN)_$$mode.sdc,$(VIEW_FIGURES)/slacks_previous_$${mode}_$$corner.txt,) || exit 1; \
	done; done
	python3 scripts/compare_views.py $(REFERENCE_VIEWS) $(VIEWS) $(DESIGN) \
	  $(COMPARE_FLAGS) --met $(PREVIOUS_SLACKS)

clean:
	rm -rf $(BUILD)

FORCE:
