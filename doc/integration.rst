gse_dedup integration notes
===========================

These notes are for the chip team that places gse_dedup in the
smart-gateway hub. The block is one flat hard macro with ten SRAMs inside.
Its behaviour is in "gse_dedup specification" and its ports in "gse_dedup
interface".

Views
-----

``make views`` builds the hand-off views from the final database into
``build/gse_dedup/views``, and ends by listing them with their sizes
(``make views-list``, which fails when a view is missing or empty). The
folder is emptied first, and no view is committed. Every timing session
loads one corner only, because with several corners loaded the fast view
takes the slow clock-to-output.

==================  =======================  ==============================================
view                file                     how it is built
==================  =======================  ==============================================
GDS                 ``gse_dedup.gds``        the final DEF streamed with the kit's cell and
                                             SRAM layouts
LEF                 ``gse_dedup.lef``        abstract of the final database, in the slow
                                             session: pins as placed, supply pins on
                                             TopMetal1, obstructions on Metal1 to TopMetal1,
                                             the size of the die
Liberty, slow       ``gse_dedup_slow.lib``   timing model of the routed block in functional
and fast            ``gse_dedup_fast.lib``   mode, one session each, from the functional SDC
                                             without the port driving cells
netlist             ``gse_dedup.v``          the final netlist, with scan
SPEF, slow and      ``gse_dedup_slow.spef``  the routed extraction with its capacitance
fast                ``gse_dedup_fast.spef``  scaled by 1.12 (slow) and 0.88 (fast), as
                                             sign-off scales its own
SDC, both modes     ``gse_dedup_func.sdc``   the project's constraints with every clock
                    ``gse_dedup_shift.sdc``  arrival written as a number (below)
hold buffers        ``hold_buffers.rpt``     hold buffers as a share of the standard-cell
                                             area
==================  =======================  ==============================================

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's SDC count the egress budgets (functional mode) and the tester
budgets (shift mode) from the mean clock arrival at the block's registers.
They get it from a procedure of the sign-off installation, which picks the
register nearest the mean as a reference pin. The hand-off SDC keep the
clocks, budgets, exceptions and their reasons, and replace that procedure
with numbers, so they read without any installed file.

For each mode and corner a session reads the routed block with the
corner's extraction and the project's SDC, takes the register that the
procedure picks, and writes that register's early and late clock arrival,
derates included. Against a reference pin the timer counts an input's
``-max`` budget from the late arrival and its ``-min`` budget from the
early one, and an output's the other way round. It also gives each output
back the pessimism of the clock path that the launching register shares
with the reference register. A number can't follow the launching register,
so the SDC keep the least of that credit over all output checks of the
clock. The figures below are those of release 2.0, from ``make views`` in
the recorded ``make signoff`` at commit ``7fe5e59``.

========  ======  ==================================================================  ======  ======  ======  ======  ======
clock     corner  reference register                                                  early   late    mean    credit  spread
========  ======  ==================================================================  ======  ======  ======  ======  ======
core_clk  slow    ``scoreboard.g_carrier[13].u_carrier.g_slot[10].length_slot_q[1]``  1.9533  2.1589  2.0561  0.0722  0.0000
core_clk  fast    ``mover_a.queue_data[0][41]``                                       0.7920  0.8754  0.8337  0.0622  0.0000
scan_clk  slow    ``scoreboard.g_carrier[8].u_carrier.timer_q[10]``                   2.1099  2.3320  2.2209  0.0217  0.1498
scan_clk  fast    ``scoreboard.g_carrier[13].u_carrier.g_slot[10].length_slot_q[1]``  0.8563  0.9464  0.9013  0.0082  0.0528
========  ======  ==================================================================  ======  ======  ======  ======  ======

All figures are in ns. The mean is that of every register of the clock,
and the credit spread is how much more some output checks get back. At the
slow corner, for example, the egress outputs get an output delay of
4.3 - 1.9533 - 0.0722 = 2.2745 ns and eg_ready an input delay of
4.7 + 2.1589 = 6.8589 ns, both against the core_clk edge at the block's pin.

Each file holds both corners. The reader sets ``view_corner`` in Tcl (or
``VIEW_CORNER`` in the environment) to ``slow`` or ``fast`` before reading
it, and the file stops with an error otherwise. The figures belong to this
layout, so ``make views`` measures them again after every change of it.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* Shift mode. The timing views hold functional mode only (scan_mode and
  scan_en at 0), so they have no scan_clk arcs. Shift mode at the top must
  be timed with the netlist, the SPEF and the shift SDC.
* The bounds on rst_n, rx_a_rst_n, rx_b_rst_n, scan_in and scan_out, which
  the SDC set with ``set_max_delay -ignore_clock_latency``. The views count
  every arc from the clock pin, the block's insertion delay included, so
  under those bounds their slacks differ from the block's by about that
  delay (see Clocks). These bounds must be checked on the block itself.
* Exceptions that name ``-to``, which the model writer does not carry over.
  Of the port paths only scan_out has them, and it is covered by the bound
  above.
* A typical corner. Hold at typical is measured on the block only
  (``make hold-typical``).
* The shift SDC's output credit. Against the project's reference pin some
  shift-mode outputs get back up to 0.19 ns (slow) more than the number in
  the hand-off SDC, so the hand-off SDC is that much tighter there.

Both SRAM types have slow and fast views, so no figure of the views rests on
a typical-only model. The timing views are written without port driving
cells, so the top's own drivers set the input slews, and they are read with
the hand-off SDC, derates included.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` holds every view to the routed block, and runs each
check even when an earlier one fails. It is part of ``make signoff``.

===========  ================================================  ===================================
check        method                                            tolerance
===========  ================================================  ===================================
abstract     the LEF read beside the final DEF: size against   exact
             the die, shapes and layer of every pin, supply
             pins on TopMetal1, obstructions on exactly the
             routing layers that the block uses
SDC          setup and hold slack at every port of the         1 ps either way, and on the tight
             routed block, hand-off SDC against the            side also the clock's credit
             project's, both modes at both corners             spread
timing view  each view alone under a wrapper with the          20 ps, and arcs from core_clk,
             hand-off functional SDC, against the routed       rx_a_clk and rx_b_clk present
             block with the same SDC at the same corner
===========  ================================================  ===================================

The SDC figures are written to 0.1 ps, so the SDC tolerance covers rounding
only. A timing view stores each port's arcs as tables over input slew and
load, and the check's driving cells and 20 fF loads fall between the table
points. The 20 ps allowed is over twice the worst difference measured and
3% of the smallest port slack compared (0.66 ns, eg_ready hold at slow),
so a view that passes moves no port across its limit at the top unless its
margin is under 20 ps. The ports with path-delay bounds are left out of
the view comparison, for the reason given above.

Run: ``make views`` and ``make views-check`` at commit ``0741256``, on the
routed layout of commit ``10dd7a2``, with 3 threads.

===========  ======================================================================
check        result
===========  ======================================================================
abstract     size 1309.44 by 4558.68 um as the die, 189 of 189 pins equal, supplies
             on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1,
             TopMetal2 free
SDC, func    327 slacks a corner, all within 0.1 ps
SDC, shift   360 slacks a corner, inputs within 0.1 ps, outputs up to 0.190 ns
             (slow) and 0.082 ns (fast) tighter
view, slow   292 slacks, from 2.9 ps looser to 8.3 ps tighter; arcs from core_clk
             185, rx_a_clk 84, rx_b_clk 84; 35 bounded ports left out
view, fast   292 slacks, from 1.5 ps looser to 3.1 ps tighter; arcs as at slow
===========  ======================================================================

On the layout of release 1.2 the same checks in the recorded ``make
signoff`` (record 013) gave: the abstract as above, 189 of 189 pins;
SDC, func, all within 0.1 ps; SDC, shift, inputs within 0.1 ps and
outputs up to 0.096 ns (slow, scan_out[10]) and 0.072 ns (fast,
scan_out[11]) tighter; the slow view from 16 ps looser to 18 ps tighter
(rx_b_data[10]), the fast view from 12 ps looser to 13 ps tighter, with
the same arcs from each clock and the same 35 bounded ports left out.

On the layout of release 2.0 the recorded ``make signoff`` at ``7fe5e59``
gave: the abstract as above, 189 of 189 pins; SDC, func, all within
0.1 ps; SDC, shift, inputs within 0.1 ps and outputs up to 0.150 ns (slow,
eg_data[21] setup) and 0.053 ns (fast, scan_out[1] setup) tighter; the
slow view from 15 ps looser (rx_b_data[18] setup) to 16 ps tighter
(rx_b_data[12] hold), the fast view from 10 ps looser to 11 ps tighter,
with the same arcs from each clock and the same 35 bounded ports left out.

Each check was also run once on bad inputs, a copy of the views with one
pin moved by 0.48 um in the LEF, core_clk's slow late arrival raised by
30 ps in the functional SDC, the rx_b_clk arcs of the slow view renamed,
and the slow view standing in for the fast one. Each of the four failed
(rx_a_valid's shapes differ, 72 slacks 30 ps tighter, no arcs from rx_b_clk,
fast slacks off by up to 3 ns). ``make views-list`` failed on a folder with
an empty LEF and no fast view.

Release 1.1
~~~~~~~~~~~

Release 1.1 is an ECO of 1.0 on its routed database, and at its commit
``ce9d777`` ``make eco1-views`` builds its views into
``build/gse_dedup_eco1/views`` in the same way (``make release-1.1`` on
main does so in ``build/releases/1.1``). No pin, supply connection, clock tree cell or scan flop changed:
the chains, pin order and outline below hold for both releases. ``make
eco1-views-compare`` holds the views of 1.1 to those of 1.0. In the run of
record 010 the abstracts had the same outline and the same 189 pins with
the same shapes, and the timing views the same 1,055 port arcs within
0.009 ns (largest at scan_in[5], setup to core_clk, slow). The minimum
period of core_clk in the slow view rose from 8.326 to 8.404 ns, because
the ECO's paths inside the block are longer. In the hand-off SDC the
register nearest the mean core_clk arrival at the slow corner is now
``scoreboard.g_carrier[12].u_carrier.start_q[0]`` (early 1.9622 ns, late
2.1688 ns), whose clock path shares more with the egress registers, so
the output credit rose from 0.1035 to 0.1468 ns. The egress output delay
at slow becomes 4.3 - 1.9622 - 0.1468 = 2.1910 ns against 2.2349 ns for
1.0, the same budget counted from another register.

A chip that writes GAP_TIMEOUT must keep it at or below 2404 ticks when a
carrier carries distinct fragments on both paths at full rate ("gse_dedup
specification", section Gap timer). Above it the carrier loses all its
traffic after a skip that follows a loss on both paths (record 011: 28,388
of 28,388 fragments at 2600 ticks; none at 2404).

Release 1.2
~~~~~~~~~~~

Release 1.2 has the function, ports, pins, outline, supply pins and scan
chains of 1.1 (the same 16 chain lengths) and clock-gates the rarely
loaded register groups ("gse_dedup specification", section Register
clock gating). Sign-off's power at the workload falls from 94.9 to
50.1 mW. The block was laid out again, so every path inside it and the
wiring behind each pin changed. ``make views-compare`` holds the views of
1.2 to those of 1.1 (``make release-1.1`` rebuilds them from commit
``ce9d777``). On the layout of record 013:

* The abstracts have the same outline and the same 189 pins with the same
  direction, use, layer and shapes. The signal pins are placed from 1.1's
  abstract (``flow/pins.tsv``). The antenna figures of 105 pins differ,
  since their wires inside the block are new.
* The timing views have the same pins and arcs. Their values follow the new
  layout: input setup and hold at the rx ports differ by up to 1.9 ns
  (slow) between bits, all within the interface budgets that sign-off
  holds the block to.
* The hand-off SDC have the same lines. The clock arrivals that the port
  budgets count from rose with the clock gates' level of the tree, so the
  budgets at the pins moved by more than the 20 ps tolerance:

  ==========================  ======  ================  ================  ========
  budget at the pins          corner  1.1 (ns)          1.2 (ns)          change
  ==========================  ======  ================  ================  ========
  eg_* output, max            slow    2.1910            1.9822            -0.2088
  eg_* output, min            slow    -2.3220           -2.7079           -0.3859
  eg_ready input, max         slow    6.8688            7.1810            +0.3122
  eg_ready input, min         slow    1.9622            2.2447            +0.2825
  eg_* output, max            fast    3.4672            3.3549            -0.1123
  eg_* output, min            fast    -1.1338           -1.2829           -0.1491
  eg_ready input, max         fast    5.5750            5.7122            +0.1372
  eg_ready input, min         fast    0.7916            0.9158            +0.1242
  ==========================  ======  ================  ================  ========

  The budgets counted from the mean arrival are those of the interface and
  did not change. The chip keeps them by reaching the block's core_clk pin
  earlier, by the new mean (section Clocks). In shift mode the tester
  budgets move in the same way, by up to 0.30 ns at slow.

Release 2.0
~~~~~~~~~~~

Release 2.0 has the function, ports, pins, outline, supply pins and macros
of 1.2 and runs core_clk at 7.50 ns (133.3 MHz) in place of 8.51 ns. The
clock enters at the same pin and passes the same clock mux. rx_a_clk and
rx_b_clk stay at 100 MHz and scan_clk at 25 MHz. A chip that takes 2.0
changes the following:

* Core clock. The chip's core_clk is timed at 7.50 ns. The port budgets of
  "gse_dedup interface", section Timing at the ports, are the same in ns as
  in 1.2, so the block takes the shorter period on its own side of each
  egress path.
* Timing views. The block was laid out again at 7.50 ns, so the chip takes
  the Liberty (slow and fast), SPEF, netlist, GDS and hand-off SDC of the
  2.0 layout. The abstract keeps the outline and the 189 pins of 1.2, whose
  signal pins the floorplan places from ``flow/pins.tsv``. ``make
  views-compare`` holds the views of 2.0 to those of 1.2 (``make
  release-1.2`` rebuilds them from commit ``2c552dc``); the figures are
  below.
* GAP_TIMEOUT. A chip that writes it must keep it at or below 2725 ticks
  when a carrier carries distinct fragments on both paths at full rate
  ("gse_dedup specification", section Gap timer). The limit is set by the
  counters such a carrier advances during one timeout, and these follow the
  rx clocks, which did not change. It is therefore the same time as 1.2's
  2404 ticks (0.327 ms), and a tick of 16 core cycles is now 120 ns against
  136 ns. At commit 2dd0221 ``make full-rate-skip-limit`` loses no fragment
  after the skip at 2725 ticks, and ``make full-rate-skip-over-limit`` loses
  all 28,393 at 2950 ticks. A setting in ticks written for 1.2 stays within
  the limit but is about 12% shorter in time (7.50 / 8.51), so a chip that
  derives the timeout from the path skew and the spacing of a carrier's
  fragments must derive it again.
* Default timeout. The reset value of 256 ticks is 30.7 us at 7.50 ns
  (34.9 us in 1.2).
* Path reset. A path reset now reaches its parser through a two-flop
  synchronizer on its rx clock, where 1.2 cleared the parser
  asynchronously (commits b3aa9ee and d6778cc, "gse_dedup specification",
  section Reset, and section Reset and test below). It must last at least
  one rx cycle to reach the parser, it clears the parser on the third rx
  edge after it falls, and it takes effect only while the rx clock runs. A
  path's first frame is still accepted with a sop on the third rx edge
  after its reset is released.
* Budgets at the pins. The hand-off SDC count the egress and tester
  budgets from the mean clock arrivals of the 2.0 layout, whose tree below
  the register gates differs from 1.2's, so the budgets at the pins can
  move as they did from 1.1 to 1.2. The budgets counted from the mean
  arrival are those of the interface and do not change.

``make views-compare`` in the recorded ``make signoff`` at ``7fe5e59``
held the views of 2.0 to those of 1.2, which ``make release-1.2`` rebuilt
to the final DEF of record 013:

* The abstracts have the same outline and the same 189 pins with the same
  direction, use, layer and shapes; the antenna figures of 182 pins
  differ, since their wires inside the block are new.
* The timing views have the same pins and arcs, and two more: the fall of
  rx_a_rst_n against rx_a_clk and of rx_b_rst_n against rx_b_clk, since a
  path reset's assertion now passes the rx synchronizer. The minimum
  period of core_clk in the slow view is 7.395 ns (1.2: 8.347 ns).
* The hand-off SDC have the same lines, apart from the period and the
  one-period bounds (8.51 to 7.50 ns). The clock arrivals that the budgets
  count from fell with the designed level below the register gates, so the
  budgets at the pins moved:

  ==========================  ======  ================  ================  ========
  budget at the pins          corner  1.2 (ns)          2.0 (ns)          change
  ==========================  ======  ================  ================  ========
  eg_* output, max            slow    1.9822            2.2745            +0.2923
  eg_* output, min            slow    -2.7079           -2.3867           +0.3212
  eg_ready input, max         slow    7.1810            6.8589            -0.3221
  eg_ready input, min         slow    2.2447            1.9533            -0.2914
  eg_* output, max            fast    3.3549            3.4458            +0.0909
  eg_* output, min            fast    -1.2829           -1.1132           +0.1697
  eg_ready input, max         fast    5.7122            5.5754            -0.1368
  eg_ready input, min         fast    0.9158            0.7920            -0.1238
  ==========================  ======  ================  ================  ========

  In shift mode the tester budgets move in the same way, by up to 0.33 ns
  at slow. The budgets counted from the mean arrival are those of the
  interface and did not change; the chip keeps them by reaching the
  block's core_clk pin later than for 1.2, by the new mean (section
  Clocks).
* Under 1.2's hand-off SDC every port slack of the 2.0 block is met in
  both modes at both corners (worst +0.032 ns, eg_data[26] hold, func,
  fast).

Release 2.1
~~~~~~~~~~~

Release 2.1 has the RTL, function, ports, pins, outline, supply pins,
macros and floorplan of 2.0, at the same 7.50 ns. Its layout adds islands
of spare cells for later metal-only changes and routes the held nets under
a noise rule ("gse_dedup specification", sections Spare cells and Reset
and clock net noise). A chip that takes 2.1 changes the following:

* Views. The block was laid out again, so the chip takes every view of
  2.1. ``make views-compare`` in the recorded ``make signoff`` at
  ``9863aa3`` holds them to 2.0's (``make release-2.0``
  rebuilds those from commit ``0259fd7`` to the recorded final DEF,
  sha256 7f234005f730...). The abstracts have the same outline and the
  same 189 pins; the antenna figures of 183 pins differ, since their wires
  inside the block are new. The timing views have the same pins and arcs;
  the minimum period of core_clk in the slow view is 7.382 ns (2.0: 7.395
  ns). The hand-off SDC have the same lines, and the budgets at the pins
  move by at most 0.08 ns:

  ==========================  ======  ================  ================  ========
  budget at the pins          corner  2.0 (ns)          2.1 (ns)          change
  ==========================  ======  ================  ================  ========
  eg_* output, max            slow    2.2745            2.2264            -0.0481
  eg_* output, min            slow    -2.3867           -2.3075           +0.0792
  eg_ready input, max         slow    6.8589            6.8426            -0.0163
  eg_ready input, min         slow    1.9533            1.9385            -0.0148
  eg_* output, max            fast    3.4458            3.4871            +0.0413
  eg_* output, min            fast    -1.1132           -1.1380           -0.0248
  eg_ready input, max         fast    5.5754            5.5667            -0.0087
  eg_ready input, min         fast    0.7920            0.7842            -0.0078
  ==========================  ======  ================  ================  ========

  In shift mode the tester budgets move by at most 0.031 ns. Under 2.0's
  hand-off SDC every port slack of the 2.1 block is met in both modes at
  both corners (worst +0.151 ns, scan_in[1] hold, shift, fast), so a chip
  closed with 2.0's budgets stays closed.
* Spare cells. The block holds 192 islands of ten spare cells and three
  ties each (2,496 cells, 37,275 um2, 2.15% of the standard-cell area),
  every logic cell within 150 um of a spare of each type. A metal-only
  change finds a spare by its name (``spare_i<island>_<cell>_<k>``, for
  example with ``get_cells spare_i*``), takes the inputs that it needs off
  the island's tie nets (``spare_i<island>_tie<hi|lo>_<k>_net``) and wires
  them and the spare's output into the logic, leaving every cell in place,
  so that only the metal and via masks change. A spare flop is clocked
  from the nearest leaf net of its clock tree and reset from the nearest
  net of its reset tree; it stays off the scan chains unless the change
  stitches it in. The change's own checks then count a connected spare as
  logic (the chain and hold-buffer checks), and ``make spare-reach
  SPARE_FLAGS=--allow-used`` lists the spares used and judges the reach of
  the rest. A change larger than a few gates takes new base layers.
* Held nets. Inside the block every net of the resets, the path reset
  requests, scan_en and scan_mode is routed at twice the spacing, and the
  estimated glitch stays under the limit of 0.42 of VDD on both
  extractions. The chip must route its own wires to rst_n, rx_a_rst_n,
  rx_b_rst_n, scan_en and scan_mode at twice the spacing or shielded, and
  drive each with at least an sg13g2_buf_4, the driving cell of the
  block's constraints, so that the glitch at the pin also stays under the
  limit.
* Power. The spares add 0.51 uW of leakage at typical (an estimate from
  the Liberty's cell leakage).

The clock arrivals under Clocks, the chain lengths under Scan chains and
the IR drop under Power are those of the 2.0 layout. On 2.1 the chains are
the same, core_clk's mean arrival at the registers is 2.143 ns at slow
(2.0: 2.159 ns), and ``make ir-crossings`` gives 0.090% on VDD and 0.101%
on VSS at 53.51 mW.

Release 2.2
~~~~~~~~~~~

Release 2.2 is a change of the metal layers of 2.1 alone: every cell of
2.1, fill included, keeps its master and place, and 27 spare cells of the
islands near the scoreboard are wired in ("gse_dedup specification",
sections Gap timer and Metal-only change of release 2.2).

* Register behaviour. GAP_TIMEOUT is held to 2303 ticks (0x8FF). A write
  above 2303 acts as 2303 for every gap timer that starts from the cycle
  after the write, and the register holds 2303 one cycle later; 0 still
  acts as 1, and the reset value 0x100 is unchanged. 2303 lies under the
  largest safe timeout at both signed-off periods (2397 ticks at 8.51 ns,
  2719 at 7.50 ns, with egress held back until the ingress buffers are
  full). The field cannot be read, so nothing tells software that a write
  was held, or which release a part carries.
* Software. On a chip that may carry 2.1's metal layers, software must
  still write no more than 2303, since 2.1 takes every value as written.
* Masks. Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. Via4,
  Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are
  those of 2.1, so a chip with 2.1's base layers orders the seven changed
  masks of the block's area, and the chip's own masks over the block on
  those layers are made again with the block's new GDS.
* Views. Pins, pin order, outline, supply pins and the block's arcs are
  those of 2.1; ``make eco-views-compare ECO=eco2`` holds the views to
  2.1's (every timing table within 0.0014 ns, the hand-off SDC alike but
  for clock arrivals that move by at most 0.063 ns) and meets 2.1's
  hand-off SDC at every port in both modes at both corners (worst +0.140
  ns, scan_in[1] hold, shift, fast), so the chip's budgets and timing
  stand.
* Test. The chains, their order and lengths are those of 2.1. Capture
  results through the gap timeout change (a loaded 0xFFF now reads as 2303
  at the timers), so the chip's scan patterns must be made again from the
  2.2 netlist, with the 27 patch cells in the fault list.
* Spares. 27 of the 1,920 spare cells are used, in islands 34, 54, 5, 28,
  9 and 44. Cells near the scoreboard are no longer all within 150 um of a
  spare of each type (``make eco-spare-reach ECO=eco2``).

Release 3.0
~~~~~~~~~~~

Release 3.0 is a second configuration of the block, gse_dedup_c32: the
same RTL at 32 carriers with a 16-frame window, laid out on an outline of
its own ("gse_dedup specification", section Derivative of 32 carriers). It
has the ports, registers, clocks, supplies and port budgets of 2.2, so a
hub of 128 return carriers takes four instances of it in place of eight of
2.2. A chip takes one configuration or the other.

* Name. The views are handed over under the cell name gse_dedup_c32 (``make
  variant-handoff VARIANT=c32`` into ``build/gse_dedup_c32/handoff``), so
  that a library can hold both blocks. The GDS top cell, the LEF macro,
  the Liberty cell, the netlist's module and the SPEF design carry that
  name, and each renamed view reads back as the checked view with the old
  name. Inside the build folder the views keep the RTL's module name,
  gse_dedup.
* Outline and pins. The die is 1315.20 um by 4577.58 um (6,020,433 um2),
  against 1309.44 um by 4558.68 um for 2.2. The 189 pins keep their names,
  directions and layers, and stand on the same edges, placed from the
  outline: rx_a_* and rx_b_* at y = 262.5 to 327.2 um on the west edge,
  eg_* at y = 2280.2 to 2339.8 um on the east edge, core_clk, rst_n,
  scan_clk, scan_en, scan_mode and scan_out at x = 896.6 to 915.8 um and
  scan_in at x = 1103.5 to 1117.9 um on the south edge.
* Timing views. Liberty at slow, typical and fast; the hand-off SDC carries
  the clock arrivals of all three corners (set view_corner to slow, typical
  or fast). The typical view is timed on the nominal extraction, and the
  typical SPEF is in the views. Under 2.2's hand-off SDC every port slack
  of the 3.0 block is met in both modes at slow and fast (worst +0.071 ns,
  scan_in[15] hold, shift, fast), so a chip timed with 2.2's budgets
  stays closed.
* GAP_TIMEOUT. 3.0 stores a value above 2398 as 2398, and software may
  write any value. Software that serves parts of several releases keeps
  this rule per part: 2.1 takes every value as written and must get no
  more than 2303, 2.2 holds the field to 2303, and 3.0 to 2398.
* Traffic. The no-loss condition of 3.0 asks for PDUs of at most 8
  fragments (16 in 2.2) and for copies within 16 counters of the head. A
  PDU of more than 8 fragments whose next fragment waits behind another
  carrier's held fragment stalls both paths until its gap timer ends it,
  and the ingress buffers then drop frames; the path skew that loses
  nothing after a fragment lost on each path is 13 frames at 7.50 ns and
  12 at 8.51 ns (specification, section Derivative of 32 carriers).
* IR drop. The block's own static drop at the hub's strap crossings is
  0.092% of VDD by sign-off and 0.103% (VSS) by ``make ir-crossings``, so
  the hub keeps about 1.9% of the 2% limit for its grid.
* Scan. The 16 chains hold 13,362 flops: chains 0 to 11 on the core_clk
  tree with 913 or 914 flops, 12 and 13 on rx_a_clk with 608, 14 and 15
  on rx_b_clk with 591 and 592. A full load of the longest chain takes 914
  cycles (36.6 us at 25 MHz). The chip's patterns are made from the 3.0
  netlist.

Per hub of 128 return carriers, from the sign-off figures of each level:

===================================  ==========================  ==========================
figure                               eight instances of 2.2      four instances of 3.0
===================================  ==========================  ==========================
die area                             47.75 mm2                   24.08 mm2
power, typical, workload             428.2 mW                    239.9 mW
===================================  ==========================  ==========================

Releases 2.4 and 3.2
~~~~~~~~~~~~~~~~~~~~

Releases 2.4 (gse_dedup) and 3.2 (gse_dedup_c32) mend two more faults of
the release and configuration rules and are laid out again, so every
mask is new. Outline, pins, supplies and cell names stay those of 2.2 and
3.0.

* Configuration. While a RESYNC or a disable of the carrier open on
  ``eg_`` is held, every frame of that carrier behind it on path A is
  judged after the change, whatever its counter ("gse_dedup interface",
  section Where requests meet). A gateway whose counter restarted now
  gets its next packet as the carrier's new head.
* Egress. A PDU whose leading fragments fill whole words leaves one word
  a cycle; two 8-byte first fragments no longer cost a cycle.
* Clock arrival. The layouts are extracted with the kit's via
  resistance, as sign-off extracts them. The core_clk sinks of 2.4 arrive
  at 1.782 to 2.547 ns at slow (mean 2.273 ns), the two ingress buffers'
  read clock pins first; those of 3.2 at 2.095 to 2.623 ns (mean 2.489 ns). The hand-off SDC
  carry each layout's own reference arrivals, 0.11 to 0.13 ns later than
  2.2's at 16 carriers, so a chip balances core_clk and scan_clk to the
  views it takes. Under 2.2's budgets, scan_in[0] of 2.4 misses hold in
  shift mode at fast by 0.037 ns; 3.2 meets 3.0's budgets at every port (worst +0.020 ns, rst_n hold in shift mode at fast). The views of 2.3, 3.1
  and earlier releases were made with a tenth of the kit's via resistance.
  On 2.2's layout the kit's resistance moves the mean core_clk arrival at
  slow from 2.061 to 2.137 ns and the latest from 2.197 to 2.319 ns, so a
  chip balanced to those views sees the block's clock up to about 0.12 ns
  later than they give.
* Scan. The 16 chains of 2.4 hold 12,555 flops (846 or 847 on core_clk,
  608 on rx_a_clk, 591 and 592 on rx_b_clk); those of 3.2 hold
  13,539 (928 or 929 on core_clk and the same rx chains). The chip's patterns are made from the new netlists.
* Power and IR. Sign-off's power at typical on the workload is 56.13 mW
  for 2.4 and 61.07 mW for 3.2, 449.0 mW for eight instances of 2.4 and
  244.3 mW for four of 3.2. The block's own drop at the hub's crossings
  is 0.126% (VDD) and 0.125% (VSS) on 2.4 and 0.104% and 0.085% on 3.2 (``make
  ir-crossings``).

Releases 2.3 and 3.1
~~~~~~~~~~~~~~~~~~~~

Releases 2.3 (gse_dedup) and 3.1 (gse_dedup_c32) mend the release and
configuration rules of both configurations ("gse_dedup specification",
sections Release and Configuration) and are laid out again, so every mask
is new. Each keeps the outline, pins, supplies and port budgets of its
release before: `make views-compare` holds 2.3's views to 2.2's and 3.1's
to 3.0's, with the hand-off SDC of the release before met at every port
(worst +0.029 ns for 2.3, scan_en hold in shift mode at fast; +0.088 ns for 3.1, scan_in[12] hold). The cell names stay gse_dedup and gse_dedup_c32.

* GAP_TIMEOUT. 2.3 stores a value above 2303 as 2303 at the write (2.2
  held it from the cycle after), and 3.1 stores 2398 as 3.0 did. Software
  may write any value to either; parts that may carry 2.1's layers still
  need 2303 or less.
* Traffic. A PDU of up to WINDOW fragments (32 in 2.3, 16 in 3.1) loses
  nothing under the no-loss condition, against WINDOW/2 before. A longer
  one is streamed and, where it must wait while a path is stopped, ends
  with eg_error and drops its rest; it no longer stops both paths for a
  gap timeout. At 32 carriers the path skew that loses nothing after a
  fragment lost on each path is 15 frames at 7.50 and 8.51 ns (13 and 12
  in 3.0).
* Egress. While eg_ready is low the block reads on until 11 slot words
  wait inside it (9 before). A one-slot PDU of L bytes is on ``eg_``
  within 22 + ceil(L/4) core cycles of its rx eop word when the release is
  idle ("gse_dedup interface", section Egress handshake).
* Clocks. At slow the core_clk sinks of 2.3 arrive at 2.112 to 2.594 ns
  (mean 2.455, skew 0.482 ns) and those of 3.1 at 1.992 to 2.520 ns (mean
  2.376, skew 0.528 ns), from ``make clock-tree`` in the recorded runs;
  the hand-off SDC carry each layout's own reference arrivals, so a chip
  balances core_clk to the figures of the views it takes.
* Scan. The 16 chains of 2.3 hold 12,554 flops: chains 0 to 11 on
  core_clk with 846 or 847, 12 and 13 on rx_a_clk with 608, 14 and 15 on
  rx_b_clk with 591 and 592 (847 cycles, 33.9 us a load at 25 MHz). Those
  of 3.1 hold 13,538: 928 or 929 on core_clk and the same rx chains (929
  cycles, 37.2 us). The chip's patterns are made from the new netlists.
* Power and IR. Sign-off's power at typical on the workload is 55.75 mW
  for 2.3 and 61.71 mW for 3.1; per hub of 128 carriers that is 446.0 mW
  for eight instances of 2.3 and 246.9 mW for four of 3.1, on 47.75 and
  24.08 mm2. The block's own drop at the hub's crossings is 0.129% (VDD)
  and 0.125% (VSS) on 2.3 and 0.108% and 0.136% on 3.1 (``make
  ir-crossings``), 0.080% and 0.076% by sign-off's IR check.

Outline and pins
----------------

The die is 1309.44 um by 4558.68 um (a 3.5:1 strip), placed with its long
edges west and east. Pins on the west and east edges are on Metal3
(0.72 um by 0.20 um), and pins on the south edge on Metal2 (0.20 um by
0.72 um). The positions below are those of the final DEF of the sign-off
run's layout.

===============  =====================================================
edge             pins
===============  =====================================================
west             rx_a_* at y = 263 to 295 um and rx_b_* at y = 296 to
                 363 um, with their clocks and path resets, in the
                 channel between the ingress buffers
east             eg_* at y = 2262 to 2322 um, facing the packet processor
south            core_clk, rst_n, scan_clk, scan_en, scan_mode and
                 scan_out at x = 852 to 876 um, scan_in at x = 1136 to
                 1152 um
north            none
===============  =====================================================

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block uses Metal1 to Metal5 for its signals, rails and SRAM supplies,
and TopMetal1 for its supply straps. The abstract obstructs exactly these
layers, and the chip must route nothing on Metal1 to TopMetal1 over the
block. TopMetal2 is left to the chip for its supply straps (below) and its
own signals. Chip signals on TopMetal2 over the block are allowed, since
they lie above the block's TopMetal1 straps. Their coupling into the
block's wires below has not been analysed.

Clocks
------

Each of core_clk, rx_a_clk and rx_b_clk enters through its own clock mux
near the south edge and has its own tree. scan_clk replaces all three in
test mode (scan_mode = 1). The domains are asynchronous. Every crossing is
a Gray-coded unit pointer or a level through a two-flop synchronizer, and
the constraints bound each with a maximum delay and no hold check.

The arrival of each clock at the block's sinks, from its pin, is given
below for the layout of release 2.0 (``make clock-tree`` in the recorded
``make signoff`` at ``7fe5e59``; fast figures from the same command on the
same layout). Slow is the
slow corner with maximum-RC extraction and fast the fast corner with
minimum-RC extraction. Every sink is taken at its late arrival with the
5% derate of the constraints, and the SRAM clock pins count as sinks.
scan_clk is measured in shift mode over all three trees.

========  =======  ======  ======  ======  ======
clock     corner   min     mean    max     skew
========  =======  ======  ======  ======  ======
core_clk  slow     1.742   2.159   2.291   0.549
core_clk  fast     0.694   0.875   0.948   0.253
rx_a_clk  slow     2.089   2.226   2.311   0.222
rx_a_clk  fast     0.866   0.918   0.956   0.089
rx_b_clk  slow     2.092   2.157   2.241   0.149
rx_b_clk  fast     0.866   0.894   0.936   0.070
scan_clk  slow     1.942   2.332   2.491   0.549
scan_clk  fast     0.771   0.946   1.025   0.253
========  =======  ======  ======  ======  ======

All figures are in ns. The earliest core_clk sinks are the bank and
ingress buffer clock pins, which the block holds about 0.3 ns ahead of
their read registers.

The chip's clock trees must treat these pins as follows:

* core_clk is balanced by the chip. The egress budgets count from the mean
  arrival at the block's registers, so the chip's core_clk tree must reach
  the block's pin earlier than the packet processor's registers by that
  mean (2.159 ns slow, 0.875 ns fast; 2.481 and 1.012 ns in 1.2). The
  hand-off SDC write this
  reference as a number for each corner (see Hand-off constraints).
* rx_a_clk and rx_b_clk are forwarded by the ingress neighbour with their
  data and must reach the pins with it, within the budgets of "gse_dedup
  interface" (valid 4.5 ns after the clock edge at the pin, held 0.6 ns).
  The block's rx insertion is timed inside the block against these
  budgets, so the chip only keeps each clock matched to its data up to the
  pins. The rx clocks need no balance against core_clk or each other.
* scan_clk needs no balance. The shift-mode tester budgets of 10 ns count
  from its mean arrival at the block's registers.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V. Its supply pins are
upright TopMetal1 straps over the full height, 2.40 um wide, 21 for each
net at a pitch of 61.56 um, each VSS strap 4.56 um west of its VDD strap.
The VDD straps lie at x = 22.16 um and every 61.56 um to 1253.36 um.

The chip must feed them from TopMetal2 straps running east to west over
the block, at least one VDD and one VSS strap in every 100 um, each 10 um
wide. The VDD straps are centred 25 um above the block's south edge and
every 100 um from there, and the VSS straps lie halfway between them.

The block's static IR drop is held under 2% per rail with the block fed
only where those straps cross its TopMetal1 straps of the same net
(``make ir-crossings``, and sign-off's IR check with these crossings as its
feed points). On the layout of release 2.0 ``make ir-crossings`` gives
0.090% on VDD (966 crossings) and 0.107% on VSS (945 crossings), and
sign-off's IR check 0.09% (VDD) and 0.08% (VSS), with each instance
drawing its power of the recorded sign-off run at ``7fe5e59`` (typical
corner, workload, 53.80 mW at 133.3 MHz; 1.2: 0.094%, 0.092%, 50.69 mW). The chip's
own drop down to TopMetal2 adds to this, so the chip's IR budget must
allow for both. Other strap positions change the crossings and must be
checked again with the Makefile's hub strap settings.

Reset and test
--------------

rst_n resets every domain. rx_a_rst_n and rx_b_rst_n reset one path's
parser, and the core then empties that path's queue, so the path's queued
and reserved fragments may be lost. rst_n is asserted asynchronously and
released through a synchronizer in each domain. A path reset is taken
through two-flop synchronizers on its rx clock and on core_clk, when it is
asserted as well as when it is released. So none of the three needs a
timing relation to any clock. The constraints bound each from its pin to
its synchronizers within one core period. A path reset must last at least
one rx cycle to reach the parser. It must last three core cycles to reach
the core. A shorter one may be missed there, and the path's queued
fragments are then delivered normally. The parser is cleared on the third
rx edge after the path reset falls, so the reset takes effect only while
the rx clock runs. A path's first frame is accepted with a sop on the third
rx edge after its reset is released.

In functional use scan_mode and scan_en are held at 0, and scan_clk may be
still. In test mode scan_mode is held at 1 for the whole test. Then the
path resets are blocked and rst_n drives every flop's reset directly, so
rst_n must be held high while the chains shift.

Scan chains
~~~~~~~~~~~

The block has 16 chains. Chain k runs from scan_in[k] to scan_out[k] and
stays inside one clock tree. The lengths are those of the placement log of
the sign-off run's layout.

========  ========  ===========================
chains    tree      flops a chain
========  ========  ===========================
0 to 11   core_clk  833, chain 0 832
12, 13    rx_a_clk  608
14        rx_b_clk  591
15        rx_b_clk  592
========  ========  ===========================

The chains hold 12,394 flops (release 2.0). They shift on scan_clk at up to 25 MHz with
scan_en high, so a full load of the longest chain takes 833 cycles
(33.3 us).
