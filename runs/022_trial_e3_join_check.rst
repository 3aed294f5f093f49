Trial E3 as main's layout, the final DEF's join check, and trials of 3.2
=========================================================================

This record takes the clock tree settings of trial E3 (record 021) to a
clean ``make signoff`` of main's level, traces the spare tie net that
trial C3 of 3.2 left open, adds a check that guards the final DEF, and
tries three more settings at 32 carriers. Releases 2.4 and 3.2 and their
layouts stay those of record 020: E3's layout passed sign-off but left one
held net 0.0001 of VDD over its limit on the flow's extraction, and no
trial of 3.2 met its clock tree.

Settings of main's level (commit ff1d930)
-----------------------------------------

Commit ff1d930 made the layout settings of main's level those of trial E3:
routed allowances in the tap balance (south 0.10, register gates 0.32,
pairs 0.21 to 0.245, bank gates 0.15 to 0.235 ns), the register gates'
tap on the first trunk buffer, an sg13g2_buf_8 beside each rx clock pin
and an rx offset of 0.55 ns, beside the floor of sg13g2_buf_8 for the far
register-gate groups' second buffers that 2.4 had.

Whole sign-off of trial E3's layout (final DEF 904836d7225f..., built at
87391a9 with these settings exported), ``signoff run
signoff/gse_dedup.toml -j 8`` on the working build::

  PASS  slack        42 of 42 items passed, 419 s
  PASS  clocks       16 of 16 items passed, 719 s
  PASS  lvs          11 of 11 items passed, 1511 s
  PASS  drc          3 of 3 items passed, 3874 s
  PASS  record       23 of 23 items passed, 0 s
  figures: ... power_mw=56.279 period_ns=7.5 setup_slack_ns=0.058513 hold_slack_ns=0.1007 ...
  SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults

That run was a trial of the layout before the settings were committed;
the release's figures come from the clean run below.

Cause of the open spare tie net of trial C3
-------------------------------------------

Trial C3 of 3.2 (record 021) failed sign-off's parasitics check on one
net, spare_i40_tielo_1_net: its extraction had the net, but in two
pieces, the driver and five loads in one and the xnor2_1_0 and nor2_1_0
inputs in the other. The metal was whole.

The net was cut out of the final DEF with its components into a DEF of
its own and extracted alone with sign-off's reader and extraction, in
several orders of its 32 routing paths (the same metal each time):

* as written, and with any one of the branches at the point (275040,
  2432220) moved: two pieces;
* without the Metal1-Metal2 via at that point, without the Metal2 wire
  east from it, or without the Metal2 continuation south from it: one
  piece;
* with the Metal1-Metal2 via written ahead of the Metal2-Metal3 via on
  that point: one piece.

At that point two Metal2 wires ended and began, a Metal2 wire went on
straight, two vias were stacked, and a Metal3 wire began. With the upper
via first, the reader left the Metal3 branch apart. The router's own
reader joins the net in every order, so the route stage's extraction
cannot see such a fault.

Writing every stacked via from the lowest layer up in the path ordering
joined this net, but on C3's whole DEF it left two other nets in pieces
(net7431 and spare_i2_tielo_0_net) that the old order had joined, and it
reordered 79,687 nets. No single ordering rule was found that sign-off's
reader follows for every net.

The final DEF's join check (commit af3656b)
-------------------------------------------

``scripts/def_join_check.py`` reads the final DEF back with sign-off's
reader, extracts it, and finds every net whose pins the extracted
resistors do not all join. Each such net is extracted alone in other
orders of its paths (stacked vias from the lowest layer up, from the
highest down, then seeded random orders whose paths each start where an
earlier one reaches), the first order that joins all its pins replaces it,
and the whole DEF is extracted again. A net that no order joins, a failed
or unreadable extraction, or a DEF without nets fails the check. The
Makefile runs it after the path ordering in making 6_final.def.

* On C3's final DEF (c27a310baf70...): 130,755 nets, one apart
  (spare_i40_tielo_1_net), joined by the first order tried; the DEF
  extracted again had every pin of all nets joined.
* ``make def-join-cases`` (tests/cases/def_join, written by its
  make_cases.py from C3's final DEF): a joined net passes unchanged, the
  tie net is reordered and passes, the same net without one Metal3 wire
  fails (no order of 31 paths joins it), and a DEF without nets fails.
  4 of 4 cases behave as expected.
* On trials C4 to C6 below, and on both levels of the clean run: no net
  apart, so the DEF is left as the path ordering wrote it.

The stage stamps
----------------

The clock tree stage's stamp did not hold the level's layout settings,
which that stage reads (commit a143cd2 adds them): a trial that changed
settings alone rebuilt the floorplan to the same database and then left
the clock tree and route stages as they were. Every trial below was
built after that change.

Trials of 3.2 with the rx clock input buffers
---------------------------------------------

C3 had met the views' match and the clock trees, and missed setup by
0.001 ns on buffer_b's read into mover_b.buffer_word[31]. Its read clock
pin hung on clknet_3_1_0, 803 um from its driver, chosen by the driver's
arrival and a cost per um; the pin came 0.126 ns ahead of its registers'
mean at the clock tree stage against 0.3, and 0.027 ns after the capture
register once routed.

Commit 8f8cf16 adds a clock tree setting, READ_PIN_TRIALS (off unless
set), which connects the pin to each of the first candidates in turn and
keeps the one whose own arrival is nearest the target. Each trial is
``make variant-final VARIANT=c32`` on 8 threads from 3.2's placement,
then ``make variant-clock-tree``, with RX_CLOCK_INPUT_BUFFERS=1 and
RX_OFFSET=0.30 as in C3:

=====  ==========================================  =========  =========  ==========  ========
trial  added to C3's settings                      core_clk   scan_clk   rx inser-   flow
                                                   skew (ns)  skew (ns)  tion (ns)   setup
=====  ==========================================  =========  =========  ==========  ========
C4     READ_PIN_TRIALS=6                           0.675      0.675      2.713       +0.112
C5     as C4, FAR_BUFFER_FLOOR=sg13g2_buf_8        0.635      0.635      2.696       -0.023
C6     as C5, SOUTH_GATES_TRUNK=0                  0.732      0.732      2.673       +0.099
=====  ==========================================  =========  =========  ==========  ========

In all three buffer_b's pin moved to clknet_3_9_0, 497 um from its
driver, 0.228 ns ahead of its registers. C4's quick sign-off (parasitics,
slack, electrical) passed, the read included; its clocks check was
stopped once the clock tree had failed. In C4 the earliest core_clk sink
was buffer_a's read clock pin (2.032 ns, chosen as in C3) and the latest
a register behind a far register-gate group whose second buffer is an
sg13g2_buf_1 (2.707 ns), under the register gates' tap, which the balance
had delayed with a delay cell. The floor and the earlier gates' tap,
which brought 2.4's far groups in, did not bring 3.2's within 0.6 ns
without the routed allowances, which have not been measured at 32
carriers. None of these trials is a layout to sign off, and 3.2's
settings stay as released: its views' match stays open.

Clean run of trial E3's settings
--------------------------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of
``a143cd2`` (E3's settings in the Makefile) with an empty build folder and
an empty HOME, on 8 threads, built main's level to the final DEF of trial
E3 byte for byte (904836d7225f...); the join check found no net apart.
Sign-off::

  PASS  parasitics   3 of 3 items passed, 380 s
  PASS  slack        42 of 42 items passed, 391 s
  PASS  clocks       16 of 16 items passed, 707 s
  PASS  lvs          11 of 11 items passed, 1520 s
  PASS  drc          3 of 3 items passed, 3810 s
  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks of that run at main's level:

* ``make clock-tree``: passes. core_clk 0.548 ns (1.958 to 2.506 ns),
  rx_a 0.250 ns (latest 2.679 ns against 2.70), rx_b 0.142 ns, scan_clk
  0.548 ns.
* ``make views-check``: passes, Liberty slow within 0.0076 ns and fast
  within 0.0044 ns.
* ``make views-compare`` against 2.2's views, rebuilt in the same run:
  passes, worst +0.0437 ns (scan_in[14] hold, shift, fast).
* The floorplan check, scan chains (16, every flop), typical hold (+0.159
  ns), hold buffers (2.67%), IR at the crossings (0.123% VDD, 0.125%
  VSS), the unit benches, the gating proof, ``make spare-reach`` (186
  islands, worst reach 144.8 um, 1.958%) and its cases, and ``make
  def-join-cases`` pass.
* ``make reset-noise`` fails on the flow's extraction: scan_en's leaf net
  net45711 (one SCE pin of a unit FIFO entry gate, driven by an
  sg13g2_buf_1, 33 fF of which 53% coupled, 40% of that to the register
  gate clock clknet_gate_638_0) reaches 0.4201 of VDD against 0.42. On
  sign-off's extraction the worst held net is at 0.090.
* ``make head-latency-short`` fails, the listed miss.

The same failure ended a CI trial of the same commit (``bash .ci/run`` on
a fresh clone with an empty HOME): 27 steps of 28 passed and
``reset-noise-flow`` failed. E3's settings therefore left main's level
again (commit 7a6e7c6), where 2.4's are; ``make final
FLOW_ENV='$(TRIAL_E3_ENV)'`` builds E3's layout.

The 32-carrier level of the same run was built to 3.2's final DEF byte
for byte (792f16e8d416...), the join check finding no net apart, and
ended ``SIGNOFF PASS gse_dedup_c32: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Its own checks gave record 020's
results: all passed but ``make views-check`` (Liberty slow 0.0257 ns and
typical 0.0211 ns at the rx data inputs, listed) and ``make
head-latency-short`` (listed); core_clk skew 0.527 ns, 3.0's budgets met
(worst +0.0202 ns), held-net noise 0.030 and 0.380 of VDD, 193 spare
islands (worst reach 144.4 um). The whole run took about 2 h 56 min.

Trial E4: a floor for the held nets' drivers
--------------------------------------------

A route stage setting, HELD_DRIVER_FLOOR (off unless set), raises every
sg13g2_buf_1 that drives a held net to the named cell before global
routing and keeps it there. Trial E4 is E3 with HELD_DRIVER_FLOOR=
sg13g2_buf_2 (3,066 drivers raised), ``make final`` on 8 threads from E3's
clock tree:

* final DEF 5d34c6b5613e..., no net apart; the flow read setup +0.095 ns
  and hold +0.297 ns after its last ECO round;
* ``make clock-tree`` passes: core_clk 0.544 ns, rx_a latest 2.663 ns,
  scan_clk 0.581 ns;
* ``make reset-noise-flow`` fails: net45771, another scan_en leaf (185 fF,
  51% coupled, now driven by an sg13g2_buf_2 at 4,594 ohm), reaches 0.427
  of VDD; three more nets lie between 0.40 and 0.41.

The larger driver lowered the holding resistance by about a fifth only,
and the changed routing moved the worst net elsewhere. The flow's
estimate sits near the limit on many scan_en leaves of these layouts,
while sign-off's extraction puts them under a quarter of it. E4 was not
signed off.

CI trials
---------

``bash .ci/run`` on a fresh clone with an empty HOME:

* ``a143cd2`` (E3's settings): 27 steps of 28 passed;
  ``reset-noise-flow`` failed as above.
* ``7a6e7c6`` (2.4's settings again, with the join check and its cases):
  28 steps of 28 passed in about 35 minutes; the final DEF it built was
  2.4's (7a548188d817...), the join check found no net apart, and the
  held-net noise on the flow's extraction was 0.408 of VDD at worst, as
  in 2.4.
* ``ea83b1c`` (with the route stage's held-driver setting, off, and these
  records): 28 steps of 28 passed in about 35 minutes, final DEF
  7a548188d817... The commits after it change documents only.
