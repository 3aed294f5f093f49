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
drawn by `make picture` from the final DEF; `doc/layout_placed.png` shows
the placement density.

## Targets

The layout figures come from the flow at commit `10dd7a2` with the outline
frozen at `9ec1ef7` (the same layout, byte for byte), run on 8 threads; the
whole sign-off run (29 of 30 checks passing, record failing) was made on
an intermediate layout of the same flow. Runs are recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| setup, all modes and corners | >= 0 ns | +0.125 ns (func, slow) | sign-off slack |
| hold, slow and fast, both modes | >= 0 ns | +0.100 ns (fast) | sign-off slack |
| hold, typical, both modes | >= 0 ns | +0.167 ns | `make hold-typical` |
| hold buffers | < 10% of standard-cell area | 2.01% (2,915 cells) | `make hold-buffers` |
| skew per clock tree | < 0.6 ns | core 0.287, rx_a 0.057, rx_b 0.061 ns | `make clock-tree` |
| scan_clk skew over the three trees | < 0.6 ns | 0.630 ns (miss) | `make clock-tree` |
| insertion delay | core < 3.0 ns, rx < 2.7 ns | core 3.038 ns (miss), rx 2.637 ns | `make clock-tree` |
| static IR drop, fed at the hub strap crossings | < 2% per rail | 0.097% (sign-off), 0.114% (own) | sign-off ir, `make ir-crossings` |
| DRC, LVS, antennas, routing | clean | 0, clean, 0, 0 | sign-off |
| head-of-window latency | <= 8 core cycles | 8 cycles | `make head-latency` |
| egress rate | >= 1000 words per 1000 cycles | 1000 | bench workload |
| lost fragments | 0 | 0 | bench workload |
| cells | about 32,000 (estimate) | 93,806 without buffers and ties | runs/001 |
| starting utilization | 52% | 52.0% (outline), 55.8% routed | runs/002 |
| south-zone density | <= 60% | 54.0% placed | runs/002 |
| power | (none) | 93.4 mW, typical, workload | sign-off power |

## Status

The RTL is frozen (last changed at `60818c2`), with the outline of
1309.44 um by 4558.68 um. The block is routed to GDS, and the whole
sign-off run passed every check but `record`: function (bench, coverage,
mutants, gate-level runs), logic (size, equivalence, RTL match,
structure, crossings), timing in both modes at all three corners,
layout (placement, macros, grid, routing, antennas, power, IR drop) and
the decks (DRC with the extra rules, LVS). It is not signed off:

* `record` fails until a whole run is recorded with `--record`. The run on
  the exact layout that the committed scripts build passed its first 17
  checks and was then stopped by lack of memory.
* Two own targets are missed by a few tens of picoseconds: core_clk
  insertion (3.038 ns against 3.0 ns) and scan_clk skew over the three
  trees (0.630 ns against 0.6 ns), both at the slow corner with
  maximum-RC parasitics.
* The cell count is about three times the estimate (runs/001).

Each of these stands in `signoff/pending`. Sign-off's own equivalence
and RTL checks pass. CI also proves the placed netlist against the RTL
as written, unit by unit (`make equiv-chain`, runs/006). The flat proof
of the synthesized netlist against the RTL (`make equiv-rtl`) does not
finish, because the search stalls on the release aligner's queue, and it
is not part of `make signoff`.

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
* The rx insertion (2.64 ns) has little room under its 2.7 ns target,
  because the rx roots are delayed to meet the shift-mode port skew.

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
