# gse_dedup

gse_dedup is the return-link GSE deduplicator and resequencer of the
smart-gateway hub. Two gateway paths deliver tagged GSE fragments on their
own clocks; the block keeps the first copy of each fragment, drops the
second, fills gaps from either path, rebuilds each PDU in counter order,
checks its CRC-32 and sends it east on a 64-bit valid/ready stream. It is
one flat block in IHP SG13G2 with a 117.5 MHz core clock, two asynchronous
100 MHz path clocks, a 25 MHz scan clock, ten SRAM macros and full scan.

Release 1.2 (core_clk at 8.51 ns) is the signed-off release. Main holds
the work toward release 2.0, the faster grade with core_clk at 7.50 ns
(133.3 MHz) and every other target unchanged, which is not signed off
yet. Its layout at commit `219b418` (8 threads, this repository's flow)
meets setup and hold in the flow's own timing of the routed database:
+0.078 ns setup at slow, +0.128 ns hold at fast, 0 router violations,
hold cells 2.21% of cell area. The whole sign-off has not been run on it.
What main changes for 2.0:

* The release reader claims its bank reads from flops, so the bank
  arbitration, the movers' write grants and the banks' input flops no
  longer wait on the scoreboard's query answer (the worst class at 7.50 ns
  on 1.2's RTL, record 014). The head-of-window latency stays 8 cycles.
* The rx path reset reaches its parser through two flops on its rx clock
  (design review G17, fixed), checked by `make reset-domains` and
  `make path-reset`.
* The clock level below the register gates is designed in the tree stage
  (groups of at most 8 registers, one buffer each) in place of the tree
  builder's buffers, the ingress buffers' read clocks are taken about
  0.3 ns early, and the synchronized core reset has a designed spine.
* The routed ECO round runs again while an end still fails.

The figures below are those of 1.2.

Release 1.2 is release 1.1 with the rarely loaded register groups
clock-gated: the same function, ports, pins and outline, and sign-off's
power at the workload down from 94.4 to 50.7 mW (goal 76.0 mW). It is
signed off: its figures are those of commit `aae9e8b` (record 013), whose
clean `make signoff` passed the whole sign-off and every own check.
The release run of the sign-off command on that build ended `SIGNOFF PASS
gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults`.

![routed layout of gse_dedup 1.2](doc/layout_routed.png)

The picture shows the routed block of 1.2 (signal wires in red, the eight
banks in facing pairs to the north, the ingress buffers at the south-west
corner), drawn by `make picture` from the final DEF of the recorded run.
`doc/layout_gates.png` marks the 656 register clock gates over the
scoreboard in the south zone and beside the ingress, and
`doc/layout_placed.png` shows the cell density of the placement.

## Targets

The figures of 1.2 come from the whole sign-off run recorded in
`runs/signoff.csv` and the own checks of the same `make signoff`, run from
a clean checkout of commit `aae9e8b` with an empty build folder on 8
threads (record 013). Those of 1.1 come from its recorded run at
`a59cc0c` (record 010).

| target | specification | 1.2 | 1.1 | source |
|---|---|---|---|---|
| setup, both modes, all corners | >= 0 ns | +0.069 ns (func, slow) | +0.118 ns | sign-off slack |
| hold, slow and fast, both modes | >= 0 ns | +0.114 ns (fast) | +0.098 ns | sign-off slack |
| hold, typical, both modes | >= 0 ns | +0.196 ns | +0.155 ns | `make hold-typical` |
| hold buffers | < 10% of standard-cell area | 2.52% (4,938 cells) | 1.54% (2,477) | `make hold-buffers` |
| skew per clock tree | < 0.6 ns | core 0.484, rx_a 0.213, rx_b 0.166 ns | core 0.462, rx_a 0.194, rx_b 0.067 ns | `make clock-tree` |
| scan_clk skew over the three trees | < 0.6 ns | 0.484 ns | 0.462 ns | `make clock-tree` |
| insertion delay | core < 3.0 ns, rx < 2.7 ns | core 2.607, rx_a 2.572, rx_b 2.552 ns | core 2.282, rx_a 2.383, rx_b 2.408 ns | `make clock-tree` |
| static IR drop, fed at the hub strap crossings | < 2% per rail | 0.096% (sign-off), 0.094% (own) | 0.077%, 0.065% | sign-off ir, `make ir-crossings` |
| DRC, LVS, antennas, routing | clean | 0 (extra rules on), clean, 0, 0 | the same | sign-off |
| head-of-window latency | <= 8 core cycles | 8 cycles | 8 cycles | `make head-latency` |
| egress rate | >= 1000 words per 1000 cycles | 1000 | 1000 | bench workload |
| lost fragments, workload and smallest frames at full rate | 0 | 0 | 0 | bench workload, `make full-rate` |
| fragments lost after a skip that follows a loss on both paths | 0 | 0 | 0 | bench `skip_recovery` |
| power, typical, workload | <= 76.0 mW (1.2's goal) | 50.69 mW | 94.86 mW | sign-off power |
| cells | about 32,000 (estimate); planned 94,000, at most 188,000 | 88,809 (82,276 without buffers and ties) | 101,357 (94,815) | sign-off size |
| cell area | (none) | 1,860,130 um2 | 1,820,990 um2 | sign-off placement |
| die area | <= 5,969,318 um2 | 5,969,318 um2 (outline as 1.1) | the same | sign-off goals |
| south-zone density (fill aside) | <= 60% | 51.7% placed | 56.4% routed | `make check` |
| pins and hand-off budgets | those of 1.1 | 189 pins as 1.1; 1.1's hand-off SDC met at every port (worst +0.016 ns) | - | `make views-compare` |

Slow is 1.08 V and 125 C with maximum-RC parasitics, fast 1.32 V and
-40 C with minimum RC, typical 1.20 V and 25 C; clock figures are at slow.
The SRAM macros have slow, typical and fast Liberty views of their own
(the fast one at -55 C), so no timing figure rests on a typical-only
model.

The cell estimate of the requirements was about 32,000. The first
synthesis counted about three times that at either carrier setting,
because the 512 slot states with their update logic do not shrink with the
carrier count (record 001), so the planned size was corrected to 94,000
cells. Nothing was cut or padded.

## Power and area of 1.2

Sign-off's power at the typical corner on the workload run, by class. The
"before" column is 1.1's RTL laid out again by the committed flow (record
012), 1.1 its recorded ECO layout:

| class | 1.2 | before (record 012) | 1.1 |
|---|---|---|---|
| clock tree and gates | 17.40 mW | 25.48 mW | 25.96 mW |
| sequential | 20.18 mW | 55.79 mW | 55.79 mW |
| combinational | 4.79 mW | 4.78 mW | 4.79 mW |
| macros | 8.32 mW | 8.32 mW | 8.32 mW |
| leakage (in the above) | 0.031 mW | 0.027 mW | 0.027 mW |
| total | 50.69 mW | 94.38 mW | 94.86 mW |

By unit (registers, and the gates of the unit), from power/instances.tsv
of the recorded runs (`scripts/power_groups.py`):

| unit | 1.2 | before |
|---|---|---|
| scoreboard | 5.33 mW (gates 1.04) | 32.15 mW |
| unit FIFOs | 0.61 mW (gates 0.10) | 8.33 mW |
| release | 4.06 mW | 4.05 mW |
| bank array (registers, gates, banks) | 3.40 mW | 3.40 mW |
| movers | 5.80 mW | 5.76 mW |
| ingress | 2.38 mW | 2.36 mW |
| ingress buffers (SRAM) | 8.04 mW | 8.04 mW |
| clock tree and logic without a unit | 21.00 mW | 30.22 mW |

Gating 7,856 registers behind 656 gates (record 012, the specification's
section Register clock gating) took the scoreboard's registers from 32.1
to 4.3 mW and the unit FIFOs' from 8.3 to 0.5 mW. The registers behind the
gates load on 0.01 to 0.3% of the cycles. The clock tree lost the leaves
of those registers (25.4 to 16.2 mW), and the gates, the 16 bank gates
included, draw 1.2 mW.

Synthesis without the payload and descriptor hold multiplexers gives
88,819 cells (82,276 without buffers and ties) against 101,367 (94,815),
and 1,249,054 um2 of logic against 1,339,994. The layout's cell area is
1,860,130 um2 against 1,820,990 um2 for 1.1, because the tree builder
puts 3,400 sg13g2_buf_16 below the gates (150,000 um2, 0.10 mW) and hold
repair 2,500 more hold cells; the runs that used smaller cells there cost
0.07 to 0.15 ns of skew (record 013).
The outline is fixed, so the die area is the same.

## Releases

**1.2** gates the clocks of the slot payloads (512 gates), the slot-state
slices (64), the carriers' ahead counters (16) and the unit FIFOs'
descriptor entries (64), behind the clock-gate wrapper with scan_en on the
test enable. Its plan, the register loads it rests on and the review are
in record 012 and the design review (section Register clock gating
review), the layout runs in record 013. `make equiv-gating` proves the
gated scoreboard and unit FIFOs equal to those of 1.1 in both directions,
and `make gating-checks` runs every bench run with assertions on each
gate.

**1.1** is release 1.0 with the gap skip of the specification's section
Gap timer, step 2: with an ahead counter recorded, the skip passes every
slot of the window and moves the head to the ahead counter + 1. It was made
as a functional ECO on the routed 1.0 database (record 010). Its figures
are those of commit `a59cc0c`, its last commit is `ce9d777`, and its
release run at `34bf7ce` ended `SIGNOFF PASS gse_dedup_eco1: 31 passed;
not applicable: rebuilt, levels, faults`. Main holds its RTL, testbench,
model and tests folded into the sources since commit `1bfda88`.

**1.0** has the figures of commit `920ea59` (record 008), and its last
commit is `31485f9`. Its release run at `b334219` ended `SIGNOFF PASS
gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults`.

Both are rebuilt from their own commits in `build/releases/`, by the make
of that commit: `make release-1.0` builds 1.0 to its final layout and
views, and `make release-1.1` builds 1.0 and the ECO on it to the final
layout and views of 1.1 and requires the final DEF of record 010 (sha256
173b0edc7229...), which the rebuild in the recorded run matched. To sign
either off again, run `make signoff` in its folder
(`build/releases/1.1/src`). The
ECO stage (`flow/eco.tcl`) and the scripts that bind a patch and find its
points in a netlist stay on main for later ECOs, which put their patches
in `eco/NAME` and run as `make eco-TARGET ECO=NAME`.

## Status

A clean `make signoff SIGNOFF_FLAGS=--record` from a fresh checkout of
`aae9e8b` with an empty build folder (70 minutes, 8 threads) built the
block to GDS and its views, rebuilt release 1.1 to its recorded final DEF,
and ended:

* `SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`, the power goal of 76.0 mW met at 50.69 mW;
* every own check passed: the floorplan check, scan shift through all 16
  chains (path resets high and low), four-state reset on the RTL and the
  synthesized netlist, head-of-window latency, the six full-rate runs and
  the gap timeout at its limit and above it, the gating checks on all 12
  bench runs, the unit benches (the scoreboard at 32 and 16 carriers), the
  four proofs of the gated units against 1.1, typical-corner hold, the
  hold-buffer share, the clock trees, IR at the hub's crossings, the views
  against the routed block and against the views of 1.1.

An earlier clean run at `2d8ff6f` signed off the same layout (29 passed)
but failed two own checks, IR at the crossings and the view comparison,
whose methods did not suit a gated block; both were changed before
`aae9e8b` (record 013). The release run (`signoff run
signoff/gse_dedup.toml --release`) at `aae9e8b` on the build of the
recorded run took 21 minutes and ended `SIGNOFF PASS gse_dedup: 30
passed; not applicable: frozen, rebuilt, levels, faults`, the record
check holding all 22 recorded figures.

The direct flat proof of a synthesized netlist against the RTL
(`make equiv-rtl`) does not finish, because the search stalls on the
release aligner's queue. CI proves the placed netlist against the RTL
unit by unit instead (`make equiv-chain`, record 006), and sign-off's own
equivalence and RTL checks pass. `signoff/pending` is empty.

## Open items and known weaknesses

Open for release 2.0:

* The whole sign-off, the release run, the hand-off views of 2.0 and
  their comparison with 1.2's (`make views-compare`, which now builds 1.2
  with `make release-1.2`) have not been run on the 2.0 layout, so the
  period goal of 7.50 ns is met only in the flow's own timing, and the
  power goal of 76.0 mW at 133.3 MHz is unmeasured. The integration notes
  have no section for 2.0 yet.
* The one-hot test and mark decodes and the registered gap-timer cuts of
  record 014's plan (R2 to R6) are not in 2.0. On the routed database of
  `219b418` their classes pass, the nearest being the gap skip plan at
  +0.078 ns.
* Two-fragment PDUs of two-word frames, which GSE does not allow but the
  ingress accepts, are lost at full rate (design review V2), in 1.2 as well.
* Placement warns that neighbouring wires could switch the core reset
  spine's nets by up to 0.75 of the supply; the spine has not been
  analysed for noise.
* An rx path reset of three to seven core cycles may let one complete frame
  through, and one shorter than an rx period may be missed by the parser
  (the specification, section Reset).

Of release 1.2:

* The clock gates add a level to core_clk's tree, so the mean arrival at
  the block's registers rose from 2.168 to 2.481 ns (slow) and from 0.875
  to 1.012 ns (fast). 1.2's own hand-off SDC count the egress and tester
  budgets from these arrivals, so its numbers at the pins differ from
  1.1's by up to 0.39 ns ("gse_dedup integration notes", section Release
  1.2). The block meets 1.1's hand-off SDC at every port in both modes at
  both corners (worst +0.016 ns, scan_in[1] hold, shift, fast), so a chip
  closed with 1.1's budgets stays closed with 1.2. A chip that takes 1.2's
  views must balance core_clk to the new mean. Gates nearer the top of the
  tree, or registers driven straight from smaller gates, would win back
  part of the level; neither was tried.
* Setup margin is +0.069 ns (1.1: +0.118 ns), on a path inside mover A
  from the descriptor's carrier to its counter, which passes no gate.
* The cell area rose 2.1% over 1.1's, although synthesis lost 12,548 cells:
  the tree builder puts about 3,400 sg13g2_buf_16 below the gates (about
  150,000 um2, 0.1 mW), and hold repair added 2,500 hold cells where the
  gated registers capture later (2.52% of cell area). Runs with smaller
  cells below the gates cost 0.07 to 0.15 ns of skew (record 013).
* An asynchronous rx path reset clears the ingress's unit push at any
  time, and the push feeds the descriptor gates and the write pointer on
  the block reset. Near an rx edge this can leave a gate latch or a
  pointer bit metastable (design review G17). The hazard is in 1.0 and
  1.1 too, at the descriptor multiplexer. It is not changed in 1.2.
* The sign-off draw of the gated RTL has a fourth survivor, which the
  locked bench does not kill: path A's ahead load for carrier 1 also
  loading carrier 5 while carrier 5's gate is open for another reason
  (`ahead_index_q[2]` stuck at 1 in carrier 5's compare). The sign-off
  design check refuses a bench file that binds into the design, and the
  locked bench top runs only its own tests, so the case went into the
  scoreboard unit bench, which kills it (and the mutants that drop the
  ahead gate's orphan-free or clear term, which the bench never makes the
  only term). `make equiv-gating` also proves every enable term.
* The gating checks (`make gating-checks`) run in the simulator beside the
  bench, not inside sign-off's bench run, for the same reason. Verilator,
  which sign-off uses, returned another iteration's values for `$past`
  inside a generate loop, so the checks keep the cycle before in flops of
  their own.
* The proof of the unit FIFOs against 1.1 runs with its two clocks
  unchecked against each other (glitches and crossings), as every
  multi-clock proof here. Capture with scan_en low after a shift is
  reasoned (design review G8), not simulated.
* `make register-loads` shows no enable duty for the descriptor gates,
  because the register dump holds the gate's clock and not its enable.

* Three mutants of the sign-off draw survive the bench, the same in 1.0,
  1.1 and 1.2. None changes what the interface fixes at the ports:
  * In the ingress, the flush after a frame's eop is also made after a
    frame longer than a unit (`~too_long` stuck at 1). It writes one word
    into the unit at the write pointer, which the refused frame would have
    filled. That unit stays on the rx side until a frame is pushed into it,
    and that frame writes every unit word from the first to its last frame
    word, which covers every word that its descriptor makes the mover read.
    No mover reads the stray word.
  * In the scoreboard, the guard that holds a gap skip when the carrier's
    PDU opens or closes on `eg_` is lost for one carrier, once where the
    skip is made (`open_moved_q` of carrier 12 stuck at 0) and once where
    the expiry is taken up (`open_moved` of carrier 15 stuck at 0). Neither
    guard ever acts. A carrier whose timer ran in the cycle before can be
    opened only after a mark or a head move of that carrier, and an open
    PDU closes only by an advance, by its own skip, or when a mark ends its
    wait. Each of these already holds the skip over the same cycles. With
    either mutant every bench run gives the same `eg_` words in the same
    cycles, and a probe outside the bench saw neither guard act over the
    188 skips of the twelve runs of 1.0. The mutant analysis does not prove
    the two equivalent within its time, because that needs the release's
    state.

  They have no `[[mutants.keep]]` entry, because such an entry takes the
  whole module (ingress or scoreboard) out of the draw.
* A skip past an ahead counter frees the fragments present in the window,
  at most 31, which 1.0 delivered when the traffic stopped soon after the
  gap (design review R2). The specification states the cost.
* GAP_TIMEOUT must stay at or below 2404 ticks for a carrier with distinct
  fragments on both paths at full rate, or its counter outruns the late
  boundary during one timeout and the skip lands behind the traffic (design
  review R1, also true of 1.0). The specification and the interface state
  the limit, and the register does not clamp it. Since commit d751325,
  `make full-rate-skip-limit` runs one such carrier at 2404 ticks
  (0 of 31,055 fragments sent after the skip lost) and
  `make full-rate-skip-over-limit` at the review's 2600 ticks, where
  the loss must show (28,388 of 28,388); in that bench the limit lies
  between 2406 and 2407 ticks (record 011). Both are own checks of 1.2.
* The mover unit bench is written for 32 carriers and runs there; the
  scoreboard bench runs at 32 and at the block's 16.
* The cycle model was cut to two frames, one configuration write and
  short queues to stay under five minutes (4.5 minutes), and leaves out
  timer values, the per-carrier open tracking and the drop counted a cycle
  after its test; the sizes added for the 1.1 skip leave out further items
  (see the design review, protocol models).
* The Liberty views have no shift mode, and the handed-over shift-mode SDC
  is tighter on outputs than the project's, up to 0.096 ns in 1.2
  (scan_out[10], slow; 1.1: 0.14 ns), because a fixed arrival cannot follow
  the timer's common-path credit. Coupling from
  the hub's TopMetal2 signals over the block has not been analysed.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on lock, design, bench, mutants and coverage; the unit benches
(`make unit`, each of which must end on its pass line); the flow through
placement; equivalence of the placed netlist, against the RTL as
synthesis read it and unit by unit against the RTL as written; the early
sign-off; the floorplan check; the project's own simulations (scan shift
through every chain, four-state reset, head-of-window latency (also with
the release's query already on the carrier), smallest frames at full rate
with the gap-skip cases, two-fragment PDUs of the smallest legal GSE
frames on one carrier at full rate (also with the core at 7.56 ns), the
gap timeout at its limit and above it, and the gating checks on every
bench run); and the layout to its final database.

`make signoff` builds the block to GDS, writes its hand-off views
(`make views`: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC and the
hold-buffer report), runs the whole sign-off and then the own checks,
including `make equiv-gating` (the gated units against 1.1's RTL, which
it takes from git), `make routed-checks`, `make views-check` and `make
views-compare` (the views against those of 1.1, which `make release-1.1`
builds). `make ir-crossings` takes each instance's power from the
sign-off run, so it runs after it. `make register-loads` measures how
often each register group loads on the workload run, `make pin-table`
writes the pin table of the floorplan from 1.1's abstract, and `make
model` runs the protocol models (outside CI; it needs the Debian package
rumur).

Required tools: the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence programs named with their versions in
`tools/README.rst`. The IHP SG13G2 kit is expected in `$PDK_ROOT` and the
open flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | the own checks (scan shift, reset, latency, gating), unit benches and test wrappers |
| `model/` | Murphi models of the protocol |
| `sdc/` | constraints by mode |
| `flow/` | one script per layout stage, the ECO stage and the pin table |
| `scripts/` | checks of the placed and routed design, GDS streaming |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, versions |
