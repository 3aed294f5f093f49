gse_dedup specification
=======================

gse_dedup is the return-link deduplicator and resequencer of the smart-gateway
hub. Two gateway paths, A and B, deliver tagged GSE fragments on their own
clocks. The block keeps the first copy of each fragment, drops the second,
fills gaps from either path, rebuilds each PDU in counter order, checks its
CRC-32 and sends it east on a 64-bit valid/ready stream. Each instance
tracks ``CARRIERS`` return carriers.

The block is one flat level in IHP SG13G2, clocked at 133.3 MHz (7.50 ns)
in its core from release 2.0. Release 1.2 ran its core at 117.5 MHz.
The ports and registers are given in "gse_dedup interface", from which a
testbench can be written. This document gives the behaviour, the sizes and
the implementation plan.

Sizing
------

``CARRIERS`` is 16 or 32 and ``WINDOW = 512 / CARRIERS``, so the block
always holds 512 slots and its throughput does not change with it. Both
settings are built from the same RTL, each as a level of its own. The block
gse_dedup (releases up to 2.3) has 16 carriers with a 32-slot window, the
setting whose cell count comes nearer the estimate of 32,000 cells (see the
README for both counts), and gse_dedup_c32 (releases 3.0 and 3.1) has 32 carriers
with a 16-slot window (section Derivative of 32 carriers). A hub of 128
return carriers then takes eight instances of the first or four of the
second.

================================  ================================  ================================
item                              16 carriers (gse_dedup)           32 carriers (gse_dedup_c32)
================================  ================================  ================================
carriers tracked                  16 (carrier field 5 bits,         32 (every value of the 5-bit
                                  values 16 to 31 dropped)          carrier field)
window per carrier                32 slots (counter modulo 32)      16 slots (counter modulo 16)
PDU never stalled on ``eg_``      up to 32 fragments (WINDOW)       up to 16 fragments (WINDOW)
gap timeout limit                 2303 ticks                        2398 ticks
slot                              one fragment, up to 64 bytes      the same
                                  (8 words of 64 bits)
ingress buffer per path           32 units of 16 words of 32 bits   the same
                                  (one 2P 512x32 macro)
slot banks                        8 single-port 512x64 macros       the same
gap timer tick                    16 core cycles                    the same
================================  ================================  ================================

Stream format
-------------

Each path carries frames on a 32-bit stream (``data``, ``valid``, ``sop``,
``eop``, ``empty``) with no backpressure. The first byte of a word is in bits
31:24, and ``empty`` gives the unused bytes of the eop word (it is 0 on other
words). A frame is one tag word followed by one GSE packet, or by
configuration words.

Tag word:

==========  =========  ===================================================
bits        field      meaning
==========  =========  ===================================================
31:27       carrier    return carrier, 0 to 31
26          config     1 for a configuration frame (path A only)
25:16       reserved   sent as 0, ignored
15:0        counter    per-carrier frame counter, modulo 2^16
==========  =========  ===================================================

The GSE packet follows the Generic Stream Encapsulation protocol
specification (ETSI TS 102 606-1, clause 4.2, "GSE packet format"). Its
fixed header is two bytes: S (bit 15), E (bit 14), label type (13:12) and
GSE length (11:0), the count of bytes that follow the length field. A
fragment of a fragmented PDU (S and E not both 1) then has a one-byte
fragment ID. Everything after these fields is the fragment's data field:
for a first fragment it starts with the total length, protocol type and
label, and the last fragment ends with the PDU's CRC-32.

* data field length = GSE length, less 1 when S and E are not both set
* a whole frame is 4 + 2 + GSE length bytes, so a 64-byte GSE packet gives
  a data field of 62 bytes (S and E set) or 61 bytes (fragmented)

The ingress drops a frame, whole, when any of these holds:

* no free ingress unit at its sop (buffer full)
* sop missing, or a second sop before eop (the partial frame is dropped)
* the frame's byte count disagrees with 6 + GSE length
* GSE length above 62, or below 1 after the fragment ID
* S, E and label type all zero (padding)
* carrier field at or above ``CARRIERS``
* config set on path B

A configuration frame is a tag with config set, followed by 1 to 16 words,
each a register write ``{address[7:0], data[23:0]}`` (the frame length must
be a whole number of words, else it is dropped). Carrier and counter fields
are ignored on a configuration frame.

Copies and window
-----------------

A frame is identified by (carrier, counter) alone; the fragment ID is not
used for pairing. The two paths are paired only by this tag, never by
arrival time, so a copy can arrive on either path first and at any
distance, within the window.

For each carrier the scoreboard holds a 16-bit head counter, a head-valid
flag and ``WINDOW`` slots. Slot ``n mod WINDOW`` stands for counter n while n
is in the window. A slot is empty, reserved (a mover is writing it), present
(written, with its data-field length and its S and E flags) or stale (a
reservation that the head has passed, still being written).

For a fragment of carrier c with counter n, let ``d = (n - head) mod 2^16``.

============================================  ===========================================
condition                                     outcome of the test
============================================  ===========================================
carrier disabled                              dropped (disabled)
head not valid                                head := n, then judged below with d = 0
d < WINDOW, slot empty                        slot reserved (accepted)
d < WINDOW, slot reserved or present          dropped (duplicate)
d < WINDOW, slot stale                        retry
WINDOW <= d < 2*WINDOW, carrier full          retry (held, see below)
WINDOW <= d < 32768, otherwise                dropped (ahead); newest ahead counter kept
d >= 32768                                    dropped (late)
============================================  ===========================================

A carrier is *full* when its head PDU is releasable (below), when the
release had a PDU of that carrier open on ``eg_`` in the previous cycle,
when its head slot was reserved in the previous cycle, or when its head
slot is present with S and no E and every slot of its window is reserved
or present. The last two keep a fragment past the window from being
dropped as ahead while the head slot's write ends, or while a PDU that
fills the window waits for its last marks.
A fragment held by retry stays in its ingress unit, its mover tries again
each cycle, and the release serves the full carrier ahead of the round
robin. This covers a carrier whose window fills while the release serves
other carriers. Held fragments stall their own path. The hold ends when
the release, which serves held carriers first, moves the carrier's head,
and the fragment is then tested like any other. The gap timer of a full
carrier with no PDU open does not run, so under egress backpressure the
hold lasts as long as eg_ready is low, and the path's ingress buffer
absorbs the frames behind it.

When both movers test one slot in the same cycle and it is empty, path A's
copy is kept and path B's is a duplicate. Head changes in a cycle take
effect before that cycle's tests and present marks. A test of a carrier
whose head is moved in that cycle by a skip, an orphan free, a resync or a
disable returns retry and is made again in the next cycle. When the release
advances the head by one slot, only a test of a counter in the head slot
(n = head mod ``WINDOW``) returns retry. Every boundary of the table above
(d = 0, ``WINDOW``, 2 ``WINDOW`` and 32768) is a multiple of ``WINDOW``, so
any other counter has the same outcome against the old head and the new one,
and it is judged in that cycle. A test of a carrier whose gap timer has
reached the timeout returns retry until its skip is made (see Gap timer). A present mark
on a reserved slot that the head passes in that cycle frees the slot, and
the fragment is lost. At most one head change is made per carrier and
cycle: a configuration change first, then a gap skip, then an orphan free;
the others wait. When both movers test a carrier with no head in the same
cycle, A's counter sets the head and B's test is judged against it (a
duplicate if equal, else retry). A test on a carrier without a head whose
slot is still stale from before a resync or disable returns retry, and the
head is not taken.

A mover marks its slot present after the last bank write. A present mark on
a reserved slot makes it present; on a stale slot it makes the slot empty
and the fragment is lost (counted as dropped).

The head is taken from the carrier's first fragment after reset, after the
carrier is enabled and after a resync. A fragment whose counter is ahead of
the window records the newest such counter (``ahead``, with a flag), which
the gap skip uses. The recorded counter is replaced when (n - ahead) mod
2^16 lies in 1 to 32767.

Release
-------

A carrier's head PDU is *releasable* when its head slot is present with S
set and one of these holds:

* the run of present slots from the head holds a slot with E, or a later
  slot with S (the PDU is whole, or ends early)
* all ``WINDOW`` slots from the head are present (a PDU longer than the
  window)
* an ahead counter is recorded, no slot of the window is reserved, and no
  present slot holds E or a later S (a PDU that runs past the window and
  misses a fragment inside it)

So a PDU of up to ``WINDOW`` fragments is kept until it is whole. The
release picks releasable carriers round robin (a full carrier with a held
fragment first), reads the PDU's slots in counter order, advances the head
past each slot once its last bank read is granted, and sends the joined
data fields on ``eg_``.

* A PDU ends at the slot with E. If the slot after the one just read has S
  and no E was seen, the open PDU ends there with eg_error set.
* A PDU opened on a full window, or past the window, is streamed. The
  release waits for each following slot to become present, until the gap
  timeout. While it waits on an empty slot (one that no mover is writing),
  the PDU is ended at once with eg_error when any carrier, its own
  included, holds a fragment at its ingress (section Copies and window), or
  when a change is held for its carrier (section Configuration). The held
  fragment, or path A's retries behind the held change, stop that path, and
  the PDU's next fragment may be queued behind them. The PDU's later
  fragments are then orphan tails.
* Exactly the data-field bytes are sent, first byte in eg_data[63:56]. The
  eop word has ``eg_empty`` unused bytes (0 to 7) at its low end.
* eg_error is set on the eop word when the PDU was fragmented (its first
  fragment had S without E) and its CRC-32 fails, or when the PDU was ended
  early (timeout or unexpected S). Unfragmented packets
  carry no CRC and are sent with eg_error low.
* The CRC is the GSE CRC-32 (polynomial 04C11DB7, initial value all ones,
  not reflected, no final inversion), computed over the joined data fields,
  so a good PDU leaves a remainder of zero after its last four bytes.
* No two PDUs are interleaved on ``eg_``. A PDU of up to ``WINDOW``
  fragments is sent only when complete, and then leaves one word a cycle,
  except after a cycle whose reads bring fewer than 8 bytes.
* While a carrier has no PDU open on ``eg_``, a present head slot without S
  (an orphan tail, such as the rest of a PDU whose head was skipped) is
  freed at once, one slot a cycle for the block (lowest carrier first),
  and counts as dropped.

The release sustains one egress word per core cycle while eg_ready is high
and fragments are waiting, and it can open a new PDU in every cycle, so PDUs
of one egress word (one slot with S and E) leave back to back, on one carrier
or on several. It reads up to two slot words a cycle: the last word of one
slot and the first word of the next slot of the same PDU, which lie in
banks of opposite parity. One head is advanced a cycle at most. A head slot
of one word is read whole in the opening cycle and advanced in the next,
and that next cycle reads the following slot's first word, or its last
word when the slot has two (unless the two slots end on a word boundary);
a slot finished there is advanced a cycle later in the same way. When the
head slot is one word and the next slot has more than 8 bytes, the opening
cycle also reads the next slot's first word. So a PDU whose first slot is
one word and whose later slots are two words or more gets 8 bytes every
cycle, and a run of one-word slots is read one slot a cycle.

The release reads ahead of ``eg_`` into an 8-word queue in the aligner,
which 2 x (3 + 1) credits fill when pair reads go on every cycle through
the three-stage bank read and the cycle by which the credit count lags.
While eg_ready is low it reads on until 11 slot words wait (2 in the skid
buffer, 1 in the aligner's output stage and 8 in its queue). With PDUs of
one word the head then stands 12 slots past the PDU held on ``eg_`` (``make
full-rate-skip-backpressure``).

A head-of-window PDU's first word is on ``eg_`` within 8 core cycles of the
cycle in which the mark that makes it releasable is made, when the release
is idle and the banks are free, and within 7 when the carrier becomes
releasable with the release's query already on it (``make head-latency``
and ``make head-latency-short``). This holds when the first egress word
comes from the first slot alone, or from a first slot of one word and a
next slot of more than 8 bytes. When it needs more slots it comes later,
since the first word waits for 8 bytes: 9 cycles for fragments of 4 and 6
bytes, 11 for three of 2 bytes and 15 for eight of 1 byte (a listed miss).
At the ports, a one-slot PDU of L data-field bytes sent on one path is on
``eg_`` within 22 + ceil(L/4) core cycles of its rx eop word, because the
mover reads the frame 4 bytes a cycle (``make head-latency-eop``: 21 to 37
cycles for L = 1 to 61).

Gap timer
---------

Each carrier has a 12-bit gap timer counting ticks of 16 core cycles
(120 ns at 7.50 ns). It runs while either holds:

* a filled (reserved or present) slot lies beyond the first missing
  (empty) slot of the window, or an ahead counter is recorded
* the carrier has a PDU open on ``eg_`` and its next slot is not present

It restarts from zero whenever the head moves or the first missing slot
changes, and is zero while neither condition holds. So a PDU whose
fragments are all still on their way is never skipped. Only a gap is, with
the window behind it when the traffic has run past the window.

When the timer reaches the programmed timeout:

1. An open PDU of that carrier is ended with eg_error.
2. With an ahead counter recorded, every slot of the window is passed.
   Present slots are freed and count as dropped, reserved slots become
   stale, and the head moves to the counter after the ahead counter,
   (ahead + 1) mod 2^16. Every counter from the end of the window up to the
   ahead counter has been dropped as ahead, and the ahead counter is the
   newest counter seen, so the carrier takes the fragments that follow it
   at once. The other path's copy of the ahead counter, or of any earlier
   counter, is late if it arrives after the skip.
3. With no ahead counter recorded, present slots from the head up to the
   first missing slot are freed (the incomplete head PDU is dropped), and
   the head moves to the first filled slot after the gap. With none, which
   is possible only with a PDU open, it moves to the first missing slot.
   Reserved slots that the head passes become stale.
4. The ahead flag clears.

The ahead flag also clears when the head advances, by a release or an
orphan free, while the ahead counter is the first counter past the window's
end. That counter is then the window's last slot and no longer ahead.

Release 1.0 took step 3 even with an ahead counter recorded, and moved the
head to the ahead counter itself when no filled slot followed the gap. When
one fragment was lost on both paths while the carrier's traffic went on, the
head then stood on a counter that had itself been dropped as ahead, and the
carrier waited a whole timeout again while newer fragments were dropped as
ahead. It delivered at most 2 WINDOW - 1 fragments per timeout for as long
as the traffic lasted. Step 2 brings the carrier back to full delivery after
one skip. Its cost is the fragments present in the window at the skip, at
most WINDOW - 1, which 1.0 delivered when the traffic stopped soon after the
gap.

The ahead counter must stay ahead of the traffic, so a carrier's counter must
advance by less than 32768 minus its lead during one timeout. Otherwise its
fragments reach the late range (d >= 32768), are no longer recorded, and the
skip lands behind the traffic. The lead is how far the newest fragment is
ahead of the missing counter when the timer starts: up to WINDOW - 1 = 31
in the window, and up to 32 units in each ingress buffer, since eg_ready may
be low for as long as the buffers absorb (section Throughput and the no-loss
condition). With one fragment a unit the lead is at most 95. A carrier with
distinct fragments on the two paths at full rate takes one smallest frame
every 2 rx cycles on each path, one counter an rx cycle in all. The rx clocks
run at most at 100 MHz +100 ppm (9.999 ns), so the counter advances T / 9.999
counters a core cycle of T ns. With a lead of 95 and 32 counters of margin,
the timeout must stay under (32768 - 95 - 32) / (16 T / 9.999) ticks:

============  ==================  ============================
core period   counters a cycle    largest safe timeout (ticks)
============  ==================  ============================
7.50 ns       0.7501              2719
8.51 ns       0.8511              2397
============  ==================  ============================

Release 1.2 gave 2404 ticks at 8.51 ns and release 2.0 2725 at 7.50 ns,
with a lead of WINDOW (32) and the rx clocks at 100 MHz; both are a few
ticks too long for a carrier whose egress was held back until the ingress
buffers filled. With copies on both paths the limit lies above the 12-bit
range.

The block is signed off at both periods (the specification's 8.51 ns and
the 7.50 ns goal), so from release 2.2 the hardware holds GAP_TIMEOUT to
2303 ticks (0x8FF, GAP_TIMEOUT_LIMIT), the largest value under 2397 whose
compare reads only bits 11 to 8: a value is above 2303 exactly when bit 11
and one of bits 10 to 8 are set. That keeps the metal-only change of 2.2
(section Metal-only change of release 2.2) to a compare of three cells.
In 2.2 a value above 2303 acts as 2303 from the cycle after its write and
is held as 2303 from the cycle after that. From release 2.3 the RTL stores
2303 at the write, as the 32-carrier configuration stores its own limit,
and 0 still acts as 1. No value that
software can write then loses a fragment at full rate at either period. The
longest timeout is 0.313 ms at 8.51 ns (94 ticks, 4%, under the bound) and
0.276 ms at 7.50 ns. The 32-carrier configuration, with its shorter window,
holds the field to 2398 (section Derivative of 32 carriers).

Up to release 2.1 the register took any value. At commit 2dd0221
``make full-rate-skip-limit`` (one carrier, distinct fragments at full
rate, frame 100 lost on both paths, no backpressure) wrote 2725 ticks and
delivered all 31,092 fragments sent after the skip, and ``make
full-rate-skip-over-limit`` wrote 2950 ticks and lost all 28,393. On
release 2.2 ``make eco-full-rate-skip-held ECO=eco2`` writes 2950 and 4095
ticks and loses nothing after the skip.

One carrier is skipped per cycle, lowest number first. From the cycle in which its timer reaches the timeout until its skip (or
until a mark fills its gap first), a carrier takes no fragment (its tests
return retry), so that traffic on it at full rate cannot put the skip off. Orphan tails left at
the new head are then freed as described under Release.

Configuration
-------------

Configuration frames arrive on path A, pass through the ingress and the
mover like data, and write these registers. Writes to other addresses are
ignored.

=======  =============  =========  ==============================================
address  name           reset      meaning
=======  =============  =========  ==============================================
0x01     GAP_TIMEOUT    0x100      gap timeout in ticks of 16 core cycles (12 bits; 0 acts as 1; a write above 2303 stores 2303 at 16 carriers, above 2398 stores 2398 at 32)
0x02     ENABLE_LO      0xFFFF     bit k enables carrier k (carriers 0 to 15)
0x03     ENABLE_HI      0xFFFF     bit k enables carrier 16 + k (32 carriers only)
0x04     RESYNC         none       data[4:0] names a carrier whose head is taken afresh
=======  =============  =========  ==============================================

A write takes effect from the cycle after the mover reads it, so the next
frame on path A is tested against it. Disabling a carrier, and a resync,
free its present slots, turn reserved slots stale and clear its head-valid
and ahead flags. If that carrier has a PDU open on ``eg_`` at the time, the
change to that carrier is held until the PDU has ended (normally, by
timeout, or at once when a streamed PDU waits on an empty slot), and is
then applied in the first cycle in which the carrier has no PDU open. The
write's other carriers change at once. While the change is held, every
path A fragment of that carrier returns retry, whatever its counter, so it
is judged after the change. Path B's are judged at once, so that copies on
path B can complete the open PDU. A carrier with a held
change is not releasable. Enabling a disabled carrier starts it with no
head. Writes that meet a held change of the same carrier are held with it:
the clear is made once, and the enable takes the last value written.

A resync, or an enable after a disable, forgets which counters were sent.
A copy still on its way on the slower path can then become the new head
behind counters already sent, and those fragments are sent again. Order
per carrier holds from the new head.

Crossings
---------

Each path has one unit write pointer (rx to core) and one unit read pointer
(core to rx), six-bit Gray counts over the 32 units, each passing a two-flop
synchronizer. Each steps by one unit at a time, so at most one bit changes
per source clock. The descriptor of a unit is written before the write
pointer moves past it, and is read in the core only behind the synchronized
write pointer. The descriptor entries are clocked through their gates,
about 0.4 ns after the pointer register at the slow corner, which is small
against the two core cycles between the pointer's first synchronizer stage
and the first read of the entry. The ingress buffer macro is written on the rx clock (port A)
and read on core_clk (port B) only inside units that the pointers give to
that side. Nothing else crosses, except the path reset request. It is a
level that passes a two-flop synchronizer on its rx clock on the way to the
parser and another on core_clk on the way to the mover.

Reset
-----

================  ===========================================================
reset             effect
================  ===========================================================
rst_n             resets every domain, asynchronously, released synchronously
                  in each domain. All state returns to its reset value,
                  configuration included. eg_valid is low while the core is
                  in reset.
rx_a_rst_n        resets path A's frame parser. The request passes a
                  two-flop synchronizer on rx_a_clk and then clears the
                  parser synchronously, so the parser's outputs change only
                  on rx edges. A partial frame is dropped. The unit write
                  pointer and the descriptors hold, so the core never reads
                  a half-cleared descriptor. The core sees the request
                  through a synchronizer of its own as an abort: mover A
                  stops at a cycle boundary, releases its reservations and
                  empties every queued unit of path A. It then waits until
                  the path leaves reset.
rx_b_rst_n        the same for path B
================  ===========================================================

During a path abort the mover releases its reservations, one a cycle. A reservation whose last bank write was granted before the abort is marked
present as usual. Any other, including one whose last write is granted in
the first abort cycle, is marked with drop, which empties the slot whether
it is still reserved or already stale. A configuration frame is read only
while it is the oldest unit of its path not yet freed, so an abort frees it
before its first write can take effect, and it is never carried out twice. So a path reset loses the fragments
that the path had reserved and queued, including those whose copy on the
other path was already dropped as a duplicate. It never corrupts another
fragment. A path reset shorter than three core cycles may be missed by the
core; the queued fragments are then delivered normally. An abort that lasts
fewer cycles than there are queued units frees only that many units, oldest
first. The mover then takes the remaining units again from the oldest one,
and a unit that was already dropped or marked is judged a duplicate or late.

The ingress accepts no frame while its path or the block is in reset. The
path reset request and the block reset each pass two flops on the rx
clock, so a sop on the third rising rx edge after rx_a_rst_n (or rst_n)
rises is accepted, and earlier words are ignored.

The assertion takes the same two flops. The synchronized request is high
from the second rising rx edge after rx_a_rst_n falls, and the parser holds
its reset values from the next edge on. Until then it runs as usual, so a
frame that ended just before the reset can still be pushed. The core
empties that unit only if its abort still lasts when the push arrives,
otherwise the unit is delivered normally. A path reset shorter than one rx
clock period may be missed by the parser. While the rx clock is stopped the
parser keeps its state, and nothing is pushed or written until the clock
runs again. rst_n still clears the parser at once, through the block reset.
The core accepts no descriptor while in reset, and eg_valid is low.

In scan mode (scan_mode = 1) rx_a_rst_n and rx_b_rst_n are blocked ahead of
their synchronizers, and rst_n drives every flop's reset directly.

Throughput and the no-loss condition
------------------------------------

No fragment delivered on at least one path is lost while all of these hold:

* eg_ready is high, or is low only for as long as the ingress buffers
  absorb (32 units a path)
* each PDU has at most WINDOW fragments
* copies of a fragment arrive within WINDOW counters of the carrier's head
* the gap timeout is longer than the largest skew between the paths and
  the largest spacing between a carrier's fragments
* no carrier is disabled or resynchronized, and no reset occurs

A PDU of up to WINDOW fragments is therefore the longest that loses
nothing. A longer PDU is streamed once its window is full. It loses nothing
when each of its fragments is present by the time the release reaches its
slot, or arrives while no carrier holds a fragment and no change is held for
its carrier. Otherwise it is ended with eg_error at the slot it waits on,
its later fragments are freed as orphan tails, and no other carrier loses a
fragment (``make port-long-pdu``, ``make port-streamed-backlog``). Its
fragment WINDOW past the head must also be tested after every slot behind
it is filled: with distinct fragments on the two paths, one tested earlier
is dropped as ahead, and the PDU then ends with eg_error at that slot.

At full rate on both paths the movers, banks and release keep up for every
frame size. The smallest frame is a tag word and one payload word (a GSE
packet with a data field of 1 or 2 bytes), which arrives every 2 rx cycles
on each path. The rx clocks are those of release 1.2, so at 7.50 ns this is
about 2.67 core cycles (2.35 at 1.2's 8.51 ns), and every input rate per
core cycle is 117.5 / 133.3 (0.88) of 1.2's. The budgets that this sets,
and what the mover and release unit benches measured (``make unit`` at
commit 2dd0221, in core cycles), are:

===================================  ==================  =========================
step                                 budget (cycles)     measured
===================================  ==================  =========================
mover, dropped copy                  1                   1.00
mover, kept fragment of L bytes      ceil(L/4) + 1       1.48 (L <= 4), 16 (L = 62)
release, new one-slot PDU            1                   1.00
egress, both paths distinct, 1-4 B   0.75 word a cycle   1.00 word a cycle
===================================  ==================  =========================

A kept one-word fragment takes one cycle of the mover's test and one of its
read, but its reservation is held for 6 cycles (test, read, three pipeline
stages, bank write), so the 4 reservations of a mover allow 4 in 6 cycles,
1.5 cycles each. The workload run of the top-level bench sends the smallest
frames back to back on both paths, as copies, as distinct fragments on each
path and mixed with larger packets, and loses none (``make bench`` at
commit 2dd0221, all 18 bench items passed, 0 fragments lost). The full-rate
check (``make full-rate`` at commit 2dd0221) delivers all of them on 16
carriers and on one carrier with distinct fragments on each path (0.74 and
0.75 PDUs a core cycle, against 0.84 and 0.85 in release 1.2). After a
fragment lost on both paths under that traffic it makes the gap skip within
the timeout, and from release 1.1 it loses no fragment sent after the skip.

One case is left open by the bank map: counters offset by exactly -c across
carriers (each carrier's next counter is R - c) send every next slot
to bank R mod 8. A mover whose path has 24 or more units queued therefore
takes its bank ahead of the release, so the release reads from another
carrier or waits, and the ingress buffers do not overflow in that case.

Implementation
--------------

Clocking
~~~~~~~~

============  =========  ================================  ===============
clock         period     uncertainty (setup / hold)        mode
============  =========  ================================  ===============
core_clk      7.50 ns    0.256 / 0.05 ns                   func
rx_a_clk      9.999 ns   0.300 / 0.05 ns                   func
rx_b_clk      9.999 ns   0.300 / 0.05 ns                   func
scan_clk      40 ns      1.2 / 0.05 ns                     shift
============  =========  ================================  ===============

The core period is that of release 2.0 (8.51 ns in release 1.2). The rx
period is the fast end of 100 MHz +-100 ppm. Setup uncertainty is 3% of
each period, except on core_clk, which keeps the 0.256 ns set for 1.2's
period (3.4% of 7.50 ns). Each domain's clock passes a clock mux behind a
wrapper (scan_mode selects scan_clk). The three muxes sit together above the
core_clk pin (x = 832 to 873 um), at the height of the rx clock pins
(y = 280 um), so that scan_clk branches only at them and reaches the three
trees along paths of similar length. Clock gates are the kit's
sg13g2_slgcp_1 behind a wrapper, with scan_en on the test enable. Each
bank's clock is gated by its access, and the rarely loaded register groups
are gated as the section Register clock gating gives.

Targets at the slow corner with maximum-RC parasitics: skew under 0.6 ns
in each tree and for scan_clk over all three trees in shift mode, insertion
under 3.0 ns for core_clk and 2.7 ns for each rx clock. We aim at about
2.4 ns of insertion and 0.45 ns of skew. On the layout of release 2.0
(run 7 of record 015) ``make clock-tree`` gives, with the 5% late derate on
every sink, each tree as a whole and at its gate levels (the clock pins of
the register gates, the registers behind them, and the free registers and
macro pins):

==================  =================  ======  ===========================  =========
clock               level              sinks   insertion min / mean / max   skew
==================  =================  ======  ===========================  =========
core_clk            all sinks          10,005  1.742 / 2.159 / 2.291 ns     0.549 ns
core_clk            gate clock pins    592     1.457 / 1.720 / 1.831 ns     0.374 ns
core_clk            behind gates       5,904   1.983 / 2.144 / 2.255 ns     0.272 ns
core_clk            free               4,101   1.742 / 2.180 / 2.291 ns     0.549 ns
rx_a_clk            all sinks          1,217   2.089 / 2.226 / 2.311 ns     0.222 ns
rx_a_clk            gate clock pins    32      1.700 / 1.754 / 1.825 ns     0.125 ns
rx_a_clk            behind gates       992     2.194 / 2.245 / 2.311 ns     0.117 ns
rx_a_clk            free               225     2.089 / 2.139 / 2.171 ns     0.082 ns
rx_b_clk            all sinks          1,184   2.092 / 2.157 / 2.241 ns     0.149 ns
rx_b_clk            gate clock pins    32      1.609 / 1.659 / 1.674 ns     0.065 ns
rx_b_clk            behind gates       960     2.092 / 2.142 / 2.194 ns     0.102 ns
rx_b_clk            free               224     2.194 / 2.223 / 2.241 ns     0.047 ns
scan_clk (shift)    all sinks          12,406  1.942 / 2.332 / 2.491 ns     0.549 ns
==================  =================  ======  ===========================  =========

Every target is met, with 0.71 ns of insertion margin on core_clk, 0.39
ns on rx_a_clk and 0.05 ns of skew margin on core_clk and scan_clk. The
earliest core_clk sinks are the ten macro clock pins, which are held
ahead of their read registers (below); the registers behind the gates
spread 0.272 ns. On release 1.2's layout (record 013) core_clk had
2.123 / 2.481 / 2.607 ns and 0.484 ns of skew: the level below the
register gates, now designed by the flow, lowered the mean arrival by
0.32 ns. A gated register sees its gate about 0.4 ns before its own clock
pin: 0.2 to 0.3 ns through the gate and the rest through one buffer. The fast-corner figures are given
in "gse_dedup integration notes", section Clocks.

core_clk runs 4.3 mm from its mux to the top bank pair, and the macros close
Metal1 to Metal4 over the middle of the strip. Its distribution is therefore
built by the flow rather than left to the tree builder:

* A trunk of sg13g2_buf_16 climbs the east column, 20 um east of the bank
  keep-outs, on Metal4 and Metal5 under a rule of double width and spacing
  (0.4 um wide, 0.42 um apart). The first buffer stands beside the mux.
* A channel buffer (sg13g2_buf_16) stands on the trunk at the east end of
  each bank pair's channel and drives the pair's two taps: a register tap
  (sg13g2_buf_16) at the centre of the pair's registers, and a gate tap
  (sg13g2_buf_8) for the pair's four clock gates. The south zone takes two
  taps straight off the second trunk buffer: one at the centre of its free
  registers and one at the centre of its 592 register gates.
* Each register gate is placed at the centre of the registers that it
  drives, after global placement.
* The level below each register gate is built by the flow, not the tree
  builder (from release 2.0). The gate's registers are cut by location
  into as few groups of at most 8 as their count allows; each group gets
  one buffer at its centre, the smallest that gives the registers' clock
  pins a slew within the aim at the typical corner, and a gate drives at
  most 4 such buffers. A gate whose registers make one group close enough
  drives them itself. A group past an sg13g2_buf_8's reach, such as a
  slot's start and end registers where they stand up to 1.3 mm from the
  gate, takes an sg13g2_buf_16. These buffers are kept from sizing. In 1.2
  the tree builder put about 3,400 sg13g2_buf_16 there (150,706 um2); the
  designed level takes 1,456 buffers of sg13g2_buf_1 to sg13g2_buf_16
  (25,182 um2, run 7 of record 015).
* The tree builder then builds only below the register taps, the south
  gate tap and the rx taps, with at most 8 sinks on a cell, the kit's
  fanout limit, and balances each gate by the delay of the level below it.
  A root left driving more than 8 leaves gets a buffer for every 8.
* Behind each rx mux two taps stand beside the mux, one for the free
  registers and one for the 32 descriptor gates, and the tree builder
  takes each branch from there.
* Each read gate drives its bank's 64 read registers, which lie in one row
  across the bank's width, over two levels: an sg13g2_buf_16 beside the gate
  and one sg13g2_buf_8 for every 8 registers. Each bank gate has an
  sg13g2_buf_2 ahead of its clock pin, so the bank clock arrives about
  0.3 ns before its read registers. The read path (6.81 ns clock-to-output
  at the slow corner) gains that advance. It keeps +0.117 ns of setup
  slack at 7.50 ns on run 7 of record 015 (the flow's timing;
  1.1 ns on the layout of release 1.2 at 8.51 ns).
* The ingress buffers' core-side read clocks (from release 2.0) hang on
  the net of their mover registers' tree that arrives about 0.3 ns before
  those registers, since the 2P read (6.95 ns with the late derate) does
  not fit a 7.50 ns cycle clocked with its register. On run 7 of record
  015 the read into movers A and B keeps +0.247 and +0.241 ns.
* Delay cells ahead of the earlier taps bring the latest register of every
  region to within 0.03 ns of that of the latest region, a gated register
  counting through its gate. A cell that overshoots by more is swapped for
  the next smaller one. The two taps of each rx tree are balanced in the
  same way.

Clock nets above the registers are routed on Metal4 and Metal5.

The synchronized core reset takes the same way north (from release 2.0): a
spine of sg13g2_buf_16 up the east column beside the trunk, with one tap at
the centre of each band of flops (the north bands split into their columns
and channels). In 1.2 it was left to repair, which built a chain of 43 small
buffers (6.5 ns) to the bank channels, and recovery failed by 0.061 ns at
7.50 ns (record 014). On run 7 of record 015 no recovery end is within
0.3 ns.

Trunk pitch. A buffer of the trunk drives its wire and the next buffer. At
the slow corner an sg13g2_buf_16 has an intrinsic delay t0 of about 0.13 ns
(input slew 0.1 ns), a load slope k of 0.31 ns/pF and an output slew of
0.37 ns/pF. Metal4 at the rule's double width has r = 0.32 ohm/um, and we
take c = 0.2 fF/um. A segment of length L with a load CL of 0.03 pF (next
buffer and taps) takes

  t(L) = t0 + k (c L + CL) + r L (0.38 c L + 0.69 CL)

which per millimetre is least at L = sqrt((t0 + k CL) / (0.38 r c)) = 2.4 mm
(0.18 ns/mm). There the segment carries 0.5 pF, and its slew of about
0.3 ns adds 0.08 ns to the next buffer, so the curve is flat and the slew
decides: at most 0.3 pF a segment keeps the slew near 0.15 ns, which gives
the pitch of 1.3 mm (t = 0.27 ns, 0.21 ns/mm). With the channels 537 um
apart, buffers stand beside the mux, halfway to the lowest channel and at
the channels of the first and third pairs. A tap's branch of about 450 um
adds some 0.08 pF, so taps hung on the trunk itself would double a
segment's load. Only the south tap (a branch of 340 um) hangs on the
trunk, and every other segment carries its wire and at most three buffer
inputs.

Routed in run 8 of the run record "Clock trunk for core_clk", the four
segments carry 0.25, 0.26, 0.24 and 0.12 pF, and no trunk or channel
buffer sees an input slew above 0.15 ns. A channel buffer
drives 0.08 to 0.12 pF of branches and tap inputs, which takes
0.13 + 0.31 x 0.12 plus about 0.01 ns of wire, or 0.18 ns.

Insertion budget of the latest register, against the routed figures of
the channel buffer runs in the run record "Clock trunk for core_clk"
(slow corner, maximum RC, late arrival):

=================================  ===========  =====================
segment                            budget (ns)  routed (ns)
=================================  ===========  =====================
port and clock mux                 0.30         0.28
trunk, 3 buffers to a channel      0.81         0.72
channel buffer                     0.18         0.17
delay cells at the tap             0 to 0.3     0.29
tap buffer                         0.20         0.16
tree below the tap, 4 levels       0.70         0.64
total                              2.49         2.25
=================================  ===========  =====================

The budget is that of 1.1, whose distribution 1.2 keeps. On the layout
of record 013 the latest register (2.607 ns) is a payload register behind
a slot gate, and the south gate tap sets the target of the tap balance
(2.458 ns estimated at the tree stage). Its tree reaches the 592 gates in
four levels and each gate's registers in one more, so it needs no delay
cell. The south register tap (2,405 sinks) stays within the balance step
without one, and the pair and bank-gate taps carry one to three delay
cells (0.25 to 0.53 ns by the tree stage's estimate).

In shift mode scan_en makes every flop a port register, and sign-off holds
port registers within 1.2 ns (3% of the scan period) of their mean, so
scan_clk must reach all three trees together. Delay cells ahead of both
taps of each rx tree set the rx trees at the core tree's mean in shift
mode. The tree stage times the functional clocks on the placement
estimate, so it sets each rx mean 0.25 ns after the estimated core_clk
mean. The offset was set again on the gated trees (record 013): the routed
core mean comes about 0.2 ns above its estimate and the rx means, with
their delay cells beside the taps, at their estimate, and scan_clk reaches
the core tree about 0.2 ns later against the rx trees than the functional
clocks do. With rx delay cells on the mux output instead, as in 1.1, a
delay cell drove both taps' wires and the routed rx means fell 0.37 ns
below their estimate. On the layout of record 013 the rx means in shift
mode (2.553 and 2.532 ns) lie within the core tree's spread (2.337 to
2.821 ns). The ingress buffers' clock pins hang on the nearest leaf nets
of their trees. Where every leaf of a tree is full, as on rx_a_clk, the pin
takes a leaf buffer of its own on the nearest net that drives leaves.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Most registers of the scoreboard and the unit FIFOs load a few times per
thousand cycles, while a register clocked every cycle takes about 4.5 uW
at the workload whatever its activity. These groups are clocked through
gates of their own:

=================  =========================  =====  ===============  ==========================================
group              instance                   gates  flops per gate   enable
=================  =========================  =====  ===============  ==========================================
slot payload       a slot (length, S, E)      512    9                a mark of either path to the slot
slot states        8 slots of a carrier       64     16               a test of either path or a mark to a slot
                                                                      of the slice, the head step on it, or a
                                                                      clear or skip of the carrier
ahead counter      a carrier                  16     17               clear, skip, advance, orphan free, or an
                                                                      ahead test of the carrier in the cycle
                                                                      before
descriptor entry   an entry of a unit FIFO    64     31 (path B 30)   a push to the entry
=================  =========================  =====  ===============  ==========================================

The payload and the descriptors load exactly when their gate opens, so
they have no hold multiplexer. The slot states and the ahead counter open
on more cycles than they change and keep their next-state logic. A test
opens its slot's slice whatever its result, because the test reads the
slot states and would make the enable as deep as the states' own logic.
For the same reason the ahead counter opens on the registered ahead test
of its carrier rather than on the load.

Every gate has scan_en on its test enable, so the chains shift on open
gates, and a capture with scan_en low loads a gated register only when
its functional enable is high. The gated registers keep their
asynchronous resets. The heads, gap timers, bank write data and the mover
and aligner queues are not gated. The reasons and the load of every group
are in the run record "Power of 1.1 re-implemented, and the gating plan
of 1.2".

Units
~~~~~

================  ========  ====================================================
unit              domain    job
================  ========  ====================================================
ingress (x2)      rx        parse tag and header, write the data field
                            word-aligned into a unit, store the descriptor,
                            step the unit write pointer
crossing (x2)     both      Gray unit pointers and their synchronizers
mover (x2)        core      test-and-set, read the unit (port B), pack 64-bit
                            words, write the slot's bank, mark present, free
                            the unit; mover A also writes configuration
scoreboard        core      slot states, heads, ahead counters, gap timers,
                            releasable and full flags, configuration registers
bank array        core      8 banks, arbitration, read registers, two read buses
release           core      scheduler, slot reader, byte aligner, CRC-32,
                            egress skid buffer
================  ========  ====================================================

Bank map
~~~~~~~~

Slot (carrier c, counter n) lies in bank ``(n + c) mod 8`` at row
``{c, (n div 8) mod (WINDOW/8), word}`` (4 + 2 + 3 bits at 16 carriers), so
consecutive counters of one carrier are in consecutive banks. Each bank
takes one access a cycle. The release reads first, the movers take turns,
and a mover whose path has 24 or more units queued goes ahead of the
release on that bank.

The release takes part in the arbitration with claims. In every cycle it
names, on each read bus, the bank that it may read there, and the bank
array decides every grant and the banks' input flops from these claims and
the movers' requests only. A claimed bank is read whether or not the
release uses the claim. An unused claim reads its bank for nothing and
holds a mover that is not urgent off that bank for the cycle. Its word
comes back on the bus without a tag and is not taken.

Pipeline
~~~~~~~~

Every macro output is registered in the flop row beside the macro, with no
logic between, because the macros' clock-to-output (6.48 ns for the 1P and
6.62 ns for the 2P at the slow corner) leaves little of the 7.50 ns period.
With the 5% late derate (about 6.8 and 6.95 ns), the register's setup of
about 0.1 ns and the 0.256 ns uncertainty, a macro clocked with its read
register leaves 0.34 ns (1P) and 0.19 ns (2P) before skew, against 1.35
and 1.20 ns at 1.2's 8.51 ns. The bank clocks, and from release 2.0 the
ingress buffers' read clocks, are therefore taken about 0.3 ns ahead of
their read registers. Bank inputs are registered in the channel beside
each bank pair. Each bank read register loads only on its bank's read and
is ANDed with a registered read flag before the four registers of a bus
are ORed, because a macro's outputs hold the last read through idle and
write cycles.

Each mover is a pipeline of three parts, so that it takes a new descriptor
in every cycle:

* The unit queue keeps a look pointer ahead of its read pointer. The mover
  copies the descriptor at the look pointer into its descriptor flops and
  steps the look pointer. The read pointer, the one that crosses to the rx
  side, steps only when a unit is freed.
* The descriptor flops feed the scoreboard test. A drop lets the next
  descriptor in at the end of the same cycle, and a retry holds it. An
  accepted descriptor passes to the read engine when the engine is free in
  the next cycle, and otherwise waits in the descriptor flops, untested
  descriptors behind it. Nothing is tested while configuration words are in
  the read engine or its pipeline, so a frame behind a configuration frame
  sees its writes.
* The read engine reads one buffer word a cycle from its own job flops, from
  the cycle after the accept, and packs words for the bank write queue as
  before.

The test result reaches only the load of the descriptor flops, the look
pointer and a few control flops. Units are freed in queue order, one a
cycle, from a flop. A unit dropped while the engine still reads an older one
is counted apart and freed after it, because a pop frees the oldest unit, and
a unit is freed no earlier than the cycle in which its last read address is
at the buffer, as before.

The release opens a PDU in the cycle its query finds it releasable and
reads its first word in that cycle. The PDU keeps its carrier in its own
flop, so the query moves on to the next carrier (round robin after the one
just opened) once the open slot has E, and the remaining reads and the
advance come from flops. A slot read whole in its opening cycle is advanced
in the next cycle. In that cycle the query, when it stays on the same
carrier, asks the scoreboard about the slot after the head, and a slot with S
and E there is opened at once.

The claims come from flops, so the query's answers stay off the path to the
bank grants and the movers. They are:

* in a cycle without an open PDU, the head bank of the queried carrier
  (the bank of the slot after the head in the case above), while its
  registered releasable flag is set or its head slot is advanced from a
  flop, and the aligner has room for a word;
* during a PDU, the bank of its next word, and the bank of the first word of
  the next slot on the other bus when the last word of a slot is read and
  the aligner has room for two words.

A PDU is opened only when the queried carrier is releasable and the open
claim is made, and it is opened on the claim's grant. Every read stays
within a claim of its bus, and each read is granted when its claim is. A
carrier made releasable while the query is already on it opens in the cycle
after the one that sets its registered flag, one cycle later than its slot
state, and stays within the head-of-window latency given under Release.

Floorplan
~~~~~~~~~

The block is a 3.5:1 strip. Its outline follows from the synthesized area
with scan at a starting utilization of 52%:

* core area = (standard-cell area with scan + 1.50 mm2 of macros) / 0.52
* at 16 carriers: 1.57 mm2 of cells with scan and 1.50 mm2 of macros give
  a core of 1299.84 um x 4551.12 um (5.92 mm2) and a die of 1309.44 um x
  4558.68 um
* the core sits 4.80 um inside the die on the west and east edges and
  3.78 um (one row) on the south and north edges

The RTL is frozen as of commit 60818c2, and this outline is frozen with it:
the floorplan uses it whatever a later netlist gives. After the freeze an
RTL change needs a reason from a report, a review or a failing test. The
ingress neighbour lies west and the packet processor east.

* North zone (from y = 2422 um): the eight banks in four facing pairs,
  centred in the width. The lower bank of a pair is mirrored, so both pin
  edges face one channel of 48.5 um of rows between two 40 um keep-outs.
  The channel holds that pair's input registers, read registers and clock
  gates, which are placed beside the pins before global placement. The
  other macro edges have 10 um keep-outs, and the columns on either side
  carry the write and read buses.
* South zone (2418 um tall): the two ingress buffers face one channel at
  the south-west corner, with the rx pins in that channel on the west edge.
  The scoreboard fills the middle, the release and the egress flops lie on
  the east side beside the ``eg_`` pins (y = 2262 to 2322 um), and core_clk,
  rst_n and the scan pins are at the south edge east of the buffers.
  Placement density stays at or below 60%.
* Signals use Metal1 to Metal5; the grid uses Metal1 rails, Metal5 over the
  macros and TopMetal1 straps, with the block's supply pins on TopMetal1.
  TopMetal2 belongs to the chip.

The macros are placed by the floorplan script at fixed positions (lower
left corner of each macro's outline, in um):

========================  ======  =======  =======================
macro                     orient  x        y
========================  ======  =======  =======================
bank 0, 2, 4, 6 (lower)   MX      262.08   2431.98, 2968.74,
                                           3505.50, 4042.26
bank 1, 3, 5, 7 (upper)   R0      262.08   2751.84, 3288.60,
                                           3825.36, 4362.12
ingress buffer A          MX      4.80     3.78
ingress buffer B          R0      4.80     367.19
========================  ======  =======  =======================

A bank is 784.48 um by 191.34 um and an ingress buffer 685.49 um by
219.77 um. The sizes and margins that follow from these positions are:

* bank channel: 128.52 um between the facing pin edges, two 40 um
  keep-outs and 48.52 um of rows (48 um asked, rounded up to whole rows)
* gap between bank pairs: 25.56 um, the two 10 um keep-outs and 5.56 um
  without rows, so a pair repeats every 536.76 um
* columns beside the banks: 247.3 um of rows on the west side and
  248.1 um on the east side, outside the 10 um keep-outs
* top bank: 1.44 um below the core's north edge
* buffer channel: 143.64 um between the buffers, two 40 um keep-outs and
  63.64 um of rows (60 um asked). The rx pins lie in it.
* south zone east of the buffer keep-outs: x = 700.3 to 1304.6 um over the
  buffers' height, and the whole core width above y = 597 um

Utilization is the cell and macro area over the core area (5.92 mm2). On
the layout of the sign-off run:

===========================  ============  ===========  ========
stage                        area (um2)    utilization  limit
===========================  ============  ===========  ========
floorplan, cells with scan   3,083,048     52.1%        52% aim
placed                       3,229,541     54.6%
routed and repaired          3,304,964     55.9%
south zone, placed           -             54.0%        60%
===========================  ============  ===========  ========

The netlist of that run gives 1.58 mm2 of cells with scan, so the outline
it would compute (1301.76 um by 4554.90 um) is 0.2% larger in area than
the frozen one. The routed block holds 126,533 standard cells (1.80 mm2,
fill and taps left out). Of these, 2,402 buffers and delay cells are hold
buffers, 27,528 um2 or 1.53% of the standard-cell area (limit 10%,
``make hold-buffers``).

Power grid
~~~~~~~~~~

The block has one supply pair, VDD and VSS, at 1.2 V. Its grid is built on
three layers:

* Metal1 rails, 0.44 um wide, along every row
* TopMetal1 straps, 2.40 um wide and upright over the full core height, 21
  for each net at a pitch of 61.56 um (27 TopMetal1 tracks). Each VSS strap
  stands 4.56 um west of its VDD strap (a gap of 2.16 um), the VDD straps
  at x = 22.16 to 1253.36 um. The rails join them by full via stacks.
* Metal5 straps over the macros only, 2.00 um wide at a pitch of 16 um,
  joined to the SRAMs' Metal4 supply bars and to TopMetal1. Metal5 is
  kept off the rows, because its straps would block the rails' via stacks
  for some 10 um on either side.

The TopMetal1 straps are the block's supply pins. The chip feeds them from
its own TopMetal2 straps, as "gse_dedup integration notes", section Power,
gives them. On the layout of release 1.2 (record 013) ``make
ir-crossings``, fed only at the 966 VDD and 945 VSS crossings of those
straps, gives a static drop of 1.13 mV (0.094%) on VDD and 1.11 mV
(0.092%) on VSS against the 2% limit, and sign-off's IR check with the
same feed points 0.096%. Both take each instance's power from the
recorded sign-off run (typical corner, workload, 50.69 mW in all), so a
gated register draws only what its gate lets it. The worst points are
clock buffers of the rx trees and the trunk's first buffer near the clock
muxes.

Scan
~~~~

Full scan: every flop is swapped for a scan flop after the floorplan and
stitched by location after the first global placement, in chains that stay
inside one clock tree and never end on a synchronizer's first stage. The
block has 16 chains (scan_in and scan_out, 16 bits each), balanced by flop
count within each tree. On the layout of the sign-off run the placement
log gives 12 chains in the core domain (832 or 833 flops), 2 in rx_a (608)
and 2 in rx_b (591 and 592), 12,393 flops in all. In shift mode every flop
runs on scan_clk.

Spare cells
~~~~~~~~~~~

From release 2.1 the layout carries islands of spare cells, so that a small
late fix can be made in the metal layers alone, on the base layers of 2.1.
We size an island for the logic that such a fix takes on this block:

* a compare and select on a configuration field: an XNOR per field bit, a
  gate that reduces the compares, and a two-input mux;
* a state bit with its enable: a scan flop, whose own scan mux gives the
  enable (D from Q, SCD the new value, SCE the enable), so no mux is spent;
* a gate on a control path, or an inverted sense;
* a hold repair (a delay cell) or a setup repair (a buffer that drives a
  long wire or splits a load).

==========================  =====  ========================================
cell                        count  use
==========================  =====  ========================================
sg13g2_sdfrbpq_1            1      state bit, with its enable on the scan mux
sg13g2_mux2_1               1      select
sg13g2_xnor2_1              2      compare
sg13g2_nand2_1              1      gate
sg13g2_nor2_1               1      gate
sg13g2_a21oi_1              1      gate, or a reduction of compares
sg13g2_inv_2                1      polarity
sg13g2_buf_4                1      setup repair
sg13g2_dlygate4sd3_1        1      hold repair
sg13g2_tiehi, sg13g2_tielo  1, 2   ties of the island's inputs
==========================  =====  ========================================

An island takes 194.2 um2. Every logic cell has an island within reach,
and a third of them have two or more (1.4 on average). So the islands serve
a fix of a few gates: a compare of up to two bits with its select in one
island, or up to four bits for a third of the logic. A wider compare takes
XNORs from islands up to about 310 um away, whose wires cost some 0.5 ns at
the slow corner, and needs a path with that much slack. ``flow/spares.tsv`` holds the mix, and the
placement script and ``make spare-reach`` both read it.

A change of the size of the 1.1 fix (the run record "ECO of the gap skip on
the routed 1.0 database", 1,989 cells added) is not a metal-only change.
Its patch was 932 synthesized cells with adders and mux trees, plus 67
mask gates, around the heads of 16 carriers in the scoreboard. The islands
of the south zone hold 99 flops and 891 gates in all, of eight types
and spread over 2.4 mm, so such a patch would use up every spare of the
zone, lack most of its cell types, and put up to 150 um of wire on each of
its gates. Such a change takes new base layers, as 1.1 did.

Islands follow the rows, because a cell that a later repair or change adds
can stand on any of them. The placement script groups the row positions by
the nearest point of a checkerboard lattice whose Manhattan reach of 135 um
tiles the core, and gives each group that holds logic an island at its
centre. An island is then added wherever a row position is still out of
reach. The other 15 um of the 150 um reach are left for the spread of an
island (four rows of about 15 um) and for legalization. On the layout of
release 2.1 this gives 192 islands (186 on 2.4's and 193 on 3.2's, whose
logic lies otherwise):

===============================================  =======
where (units placed there)                       islands
===============================================  =======
south zone, scoreboard and the west movers       65
south zone, east side (release and egress)       28
south zone, ingress buffers and their channel    6
north zone, west column (movers, write buses)    28
north zone, east column (release, read buses)    37
north zone, bank channels and gaps               28
===============================================  =======

Every standard cell of the logic must lie within 150 um (Manhattan, centre
to centre) of a spare of each type. The spares are placed once the logic is
legal, legalized with it and then held in place, and they are kept from
sizing and removal. Each input is tied through the island's own tie cells,
at most eight inputs to a tie (the kit's fanout limit): the flop's reset
and the NAND and AOI inputs high, the rest low. The flop's clock is tied,
so no spare is clocked, and the islands are placed after the chains are
stitched, so no spare is on a chain. No spare output is connected. Spares
are named ``spare_i<island>_<cell>_<k>`` and ties
``spare_i<island>_tie<hi|lo>_<k>``, which is how an ECO stage finds them
(``get_cells spare_i*``).

The spares take 2,496 cells and 37,275 um2, 2.15% of the standard-cell area
of logic and spares (between 1% and 2.5% is asked), and leak 0.51 uW at the
typical corner (the Liberty's cell leakage, an estimate).

Metal-only change of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 holds GAP_TIMEOUT to 2303 ticks (section Gap timer) with a
change of the metal layers of 2.1 alone. Every cell of 2.1, fill included,
keeps its master and place; 27 spare cells of the islands take the logic.
``eco/eco2`` holds the RTL, bench and test patches and the spare patch
(``patch.tsv``), and ``flow/eco_spares.tcl`` makes the change on the
routed database of 2.1.

Where the limit sits. We put it behind the register: every load of the
register's bits, the carriers' timer loads and the register's own hold
path, takes the held value instead of the register output. Only the scan
successor stays on the register output, so the chains do not change. The
other place, ahead of the register, does not work in metal here:

* the write data reach the register from the mover over nets of about
  1,800 um that run on Metal5 and feed five other loads each, so a compare
  on them would change Metal5 or need taps into those wires;
* in 2.1 the data arrive at the register's enable mux with 3.0 ns to spare
  (2.0 ns for bit 3) and the write enable with 1.64 ns, while a compare and
  select spread over islands 100 to 400 um apart takes 2 ns or more;
* behind the register the value changes only on a write, and the paths
  from it to the carriers' timers had 3.9 ns to spare (the flow's timing of
  2.1, slow corner).

Because the hold path takes the held value, the register holds 2303 from
the cycle after the one that follows an over-limit write, and every timer
that starts from the cycle after the write takes 2303. The RTL says exactly
this (``gap_timeout_held`` in the scoreboard), so sign-off's equivalence
check proves the changed layout against it register by register.

Logic. Synthesis of the hold logic alone (``eco/eco2/gd_timeout_hold.sv``,
``make eco-patch-synth ECO=eco2``) gives 14 cells of 125 um2 (eight OR2,
four NOR2B, a NOR3 and a buffer), none of whose types an island holds, so
we map it by hand on the island mix. At 2401, the first limit of this
release, synthesis gave 19 cells and the spare mapping 33 (record 017).
The compare is

  over = q11 & (q10 | q9 | q8)

where qI is bit I of the register (bit 8 is stored inverted, since it
resets to 1). Three cells make it: a NOR2 of q9 and q10, a NAND2 of that
with the inverted bit 8 (q10 | q9 | q8), and an AOI21 with q11 (NOT over),
and an INV2 gives ``over``. Bit 11 needs no gate, since a value above 2303
has it set. Bits 0 to 7 take qI OR over (a MUX2 with a high tie, or a NAND2
or an AOI21 of the inverted bit and NOT over), bits 9 and 10 take qI AND
NOT over (a NOR2 of the inverted bit and over), and bit 8's loads take
NOT(q8) OR over (a MUX2 with a high tie). The inverted bits come from XNOR2
spares with a low tie and from INV2 spares. ``make eco-patch-check
ECO=eco2`` drives all 4,096 register values through the 27 cells of
``patch.tsv`` and compares each output with min(value, 2303); it also
counts each island's cells against its mix and each patch signal's loads
against the library's fanout limit of 8.

Islands. The stage ranks the islands by their distance from the register's
centre and takes each gate's spare in the island of its rank, or in the
next nearest one that has a free spare of the type. In 2.1 the spares'
outputs had no net, so the router ran other nets across them: of the 80
logic spares in the ten nearest islands, 24 lie under wires that must stay
(wires on Metal5, clock nets and the held nets), and the stage skips them.
Nets of Metal1 to Metal4 over a used pin are routed again (16 nets).

=======  ========  =====================================  ==========================================
island   distance  cells                                  job
=======  ========  =====================================  ==========================================
34       94 um     NOR2, NAND2, AOI21, INV2, BUF4,        the compare, ``over`` and its buffer, the
                   2 XNOR2                                inverted bits 1 and 4
54       173 um    BUF4, MUX2, 2 XNOR2, NOR2, INV2,       east buffer of ``over``, bits 2, 9 and 7
                   AOI21
5        186 um    MUX2, XNOR2, NOR2, AOI21, NAND2        bits 8, 10, 1 and 4
28       199 um    INV2, XNOR2, NAND2                     bit 5
9        351 um    MUX2, INV2, XNOR2, NAND2               bits 3 and 6
44       423 um    MUX2                                   bit 0
=======  ========  =====================================  ==========================================

The 27 new nets take 5.7 mm of wire. The longest are the buffered ``over``
(1,185 um over seven loads) and the held outputs of the far islands (up to
535 um for bit 6); the compare's own nets are 7 to 73 um.

Nets and masks. 71 nets change: the 27 new ones, the 12 register outputs
(the loads of bits 0 to 10 move to the held outputs, and bit 11 feeds the
compare), 16 tie nets of the used islands and 16 nets that ran over used
pins. The stage reads 2.1's final DEF, connects the spares, takes the
touched nets' wires off, and turns every other signal net into special
wiring with its shapes as they are, so that the router sees them as fixed
and routes only the touched nets, on Metal2 to Metal4. Their wiring then
replaces theirs in 2.1's DEF, whose other lines stay. Metal1, Via1, Metal2,
Via2, Metal3, Via3 and Metal4 change; Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 (the grid's masks) and every base layer stay. Metal4
and Via3 change because register outputs of bits 1, 3 and 11 and two of
the nets over used pins ran on Metal4 in 2.1, and the stage routes a
touched net again as a whole.

Ties. A used spare's inputs leave the island's tie nets; an input at a
constant (the MUX2's, XNOR2's and AOI21's tied inputs) stays on, or moves
to, a tie of its value in its island. The tie nets are routed again to the
inputs that stay on them, and no tie drives more than eight inputs.

Held nets. No held reset or test net is routed again: a spare under one is
skipped. The touched nets are routed under the held nets' spacing rule, so
that no new wire comes nearer than 0.42 um to a held net on Metal2 to
Metal4; the final DEF then lists them without the rule, whose list names
the held nets alone, and ``make reset-noise`` checks both.

Timing. The change adds no cell, so no hold buffer can be placed; the
spare delay cells and buffers of the islands would be the only means, and
none is needed, since the patch only adds delay to the register's hold
path. In the flow's timing of the changed layout (slow corner, maximum RC,
7.50 ns) the worst path through the patch, from bit 10 through the compare
to a carrier's timer, has +1.615 ns, and the worst hold through it (fast
corner) +0.420 ns. The block's worst paths are 2.1's.

Derivative of 32 carriers
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is the same RTL built at ``CARRIERS = 32`` as a level of its
own, gse_dedup_c32, on new base layers. The RTL takes the carrier count
from the define ``GSE_DEDUP_CARRIERS`` (16 when unset) and the gap timeout
limit from ``GSE_DEDUP_GAP_TIMEOUT_LIMIT`` (4095 when unset, which takes
every value). The configuration sets 32 and 2398, and its window is
512 / 32 = 16 slots.

What changes at 32 carriers:

* Window and slot address. Slot ``n mod 16`` stands for counter n, so the
  scoreboard, the movers and the slot reader address a slot by 5 carrier
  bits and 4 counter bits, against 4 and 5 at 16 carriers.
* Carriers 16 to 31. Bit k of ENABLE_HI enables carrier 16 + k, and its
  reset value 0xFFFF enables all 32 carriers. At 16 carriers a write to
  ENABLE_HI has no effect ("gse_dedup interface", section Configuration
  registers). RESYNC may name any of the 32 carriers, and the ingress drops
  no frame for its carrier field, since every value of the 5-bit field is
  tracked.
* Release scheduler. ``ready_vec`` and ``held_vec`` are 32 bits wide and
  the round-robin pointer 5 bits. Held carriers still come first, and the
  gap skip and the orphan free still take the lowest carrier first, now of
  32.
* Per-carrier state. The scoreboard holds 32 carrier slices of 16 slots.
  Each slice keeps its own head, head-valid flag, ahead counter and gap
  timer, so this state doubles, while the 512 slot states, lengths and
  flags stay as many. A slice has two slot-state gates of 8 slots (64 in
  all, as at 16 carriers) and one ahead-counter gate (32 against 16).
* PDU length. A PDU of up to WINDOW = 16 fragments is sent only when
  complete and never stalls ``eg_``, and a longer one is streamed from a
  full window. The no-loss condition (section Throughput and the no-loss
  condition) then asks for at most 16 fragments a PDU and for copies
  within 16 counters of the head, and a skip with an ahead counter recorded
  drops at most 15 present fragments.

Outside the no-loss condition two cases come nearer at 32 carriers ("gse_dedup
design review", section Release 3.0 review, D1 and D3):

* A PDU longer than the window. Up to release 3.0 a PDU was streamed from
  a run of 8 present slots, and one of 9 fragments whose next fragment
  waited behind a held fragment of another carrier stopped both paths
  until its gap timeout (1,477 frames dropped at both ingresses at the
  reset timeout). From 3.1 a PDU of up to 16 fragments is kept until whole,
  and a streamed one ends at once in that case (section Release). ``make
  full-rate-long-pdu`` (9 fragments, then 17 one-fragment packets of
  another carrier, copies on both paths, smallest frames, at the reset
  timeout, 16 ticks and the limit) now requires the PDU whole and nothing
  lost.
* Skew between the paths. With copies on one carrier and a fragment lost on
  each path, nothing is lost while path B trails path A by up to 15 frames
  at 7.50 ns and at 8.51 ns (13 and 12 up to release 3.0), since B's copy
  of the missing counter is being written when A's copy 16 counters past
  it comes, and a head slot being written makes the carrier full. From 16
  frames that copy is dropped as ahead, and when the other path lost that
  counter the head stops there until its gap skip (``make
  full-rate-skew``). By the same rule the 32-slot window of 16 carriers
  takes about twice that skew (not run).

The late and duplicate decisions are those of section Copies and window
with WINDOW = 16. For a fragment with ``d = (n - head) mod 2^16``:

============================================  ===========================================
condition                                     outcome of the test
============================================  ===========================================
carrier disabled                              dropped (disabled)
head not valid                                head := n, then judged below with d = 0
d < 16, slot empty                            slot reserved (accepted)
d < 16, slot reserved or present              dropped (duplicate)
d < 16, slot stale                            retry
16 <= d < 32, carrier full                    retry (held)
16 <= d < 32768, otherwise                    dropped (ahead); newest ahead counter kept
d >= 32768                                    dropped (late)
============================================  ===========================================

Every boundary is still a multiple of WINDOW, so a release advance still
makes only a test in the head slot retry.

What stays:

* 512 slots in the eight single-port 512x64 banks, with the bank map and
  interleave of section Bank map. Slot (c, n) lies in bank (n + c) mod 8 at
  row ``{c, (n div 8) mod (WINDOW/8), word}``, which is 5 + 1 + 3 bits at 32
  carriers against 4 + 2 + 3 at 16. The movers' row base and the slot
  reader's rows are both ``{carrier[CARRIER_BITS-1:0],
  counter[SLOT_BITS-1:3]}`` ahead of the word, and CARRIER_BITS + SLOT_BITS
  is 9 at either setting, so every row of every bank holds one slot word.
  Consecutive counters of a carrier still lie in consecutive banks, and the
  two slots that the release reads in one cycle lie in banks of opposite
  parity.
* The ingress buffers (one 2P 512x32 macro a path, 32 units of 16 words),
  the movers' pipeline, the aligner, the CRC and the skid buffer, none of
  which depends on the carrier count.
* Throughput. The budgets of section Throughput and the no-loss condition
  follow from the banks, the movers and the release, and stand as they are,
  with the bank case of counters offset by -c across carriers.
* The four clocks with their periods and uncertainties, the ports with
  their names, widths and pin sides, and the 16 scan chains.
* Every budget: port timing, skew, insertion delay, hold buffers, IR drop
  and the head-of-window latency.
* The register map, with its addresses, fields and reset values. Only the
  gap timeout limit differs.

At the configuration's level the sign-off bench, the unit benches, the
full-rate runs, the runs above the limit and ``make head-latency`` pass
(run record "Release 3.0: 32 carriers on an outline of its own").

Gap timeout limit. We derive it again as in section Gap timer, with
WINDOW = 16. The lead is WINDOW - 1 = 15 in the window plus up to 32 units
in each of the two ingress buffers under egress backpressure ("gse_dedup design
review", section Release 2.2 review, P1), 79 in all. The rx clocks run at
most at 100 MHz +100 ppm (9.999 ns), so with 32 counters of margin the
timeout must stay under (32768 - 79 - 32) / (16 T / 9.999) ticks:

============  ==================  =============  ============================
core period   counters a cycle    bound (ticks)  largest safe timeout (ticks)
============  ==================  =============  ============================
8.51 ns       0.8511              2398.2         2398
7.50 ns       0.7501              2721.1         2721
============  ==================  =============  ============================

The shorter window cuts the lead from 95 to 79 and gains one tick at
8.51 ns (2398 against 2397 at 16 carriers). The RTL holds GAP_TIMEOUT to
2398 (0x95E), the largest value safe at both periods. At 2398 ticks and
8.51 ns a carrier at full rate advances 32,654 counters in one timeout,
35 short of 32768 less the lead. The longest timeout is 0.327 ms at
8.51 ns and 0.288 ms at 7.50 ns.

Because 3.0 has its own base layers, its compare reads all 12 bits and
sits ahead of the register. A write above 2398 stores 2398
(``gap_timeout_q`` in the scoreboard), and a stored 0 still acts as 1. A
timer that starts from the cycle after the write takes the stored value, as
in 2.2, and the register holds the limit from that cycle on, one cycle
earlier than in 2.2. Software may write any value on 3.0, and each value
gives this timeout:

====================  =============  =============  =============
written data[11:0]    3.0            2.2            2.1
====================  =============  =============  =============
0                     1 tick         1 tick         1 tick
1 to 2303             as written     as written     as written
2304 to 2398          as written     2303 ticks     as written
2399 to 4095          2398 ticks     2303 ticks     as written
====================  =============  =============  =============

On 16-carrier parts 2.2 holds the field to 2303, and software on a part
that may carry 2.1's metal layers must write no more than 2303 (section Gap
timer). At 32 carriers ``make full-rate-skip-limit`` writes 2398 and
loses nothing after the skip, and ``make full-rate-skip-held`` writes 2950
and 4095 and loses nothing.

The period of 8.51 ns is the specification's figure for 117.5 MHz, whose
exact period is 8.5106 ns. There the bound is 2398.0 ticks, so 2398 still
holds, with 32 counters of margin. The margin also takes the few frames
still being received when the buffers are full: the backpressure run
(``make full-rate-skip-backpressure``) saw the newest counter 82 ahead of
the missing one when eg_ready rose, against the lead of 79 counted in
units.

Head-of-window latency. The figures below are derived from the RTL, and
``make head-latency`` at the configuration's level measures 8 cycles (7 with
the query on the carrier). With the release idle and
the banks free, and M the cycle of the mark that makes the head PDU
releasable:

=========  ===================================================================
cycle      step
=========  ===================================================================
M          mark made, slot state loaded at the end of the cycle
M+1        carrier releasable on its slot states, its ``ready_vec`` bit loaded
M+2        scheduler pick from ``ready_vec`` and ``held_vec``, ``q_carrier``
           loaded
M+3        query releasable with the registered flag set, PDU opened, open
           claim granted, bank input flops loaded
M+4        macro read
M+5        bank read register loaded
M+6        word on the read bus, aligner output stage loaded
M+7        skid buffer's output flops loaded
M+8        first word on ``eg_`` with eg_sop
=========  ===================================================================

That is 8 core cycles, and 7 when the query is already on the carrier,
which then opens in M+2. The chain is the same at 16 carriers, where
``make head-latency`` measured 8 and 7 cycles (section Release).

The carrier count adds no cycle. The pick over the 32-bit vectors and the
5-bit pointer, and the 32-to-1 selection of the queried carrier's
registered flag, head and slot facts, are logic between the same flops as
at 16 carriers. The bank array, the reader, the aligner and the skid buffer
keep their stages, and a carrier becomes releasable by the same rule, with
a PDU that is whole or fills the window of 16 slots. The bound is 8 core
cycles against the target of 8, with no margin, as at 16 carriers. The wider pick and query are one level of logic
deeper, and a register added to either to meet 7.50 ns would make the
latency 9 cycles, so timing must close on them without a new stage.

The bound holds when the first egress word comes from the first slot alone,
or from a first slot of one word and a next slot of more than 8 bytes.
Shorter first fragments followed by short ones take longer, with the
figures of section Release at either setting (``make head-latency-short``).

Outline. As at 16 carriers (section Floorplan), the outline follows from
the configuration's own synthesized netlist: core area = (standard-cell
area with scan + macro area) / 0.52, as a 3.5:1 strip with the same
margins. The floorplan counts every standard cell of the netlist at its LEF
size, buffers and ties included, and each flop at the size of its scan
twin. In the kit's LEF sg13g2_dfrbpq_1 (12.96 um) and sg13g2_dfrbpq_2
(13.44 um) grow by 3.84 um to sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2, that
is 14.52 um2 a flop at the row height of 3.78 um. sg13g2_dfrbp_1 would grow
by 4.32 um to sg13g2_sdfrbp_1, but the netlist has none. The first
synthesis at 32 carriers, on the RTL of commit 1cb4ff5, has 13,264
sg13g2_dfrbpq_1 and 98 sg13g2_dfrbpq_2. The RTL was frozen with this
netlist, which no later change of the RTL moved (commit 1cd882e froze the
outline):

===========================================  ===============================
figure                                       RTL freeze of 3.0
===========================================  ===============================
all cells                                    95,412
cells without buffers and ties               90,091
flops                                        13,362
standard-cell area without buffers and ties  1,356,803 um2
standard-cell area, every cell (LEF sizes)   1,406,654 um2
scan allowance                               193,952 um2
cells with scan                              1,600,606 um2
macros (8 banks, 2 ingress buffers)          1,502,120 um2
core area at 52%                             5,966,780 um2
core                                         1305.60 um x 4570.02 um
die                                          1315.20 um x 4577.58 um (6,020,433 um2)
===========================================  ===============================

The core is 0.9% larger in area than the frozen 16-carrier one
(1299.84 um by 4551.12 um, 5.92 mm2), in which this netlist would start at
52.4%. The run record "Synthesis at 32 and 16 carriers" counted 107,621
cells for the early RTL at 32 carriers. The floorplan script places the
macros from the outline (the banks from its north edge and centred in its
width, the ingress buffers at its south-west corner), so their positions in
section Floorplan move with it.

Reset and clock net noise
~~~~~~~~~~~~~~~~~~~~~~~~~

A net held at one level for long spans can be pushed off it by a switching
neighbour. The nets where that does harm are the held ones:

* the synchronized core reset, with its spine, taps and the trees below
  them, and the synchronized rx block resets with their trees;
* the inner stages of the three reset synchronizers, and rst_n;
* both rx path resets: rx_a_rst_n and rx_b_rst_n, the nets from their gate
  with scan_mode to the first stages of the path request and abort
  synchronizers, the inner stages and the synchronizers' outputs;
* scan_en, held low in functional mode, with its tree to every scan flop
  and register clock gate, and scan_mode with its tree to the clock mux and
  bypass selects.

Each victim net is found from its source (a synchronizer's bypass mux or
flop, the net that a first stage reads, or a port) through buffers,
inverters and delay cells: 26 sources and 4,254 nets on the layout of
release 2.1. The enables of the register clock gates switch in normal
operation and are not victims here (design review N2).

The glitch that a flop takes without effect comes from transient
simulation of the kit's transistor netlists of sg13g2_sdfrbpq_1 and
sg13g2_sdfrbpq_2 (``make reset-immunity``). A falling glitch on RESET_B
with Q at 1, once with the clock stopped and once with D at 1 and a rising
edge near the glitch's end, and a rising glitch on SCE that ends shortly
before a clock edge, are deepened until Q takes the wrong value, at the
slow (1.08 V, 125 C), typical and fast (1.32 V, -40 C) corners, with the
alignment swept:

==========  ======  ==============================================
pin         width   least depth that upsets Q (fraction of VDD)
==========  ======  ==============================================
RESET_B     0.1 ns  0.66 (fast) to 0.93 (slow)
RESET_B     0.5 ns  0.50 (fast) to 0.59 (slow)
RESET_B     DC      0.477 at every corner, with a clock edge
RESET_B     DC      0.50 to 0.51 with the clock stopped
SCE         1 ns    0.50 (fast) to 0.53 (slow)
SCE         DC      0.49 (typical and fast), 0.50 (slow)
==========  ======  ==============================================

The running clock sets the RESET_B figures: a glitch that ends within
0.025 ns of a rising edge upsets the flop at the least depth. The least
immunity is 0.477 of VDD, and we keep 0.05 of VDD below it for supply
noise at the receiving flop, which the estimate leaves out. The limit is
0.42 of VDD on every victim net.

The estimate (``make reset-noise``) takes each victim net's coupling to
every other net from the extracted parasitics, at the slow and the fast
corner. The victim's driver holds the net through its resistance R (the
slope of its delay against load, over ln 2, plus the wire to the worst
pin), and the net's total capacitance Ctot includes its pins. An
aggressor that switches with a ramp tr couples

  V / VDD = (Cc / Ctot) (tau / tr) (1 - exp(-tr / tau)),  tau = R Ctot

and the glitch is the sum over all aggressors at once, each with the
fastest ramp that its driver gives at its load. Besides the two corners,
the check takes the slow driver and capacitance with the fast ramps, the
weakest victim against the strongest aggressors. A net that the
parasitics do not hold fails.

Sign-off's extraction and the flow's give the same total capacitance on
this layout but split it differently: on 2.0's reset spine the flow finds
up to ten times the coupling (Cc/Ctot 0.49 against 0.05 on
reset_spine_5_net). We have no measurement to choose between them, so the
check reads both, and both must pass.

On 2.0's layout, with the victim nets of 2.1, the worst estimates are:

========================  ===========================  ==========================
net                       sign-off's extraction        flow's extraction
========================  ===========================  ==========================
reset spine, worst        0.085 (reset_spine_7_net)    0.358 (reset_spine_5_net)
scan_en tree, worst       0.358 (net3832)              0.502 (net3832)
rx_a_rst_n                0.337                        0.414
request to abort_b_sync   0.161                        0.414
scan_mode tree            0.161                        0.385
========================  ===========================  ==========================

So the spine does not come near the 0.71 to 0.73 of the supply that the
placement stage estimated before routing, but two nets of the scan_en tree
(net3832, an sg13g2_buf_1 driving 190 fF beside switching data, and
net25361 at 0.438) are over the limit on the flow's extraction.

The rule: every victim net is routed at twice the spacing on Metal2 to
Metal5 (non-default rule ``held_spacing``), which the route script sets
before global routing and again on the nets that each repair round adds.
The chip must route its own wires to rst_n, rx_a_rst_n, rx_b_rst_n,
scan_en and scan_mode under the same rule.
``make reset-noise`` checks on the final DEF that every victim net carries
the rule and that no other net does. The release 2.1 figures are in
"gse_dedup integration notes", section Release 2.1.

Gap timer conditions in detail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Filled means reserved or present. A stale slot belongs to a counter behind
the head: it is neither filled nor missing, the release treats it as not
present, and a test on it returns retry. The timer of carrier c runs while

* c has a PDU open on ``eg_`` and its head slot is not present, or
* c has no PDU open, its head PDU is not releasable, and a filled slot lies
  beyond the first missing slot of the window or the ahead flag is set.

So a releasable PDU is never skipped, even under long backpressure, and an
open PDU is never skipped while its next slot is present.

Unit interfaces
---------------

Modules and their boundaries. All core-side signals are on core_clk. A
"registered" output comes straight from a flop. Same-cycle answers are
combinational from the answering unit's flops.

======================  ==================================================
module                  contents
======================  ==================================================
gse_dedup               top: clock muxes, reset synchronizers, units
gd_clock_mux            scan_mode selects scan_clk (kit mux cell)
gd_clock_gate           sg13g2_slgcp_1 wrapper (GATE, SCE = scan_en)
gd_sync2                two-flop synchronizer
gd_reset_sync           asynchronous assert, synchronous release, bypassed
                        by rst_n in scan mode
gd_sram_2p              RM_IHPSG13_2P_512x32_c2_bm_bist wrapper
gd_sram_1p              RM_IHPSG13_1P_512x64_c2_bm_bist wrapper
gd_ingress              rx-side parser and unit writer
gd_unit_fifo            descriptor store, Gray unit pointers, synchronizers
gd_mover                core-side mover (one per path)
gd_scoreboard           slot states, heads, timers, configuration
gd_bank_array           eight banks, arbitration, read registers, buses
gd_release              scheduler, slot reader, aligner, CRC, skid buffer
gd_crc32                64-bit parallel CRC-32 step (1 to 8 bytes)
======================  ==================================================

Descriptor (31 bits): ``{config, carrier[4:0], counter[15:0], s, e,
length[6:0]}``, where length is the data-field byte count (configuration:
the payload bytes, 4 to 64). The unit index is the FIFO slot index, and
the unit's words are at buffer address ``{unit[4:0], word[3:0]}``, data
field byte 0 in bits 31:24 of word 0.

gd_unit_fifo (one per path)

* rx side: ``push``, ``push_data[30:0]`` (the descriptor of the unit at the
  write pointer), ``full``, ``wr_unit[4:0]`` (the unit to fill next).
* core side: ``empty``, ``pop`` (frees the unit at the read pointer),
  ``queued[5:0]`` (units between the synchronized write pointer and the
  read pointer), and the look pointer: ``look_empty``,
  ``look_data[30:0]``, ``look_unit[4:0]`` (the descriptor at the look
  pointer), ``look_next`` (step it) and ``look_rewind`` (set it to the read
  pointer, held by the mover while it stops).
* The write pointer and the descriptor flops are reset by the block reset
  only, never by the path reset.

gd_mover to gd_scoreboard (per path, same-cycle answer)

* test: ``tst_valid``, ``tst_carrier``, ``tst_counter[15:0]`` → ``tst_result``
  (accept, duplicate, late, ahead, disabled, retry). The slot state changes
  at the end of that cycle.
* mark: ``mrk_valid``, ``mrk_carrier``, ``mrk_slot``, ``mrk_length[6:0]``,
  ``mrk_s``, ``mrk_e``, ``mrk_drop``. Without drop: reserved → present,
  stale → empty. With drop (path abort): reserved or stale → empty.
* mover A only: ``cfg_valid``, ``cfg_addr[7:0]``, ``cfg_data[23:0]``.

gd_mover to gd_bank_array (per path, same-cycle grant)

* ``wr_valid``, ``wr_bank[2:0]``, ``wr_row[8:0]``, ``wr_data[63:0]`` →
  ``wr_grant``. ``urgent`` (registered) is high while 24 or more units of
  the path are queued.
* The mover marks the slot present in the cycle after the grant of its last
  write.

gd_release to gd_bank_array (same-cycle grant, fixed latency)

* two claims, one a bus: ``rd_valid_even``, ``rd_bank_even``,
  ``rd_row_even`` and the same for odd → ``rd_grant_even``, ``rd_grant_odd``.
  A claim comes from the release's flops and is granted unless an urgent
  write takes its bank. A granted claim is read even when the release does
  not use it.
* read data: ``rdata_even[63:0]``, ``rvalid_even`` (and odd), three cycles
  after the granted claim: claim in cycle t, bank input flops at the
  end of t, macro edge at the end of t+1, read register at the end of t+2,
  gated OR bus during t+3. ``rvalid`` also marks the words of unused claims,
  so the release takes a word by its own read tags only.

gd_release to gd_scoreboard

* ``ready_vec`` (releasable carriers, registered) and ``held_vec``
  (carriers with a held fragment, registered), ``CARRIERS`` bits each.
  The bit of the queried carrier in ``ready_vec`` also gates the release's
  open claim.
* query, same cycle: ``q_carrier``, ``q_after_head`` → ``q_releasable``,
  ``q_head[15:0]``, and for the head slot and the one after it ``state``,
  ``length``, ``s``, ``e``. With ``q_after_head`` high (the queried head is
  being advanced in this cycle), ``q_releasable`` tells whether the slot
  after the head is present with S and E.
* ``adv_valid``, ``adv_carrier``: free the present head slot and step the
  head. Given in the cycle the slot's last read is granted, or in the cycle
  after for a slot read whole in its opening cycle. The carrier may then be
  the one open in the cycle before, not the one open now.
* ``open_valid``, ``open_carrier`` (level): the release has a PDU of that
  carrier open on ``eg_``. The scoreboard accepts an open only for a carrier
  that is releasable in that cycle; the release checks ``q_releasable``.
* ``abort_valid``, ``abort_carrier`` (pulse from the scoreboard): the open
  carrier's timer fired; the release ends the PDU with eg_error after the
  data already read. The scoreboard skips the gap in the same cycle.
