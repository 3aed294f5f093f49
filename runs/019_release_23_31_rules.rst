Releases 2.3 and 3.1: the release and configuration rules mended
=================================================================

Five faults of the RTL that both levels share were seen at the ports, at
16 and at 32 carriers, with legal inputs. Each now has a case of ``make
port-faults`` that fails on the RTL of commit aefa6cc and passes on the
mended RTL, at both configurations. The mends changed the release's
opening rule, so both levels were laid out again on their frozen outlines:
gse_dedup as release 2.3 (all masks new, no longer a change of 2.1's
layers) and gse_dedup_c32 as release 3.1. Layout runs are ``make final``
and ``make variant-final VARIANT=c32`` on 8 threads; figures are the
flow's (slow corner, maximum-RC extraction; hold at fast) unless named as
sign-off's.

The faults
----------

=====  =====================================  ===============================  ====================================
no.    seen at the ports                      cause                            mend
=====  =====================================  ===============================  ====================================
1      a PDU of 8, 16 and 24 data-field       the opening cycle reads a        the deferred cycle reads the next
       bytes leaves 6 words in 7 cycles       one-word head slot whole and     slot's first word, or its last when
                                              its advance is deferred; the     it has two; the opening cycle also
                                              next cycle read nothing          reads the next slot's first word
                                                                               when that slot has over 8 bytes
2      a packet right behind an ENABLE        the tests saw the enables two    tests read the written enables from
       write of its carrier is lost (16 of    cycles after the write           the next cycle, but for the carrier
       16 trials in the port case)                                             of the open PDU
3      a PDU of 36, 9, 17 and 18 bytes        a pair read needs two free       8 credits and an 8-word aligner
       leaves 10 words in 11 cycles           credits of 6, and words hold     queue, 2 x (3 + 1) for pair reads
                                              theirs through the bank read     every cycle
4      packets behind a held RESYNC on        frames behind the write were     path A's tests of the carrier retry
       path A are lost (8 of 8)               judged against the old head      while the change is held, for
                                              and their slots then freed       counters in its window
5      a PDU of WINDOW/2 + 1 fragments        a PDU was opened on a run of     a PDU is opened only when whole, or
       waiting behind another carrier's       WINDOW/2 present slots and the   when it fills the window; a streamed
       held fragment stops both paths         release cannot serve the held    PDU that waits on an empty slot ends
       until its gap timeout                  carrier while it is open         at once while any carrier holds a
                                                                               fragment
=====  =====================================  ===============================  ====================================

Figures of the port cases on the RTL before the mends (``make
port-faults``, 16 carriers; the same at 32): case 1, one cycle without
eg_valid in the 8, 16, 24 PDU; case 2, 16 of 16 packets lost; case 3, one
idle cycle in each of the four PDUs; case 4, 8 of 8 packets lost in each
of three variants; case 5, L's PDU cut, 443 PDUs (2,008 fragments) of the
other carriers lost amid full-rate traffic, and the paths standing still
4,084 cycles in the streamed part. On the mended RTL all eight cases pass
at both levels.

The review of the new rules (design review, section Release rules review)
added F1 (a window filled while its PDU waits must count as full), F2 (the
streamed PDU's own held fragment ends its wait too) and F4 (a change held
for the streamed PDU's carrier ends its wait), each with a port case
(``port-window-pdus``, ``port-streamed-backlog``, ``port-held-change-stream``)
that fails on a release without its fix.

Two faults came from the runs of the mended RTL:

* ``make variant-full-rate-skip-held VARIANT=c32`` lost 14,620 of 35,017
  fragments after the skip. The faster reader caught up with the writer of
  a reserved head slot, the head PDU was releasable a cycle after the mark
  and registered a cycle later, and a fragment past the window, tested in
  that gap, was dropped as ahead (path A's counter 49380, head 49363).
  Bisected to the reader commit 1a29ccd; a head slot reserved in the
  cycle before now counts as full. Afterwards 0 lost.
* ``make full-rate-skip-backpressure`` (2.2's P1 case) never raised
  eg_ready: the release now reads 12 one-word slots while egress is held,
  so the head reached the lost counter 11 and later fragments were dropped
  as ahead instead of filling the ingress buffers. The case loses counter
  13 now, the first past the read-ahead; the head then waits at 12 and
  both buffers fill (163 cycles at 16 carriers, 145 at 32), and nothing is
  lost after the skip.

The first change of the reader opened a gap for first fragments of 1 to 7
bytes followed by slots of two words (7 of 32 PDUs of the port sweep);
the deferred cycle now also reads such a slot's last word, unless the two
slots end on a word boundary.

Figures that moved
------------------

==================================================  ====================  ====================
figure                                              before (aefa6cc)      after
==================================================  ====================  ====================
head-of-window latency, first fragment under 8 B    10 cycles (9)         8 cycles (7)
 and next over 8 B (query on the carrier)
the same, next fragment of 8 B or fewer             10                    9 (4 + 6 B), 11
                                                                          (3 x 2 B), 16 (8 x 1 B)
latency from the rx eop word, one slot of L bytes   not measured          21 to 37 cycles,
                                                                          bound 22 + ceil(L/4)
read-ahead while eg_ready is low                    9 slot words          11 slot words
longest PDU that never waits on ``eg_`` for data    WINDOW/2              WINDOW
two-word two-fragment PDUs over 16 carriers (V2)    4,320 of 12,000 lost  0 lost
the same on one carrier                             not run               11,213 lost (16),
                                                                          11,777 (32)
skew without loss at 32 carriers (D3), 7.50 ns      13 frames             15 frames
 and 8.51 ns                                        12 frames             15 frames
==================================================  ====================  ====================

Synthesis and layout
--------------------

=====================================  ==============  ==============
figure (first layouts, run 1)          2.3             3.1
=====================================  ==============  ==============
all cells (synthesis)                  95,767          101,598
cells without buffers and ties         89,739          96,171
registers                              12,554          13,538
placement, setup WNS                   -0.074 ns       -0.086 ns
clock tree, setup WNS                  +0.069 ns       +0.061 ns
global route, after repair             +0.111 ns       +0.097 ns
routed, after the ECO round            +0.087 ns       +0.083 ns
hold (fast), routed                    +0.102 ns       +0.105 ns
hold cells                             3,766 (2.06%)   3,270 (1.76%)
standard-cell area, routed             1,822,073 um2   1,948,818 um2
final DEF sha256                       bc5bd6f47db4    753369921a81
=====================================  ==============  ==============

Against 2.1 the 16-carrier netlist has 6,836 more cells (6,298 without
buffers and ties), mostly the releasable run over the whole window in
each carrier (a tree of pairs of 32 offsets in place of 16) and the two
queue entries of the aligner. Both stay far under the ceilings of 188,000
and 192,000.

The first layout of the 32-carrier RTL (the same RTL, run 1) missed by
0.064 ns after routing, on ingress buffer B's read into mover B: the
clock tree stage had put the buffer's read clock pin on a net only
0.049 ns ahead of its read registers, against the 0.3 ns it aims for,
because its cost weighed lateness and earliness alike and the nearer nets
were late. Lateness now counts four times; the pin then took a net
0.307 ns ahead and the run closed. At 16 carriers the same choice came
out as before and the layout was byte for byte the same.

Sign-off
--------

The first layouts failed at sign-off in ways the flow's figures did not
show, and each fix went into the flow:

* 2.3, run 1 (DEF bc5bd6f47db4): sign-off's parasitics check read three
  spare tie nets as partial. Extracting a DEF holding only those nets
  reproduced it, and moving single paths showed the cause: a wire that
  goes on straight from the end of an earlier wire is merged with it, so a
  branch written after the continuation loses its start point. The final
  DEF now writes such branches first. Its clocks check found 19 start and
  end registers of slots at up to 0.211 ns of clock slew at typical
  (limit 0.15), 1.4 mm from their group buffer; far groups now take a
  second buffer at their centre.
* 2.3, run 2 (c4631c4, DEF 9fdca404619b): ``SIGNOFF PASS gse_dedup: 29
  passed``, but the own clock-tree check found core_clk's skew at 0.622 ns
  against 0.6: the 194 second buffers, sized as small as the slew allowed,
  made their registers the latest sinks (2.538 ns). The level's settings
  now give them at least sg13g2_buf_8 (run 3: skew 0.482 ns).
* 3.1, run 1: 0.064 ns short after routing (above); run 2 passed the
  quick sign-off, and run 3 is run 2's flow with the far-group buffers.

=================  ==================  ==================
figure             2.3, run 3          3.1, run 3
=================  ==================  ==================
commit             616decc             1f76971
final DEF sha256   0ac99ccd70aa        35b6d7a1aa46
sign-off           29 passed           29 passed
setup (func)       +0.010 ns (slow)    +0.080 ns (slow)
hold               +0.096 ns (fast)    +0.084 ns (fast)
power              55.75 mW            61.71 mW
mutants caught     93.3%               90.0%
core_clk skew      0.482 ns            0.528 ns
IR, own            0.129% (VDD)        0.136% (VSS)
held-net glitch    0.033 / 0.359       0.468 / 0.568 (fails)
=================  ==================  ==================

Both whole runs ended::

  PASS  drc          3 of 3 items passed, 3260 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

  PASS  drc          3 of 3 items passed, 3486 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS gse_dedup_c32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks that failed: ``make head-latency-short`` at both levels (the
listed miss, 9 to 16 cycles); at 3.1 ``make reset-noise`` (net24583 of
scan_en, an sg13g2_buf_2 with 234 fF, 0.468 and 0.568 of VDD against
0.42, listed) and ``make ir-crossings``, which was held to 3.0's 60.0 mW
and passed when run again at 61.7 mW. Not run: a release run
(``signoff run --release``) on either build, and a clean ``make signoff``
from a fresh checkout; the layouts were built in the working build folder,
and 3.1's was rebuilt at 5cb4b3f to the same final DEF.
