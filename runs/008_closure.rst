Closure on the full-rate netlist
================================

The full-rate mover and release (record 007) changed the netlist after the
clock trunk had been built on the old one (record 004). This record covers
the layouts of the new netlist, up to the whole sign-off run that was
recorded.

Run 1: tree stage stopped
-------------------------

The first run on the new netlist (commit 39db988) stopped in the tree
stage::

  Error: cts.tcl, 378 no leaf net of _000703_ for buffer_a.macro/A_CLK

The ingress buffers' clock pins are taken off their nets before the tree
is built and hung on the nearest leaf net of their own tree that has room
under the fanout limit of 8. On the new netlist every leaf net of the
rx_a_clk tree (1,216 sinks) was full. The script now hangs such a pin on
the nearest tree net one level up, which clocks the macro one buffer
early, within the skew target. Placed, core_clk had +0.551 ns of setup
slack (record 002: +0.504 ns) at a south-zone density of 54.0%, and the
netlist had 94,891 cells without buffers and ties (93,806 before).

Run 1 routed with 0 router violations. Sign-off's slack and electrical
checks passed (setup +0.074 ns, hold +0.073 ns at the fast corner), and the
clock targets held: core_clk insertion 2.316 ns, scan_clk skew over the
three trees 0.488 ns, rx insertion 2.302 ns. A sign-off run of every
check but the function and timing groups, on this layout, passed
placement, macros, grid, routing, antenna, structure, crossings, equiv,
rtl, gatesim, size, corners, parasitics, sdc, constrained, exceptions and
LVS; its DRC had not ended when the next layout was ready.

Run 2: one pin over its capacitance limit
-----------------------------------------

Run 2 (commit 565cf10) added the channel buffers of record 004, runs 7
and 8. Sign-off's electrical check failed on one pin::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst ingress_b.port_data[13]$_DFF_P_/Q 303.2 fF (at most 300)

The flow's own report of the same scene showed the pin at its limit
(0.30 against 0.30 pF), but the routed ECO round repaired only setup and
hold, and no stage after placement repaired capacitance. The round now
reads the slew and capacitance violators of the extracted design and runs
``repair_design`` with a margin of 5% before the timing repairs (flow
route stage, "ECO ROUND"). It resized 3 cells and inserted 3 buffers.

==================================  ================  ================
figure (slow, maximum RC)           run 2             run 2, ECO
==================================  ================  ================
pins over the capacitance limit     1                 0
flow setup WNS, core_clk            +0.184 ns         +0.184 ns
flow hold WNS, fast                 +0.060 ns         +0.084 ns
hold cells (share)                  2,399             2,402 (1.53%)
core_clk insertion max / skew       2.282 / 0.462 ns  2.282 / 0.462 ns
scan_clk skew over the three trees  0.462 ns          0.462 ns
==================================  ================  ================

With the ECO round, sign-off's electrical (19 of 19) and slack (42 of 42)
checks passed, ``make hold-typical`` gave +0.155 ns in both modes, and
``make ir-crossings`` 0.061% (VDD) and 0.065% (VSS).

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit 920ea59 with an empty build folder on 8 threads. The flow rebuilt
the layout of run 2 with the ECO round byte for byte (the same final DEF),
and the whole sign-off run ended::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row gse_dedup:record: remove the row
  SIGNOFF FAIL gse_dedup (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, DRC with the extra rules among them (0
violations) and LVS. The run wrote its 19 figures to runs/signoff.csv;
the only failure was the stale pending row, which is now removed. Main
figures: setup +0.246 ns (func, slow), hold +0.085 ns (fast), power
94.8 mW, IR drop 0.077% at the hub crossings, 101,439 synthesized cells,
die 5,969,318 um2.

Every own check of the same ``make signoff`` passed::

  ok    south zone density 54.0 % (at most 60 %)
  SCAN PASS 16 chains
  RESET PASS
  LATENCY PASS limit 8
  RATE PASS
  ok    func  typical hold WNS 0.155 ns (limit 0.000), 0 ends under the limit
  ok    hold buffers 2402 cells, 27528 um2 of 1802844 um2 standard cells, 1.53 % (limit 10.0 %)
  ok    slow       core_clk 10004 sinks (10 macro pins), insertion 1.820 / 2.168 / 2.282 ns (min / mean / max), skew 0.462 ns
  ok    shift_slow scan_clk 12405 sinks (12 macro pins), insertion 2.017 / 2.363 / 2.480 ns (min / mean / max), skew 0.462 ns
  IR PASS  both rails within 2.0% with hub straps at a 100.0 um pitch
  views-check: all views match the routed block

Release run
-----------

With the record committed and the pending list empty, ``signoff run
signoff/gse_dedup.toml --release -j 8`` ran at commit b334219 on the build
of the recorded run (the same final DEF). Every check passed, the record
within its 2% among them::

  PASS  drc          3 of 3 items passed, 1550 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults

The test command (``bash .ci/run``) passed on a fresh clone of b334219
with an empty home folder: 8 CI steps passed, 0 failed.

Clean rebuild at the release commit
-----------------------------------

``make signoff`` ran again from a clean checkout of b334219 with an empty
build folder. It built the same final DEF and ended::

  SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed again, with the figures of the recorded run.
