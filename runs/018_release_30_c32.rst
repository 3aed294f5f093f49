Release 3.0: 32 carriers on an outline of its own
=================================================

Release 3.0 is the configuration gse_dedup_c32: main's RTL at 32 carriers
with a 16-frame window and GAP_TIMEOUT held to 2398 ticks, laid out by the
same staged scripts on an outline computed from its own netlist
("gse_dedup specification", section Derivative of 32 carriers). Every
layout run is ``make variant-final VARIANT=c32`` on 8 threads; figures are
the flow's own (slow corner, maximum-RC extraction; hold at fast) unless
named as sign-off's.

First synthesis
---------------

The first synthesis at 32 carriers (RTL of commit 1cb4ff5, 6 threads) and
the 16-carrier netlist of 2.1:

=====================================  ==============  ==============  ==============
figure                                 32 carriers     16 carriers     record 001, 32
=====================================  ==============  ==============  ==============
all cells                              95,412          88,941          107,621
cells without buffers and ties         90,091          83,441          100,375
registers                              13,362          12,394          13,282
standard-cell area without buffers     1.357 mm2       1.257 mm2       1.431 mm2
slack, synthesis layout estimate       +0.028 ns       +0.065 ns       +0.01 ns
=====================================  ==============  ==============  ==============

The 32-carrier netlist is 11% under record 001's count for the early RTL,
which had no clock gates and carried the hold multiplexers of the slot
payloads. Against 16 carriers it has 968 more registers (16 more heads,
ahead counters and gap timers, the wider release vectors) and 8% more
cells, far under the locked ceiling of 192,000. The worst estimated path
runs from one carrier's head through the mover's test to another's head,
as at 16 carriers. The 16-carrier netlist with the new defines at their
defaults is byte-identical to 2.1's.

Outline
-------

The floorplan script computes the outline from the netlist with scan: the
cells at their LEF sizes (1,406,654 um2), 13,362 flops each 14.52 um2
larger as scan flops (193,952 um2) and the macros (1,502,120 um2), over
52%, as a 3.5:1 strip: a core of 1305.60 um by 4570.02 um and a die of
1315.20 um by 4577.58 um (6,020,433 um2). The macro stack, zones, clock
trunk, reset spine, spare lattice and straps follow from it; the 189 pins
are placed from it (rx pins at the buffer channel on the west edge, egress
pins 100 um under the north zone on the east edge, the clock, reset and
scan pins between the buffers' east edge and the core's). Commit 1cd882e
froze the outline in the configuration's settings, and the die area is a
goal of its sign-off configuration.

Layout runs
-----------

=====  ===============================  =========  =========  =========  ==============================
run    change                           placed     routed     hold       result
=====  ===============================  =========  =========  =========  ==============================
1      computed outline, pins by        -0.078 ns  +0.049 ns  +0.100 ns  0 router violations, 0
       outline (71eddaa)                                                 antennas, one ECO round;
                                                                         final DEF 5ebbccb79ca5...
2      outline frozen at 1305.60 x      -0.078 ns  +0.049 ns  +0.100 ns  the same final DEF, byte for
       4570.02 um (1cd882e)                                              byte
=====  ===============================  =========  =========  =========  ==============================

The worst placed path is bank 1's read into its read register (-0.078 ns,
112 ends, -2.675 ns in all), the class that the route stage's repair and
ECO round close, as at 16 carriers. After the tree the slow setup was
-0.004 ns; global route left 586 overflow tracks on 528 gcell edges before
its incremental passes, and the detailed router none. The ECO round on
the routed database took setup from -0.030 to +0.049 ns and hold at fast
from +0.064 to +0.100 ns, with 3,526 hold cells (1.93% of the standard-cell
area). Placement within 5% of 7.50 ns was met on the first run (1%), so
the RTL needed no change for timing, and 3.0 reaches the 7.50 ns goal.

A quick sign-off of run 1 (``--only slack,electrical``) gave setup +0.047
ns and hold +0.086 ns, every item passing.

Own checks on run 1's layout, before the recorded run: clock trees (skew
core 0.505 ns, rx_a 0.220, rx_b 0.135, scan_clk 0.505 over the three;
insertion core 2.401, rx_a 2.419, rx_b 2.425 ns at slow), typical hold
+0.157 ns in both modes, hold cells 1.93%, IR at the hub's crossings 0.085%
(VDD) and 0.103% (VSS) at 60.0 mW, spare reach 197 islands of 2,561 spares
(2.06% of logic and spares), worst reach 143.2 um.

Views at typical
----------------

The configuration's hand-off views add Liberty at the typical corner, timed
on the nominal extraction, and the hand-off SDC carries the typical clock
arrivals beside slow and fast. ``make views-check`` on run 1's layout held
each of the three Liberty views to the routed block within 0.020 ns (worst
0.0183 ns at slow, 0.0149 at typical, 0.0132 at fast), and ``make
views-compare`` held the views to main's: the 189 pins with the same
direction, use and layer, the same timing tables and arcs, the same SDC
lines, and 2.2's hand-off SDC met at every port (worst +0.0706 ns,
scan_in[15] hold, shift, fast). The 16-carrier hand-off SDC written by the
changed script are byte-identical to those of the recorded 2.2 run.

Testbench and tests
-------------------

``variant/c32/bench.patch`` changes the model to 32 carriers and a
16-frame window and adds the configuration's runs (ENABLE_HI, the limit's
boundaries, a skip above the limit, every carrier at full rate with
smallest frames, two-fragment PDUs and skips). All 12 runs took 36.8 s
together under load (33.9 s at a lower load), under the tool's 40 s; on
sources with the limit at 4095 the skip above the limit loses 203 of 203
fragments, and at 16 carriers every run fails. Mutants: 28 of 30 and 20 of
20 caught after the gaps run gained skips at every distance, which killed
three survivors of the first draw (ahead counter record and first filled
slot); lines and branches 100%. Two survivors stay: a flush after a
too-long frame whose word the next accepted frame overwrites before any
read, and the guard of ``open_moved_q[12]``, whose cases also mark the
carrier as touched; neither was proved equal by sign-off.

``variant/c32/tests.patch`` sizes the full-rate, head-latency and unit
benches by the carrier count and brings 2.2's runs above the limit to
2398. Before it, head-latency watched slot n mod 32 and full-rate sent its
lost frame to carrier 31, which 16 carriers drop; these were the only
failures at 32 carriers.

Review cases
------------

The review of the plan ("gse_dedup design review", section Release 3.0
review) found D1 to D8. The runs for its three serious or moderate cases:

* D1, a PDU of 9 fragments behind a held fragment of another carrier
  (``make full-rate-long-pdu``): both paths stall until the open carrier's
  gap timer ends the PDU with eg_error, 4095 cycles after its sop at 256
  ticks, with 1,477 frames dropped at both ingresses and 1,469 lost to the
  skips that follow; at 16 ticks 37 dropped and none after; at 2398 ticks
  14,326 and 13,520. Every later frame is delivered. The case lies outside
  the no-loss condition, which asks for at most WINDOW/2 fragments a PDU.
* D2, a first fragment of fewer than 8 data-field bytes (``make
  head-latency-short``): 10 cycles, 9 with the query on the carrier, at 16
  and 32 carriers. A reader change that also reads the next slot's first
  word when it opens the PDU (a parameter, off at 16 carriers) gave 8 and 7
  when the next fragment has more than 8 bytes and 10 otherwise, closed at
  7.50 ns in a trial layout (+0.048 ns) and passed the benches; it was not
  taken, since it leaves the miss for short second fragments and adds an
  unreviewed bank claim after the freeze. The miss stays in
  ``signoff/pending``.
* D3, path skew (``make full-rate-skew``): with a fragment lost on each
  path, nothing is lost up to 13 frames of skew at 7.50 ns and 12 at 8.51
  ns; at 14 frames and more a lost counter that the other path sends 16 past
  the waiting head stops the head until its skip, as at the review's 20
  frames (118 to 1672 lost).

Each new check failed once on a planted fault (window of 12 slots, no gap
timer with a PDU open, a skip to ahead + 2, a wrong expected stop) and on a
bench without the cases.

Whole runs
----------

A whole sign-off of run 1's layout (``signoff run``, with a draft of the
bench patch that lacked its last gaps cases) passed every check but the
record, which had no row for the new level yet::

  SIGNOFF FAIL gse_dedup_c32 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its instance power gave the IR sources and the own IR check's power (60.0
mW); ``make ir-sources`` wrote the same sources as the committed ones.

The recorded run is a clean ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh checkout of 66e2738 with an empty build folder on 8 threads (69
minutes). It rebuilt 2.1 and 2.2 and kept their recorded sign-off::

  gse_dedup: final DEF sha256 31f4fef47e5d..., as recorded
  gse_dedup_eco2: final DEF sha256 cc28526d2071..., as recorded

and built the configuration to the final DEF of run 1 (5ebbccb79ca5...)::

  PASS  drc          3 of 3 items passed, 3011 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS gse_dedup_c32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check at the configuration passed except two. ``make handoff``
stopped at the typical Liberty, whose library name
``scripts/rename_views.py`` did not know (its pattern named slow and fast
alone); fixed at d8fe47d and run again on the same build, it renamed 11
views, each read back as the checked one. ``make head-latency-short``
failed as it does at 16 carriers (10 cycles, 9 with the query on the
carrier), the listed miss of review D2.

The release run at d8fe47d (the recorded rows added) on the same build:
``SIGNOFF PASS gse_dedup_c32: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (28 minutes), the record check holding all 23 recorded figures; while it ran, its checkout was moved on to ``72ebbef``, which changes documents and adds a comment to the configuration.

Before and after
----------------

2.2 from its recorded run (record 017), 3.0 from the recorded run above:

==================================  ============================  ============================
figure                              2.2 (gse_dedup)               3.0 (gse_dedup_c32)
==================================  ============================  ============================
carriers, window                    16, 32 slots                  32, 16 slots
cells (synthesis)                   88,858                        95,402
placed cells, fill aside            113,983                       122,368
cell area                           1,732,115 um2                 1,858,666 um2
outline (die)                       1309.44 x 4558.68 um          1315.20 x 4577.58 um
worst setup (sign-off)              +0.128 ns (func, slow)        +0.047 ns (func, slow)
worst hold (sign-off)               +0.098 ns (fast)              +0.086 ns (fast)
typical hold                        +0.185 ns                     +0.157 ns
hold cells                          3,425, 2.00%                  3,526, 1.93%
skew core, rx_a, rx_b               0.541, 0.117, 0.145 ns        0.505, 0.220, 0.135 ns
scan_clk skew                       0.541 ns                      0.505 ns
insertion core, rx_a, rx_b          2.280, 2.268, 2.247 ns        2.401, 2.419, 2.425 ns
IR, sign-off and own (VSS)          0.079%, 0.101%                0.092%, 0.103%
power, typical, workload            53.52 mW                      59.97 mW
head-of-window latency              8 cycles (10, short first)    8 cycles (10, short first)
held-net glitch, sign-off, flow     0.039, 0.313                  0.011, 0.338
spares                              192 islands, 27 used;         197 islands, 2,561 cells,
                                    reach of the rest reported    2.06%, worst reach 143.2 um
GAP_TIMEOUT held to                 2303 ticks                    2398 ticks
==================================  ============================  ============================

What failed or went unchecked
-----------------------------

* A ``make views`` given THREADS=4 on the configuration's build folder
  rebuilt its floorplan to tree stages at 4 threads while a whole sign-off
  run read the final DEF; it was stopped during routing, before the final
  stage, so the final DEF, GDS and netlist that the run read were those of
  run 1. The next 8-thread build of the folder redoes those stages.
* The protocol models keep their smallest window (4); they were not run at
  16.
