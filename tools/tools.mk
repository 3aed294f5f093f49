# PROGRAMS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS ?= 6
EQUIV_THREADS ?= 6
EQUIV_BUDGET ?= 1500

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
# tools/synth.tcl takes its settings from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = BUILD=$(BUILD) CARRIERS=$(CARRIERS) SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/logs/synth.log 2>&1

# LAYOUT
# $(call PNR_RUN,STAGE) runs flow/STAGE.tcl on the stage before it.
PNR_RUN = BUILD=$(BUILD) THREADS=$(THREADS) \
  $(PNR) -no_init -threads $(THREADS) -exit flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1
# $(call PNR_SCRIPT,SCRIPT,LOG) runs a check or export script in the same way.
PNR_SCRIPT = BUILD=$(BUILD) THREADS=$(THREADS) \
  $(PNR) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses links in its paths and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan outputs are
# taken off both sides, and scan_en and scan_mode are held low.
# $(call EQUIV_REF,DIR) writes the RTL as a reference into DIR/in.
EQUIV_REF = $(SYNTH) ref --top $(DESIGN) --lib $(CELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
  $(if $(CARRIERS),-G CARRIERS=$(CARRIERS)) --ignore-assertions --remove-port scan_out \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1
# $(call EQUIV_JOB,DIR,KIND,GOLDEN,CANDIDATE,STAGES) writes DIR/job.yaml.
EQUIV_SCRIPT := tools/eqcheck_job.tcl
EQUIV_JOB = tclsh $(EQUIV_SCRIPT) $(1) $(DESIGN) $(EQUIV_THREADS) $(EQUIV_BUDGET) $(2) $(3) $(4) $(5) \
  $(CELL_LIB) $(MACRO_LIBS)
# $(call EQUIV_RUN,DIR) runs the job; only exit code 0 passes.
EQUIV_RUN = cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1
# $(call EQUIV_VERDICT,DIR) prints the verdict line of a finished job.
EQUIV_VERDICT = grep -h 'Verdict' $(1)/run.log
