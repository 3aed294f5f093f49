ECO of the gap skip on the routed 1.0 database
==============================================

Release 1.1 changes the gap skip of a carrier with an ahead counter
(record 009, the specification's section Gap timer). The RTL change is
small: the skip target mux of the scoreboard and the ahead flag of each
carrier slice. This record covers the ECO that puts it into the routed
database of 1.0 and the runs that decided its form.

Cones or a patch
----------------

The patched RTL was synthesized as 1.0 was (94,815 cells without buffers
and ties against 94,891, the same 12,393 flops). Synthesis restructures the
whole netlist for so small a change. ``scripts/eco_cones.py`` matches the
gates of the new netlist to those of 1.0 by structure (same function, inputs
from matched nets, starting from registers, ports and constants, buffers
looked through)::

  gates: old 82482, new 82406, new without a structural match 72325
  cones of 1296 registers: 28487 gates, 5680 with a structural match

The changed registers are the 256 head bits, the 1,024 slot-state bits and
the 16 ahead flags. Copying their fan-in cones would have added about
22,800 gates to a south zone at 54% density, and most of those cones (the
tests, the marks, the release's advance) do not change at all. So the ECO
takes the difference of the next-state functions at the registers instead,
the smallest change that keeps every start cell in place:

* a patch module, ``eco/eco1/gd_skip_patch.sv``, written from the RTL
  change and synthesized alone against its own budgets (932 cells). It
  reads registers of the scoreboard and the data nets of 1.0 at the head
  and ahead-flag registers, and drives those data pins. When a carrier is
  skipped and the chosen carrier has an ahead counter, the head takes the
  ahead counter + 1 from the patch, and every skip clears the ahead flag.
* 67 gates on the slot masks of the skip (passed and freed slots, 32 each).
  Each mask is forced on when the chosen carrier has an ahead counter, so
  1.0's slot logic passes every slot. The nets that carry the masks in
  1.0's final netlist are found by ``scripts/eco_points.py``, which
  simulates the netlist from 2,048 random register states and compares each
  net with the masks as ``eco/eco1/points.py`` computes them from the
  registers. It found all 64 masks, three of them computed twice, so 67
  roots, the same with other seeds and 4,096 states.

The routed netlist is then proven equal to the synthesis of the patched RTL
register by register (the equivalence checker, strict mode, about 2 seconds), and unit by
unit against the patched RTL (``make eco1-equiv-chain``).

Runs
----

Each run is ``flow/eco.tcl`` on a copy of 1.0's final database: fill
removed, patch cells placed at the mean place of the cells their nets reach
and legalized with every start cell locked, the changed nets routed, and
repair rounds on the extracted design.

=====  ===========================================  ===============  ==========================================
run    change                                       flow setup (ns)  result
=====  ===========================================  ===============  ==========================================
1      patch synthesized without a clock            -11.948          ripple incrementer and mux tree of weak
                                                                     cells over long nets
2      slot states patched at their data pins too   -                detailed route left 40,430 violations,
       (4,836 patch cells)                                           extraction refused the layout
3      slot masks hidden by a gap mask on           -2.985           the mask's mux of 16 ahead flags in front
       ``skip_gap_q``                                                of 1.0's gap logic
4      point gates on the slot masks (999 cells),   -0.678           one repair round with ``-few_cells``
       one repair round
5      repair rounds repeated, up to three          +0.106           2,056 start cells resized, 255 moved
6      start cells held (dont_touch) in repair      +0.106           1,989 cells added, none resized, moved or
                                                                     removed; 0 router violations
=====  ===========================================  ===============  ==========================================

Run 1 synthesized the patch with no timing, so it was built for area; the
path from ``skip_index_q`` through the 16-way mux of the ahead counters and
a ripple incrementer to a head register took 19.7 ns. With budgets against
one core period (``eco/eco1/gd_skip_patch.sdc``), the same logic fits in
about 4 ns. Run 2 patched the slot states at their data pins with the marks
of both movers, so that no 1.0 gate was touched inside the scoreboard; its
wires crowded the scoreboard and the router did not converge. Run 3 hid the
gap from 1.0's logic when the chosen carrier had an ahead counter, which
makes 1.0's slot logic pass every slot, but put four levels in front of the
gap path, which had about 0.3 ns. Run 4 put the change where 1.0 already
computes the masks. In run 5 ``repair_design`` also resized start cells
near their limits all over the block; run 6 holds them, so repairs buffer
and size only the patch's cells and nets, and every start cell keeps its
master and place.

Worst setup paths
-----------------

The flow's timing of the routed design, slow corner with maximum RC
(``scripts/path_report.tcl``):

================================  ================================  ================================
end                               1.0                               1.1 (run 6)
================================  ================================  ================================
running_q (gap timer)             +0.184, head_q to running_q       +0.257, head_q to running_q
state_q (slot states)             +0.250, skip_gap_q to state_q     +0.118, skip_gap_q to state_q
head_q                            +0.302, head_q to head_q          +0.186, mover descriptor to head_q
ahead_valid_q                     +0.317, skip_index_q              +0.114, skip_index_q
skip_missing_q                    +0.536, open_carrier_q            +0.122, open_carrier_q
bank write data                   +0.214, head_q                    +0.162, head_q
================================  ================================  ================================

The worst path of 1.0, from a carrier's head through the first-missing-slot
search to its gap timer, lies outside the patch and did not lengthen, so it
needs no registered running condition. The ECO's worst paths end at the
slot states (the point gates on the masks), at the ahead flags and heads
(the patch's last gate) and at ``skip_missing_q``, whose start register
``open_carrier_q`` now also feeds the patch. Sign-off's slack check of run
6 read +0.118 ns setup (head_q to state_q) and +0.098 ns hold.

Frozen figures
--------------

Sign-off's frozen check against 1.0's final DEF keeps ports, pins, pin
order, outline, placement and the clock tree, with no exception::

  cells_added 1989, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5073

The added cells are the 999 patch cells and 990 repair buffers, 75 of them
for hold. The router moved wires of nets next to the changed ones, so 5,073
nets were rerouted; no start cell and no clock net changed. The fill is
removed at the start and placed again, which the check does not count.

Recorded run
------------

A clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh checkout of
a59cc0c with an empty build folder built and signed off both levels, one
after the other, in 1 hour 44 minutes on 8 threads. It rebuilt the final
DEF of 1.0 byte for byte (sha256 dc532bfc6a4e...) and that of the ECO
byte for byte as in run 6 (173b0edc7229...). Both whole runs passed::

  SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gse_dedup_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of both levels passed, among them at the ECO's level::

  FIGURE gap_skip_lost_after_skip 0
  FIGURE gap_skip_spread_lost_after_skip 0
  ok    hold buffers 2477 cells, 28076 um2 of 1820986 um2 standard cells, 1.54 % (limit 10.0 %)
  IR PASS  both rails within 2.0% with hub straps at a 100.0 um pitch
  views-compare: pins, outline and budgets as frozen

The three mutants that survive the bench are those of 1.0 (ingress flush,
two open guards of the scoreboard). Sign-off's figures of the ECO: setup
+0.118 ns, hold +0.098 ns, power 94.9 mW, IR 0.077% (VDD), 101,357 cells
(94,815 without buffers and ties), bench_skip_recovery_lost 0.

The release run of the ECO's configuration, at commit 34bf7ce (which adds
the recorded rows to ``runs/signoff.csv``) on the build of the recorded
run, ended::

  SIGNOFF PASS gse_dedup_eco1: 31 passed; not applicable: rebuilt, levels, faults
