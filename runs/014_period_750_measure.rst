Release 1.2 at 7.50 ns
======================

The faster grade runs core_clk at 7.50 ns (133.3 MHz) against 8.51 ns for
release 1.2, with every other target unchanged. Before any change we laid
out 1.2's RTL (commit 2c552dc) with the committed flow and only the
functional SDC's period and its one-period bounds set to 7.50 ns, on 8
threads, from synthesis to the routed database. The setup uncertainty stays
0.256 ns, and scan flops, clock gates and the 5% derates are all in.

``scripts/path_classes.tcl`` writes the worst setup path to every end at
or below a slack limit, at placement (ideal clocks), at global route after
the tree, or on the routed database with its extracted maximum-RC
parasitics. ``scripts/path_classes.py`` groups the ends by the units at
both ends and by class (register, gate enable, macro read, reset
recovery).

Figures by stage
----------------

Slow corner, functional mode. The flow's own repair runs at each stage.

=============================  ===========  ==========  ==============
stage                          setup WNS    ends < 0    hold WNS
=============================  ===========  ==========  ==============
placement (ideal clocks)       -0.187 ns    119         -
clock tree                     -0.306 ns    -           +0.196 ns
global route, before repair    -0.543 ns    370         +0.058 ns
global route, after repair     -0.138 ns    -           +0.163 ns
routed, extracted              -0.379 ns    -           +0.188 ns
routed, after the ECO round    -0.254 ns    142         +0.096 ns (fast)
=============================  ===========  ==========  ==============

At 8.51 ns the same flow gave +0.247, +0.314 and +0.016 ns at placement,
tree and global route, and 1.2 signed off at +0.069 ns. The period lost
1.01 ns and repair won back about 0.75 ns of it. Synthesis at 7.50 ns
gives 88,604 cells (83,500 without buffers and ties) against 88,819 at
8.51 ns. Hold cells are 2.19% of the cell area, and ``make clock-tree``
gives core_clk 1.941 / 2.390 / 2.523 ns with 0.583 ns of skew, 17 ps under
the limit, because the tree builder now spends skew on the tighter paths.

Failing ends by class
---------------------

Routed database after the ECO round, 142 failing ends in all. Levels
count cells after the launching register. Launch is the arrival at the
launching register's output and capture the clock arrival at the
capturing register, with the late and early derates.

============================  ====  =======  ======  ======  =======  ===========================================
class                         ends  worst    levels  launch  capture  worst path
============================  ====  =======  ======  ======  =======  ===========================================
query to bank grant           8     -0.254   60      2.74    2.10     scoreboard head_q to mover_b.wr_bank
test-and-set                  28    -0.188   34      2.70    2.10     mover_b.descriptor_carrier to itself
first missing slot            3     -0.183   20      2.96    2.12     slot state to missing_moved_q
mark to slot state            3     -0.172   11      2.93    2.19     mover_b.mrk_slot to a state slice register
gap skip plan                 6     -0.181   24      2.74    2.15     head_q to skip_gap_q
gap timer condition           4     -0.171   25      2.70    2.13     head_q to running_q
gap skip                      10    -0.153   32      2.74    2.20     head_q to slot states and head
ingress buffer read           64    -0.149   0       -       2.11     buffer_b.macro to mover_b.buffer_word
query to bank input flops     12    -0.086   44      2.74    2.15     head_q to bank address and write data
reset release                 1     -0.061   43      2.67    2.19     core_reset_sync to bank_slice[2].access
release open                  3     -0.036   38      2.71    2.10     q_carrier to u_reader.open_pdu
============================  ====  =======  ======  ======  =======  ===========================================

Where each lies:

* Query to bank grant and to the bank input flops. The release opens a PDU
  in the cycle its query finds the carrier releasable and requests the
  first word in that cycle; the bank array decides its grants from that
  request, and a mover's grant steers its write queue and the bank's
  input flops. The path runs from the scoreboard's head and slot states
  through the releasable flags (rotation of the window by the head and
  the run of present slots), the release's open, the arbitration in the
  bank channels 1 to 2 mm to the north and back to the movers. It is on
  the head-of-window path (cycle 3 below).
* Test-and-set. The mover's descriptor register feeds the scoreboard test
  (carrier and slot selection among 512 slot states and 16 heads), whose
  result steers the reload of the same register. One core cycle by the
  requirements. The carrier and slot decodes take about a third of it,
  mostly as buffer trees to the 16 carriers and 32 slots.
* First missing slot, gap skip plan and gap timer condition. Paths inside
  a carrier from its slot states and head through the window rotation to
  the first empty slot, the gap mask and the timer's running condition.
  The running condition also takes the release's open of the same cycle,
  which comes from the query. None is on the head-of-window path.
* Gap skip. In the cycle of a skip, the skipped carrier's head and ahead
  counter are selected by the registered carrier index and give the new
  head and the slots to free, which go to every carrier's slot states.
* Mark to slot state. The mover's mark register is decoded to a carrier
  and a slot in the scoreboard and fans out to 16 carriers and 32 slots
  before the slot state's next-state logic and its slice's gate enable.
* Gate enables. The payload and state gates' clock pins arrive 0.6 to 0.9
  ns before the registers that feed their enables (gate and one buffer
  level of the tree below it), so a gate enable has that much less of
  the period. The worst enable has +0.049 ns.
* Ingress buffer read. The two-port macros' read data goes straight into
  mover registers, but their read clocks hang on leaf nets of the tree
  and arrive with the registers' own clock.
* Reset release. The synchronized core reset reaches the bank channels
  over a chain of small buffers from repair (43 cells, 6.5 ns). A wire
  cause, not logic.
* Crossings keep their one-period bounds (7.50 ns) with more than 3 ns to
  spare. No scan-shift path fails (shift setup +21 ns, hold +0.031 ns).

Every class launches from late registers (2.7 to 3.0 ns: the gated
registers and the south zone's latest free registers) and captures at
early ones (2.1 ns), which costs 0.6 to 0.8 ns of each path, 0.2 ns of it
the derates on the separate parts of the tree.

Macro read paths
----------------

The banks' clock-to-output is 6.48 ns (1P) and the ingress buffers' 6.62
ns (2P) at the slow corner, about 6.8 and 6.95 ns with the 5% late derate.
With the register's setup (about 0.1 ns) and the 0.256 ns uncertainty a
read with the macro clocked with its register leaves 7.50 - 6.95 - 0.36 =
0.19 ns for the 2P and 0.34 ns for the 1P, before skew. The banks' clocks
already arrive about 0.3 ns ahead of their read registers (+0.114 ns
measured). The ingress buffers' read clocks do not, and fail by up to
0.149 ns. An advance of 0.3 ns gives them about the banks' margin. Their
inputs come from registers clocked after them, so input hold at the fast
corner gains what setup loses, and their input setup has over 4 ns to
spare.

Head-of-window path
-------------------

Cycle 0 is the cycle of the mark that makes the head PDU releasable; the
first word is on ``eg_`` in cycle 8, which ``make head-latency`` measures.
The timing column is the worst end of each stage on the routed database
(every end above +0.3 ns was left out of the table).

=====  =================================================  ==================================
cycle  stage                                              timing at 7.50 ns (route)
=====  =================================================  ==================================
0      mark register to slot state (present)              mark to slot state, -0.172 ns
1      releasable flags to ready_q                        > +0.3 ns
2      round-robin pick to q_carrier                      +0.016 ns
3      query, open, first read request, bank grant,       query to bank grant, -0.254 ns
       bank input flops
4      bank clock gate, macro edge at the end             > +0.3 ns
5      macro access into the read register                bank read, +0.114 ns
6      gated read bus, aligner into its output stage      > +0.3 ns
7      skid buffer into the egress registers              +0.206 ns
8      first word on ``eg_``                              -
=====  =================================================  ==================================

The path holds no spare cycle, so no stage can be added to it unless one
is taken out elsewhere.

Plan for release 2.0
--------------------

Each class is fixed at its cause. No stage is added on the head-of-window
path, the test-and-set stays in one cycle, and every RTL change either
keeps the cycle behaviour exactly or changes only an arbitration outcome,
as stated.

RTL:

* R1, bank claims from flops. The release names to the bank array, from
  flops, the bank that each bus may read in the cycle: in the opening
  cycle the head bank of the queried carrier when that carrier's
  registered releasable flag is set (or the slot after the head in the
  bypass case), during a PDU the bank of its next word and of its pair
  word. The arbitration decides every grant and the banks' input flops
  from these claims and the movers' requests only. The release opens a
  PDU only on a granted claim, and its reads stay within its claims. A
  claim that the release does not use reads its bank for nothing (the
  read bus carries no tag then) and holds a mover off that bank for the
  cycle. A carrier made releasable while the query is already on it now
  opens one cycle later than in 1.2 (cycle 2 instead of 1, still within
  8). Data and order are unchanged.
* R2, test decodes in the descriptor register. The mover loads a one-hot
  carrier (16 bits) and slot (32 bits) beside the descriptor, with the
  same load, and the scoreboard's test selects by them. The test stays
  in one cycle.
* R3, mark decodes in the mark register. The mover's mark register holds
  the carrier and slot one-hot as well, so a mark reaches a slot state
  and its slice's gate enable through one AND.
* R4, first missing slot compared from registers. The registered first
  missing slot is compared with its value of the cycle before, in place
  of comparing the live value with the register. The timer restarts in
  the same cycle as in 1.2.
* R5, gap timer condition without the same-cycle open. The running
  condition takes the open PDU from the release's flops. In the cycle a
  PDU is opened, its head is releasable, so both forms give the same
  value (shown case by case in the design review).
* R6, skipped carrier's head and ahead counter registered at the plan.
  The cycle that chooses a skip also registers the chosen carrier's head,
  ahead counter and ahead flag. A skip is made only if nothing touched
  the carrier in the plan cycle, and an ahead record needs an ahead test
  in the cycle before, which stops the plan, so these equal the live
  values in the skip cycle.
* G17, path reset through the rx clock. Each frame parser is reset
  synchronously by its path reset after a two-flop synchronizer on its rx
  clock, and asynchronously by the block reset only, as the unit FIFO's
  write side is.

Layout:

* The clock level below the register gates is designed in the tree stage
  (at most 8 loads a gate, one buffer sized for the clock-pin slew at the
  centre of each group of registers, or the gate alone where it can drive
  its registers), so that the gated registers and their gate clock pins
  stand closer to the free registers.
* The ingress buffers' read clocks are taken ahead of their read
  registers by about 0.3 ns, as the banks' are.
* The synchronized core reset gets a designed distribution to the bank
  channels, beside the clock trunk, in place of the repair chain.

Other consequences of the period:

* Gap timer. A tick of 16 core cycles is now 120 ns. A carrier with
  distinct fragments on both paths at full rate advances 7.50 / 9.999 =
  0.75 counters a core cycle, so the ahead counter stays ahead of the
  traffic for (32768 - 32 - 32) / 0.75 / 16 = 2725 ticks (0.33 ms, the
  same time as 2404 ticks at 8.51 ns), keeping the 32 counters of margin
  of record 011. The limit runs use 2725 and 2950 ticks.
* Throughput. The smallest frame arrives every 2 rx cycles, 2.67 core
  cycles at 7.50 ns against 2.35, so the movers, banks and release have
  more cycles per frame than in 1.2.
* Crossings. The pointer and descriptor bounds stay one core period
  (7.50 ns). The descriptor entries' gated clock arrives about 0.5 ns
  after the pointer register, small against the two core cycles (15 ns)
  between the pointer's first synchronizer stage and the first read of
  the entry.
* Scan shift stays at 25 MHz and is not changed.
