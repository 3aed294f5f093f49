# gse_dedup

gse_dedup is the return-link GSE deduplicator and resequencer of the
smart-gateway hub. Two gateway paths deliver tagged GSE fragments on their
own clocks; the block keeps the first copy of each fragment, drops the
second, fills gaps from either path, rebuilds each PDU in counter order,
checks its CRC-32 and sends it east on a 64-bit valid/ready stream. It is
one flat block in IHP SG13G2 with a 117.5 MHz core clock, two asynchronous
100 MHz path clocks, a 25 MHz scan clock, ten SRAM macros and full scan.

Release 1.1 is the signed-off release. Its figures are those of commit
`a59cc0c`, its last commit is `ce9d777`, and `make release-1.1` rebuilds
it. Main holds the design of 1.1, with the ECO's RTL, testbench, model and
test patches folded into the sources and re-implemented by the committed
flow from synthesis on. It is the starting point of release 1.2, which
clock-gates the rarely loaded registers for power. Main is not signed off,
and the figures below are those of 1.1 unless a column says otherwise.

![routed layout of gse_dedup 1.1](doc/layout_routed.png)

The picture shows the routed block of 1.1 (signal wires in red, the eight
banks in facing pairs to the north, the ingress buffers at the south-west
corner), drawn by `make picture` at commit a59cc0c from the final DEF of the recorded
run. `doc/layout_patch.png` marks the ECO's patch cells, which lie over the
scoreboard in the south zone, and `doc/layout_placed.png` shows the cell
density of the placement of 1.0, which the ECO keeps.

## Targets

The figures of 1.1 come from the whole sign-off run of
`signoff/gse_dedup_eco1.toml` recorded in `runs/signoff.csv` and the own
checks of the same `make signoff`, run from a clean checkout of commit
`a59cc0c` with an empty build folder on 8 threads (record 010). Those of
1.0 come from its recorded run at `920ea59` (record 008); the same clean
run rebuilt the 1.0 database byte for byte and signed it off again.

| target | specification | 1.1 | 1.0 | source |
|---|---|---|---|---|
| setup, both modes, all corners | >= 0 ns | +0.118 ns (func, slow) | +0.246 ns | sign-off slack |
| hold, slow and fast, both modes | >= 0 ns | +0.098 ns (fast) | +0.085 ns | sign-off slack |
| hold, typical, both modes | >= 0 ns | +0.155 ns | +0.155 ns | `make hold-typical` |
| hold buffers | < 10% of standard-cell area | 1.54% (2,477 cells) | 1.53% (2,402) | `make hold-buffers` |
| skew per clock tree | < 0.6 ns | core 0.462, rx_a 0.194, rx_b 0.067 ns | the same | `make clock-tree` |
| scan_clk skew over the three trees | < 0.6 ns | 0.462 ns | 0.462 ns | `make clock-tree` |
| insertion delay | core < 3.0 ns, rx < 2.7 ns | core 2.282, rx_a 2.383, rx_b 2.408 ns | the same | `make clock-tree` |
| static IR drop, fed at the hub strap crossings | < 2% per rail | 0.077% (sign-off), 0.065% (own) | 0.077%, 0.065% | sign-off ir, `make ir-crossings` |
| DRC, LVS, antennas, routing | clean | 0 (extra rules on), clean, 0, 0 | the same | sign-off |
| head-of-window latency | <= 8 core cycles | 8 cycles | 8 cycles | `make head-latency` |
| egress rate | >= 1000 words per 1000 cycles | 1000 | 1000 | bench workload |
| lost fragments, workload and smallest frames at full rate | 0 | 0 | 0 | bench workload, `make full-rate` |
| fragments lost after a skip that follows a loss on both paths | 0 | 0 | 84 (record 009) | bench `skip_recovery` |
| cells | about 32,000 (estimate); planned 94,000, at most 188,000 | 101,357 in the resynthesized netlist (94,815 without buffers and ties); the layout holds the cells of 1.0 and 1,989 of the ECO | 101,439 (94,891) | sign-off size |
| die area | <= 5,969,318 um2 | 5,969,318 um2 (outline as frozen) | the same | sign-off goals |
| south-zone density (fill aside) | <= 60% | 56.4% routed | 54.0% placed | `make check` |
| power | (none) | 94.9 mW, typical, workload | 94.8 mW | sign-off power |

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

## Releases

**1.1** is release 1.0 with the gap skip of the specification's section
Gap timer, step 2: with an ahead counter recorded, the skip passes every
slot of the window and moves the head to the ahead counter + 1. It was made
as a functional ECO on the routed 1.0 database (record 010): a patch module
of 932 cells took over the head and ahead-flag registers, and 67 gates took
over the skip's slot masks. Sign-off's frozen check against 1.0's final DEF
counted 1,989 cells added, 0 removed, 0 resized, 0 moved and 5,073 nets
rerouted. Its figures are those of commit `a59cc0c`, and its release run at
`34bf7ce` ended `SIGNOFF PASS gse_dedup_eco1: 31 passed; not applicable:
rebuilt, levels, faults`.

**1.0** has the figures of commit `920ea59` (record 008), and its last
commit is `31485f9`. Its release run at `b334219` ended `SIGNOFF PASS
gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Its weakness, which 1.1 removes: after a fragment of one carrier is lost on
both paths while the carrier's traffic goes on, the skip lands on a counter
that was itself dropped as ahead, and the carrier delivers at most 31
fragments per timeout while the traffic lasts (record 009).

Both are rebuilt from their own commits in `build/releases/`, by the make
of that commit: `make release-1.0` builds 1.0 to its final layout and
views, and `make release-1.1` builds 1.0 and the ECO on it to the final
layout and views of 1.1 and requires the final DEF of record 010 (sha256
173b0edc7229...). To sign either off again, run `make signoff` in its
folder (`build/releases/1.1/src`). The ECO stage (`flow/eco.tcl`) and the
scripts that bind a patch and find its points in a netlist stay on main
for later ECOs, which put their patches in `eco/NAME` and run as
`make eco-TARGET ECO=NAME`.

## Status

A clean `make signoff SIGNOFF_FLAGS=--record` from a fresh checkout of
a59cc0c with an empty build folder rebuilt the database of 1.0 byte for
byte (the same final DEF as the recorded run of 1.0), signed it off and
then built and signed off the ECO, each whole run recorded in
`runs/signoff.csv`:

* 1.0: `SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record`
* 1.1: `SIGNOFF PASS gse_dedup_eco1: 30 passed; not applicable: rebuilt,
  levels, faults, record`

Every own check of both levels passed: the floorplan check, scan shift
through all 16 chains (with the path resets high and low), four-state
reset on the RTL and the synthesized netlist, head-of-window latency, the
full-rate cases, the unit benches (the scoreboard of 1.1 at 32 and 16
carriers), typical-corner hold in both modes, the hold-buffer share, the
clock trees, IR at the hub's crossings, the hand-off views against the
routed block and, for 1.1, against the views of 1.0.

Release 1.1 is this design at the figures of commit a59cc0c. The release
run of the sign-off command (`signoff run signoff/gse_dedup_eco1.toml
--release`), made at commit 34bf7ce on the build of the recorded run,
ended `SIGNOFF PASS gse_dedup_eco1: 31 passed; not applicable: rebuilt,
levels, faults` (record 010). The block is signed off at both levels.

The direct flat proof of a synthesized netlist against the RTL
(`make equiv-rtl`) does not finish, because the search stalls on the
release aligner's queue. CI instead proves the placed netlist of 1.0 and
the routed netlist of 1.1 against their RTL unit by unit (`make
equiv-chain`, record 006), and sign-off's own
equivalence and RTL checks pass at both levels. `signoff/pending` is
empty.

## Known weaknesses

* Three mutants of the sign-off draw survive the bench, the same in 1.0
  and 1.1. None changes what the interface fixes at the ports:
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
  between 2406 and 2407 ticks (record 011). Those runs came after the
  recorded run of 1.1 and are not in its own checks.
* The mover unit bench is written for 32 carriers and runs there; the
  scoreboard bench of 1.1 runs at 32 and at the block's 16.
* The cycle model was cut to two frames, one configuration write and
  short queues to stay under five minutes (4.5 minutes), and leaves out
  timer values, the per-carrier open tracking and the drop counted a cycle
  after its test; the sizes added for the 1.1 skip leave out further items
  (see the design review, protocol models).
* The Liberty views have no shift mode, and the handed-over shift-mode SDC
  is tighter on outputs than the project's, up to 0.14 ns in 1.1 (eg_data,
  slow) and 0.09 ns in 1.0 (scan_out), because a fixed arrival cannot follow
  the timer's common-path credit. Coupling from
  the hub's TopMetal2 signals over the block has not been analysed.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on lock, design, bench, mutants and coverage; the unit benches
(`make unit`, each of which must end on its pass line); the flow through
placement; equivalence of the placed netlist, against the RTL as
synthesis read it and unit by unit against the RTL as written; the early
sign-off; the floorplan check; the project's own simulations (scan shift
through every chain, four-state reset, head-of-window latency, smallest
frames at full rate with the gap-skip cases, and the gap timeout at its
limit and above it); and the layout to its final database.

`make signoff` builds the block to GDS, writes its hand-off views
(`make views`: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC and the
hold-buffer report), runs the whole sign-off and then the own checks,
including `make routed-checks`, `make views-check` and `make
views-compare` (the views against those of 1.1, which `make release-1.1`
builds). `make model` runs the protocol models (outside CI; it needs the
Debian package rumur).

Required tools: the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence programs named with their versions in
`tools/README.rst`. The IHP SG13G2 kit is expected in `$PDK_ROOT` and the
open flow's platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | the own checks (scan shift, reset, latency) and unit benches |
| `model/` | Murphi models of the protocol |
| `sdc/` | constraints by mode |
| `flow/` | one script per layout stage, and the ECO stage |
| `scripts/` | checks of the placed and routed design, GDS streaming |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, versions |
