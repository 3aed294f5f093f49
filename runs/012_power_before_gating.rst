Power of 1.1 re-implemented, and the gating plan of 1.2
=======================================================

Release 1.2 must bring sign-off's power below 76.0 mW, 20% under the
94.9 mW of 1.1, with the same function, ports and outline. This record
holds the "before" figures and the plan that follows from them.

Before: 1.1 from the committed flow
-----------------------------------

At commit 6dcb8f0 the RTL of 1.1 (the ECO's patches folded into the
sources) was synthesized and laid out with the committed flow, from an
empty build folder on 8 threads (``make final``). The flow's own reports of
the routed layout: setup +0.088 ns at slow (head_q of carrier 4 to a bank
address), hold +0.103 ns at fast, 2,426 hold cells (1.54%), no router
violation. ``signoff run --only size,placement,power`` on that layout:

========================  ===================  =====================
figure                    1.1 re-implemented   1.1 (ECO, record 010)
========================  ===================  =====================
synth_cells               101,357              101,357
cell_area_um2             1,798,577            1,820,990
power_mw                  94.38                94.86
clock_power_mw            25.48                25.96
sequential_power_mw       55.79                55.79
combinational_power_mw    4.78                 4.79
macro_power_mw            8.32                 8.32
leakage_power_mw          0.027                0.027
========================  ===================  =====================

All figures are at the typical corner on the workload run up to
power_end_ns (62,307 ns). The two layouts differ only in the ECO's patch
and routing, so their power is within 0.5 mW.

``scripts/power_groups.py`` splits power/instances.tsv by unit and class.
Synthesis flattens the logic, so the clock tree (25.45 mW) and the
combinational cells (4.78 mW) carry no unit. The registers, 55.79 mW in
all, take 4.5 uW a bit at almost any activity, since nearly all of it is
the internal power of the clock pin. The bank read registers, the only
gated ones in 1.1, take 0.50 uW a bit.

Register loads
--------------

``make register-loads`` dumps the registers of the DUT over the same
workload run (7,322 core_clk edges up to power_end_ns), counts for each
group how often an instance takes a new value, and checks that each load
happens under the group's RTL load condition. Groups with more than 1 mW
(power from the "before" layout; loads per 1,000 core cycles per
instance):

=====================  =========================  =====  =========  =======  =====
unit                   group                      bits   instances  loads    mW
=====================  =========================  =====  =========  =======  =====
carrier                slot length                3,584  512        0.09     16.65
unit FIFO              descriptor entries         1,952  64         1.37     7.87
carrier                slot flags                 1,024  512        0.04     5.04
carrier                slot state                 1,024  512        0.26     4.93
mover                  write queue entries        616    8          87.3     2.92
bank array             write data                 512    8          43.6     2.26
release                aligner queue entries      432    6          54.2     1.87
carrier                gap timer                  320    16         11.1     1.55
carrier                ahead counter              272    16         0        1.37
carrier                head                       272    16         2.87     1.30
=====================  =========================  =====  =========  =======  =====

Everything else is under 0.8 mW a group. The release, skid, CRC, ingress
port and parser registers load on a third to all of the cycles.

The plan
--------

The registers and leaf clock nets below the planned gates draw far more
than 19 mW (35.9 mW of registers alone), so the goal stays at 76.0 mW.

=================  =====================  =====  ===============  ========================================
group              instance               gates  flops per gate   enable
=================  =====================  =====  ===============  ========================================
slot payload       a slot                 512    9                a mark of either path hits the slot
slot states        8 slots of a carrier   64     16               a test or mark of a slot of the slice,
                                                                  the head step on it, a clear or a skip
ahead counter      a carrier              16     17               clear, skip, an ahead test of the
                                                                  carrier in the cycle before, advance,
                                                                  orphan free
descriptor entry   a unit FIFO entry      64     31 (path B 30)   a push to the entry
=================  =====================  =====  ===============  ========================================

Payload and descriptors load exactly when their gate opens, so their hold
multiplexers go. The slot states and the ahead counter open on a superset
of their loads and keep 1.1's next-state logic. Expected: about 36 mW of
register power and most of the leaf clock power of those 7,856 flops
saved, less the gates and the tree to them (2 to 3 mW).

Not gated:

* Heads: head_q starts the worst setup path of the layout above, and the
  group draws 1.3 mW.
* Gap timers: timer_q reloads the timeout in every cycle that the timer is
  stopped, so a gate needs a comparator per carrier for 1.55 mW.
* Bank write data: on the worst setup path, and loaded on 4% of cycles.
* Mover write queue and release aligner queue entries: loaded on 5 to 9%
  of cycles for 2.9 and 1.9 mW. Left for a later release.

The plan was reviewed before the RTL was written. The review's findings
and what covers each are in "gse_dedup design review", section Register
clock gating review.
