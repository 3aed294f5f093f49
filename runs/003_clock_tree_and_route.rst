Clock trees, routing and the first sign-off of the routed block
===============================================================

Runs from the closed placement (record 002) to GDS, on 8 threads. The
router is fast here: the tree takes about 1.5 minutes, global routing 10 s
and detailed routing about 25 s.

The first tree, at the default buffer spacing of 150 um, had 4.0 to 4.3 ns
of core_clk insertion and 47 levels. The tree builder had moved each clock
mux to the middle of its sinks (the core mux to y = 2302 um) and then
buffered the wire from the port to the mux. The muxes are now fixed in
place before the tree is built. Buffer spacings of 150, 400, 600 and
1000 um gave 3.5 to 3.8, 3.1 to 3.4, 2.7 to 3.0 and 2.6 to 2.9 ns; 1000 um
was kept, with a skew bound of 0.2 ns (tree skew 359 to 180 ps).

Shift-mode hold showed false misses of -2.7 ns (rst_n removal, eg_ready)
until the shift scenes were defined before the shift constraints were read,
since the mean-arrival procedure found no arrivals and dropped its reference
pin. Both modes are now timed in one session as four scenes, so hold repair
covers shift mode too.

The ingress buffer clock pins are taken off their nets before the tree and
hung afterwards on the nearest leaf net with room. The banks stay behind
their clock gates, which the tree taps about 0.66 ns early, so the bank
clocks arrive about 0.3 ns before the registers.

The first sign-off of the routed block failed three items::

  fail hold/func/slow_1p08V_125C: -0.032892 ns (at least 0), rx_b_data[1] to ingress_b.port_data[1]$_DFF_P_/D
  fail hold/shift/fast_1p32V_m40C: -0.014774 ns (at least 0), scan_in[0] to mover_a.buffer_word[0]$_DFF_P_/SCD
  fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.5338 ns (at most 1.2), ... 2399 of 12330 port registers over

In shift mode scan_en reaches every flop, so every flop counts as a port
register, and the rx trees (1.17 ns) ran far ahead of the core mean
(2.70 ns). The fixes were a hold ECO round on the routed database (margin
0.1 ns, incremental global route, detailed route) and delay cells at each
rx tree root that bring the rx trees to about 0.45 ns before the core mean.
The flow also read setup 0.28 ns better than sign-off, because sign-off
scales extracted capacitance by 1.12 at the slow corner and 0.88 at the
fast one; the flow now scales its own parasitics the same way.

=======  ====================================  ==========  ==========  ==============
run      change                                setup (ns)  hold (ns)   scan_clk skew
=======  ====================================  ==========  ==========  ==============
1        first routed block                    +0.164      -0.033      1.94 ns
2        hold ECO, rx root delay cells         +0.062      +0.100      0.754 ns
5        rx target nearer the core mean,       +0.179      +0.101      0.561 ns
         muxes at the rx clock pins' height
=======  ====================================  ==========  ==========  ==============

Setup and hold are sign-off's worst over modes and corners; scan_clk skew
is the own clock-tree check over all three trees in shift mode. Run 5 has
0 router violations, 0 antenna violations, 2,915 hold cells (2.01% of the
standard-cell area) and core_clk insertion of 2.66 to 2.94 ns with nominal
parasitics. The own clock-tree check first read the nominal extraction at
both corners; with the slow corner on the maximum-RC extraction, as
sign-off times it, core_clk reaches 3.038 ns (target under 3.0 ns) and
scan_clk over the three trees 0.630 ns of skew (target under 0.6 ns)::

  FAIL  slow       core_clk  9941 sinks (10 macro pins), insertion 2.752 / 2.898 / 3.038 ns ...
  FAIL  shift_slow scan_clk 12342 sinks (12 macro pins), insertion 2.589 / 2.993 / 3.218 ns ..., skew 0.630 ns

Both stay open. Clock wires kept to Metal4 and Metal5 (a quarter of
Metal2's resistance) or a hand-built trunk up the bank column should
shorten the core tree; neither was run.

The committed scripts rebuild run 5 byte for byte (the final DEF and
netlist are identical). The whole sign-off run was made on an intermediate
layout of the same flow (setup +0.125 ns, hold +0.100 ns) and passed every
check but record, DRC with the extra rules and LVS included::

  SIGNOFF FAIL gse_dedup (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run on run 5 passed lock, design, size, bench, placement,
structure, coverage, grid, antenna, crossings, equiv, macros, parasitics,
electrical, slack, corners and gatesim, and was then killed when the
machine ran out of memory with two sign-off runs at once.

Global routing does not fit the wires on the tracks with the adjustments
of 0.65, 0.5 and 0.15, and about 28% of the wire goes off-track on the
upper layers in its first pass; the overflow left is against the reduced
capacity only, and detailed routing is clean. The hot spot is the
scoreboard (104% in its densest gcells).
