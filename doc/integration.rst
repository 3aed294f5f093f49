gse_dedup integration notes
===========================

These notes are for the chip team that places gse_dedup in the
smart-gateway hub. The block is one flat hard macro with ten SRAMs inside.
Its behaviour is in "gse_dedup specification" and its ports in "gse_dedup
interface".

Views
-----

``make views`` builds the hand-off views from the final database.

=========================  =====================================================
view                       contents
=========================  =====================================================
GDS                        the block with the kit's cells and SRAMs merged in
LEF                        abstract with pins, supply straps and obstructions
Liberty, slow and fast     timing views, each written in a session of its own
                           with only that corner loaded, from constraints
                           without the port driving cells
netlist                    the final Verilog netlist, with scan
SPEF                       parasitics per corner
SDC                        ``sdc/gse_dedup_func.sdc`` and ``sdc/gse_dedup_shift.sdc``
hold-buffer report         hold buffers as a share of the standard-cell area
=========================  =====================================================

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
