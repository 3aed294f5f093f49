Synthesis after the full-rate mover and release
===============================================

The mover was changed to test a descriptor in every cycle and the release to
open a PDU in every cycle. Each step of that change was synthesized at 16
carriers with 2 threads (``make synth SYNTH_THREADS=2``) to see what it did
to the test-and-set and the release's query paths. The layout was not rerun,
so these are synthesis figures only.

==================  ==========  ===========  =========  ============  ================================
commit              cells       area (um2)   estimate   fan-out WNS   worst path of the estimate
==================  ==========  ===========  =========  ============  ================================
60818c2 (frozen)    93,806      1,331,899    +0.090     -1.33         head_q to a slot state
2fa19e7             97,125      1,356,113    +0.013     -1.57         head_q to a slot state
cb3b138             93,899      1,333,944    +0.086     -             head_q to a slot state
89851c4             97,679      1,362,721    +0.052     -1.52         head_q to running_q
7d1d9cc             97,565      -            +0.035     -             head_q to head_q
8f6ff1c             94,891      1,340,390    +0.242     -1.24         head_q to skip_gap_q
==================  ==========  ===========  =========  ============  ================================

Cells and area leave out buffers and ties; "estimate" is the synthesis
layout estimate at the slow corner, "fan-out WNS" the slack with fan-out
wires before repair. The cell count moves by about 3,000 between runs of
similar RTL, so only the slacks decided anything.

From 2fa19e7 to 7d1d9cc the worst estimated paths ran from a carrier's head
through the query (``q_releasable``), the open request, the bank
arbitration and the read grant into the advance, and from there into the
scoreboard's tests and head updates. The open request and the reads of an
open PDU exclude each other, but both reached the same grant. At 8f6ff1c the
bank array also answers, for each bus, whether a read at its bank would be
granted (no urgent write there), and the reads of an open PDU use that
answer. The query then no longer reaches the advance, and the estimate rose
to +0.242 ns.

Paths that end at the new mover and queue flops were timed on the
synthesized netlists in the static timer with slow Liberty and no wire
model, which ranks them against the scoreboard's slot states only:

=====================================  ================  =============
endpoint                               7d1d9cc (ns)      8f6ff1c (ns)
=====================================  ================  =============
scoreboard slot states                 2.20              2.81
mover descriptor flops                 2.34              2.81
unit queue look pointer                2.41              2.91
mover free counters                    4.00              3.89
=====================================  ================  =============

The free counters took the test result directly before 7d1d9cc (2.18 ns at
89851c4); a drop now reaches them a cycle later from a flop.
