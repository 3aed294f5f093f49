# 32 carriers with a 16-frame window (release 3.0), from main's RTL.
CARRIERS := 32
GAP_TIMEOUT_LIMIT := 2398
VARIANT_DEFINES := GSE_DEDUP_CARRIERS=$(CARRIERS) GSE_DEDUP_GAP_TIMEOUT_LIMIT=$(GAP_TIMEOUT_LIMIT)

# Outline and pins of its own: computed from its netlist until its RTL
# freeze, with every pin placed by the outline.
FLOW_ENV := FROZEN_CORE=computed PIN_TABLE=
