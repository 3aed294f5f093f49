Layout of release 2.1: spare islands and held nets
==================================================

Release 2.1 lays out 2.0's RTL again with islands of spare cells and with
the held reset and test nets under a noise rule ("gse_dedup
specification", sections Spare cells and Reset and clock net noise). Every
run is the committed flow on 8 threads, from 2.0's synthesis and floorplan
to the routed database. Figures are the flow's own (slow corner,
maximum-RC extraction; hold at fast) unless named as sign-off's.

The noise baseline
------------------

On 2.0's layout the placement stage had warned that switching neighbours
could move the core reset spine by up to 0.73 of the supply
(reset_spine_7_net, and 0.71 on reset_spine_5_net; the log lines are in
``tools/log_excerpts.rst``, section Release 2.1).

``make reset-noise`` (the victim nets of 2.1, limit 0.42 of VDD) on 2.0's
sign-off parasitics (the recorded run at 7fe5e59) and on the flow's own
extraction of the same layout:

=========================  ==================  ==================
net                        sign-off's (VDD)    flow's (VDD)
=========================  ==================  ==================
reset_spine_5_net          0.039               0.358
reset_spine_7_net          0.085               0.199
net3832 (scan_en)          0.358               0.502
net25361 (scan_en)         0.285               0.438
net30680 (rx_a_rst_n)      0.337               0.414
net4192 (to abort_b_sync)  0.161               0.414
=========================  ==================  ==================

Both extractions give a Ctot of about 270 fF on reset_spine_5_net, but
sign-off's puts 5% of it in coupling and the flow's 49%. Sign-off's run
grounds couplings under 0.1 fF, yet a second extraction with the same
rules and no threshold gave the same figures, so the difference lies in
how the two extractors split the capacitance, not in the threshold. The
check reads both. On the flow's extraction 2.0 fails on net3832 (an
sg13g2_buf_1 of the scan_en tree that drives 190 fF beside switching
data) and net25361, and every one of its 4,471 victim nets lacks the
routing rule. The spine itself stays well below the 0.71 to 0.73 of the
placement warning, which was an estimate before routing.

Runs
----

===  ==============================================  ============================================================
run  change                                          result
===  ==============================================  ============================================================
1    islands inserted on the global placement,       240 islands of 20 cells (4,800), about 3.7% of the cell
     lattice of 125 um reach over the logic cells,   area; not carried on
     16 spares and 4 ties an island
2    lattice of 135 um, island at the centre of its  207 islands (3,105 cells), 2.75% at placement; port and
     cells, 11 spares and 4 ties an island           repair buffers placed after the islands stood up to 176 um
                                                     from a spare (input30734 at the west edge)
3    islands from the legal placement                172 islands (2,580 cells), 2.17% routed; a repair buffer
                                                     added later (rebuffer15073, west column) stood 162 um from
                                                     a flop spare, since cells can come where no logic was
4    islands over the rows (every 10 um of every     192 islands (2,880 cells), 219.6 um2 each, about 2.4%,
     row) instead of the cells                       too close to 2.5%; not carried on
5    the state bit's enable on the spare flop's own  192 islands of 13 cells (2,496), 194.2 um2 each, 2.15%;
     scan mux (one mux2 less), the AOI inputs tied   worst reach 143.6 um (sg13g2_dlygate4sd3_1); held nets at
     high (three ties an island), held nets at       twice the spacing (4,204 nets); routed +0.087 ns, hold
     twice the spacing (d281c38, 367f7a1)            +0.098 ns, 0 router violations, hold cells 1.98%
6    the rule and the check on the path reset        4,252 held nets; the request net into abort_b's
     requests through the gate with scan_mode, the   synchronizer (net4192, 265 fF) 0.517 -> 0.288 of VDD on the
     synchronizers' inner stages and outputs, rst_n  flow's extraction; routed +0.118 ns, hold +0.104 ns, 0
     and scan_mode (design review N1 and N3,         router violations, hold cells 2.00%; worst estimate 0.313
     12d1f1f)                                        (net45106, scan_en)
===  ==============================================  ============================================================

Run 5's glitch estimates: sign-off's extraction 0.102 of VDD at worst (a
scan_en net), the flow's 0.325 (net45106, scan_en) with the spine at 0.287
(reset_spine_5_net) against 0.358 in 2.0. The quick sign-off of run 5
(slack, electrical, clocks) passed with setup +0.033 ns and hold +0.089 ns.
Its worst setup path runs from the release scheduler to the reader's open
PDU flag through two long nets (an sg13g2_buf_2 on 170 fF and an
sg13g2_nor2_1 on 48 fF), the same class as 2.0's worst (+0.112 ns). A
partial sign-off of run 5 (size, equivalence, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, IR, corners, constrained,
gatesim) passed every check it ran, so neither the unclocked spare flops
nor their open outputs are flagged.

The rule keeps the spine under the limit only because the spine's drivers
are strong (sg13g2_buf_16, about 1 kOhm): with Cc/Ctot of 0.39 on the
flow's extraction a weak driver would take most of it. The tap and tree
buffers below the spine are sized by repair, and the check covers them as
victims.

Sign-off runs
-------------

A whole ``make signoff`` from a clean checkout of run 6 at 9884275 passed
every check it reached but one::

  FAIL  parasitics   0 of 3 items passed, 247 s
        fail slow_1p08V_125C: 1 of 112717 loaded nets have no or partial
        parasitics (unrouted or open?): spare_i143_tielo_0_net

The router's wiring check found no fault on that net, and its metal joins
all nine pins. Sign-off's extraction built two resistor trees for it, one
from the tie's output and one through the spares' inputs: the router had
written a branch of Metal2 (up to the tie's via) ahead of the paths that
its start point lies on, and the database reader joins a path only at its
start. With that one path moved after the others, a second extraction
read the net whole. ``scripts/def_order_paths.py`` now puts each net's
paths in such an order in the final DEF (104,520 of 112,781 nets
reordered, the same metal), and an extraction of the reordered DEF reads
all 112,717 loaded nets whole. The run was stopped once its LVS had
passed, and its own checks, run by hand on its build, all passed.

The recorded run, a clean ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh checkout of 9863aa3 with an empty build folder (68 minutes, 8
threads), built the same layout (final DEF sha256 31f4fef47e5d...), rebuilt
2.0 to its recorded final DEF and ended::

  PASS  parasitics   3 of 3 items passed, 259 s
  PASS  slack        42 of 42 items passed, 290 s
  PASS  clocks       16 of 16 items passed, 473 s
  PASS  lvs          11 of 11 items passed, 1235 s
  PASS  drc          3 of 3 items passed, 3127 s
  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed, among them::

  release-2.0: final DEF sha256 7f234005f730..., as recorded
  ok    slacks_previous_shift_fast: 360 port slacks under the release before's hand-off constraints, worst +0.1513 ns (scan_in[1] hold)
  views-compare: pins, outline and budgets as in the release before
  spare-reach: PASS 192 islands, 2496 spares, worst reach 143.6 um within 150 um
  reset-noise: PASS 4254 victim nets of 26 roots, worst 0.039 of VDD on net3789 (scan_en), limit 0.42
  reset-noise: PASS 4254 victim nets of 26 roots, worst 0.313 of VDD on net45106 (scan_en), limit 0.42

The two reset-noise lines are sign-off's extraction and the flow's. The
release run (``signoff run signoff/gse_dedup.toml --release``) at
8d5c704, on the build of the recorded run, ended::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults

The route stage of the recorded run still warns that neighbours could
move reset_spine_5_net by 0.63 to 0.69 of the supply (its own estimate,
``tools/log_excerpts.rst``, section Release 2.1), where ``make
reset-noise`` gives reset_spine_5_net 0.278 of VDD on the
flow's extraction and under 0.01 on sign-off's. The route stage of 2.0
warned of 0.62 on one net, so by the flow's own estimate the rule did not
lower the spine's figure; the README keeps this open.

Before and after
----------------

Sign-off figures of the recorded runs (2.0 at 7fe5e59, 2.1 at 9863aa3);
clock figures from ``make clock-tree`` (slow, late derate), glitch
estimates from ``make reset-noise`` with 2.1's victim nets.

===============================  ===============================  ===============================
figure                           2.0                              2.1
===============================  ===============================  ===============================
worst setup (func, slow)         +0.112 ns (release reader)       +0.128 ns (bank 1 read)
worst hold (fast)                +0.091 ns                        +0.098 ns
typical hold                     +0.152 ns                        +0.185 ns
hold buffers                     3,813 cells, 2.18%               3,425 cells, 2.00%
core_clk insertion, skew         1.742 / 2.159 / 2.291, 0.549 ns  1.739 / 2.143 / 2.280, 0.541 ns
rx_a_clk insertion, skew         2.089 / 2.226 / 2.311, 0.222 ns  2.150 / 2.203 / 2.267, 0.118 ns
rx_b_clk insertion, skew         2.092 / 2.157 / 2.241, 0.149 ns  2.102 / 2.175 / 2.247, 0.145 ns
scan_clk skew, three trees       0.549 ns                         0.541 ns
placed cells (fill aside)        112,377                          113,983 (111,487 without spares)
cell area                        1,703,690 um2                    1,732,115 um2 (1,694,840 without)
spare cells, share               none                             2,496 in 192 islands, 2.15%
power (typical, workload)        53.80 mW                         53.51 mW
held-net glitch, sign-off's      0.358 of VDD (net3832)           0.039 of VDD (net3789)
held-net glitch, flow's          0.502 of VDD (net3832)           0.313 of VDD (net45106)
reset spine, flow's extraction   0.358 (reset_spine_5_net)        0.280 (reset_spine_6_net)
flow's warning on the spine      0.71 to 0.73; routed 0.62        0.71 to 0.73; routed 0.63 to 0.69
===============================  ===============================  ===============================
