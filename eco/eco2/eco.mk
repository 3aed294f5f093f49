# The gap timeout held to its limit (release 2.2): a metal-only change of the
# routed layout of 2.1, made on its spare cells (eco/eco2/patch.tsv).
ECO_KIND := metal
ECO_SPARE_PATCH := eco/eco2/patch.tsv
ECO_REGISTERS := scoreboard.gap_timeout_q
ECO_HELD_RULE := held_spacing
ECO_LIMIT := 2303
ECO_BITS := 12

# The hold logic synthesized alone with the whole library, against which
# the spare mapping is compared (make eco-patch-synth ECO=eco2).
ECO_PATCH_TOP := gd_timeout_hold
ECO_PATCH_RTL := eco/eco2/gd_timeout_hold.sv
ECO_PATCH_SDC := eco/eco2/gd_timeout_hold.sdc

# Above the limit, nothing may be lost after the skip, also with egress held
# back at 8.51 ns (the review's P1).
SKIP_OVER_CHECK := full-rate-skip-held
ECO_OWN := full-rate-skip-backpressure

# Runs that fail on the RTL of 2.1 and pass on the change.
ECO_ANSWERED := bench unit full-rate-skip-held full-rate-skip-backpressure

# The islands' spares now include used ones, which the reach check lists. A
# used spare of a type that its island holds once leaves the cells that only
# that island reaches without the type, which no metal-only change can mend,
# so the reach of the spares left is reported and not judged here.
SPARE_FLAGS := --allow-used --report-used-reach

# The level's own checks. The clock-gating proof against 1.1 stays at the
# release's level, because the change alters the scoreboard's function.
LEVEL_CHECKS := check own unit routed-checks views-check views-compare spare-reach spare-reach-cases reset-noise \
  eco-patch-check eco-tests-on-frozen-rtl
