Layout of release 2.1: spare islands and held nets
==================================================

Release 2.1 lays out 2.0's RTL again with islands of spare cells and with
the held reset and test nets under a noise rule ("gse_dedup
specification", sections Spare cells and Reset and clock net noise). Every
run is the committed flow on 8 threads, from 2.0's synthesis and floorplan
to the routed database. Figures are the flow's own (slow corner,
maximum-RC extraction; hold at fast) unless named as sign-off's.

The noise baseline
------------------

On 2.0's layout the placement stage had warned about the core reset
spine::

  [WARNING RSZ-9971] Switching neighbours could flip 4 net(s) ahead of set
  or reset pins: reset_spine_7_net may move by 0.73 of the supply.

``make reset-noise`` (the victim nets of 2.1, limit 0.42 of VDD) on 2.0's
sign-off parasitics (the recorded run at 7fe5e59) and on the flow's own
extraction of the same layout:

=========================  ==================  ==================
net                        sign-off's (VDD)    flow's (VDD)
=========================  ==================  ==================
reset_spine_5_net          0.039               0.358
reset_spine_7_net          0.085               0.199
net3832 (scan_en)          0.358               0.502
net25361 (scan_en)         0.285               0.438
net30680 (rx_a_rst_n)      0.337               0.414
net4192 (to abort_b_sync)  0.161               0.414
=========================  ==================  ==================

Both extractions give a Ctot of about 270 fF on reset_spine_5_net, but
sign-off's puts 5% of it in coupling and the flow's 49%. Sign-off's run
grounds couplings under 0.1 fF, yet a second extraction with the same
rules and no threshold gave the same figures, so the difference lies in
how the two extractors split the capacitance, not in the threshold. The
check reads both. On the flow's extraction 2.0 fails on net3832 (an
sg13g2_buf_1 of the scan_en tree that drives 190 fF beside switching
data) and net25361, and every one of its 4,471 victim nets lacks the
routing rule. The spine itself stays well below the 0.71 to 0.73 of the
placement warning, which was an estimate before routing.

Runs
----

===  ==============================================  ============================================================
run  change                                          result
===  ==============================================  ============================================================
1    islands inserted on the global placement,       240 islands of 20 cells (4,800), about 3.7% of the cell
     lattice of 125 um reach over the logic cells,   area; not carried on
     16 spares and 4 ties an island
2    lattice of 135 um, island at the centre of its  207 islands (3,105 cells), 2.75% at placement; port and
     cells, 11 spares and 4 ties an island           repair buffers placed after the islands stood up to 176 um
                                                     from a spare (input30734 at the west edge)
3    islands from the legal placement                172 islands (2,580 cells), 2.17% routed; a repair buffer
                                                     added later (rebuffer15073, west column) stood 162 um from
                                                     a flop spare, since cells can come where no logic was
4    islands over the rows (every 10 um of every     192 islands (2,880 cells), 219.6 um2 each, about 2.4%,
     row) instead of the cells                       too close to 2.5%; not carried on
5    the state bit's enable on the spare flop's own  192 islands of 13 cells (2,496), 194.2 um2 each, 2.15%;
     scan mux (one mux2 less), the AOI inputs tied   worst reach 143.6 um (sg13g2_dlygate4sd3_1); held nets at
     high (three ties an island), held nets at       twice the spacing (4,204 nets); routed +0.087 ns, hold
     twice the spacing (d281c38, 367f7a1)            +0.098 ns, 0 router violations, hold cells 1.98%
6    the rule and the check on the path reset        4,252 held nets; the request net into abort_b's
     requests through the gate with scan_mode, the   synchronizer (net4192, 265 fF) 0.517 -> 0.288 of VDD on the
     synchronizers' inner stages and outputs, rst_n  flow's extraction; routed +0.118 ns, hold +0.104 ns, 0
     and scan_mode (design review N1 and N3,         router violations, hold cells 2.00%; worst estimate 0.313
     12d1f1f)                                        (net45106, scan_en)
===  ==============================================  ============================================================

Run 5's glitch estimates: sign-off's extraction 0.102 of VDD at worst (a
scan_en net), the flow's 0.325 (net45106, scan_en) with the spine at 0.287
(reset_spine_5_net) against 0.358 in 2.0. The quick sign-off of run 5
(slack, electrical, clocks) passed with setup +0.033 ns and hold +0.089 ns.
Its worst setup path runs from the release scheduler to the reader's open
PDU flag through two long nets (an sg13g2_buf_2 on 170 fF and an
sg13g2_nor2_1 on 48 fF), the same class as 2.0's worst (+0.112 ns). A
partial sign-off of run 5 (size, equivalence, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, IR, corners, constrained,
gatesim) passed every check it ran, so neither the unclocked spare flops
nor their open outputs are flagged.

The rule keeps the spine under the limit only because the spine's drivers
are strong (sg13g2_buf_16, about 1 kOhm): with Cc/Ctot of 0.39 on the
flow's extraction a weak driver would take most of it. The tap and tree
buffers below the spine are sized by repair, and the check covers them as
victims.
