Releases 2.4 and 3.2: the rate of whole-word heads and far counters behind a held change
=========================================================================================

Two faults of the release and configuration rules remained after 2.3 and
3.1, at both configurations, with legal input. Each now has a case of
``make port-faults`` that fails on the RTL of commit 3bd6ad2 and passes
on the mended RTL at 16 and at 32 carriers. Both levels were laid out
again on their frozen outlines, as releases 2.4 (gse_dedup) and 3.2
(gse_dedup_c32). Layout runs are ``make final`` and ``make variant-final
VARIANT=c32`` on 8 threads.

The faults
----------

=====  =====================================  ===============================  ====================================
no.    seen at the ports                      cause                            mend
=====  =====================================  ===============================  ====================================
1      PDUs of 8, 8 and 5 data-field bytes    the word that ends a slot read   the next cycle's query shows the
       (and six other shapes that start       in the deferred cycle was        slot after it, and the word's tag
       with two 8-byte fragments) leave a     tagged without more, so the      takes its more there, one stage
       cycle without eg_valid after the       aligner held a full word for     into the read pipeline
       first word                             an end that did not come
2      packets behind a held RESYNC or        path A's counters outside the    every path-A counter of a carrier
       disable on path A, with counters       old window were judged against   with a held change retries until
       outside the old window, are lost       the old head and dropped         the change is applied
=====  =====================================  ===============================  ====================================

The sign-off bench's case of a resync behind an open PDU now expects the
packet 300 counters on to become the carrier's new head. With the second
mend all twelve runs of the bench pass at both levels (18 of 18 items),
and the config run fails without it.

Port cases (``make port-rate-eight-eight``, ``make port-held-far``),
the same at 16 and 32 carriers:

==============================================  ====================  ====================
figure                                          3bd6ad2               mended
==============================================  ====================  ====================
listed whole-word shapes with a gap             11 of 13              0 of 13
sweep shapes of whole-word leading fragments    14 of 56              0 of 56
 with a gap
other sweep shapes with a gap (allowed: a       910 of 1,751          932 of 1,751
 read under 8 bytes comes first)
packets lost behind a held change, counters     96 of 120             0 of 120
 outside the window
head-of-window latency, eight 1-byte            16 cycles             15 cycles
 fragments (``make head-latency-short``)
==============================================  ====================  ====================

The packets WINDOW + 5 past the PDU's last counter were not lost before
the mend, since a full carrier holds them by retry; those 2 WINDOW + 5 and
300 on, and WINDOW and 300 before the PDU, were. The other shapes that
gained a gap start with two fragments of together 8 bytes (1 and 7, 4 and
4, 7 and 1). By the reader's schedule their first word now leaves a cycle
earlier and the cycle after it waits for the third fragment's bytes; the
end of the PDU was not measured. 44 shapes lost their gap.
Both follow the rule of section Release, which allows a gap after a read
of fewer than 8 bytes.

Synthesis and layout
--------------------

The mended RTL adds one flop to the reader (12,555 registers at 16
carriers). Synthesis gives 95,752 cells at 16 carriers and 102,422 at
32 (90,062 and 97,066 without buffers and ties).

The first layouts passed the flow's timing but not sign-off's, and each
cause went into the route stage:

=========================================  ====================  ====================
run (commit)                               16 carriers           32 carriers
=========================================  ====================  ====================
1 (db3d62b), flow after the ECO round      +0.063 ns             +0.045 ns
1, quick sign-off (slack, electrical)      -0.006 ns, 2 ends     -0.024 ns, 3 ends;
                                                                 buffer_b A_DIN[9]
                                                                 slew 0.657 ns (0.595)
2 (889afee), rounds while under 0.08 ns    +0.094 ns             +0.045 ns
2, quick sign-off                          -0.006 ns, 1 end      -0.024 ns, 3 ends
3 (bc4e3d9), kit resistances               +0.076 ns             +0.019 ns
3, quick sign-off                          +0.108 ns             +0.006 ns
=========================================  ====================  ====================

* Run 1's 32-carrier slew miss was a hold buffer of the ECO round driving
  340 um to buffer_b's A_DIN[9]. The round had left macro pins out of its
  electrical test, and no round ran after the hold repair. Macro data
  outputs aside (their Liberty limit of 0 fF cannot be met), pins now
  count, and a round runs again while setup is under 0.08 ns or a pin
  breaks its limits, up to three rounds.
* Run 2 still missed at sign-off on the same path,
  mover_a.descriptor_counter[0] to descriptor_length[6], which the flow
  read at +0.121 ns. In the flow's own timer and session, with sign-off's
  SPEF in place of the flow's, the path read -0.007 ns (sign-off: -0.006
  ns), so the difference lay in the extraction. Both use the kit's
  extraction rules, but the flow's wire RC for estimates leaves 2 ohm a
  via in the database (a tenth of the kit's 20), and the extractor read
  it there. clkbuf_trunk_1's net had 447 ohm in the flow's SPEF and 1,362
  in sign-off's, at the same capacitance. The route stage now extracts
  with the technology LEF's resistances and keeps the estimates' values
  otherwise.
* At 32 carriers the worst path of run 3 is buffer_b's read into
  mover_b.buffer_word, which only the clock tree sets, so the later
  rounds did not move it.

Sign-off
--------

A clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of
bc4e3d9, with an empty build folder, built both layouts to the final DEFs
of run 3 and judged them:

=================  ==================  ==================
figure             2.4                 3.2
=================  ==================  ==================
final DEF sha256   7a548188d817        792f16e8d416
sign-off           29 passed           29 passed
setup (func)       +0.108 ns (slow)    +0.006 ns (slow)
hold               +0.060 ns (fast)    +0.101 ns (fast)
power              56.13 mW            61.07 mW
mutants caught     93.3%               90.0%
core_clk skew      0.765 ns (fails)    0.527 ns
IR, own            0.126% (VDD)        0.104% (VDD)
held-net glitch    0.149 / 0.408       0.030 / 0.380
=================  ==================  ==================

::

  PASS  drc          3 of 3 items passed, 3940 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

  PASS  drc          3 of 3 items passed, 3421 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS gse_dedup_c32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks that failed at 2.4:

* ``make clock-tree``: core_clk skew 0.765 ns against 0.6. The earliest
  sinks are buffer_a's and buffer_b's read clock pins (1.782 and 1.917
  ns), which the clock tree stage takes early for the read paths; the
  earliest register arrives at 2.008 ns and the latest at 2.547 ns.
* ``make views-compare``: under 2.2's hand-off SDC, scan_in[0] hold in
  shift mode at fast reads -0.037 ns. The hand-off SDC of 2.4 put the
  scan_clk reference arrivals 0.11 to 0.13 ns later than 2.2's, because
  the extraction now counts the kit's via resistance.
  On 2.2's routed database (rebuilt by ``make release-2.2``), extracted
  once as the flow did and once with the kit's resistances, every tenth
  core_clk sink at slow with nominal capacitance gave::

    old extraction, capacitance nominal: 999 sinks, mean 2.061, min 1.739, max 2.197
    kit extraction, capacitance nominal: 999 sinks, mean 2.137, min 1.829, max 2.319

  so the views of the earlier releases give the clock about 0.08 ns
  (mean) to 0.12 ns (latest) early.
* ``make views-check``: the slow Liberty view reads the rx data inputs
  up to 0.024 ns off the routed block (hold pessimistic, one setup arc
  optimistic by 0.022 ns) against 0.020 ns. Not traced.
* ``make spare-reach``: 186 islands against the 194 it still expected;
  run again with 186 (the setting of e682fbb) on the same DEF it passed
  (worst reach 144.4 um, 1.957%).
* ``make head-latency-short``: the listed miss (9, 11 and 15 cycles).

Own checks that failed at 3.2: ``make views-check`` (slow Liberty view up
to 0.026 ns off at the rx data inputs, typical 0.021 ns), ``make
spare-reach`` on the island count (191 expected, 193 found, which also
left the cells around islands 191 and 192 out of reach in its count; with
193 it passed, worst reach 144.4 um, 1.930%), and ``make
head-latency-short``. Its clock tree (core_clk skew 0.527 ns), 3.0's
hand-off budgets (worst +0.020 ns), IR at the crossings (0.104% and
0.085% at 61.07 mW) and the held-net noise (0.030 and 0.380) passed.

Not run: a release run (``signoff run --release``). The port case
``port-pdu-lengths`` came after bc4e3d9; it passes at both levels on the
same RTL and catches four mutants that the sign-off bench left alive
(README, Open items).
