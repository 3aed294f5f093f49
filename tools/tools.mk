# PROGRAMS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS ?= 6
EQUIV_THREADS ?= 6
EQUIV_BUDGET ?= 1500
EQUIV_UNIT_BUDGET ?= 300

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
# tools/synth.tcl takes its settings from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(if $(ECO)$(VARIANT),DESIGN_JSON=$(DESIGN_JSON) )BUILD=$(BUILD) CARRIERS=$(CARRIERS) SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/logs/synth.log 2>&1
# $(call SYNTH_UNITS_RUN,DIR,UNITS) writes DIR/synth.v with the modules UNITS
# kept apart, for the unit-by-unit equivalence proof.
SYNTH_UNITS_RUN = $(if $(ECO)$(VARIANT),DESIGN_JSON=$(DESIGN_JSON) )BUILD=$(1) CARRIERS=$(CARRIERS) SYNTH_THREADS=$(SYNTH_THREADS) KEEP_UNITS="$(2)" \
  $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1
# The patch module of an ECO, alone, against its own budgets.
PATCH_SYNTH_RUN = $(SYNTH) --top $(ECO_PATCH_TOP) --lib $(CELL_LIB) --lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --sdc $(ECO_PATCH_SDC) --same-polarity --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dlygate*' \
  -o $(BUILD)/patch.v $(ECO_PATCH_RTL) > $(BUILD)/logs/patch_synth.log 2>&1

# LAYOUT
# $(call PNR_RUN,STAGE) runs flow/STAGE.tcl on the stage before it.
PNR_RUN = BUILD=$(BUILD) THREADS=$(THREADS) $(FLOW_ENV) \
  $(PNR) -no_init -threads $(THREADS) -exit flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
# $(call PNR_SCRIPT,SCRIPT,LOG) runs a check or export script in the same way.
PNR_SCRIPT = BUILD=$(BUILD) THREADS=$(THREADS) $(FLOW_ENV) \
  $(PNR) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1
# $(call JOIN_CHECK,DEF) reads DEF back with the reader and extraction that
# sign-off uses (OpenROAD's; the router's own reader joins paths that this
# one leaves apart) and reorders the paths of any net whose pins it leaves
# apart.
READBACK_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit
JOIN_CHECK = python3 scripts/def_join_check.py $(1) --runner "$(READBACK_RUN)" --work $(BUILD)/join_check \
  > $(BUILD)/logs/join_check.log 2>&1 && grep '^def_join_check' $(BUILD)/logs/join_check.log \
  || { tail -20 $(BUILD)/logs/join_check.log; exit 1; }
# $(call PICTURE_RUN,DEF,PNG,LOG) draws a layout offscreen; the router has no drawing,
# and display controls such as heat maps need the viewer started with its window.
PICTURE_RUN = BUILD=$(BUILD) PLACED_DEF=$(1) PICTURE=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(3) 2>&1

# $(call GDS_RUN,DEF,GDS,LOG) streams a routed DEF with the kit's cell and SRAM
# layouts; the router writes no GDS that sign-off reads.
FLOW_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
SRAM_VIEWS := $(KIT_LIBS)/sg13g2_sram
GDS_RUN = $(or $(PYTHON_EXE),python3) scripts/def_to_gds.py --def $(1) --output $(2) \
  --tech $(FLOW_PLATFORM)/sg13g2.lyt --map $(FLOW_PLATFORM)/sg13g2.map \
  --lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  --lef $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --lef $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  --gds $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds --gds $(FLOW_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  --gds $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  --allow-empty 'RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  > $(3) 2>&1

# EQUIVALENCE
# The checker refuses links in its paths and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan outputs are
# taken off both sides, and scan_en and scan_mode are held low.
# $(call EQUIV_REF,DIR[,BOXES]) writes the RTL as a reference into DIR/in, with
# the modules BOXES as black boxes.
EQUIV_REF = $(SYNTH) ref --top $(DESIGN) --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
  $(if $(CARRIERS),-G CARRIERS=$(CARRIERS)) $(addprefix -D ,$(VARIANT_DEFINES)) --ignore-assertions --remove-port scan_out \
  $(addprefix --blackbox ,$(2)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1
# $(call EQUIV_JOB,DIR,KIND,GOLDEN,CANDIDATE,STAGES) writes DIR/job.yaml.
EQUIV_SCRIPT := tools/eqcheck_job.tcl
EQUIV_JOB = tclsh $(EQUIV_SCRIPT) $(1) $(DESIGN) $(EQUIV_THREADS) $(EQUIV_BUDGET) $(2) $(3) $(4) $(5) \
  $(CELL_LIB) $(MACRO_LIBS)
# $(call EQUIV_UNIT_NETLIST,NETLIST,DIR,UNIT) writes DIR/unit.v, the netlist with
# every kept module but UNIT as the black box of DIR/in/ref.v.
EQUIV_UNIT_SCRIPT := tools/eqcheck_unit.tcl
EQUIV_UNIT_NETLIST = tclsh $(EQUIV_UNIT_SCRIPT) $(1) $(2)/in/ref.v $(2)/unit.v $(DESIGN) $(3)
# $(call EQUIV_RUN,DIR) runs the job; only exit code 0 passes.
EQUIV_RUN = (cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1)
# $(call EQUIV_VERDICT,DIR) prints the verdict line of a finished job.
EQUIV_VERDICT = grep -h 'Verdict' $(1)/run.log

# CLOCK GATING AGAINST RELEASE 1.1
# One unit in its wrapper of tests/cases, from the RTL of one release as the
# reference and from the other synthesized for area, without constraints.
EQUIV_GATING_THREADS ?= 4
# $(call GATING_REF_RUN,DIR,TOP,FILES) writes the reference DIR/in/ref.v.
GATING_REF_RUN = $(SYNTH) ref --top $(2) --lib $(CELL_LIB) --ignore-assertions --findings $(1)/in/ref.findings \
  -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
# $(call GATING_SYNTH_RUN,DIR,TOP,FILES) writes DIR/in/net.v and the stages that guide the proof.
GATING_SYNTH_RUN = $(SYNTH) --top $(2) --lib $(CELL_LIB) --lef $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef --same-polarity \
  --ignore-assertions --threads $(EQUIV_GATING_THREADS) --stages $(1)/in/stages -o $(1)/in/net.v $(3) > $(1)/synth.log 2>&1
# $(call GATING_JOB,DIR,TOP,CLOCKS,RESETS) writes DIR/job.yaml.
GATING_JOB_SCRIPT := tools/eqcheck_gating_job.tcl
GATING_JOB = tclsh $(GATING_JOB_SCRIPT) $(1) $(2) $(EQUIV_GATING_THREADS) $(EQUIV_BUDGET) "$(3)" "$(4)" $(CELL_LIB)

# OWN SIMULATIONS
# A configuration's defines reach every simulation of the RTL.
SIM_DEFINES = $(VARIANT_DEFINES:%=+define+%)
# Testbenches of tests/ in four states, on the kit's cell and SRAM models. Each run
# must end on its pass line, so a run that stops early fails too.
SIM_THREADS ?= 4
SIM_DIR ?= $(BUILD)/sim
SIM_RTL ?= $(RTL)
SIM_NETLIST ?= $(BUILD)/synth.v
CELL_MODELS := $(KIT_LIBS)/sg13g2_stdcell/verilog
SRAM_MODELS := $(foreach model,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
  $(KIT_LIBS)/sg13g2_sram/verilog/$(model).v)

# $(call SIM_RUN,BENCH,DESIGN FILES,LOG,PLUSARGS) runs tests/BENCH.sv.
SIM_RUN = $(SIM) sim $(SIM_DEFINES) --top $(1) --seed 1 --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
  --timescale 1ns/1ps -nospecify +define+FUNCTIONAL -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS) $(2) $(TESTS)/gse_rx_driver.sv $(TESTS)/$(1).sv $(4) > $(3) 2>&1
# $(call SIM_CHECK,BENCH,DESIGN FILES,LOG,PASS LINE,PLUSARGS) runs a bench and prints its result.
SIM_CHECK = mkdir -p $(SIM_DIR) && { $(call SIM_RUN,$(1),$(2),$(3),$(5)) || { tail -15 $(3); exit 1; }; } && \
  grep -hE '^(case|checked|FIGURE|ERROR|[A-Z]+ PASS)' $(3); grep -q '^$(4)' $(3) || { echo "$(3): no pass line"; exit 1; }

# $(call UNIT_RUN,BENCH,FILE LIST,LOG,PARAMETERS) runs a unit bench of tests/unit
# from its file list, with each NAME=VALUE of PARAMETERS set on its top.
UNIT_RUN = $(SIM) sim $(SIM_DEFINES) --top $(1) --seed 1 --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/unit_cache \
  --timescale 1ns/1ps $(addprefix -G ,$(4)) -f $(2) > $(3) 2>&1
# $(call UNIT_CHECK,BENCH,FILE LIST,LOG,PASS LINE,PARAMETERS) passes on exit 0
# with the pass line last in the log and no error line before it.
UNIT_CHECK = mkdir -p $(SIM_DIR) && { $(call UNIT_RUN,$(1),$(2),$(3),$(5)) || { tail -15 $(3); exit 1; }; } && \
  grep -hE '^(FIGURE|FAIL|ERROR|FATAL|$(4))' $(3); \
  if grep -qE '^(FAIL|ERROR|FATAL)' $(3); then echo "$(3): error lines"; exit 1; fi; \
  tail -1 $(3) | grep -qE '^$(4)' || { echo "$(3): no pass line at the end"; exit 1; }

# Egress control outputs known after rst_n, on the RTL and on the synthesized netlist.
RESET_X_RUN = @$(call SIM_CHECK,reset_x_tb,$(SIM_RTL),$(SIM_DIR)/reset_x_rtl.log,RESET PASS)
RESET_X_SYNTH_RUN = @test -s $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }; \
  $(call SIM_CHECK,reset_x_tb,$(SIM_NETLIST),$(SIM_DIR)/reset_x_synth.log,RESET PASS)

# Smallest frames back to back on both paths, on the RTL: no loss over 16
# carriers and on one carrier, copies on one carrier, and gap skips on time
# after a frame lost on both paths.
FULL_RATE_SKIP_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_skip.log,RATE PASS,+case=gap_skip +spread=1 +lose=100 +frames=3000)
FULL_RATE_SKIP_SPREAD_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_skip_spread.log,RATE PASS,+case=gap_skip_spread +lose=100 +frames=3000)
# The gap timeout written to its limit (2303 ticks at 16 carriers, the
# configuration's own at 32) for distinct fragments on both paths at full
# rate: every fragment sent after the skip of one carrier must leave.
SKIP_LIMIT_TICKS ?= 2303
SKIP_LIMIT_FRAMES := 32000
FULL_RATE_SKIP_LIMIT_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_skip_limit.log,RATE PASS,\
  +case=gap_skip_limit +spread=1 +lose=100 +frames=$(SKIP_LIMIT_FRAMES) +timeout=$(SKIP_LIMIT_TICKS))
# The timeout is held to its limit, so nothing may be lost after the skip
# above it either: 2950 ticks and 4095, the field's largest value.
SKIP_HELD_TICKS ?= 2950 4095
FULL_RATE_SKIP_HELD_RUN = @$(foreach ticks,$(SKIP_HELD_TICKS),$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),\
  $(SIM_DIR)/full_rate_skip_held_$(ticks).log,RATE PASS,+case=gap_skip_held +spread=1 +lose=100 +frames=$(SKIP_LIMIT_FRAMES) +timeout=$(ticks)) && ) true
# The review's case P1 for the release that holds the timeout ("gse_dedup
# design review", section Release 2.2 review): at 8.51 ns egress is held
# back until 31 units wait on each path, a counter is lost on one path and
# the field is written to 4095. Nothing may be lost after the skip. The lost
# counter (13, frame 6 of path B) is the first past the 12 slots that
# the release reads ahead while egress is held, so the head waits on a
# releasable slot just before it and the ingress buffers fill.
FULL_RATE_SKIP_BACKPRESSURE_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_skip_backpressure.log,RATE PASS,\
  +case=gap_skip_backpressure +spread=1 +lose=6 +lose_path=1 +frames=$(SKIP_LIMIT_FRAMES) +timeout=4095 +core_ns=8.51 +hold_units=31)
# Two-fragment PDUs of the smallest legal GSE frames (three rx words each) on
# one carrier, path A sending the even PDUs and path B the odd: nothing lost,
# and the egress at the pace of the traffic. The second run slows the core to
# 7.56 ns, because a reader that reopens a carrier only on its registered
# flag still keeps up at 7.50 ns, with no cycle to spare, and loses PDUs only
# at 7.56 ns ("gse_dedup design review", section Release 2.0 review, V1).
TWO_FRAGMENT_PDUS ?= 6000
TWO_FRAGMENT_MARGIN_NS ?= 7.56
FULL_RATE_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_spread.log,RATE PASS,+case=spread) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_one_carrier.log,RATE PASS,+case=one_carrier +spread=1) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_copies.log,RATE PASS,+case=one_carrier_copies +spread=1 +copies) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_skip.log,RATE PASS,+case=gap_skip +spread=1 +lose=100 +frames=3000) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_skip_spread.log,RATE PASS,+case=gap_skip_spread +lose=100 +frames=3000) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_two_fragments.log,RATE PASS,\
    +case=one_carrier_two_fragments +spread=1 +fragments=2 +frames=$(TWO_FRAGMENT_PDUS)) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_two_fragments_margin.log,RATE PASS,\
    +case=one_carrier_two_fragments_margin +spread=1 +fragments=2 +frames=$(TWO_FRAGMENT_PDUS) +core_ns=$(TWO_FRAGMENT_MARGIN_NS))

# A PDU of WINDOW/2 + 1 fragments whose last fragment waits behind a held
# fragment of another carrier (design review D1 of release 3.0), at the
# reset timeout, at 16 ticks and at the limit, and the same traffic with the
# last fragment in time.
LONG_PDU_FRAMES ?= 5000
LONG_PDU_LIMIT_FRAMES := 30000
FULL_RATE_LONG_PDU_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_long_pdu.log,LONG PASS,\
    +case=long_pdu +long_pdu +frames=$(LONG_PDU_FRAMES)) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_long_pdu_short.log,LONG PASS,\
    +case=long_pdu_short +long_pdu +timeout=16 +frames=1500) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_long_pdu_limit.log,LONG PASS,\
    +case=long_pdu_limit +long_pdu +timeout=$(SKIP_LIMIT_TICKS) +frames=$(LONG_PDU_LIMIT_FRAMES)) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_long_pdu_fits.log,LONG PASS,\
    +case=long_pdu_fits +long_pdu +burst=16 +frames=1500)

# Copies on one carrier with path B behind path A and frame 100 lost on A
# (design review D3 of release 3.0). Path B loses 116, the counter that A
# sends 16 past the waiting head, or the review's 100 + S - 2. Up to 15
# frames at 7.50 ns and at 8.51 ns nothing is lost, since B's copy of 100 is
# being written when A's 116 comes and the carrier then counts as full. From
# 16 frames A's copy of 116 is dropped as ahead, so the head stops there
# until its gap skip, as at the review's 20 frames, where it stops at 118.
SKEW_FRAMES := 3000
# $(call SKEW_CHECK,NAME,PLUSARGS) runs one skew case.
SKEW_CHECK = $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_$(1).log,SKEW PASS,\
  +case=$(1) +spread=1 +copies +frames=$(SKEW_FRAMES) +lose_a=100 $(2))
FULL_RATE_SKEW_RUN = @$(call SKEW_CHECK,skew_0,+skew=0 +lose_b=116) && \
  $(call SKEW_CHECK,skew_8,+skew=8 +lose_b=116) && \
  $(call SKEW_CHECK,skew_13,+skew=13 +lose_b=116) && \
  $(call SKEW_CHECK,skew_14,+skew=14 +lose_b=112) && \
  $(call SKEW_CHECK,skew_15,+skew=15 +lose_b=116) && \
  $(call SKEW_CHECK,skew_15_b113,+skew=15 +lose_b=113) && \
  $(call SKEW_CHECK,skew_15_slow,+skew=15 +lose_b=116 +core_ns=8.51) && \
  $(call SKEW_CHECK,skew_16_stop,+skew=16 +lose_b=116 +expect_stop=116) && \
  $(call SKEW_CHECK,skew_17_stop,+skew=17 +lose_b=116 +expect_stop=116) && \
  $(call SKEW_CHECK,skew_16_slow_stop,+skew=16 +lose_b=116 +expect_stop=116 +core_ns=8.51) && \
  $(call SKEW_CHECK,skew_20_stop,+skew=20 +lose_b=118 +expect_stop=118)

# Two-fragment PDUs of two-word frames, which GSE does not allow but the
# ingress accepts (design review V2): over every carrier nothing may be lost.
# On one carrier they come faster than a PDU is reopened, and that run only
# prints its loss, a listed weakness.
FULL_RATE_TWO_WORD_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_two_word_spread.log,RATE PASS,\
    +case=two_word_spread +fragments=3 +frames=$(TWO_FRAGMENT_PDUS)) && \
  mkdir -p $(SIM_DIR) && $(call SIM_RUN,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_two_word_one_carrier.log,\
    +case=two_word_one_carrier +spread=1 +fragments=3 +frames=$(TWO_FRAGMENT_PDUS)); \
  grep -h '^FIGURE two_word_one_carrier_pdus_lost' $(SIM_DIR)/full_rate_two_word_one_carrier.log \
    || { echo "$(SIM_DIR)/full_rate_two_word_one_carrier.log: no loss figure"; exit 1; }

# Every carrier of a configuration with two-fragment PDUs at full rate, and
# with a skip.
FULL_RATE_ALL_CARRIERS_RUN = @$(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_spread_two_fragments.log,RATE PASS,\
    +case=spread_two_fragments +fragments=2 +frames=$(TWO_FRAGMENT_PDUS)) && \
  $(call SIM_CHECK,full_rate_tb,$(SIM_RTL),$(SIM_DIR)/full_rate_spread_two_fragments_skip.log,RATE PASS,\
    +case=spread_two_fragments_skip +fragments=2 +lose=100 +frames=3000)

# REGISTER LOADS
# The sign-off bench's workload run with tests/register_dump.sv as a second top,
# which writes the DUT's register scopes to $(LOADS_DIR)/registers.vcd. Arrays
# are dumped too, for the descriptor and queue entries.
LOADS_DIR ?= $(BUILD)/loads
REGISTER_LOADS_RUN = $(SIM) sim $(SIM_DEFINES) --top gse_dedup_tb --top register_dump --seed 1 --threads 1 --build-threads $(SIM_THREADS) \
  --cache $(LOADS_DIR)/cache --timescale 1ns/1ps -nospecify +define+FUNCTIONAL -v $(CELL_MODELS)/sg13g2_udp.v \
  -v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) $(RTL) $(BENCH_FILES) $(TESTS)/register_dump.sv \
  +vcd_arrays +test=workload +register_vcd=$(LOADS_DIR)/registers.vcd > $(LOADS_DIR)/bench.log 2>&1

# GATING CHECKS
# $(call GATING_CHECKS_RUN,PLUSARGS,LOG) runs the sign-off bench on the RTL with
# tests/gating_checks.sv bound in. Runs go side by side on one cache, so each
# builds on one thread. A failing run stops at its tenth error, because a gate
# that never opens fails on every edge.
GATING_DIR ?= $(SIM_DIR)/gating
GATING_CHECKS_RUN = $(SIM) sim $(SIM_DEFINES) --top gse_dedup_tb --seed 1 --threads 1 --build-threads 1 --cache $(GATING_DIR)/cache \
  --stop-after-errors 10 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL -v $(CELL_MODELS)/sg13g2_udp.v \
  -v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) $(SIM_RTL) $(BENCH_FILES) $(TESTS)/gating_checks.sv $(1) > $(2) 2>&1
# $(call GATING_CHECK,PLUSARGS,LOG,PASS LINE,LINES) prints the run's GATING
# lines. It passes on exit 0, no error line, the pass line last before the
# summary and exactly LINES GATING lines.
GATING_ERRORS := ^(ERROR|FATAL|BENCH FAIL)|^poppy: (error|fatal)
GATING_CHECK = $(call GATING_CHECKS_RUN,$(1),$(2)); status=$$?; \
  echo "gating $(1)"; grep -h '^GATING ' $(2); \
  errors=$$(grep -cE '$(GATING_ERRORS)' $(2)); \
  last=$$(grep -vE '^GATING |^poppy: warning' $(2) | tail -1); \
  lines=$$(grep -c '^GATING ' $(2)); \
  if [ $$status -ne 0 ]; then echo "$(2): simulator exit $$status"; fi; \
  if [ $$errors -ne 0 ]; then echo "$(2): $$errors error lines, the first:"; grep -m 3 -E '$(GATING_ERRORS)' $(2); fi; \
  if [ "$$last" != "$(3)" ]; then echo "$(2): the bench does not end on its pass line"; fi; \
  if [ $$lines -ne $(4) ]; then echo "$(2): $$lines GATING lines, not $(4)"; fi; \
  test $$status -eq 0 && test $$errors -eq 0 && test "$$last" = "$(3)" && test $$lines -eq $(4)

# Rx path resets against traffic on the RTL: resets of either path at phases
# spread over the rx period, the first rx edge that takes a sop after a reset,
# and resets while an rx clock is stopped.
PATH_RESET_CASES := phases_a phases_b first_edge stopped_clock
# $(call PATH_RESET_RUN,CASE) runs one case.
PATH_RESET_RUN = $(call SIM_CHECK,path_reset_tb,$(SIM_RTL),$(SIM_DIR)/path_reset_$(1).log,PATH PASS,+case=$(1))

# Head-of-window latency on the RTL, held to 8 core cycles.
LATENCY_LIMIT ?= 8
HEAD_LATENCY_RUN = @$(call SIM_CHECK,head_latency_tb,$(SIM_RTL),$(SIM_DIR)/head_latency.log,LATENCY PASS,+limit=$(LATENCY_LIMIT))
# PDUs whose first fragment has fewer than 8 data-field bytes (design review
# D2 of release 3.0).
HEAD_LATENCY_SHORT_RUN = @$(call SIM_CHECK,head_latency_tb,$(SIM_RTL),$(SIM_DIR)/head_latency_short.log,LATENCY PASS,\
  +limit=$(LATENCY_LIMIT) +short_first)

# Cases of tests/port_faults_tb.sv, judged at the ports: the egress rate after
# a one-word first slot, over short slots and after leading fragments of whole
# words, frames on path A right behind an ENABLE write and behind a held
# RESYNC or disable (with counters in the window and far outside it), a PDU
# longer than WINDOW/2 behind another carrier's held fragment, PDUs of WINDOW
# and WINDOW - 1 fragments back to back, a streamed PDU of WINDOW + 4
# fragments amid traffic, a RESYNC or disable held by an open streamed PDU,
# and PDUs of 1 to WINDOW + 2 fragments on every carrier, each sent alone.
# $(call PORT_FAULT_RUN,CASE) runs one case.
PORT_FAULT_RUN = $(call SIM_CHECK,port_faults_tb,$(SIM_RTL),$(SIM_DIR)/port_$(1).log,PORT PASS $(1),+case=$(1))
PORT_RATE_FIRST_SLOT_RUN = @$(call PORT_FAULT_RUN,rate_first_slot)
PORT_ENABLE_WRITE_RUN = @$(call PORT_FAULT_RUN,enable_write)
PORT_RATE_SHORT_SLOTS_RUN = @$(call PORT_FAULT_RUN,rate_short_slots)
PORT_HELD_RESYNC_RUN = @$(call PORT_FAULT_RUN,held_resync)
PORT_LONG_PDU_RUN = @$(call PORT_FAULT_RUN,long_pdu)
PORT_WINDOW_PDUS_RUN = @$(call PORT_FAULT_RUN,window_pdus)
PORT_STREAMED_BACKLOG_RUN = @$(call PORT_FAULT_RUN,streamed_backlog)
PORT_HELD_CHANGE_STREAM_RUN = @$(call PORT_FAULT_RUN,held_change_stream)
PORT_RATE_EIGHT_EIGHT_RUN = @$(call PORT_FAULT_RUN,rate_eight_eight)
PORT_HELD_FAR_RUN = @$(call PORT_FAULT_RUN,held_far)
PORT_PDU_LENGTHS_RUN = @$(call PORT_FAULT_RUN,pdu_lengths)

# One-slot PDUs timed from the rx eop word of their fragment as well, held to
# the bound that the interface gives at the ports.
HEAD_LATENCY_EOP_RUN = @$(call SIM_CHECK,head_latency_tb,$(SIM_RTL),$(SIM_DIR)/head_latency_eop.log,LATENCY PASS,\
  +limit=$(LATENCY_LIMIT) +from_eop)

# SCAN SHIFT
# The placed netlist runs in the simulator on the kit's cell and SRAM models,
# with the expected chain lengths from the placement log.
SCAN_NETLIST ?= $(BUILD)/4_place.v
SCAN_PLACE_LOG ?= $(BUILD)/logs/place.log
SCAN_DIR = $(SIM_DIR)/scan_shift

# $(call SCAN_SIM,LOG,PLUSARGS) flushes every chain once.
SCAN_SIM = $(SIM) sim $(SIM_DEFINES) --top scan_shift_tb --seed 1 --threads 1 --build-threads $(SIM_THREADS) --cache $(SCAN_DIR)/cache \
  --timescale 1ns/1ps -nospecify +define+FUNCTIONAL -I$(SCAN_DIR) -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS) $(SCAN_NETLIST) $(TESTS)/scan_shift_tb.sv $(2) > $(1) 2>&1; \
  grep -hE '^(scan|FAIL|SCAN)' $(1); grep -q '^SCAN PASS' $(1)

define SCAN_SHIFT_RUN
@test -s $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
python3 scripts/scan_chains.py $(SCAN_PLACE_LOG) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh
@$(call SCAN_SIM,$(SCAN_DIR)/path_resets_high.log,)
@$(call SCAN_SIM,$(SCAN_DIR)/path_resets_low.log,+path_resets_low)
endef

# ROUTED BLOCK CHECKS
# Hold at the typical corner, the hold-buffer share, the clock trees and the
# static IR drop, each in a session of its own on the routed database. A run
# prints its result lines, and the end of its log when it stops early. Limits
# can be tightened from the environment (HOLD_SLACK_LIMIT, HOLD_SHARE_LIMIT,
# CLOCK_SKEW_LIMIT, CORE_INSERTION_LIMIT, RX_INSERTION_LIMIT, IR_LIMIT_PCT).
STA_THREADS ?= 4
STA_LOGS ?= $(BUILD)/logs
HOLD_REPORT ?= $(BUILD)/reports/hold_buffers.rpt
# $(call ROUTED_CHECK,NAME,SETTINGS) runs scripts/NAME.tcl.
ROUTED_CHECK = @mkdir -p $(STA_LOGS); $(2) BUILD=$(BUILD) THREADS=$(STA_THREADS) \
  $(PNR) -no_init -threads $(STA_THREADS) -exit scripts/$(1).tcl > $(STA_LOGS)/$(1).log 2>&1; \
  status=$$?; grep -hE '^(ok|FAIL|info|[A-Z]+ (PASS|FAIL)) ' $(STA_LOGS)/$(1).log; \
  if [ $$status -ne 0 ]; then tail -1 $(STA_LOGS)/$(1).log; fi; exit $$status

HOLD_TYPICAL_RUN = $(call ROUTED_CHECK,hold_typical)
HOLD_BUFFERS_RUN = $(call ROUTED_CHECK,hold_buffers,HOLD_REPORT=$(HOLD_REPORT))
CLOCK_TREE_RUN = $(call ROUTED_CHECK,clock_tree)
IR_CROSSINGS_RUN = $(call ROUTED_CHECK,ir_crossings,HUB_STRAP_PITCH=$(HUB_STRAP_PITCH) \
  HUB_STRAP_WIDTH=$(HUB_STRAP_WIDTH) HUB_STRAP_OFFSET=$(HUB_STRAP_OFFSET) IR_POWER_MW=$(IR_POWER_MW) \
  IR_INSTANCE_POWER=$(IR_INSTANCE_POWER))

# HAND-OFF VIEWS
# Each run is a session of its own on the final database with one corner
# loaded.
# $(call VIEWS_RUN,CORNER) writes the corner's timing view, and at the slow
# corner the abstract and the netlist.
VIEWS_RUN = BUILD=$(BUILD) VIEWS=$(VIEWS) VIEW_CORNER=$(1) THREADS=$(STA_THREADS) \
  $(PNR) -no_init -threads $(STA_THREADS) -exit flow/views.tcl > $(BUILD)/logs/views_$(1).log 2>&1 \
  || { tail -20 $(BUILD)/logs/views_$(1).log; exit 1; }
# $(call VIEW_ARRIVALS_RUN,MODE,CORNER) measures the clock arrivals that the
# mode's port budgets count from.
VIEW_ARRIVALS_RUN = BUILD=$(BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) THREADS=$(STA_THREADS) \
  $(PNR) -no_init -threads $(STA_THREADS) -exit flow/view_arrivals.tcl > $(BUILD)/logs/view_arrivals_$(1)_$(2).log 2>&1 \
  && grep -h '^[a-z_]*_clk $(2):' $(BUILD)/logs/view_arrivals_$(1)_$(2).log \
  || { tail -20 $(BUILD)/logs/view_arrivals_$(1)_$(2).log; exit 1; }
# $(call PORT_SLACKS_RUN,CORNER,SDC,REPORT,VIEW) writes each port's worst
# slacks, of the routed block or, given a timing view, of the view alone.
# It returns false when the session fails, so that later checks still run.
PORT_SLACKS_RUN = { BUILD=$(BUILD) VIEWS=$(VIEWS) VIEW_CORNER=$(1) SLACK_SDC=$(2) SLACK_REPORT=$(3) SLACK_MODEL=$(4) \
  THREADS=$(STA_THREADS) $(PNR) -no_init -threads $(STA_THREADS) -exit scripts/port_slacks.tcl > $(3).log 2>&1 \
  || { tail -5 $(3).log; false; }; }
# $(call LEF_CHECK_RUN,LEF,LOG) holds an abstract to the final DEF.
LEF_CHECK_RUN = { BUILD=$(BUILD) VIEW_LEF=$(1) THREADS=$(STA_THREADS) \
  $(PNR) -no_init -threads $(STA_THREADS) -exit scripts/check_lef.tcl > $(2) 2>&1; \
  status=$$?; grep -hE '^(ok|FAIL|info) ' $(2); if [ $$status -ne 0 ]; then tail -1 $(2); fi; test $$status -eq 0; }
