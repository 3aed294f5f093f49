Trial layouts of 2.4: the routed tap balance and the rx clock pins
===================================================================

Three own checks of release 2.4 failed on its signed-off layout (final
DEF 7a548188d817, record 020): ``make clock-tree`` (core_clk skew 0.765
ns against 0.6), ``make views-compare`` (scan_in[0] hold under 2.2's
hand-off SDC, -0.037 ns) and ``make views-check`` (the slow Liberty view
0.024 ns from the block at the rx data inputs). This record traces the
causes on that layout and tries a mend on trial layouts of the same RTL,
outline and pins. The trial settings are not yet the level's: releases
2.4 and 3.2 and their sign-off stay those of record 020.

Cause of the skew
-----------------

Every core_clk sink of the routed block at slow (the routed check's
extraction), grouped by the tap whose tree clocks it, against the same
sinks on the clock tree stage's database with its placement estimate:

=====================================  ============  ============  ==========
sinks                                  estimate,     routed,       routed
                                       latest (ns)   latest (ns)   mean (ns)
=====================================  ============  ============  ==========
south tap, 2,332 sinks                 2.299         2.328         2.095
pair taps 0 to 3, 266 to 398 each      2.317-2.398   2.429-2.485   2.401-2.457
bank read registers (512)              2.329         2.424         2.373
registers behind gates, near groups    2.271         2.460         2.283
registers behind gates, far groups     2.293         2.547         2.411
buffer_a / buffer_b read clock pins    1.823/1.858   1.782/1.917   -
=====================================  ============  ============  ==========

The trunk, channel and tap buffers' outputs came within -0.07 and +0.05
ns of their estimate. The lower levels did not: routed nets carried up
to twice the estimated capacitance (clkbuf_gate_539_0, a far group's
first buffer: 0.204 pF estimated, 0.393 pF routed), so the gated and
channel regions ended 0.1 to 0.25 ns later than the south tap, whose
tree is compact. The tap balance had set every region's latest register
to 2.23 ns on the estimate, and the read clock pins, which the balance
moves with the south tap, stayed 0.2 ns ahead of its registers by design.

Cause of the Liberty gap
------------------------

On the routed block with the hand-off SDC, rx_a_data[0] hold at slow
reads 1.5842 ns; on the slow view in a wrapper, 1.5630 ns. Data arrive
alike (0.6063 ns). The difference is the driving cell at rx_a_clk:
0.1443 ns on the block, where the extracted network of the pin's net
(0.1208 pF of wire, about 0.8 mm from the west edge to the clock mux)
shields part of its capacitance, and 0.1605 ns in the wrapper, where the
view gives the pin 0.1245 pF lumped. The slew that indexes the view's
constraint tables differs with it (0.2129 against 0.2110 ns). core_clk's
mux stands beside its pin, so its arcs matched.

Mend tried
----------

Four settings of the clock tree stage, each off unless named (commit
87391a9, which rebuilds 2.4 and 3.2 to their recorded final DEFs when
they are not set):

* ``TAP_ROUTED_ALLOWANCE``: per region, the routed lateness over the
  estimate at the time of the balance (south 0.10, register gates 0.32,
  pairs 0.21 to 0.245, bank gates 0.15 to 0.235 ns, from the table
  above and the stage's log). The taps are balanced on estimate plus
  allowance.
* ``SOUTH_GATES_TRUNK=0``: the register gates' tap hangs on the first
  trunk buffer, so that the balance can bring their registers ahead
  instead of delaying every other region.
* ``RX_OFFSET``: the rx trees' offset after the core mean of the
  estimate, so that scan_clk's three trees stay within 0.6 ns.
* ``RX_CLOCK_INPUT_BUFFERS=1``: an sg13g2_buf_8 beside each rx clock pin
  drives the wire to the mux.

Trial runs, each ``make final`` on 8 threads from 2.4's placement, then
``make clock-tree`` (slow corner, routed extraction):

=====  =====================================  ==========  ==========  ==========
trial  settings                               core_clk    scan_clk    rx insertion
                                              skew (ns)   skew (ns)   max (ns)
=====  =====================================  ==========  ==========  ==========
E2     allowances only                        0.622       0.681       2.384
E1     allowances, gates tap on trunk 0       0.548       0.701       2.261
E3     as E1, RX_OFFSET=0.55, rx buffers      0.548       0.548       2.679
=====  =====================================  ==========  ==========  ==========

In E2 the balance delayed the south tap to the gated regions' routed end,
which moved the read clock pins with it but left the far groups the
latest. In E1 the rx trees stayed at the old offset while the core tree
came later than its estimate by more, and scan_clk's skew over the three
trees failed. E3's rx_a insertion is 0.021 ns under its limit of 2.70
ns; an offset near 0.45 ns would leave more.

On E3's layout:

* ``make clock-tree``: every tree passes (core_clk 1.958 to 2.506 ns,
  rx_a 0.250 ns, rx_b 0.142 ns, scan_clk 0.548 ns).
* ``make views-check``: passes. Liberty slow within 0.0076 ns, fast
  within 0.0044 ns; the hand-off SDC within 0.0001 ns.
* ``make views-compare`` (2.2's views from the clean run of record 020):
  passes. Worst port slack under 2.2's hand-off constraints +0.0437 ns
  (scan_in[14] hold, shift, fast); func +0.0860 ns (eg_ready hold, fast).

Sign-off's quick checks on E3 (``signoff run signoff/gse_dedup.toml
--only parasitics,clocks,slack,electrical -j 4``)::

  PASS  electrical   19 of 19 items passed, 506 s
  PASS  parasitics   3 of 3 items passed, 514 s
  PASS  slack        42 of 42 items passed, 514 s
  PASS  clocks       16 of 16 items passed, 813 s
  figures: period_ns=7.5 setup_slack_ns=0.058513 hold_slack_ns=0.1007

Setup is +0.059 ns against 2.4's +0.108 ns; the flow read +0.028 ns after
its last ECO round (2.4: +0.076 ns).

Not run on E3: the whole sign-off and the other own checks. The
settings are therefore not yet the level's, and the README keeps the
three checks open at 2.4.

Trial of 3.2 with the rx buffers
--------------------------------

Trial C3: ``make variant-final VARIANT=c32`` from 3.2's placement with
``RX_CLOCK_INPUT_BUFFERS=1`` and ``RX_OFFSET=0.30`` (the rx buffers add to
the functional rx path only), the tap balance as in 3.2.

* ``make variant-clock-tree``: every tree passes (core_clk 0.532 ns,
  scan_clk 0.531 ns, rx insertion at most 2.538 ns).
* ``make variant-views-check``: passes. Liberty slow within 0.0072 ns,
  typical 0.0058 ns, fast 0.0043 ns (3.2: 0.026 and 0.021 ns).
* ``make variant-views-compare`` (3.0's views from the clean run of
  record 020): passes, worst +0.034 ns (scan_in[14] hold, shift, fast).
* The flow read setup at -0.032 ns after its last ECO round. Sign-off's
  quick checks::

    FAIL  parasitics   0 of 3 items passed, 458 s
          fail slow_1p08V_125C: 1 of 130755 loaded nets have no or partial parasitics (unrouted or open?): spare_i40_tielo_1_net
    FAIL  slack        41 of 42 items passed, 459 s
          fail setup/func/slow_1p08V_125C: -0.000817 ns (at least 0), buffer_b.macro/B_DOUT[31] to mover_b.buffer_word[31]$_DFF_P_/D; 1 of 28481 endpoints miss, by 0.000817 ns in all

  The setup miss is buffer_b's read into mover_b.buffer_word, the path
  that only the clock tree sets and that 3.2 met by +0.006 ns. A spare
  island's tie net was left without parasitics; it was not traced (a
  weakness of the route stage on this trial, listed here).

C3 is not a layout to sign off. It shows that the rx buffers mend the
views' match at 32 carriers too; the read path of buffer_b needs the
tap balance's care there as well.
