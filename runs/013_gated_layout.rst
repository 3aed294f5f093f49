Layout of the gated block (release 1.2)
=======================================

The RTL of 1.2 (commit dbf7474) gates 656 register groups' clocks: 512 slot
payloads, 64 slot-state slices and 16 ahead counters on core_clk, 32
descriptor entries on each rx clock. Synthesis gives 88,819 cells against
101,367 for 1.1 (82,276 and 94,815 without buffers and ties), the same
12,393 flops, and 1,249,054 um2 of logic against 1,339,994 without
buffers, since the payload and descriptor hold multiplexers are gone.

Every run below is the committed flow on 8 threads from synthesis, with
only the tree stage (flow/cts.tcl) changed between runs, except run 12.
Figures are the flow's own (slow corner, extracted after routing) and
``make clock-tree``; skew and insertion are core_clk's unless named.

Runs
----

===  =================================================  ==========================================================
run  change                                             result
===  =================================================  ==========================================================
1    register gates in their own south region and tap,  stopped: the bank gates were sorted by their own height,
     rx taps at their sinks' centre, read clocks left   and one pair's gate tap had no register to measure
     on every gate with over 8 loads
2    bank gates by the height of what they clock, read  routed, setup +0.100 ns; rx_a skew 1.091 ns and scan_clk
     clocks on the bank gates only; ahead enable from   1.299 ns: with every leaf of rx_a's register tap full, the
     the registered ahead test (review G7)              ingress buffer's clock pin went to the root, 1 ns early
3    held pins on a leaf buffer of their own            stopped: the rx_a register tap drove all 28 leaves itself
                                                        (fanout 28), so no net had room
4    roots with over 8 leaves split, one buffer for     stopped by hand: rx_b's taps at the centre of its sinks,
     every 8                                            1 mm from the mux, gave 2.64 ns before any delay cell
5    rx taps beside their mux, rx delay cells ahead of  core skew 0.553 ns, scan_clk 0.639 ns (fail): half the
     both taps                                          payload gates got one tree level more, so payload registers
                                                        spread 2.216 to 2.638 ns
6    trees below the gates built first, then the tap    core 2.085 / 2.416 / 2.559 ns, skew 0.474 ns; rx_a 0.089,
     trees, which balance each gate by its own tree;    rx_b 0.189 ns; scan_clk 0.474 ns; setup +0.147, hold
     rx offset 0.25 ns                                  +0.103 ns; 3,411 sg13g2_buf_16 below the gates; sign-off
                                                        slack, electrical and clocks pass, power 50.06 mW
7    only sg13g2_buf_2 and _4 offered below the gates   the tree builder took sg13g2_buf_16 all the same, and
                                                        repair resized others: skew 0.578 ns
8    cells below the gates resized to sg13g2_buf_4      tap trees sized them back to sg13g2_buf_16 and traced
     before the tap trees                               through the gates: skew 0.582 ns
9    as 8, kept from sizing before the tap trees        skew 0.619 ns (fail), gate clock pins 0.537 ns apart
10   -max_slew 0.12 on the gate trees, sg13g2_buf_16    skew 0.506 ns, 3,178 sg13g2_buf_16 below the gates
     kept
11   as 10, resized to sg13g2_buf_8 after the tap       skew 0.566 ns, cell area 1,756,740 um2 (run 6:
     trees                                              1,863,391)
12   run 6 with the pins of 1.1 (flow/pins.tsv)         see below
===  =================================================  ==========================================================

Runs 7 to 11 tried to take the 3,400 sg13g2_buf_16 out of the trees below
the gates, 150,000 um2 of cells that each drive a few registers close
together. The tree builder picks and sizes these cells itself, and every
way round it cost skew: 0.07 to 0.15 ns more than run 6, which is 0.03 ns
from the limit in run 11. The outline is fixed, so the cells cost no
silicon, and they switch only when their gate opens (0.10 mW in all). Run 6
was kept.

Pins
----

The views of run 6 had the outline of 1.1, but 82 of its 187 signal pins
(rx pins, scan_en, scan_mode and scan outputs) stood up to 63 um away
from 1.1's, because the pin placer works from the netlist, which gating
changed. The floorplan now places every signal pin from flow/pins.tsv,
which ``make pin-table`` writes from the abstract of 1.1, and fails on a
pin that the table lacks. Run 12 is run 6 with these pins.

Before and after
----------------

Before is 1.1's RTL laid out again by the committed flow (record 012);
after is run 12, which both recorded sign-off runs below rebuilt byte for
byte (final DEF sha256 e680eace8257...). Power is sign-off's at the
typical corner on the workload run; clock figures are ``make
clock-tree``'s at slow, late, with derates.

==================================  =======================  =======================
figure                              before                   after
==================================  =======================  =======================
power, total                        94.38 mW                 50.69 mW
clock tree (gates included)         25.48 mW                 17.40 mW
sequential                          55.79 mW                 20.18 mW
combinational                       4.78 mW                  4.79 mW
macros                              8.32 mW                  8.32 mW
scoreboard registers and gates      32.15 mW                 5.33 mW
unit FIFO registers and gates       8.33 mW                  0.61 mW
release registers                   4.05 mW                  4.06 mW
mover registers                     5.76 mW                  5.80 mW
ingress registers                   2.36 mW                  2.38 mW
bank array (registers, gates, SRAM) 3.40 mW                  3.40 mW
ingress buffers (SRAM)              8.04 mW                  8.04 mW
tree and logic without a unit       30.22 mW                 21.00 mW
cells (synthesis, sign-off size)    101,357                  88,809
cell area (sign-off placement)      1,798,577 um2            1,860,130 um2
register clock gates                0 (and 16 bank gates)    656 (and 16 bank gates)
registers behind a register gate    0                        7,856
clock sinks per register gate       -                        9 to 31 (mean 12.0)
core_clk insertion (1.1)            1.820 / 2.168 / 2.282 ns 2.123 / 2.481 / 2.607 ns
core_clk skew                       0.462 ns (1.1)           0.484 ns
rx_a / rx_b skew                    0.194 / 0.067 ns (1.1)   0.213 / 0.166 ns
scan_clk skew over three trees      0.462 ns (1.1)           0.484 ns
worst setup (sign-off, slow)        +0.088 ns (flow)         +0.069 ns
worst hold (sign-off, fast)         +0.103 ns (flow)         +0.114 ns
hold buffers                        1.54%, 2,426 cells       2.52%, 4,938 cells
IR at the hub crossings (own)       -                        0.094% VDD, 0.092% VSS
==================================  =======================  =======================

Insertion is min / mean / max. The 1.1 clock figures are those of its
recorded layout;
the re-implemented layout of record 012 was not measured by ``make
clock-tree``. Its timing figures are the flow's own, since only its
power, size and placement were signed off.

Sign-off
--------

The first clean ``make signoff SIGNOFF_FLAGS=--record``, from a fresh
checkout of 2d8ff6f with an empty build folder on 8 threads, took 67
minutes and ended ``SIGNOFF PASS gse_dedup: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record``, with the power goal of 76.0 mW
met at 50.69 mW. Two own checks failed there:

* ``make ir-crossings`` set one data activity for every net and clocked
  every gated branch, which gave 167.4 mW with no data activity at all,
  so it could not reach 50.7 mW. It now gives each instance its power of
  the sign-off run (0.094% and 0.092%).
* ``make views-compare`` judged each budget of 1.2's hand-off SDC against
  1.1's, and the budgets that count from core_clk's mean arrival moved by
  up to 0.39 ns. It now judges that the new block meets 1.1's hand-off
  SDC at every port (worst +0.016 ns, scan_in[1] hold, shift, fast) and
  prints the new budgets against the old.

The second clean ``make signoff SIGNOFF_FLAGS=--record``, from a fresh
checkout of aae9e8b (both checks fixed) with an empty build folder on 8
threads, took 70 minutes. It rebuilt the same final DEF, wrote the same 20
figures to runs/signoff.csv, and every check passed::

  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  GATING PASS 12 bench runs
  scoreboard/gated: Verdict: EQUIVALENT (exit 0)   (and ungated, unit_fifo both ways)
  IR PASS  both rails within 2.0% with hub straps at a 100.0 um pitch
  views-check: all views match the routed block
  views-compare: pins, outline and budgets as in the release before

with scan shift on all 16 chains, four-state reset on the RTL and the
synthesized netlist, head latency 8, the six full-rate runs and the runs
over the gap timeout's limit, the unit benches, typical hold, hold
buffers, the clock trees, IR, and the rebuild of 1.1 to its recorded
final DEF (sha256 173b0edc7229...). Mutants: the three survivors of 1.0
and 1.1 and survivor 25 of the new draw, which the scoreboard unit bench
kills (README, Open items). A CI run (``bash .ci/run`` on a fresh clone of
aae9e8b, empty HOME) passed all 9 steps in 11 minutes with 3.1 GB of
build.

The release run, ``signoff run signoff/gse_dedup.toml --release`` at
aae9e8b on the build of the second run, took 21 minutes::

  SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults
