# The gap skip of release 1.1: the patch module, its timing budgets, the
# registers that its ports stand for, and the slot masks of 1.0 it takes over.
ECO_PATCH_TOP := gd_skip_patch
ECO_PATCH_RTL := eco/eco1/gd_skip_patch.sv
ECO_PATCH_SDC := eco/eco1/gd_skip_patch.sdc
ECO_BIND := eco/eco1/bind.tsv
ECO_POINTS := eco/eco1/points.py

# Sign-off's power of the ECO's layout, typical corner, workload (record 010).
IR_POWER_MW := 94.9
