# 32 carriers with a 16-frame window (releases 3.0 and 3.1), from main's RTL. The gap
# timeout is held at the write to 2398 ticks, the largest value safe at 8.51
# and 7.50 ns (specification, section Derivative of 32 carriers).
CARRIERS := 32
GAP_TIMEOUT_LIMIT := 2398
VARIANT_DEFINES := GSE_DEDUP_CARRIERS=$(CARRIERS) GSE_DEDUP_GAP_TIMEOUT_LIMIT=$(GAP_TIMEOUT_LIMIT)

# OUTLINE AND PINS
# The core frozen at the RTL freeze of 3.0 from this configuration's netlist
# with scan (1,600,606 um2 of cells and 1,502,120 um2 of macros at 52%), with
# every pin placed by the outline.
FLOW_ENV := FROZEN_CORE="1305.60 4570.02" PIN_TABLE=

# SPARE CELLS
# The lattice of the same pitch over this outline and the logic of 3.2 (197
# islands in 3.0).
SPARE_ISLANDS := 193

# HAND-OFF
# The pins, outline and port budgets are those of release 3.0, the
# configuration's release before.
REFERENCE_VIEWS := build/releases/3.0/src/build/gse_dedup_c32/views
REFERENCE_BUILD := release-3.0

# LEVEL CHECKS
# The clock-gating proof against release 1.1 holds the 16-carrier units, so
# it stays at main's level. The views are handed over as gse_dedup_c32.
LEVEL_CHECKS := check own unit routed-checks views-check views-compare spare-reach spare-reach-cases reset-noise \
  handoff rename-views-cases head-latency-short

# OWN RUNS
# The full-rate run at the limit writes the limit itself. Every carrier at
# full rate, and the 3.0 review's long PDU and path skew, run too.
SKIP_LIMIT_TICKS := 2398
VARIANT_OWN := full-rate-all-carriers full-rate-long-pdu full-rate-skew

# TIMING VIEWS
# Liberty at slow, typical and fast.
VIEW_CORNERS := slow typical fast

# IR DROP
# The total power that the drop at the hub's crossings is computed at:
# sign-off's, typical corner, workload, on this configuration's layout.
IR_POWER_MW := 61.7
