# gse_dedup

gse_dedup is the return-link GSE deduplicator and resequencer of the
smart-gateway hub. Two gateway paths deliver tagged GSE fragments on their
own clocks; the block keeps the first copy of each fragment, drops the
second, fills gaps from either path, rebuilds each PDU in counter order,
checks its CRC-32 and sends it east on a 64-bit valid/ready stream. It is
one flat block in IHP SG13G2 with a 117.5 MHz core clock, two asynchronous
100 MHz path clocks, a 25 MHz scan clock, ten SRAM macros and full scan.

![routed layout of gse_dedup](doc/layout_routed.png)

The picture shows the routed block (signal wires in red, the eight banks in
facing pairs to the north, the ingress buffers at the south-west corner),
drawn by `make picture` from the final DEF of the recorded run;
`doc/layout_placed.png`, from its placed DEF, shows the cell density.

## Targets

The figures come from the whole sign-off run recorded in
`runs/signoff.csv` and the own checks of the same `make signoff`, run from
a clean checkout of commit `920ea59` with an empty build folder on 8
threads (record 008). The outline was frozen at `9ec1ef7`; the RTL was
last changed at `623f2d9` for the full-rate mover and release.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, all corners | >= 0 ns | +0.246 ns (func, slow) | sign-off slack |
| hold, slow and fast, both modes | >= 0 ns | +0.085 ns (fast, both modes) | sign-off slack |
| hold, typical, both modes | >= 0 ns | +0.155 ns | `make hold-typical` |
| hold buffers | < 10% of standard-cell area | 1.53% (2,402 cells) | `make hold-buffers` |
| skew per clock tree | < 0.6 ns | core 0.462, rx_a 0.194, rx_b 0.067 ns | `make clock-tree` |
| scan_clk skew over the three trees | < 0.6 ns | 0.462 ns | `make clock-tree` |
| insertion delay | core < 3.0 ns, rx < 2.7 ns | core 2.282 ns, rx_a 2.383, rx_b 2.408 ns | `make clock-tree` |
| static IR drop, fed at the hub strap crossings | < 2% per rail | 0.077% (sign-off), 0.065% (own) | sign-off ir, `make ir-crossings` |
| DRC, LVS, antennas, routing | clean | 0 (extra rules on), clean, 0, 0 | sign-off |
| head-of-window latency | <= 8 core cycles | 8 cycles | `make head-latency` |
| egress rate | >= 1000 words per 1000 cycles | 1000 | bench workload |
| lost fragments, workload and smallest frames at full rate | 0 | 0 | bench workload |
| cells | about 32,000 (estimate); planned 94,000, at most 188,000 | 101,439 (94,891 without buffers and ties) | sign-off size |
| die area | <= 5,969,318 um2 | 5,969,318 um2 (outline as frozen) | sign-off goals |
| starting utilization | 52% | 52.1% (outline), 55.9% routed | record 008 |
| south-zone density | <= 60% | 54.0% placed | `make check` |
| power | (none) | 94.8 mW, typical, workload | sign-off power |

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

## Status

The whole sign-off run of the clean `make signoff` at `920ea59`,
recorded with `--record`, passed 29 checks, with frozen, rebuilt, levels
and faults not applicable. Its one failure was `record` itself, because
the pending row for the record was still listed while nothing failed
under it; the row is removed, and `runs/signoff.csv` holds the recorded
figures. Every own check of that run passed: the floorplan check, scan
shift through all 16 chains (with the path resets high and low),
four-state reset on the RTL and the synthesized netlist, head-of-window
latency, the full-rate cases, the unit benches, typical-corner hold in
both modes, the hold-buffer share, the clock trees, IR at the hub's
crossings and the hand-off views against the routed block.

Release 1.0 is this design at the figures of commit 920ea59. The release
run of the sign-off command (`signoff run signoff/gse_dedup.toml
--release`), made at commit b334219 on the build of the recorded run,
ended `SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen,
rebuilt, levels, faults` (record 008). A second clean `make signoff`,
at b334219, built the same layout and gave the same verdict with every
own check passing. The block is signed off, and `signoff/pending` is
empty.

The direct flat proof of the synthesized netlist against the RTL
(`make equiv-rtl`) does not finish, because the search stalls on the
release aligner's queue. CI instead proves the placed netlist against the
RTL as written unit by unit (`make equiv-chain`, record 006), and
sign-off's own equivalence and RTL checks pass.

## Known weaknesses

* Three mutants of the sign-off draw survive the bench. None changes what
  the interface fixes at the ports:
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
    188 skips of the twelve runs. The mutant analysis does not prove the
    two equivalent within its time, because that needs the release's state.

  They have no `[[mutants.keep]]` entry, because such an entry takes the
  whole module (ingress or scoreboard) out of the draw.
* With distinct fragments on one carrier and a fragment lost on both
  paths, the gap skip lands on a counter whose fragment was itself dropped
  as ahead, so that carrier delivers at most 31 fragments per timeout while
  the traffic lasts (`make full-rate`, case gap_skip: 230 of 6,000). A loss
  on both paths is outside the no-loss condition of the specification.
* The own IR analysis scales the activity to 93.4 mW, sign-off's power on
  the layout before the full-rate change; on this layout sign-off reads
  94.8 mW, so the own drop (0.065%) is about 1.5% low. Sign-off's own IR
  check, fed at the same crossings, reads 0.077%.
* The scoreboard and mover unit benches are written for 32 carriers and
  run there, not at the block's 16; the top bench runs at 16.
* The cycle model was cut to two frames, one configuration write and
  short queues to stay under five minutes (4.5 minutes), and leaves out
  timer values, the per-carrier open tracking and the drop counted a cycle
  after its test (see the design review, protocol models).
* The Liberty views have no shift mode, and the handed-over shift-mode SDC
  is up to 0.09 ns tighter on scan outputs than the project's, because a
  fixed arrival cannot follow the timer's common-path credit. Coupling from
  the hub's TopMetal2 signals over the block has not been analysed.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on lock, design, bench, mutants and coverage; the flow through
placement; equivalence of the placed netlist, against the RTL as
synthesis read it and unit by unit against the RTL as written; the early
sign-off; the floorplan check; and the project's own simulations (scan
shift through every chain, four-state reset, head-of-window latency,
smallest frames at full rate). After the sign-off command, CI runs
`make unit`, the unit testbenches of the ingress, scoreboard, movers and
release, each of which must end on its pass line (the scoreboard and mover
benches at the 32 carriers they are written for, the others at the block's
16). `make signoff`
rebuilds everything to GDS, writes the hand-off views (`make views`: GDS,
LEF, slow and fast Liberty, netlist, SPEF, SDC and the hold-buffer
report), and runs the whole sign-off and the own checks, including
`make routed-checks` and `make views-check` (the views held to the routed
block). `make model` runs the
protocol models (outside CI; it needs the Debian package rumur).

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
| `flow/` | one script per layout stage |
| `scripts/` | checks of the placed and routed design, GDS streaming |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, versions |
