gse_dedup design review
=======================

The plan of gse_dedup was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults they could show.
We fixed the plan for each one. The plan as changed then had a second
review of the same kind, and the protocol models were run against the
result. Each fault below is listed with its failing case, its severity, what
we did and the test or run that covers it. Bench runs are named by their
``+test=`` value.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Head 100 holds S, 101 is lost on both paths and 102 holds E. A timer
       that watches only an empty head never starts, the window fills and
       every later copy is dropped. A long loss run, or traffic after reset
       far from the old head, locks the carrier the same way.
     - serious
     - The gap timer runs while a filled slot lies beyond the first missing
       one or an ahead counter is recorded. A timeout ends the head PDU and
       moves the head past the gap, or to the newest ahead counter. Heads come from each carrier's first fragment,
       and counters are classified modulo 2^16.
     - ``gaps``, ``wrap``, messages model (deadlock check)
   * - 2
     - A 1500-byte PDU needs about 25 fragments but the window holds 16, so
       fragment 17 is dropped and the E never arrives.
     - serious
     - A PDU starts when its present run holds its E or WINDOW/2 slots and
       is streamed slot by slot, with the wait bounded by the gap timeout.
       No loss is promised only for PDUs of up to WINDOW/2 fragments.
     - ``long_pdu``, messages model (PDU longer than the window)
   * - 3
     - Freeing a 16-word fragment moved the word read pointer from 32 to 48,
       so two Gray bits changed at once and the rx side could read 63.
     - serious
     - The buffer is allocated in 16-word units, one fragment a unit, and
       both pointers step one unit at a time.
     - crossing assertion in gd_unit_fifo, ``duplicates``
   * - 4
     - Mover B reserves (7, 210), then a resync or a skip in the same cycle
       gives slot 2 to counter 5010. B's present mark fills it, and frame
       210's bytes leave as 5010.
     - serious
     - A head change that passes a reserved slot makes it stale, and the
       present mark frees a stale slot. A test sees the head as changed in
       its own cycle.
     - cycle model, ``config``, ``gaps``
   * - 5
     - A bank holds its last read data through idle and write cycles, so
       after reads of banks 0 and 1 the OR bus carries D0 | D1.
     - serious
     - Each read register loads only on its bank's read and is gated by a
       registered read flag before the OR.
     - ``banks``, ``workload`` (data checks)
   * - 6
     - rx_a_rst_n asserts just before a core_clk edge and clears mover A's
       flops beside the bank clock, leaving a reserved slot with no owner.
     - serious
     - A path reset reaches the core only as a synchronized abort, and the
       mover releases its reservations at a cycle boundary. The
       specification states which fragments a path reset can lose.
     - ``reset_a``, ``reset_b``, cycle model (path reset)
   * - 7
     - In scan mode the neighbour's link reset clears path A's flops and
       corrupts the chains through them.
     - serious
     - Both path resets are blocked ahead of their synchronizers in scan
       mode, and rst_n alone drives the flops.
     - shift simulation with both path resets held low
   * - 8
     - With bank n mod 8, aligned counters on 32 carriers put 512 accesses
       in 320 cycles on one bank and about 30% of fragments are lost.
     - serious
     - Bank (n + c) mod 8. The case left (counters offset by exactly -c) is
       stated in the specification.
     - ``workload`` with aligned counters, ``banks``
   * - 9
     - A 1.37 mm south zone leaves about 1.13 mm2 for 0.8 mm2 of cells,
       71% before the tree and repair.
     - serious
     - The north zone ends at the bank stack and the south zone takes the
       rest, with its density held at or below 60%.
     - floorplan check
   * - 10
     - The plan counted 80 west pins, there are 78.
     - minor
     - Corrected.
     - floorplan check (pin sides)
   * - 11
     - (0.85 + 1.50) / 0.52 is 4.52 mm2, not 4.7.
     - minor
     - Corrected. The outline at RTL freeze is (standard-cell area + macro
       area) / 0.52 at 3.5:1.
     - floorplan check (utilization)
   * - 12
     - At 24 carriers the window is 21.3 slots, which breaks the row field
       and the counter wrap.
     - minor
     - CARRIERS is 16 or 32.
     - every bench run (CARRIERS = 16)
   * - 13
     - A 61 or 62-byte data field takes 8 slot words but fills 7.75 egress
       words, so one slot word a cycle drains at about 0.97 word a cycle.
     - serious
     - The reader fetches the tail of one slot and the head of the next in
       one cycle, from banks of opposite parity, over two read buses.
     - ``workload``, figure egress_words_per_kcycle

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The round robin serves other carriers while a busy carrier's window
       fills, so its next fragment is dropped as ahead.
     - serious
     - A fragment up to 2 x WINDOW ahead of a full carrier (head PDU
       releasable) is held and retried, and the release serves carriers
       with a held fragment first.
     - ``banks``, messages model (held fragment)
   * - 2
     - After a gap skip the rest of a skipped PDU sits at the new head
       without S, so the carrier blocks or the timer costs good PDUs.
     - serious
     - While a carrier has no PDU open, a present head slot without S is
       freed at once, one slot a cycle.
     - ``gaps``, both models
   * - 3
     - A path reset clears descriptors while the core reads them.
     - serious
     - The descriptors and the unit write pointer are reset by the block
       reset only. A path reset touches only the parser.
     - ``reset_a``, ``reset_b``
   * - 4
     - Counters staggered by exactly -c send every next slot to one bank,
       and the ingress buffers overflow.
     - serious
     - A mover whose path has 24 or more units queued goes ahead of the
       release on its bank.
     - ``banks``
   * - 5
     - A slow carrier's PDU is still on its way when its timer runs out,
       and an intact PDU is dropped.
     - serious
     - The timer runs only while a filled slot lies beyond the first
       missing one or an ahead counter is recorded, and restarts when the
       first missing slot changes.
     - ``gaps``
   * - 6
     - A resync or disable during a release frees the slots being read.
     - serious
     - The change is held until the open PDU ends.
     - ``config``, cycle model

Protocol models
---------------

We model-checked the scoreboard protocol in Murphi. Both models are in
model/ and run by ``make -C model`` with rumur on four threads, in about
four and a half minutes with compilation. The messages model treats each test, mark, release
step, gap timeout, orphan free, configuration write and path abort as one
message between the movers, the scoreboard and the release, and any message
that the receiving state does not expect is an error.

The cycle model runs the scoreboard and its neighbours one core cycle at a
time, with the stalls and bypasses of the pipelined mover and release and no
others:

* mover: the unit queue of each path with its free and look pointers, the
  descriptor stage that tests every cycle and keeps an accepted descriptor
  while the read engine is busy, the read engine (its last buffer read may
  fall in any cycle), the reservation queue, the owed and behind counts that
  free units in queue order, and a path abort that frees one unit a cycle,
  releases the reservations with drop, holds the stop until they are gone
  and rewinds the look pointer to the free pointer
* scoreboard: both tests, both marks, one skip, one orphan free and held
  configuration changes in the same cycle, guarded by the carrier's open
  in the cycle before. Under an advance only a test of the counter in the
  head slot retries, and under any other head change every test of the
  carrier retries
* release: opens with or without the first slot read whole in the opening
  cycle, the advance of such a slot deferred to the next cycle, reads of
  an open PDU, and the same-carrier bypass that opens the slot after a head
  being advanced when it holds a whole PDU

=============================  ==========================================  ============  ========
run                            size                                        states        time
=============================  ==========================================  ============  ========
messages, one carrier          WINDOW 4, counters mod 16, 5 frames         3,152,738     22 s
messages, two carriers         WINDOW 2, counters mod 8, 3 frames each,    9,334,128     94 s
                               no path reset
cycle, one carrier             WINDOW 2, counters mod 8, 2 frames,         1,068,766     124 s
                               queues of 2 units (A) and 1 unit (B)
=============================  ==========================================  ============  ========

Each run takes every pattern of E flags, with or without a restart (an S
with no E before it), and loses any copy on either path. The one-carrier
runs allow one path reset, the messages model up to two configuration
writes and the others one. Movers in the cycle model hold up to two
reservations. The checks are:

* ownership: every reserved or stale slot belongs to exactly one mover
  reservation, every reservation has its slot, and a reservation marks the
  slot of its own counter
* data: a present slot holds the data of the counter it stands for, and the
  release sends each slot as the counter at its place from the head
* order: per carrier, sent counters increase and no PDU skips a fragment,
  counted from the last time the head was taken
* head changes: at most one per carrier and cycle, at most one advance per
  cycle, and a deferred advance frees a head slot that is still present
* opens: no open of a carrier with a held change, and a bypass opens only a
  present slot with S and E
* units: the look pointer lies between the free and write pointers, the
  owed units are exactly those done before the read engine's unit, the free
  pointer never passes a unit that is read or still tested, and a
  configuration frame is applied once
* deadlock: in the messages model, a state in which no rule can fire must be
  quiescent (traffic over, nothing reserved or held, and at most an
  incomplete PDU at the head); in the cycle model a quiescent state must be
  reachable from every state

Covers in the cycle model show that an accepted descriptor waits for the
read engine, a dropped copy is counted behind a unit still read, a stop
finds done units that will be tested again, a deferred advance meets a
whole PDU in the next slot, and a PDU stays open across its deferred
advance.

``make -C model mutants`` breaks one rule at a time (24 mutants, 18 of
them in the cycle model) and fails if any of them passes. Every mutant was caught, so each check above
has been seen to fail.

What the models leave out:

* Other carriers in the cycle model. They stand in as nondeterminism: the
  release may idle or serve another carrier, the orphan free may go to
  another carrier and units arrive at any time. So the early retarget
  shows only as the release leaving the carrier after an open.
* In the cycle model, a third frame and so a fragment held while its
  carrier is full (the messages model covers it), a second configuration
  write, and queues longer than two units. Path reset at two carriers.
* The read pipeline between the read engine and the bank write. A
  configuration write takes effect in the cycle of its last buffer read,
  which is earlier than in the design and so finds a replay sooner.
* Marks are applied in the cycle of their pop from the reservation queue,
  one cycle before the design applies them. The stop is held one cycle
  after the last release, so a test still follows the last drop mark.
* Bank timing, two-word reads, CRC, egress backpressure, ingress drops and
  the crossings. A slot read is one event that may wait any number of
  cycles.
* Timer values. A timeout may fire whenever its condition holds, so the
  models check safety and deadlock but not loss. Loss is measured by the
  workload's lost_fragments figure. So the retry of the tests of a carrier
  whose timer has run out is not modelled, nor is the count of a dropped
  unit one cycle after its test.

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Mover B reserves slot 1 for (c, 13), the first fragment of c. A
       resync of c makes slot 1 stale. A's first fragment after it is
       counter 17, which also maps to slot 1, and the row for a carrier
       without a head reserves the slot again. Two movers own it and B's
       mark fills it with frame 13's data.
     - serious
     - A test on a carrier without a head sets the head and is then judged
       at d = 0, so a stale slot returns retry.
     - both models, ``config``
   * - M2
     - Mover A's present mark for (c, 7) lands in the cycle in which its own
       resync of c takes effect. Head changes were ordered before tests
       only. If the mark wins, the slot turns present after the resync and
       frame 7's data stands for whatever counter the new head gives it. A
       gap skip passing the slot fails the same way.
     - serious
     - Head changes take effect before the cycle's marks as well. A mark on
       a slot that the head passes in the same cycle frees it, and the
       fragment is lost.
     - cycle model, ``config``, ``gaps``
   * - M3
     - A resync makes B's reservation stale, then rx_b_rst_n aborts B. Read
       as "stays stale", the slot keeps no owner, no mark ever frees it and
       every later copy of its counters retries, which stalls the path.
     - serious
     - A drop mark empties a reserved or a stale slot, as the unit
       interface says. The reset text is changed to match.
     - messages model, ``reset_b``
   * - M4
     - Both copies of counter 0 are in flight. A's copy is sent, the resync
       held behind its PDU is applied, and B's copy becomes the new head and
       is sent again.
     - minor
     - None, because a resync or enable forgets what was sent. The
       specification says so, and order is checked from the new head.
     - both models, ``config``
   * - M5
     - A held fragment was said to be bounded by the gap timeout, but the
       timer of a full carrier with no PDU open does not run, so under
       backpressure the hold lasts as long as eg_ready is low.
     - minor
     - The text now says that the hold ends when the release, which serves
       held carriers first, moves the head, and that the ingress buffer
       absorbs the path meanwhile.
     - ``backpressure``, ``banks``, messages model
   * - M6
     - Path A holds a kept fragment in its read engine, a copy dropped
       behind it and then a resync of its carrier. The read engine finishes
       the fragment and takes the resync while two units before it are still
       owed. The resync is written, and a path A abort of one cycle frees
       only the older unit and rewinds the look pointer to the resync, which
       is then written again. Fragments after it that were already sent are
       taken as a new head and sent again.
     - serious
     - The read engine takes a configuration unit only while it is idle and
       no unit is owed, so the unit is freed in the cycle after its last
       read, before its first write takes effect.
     - cycle model (configuration frame applied twice), mutant
       config_replayed_after_rewind

The specification left some choices open. The models take these, and the
specification now states them:

* one head change per carrier per cycle: a configuration change goes
  first, then a gap skip, then an orphan free, and a test of that carrier
  retries
* a carrier with a held change is not releasable
* a held change is applied in the first cycle in which its carrier has no
  PDU open
* a skip with no filled slot after the gap and no ahead counter (only
  possible with a PDU open) moves the head to the first missing slot
* a new ahead counter replaces the recorded one when (n - ahead) mod 2^16
  lies in 1 to 32767
* orphan tails are freed one slot a cycle for the whole block, lowest
  carrier first
* on a path abort, a reservation whose last bank write was granted is
  marked present and the others are dropped, oldest first, one a cycle
* an enable is not a head change, and a test in its cycle still sees the
  carrier disabled
* with the pipelined release, a resync or disable is held at least to the
  cycle after its write and is applied only in a cycle whose previous cycle
  had no PDU of that carrier open, so it never meets the deferred advance
  of a one-slot PDU
* the same-carrier bypass opens the slot after the advancing head only
  when that slot is present with S and E and no change is held, and the
  head slot itself is not opened in that cycle

Full-rate change review
-----------------------

The mover and release were changed after RTL freeze so that streams of
the smallest frames on both paths lose nothing. The proposed change had a
review of the same kind before it was laid out: the reviewer had the
requirements, the specification and the proposal, worked concrete cases
through the new pipeline and reported the faults below. Back-to-back
copies from both paths, stale slots, bank ties at the new rate, the
release's early retarget and same-carrier bypass, configuration frames,
block reset and the head-of-window latency were worked with no fault
found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Distinct one-word fragments of one carrier on both paths. Every
       cycle in which the release advances that carrier made both tests
       retry, so the carrier settled at 2/3 of a fragment a cycle against
       the 0.85 that both paths bring, and the ingress buffers overflowed
       after about 350 cycles.
     - serious
     - Under a release advance only a counter in the head slot retries.
       Every class boundary of the distance (0, WINDOW, 2*WINDOW, 32768)
       is a multiple of WINDOW, so any other counter has the same outcome
       against the old and the new head.
     - ``make full-rate`` (one carrier, 0.851 fragments a cycle, 0 lost),
       scoreboard unit bench
   * - F2
     - A gap skip needed three untouched cycles of its carrier and two
       cycles without any change of the open carrier. At full rate on one
       carrier, or with one-word PDUs of other carriers opening every
       cycle, the skip never came while traffic lasted, and every later
       fragment was dropped as ahead.
     - serious
     - Tests of a carrier whose timer has run out retry until the skip,
       and the open-carrier change is tracked per carrier.
     - ``make full-rate`` (gap skip on one carrier and spread), ``gaps``
   * - F3
     - The proposal gave 1.25 cycles per kept one-word fragment. Four
       reservations are freed six cycles after their accept, so the rate
       is 1.5.
     - minor
     - The specification states 1.5 cycles, within the budget of 2.35.
     - mover unit bench (1.48 measured)
   * - F4
     - A configuration unit waits behind a long read and five dropped
       copies, so its pop lags its register writes. A path-A abort of two
       cycles then rewinds the look pointer behind it, and the resync is
       carried out a second time, freeing fragments of path B.
     - serious
     - A configuration descriptor enters the read engine only when no
       unit waits to be freed, so it is the oldest unit and the first
       abort pop frees it.
     - mover unit bench (abort of 2, 6 and 10 cycles), ``reset_a``
   * - F5
     - The test result reached the descriptor, look-pointer and free-count
       flops through four to six more levels, and a structural path ran
       from the release query through the bank grant into the test.
     - risk
     - The free count takes the test result a cycle later from a flop,
       the empty flag selects between two prepared compares, and reads of
       an open PDU use a grant that does not depend on the query.
     - synthesis record 007 (+0.242 ns estimated), routed sign-off slack
   * - F6
     - A last bank write granted in the first cycle of a path abort is
       marked with drop, while the specification said it is marked
       present.
     - minor
     - None in the RTL, which drops it on purpose. The specification's
       reset section now states the first-cycle case.
     - mover unit bench (no present mark during an abort)

Gap-skip change review
----------------------

Release 1.1 changes the gap skip of a carrier with an ahead counter (the
specification, section Gap timer, step 2). The rule had a review of the
same kind before its RTL patch was written: the reviewer had the
requirements, the specification and the proposed rule, read the draft RTL,
ran short simulations of a scratch copy and reported the faults below.
With no fault found, the reviewer worked a double loss on one carrier at
full rate (copies skewed 0 to 4 frames either way) and on the 16-carrier
spread, a skip in the cycle in which a copy of the ahead counter arrives
(traced cycle by cycle), a skip with a PDU open and with eg_ready low, a
resync or disable in the skip cycle and between expiry and skip, a stale
slot at the new head, the counter wrap (ahead counter 0xFFFF, heads near
the wrap), a release advance or orphan free next to the skip, a mark of a
passed slot in the skip cycle and the gap timer after the skip. Multi-
fragment PDUs across a skip, path resets near a skip and the 32-carrier
build were not worked through by the reviewer. The bench run
``skip_recovery`` covers the first.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - GAP_TIMEOUT of 2600 ticks, one carrier with distinct fragments on
       the two paths at full rate, a counter lost on both. During one
       timeout the carrier's counter moves about 35,400, so its fragments
       pass the late boundary (d >= 32768), the ahead counter stops at
       head + 32767, and the skip lands behind the traffic. Nothing after
       the lost counter was delivered over 140,000 counters. 1.0 loses a
       whole counter cycle in the same case.
     - serious, above 2404 ticks only
     - The specification and the interface state the limit: the counter
       must advance by less than 32768 - WINDOW in one timeout, so at most
       2404 ticks with distinct fragments on both paths at full rate. With
       copies on both paths the limit lies above the 12-bit range. The
       register is not clamped.
     - ``make full-rate-skip-limit`` (2404 ticks: 0 of 31,055 lost
       after the skip) and ``make full-rate-skip-over-limit`` (the
       review's 2600 ticks: the loss must show, 28,388 of 28,388), record
       011
   * - R2
     - Counter 100 lost on both paths, 101 to 132 sent, then the traffic
       stops. 132 is dropped as ahead, and the skip frees 101 to 131,
       which 1.0 delivered.
     - minor
     - Kept: the specification states the cost, at most WINDOW - 1
       fragments a skip. Delivering the window first and then jumping
       needs state for each carrier and a review of its own.
     - ``skip_recovery`` and ``gaps`` (the model predicts the freed
       fragments), ``make full-rate`` (counts them)
   * - R3
     - The draft's checks did not cover the rule. The scoreboard unit
       bench expected 1.0's target, both Murphi models used a third one
       (ahead - WINDOW + 1), and the full-rate gap-skip cases passed on
       1.0 and on 1.1 alike.
     - minor
     - The unit bench checks the new target and a skip met by a copy of
       the ahead counter, the models take the new rule, and the full-rate
       cases fail when a fragment sent after the skip is lost.
     - scoreboard unit bench at 16 and 32 carriers, ``make model``,
       ``make full-rate``, ``make eco1-tests-on-frozen-rtl`` at commit ce9d777

Models of the 1.1 gap skip
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` runs the models of 1.1 (at commit ce9d777,
``make eco1-model`` ran them from the patched copy of model/). Both
models take the new skip: with an ahead counter recorded, the head moves
to the ahead counter + 1, present slots are freed, reserved slots turn
stale and the ahead flag clears. Two properties state the recovery in the
messages model: after such a skip the newest counter tested since the head
was taken lies behind the new head, and until the next skip or a fresh
head, the first copy of a counter newer than every counter tested, at most
WINDOW past the ahead counter, is never dropped as ahead or late. The
cycle model checks that the ahead counter lies behind the head after the
skip. The sizes of 1.0 record no ahead counter in the cycle model and have
no frame newer than the ahead counter in the messages model, so two sizes
were added for the skip.

=============================  ==========================================  ============  ========
run                            size                                        states        time
=============================  ==========================================  ============  ========
messages, one carrier          as in 1.0                                   3,848,034     22 s
messages, two carriers         as in 1.0                                   10,834,777    88 s
messages, recovery             WINDOW 2, 6 frames, no configuration        1,518,172     8 s
                               write or path reset
cycle, one carrier             as in 1.0                                   1,068,766     114 s
cycle, ahead                   frames two counters apart, no               81,436        8 s
                               configuration write
=============================  ==========================================  ============  ========

The run took 4 minutes 29 seconds with compilation on four threads, and no
property failed. Both recovery properties and the cycle model's check fail
when the models take the target of 1.0, and the 33 mutants (24 of 1.0 and
9 of the new skip: target at the ahead counter, present slots or
reservations kept, ahead flag kept, the new branch only without a filled
slot after the gap, a mark winning over the skip) are all caught by
``make -C model mutants`` in the patched copy. What the models leave out
stays as listed for 1.0, and in addition: loss more than WINDOW past the
ahead counter after the skip; in the cycle model's ahead size, PDUs of more
than one slot and configuration writes; in the recovery size,
configuration writes and path resets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - M7
     - With an ahead counter recorded and no filled slot after the gap, the
       models of 1.0 moved the head to the ahead counter - WINDOW + 1,
       while the RTL and the specification moved it to the ahead counter
       itself. The 1.0 model runs so never covered the RTL's ahead branch.
     - minor
     - The models of 1.1 take the rule of the RTL of 1.1.
     - ``make model``

Register clock gating review
----------------------------

Release 1.2 gates the clocks of the rarely loaded register groups (the
specification, section Register clock gating). The plan had a review of
its own before the RTL was written: the reviewer had the plan, the RTL of
1.1, the tree script and the kit's Liberty of the gate cell, worked the
cases below against the RTL, and timed the planned enables on the routed
layout of 1.1 re-implemented (record 012). Findings G1 to G6, G8, G13,
G14 and G16 were sound, and their cases are covered as listed. The others
led to changes or stay open.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - case
     - verdict
     - outcome
     - covered by
   * - G1
     - Slot payload: every load of length, start and end comes from a
       mark to the slot, which is the gate's enable, also for the drop
       marks of a path abort.
     - sound
     - Hold multiplexers removed.
     - ``make equiv-gating``, ``make gating-checks``, the bench
   * - G2
     - Slot states: every change (clear, skip passing or freeing every
       slot, head step, mark, reservation) opens the slice. A reservation
       needs an accepted test of the same carrier and slot, so the test
       term covers it, path B after path A on one carrier included.
     - sound
     - The enable takes the test of the slot whatever its result, not the
       reservation.
     - ``make equiv-gating``, ``make gating-checks``
   * - G3
     - Ahead counter: every change comes with clear, skip, an ahead load,
       or an advance or orphan free at the window's edge.
     - sound
     - The enable leaves out the edge compare.
     - ``make equiv-gating``
   * - G4
     - Unit descriptors load only on a push to the entry. A path reset
       resets only the parser, so no push is lost.
     - sound
     - Hold multiplexers removed, register names kept.
     - ``make equiv-gating``, ``make gating-checks``
   * - G5
     - First cycle after each reset: every enable term comes from a
       register that resets to idle, and the earliest load is cycles
       later, so no load meets a gate latch left from reset.
     - sound
     - none
     - ``make equiv-gating`` (from reset), ``make reset-x``
   * - G6
     - Tests by both paths and a mark on one slot in one cycle: the slice
       opens and 1.1's next-state logic applies.
     - sound
     - none
     - ``make equiv-gating``, bench ``duplicates``
   * - G7
     - Setup of the enables, whose check at the gate comes 0.37 to
       0.55 ns earlier than at the registers. The reservation, taken from
       the test result, would have missed by 0.1 to 0.3 ns. The ahead
       load and the advance were left with about 0 to 0.2 ns.
     - fault
     - The state enable takes the test, not the reservation. The ahead
       enable takes the registered ahead test of the carrier, not the
       load. The advance stays, and the gates met setup on the layout.
     - sign-off slack (setup at the gate pins, slow corner)
   * - G8
     - Capture with scan_en low after a shift: each gate latches its
       functional enable, and the chains shift on open gates.
     - sound
     - none
     - ``make scan-shift`` (shift only); capture is not simulated
   * - G9
     - Gate hold at the fast corner, and hold at the D pins that lost
       their multiplexer while their capture moved later.
     - risk
     - Hold repair: hold cells rose from 1.54% to 2.52% of cell area.
     - sign-off slack (hold), ``make hold-buffers``
   * - G10
     - A payload gate drives 9 registers, and the tree builder can leave a
       net of ten registers or fewer without a tree, which breaks the
       fanout limit of 8.
     - fault
     - The tree builder builds below every gate, and a gate net left bare
       gets a buffer for every 8 registers.
     - sign-off electrical, the tree stage's log
   * - G11
     - The tree script sorted south gates with the registers, had no tap
       for them, and its read-clock step would have hand-built a tree
       under every gate with more than 8 registers.
     - fault
     - A south tap for the register gates, taps apart for registers and
       gates behind each rx mux, read clocks on the bank gates only.
     - ``make clock-tree``
   * - G12
     - The added level against insertion (3.0 ns core, 2.7 ns rx) and
       skew (0.6 ns a tree and for scan_clk over the three trees).
     - risk
     - Trees below the gates built first, so that the tap trees balance
       each gate by its own tree; rx delay cells set again on the gated
       trees.
     - ``make clock-tree``
   * - G13
     - The descriptors' qualified crossing: gated registers stay on their
       rx clock, and the source now lags the write pointer by about
       0.4 ns more, inside the crossing's margin of two core periods.
     - sound
     - Names kept for the crossing entry.
     - sign-off crossings
   * - G14
     - Sign-off proves the gates as enables against the RTL, but not 1.2
       against 1.1.
     - sound
     - A proof of its own.
     - ``make equiv-gating``
   * - G15
     - Rare enable terms: the bench never makes the ahead counter's
       orphan-free term the only one up, and the clear term only once.
     - risk
     - Kept: a mutant dropping either term may survive the bench. The
       proof covers both.
     - ``make equiv-gating``, sign-off mutants
   * - G16
     - X before reset in four-state simulation: enables are known from
       reset on.
     - sound
     - none
     - ``make reset-x``
   * - G17
     - An asynchronous rx path reset clears the ingress's unit push at
       any time, and the push feeds the descriptor gates and the write
       pointer, which stay on the block reset. Near an rx edge this can
       leave a latch or a pointer bit metastable. The hazard is in 1.0
       and 1.1 too, at the descriptor multiplexer.
     - risk
     - Fixed in 2.0. The path reset request is taken through two flops
       on its rx clock and clears the parser synchronously, so every
       ingress flop and the unit push change only on rx edges.
     - ``make reset-domains`` (fails on 1.2's netlist), ``make path-reset``
   * - G18
     - Savings: the slices open on more cycles than planned, and the
       ahead group saves about 1.2 mW.
     - minor
     - Plan kept. Measured 94.38 to 50.69 mW.
     - sign-off power, record 013

Release 2.0 review
------------------

Release 2.0 runs core_clk at 7.50 ns. Its pipeline changes were planned
from the measurement of record 014 and reviewed before the RTL was
written. The reviewer had the requirements, the specification, the
interface, record 014's plan, record 011 and the RTL with the path reset
fix (G17) in, worked the cases below against the RTL, and ran short
simulations of its own: both paths at full rate with PDUs of one to four
fragments, and a copy of the release reader with the planned open rule
(marked as such below). Of the plan, the bank claims (R1) went into 2.0,
with V1's extra claim source. The one-hot decodes (R2, R3) and the
registered gap-timer cuts (R4 to R6) are not in 2.0. Cases 6 to 10 found
no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With claims from the registered releasable flag, the cycle after a
       PDU ends sees the flag of the slot just advanced, so a carrier with
       back-to-back PDUs reopens a cycle late. One carrier with
       two-fragment PDUs of legal GSE frames then keeps up with no margin
       (the reviewer's copy of the reader lost 1,813 of 12,000 PDUs with
       the core slowed to 7.56 ns, where 1.2 lost none).
     - fault
     - A slot advance also gives a claim for the queried head in the next
       cycle, which restores 1.2's reopen timing.
     - ``make full-rate``: one_carrier (4000 of 4000) and
       one_carrier_two_fragments, two-fragment PDUs of the smallest legal
       frames on one carrier (12,000 of 12,000 at 7.50 ns and with the
       core at 7.56 ns, 0.250 and 0.252 PDUs a core cycle, at 9ade56c).
       Without the advance claim the 7.56 ns run loses 1,903 of 12,000;
       the 7.50 ns run alone does not catch it.
   * - V2
     - Two-fragment PDUs of two-word frames (fragments without GSE's
       total length or CRC-32) are lost at full rate: 4,171 of 6,000 at
       7.50 ns and 2,451 at 8.51 ns, in the reviewer's bench. The reader
       reads nothing in the cycle of a deferred advance.
     - minor
     - Not changed; 1.2 has it too. Open in the README.
     - none
   * - V3
     - If the open waited on the claim's grant, the bank round trip would
       reach the scoreboard's open input and the gap-timer paths.
     - risk
     - The open does not take the grant; only the first read does.
     - path classes at placement
   * - V4
     - Slot-state and ahead gate enables take the advance, which comes
       from the read grant.
     - risk
     - Not changed; the routed gate enables are timed by sign-off.
     - sign-off slack (setup at the gate pins)
   * - V5
     - Without R4 and R6 the gap-timer classes have no RTL cut.
     - risk
     - Judged on the routed database: these ends pass (+0.009 ns
       worst, running condition) on 1.2's pipeline with the layout
       changes.
     - path classes on the routed database
   * - V6
     - One-hot registers of R2 and R3 would have no counterpart in the
       equivalence proofs and no reset.
     - minor
     - R2 and R3 are not in 2.0.
     - none
   * - V7
     - Unused claims hold a mover off the bank that the next fragment is
       written to.
     - minor
     - Accepted. Full-rate cases lose nothing; the hold-offs are not
       counted.
     - ``make full-rate``
   * - V8
     - The specification and the interface still gave 1.2's period,
       counters per cycle and GAP_TIMEOUT limit.
     - minor
     - The specification and the interface give 2.0's figures at
       7.50 ns, 1.2's beside them where kept (f26eb5d).
     - ``make full-rate``, ``make full-rate-skip-limit``,
       ``make head-latency`` and ``make clock-tree``, whose figures they
       quote
   * - V9
     - The head-latency bench never starts with the query already on the
       carrier, the one case the claims delay (7 cycles with the claims).
     - minor
     - Cases added in which the carrier becomes releasable with the
       query already on it and no PDU open (a probe fails the case if
       the condition is not met).
     - ``make head-latency``: 7 cycles in both such cases, 8 worst over
       all cases, at 9ade56c
   * - V10
     - R2's registers would widen the reload of the test-and-set loop.
     - minor
     - R2 is not in 2.0.
     - none

Cases worked through:

* Head-of-window latency. Cycle 0 marks the slot, cycle 1 sets the
  registered flag, cycle 2 picks the carrier and cycle 3 claims and opens,
  so the claim sees the flag and the first word is on ``eg_`` in cycle 8,
  as in 1.2. A carrier made releasable while the query is on it opens in
  cycle 2 and gives 7 cycles.
* Tests by both paths and a mark on one slot in one cycle, a mark and a
  head step of one slot in consecutive cycles, a skip during a mark, a
  carrier disable or resync and a path reset's flush: the claims change
  only which bank is read. A disabled carrier's stale flag gives an unused
  claim and no open, because the query masks the pending clear.
* Gap timer. A tick is 120 ns. Distinct fragments on both paths move 0.75
  counters a core cycle, so the limit of GAP_TIMEOUT is (32768 - 32 -
  32) / (0.75 x 16) = 2725 ticks, 0.327 ms as 2404 ticks were at 8.51 ns.
  ``make full-rate-skip-limit`` runs at 2725 ticks and
  ``make full-rate-skip-over-limit`` at 2950.
* Crossings. The pointer and descriptor bounds stay one core period; the
  entry is first read two core cycles (15 ns) after the pointer's first
  synchronizer stage. The path reset request synchronizer of G17 is bounded
  by the reset inputs' one-period bound.
* SRAM paths. The banks' read data (6.80 ns with the late derate) and the
  ingress buffers' (6.95 ns) reach their registers on macro clocks about
  0.3 ns early. Input hold at fast gains what setup loses.
* Scan shift at 25 MHz is unchanged.

Release 2.1 review
------------------

Release 2.1 lays out 2.0's RTL again with spare islands and with the held
nets under a noise rule ("gse_dedup specification", sections Spare cells
and Reset and clock net noise). The reviewer had the requirements, the
specification with both new sections, the plan and the flow and check
scripts, and worked its cases on the first spared layout (run 5 of record
016) with both extractions, simulations of the kit's netlists of its own
and a partial sign-off (structure, constrained). It found the faults
below. It could not check equivalence with the spare flops, DRC, LVS and
antennas of the 2.1 GDS, whether ECO wires route beside the rule, dynamic
IR, glitches on ordinary D pins, or a falling glitch on SCE; the whole
sign-off of 2.1 covers the first four.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The victims stopped at the gate with scan_mode on each path reset,
       so the request nets to the synchronizers had no rule and no check.
       net4192, an sg13g2_buf_2 on 265 fF from that gate to
       abort_b_sync's first stage, gave 0.517 of VDD on the flow's
       extraction (0.280 on sign-off's). A glitch captured there aborts
       mover B for a cycle and loses queued fragments.
     - high
     - The rule and the check take the nets each synchronizer's first
       stage reads, and the synchronizers' outputs (12d1f1f); net4192 is
       0.288 with the rule.
     - ``make reset-noise`` (roots ``*_sync_d`` and ``*_sync_q``)
   * - N2
     - The enables of the 672 register clock gates share the gate cell's
       input stage with scan_en (threshold 0.49 to 0.50 of VDD). Taken as
       held low, 201 of their nets are over 0.44 on the flow's extraction
       (worst 0.598, an sg13g2_or2_1 on 202 fF into a slot's payload
       gate) and 3 on sign-off's (worst 0.489). A glitch at the closing
       edge gives a spurious clock to a slot's registers.
     - high
     - Not changed. The enables switch in normal operation, so this is
       the noise of every sampled data net, which needs an analysis with
       timing windows that the project does not have. Open in the README.
     - none
   * - N3
     - scan_mode (the clock mux and bypass selects), rst_n and the
       synchronizers' inner stages had neither rule nor check. They pass
       today (scan_mode 0.215, rst_n 0.062), but a later route could
       change that unseen.
     - medium
     - In the rule and the check (12d1f1f).
     - ``make reset-noise`` (roots scan_mode, rst_n, ``*_first``,
       ``*_synced``)
   * - N4
     - The RESET_B immunity was simulated with the clock stopped. With
       Q at 1, D at 1 and a rising edge inside the glitch the flop upsets
       at 0.477 (fast), 0.484 (typical) and 0.492 (slow) of VDD, below
       the 0.49 that the limit was built on.
     - low
     - ``make reset-immunity`` also takes RESET_B with the clock running and
       the alignment swept: 0.477 at every corner (DC, the glitch ending
       0 to 0.025 ns after the edge). The limit is 0.42 of VDD (0.477 less
       0.05 for supply noise), against 0.44 before.
     - ``make reset-immunity``
   * - N5
     - Spares were told apart by name alone, so a spare flop used as a
       state bit would stay off the chains unseen, and a spare delay cell
       used for hold would not count as a hold cell. ``make spare-reach``
       would fail any later ECO's layout outright.
     - medium
     - Spares are told apart by connection: a connected spare counts as
       logic (flops on the chain check, delay cells as hold cells), and
       ``make spare-reach --allow-used`` lists used spares and judges the
       reach of the rest (411540e).
     - ``make check``, ``make hold-buffers``, spare-reach cases
       ``used_spare`` and ``used_spare_reach``
   * - N6
     - An island holds two XNORs, so a 5-bit compare needs three islands,
       and only 5.3% of the logic has three within 150 um (the third at a
       median of 216 um, up to 312 um, where an sg13g2_xnor2_1 on 65 fF
       takes 0.665 ns at slow against 0.132 ns close by).
     - low
     - The specification states the size of fix that the islands serve
       (section Spare cells).
     - none
   * - N7
     - ``make spare-reach`` printed the spare share without judging it;
       the specification cited an integration-notes section that did not
       exist yet; and the chip's own wires to rst_n, the path resets,
       scan_en and scan_mode are outside the block's rule.
     - low
     - The check fails a share outside 1 to 2.5% (411540e); "gse_dedup
       integration notes", section Release 2.1, asks the chip to route
       those wires under the same rule.
     - spare-reach case ``share_range``

Closure findings
----------------

Faults found in the flow and its checks while the block was closed. Each
was fixed at its cause and is covered by the run named.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The tree builder balanced the whole core_clk tree to the far banks
       with repeaters up to 1 mm apart, so core_clk insertion reached
       3.038 ns and scan_clk skew over the three trees 0.630 ns.
     - serious
     - A trunk of strong buffers up the east column on Metal4 and Metal5,
       taps at each bank channel and the south zone, and the tree builder
       only below the taps. The rx roots are delayed to the new core mean.
     - ``make clock-tree``, record 004
   * - C2
     - Sign-off read shift-mode hold at a scan_in port 0.07 ns worse than
       the flow, which therefore did not start its routed hold round, and
       one end failed by 0.006 ns.
     - serious
     - The routed hold round starts whenever an end is under the whole
       hold margin of 0.1 ns.
     - sign-off slack, record 004 run 6
   * - C3
     - On the full-rate netlist every leaf of the rx_a_clk tree was full,
       so the tree stage found no net for the ingress buffer's clock pin
       and stopped.
     - minor
     - Such a pin joins the nearest tree net one level up.
     - record 008 run 1
   * - C4
     - One ingress parser output drove 303.2 fF against its 300 fF limit
       in sign-off's maximum-RC extraction, which no stage after
       placement repaired.
     - serious
     - The routed ECO round repairs slew and capacitance from the
       extraction with a 5% margin.
     - sign-off electrical, record 008 run 2
   * - C5
     - The flow leaves its timing resistances in the database (ten times
       the kit's Metal1 sheet resistance, a tenth of its via resistance),
       so a static IR analysis read from it gave the same drop at any
       feed pitch.
     - serious
     - The IR analysis sets every layer's resistance from the technology
       LEF before it solves.
     - ``make ir-crossings``, record 005
   * - C6
     - On the 2.0 layout the designed level below the register gates drew
       each group's buffer towards its gate, and a slot's start and end
       registers stood up to 1.3 mm away. The sg13g2_buf_8 on such a wire
       gave 175 ps at 13 clock pins at the typical corner against the
       150 ps limit (sign-off clocks, the first whole run at 2dd0221).
     - serious
     - A group past an sg13g2_buf_8's reach takes an sg13g2_buf_16.
     - sign-off clocks, record 015

Release 2.2 review
------------------

Release 2.2 holds GAP_TIMEOUT to a safe limit with a metal-only change of
2.1 ("gse_dedup specification", sections Gap timer and Metal-only change of
release 2.2). The reviewer had the requirements, the specification with
the plan of the change at a limit of 2401 ticks and 33 spare cells, the RTL
patch and the spare patch, and worked its cases by hand and with a
simulation of the patch of its own. It found the faults below. It did not
check sign-off's timing, the noise figures or the antennas of the changed
layout; the whole sign-off of 2.2 covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - At 8.51 ns, one carrier with distinct fragments at full rate, egress
       held back until about 31 units wait on each path (which the no-loss
       condition allows), then one counter lost on both paths with 4095
       written (held to 2401). When the timer starts the newest counter is
       up to 94 ahead of the missing one, not the 64 that the limit allowed
       for, so at expiry the newest fragments are judged late and the skip
       lands on a counter dropped as late: a second timeout of traffic is
       lost.
     - serious
     - The limit is derived with a lead of 95 (the window and both ingress
       buffers) and 32 counters of margin: 2397 ticks at 8.51 ns, 2719 at
       7.50 ns. The hardware holds the field to 2303 (0x8FF), whose compare
       is three cells.
     - ``make eco-full-rate-skip-backpressure ECO=eco2``;
       ``make eco-patch-check ECO=eco2`` at 2303
   * - P2
     - After the change the spare plan's rule (every logic cell within 150
       um of a spare of each type) no longer holds: island 34, the nearest
       to the register, has no NOR2, NAND2, AOI21, INV2, BUF4 or XNOR2
       left, and two thirds of the logic has one island in reach.
     - moderate
     - None in metal: a used spare cannot be replaced. The reach of the
       spares left is reported at the change's level (7 types beyond 150
       um, worst 401 um for NAND2), and a later change near the scoreboard
       has fewer spares.
     - ``make eco-spare-reach ECO=eco2`` (reported, not judged); open
   * - P3
     - Parts with 2.1's metal layers take every value as written, and
       software cannot tell the releases apart, since the field cannot be
       read. Software written for 2.2 that writes 4095 on a 2.1 part loses
       a timeout of traffic after each skip at full rate.
     - moderate
     - The interface and the integration notes state that software on a
       chip that may carry 2.1's metal layers writes no more than 2303.
     - document
   * - P4
     - Scan capture changes: a pattern that loads 0xFFF into the register
       and captures the timers expects 4095 from 2.1's netlist and reads
       2303 on 2.2. The patch cells were never exercised on 2.1.
     - moderate
     - The integration notes say that the chip's patterns must be made
       again from 2.2's netlist, with the patch cells in the fault list.
       The chains themselves do not change.
     - ``make eco-scan-shift ECO=eco2`` (shift only); capture of the held
       logic is not simulated
   * - P5
     - Two cells of the first patch (an INV2 and an XNOR2 with a low tie)
       composed to the identity on the worst path.
     - minor
     - The patch at 2303 has no such pair (27 cells).
     - ``make eco-patch-check ECO=eco2``
   * - P6
     - Metal4 and Via3 may not need to change: bit 11 only gains a load, and
       the Metal4 wires of bits 1 and 3 could be kept and cut on a lower
       layer.
     - minor
     - Not taken: the stage routes a touched net again as a whole, and
       bits 1 and 3 lose loads that their Metal4 wires reach. Seven masks
       change.
     - per-layer comparison of the final DEFs (record 017); open
   * - P7
     - The plan's text disagreed with the RTL and the patch on when a
       value is held, bit 0's gate, bit 11's loads, which nets are local,
       and whether hold cells exist.
     - minor
     - The section was written again for 2303.
     - document

Release 3.0 review
------------------

Release 3.0 builds the RTL at 32 carriers with a 16-slot window as the
level gse_dedup_c32 ("gse_dedup specification", sections Sizing and
Derivative of 32 carriers). The plan was reviewed from the requirements,
the specification, the interface and the integration notes alone, without
the RTL, tests, scripts or runs. No top-level check had been run at 32
carriers, so every figure below is worked by hand from the plan's own
figures and none is measured.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Copies on both paths. Carrier 0 sends 8 fragments of a 9-fragment
       PDU, then carrier 1 sends 17 one-fragment packets, then carrier 0's
       last fragment. The run of 8 present slots makes carrier 0
       releasable, so the release opens it, streams 8 slots and waits for
       the 9th. Carrier 1's first 16 fill its window and its head is
       releasable, so its 17th (d = 16) is held on path A and then on path
       B. Both paths stall with carrier 0's last fragment queued behind,
       and the release cannot serve carrier 1 while carrier 0's PDU is
       open. Only carrier 0's gap timeout ends the wait. With 68-byte
       frames (170 ns) a path's 32 units are full after 5.4 us, so at the
       reset value of 256 ticks (30.7 us) each path drops about 149 frames
       of every carrier at its ingress (about 1,660 at 2398 ticks), and
       carrier 0's PDU ends with eg_error. At 16 carriers the same needs a
       PDU of more than 16 fragments and a burst of 33. At 32 carriers any
       PDU of more than 488 bytes (8 fragments of 61 bytes) can start it.
     - serious
     - End an open PDU with eg_error as soon as its next slot is missing
       while a fragment of another carrier is held, so that one long PDU
       is lost rather than both paths stopped. Until that is planned and
       reviewed, the no-loss condition and the interface must say that a
       PDU of more than 8 fragments can stop both paths until the gap
       timeout.
     - None yet. A bench case at gse_dedup_c32 with this traffic and the
       reset timeout, which must drop no frame at the ingress. The
       messages model lets a timeout fire at any time, so its deadlock
       check cannot see this wait.
   * - D2
     - The release is idle, the banks are free, and the head PDU's first
       fragment has a data field of 4 or 7 bytes (total length and
       protocol type, with a 3-byte label or none). By the plan's own
       count the head slot is read whole in the opening cycle M+3, its
       deferred advance takes M+4 and the next slot's first word is read
       in M+5, so the first egress word is on ``eg_`` in M+10 (M+9 with the
       query already on the carrier), against the 8 cycles that the
       requirements ask. The plan says this holds at either setting, so
       2.2 misses it too, yet it lists the latency among the budgets that
       stand, and every case of ``make head-latency`` starts with 12 bytes
       or more.
     - serious
     - Let the opening claim of a single-word head slot with S and no E
       also read the next slot's first word on the other bus (opposite
       parity, and present because the PDU is releasable). Otherwise the
       case stands as a miss of the target, at 10 cycles on both levels.
     - None. A ``make head-latency`` case with a 4-byte first fragment, at
       both levels.
   * - D3
     - Copies on both paths, path B 20 frames behind path A (0.4 us at
       the smallest frames, well within B's 32 units). A loses counter 100
       and B loses 118. A's copies from 116 on are tested while the head
       waits at 100 for B's copy, at d = 16 and more with the head slot
       empty, so they are dropped as ahead. B's copy of 118 never comes,
       so 118 is lost although A delivered it. The head then stops at 118,
       both paths' later copies beyond the window are dropped as ahead,
       and the skip at the timeout frees the window and moves the head
       past the newest of them. About a timeout's traffic of the carrier
       is lost (1,536 counters at 256 ticks with the smallest frames on
       one carrier). At 16 carriers A's 116 to 120 lie inside the 32-slot
       window and nothing is lost. The plan gives the condition only
       against the internal head, so neither the gateway nor the bench can
       tell what skew 3.0 takes.
     - moderate
     - None in the design, since the requirements ask for a 16-frame
       window. The interface and the integration notes must give the skew
       between the paths that 3.0 takes, in counters of a carrier (under
       16 against 32 on 2.2, less the few counters by which the head
       trails the newest test at full rate).
     - None yet. ``make full-rate`` at gse_dedup_c32 with path B delayed
       by 0 to 24 frames and one loss on each path, to find the largest
       skew that loses nothing.
   * - D4
     - The interface, from which the bench is written, still says that
       from release 2.2 a value of GAP_TIMEOUT above 2303 acts as 2303 and
       that the register holds it one cycle after the timers do, and its
       table has no column for 3.0. On gse_dedup_c32 a write of 2350 is
       taken as written, and 4095 acts as 2398 and is held in the register
       from the next cycle. A bench written from the interface fails the
       correct RTL, or passes a 3.0 built with 2.2's limit.
     - moderate
     - The register table and the software table of the interface give
       3.0 beside 2.2 and 2.1 (2398 ticks, the value stored, every value
       safe).
     - None yet. A bench item at gse_dedup_c32 that writes 2303, 2398,
       2399 and 4095 and times the skip.
   * - D5
     - The level is named gse_dedup_c32 but is built from the same RTL,
       whose top module is gse_dedup ("gse_dedup specification", section
       Unit interfaces), and the plan names no other cell. Its GDS top
       cell, LEF macro, Liberty cell and netlist module then carry 2.2's
       name with another outline (1315.20 by 4577.58 um, estimate, against
       1309.44 by 4558.68 um), twice the carriers and another GAP_TIMEOUT
       limit. A chip library or GDS merge that holds both releases takes
       whichever it reads last, and nothing shows it before LVS or a test
       of the part.
     - moderate
     - Name the level's top module and every view gse_dedup_c32, with the
       equivalence check following the name, and give the name in the
       integration notes.
     - ``make views-check`` at gse_dedup_c32, with the cell name of each
       view held to the level's.
   * - D6
     - The integration notes describe only the 16-carrier block: its die
       of 1309.44 by 4558.68 um, its pins, its clock arrivals (core_clk
       mean 2.159 ns at slow), chains of 833 flops (33.3 us a load) and
       its IR figures. They say nothing of a hub of four gse_dedup_c32.
       At 32 carriers the die is 1315.20 by 4577.58 um (estimate) and the
       12 core chains hold about 914 flops each (13,362 flops less the
       2,399 of the rx chains). Software gets no rule for a hub that may
       hold 2.1, 2.2 and 3.0 parts, where 2398 is safe on 3.0 and loses a
       timeout of traffic on 2.1 at 8.51 ns.
     - moderate
     - A section Release 3.0 in the integration notes with the level's
       views, outline, pins, clock arrivals, chains, power and IR figures
       from its own runs, and the GAP_TIMEOUT rule of each release (at
       most 2303 where a part may carry 2.1's metal layers, any value on
       2.2 and 3.0).
     - Document, from ``make views``, ``make clock-tree`` and ``make
       ir-crossings`` at gse_dedup_c32.
   * - D7
     - The bounds are worked at 8.51 ns, but the requirements' 117.5 MHz
       is 8.5106 ns. There (32768 - 79 - 32) / (16 x 8.5106 / 9.999) is
       2398.01 ticks, not 2398.2, and 2398 ticks advance 32,657 counters,
       32 short of 32768 less the lead rather than 35. 2398 holds, by
       0.01 tick. At 16 carriers the same period gives 2396.83 ticks, so
       the 2397 that the interface calls safe on 2.1 at 8.51 ns is 0.17
       tick over the bound and leaves 29.7 of the 32 counters of margin.
     - minor
     - Work the bounds at 8.5106 ns and say what the 32 counters of
       margin cover. The limits of 2398 and 2303 stand.
     - Document. The full-rate skip with egress held back at
       gse_dedup_c32, 2398 ticks and 8.51 ns, not yet run at 32 carriers.
   * - D8
     - The requirements share the IR-drop limit out between the levels of
       a hierarchy, since their drops add. The plan holds the block to the
       whole 2% a rail and leaves the chip to allow for both ("gse_dedup
       integration notes", section Power). A 3.0 layout at 1.9% would pass
       and leave the hub's grid down to TopMetal2 no drop at all.
     - minor
     - Give the block a share of the 2% in its limits and in the
       integration notes, and the hub the rest. 2.0's 0.107% scaled to
       76.0 mW is about 0.15%, so a share of 1% leaves room.
     - ``make ir-crossings`` at gse_dedup_c32 against the share.

These were worked through and found sound: the lead of 79 and the bounds
of 2398 and 2721 ticks (but for D7), the held range and the retry under an
advance at WINDOW = 16, the bank row of 5 + 1 + 3 bits, ENABLE_HI and
RESYNC at 32 carriers, the outline (5,966,780 um2 at 52%, 1305.60 by
4570.02 um, scan flops 3.84 um wider in the kit's LEF), the 187 signal
pins on unchanged edges, trunk segments of about 1.21 mm against the
1.3 mm pitch, the spare lattice, which follows the outline, and the
headroom of power, IR drop and cell count (95,412 synthesized cells
against 192,000).

Release rules review
--------------------

Releases 2.3 (gse_dedup) and 3.1 (gse_dedup_c32) change the release and
configuration rules of the RTL that both levels share ("gse_dedup
specification", sections Copies and window, Release, Configuration and
Throughput and the no-loss condition): a PDU is kept until it is whole or
fills its window, a streamed PDU that waits ends at once where a path is
stopped, frames on path A behind a held change wait for it, and tests see
an ENABLE write from the next cycle. The plan of these rules was reviewed
from the requirements, the specification and the interface alone, before
the last of them were written in the RTL. The faults below were worked by
hand on the plan. Each has a case at the ports, which fails on a release
without its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - One carrier, copies on both paths, PDUs of exactly WINDOW fragments
       back to back, the smallest frames or any frames after eg_ready was
       low. The next PDU's first fragment, WINDOW past the head, is tested
       while the last slot of the PDU is still reserved. The head PDU is
       not yet releasable, so the carrier is not full, and the fragment is
       dropped as ahead. The carrier then loses a gap timeout of traffic,
       where the WINDOW/2 rule had made it full and held the fragment.
     - serious
     - A window whose every slot is reserved or present behind a head slot
       with S and no E counts as full, so the fragment is held until the
       last mark.
     - ``make port-window-pdus`` (WINDOW and WINDOW - 1 fragments, with
       and without eg_ready held low).
   * - F2
     - A PDU of more than WINDOW fragments whose fragment WINDOW was
       dropped as ahead before the window filled. The PDU is streamed,
       waits for a slot that never fills, and its own fragments past the
       window are held on both paths, so both paths stop until the gap
       timeout and every carrier loses frames at the ingress.
     - serious
     - F1's fix, and a streamed PDU that waits on an empty slot ends at
       once when any carrier, its own included, holds a fragment.
     - ``make port-streamed-backlog`` (WINDOW + 4 fragments amid
       full-rate copies on the other carriers).
   * - F3
     - A PDU of more than WINDOW fragments on path A while another
       carrier's packets on path B fill that carrier's window. Its held
       packet ends the streamed PDU although the PDU's own fragments come
       on path A, which is not stopped.
     - moderate
     - None. The held path would otherwise fill its ingress buffer and
       drop other carriers' frames while the PDU streams. The cost is
       stated in the no-loss section: a PDU longer than the window loses
       its rest when it waits while any carrier holds a fragment.
     - ``make port-long-pdu`` (its streamed part).
   * - F4
     - A RESYNC or disable of the carrier whose streamed PDU is open, with
       the PDU's next fragment behind the write on path A. Path A retries
       that carrier's frames until the change is applied, so the PDU waits
       until its gap timeout and path A's ingress buffer overflows, losing
       other carriers' frames.
     - serious
     - While a change is held for the carrier of a streamed PDU, a wait
       on an empty slot ends the PDU at once, and the change is applied in
       the next cycle.
     - ``make port-held-change-stream``.
   * - F5
     - The Sizing table, the section on the 32-carrier derivative and its
       D1 paragraph still gave the WINDOW/2 rule and the old stall, and the
       no-loss section gave no limit for a PDU longer than the window.
     - minor
     - Text corrected, and the limit stated: a PDU of up to WINDOW
       fragments loses nothing, a longer one what the no-loss section says.
     - Document.
   * - F6
     - Three meetings had no stated outcome: a second write to a carrier
       whose change is held, a path B test in the cycle of a configuration
       write, and which held state ends a streamed PDU.
     - minor
     - Rows added to the interface's table of meetings.
     - Document.
   * - F7
     - The interface said each GAP_TIMEOUT limit lies under the safe
       bound, which at 32 carriers (2398) it equals.
     - minor
     - Worded as at or under.
     - Document.

These were worked through and found sound: the retry of a counter in the
head slot at an advance, since every outcome boundary is a multiple of
WINDOW; a PDU opened whole never waits for data; a releasable carrier is
never skipped, and no skip meets a release advance; the end of the old D1
case by the held fragment, which leaves the loss to the streamed PDU and
its orphan tails; path B completing a PDU while path A waits on the held
change; the next frame on path A seeing an ENABLE write, because a
configuration frame is read only as the oldest unit of its path and
nothing is tested while its words are read; and the GAP_TIMEOUT limits and
the lead of WINDOW - 1 + 64 with held fragments, which sit in the ingress
units.

Two faults were found after the review, by runs of the RTL. A release that
reads ahead into 8 words caught up with the writer of a reserved head slot
on one carrier with distinct fragments at full rate, and the head PDU was
releasable only a cycle after the mark and registered a cycle later; a
fragment past the window came in that gap, was dropped as ahead, and the
carrier lost 14,620 fragments after its skip at 32 carriers (``make
variant-full-rate-skip-held VARIANT=c32``). A head slot reserved in the
cycle before now counts as full. The backpressure case of the 2.2 review
(P1) lost its counter 11 inside the 12 slots that the release now reads
while egress is held, so its ingress buffers no longer filled; its lost
counter is now 13, the first past them.

With these rules D1 of the Release 3.0 review is mended (``make
port-long-pdu``, and ``make full-rate-long-pdu``, which now requires the
PDU whole and nothing lost), D2 is met where the next fragment has more
than 8 bytes and stays a listed miss where it has fewer (9 to 16 cycles,
``make head-latency-short``), D3's skew rose to 15 frames at both periods,
and V2 of the Release 2.0 review loses nothing over every carrier and
stays open on one carrier (``make full-rate-two-word``).
