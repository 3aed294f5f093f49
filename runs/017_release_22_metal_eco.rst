Release 2.2: the gap timeout held in metal
==========================================

Release 2.2 holds GAP_TIMEOUT to a safe limit with a change of 2.1's metal
layers alone ("gse_dedup specification", sections Gap timer and Metal-only
change of release 2.2). Every run is ``flow/eco_spares.tcl`` and
``flow/eco_final.tcl`` on 2.1's final DEF (sha256 31f4fef47e5d...), on 8
threads. Figures are the flow's own (slow corner, maximum-RC extraction;
hold at fast) for the worst path through the patch, unless named as
sign-off's; the block's own worst setup stays 2.1's (+0.118 ns in the
flow) in every run.

The failing case
----------------

On 2.1's RTL the register takes any value. The over-limit runs of the
full-rate bench with the patched tests (``make eco-tests-on-frozen-rtl
ECO=eco2``, one carrier with distinct fragments at full rate, frame 100
lost on both paths) lose every fragment sent after the skip: 28,393 at
2950 ticks and 14,655 at 4095. The sign-off bench's run
``skip_recovery+skip_over_limit`` prints ``FIGURE skip_over_limit_lost
4004`` there (the fragments sent after the skip was due, while 2.1 still
waits) and fails.

Runs
----

The first runs held the field to 2401, the bound of the specification's
derivation at 8.51 ns with a lead of WINDOW; the review's P1 then showed a
lead of up to 95 under egress backpressure, and the limit became 2303.

=====  ==========================================  ==============  ==========================================
run    change                                      patch setup     result
=====  ==========================================  ==============  ==========================================
1      2401, 33 spares on the five nearest         -               the router found no access point to the
       islands                                                     output of island 34's MUX2: 2.1 had routed
                                                                   other nets across the spares' open outputs
2      nets over used pins routed again            -               a net over a used pin ran on Metal5, so
                                                                   the stage stopped rather than change Metal5
3      spares under wires that stay are skipped;   -0.682 ns       islands up to 351 um; the compare's MUX2 in
       first mapping                                               island 9 drove 139 fF and NOT over 153 fF
4      compare in islands 34, 54 and 28            -0.251 ns       bit 8's gate east of its western loads;
                                                                   ``over`` on an AOI21 drove two far buffers
5      NOT over from one XNOR2 to two islands      -1.792 ns       that XNOR2 took 1.48 ns, bit 5's gate 341 um
                                                                   away another 1.28 ns
6      compare in islands 34 and 54 with INV2      +0.523 ns       0 router violations
       drivers, final compare and BUF4 in 34,
       gates of the tightest bits near
7      touched nets under the held spacing rule    +0.727 ns       sign-off: fanout 9 on island 34's BUF4
                                                                   (limit 8); everything else of the whole
                                                                   run passed on run 8
8      bit 2's gate on the east buffer             +0.460 ns       whole sign-off of this layout: see below
9      limit 2303: compare of three cells, 27      +1.615 ns       hold +0.420 ns, 0 router violations,
       spares on six islands                                       0 antennas; the released layout
=====  ==========================================  ==============  ==========================================

Runs 1 and 2 show what 2.1 left for a metal-only change: the spares'
outputs had no net, so the router ran other nets over them. Of the 80 logic
spares in the ten nearest islands, 24 lie under wires on Metal5, clock
nets or held nets, which the stage keeps, so it skips those spares; the
16 other nets over used pins (run 9) are routed again on Metal2 to Metal4.
Runs 3 to 8 placed the 2401 compare, whose eleven inputs and five levels
needed 14 spares on at least three islands. The long hops between islands,
driven by one-drive NOR2, AOI21 and XNOR2 cells, cost 0.6 to 1.5 ns each
until INV2 and BUF4 spares drove them. At 2303 the compare is three cells
in the nearest island, and the patch has 1.6 ns to spare.

A whole sign-off run on run 8's layout (2401, at fc0a657) ended::

  SIGNOFF FAIL gse_dedup_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed, DRC (the kit's deck, 55 minutes), LVS,
antennas, equivalence and frozen among them; the record check failed only
because ``runs/signoff.csv`` had no row for the new level yet. The run's
source folder was written again with the 2303 sources while its later
checks ran, so its rtl, gatesim and mutants verdicts are not claimed for
either limit; DRC and LVS had copied their layout before. Run 9 passed
sign-off's frozen, equivalence, electrical, antenna, parasitics, routing,
clocks and slack checks before the whole recorded run.

Masks
-----

``scripts/def_mask_diff.py`` compares each net's wiring in 2.1's and 2.2's
final DEFs layer by layer (run 9)::

  nets with other wiring: 71
  changed masks: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
  unchanged masks: Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

Metal4 and Via3 change because register outputs of bits 1, 3 and 11 and
two nets over used pins ran on Metal4 in 2.1 and the stage routes each
touched net again as a whole (design review, P6).

Bench time
----------

The first bench patch at 2303 ran 55 s of sign-off bench runs. The patch
committed at 94cf43a (whose message still gives the 55 s) shares one wait
between the writes of 2302 and 2304 on two sets of probe carriers, sends
100 frames a path after the due skip instead of 1,000, and 100 before the
loss instead of 400: 42.3 s at low load, 46.3 s under load. On 2.1's RTL
its two new runs fail (2950 taken as written, 2304 measured as 2304,
``skip_over_limit_lost`` 404), and every mutant of the constant and of the
compare's or the mux's copy of it fails ``timeout_limit``.

Recorded run
------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of
94cf43a with an empty build folder on 8 threads rebuilt 2.1 to its
recorded final DEF (sha256 31f4fef47e5d...), passed its whole sign-off
(``SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``) and every own check of 2.1, then built the
change (final DEF sha256 cc28526d2071..., with the same patch timing as run
9) and ran its own checks, all of which passed. Its sign-off command was
killed by the kernel for want of memory after 24 checks had passed,
because a release run of 2.1 had been started beside it; that release run
was stopped, and the sign-off command of the change was run again on the
same build, alone: `SIGNOFF PASS gse_dedup_eco2: 30 passed; not applicable: rebuilt, levels, faults, record`, every goal met (period 7.50 ns, power 53.52 mW against 76.0 mW, bench_skip_recovery_lost and bench_skip_over_limit_lost 0, cells added, removed, resized and moved 0, 71 nets rerouted).

The release runs on that build, one level after the other: ``SIGNOFF PASS
gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(33 minutes) and ``SIGNOFF PASS gse_dedup_eco2: 31 passed; not applicable:
rebuilt, levels, faults`` (31 minutes, at 04766f6 with the new level's
recorded rows; the record check holds all 23 figures).

Before and after
----------------

Sign-off's figures and the own checks of the recorded runs (2.1 at
9863aa3, record 016; 2.2 from the run above):

==================================  ============================  ============================
figure                              2.1                           2.2
==================================  ============================  ============================
worst setup (sign-off)              +0.128 ns (func, slow)        +0.128 ns (func, slow)
worst hold (sign-off)               +0.098 ns (fast)              +0.098 ns (fast)
typical hold                        +0.185 ns                     +0.185 ns
hold cells                          3,425, 2.00%                  3,425, 2.00% (no cell added)
core_clk skew / insertion           0.541 / 2.280 ns              0.541 / 2.280 ns
rx_a, rx_b skew                     0.118, 0.145 ns               0.117, 0.145 ns
IR at the crossings (own)           0.090% VDD, 0.101% VSS        0.090% VDD, 0.101% VSS
power (sign-off, typical)           53.51 mW                      53.52 mW
glitch estimate (sign-off / flow)   0.039 / 0.313 of VDD          0.039 / 0.313 of VDD
spares used                         0                             27: 7 XNOR2, 4 MUX2, 4 NAND2,
                                                                  4 INV2, 3 NOR2, 3 AOI21, 2 BUF4
cells added, removed, resized,      -                             0, 0, 0, 0
moved
nets rerouted                       -                             71
masks changed                       -                             Metal1 to Metal4, Via1 to Via3
worst patch path (flow)             -                             +1.615 ns setup, +0.420 ns hold
skip_over_limit_lost (bench)        404 (run fails)               0
full-rate, 2950 / 4095 ticks        28,393 / 14,655 lost          0 / 0 lost
backpressure case at 8.51 ns        8,143 lost                    0 lost
==================================  ============================  ============================

2.1's ``skip_over_limit_lost`` comes from the change's bench run on 2.1's
RTL (``make eco-tests-on-frozen-rtl``), where the run fails as it must.


The fragment behind the head
----------------------------

The full-rate skip cases that write GAP_TIMEOUT print one fragment lost
behind the head among those lost while waiting (``gap_skip_held``,
``gap_skip_limit``, ``gap_skip_backpressure``; ``gap_skip``, which keeps
the reset value, prints none). A scratch copy of 2.2's patched full-rate
bench, not committed, printed that fragment and the first four PDUs at the
egress, run on 2.2's RTL:

.. code-block:: text

   TRACE egress cycle 163 number 1 carrier 0 counter 1
   TRACE behind: number 0 index 0 path 0 counter 0 sent cycle 33 skip head 11 skip cycle 37004

(``+case=gap_skip_backpressure``, as ``make eco-full-rate-skip-backpressure``
runs it). The same run of ``gap_skip`` with ``+timeout=256`` written
prints the same fragment (counter 0, path A) and 1 behind the head, where
without the write it prints none. The configuration frame goes ahead of
the traffic on path A, so path B's counter 1 reaches the scoreboard first
and takes the carrier's head, as the specification's section Copies and
window orders (the head is taken from the carrier's first fragment); path
A's counter 0 then lies behind the head and is dropped as late. The block
behaves as specified; the loss comes from the bench's start-up order, and
no check judges it.
