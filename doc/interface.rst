gse_dedup interface
===================

This is what is seen at the ports and in the configuration registers of
gse_dedup. Behaviour behind the ports is in "gse_dedup specification".

Ports
-----

============================  ====  =====  =====  ============================================
port                          dir   width  edge   meaning
============================  ====  =====  =====  ============================================
rx_a_clk, rx_b_clk            in    1      west   path clock, 100 MHz +-100 ppm
rx_a_rst_n, rx_b_rst_n        in    1      west   path reset, asserted low, asynchronous
rx_a_data, rx_b_data          in    32     west   stream word, first byte in bits 31:24
rx_a_valid, rx_b_valid        in    1      west   word valid (no backpressure)
rx_a_sop, rx_b_sop            in    1      west   first word of a frame (the tag)
rx_a_eop, rx_b_eop            in    1      west   last word of a frame
rx_a_empty, rx_b_empty        in    2      west   unused bytes of the eop word, low end
eg_data                       out   64     east   egress word, first byte in bits 63:56
eg_valid                      out   1      east   word valid
eg_ready                      in    1      east   word taken when valid and ready are high
eg_sop                        out   1      east   first word of a PDU
eg_eop                        out   1      east   last word of a PDU
eg_empty                      out   3      east   unused bytes of the eop word, low end
eg_error                      out   1      east   on the eop word: CRC fail or PDU ended early
core_clk                      in    1      south  core clock, 133.3 MHz (7.50 ns)
rst_n                         in    1      south  block reset, asserted low, asynchronous
scan_clk                      in    1      south  scan shift clock, 25 MHz
scan_mode                     in    1      south  test mode: every flop on scan_clk
scan_en                       in    1      south  shift enable
scan_in                       in    16     south  chain inputs
scan_out                      out   16     south  chain outputs
============================  ====  =====  =====  ============================================

Words with valid low may come anywhere, also between the words of one
frame. sop, eop, empty and data are ignored on them. In functional use
scan_mode and scan_en are 0 and scan_clk may be still.
The ports are those of release 1.2, which ran core_clk at 117.5 MHz.

Timing at the ports
-------------------

====================  ==================================================
port group            budget
====================  ==================================================
rx_a_*, rx_b_*        valid 4.5 ns after the rising edge of its rx clock
                      at the pin, held 0.6 ns
eg_* outputs          valid 4.3 ns before the next core_clk edge, held
                      0.3 ns, from flops near the east edge
eg_ready              arrives 4.7 ns after core_clk; it drives only the
                      two-entry skid buffer
====================  ==================================================

Egress handshake
----------------

A word is transferred in each cycle with eg_valid and eg_ready both high.
While eg_valid is high and eg_ready is low, eg_data and the flags hold.
eg_valid does not depend combinationally on eg_ready. A PDU is a run of
words from one with eg_sop to one with eg_eop (both set on a PDU of one
word). eg_empty and eg_error are 0 on every word but the eop word. Words of
two PDUs never interleave.

While eg_ready is low the block reads on until 11 slot words wait inside
it (2 in the skid buffer, 1 in the aligner's output stage and 8 in its
queue). With PDUs of one word a carrier's head then stands up to 12 slots
past the PDU held on ``eg_``, and that many of its slots are free for later
fragments.

A PDU is sent only when whole, unless it has more fragments than the
window ("gse_dedup specification", section Release). With the release idle
and the banks free, a one-slot PDU of L data-field bytes is on ``eg_``
within 22 + ceil(L/4) core cycles of its rx eop word (21 to 37 cycles
measured for L = 1 to 61). Counted from the mark that makes a PDU
releasable, which is not seen at the ports, its first word comes within 8
cycles when that word lies in its first slot, or in a first slot of one
word and a next slot of more than 8 bytes.

Configuration registers
-----------------------

Written by configuration frames on path A (tag bit 26 set), one word a
register: ``{address[7:0], data[23:0]}``. They cannot be read.

=======  ============  =========  =============================================
address  name          reset      fields
=======  ============  =========  =============================================
0x01     GAP_TIMEOUT   0x100      data[11:0]: timeout in ticks of 16 core cycles
                                  (0 acts as 1), held to a limit (see below)
0x02     ENABLE_LO     0xFFFF     data[15:0]: bit k enables carrier k
0x03     ENABLE_HI     0xFFFF     data[15:0]: bit k enables carrier 16 + k
                                  (no effect at 16 carriers)
0x04     RESYNC        none       data[4:0]: the carrier's head is taken from
                                  its next fragment
=======  ============  =========  =============================================

Other data bits are ignored, and so are writes to other addresses. A
RESYNC that names a carrier at or above the carrier count has no effect.

GAP_TIMEOUT is read by a carrier's gap timer when the timer starts and at
each restart, so a write changes the timeout of every timer that starts or
restarts after it. A write above the limit of the configuration stores the
limit, and 0 acts as 1, so software may write any value. Each limit is at
or under the largest timeout with which a carrier at full rate with distinct
fragments on the two paths loses nothing after a gap skip at 8.51 ns and at
7.50 ns, with the rx clocks at 100 MHz +100 ppm and egress held back until
the ingress buffers are full ("gse_dedup specification", sections Gap timer
and Derivative of 32 carriers):

==================  ====================  ====================
written data[11:0]  16 carriers           32 carriers
==================  ====================  ====================
0                   1 tick                1 tick
1 to 2303           as written            as written
2304 to 2398        2303 ticks            as written
2399 to 4095        2303 ticks            2398 ticks
largest safe value  2397 (8.51 ns),       2398 (8.51 ns),
                    2719 (7.50 ns)        2721 (7.50 ns)
==================  ====================  ====================

Release 2.1 took every value as written, so software on a chip that may
carry its layers must itself write no more than 2303 ("gse_dedup
integration notes").

A write takes effect once the mover has read that word of the frame, which
is after the frame's last rx word has crossed. Writes of one frame take
effect in order, and a frame on path A behind the configuration frame is
judged after its writes, also with no idle word between them. The change
that a write of ENABLE_* or RESYNC makes to the carrier of the PDU open on
``eg_`` is held until that PDU ends. Its other carriers change at once.

Where requests meet
-------------------

====================================================  ===================================================
case                                                  outcome
====================================================  ===================================================
A and B copies of one fragment tested in one cycle    A's copy is kept, B's is dropped
A and B copies in different cycles                    the first tested is kept, the other dropped
a copy tested while its slot is stale                 retried until the stale slot is freed
a test in the cycle a skip, resync, disable or        retried in the next cycle (no outcome changes)
orphan free moves the carrier's head
a test in the cycle the release advances the          retried in the next cycle if the counter is in
carrier's head                                        the head slot; any other is judged at once, with
                                                      the outcome it has against either head
a test of a carrier whose gap timer has run out       retried until the gap skip is made, or until the
                                                      gap fills
a present mark on a slot that a skip, resync or       the slot is freed, the fragment is lost
disable has passed (stale), or passes in the same
cycle
two movers' writes to one bank in one cycle           one waits a cycle; they alternate
release read and mover write on one bank              the read goes first, unless the mover's path has
                                                      24 or more units queued
a gap timeout on a carrier with a PDU open            that PDU ends at once with eg_error, after the
                                                      words already read
a gap skip of a carrier with an ahead counter         every slot is passed: present fragments are
recorded                                              dropped, reserved slots turn stale; the head
                                                      becomes the ahead counter + 1 (release 1.0: the
                                                      first filled slot after the gap)
a gap skip of a carrier with no ahead counter         the fragments before the gap are dropped; the
                                                      head becomes the first filled slot after it
a copy of the ahead counter, or of an earlier         late, dropped
counter, tested after that skip
a gap skip and a release advance of one carrier       never in one cycle: a carrier with a PDU open is
                                                      skipped only while its next slot is not present,
                                                      so the release is not reading it
a releasable PDU on a carrier whose timer has run     never skipped; it is sent, and the timer restarts
out                                                   when the head moves
resync or disable of the carrier open on ``eg_``      held until the PDU ends, then applied; until
                                                      then that carrier's frames behind the write on
                                                      path A are retried, whatever their counters,
                                                      so they are judged after it, and those on path
                                                      B are judged at once. A streamed PDU whose rest
                                                      lies behind the write on path A therefore ends
                                                      with eg_error as soon as it waits on an empty
                                                      slot
a second write of ENABLE_* or RESYNC that meets a     held with the first: the carrier is cleared
change held for the same carrier                      once when the PDU ends, and its enable takes
                                                      the last value written
a path B test in the cycle in which the mover reads   judged with the registers as before the write;
a configuration write                                 from the next cycle with the new values
a streamed PDU waiting on an empty slot while a       the PDU ends at once with eg_error; its later
carrier holds a fragment, or while a change is held   fragments are freed as orphan tails
for its own carrier
configuration frame against traffic on path A         applied in frame order, also for a frame right
                                                      behind it; frames on path B tested after the
                                                      write see the new value
resync, or enable after disable, while copies are     a copy may become the new head behind counters
in flight                                             already sent, which are then sent again; order
                                                      holds from the new head
rst_n in mid-traffic                                  everything is cleared, eg_valid falls at once
rx_a_rst_n (or b) in mid-traffic                      the partial frame on that path is dropped; the
                                                      path's queued and reserved fragments may be lost;
                                                      the other path and ``eg_`` are unaffected
first rx word after a path reset ends                 a sop on the third rx edge after the reset rises
                                                      is accepted; earlier words are ignored
first core cycle after rst_n ends                     eg_valid may rise only after a frame has crossed
====================================================  ===================================================

Which copy is kept, and whether a fragment counts as received on A or on
B, is not visible at ``eg_``: both copies carry the same bytes, so the order
between paths is free. PDUs of different carriers leave in the order the
release picks them (round robin among releasable carriers); the bench must
accept any carrier order and check the order within each carrier.
