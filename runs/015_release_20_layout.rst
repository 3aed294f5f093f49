Layout of release 2.0 at 7.50 ns
================================

Record 014 laid out 1.2's RTL at 7.50 ns (routed -0.254 ns, 142 failing
ends) and planned the fixes. This record keeps the layout runs that
decided which of them went in. Every run is the committed flow on 8
threads from synthesis to the routed database, with the functional SDC at
7.50 ns and 0.256 ns of setup uncertainty. Figures are the flow's own
(slow corner, maximum-RC extraction after routing; hold at fast) unless
named as sign-off's, and clock figures are ``make clock-tree``'s. Path
classes are those of ``scripts/path_classes.tcl`` and ``.py`` (record
014).

Runs
----

===  ==============================================  ============================================================
run  change                                          result
===  ==============================================  ============================================================
1    1.2's RTL, the level below the register gates   cells below the gates 150,706 -> 22,733 um2; core_clk
     designed in the tree stage (groups of at most   mean insertion 2.390 -> 2.177 ns, skew 0.583 -> 0.504 ns;
     8 registers by location, one buffer per group   routed -0.254 -> -0.219 ns (7605d79). Two earlier settings
     sized for the clock-pin slew, at most 4 loads   of the designed level lost on skew (0.663 and 0.610 ns)
     a gate)                                         and were not kept
2    run 1 with the ingress buffers' read clocks on  2P read into mover A and B -0.100 / -0.149 ->
     the tree net that arrives about 0.3 ns before   +0.259 / +0.183 ns (read clocks 0.33 ns ahead); port B
     the mover registers                             input hold at fast +0.168 / +0.132 ns (e440d5a)
3    run 2 with a designed spine for the             reset recovery at the bank channels -0.061 ns (43 repair
     synchronized core reset (sg13g2_buf_16 up the   buffers, 6.5 ns) -> no recovery end within 0.3 ns at
     east column, one tap per band of flops)         placement (ccc297c)
4    runs 1 to 3 with the path reset fix (G17) in    routed -0.417 ns, -0.080 ns after the ECO round; 9 failing
                                                     ends, 8 of them query to bank grant (scoreboard head to the
                                                     movers' write grant), one aligner to skid buffer -0.017 ns
5    the ECO round repeated while an end fails, at   not laid out on run 4 alone; in run 6 one round left no
     most three rounds (1f324a8)                     failing end, so no second round ran
6    bank claims from flops (R1, 219b418)            synthesis 88,941 cells; placement -0.076 ns (macro reads
                                                     only, 112 ends); tree +0.067 ns; global route -0.080 ->
                                                     +0.050 ns after repair; routed -0.408 ns, +0.078 ns after
                                                     one ECO round, hold +0.128 ns, 0 router violations
===  ==============================================  ============================================================

Run 4 is 1.2's pipeline with every layout change: what was left failing
was the query to grant class alone, the deepest logic of record 014 (60
levels from the scoreboard's head through the releasable flags, the
release's open and the bank arbitration to the movers' write grant). The
layout had given all it could there, so the class was cut in the RTL by
R1: the bank arbitration takes claims from flops and no longer waits on
the query's answer. With R1 the worst class at placement fell from -0.731
ns (placement of run 4) to the macro reads, which the early macro clocks
cover. R2 to R6 were not taken, since their classes pass on run 6's
routed database.

Run 6 on the routed database
----------------------------

Worst setup end of each class at slow (flow timing, maximum RC, after the
ECO round), every class with an end within 0.3 ns:

=====================================  ====  =======  ======
class (from, to)                       ends  worst    levels
=====================================  ====  =======  ======
scoreboard to scoreboard (gap skip     286   +0.078   23
plan, gap timer, first missing slot)
release to release (open)              15    +0.094   38
scoreboard to release                  27    +0.101   38
bank macro read                        281   +0.106   0
mover A to scoreboard (test-and-set)   53    +0.107   37
mover B to scoreboard (test-and-set)   108   +0.109   34
mover B to unit FIFO B                 6     +0.118   37
mover A to mover A                     14    +0.119   33
mover B to mover B                     19    +0.137   38
mover B to scoreboard, gate enable     6     +0.181   15
mover A to unit FIFO A                 5     +0.225   38
ingress buffer B read                  32    +0.234   0
ingress buffer A read                  32    +0.236   0
mover A to scoreboard, gate enable     3     +0.249   23
=====================================  ====  =======  ======

No end fails, and no recovery end is within 0.3 ns. The nearest is the
gap skip plan (``head_q`` of a carrier to ``skip_gap_q``), which is not on
the head-of-window path. The worst gate enable has +0.181 ns.

Clock tree of run 6 at slow (late, with derates), against run 6 of
record 013 (1.2 at 8.51 ns):

=================================  ========================  ========================
figure                             1.2 (record 013, run 6)   2.0 (run 6)
=================================  ========================  ========================
core_clk insertion                 2.085 / 2.416 / 2.559 ns  1.742 / 2.129 / 2.312 ns
core_clk skew                      0.474 ns                  0.570 ns
gate clock pins                    -                         1.487 / 1.711 / 1.817 ns
registers behind gates             -                         1.943 / 2.132 / 2.259 ns
rx_a / rx_b skew                   0.089 / 0.189 ns          0.243 / 0.120 ns
scan_clk skew over three trees     0.474 ns                  0.570 ns
buffers below the gates            3,411 sg13g2_buf_16       1,456 cells (buf_1 to
                                                             buf_8), 23,810 um2
=================================  ========================  ========================

Insertion is min / mean / max. core_clk's minimum is the ten macro clock
pins, taken early on purpose (banks and ingress buffers); the registers
behind the gates and the free registers have the same mean (2.132 and
2.125 ns). The skew is within 0.03 ns of the limit because of those early
macro clocks; the registers behind the gates spread 0.316 ns.
