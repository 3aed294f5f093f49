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
clock. The figures, from the run named under checks:

========  ======  ================================================  ======  ======  ======  ======  ======
clock     corner  reference register                                early   late    mean    credit  spread
========  ======  ================================================  ======  ======  ======  ======  ======
core_clk  slow    ``scoreboard.g_carrier[0].u_carrier.state_q[4]``  2.6372  2.9148  2.7760  0.1003  0.0000
core_clk  fast    ``bank_array.bank_slice[5].write_data[2]``        1.0932  1.2082  1.1507  0.0424  0.0000
scan_clk  slow    ``release_unit.u_aligner.queue[0][57]``           2.6932  2.9767  2.8357  0.0219  0.1899
scan_clk  fast    ``mover_a.wr_bank[1]``                            1.1192  1.2370  1.1697  0.0082  0.0814
========  ======  ================================================  ======  ======  ======  ======  ======

All figures are in ns. The mean is that of every register of the clock,
and the credit spread is how much more some output checks get back. At the
slow corner, for example, the egress outputs get an output delay of
4.3 - 2.6372 - 0.1003 = 1.5625 ns and eg_ready an input delay of
4.7 + 2.9148 = 7.6148 ns, both against the core_clk edge at the block's pin.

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
  delay (2.1 to 2.9 ns slow, 0.9 to 1.2 ns fast). These bounds must be
  checked on the block itself.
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

Each check was also run once on bad inputs, a copy of the views with one
pin moved by 0.48 um in the LEF, core_clk's slow late arrival raised by
30 ps in the functional SDC, the rx_b_clk arcs of the slow view renamed,
and the slow view standing in for the fast one. Each of the four failed
(rx_a_valid's shapes differ, 72 slacks 30 ps tighter, no arcs from rx_b_clk,
fast slacks off by up to 3 ns). ``make views-list`` failed on a folder with
an empty LEF and no fast view.

Outline and pins
----------------

The die is 1309.44 um by 4558.68 um (a 3.5:1 strip), placed with its long
edges west and east. Pins are on Metal2 (west and east edges) and Metal3
(south edge).

===============  =====================================================
edge             pins
===============  =====================================================
west             rx_a_* and rx_b_* with their clocks and path resets,
                 y = 228 to 363 um (path A below path B), in the
                 channel between the ingress buffers
east             eg_*, y = 1722 to 2322 um, facing the packet processor
south            core_clk, rst_n, scan_clk, scan_mode, scan_en,
                 scan_in and scan_out, x = 852 to 1152 um
north            none
===============  =====================================================

Signals use Metal1 to Metal5 inside the block. TopMetal1 carries the
block's supply straps, and TopMetal2 is free for the chip.

Clocks
------

Each of core_clk, rx_a_clk and rx_b_clk enters through its own clock mux
near the south edge and has its own tree. scan_clk replaces all three in
test mode (scan_mode = 1). The domains are asynchronous; every crossing is
a Gray-coded unit pointer or a level through a two-flop synchronizer, and
the constraints bound each with a maximum delay and no hold check.

The rx ports are timed against the rx clock at the pin (the neighbour
forwards it with the data), so the rx insertion delay inside the block adds
to the input hold requirement. The egress ports are timed against the mean
core_clk arrival at the block's registers, so the chip's core_clk tree
should arrive at the block's core_clk pin balanced with the packet
processor's registers, less the block's own insertion delay.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V. Its supply pins are
upright TopMetal1 straps, 2.40 um wide at a pitch of 61.56 um, VDD and VSS
alternating. The chip connects them from TopMetal2 straps running east to
west over the block. We assume one VDD and one VSS strap in every 100 um,
each 10 um wide. The VDD straps are centred 25 um above the block's south
edge and every 100 um from there, and the VSS straps lie halfway between
them. The block's static IR drop of at most 2% per rail is measured with
the block fed only where those straps cross its TopMetal1 straps of the
same net (``make ir-crossings``, and sign-off's IR check with these
crossings as its feed points). The chip's own drop down to TopMetal2 adds
to this, so the chip's IR budget must allow for both.

Reset and test
--------------

rst_n resets every domain; rx_a_rst_n and rx_b_rst_n reset one path's
parser only. All three assert asynchronously and are released through
synchronizers. In test mode (scan_mode = 1) the path resets are blocked and
rst_n drives every flop directly. The block has 16 scan chains, 12 in the
core tree and 2 in each rx tree, shifted on scan_clk at up to 25 MHz with
scan_en high.
