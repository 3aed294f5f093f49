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
7    run 6 with an sg13g2_buf_16 for a register     the whole sign-off of run 6 (at 2dd0221) failed clocks only:
     group past an sg13g2_buf_8's reach from its     13 clock pins at 175 ps, typical corner, against 150 ps, a
     gate (ea9a1a4)                                  slot's start and end registers 1.3 mm from their gate's
                                                     sg13g2_buf_8. 63 groups took sg13g2_buf_16; routed +0.105
                                                     ns (flow), sign-off slack +0.112 ns setup and +0.091 ns
                                                     hold, clocks pass, core_clk skew 0.549 ns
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

Run 7 on the routed database
----------------------------

Run 7 is the layout of release 2.0. Worst setup end of each class at slow
(flow timing, maximum RC, after the ECO round), every class with an end
within 0.3 ns:

=====================================  ====  =======  ======
class (from, to)                       ends  worst    levels
=====================================  ====  =======  ======
scoreboard to release                  25    +0.105   37
bank macro read                        277   +0.117   0
release to release (open)              3     +0.160   24
scoreboard to scoreboard (gap timer)   14    +0.188   24
ingress buffer B read                  32    +0.241   0
ingress buffer A read                  32    +0.247   0
=====================================  ====  =======  ======

No end fails, and no recovery end and no gate enable is within 0.3 ns.
The nearest is a carrier's head to the release reader's committed count,
on the head-of-window path's open cycle. On run 6 the same table had 14
classes within 0.3 ns, the nearest the gap skip plan at +0.078 ns; the
repair of run 7 ended elsewhere, so the test-and-set and mark classes of
run 6 (+0.107 ns and over) are above +0.3 ns here.

Clock tree of run 7 at slow (late, with derates), against run 6 of
record 013 (1.2 at 8.51 ns):

=================================  ========================  ========================
figure                             1.2 (record 013, run 6)   2.0 (run 7)
=================================  ========================  ========================
core_clk insertion                 2.085 / 2.416 / 2.559 ns  1.742 / 2.159 / 2.291 ns
core_clk skew                      0.474 ns                  0.549 ns
gate clock pins                    -                         1.457 / 1.720 / 1.831 ns
registers behind gates             -                         1.983 / 2.144 / 2.255 ns
rx_a / rx_b skew                   0.089 / 0.189 ns          0.222 / 0.149 ns
scan_clk skew over three trees     0.474 ns                  0.549 ns
buffers below the gates            3,411 sg13g2_buf_16       1,456 cells (buf_1 to
                                                             buf_16), 25,182 um2
=================================  ========================  ========================

Insertion is min / mean / max. core_clk's minimum is the ten macro clock
pins, taken early on purpose (banks and ingress buffers); the registers
behind the gates spread 0.272 ns. The skew is 0.05 ns from the limit
because of those early macro clocks.

Before and after
----------------

1.2 at 8.51 ns is its recorded sign-off run (record 013, ``aae9e8b``);
1.2's RTL at 7.50 ns is record 014 (flow timing of the routed database
after the ECO round; no sign-off was run on it); 2.0 is the recorded
sign-off run at ``7fe5e59`` (run 7), with path classes from the flow's
timing of the same routed database. Clock figures are ``make
clock-tree``'s at slow.

===================================  ====================  ====================  ====================
figure                               1.2 at 8.51 ns        1.2's RTL at 7.50 ns  2.0 at 7.50 ns
===================================  ====================  ====================  ====================
worst setup (sign-off)               +0.069 ns             -0.254 ns (flow)      +0.112 ns
query to bank grant                  -                     -0.254 ns             gone (bank claims)
test-and-set                         -                     -0.188 ns             > +0.3 ns
gap timer, skip plan, first missing  -                     -0.171 to -0.183 ns   +0.188 ns
mark to slot state                   -                     -0.172 ns             > +0.3 ns
gap skip                             -                     -0.153 ns             > +0.3 ns
ingress buffer read                  -                     -0.149 ns             +0.241 ns
query to bank input flops            -                     -0.086 ns             gone (bank claims)
reset release (recovery)             -                     -0.061 ns             > +0.3 ns
release open, scoreboard to release  -                     -0.036 ns             +0.105 ns
bank macro read                      -                     +0.114 ns             +0.117 ns
worst hold                           +0.114 ns             +0.096 ns (flow)      +0.091 ns
hold buffers, share of cell area     2.52%, 4,938 cells    2.19%                 2.18%, 3,813 cells
core_clk insertion min / mean / max  2.123 / 2.481 /       1.941 / 2.390 /       1.742 / 2.159 /
                                     2.607 ns              2.523 ns              2.291 ns
core_clk skew                        0.484 ns              0.583 ns              0.549 ns
scan_clk skew over three trees       0.484 ns              -                     0.549 ns
cells (sign-off size; synthesis)     88,809                88,604 (synthesis)    88,931
cell area                            1,860,130 um2         -                     1,703,690 um2
power, typical, workload             50.69 mW (117.5 MHz)  -                     53.80 mW (133.3 MHz)
head-of-window latency               8 cycles              8 cycles (same RTL)   8 cycles; 7 with the
                                                                                 query on the carrier
===================================  ====================  ====================  ====================

In 1.2 at 8.51 ns no class was within reach of failing, so its per-class
figures were not taken; its worst end was inside mover A (descriptor
carrier to counter). "> +0.3 ns" means that no end of the class was
listed by ``scripts/path_classes.tcl`` with a limit of +0.3 ns.

Sign-off
--------

The first clean ``make signoff SIGNOFF_FLAGS=--record``, at ``2dd0221``
(run 6), ended ``SIGNOFF FAIL gse_dedup: 28 passed; failed: clocks`` (13
clock pins at 175 ps at the typical corner, limit 150 ps), with setup
+0.013 ns and hold +0.102 ns, power 54.63 mW. Two own checks failed: ``make
ir-crossings`` held the instance powers to 1.2's 50.7 mW, and ``make
views-compare`` found the two arcs that the path reset fix adds. All
three were fixed (``ea9a1a4``, ``9f3e09c``, ``7fe5e59``).

The second, from a fresh checkout of ``7fe5e59`` with an empty build
folder on 8 threads, took 60 minutes and ended ``SIGNOFF PASS gse_dedup:
29 passed; not applicable: frozen, rebuilt, levels, faults, record``, the
period goal of 7.50 ns and the power goal of 76.0 mW met, and every own
check passed. Excerpts of its report:

::

  PASS  slack        42 of 42 items passed, 226 s
  PASS  clocks       16 of 16 items passed, 472 s
  PASS  power        6 of 6 items passed, 733 s
  PASS  ir           2 of 2 items passed, 1076 s
  PASS  lvs          11 of 11 items passed, 1077 s
  PASS  drc          3 of 3 items passed, 2848 s
  PASS  goals        6 of 6 items passed, 0 s
  figures: ... synth_cells=88931 ... cell_area_um2=1.7037e+06 ...
    power_mw=53.797 period_ns=7.5 setup_slack_ns=0.11217
    hold_slack_ns=0.091371 ...
  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The release run (``signoff run signoff/gse_dedup.toml --release``) at
``fb03482`` on that build ended ``SIGNOFF PASS gse_dedup: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, the record check holding
all 22 recorded figures.
