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
