Clock trunk for core_clk
========================

Record 003 left two own clock targets missed at the slow corner with
maximum-RC parasitics::

  FAIL  slow       core_clk  9941 sinks (10 macro pins), insertion 2.752 / 2.898 / 3.038 ns ...
  FAIL  shift_slow scan_clk 12342 sinks (12 macro pins), insertion 2.589 / 2.993 / 3.218 ns ..., skew 0.630 ns

Cause
-----

The tree builder buffered the whole strip from the core_clk mux with
repeaters up to 1000 um apart and balanced every branch to the far banks,
4.3 mm away. Its buffers sat 13 to 16 deep between the mux and a register,
at about 0.2 ns a level, so even the nearest sinks arrived at 2.75 ns. The
rx trees were delayed towards that late core mean for the shift-mode skew,
which left them at 2.64 ns against their 2.7 ns target.

Fix
---

The flow now builds the core_clk distribution from the floorplan
(flow/cts.tcl, "CORE CLOCK TRUNK" to "TAP BALANCE"), as the specification's
clocking section derives it:

* four sg13g2_buf_16 up the east column at a pitch of at most 1.3 mm, their
  nets on Metal4 and Metal5 under a rule of double width and spacing
* at each bank pair a register tap and a gate tap, and one tap for the
  south zone off the second trunk buffer, each at the centre of its sinks,
  found from the banks' positions
* the tree builder run with -clk_nets on the register taps and the rx roots
  only, so it keeps the trunk
* two-level read clocks behind each read gate, and a buffer ahead of each
  bank gate
* delay cells ahead of the earlier taps, so that every region's latest
  register meets that of the latest region; the rx roots then go to the
  core mean
* clock nets above the registers routed on Metal4 and Metal5
* the routed hold round (flow/route.tcl) started whenever an end is under
  the whole hold margin of 0.1 ns, not half of it

Runs
----

Each run went through the tree stage; runs 3 to 6 were routed and checked
with ``make clock-tree``.

1. Trunk and taps, with the gate taps and the read gates' nets given to the
   tree builder. It built four levels for each bank's 64 read registers,
   which lie in one row across the bank's width, and put the read registers
   0.6 ns after the bank clock (read registers up to 2.99 ns estimated).
2. Gate taps kept from the tree builder, and clock layers set so that the
   estimate prices the trunk on Metal4 and Metal5 (trunk segments 0.42 down
   to 0.33 ns). The read registers, still four levels deep, were the latest
   at 2.58 ns, with the bank clocks at 1.62 ns.
3. Two-level read clocks and the tap balance. Routed: core_clk 1.792 /
   2.169 / 2.330 ns with 0.538 ns of skew, the earliest pin a bank clock.
   The rx trees were set 0.1 ns before the core mean of the tree stage's
   estimate and came out 0.34 ns before the routed mean, so scan_clk had
   0.738 ns of skew.
4. A buffer ahead of the bank gates and the rx target moved 0.2 ns after the
   estimated core mean. The buffer was also put ahead of the read gates,
   whose nets by then had two pins, which moved the whole tree 0.1 ns later
   (skew 0.534 ns for both core_clk and scan_clk).
5. The buffer on the bank gates only, found by the macro pin that they
   drive. All clock targets met. Sign-off's slack check failed one end,
   which the flow read at +0.065 ns, so its routed hold round (started
   under 0.05 ns) did not run::

     fail hold/shift/fast_1p32V_m40C: -0.006157 ns (at least 0), scan_in[1] to mover_a.job_unit[4]$_DFFE_PP_/SCD; 1 of 37730 endpoints miss

   The chain head's clock arrives 0.23 ns after the mean that the scan_in
   budget counts from. Record 003 met the same kind of miss (scan_in[0]).
6. The routed hold round now starts under the full 0.1 ns margin. It added
   914 hold cells and rerouted them cleanly.

The rx offset allows for two things seen in runs 3 and 4: scan_clk reaches
the core mux 0.13 ns after the rx muxes, and the routed rx trees come about
0.1 ns earlier against the core tree than the tree stage estimates.

Results
-------

Run 6, ``make clock-tree``::

  ok    slow       core_clk  9941 sinks (10 macro pins), insertion 1.912 / 2.183 / 2.339 ns (min / mean / max), skew 0.426 ns, ...
  ok    slow       rx_a_clk  1217 sinks ( 1 macro pins), insertion 2.122 / 2.171 / 2.208 ns (min / mean / max), skew 0.086 ns, ...
  ok    slow       rx_b_clk  1184 sinks ( 1 macro pins), insertion 2.157 / 2.178 / 2.253 ns (min / mean / max), skew 0.096 ns, ...
  ok    shift_slow scan_clk 12342 sinks (12 macro pins), insertion 2.106 / 2.342 / 2.533 ns (min / mean / max), skew 0.426 ns, ...
  info  fast       core_clk  9941 sinks (10 macro pins), insertion 0.768 / 0.881 / 0.976 ns (min / mean / max), skew 0.208 ns

The earliest core_clk pin is a bank clock (bank 0) and the latest a write
register of bank 3. In run 5 the bank clocks arrived 0.29 to 0.31 ns
before their read registers, and the read path kept 1.107 ns of setup
slack at the slow corner (bank 5, maximum RC).

==========================  =====================  =====================
slow corner, maximum RC     record 003, run 5      run 6 of this record
==========================  =====================  =====================
core_clk insertion (max)    3.038 ns               2.339 ns
core_clk insertion (mean)   2.898 ns               2.183 ns
core_clk skew               0.286 ns               0.426 ns
rx_a_clk / rx_b_clk max     2.637 ns               2.208 / 2.253 ns
rx_a_clk / rx_b_clk skew    -                      0.086 / 0.096 ns
scan_clk over three trees   0.630 ns               0.426 ns
cells, mux to register      13-16 / 8 / 7          7-10 / 6 / 8
clock cells per tree        1639 / 196 / 198       1688 / 186 / 205
flow setup WNS (slow)       +0.117 ns              +0.114 ns
hold cells (share)          2,915 (2.01%)          2,663 (1.63%)
typical hold WNS            +0.167 ns              +0.210 ns
==========================  =====================  =====================

Cells and clock cells are given for core_clk, rx_a_clk and rx_b_clk,
counted on each routed database between the mux and the registers (clock
gates left out; delay cells counted). The core skew grew because the bank
clocks now count 0.3 ns ahead of their registers; the registers alone
spread over about 0.24 ns (2.09 to 2.34 ns). Routing was clean in every
run (0 router violations, 0 antenna violations).

Open points
-----------

* The third trunk segment feeds four taps over branches of about 450 um
  and carries 0.52 pF, so its slew is 0.215 ns against the 0.15 ns of the
  derivation. The delay cell at the latest tap (pair 1) then takes 0.47 ns.
  A buffer at each channel's end of the branches would sharpen it.
* The tap balance and the rx target read the placement estimate, which was
  0.1 to 0.15 ns early for core_clk against the routed tree; the rx offset
  is set from the routed runs, not derived.
* Sign-off was run with ``--only slack,electrical`` on runs 5 and 6. Its
  clocks check (port-register spread in shift mode, clock-pin slew), DRC,
  LVS and the whole run were not run. On run 6::

    PASS  electrical   19 of 19 items passed, 494 s
    PASS  slack        42 of 42 items passed, 496 s
    figures: period_ns=8.51 setup_slack_ns=0.10126 hold_slack_ns=0.10005

Channel buffers and the derived rx offset
-----------------------------------------

The open points above had one cause: the taps of pairs 0 and 1 hung on the
third trunk segment through branches of about 450 um, so the segment
carried 0.52 pF and its slew of 0.22 ns slowed the fourth trunk buffer and
the delay cells at the far ends of the branches. Read on the routed
database of run 6::

  clknet_trunk_2  Total capacitance: 0.5238-0.5244   slew at clkbuf_trunk_3/A 0.229 ns
  clknet_trunk_3  Total capacitance: 0.3286-0.3295
  pair_1 delay cell  input slew 0.267 ns, 0.38 ns in the cell, 0.47 ns from the trunk buffer

The flow now places a channel buffer (sg13g2_buf_16) on the trunk at the
east end of each channel, found from the bank pairs, and hangs the pair's
register and gate taps on it. The tap balance swaps a delay cell that
overshoots its target by more than 0.03 ns for the next smaller one; in
run 7 the coarse steps had left pair 1 0.06 ns late in the estimate, and it
became the latest region routed. The rx offset is now the sum of two terms
measured on the routed trees (the specification's clocking section gives
them), 0.35 ns in place of 0.2 ns.

Both runs went through the tree stage, routing and the final stage on the
placed database of run 6.

7. Channel buffers and the derived rx offset. Routed: core_clk 1.842 /
   2.180 / 2.319 ns with 0.477 ns of skew, between the bank 3 clock and a
   write register of bank 3 (pair 1, 2.238 ns estimated against a target
   of 2.174 ns). rx_a_clk reached 2.461 ns.
8. The delay cell swap. All clock targets met, with the trunk segments at
   0.25, 0.26, 0.24 and 0.12 pF and no trunk or channel buffer input
   slower than 0.15 ns. The delay cells of every tap take 0.29 ns or less.

In shift mode the rx means lay 0.18 ns before the core mean in run 6, and
0.07 ns after (rx_a_clk) to 0.02 ns before (rx_b_clk) in run 8.

Run 8, ``make clock-tree``::

  ok    slow       core_clk  9941 sinks (10 macro pins), insertion 1.838 / 2.150 / 2.249 ns (min / mean / max), skew 0.411 ns, ...
  ok    slow       rx_a_clk  1217 sinks ( 1 macro pins), insertion 2.303 / 2.355 / 2.393 ns (min / mean / max), skew 0.090 ns, ...
  ok    slow       rx_b_clk  1184 sinks ( 1 macro pins), insertion 2.275 / 2.297 / 2.371 ns (min / mean / max), skew 0.095 ns, ...
  ok    shift_slow scan_clk 12342 sinks (12 macro pins), insertion 2.025 / 2.342 / 2.448 ns (min / mean / max), skew 0.423 ns, ...
  info  fast       core_clk  9941 sinks (10 macro pins), insertion 0.755 / 0.870 / 0.935 ns (min / mean / max), skew 0.179 ns

==========================  ================  ================  ================
slow corner, maximum RC     run 6             run 7             run 8
==========================  ================  ================  ================
trunk_2 / trunk_3 load      0.52 / 0.33 pF    0.23 / 0.12 pF    0.24 / 0.12 pF
core_clk insertion (max)    2.339 ns          2.319 ns          2.249 ns
core_clk insertion (mean)   2.183 ns          2.180 ns          2.150 ns
core_clk skew               0.426 ns          0.477 ns          0.411 ns
rx_a_clk / rx_b_clk max     2.208 / 2.253 ns  2.461 / 2.344 ns  2.393 / 2.371 ns
scan_clk over three trees   0.426 ns          0.477 ns          0.423 ns
cells, mux to register      7-10 / 6 / 8      -                 7-11 / 9 / 8
flow setup WNS (slow)       +0.114 ns         +0.108 ns         +0.118 ns
flow hold WNS (fast)        +0.117 ns         +0.119 ns         +0.112 ns
hold cells (share)          2,663 (1.63%)     2,435 (1.55%)     2,447 (1.55%)
typical hold WNS            +0.210 ns         +0.197 ns         +0.185 ns
==========================  ================  ================  ================

Routing was clean in both runs (0 router violations, 0 antenna
violations). The rx trees now take 0.1 to 0.2 ns more insertion than in
run 6, since they follow the core tree's shift-mode mean; rx_a_clk has
four delay cells at its root where it had one.

Sign-off was run on run 8 with ``--only slack,electrical,clocks``, the
clocks check covering the port registers' spread in shift mode::

  PASS  electrical   19 of 19 items passed, 500 s
  PASS  slack        42 of 42 items passed, 501 s
  PASS  clocks       16 of 16 items passed, 863 s
  figures: period_ns=8.51 setup_slack_ns=0.17291 hold_slack_ns=0.10227
  pass  port_skew/shift/slow_1p08V_125C/scan_clk: 0.14532 ns (at most 1.2), ...; 0 of 12330 port registers over

This closes the first two open points above. The rx offset still rests on
the estimate's error for the core tree, which ranged from 0.13 to 0.17 ns
over runs 6 to 8 and was not traced to its wires. DRC, LVS and the whole
sign-off run were not run.
