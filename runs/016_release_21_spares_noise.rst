Layout of release 2.1: spare islands and held nets
==================================================

Release 2.1 lays out 2.0's RTL again with islands of spare cells and with
the held reset and scan-enable nets under a noise rule ("gse_dedup
specification", sections Spare cells and Reset and clock net noise). Every
run is the committed flow on 8 threads from 2.0's placement inputs to the
routed database. Figures are the flow's own (slow corner, maximum-RC
extraction; hold at fast) unless named as sign-off's.

The noise baseline
------------------

On 2.0's routed layout the placement stage had warned about the core reset
spine::

  [WARNING RSZ-9971] Switching neighbours could flip 4 net(s) ahead of set
  or reset pins: reset_spine_7_net may move by 0.73 of the supply.

``make reset-noise`` on 2.0's sign-off parasitics (the recorded run at
7fe5e59) and on the flow's own extraction of the same layout:

=====================  ==============================================  ============================================================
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
===  ==============================================  ============================================================

Run 5's glitch estimates: sign-off's extraction 0.102 of VDD at worst (a
scan_en net), the flow's 0.325 (net45106, scan_en) with the spine at 0.287
(reset_spine_5_net) against 0.358 in 2.0. The quick sign-off of run 5
(slack, electrical, clocks) passed with setup +0.033 ns and hold +0.089 ns.
Its worst setup path runs from the release scheduler to the reader's open
PDU flag through two long nets (an sg13g2_buf_2 on 170 fF and an
sg13g2_nor2_1 on 48 fF), the same class as 2.0's worst (+0.112 ns).

The rule keeps the spine under the limit only because the spine's drivers
are strong (sg13g2_buf_16, about 1 kOhm): with Cc/Ctot of 0.39 on the flow's
extraction a weak driver would take most of it. The tap and tree buffers
below the spine are sized by repair, and the check covers them as victims.
