Placement closure at 16 carriers
================================

Placement runs on the 16-carrier netlist (100,457 cells), slow corner with
scan flops, 5% OCV and the specification's uncertainty. Overflow is from a
trial global route after placement with adjustments of 0.65 on Metal2, 0.5
on Metal3 and 0.15 above.

The first placement missed core_clk by 0.674 ns (TNS -36.8 ns over 295
endpoints) on ``buffer_a.macro/B_CLK`` to ``mover_a.buffer_word[21]``. The
read registers sat about 1.5 mm from their macro with 14 inverters between,
because the timing-driven placer had pulled them towards the banks. The
early sign-off could not read the DEF (ODB-0421), because the flow read the
kit's own technology LEF while sign-off reads the flow platform's, which
names the TopMetal1 via rule differently. Global routing overflowed by
6,712 tracks at the mouth of the west column beside the lowest bank pair,
where scoreboard and mover logic had spilled into the narrow columns
beside the banks: 1,637 nets crossed into them against about 500 vertical
tracks a column.

====  =================================================  ========  =========  ==============
run   change                                             WNS (ns)  overflow   south density
====  =================================================  ========  =========  ==============
1     first placement                                    -0.674    6,712      50.1%
2     platform views, 48 um channels, macro registers    +0.047    12,765
      fixed at their pins
3     40 um keep-outs on pin edges, 10 um elsewhere      -0.553    2,110
4     ingress buffers as a facing pair, eg_ pins north   -0.395    9,991
5     partial blockages over columns (25%) and           +0.481    252        54.1%
      channels (60%) during global placement only
6     TopMetal1 straps on the platform's track grid      +0.504    434        54.0%
====  =================================================  ========  =========  ==============

Run 2 fixed the macro read paths (banks +0.93 ns, buffers +1.00 ns with
ideal clocks) but the fixed bank registers drew the mover queues and the
scoreboard carriers into the west column. Run 3 left about 1,000 tracks of
overflow along the west edge, where the buffer read wires from below
buffer A ran north past it, and a -0.553 ns path from the scheduler through
the scoreboard query to the reader that zig-zagged through channels and
columns. Blockages during global placement alone (run 5) kept logic in the
south zone and cut the nets crossing into the bank stack from 1,637 to 496.

Regions (fences) were tried to steer logic and dropped: the placer treats
a region as exclusive, and the unnamed combinational cells were pushed out
of the south zone.

After run 6 the worst core_clk path is ``mover_b.head_valid`` to
``bank_array.bank_slice[4].write_data[60]`` (+0.48 to +0.50 ns), the write
request through the bank arbitration and write multiplexer. rx_a_clk and
rx_b_clk have +4.39 and +4.20 ns. About 250 tracks of the remaining overflow
lie in the densest part of the scoreboard (its carriers' ahead registers,
y = 1400 to 1500 um) and about 60 along the west edge beside buffer B. The
floorplan check, the early sign-off (PARTIAL, nothing failing) and the
equivalence of the placed netlist with the RTL passed on run 6.
