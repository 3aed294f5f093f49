# gse_dedup

gse_dedup is the return-link GSE deduplicator and resequencer of the
smart-gateway hub. Two gateway paths deliver tagged GSE fragments on their
own clocks; the block keeps the first copy of each fragment, drops the
second, fills gaps from either path, rebuilds each PDU in counter order,
checks its CRC-32 and sends it east on a 64-bit valid/ready stream. It is
one flat block in IHP SG13G2 with a 133.3 MHz core clock, two asynchronous
100 MHz path clocks, a 25 MHz scan clock, ten SRAM macros and full scan.

The block comes in two configurations from the same RTL, each a level of
its own with its own frozen outline:

| level | carriers, window | release | a hub of 128 carriers | built by |
|---|---|---|---|---|
| gse_dedup | 16, 32 slots | 2.4 | eight instances | `make final` |
| gse_dedup_c32 | 32, 16 slots | 3.2 | four instances | `make variant-final VARIANT=c32` |

Releases 2.4 and 3.2 mend two faults of the release and configuration
rules that 2.3 and 3.1 left at both levels, and are laid out again on the
outlines, pins and port budgets of 2.2 and 3.0 (section What 2.4 and 3.2
changed; record 020). Both levels are signed off by the sign-off command in a clean `make signoff` from a fresh checkout: `SIGNOFF PASS gse_dedup: 29 passed` and `SIGNOFF PASS gse_dedup_c32: 29 passed` (not applicable: frozen, rebuilt, levels, faults, record). Own targets stay open (section Open items): the head-of-window latency of short first fragments (both levels), core_clk skew and one scan input's hold under 2.2's budgets at 2.4, and the match of the slow Liberty views to the routed blocks at both levels. Neither configuration is therefore signed off at every target. The causes of the last three are traced (record 021). A layout of 2.4 with the clock tree settings that mend them (trial E3) met all three and passed sign-off in a clean `make signoff` of `a143cd2`, but left one scan_en net 0.0001 of VDD over the held-net glitch limit on the flow's extraction (record 022), so the released layouts stay those of record 020; three trials of 3.2 with the same kind of settings missed its clock tree.

![routed layout of gse_dedup 2.4](doc/layout_routed.png)

The picture shows the routed block of 2.4 (signal wires in red, the eight
banks in facing pairs to the north, the ingress buffers at the south-west
corner), drawn by `make picture` from the final DEF of the recorded run
(sha256 7a548188d817...). `doc/layout_c32_routed.png` is 3.2's routed block
(`make variant-picture VARIANT=c32`, final DEF sha256 792f16e8d416...), and
`doc/layout_placed.png`, `doc/layout_gates.png` and
`doc/layout_spares.png` show 2.4's placement density, its 656 register
clock gates and its 186 spare islands. `doc/layout_patch.png` and
`doc/layout_patch_region.png` draw the spares that the metal-only change
of 2.2 used on 2.1's layout.

## Targets

The figures come from a clean `make signoff SIGNOFF_FLAGS=--record` from a
fresh checkout of commit `bc4e3d9` with an empty build folder, on 8
threads (record 020): the sign-off runs of both levels recorded in
`runs/signoff.csv` and the own checks of the same run. 2.3 and 3.1 are
the releases before, from record 019.

| target | specification | 2.4 (gse_dedup) | 3.2 (gse_dedup_c32) | 2.3 / 3.1 | source |
|---|---|---|---|---|---|
| core_clk period | <= 7.50 ns (goal); 8.51 ns limit | 7.50 ns | 7.50 ns | 7.50 / 7.50 ns | sign-off goals |
| setup, both modes, all corners | >= 0 ns | +0.108 ns (func, slow) | +0.006 ns (func, slow) | +0.010 / +0.080 ns | sign-off slack |
| hold, slow and fast, both modes | >= 0 ns | +0.060 ns (fast) | +0.101 ns (fast) | +0.096 / +0.084 ns | sign-off slack |
| hold, typical, both modes | >= 0 ns | +0.184 ns | +0.164 ns | +0.174 / +0.155 ns | `make hold-typical` |
| hold buffers | < 10% of standard-cell area | 2.52% (4,855 cells) | 2.23% (4,505 cells) | 2.30 / 1.70% | `make hold-buffers` |
| skew per clock tree | < 0.6 ns | core 0.765 (open: the ingress buffers' early read clock pins; 0.539 over the registers), rx_a 0.251, rx_b 0.155 ns | core 0.527, rx_a 0.147, rx_b 0.166 ns | core 0.482 / 0.528 ns | `make clock-tree` |
| scan_clk skew over the three trees | < 0.6 ns | 0.765 ns (open, as above) | 0.527 ns | 0.482 / 0.528 ns | `make clock-tree` |
| insertion delay (latest sink) | core < 3.0 ns, rx < 2.7 ns | core 2.547, rx_a 2.257, rx_b 2.270 ns | core 2.623, rx_a 2.545, rx_b 2.422 ns | core 2.594 / 2.520 ns | `make clock-tree` |
| static IR drop, fed at the hub strap crossings | < 2% per rail | 0.094% (sign-off), 0.126% (own, VDD) | 0.078% (sign-off), 0.104% (own, VDD) | 0.080 / 0.076% (sign-off) | sign-off ir, `make ir-crossings` |
| DRC, LVS, antennas, routing, parasitics | clean | 0 (extra rules on), clean, 0, 0, complete | 0 (extra rules on), clean, 0, 0, complete | the same | sign-off |
| head-of-window latency | <= 8 core cycles | 8 cycles (7 with the query on the carrier); 9 to 15 where the first word needs more than the head slot and a next slot over 8 bytes (open) | the same | 8 (7); 9 to 16 (open) | `make head-latency`, `make head-latency-short` |
| latency from the rx eop word, one slot of L bytes | (interface) 22 + ceil(L/4) cycles | 21 to 37 cycles for L = 1 to 61 | the same | the same | `make head-latency-eop` |
| egress rate | >= 1000 words per 1000 cycles | 1000; no idle cycle in the port cases of whole-word fragments | 1000; the same | 1000; 8, 8, 5 lost a cycle | bench workload, `make port-faults` |
| lost fragments at full rate, after a skip, above the limit, with egress held back | 0 | 0 | 0 | 0 / 0 | bench, `make full-rate`, `make own` |
| packets behind a held RESYNC or disable, counters outside the window | (interface: judged after the change) | 0 of 120 lost | 0 of 120 lost | 96 of 120 lost | `make port-held-far` |
| PDUs that never wait on eg_ for data | (requirements: no loss at full rate) | up to 32 fragments (WINDOW) | up to 16 fragments | the same | `make port-faults` |
| power, typical, workload | <= 76.0 mW | 56.13 mW | 61.07 mW | 55.75 / 61.71 mW | sign-off power |
| cells (synthesis) | planned 94,000; at most 188,000 (16) and 192,000 (32) | 95,742 (90,062 without buffers and ties) | 102,412 (97,066) | 95,757 / 101,588 | sign-off size |
| placed cells, fill aside | (none) | 123,980 | 131,032 | 123,322 / 129,582 | sign-off placement |
| cell area | (none) | 1,844,936 um2 | 1,941,130 um2 | 1,827,778 / 1,941,328 um2 | sign-off placement |
| spare islands | reach <= 150 um, share 1% to 2.5% | 186 islands, 2,418 cells, 1.96%, worst reach 144.4 um | 193 islands, 2,509 cells, 1.93%, worst reach 144.4 um | 194 / 191 islands | `make spare-reach` |
| held-net glitch estimate | <= 0.42 of VDD | 0.149 (sign-off's extraction), 0.408 (flow's) | 0.030 (sign-off's extraction), 0.380 (flow's) | 0.033 / 0.468 (3.1 open) | `make reset-noise` |
| die area | <= 5,969,318 um2 (16), <= 6,020,434 um2 (32) | 5,969,318 um2 | 6,020,433 um2 | the same outlines | sign-off goals |
| south-zone density (fill aside) | <= 60% | 53.1% | 56.5% | 53.7 / 56.8% | `make check` |
| GAP_TIMEOUT held to a safe limit | no value loses a fragment at full rate | stored as at most 2303 ticks | stored as at most 2398 ticks | the same | bench, `make full-rate-skip-held`, `make full-rate-skip-backpressure` |
| fragments lost after the skip above the limit | `bench_skip_over_limit_lost` <= 0 | 0 | 0 | 0 / 0 | sign-off goals |
| pins and hand-off budgets | those of the release before | 189 pins of 2.2; 2.2's hand-off SDC met at every port but scan_in[0] hold in shift mode at fast, -0.037 ns (open) | 189 pins of 3.0; 3.0's hand-off SDC met at every port (worst +0.020 ns) | met (worst +0.029 / +0.088 ns) | `make views-compare` |
| views against the routed block | hand-off SDC within 0.001 ns, Liberty within 0.020 ns | SDC met; Liberty 0.024 ns at slow on rx data inputs (open) | SDC met; Liberty 0.026 ns at slow and 0.021 ns at typical on rx data inputs (open) | met | `make views-check` |

Slow is 1.08 V and 125 C with maximum-RC parasitics, fast 1.32 V and
-40 C with minimum RC, typical 1.20 V and 25 C; clock figures are at slow.
The SRAM macros have slow, typical and fast Liberty views of their own,
so no timing figure rests on a typical-only model. The setup uncertainty
of core_clk stays 0.256 ns (3% of 8.51 ns, the locked floor), 3.4% of
7.50 ns.

The cell estimate of the requirements was about 32,000. The first
synthesis counted about three times that at either carrier setting,
because the 512 slot states with their update logic do not shrink with the
carrier count (record 001), so the planned size was corrected to 94,000
cells. Nothing was cut or padded.

## What 2.4 and 3.2 changed, and why

Two faults were seen at the ports of both configurations with legal
inputs. Each has a case of `make port-faults` that fails on the RTL of
`3bd6ad2` and passes now, at both levels (record 020):

* Rate after two 8-byte fragments. The word that ends a slot read in the
  cycle after the opening was tagged without "more", since the query did
  not yet show the slot after it, so the aligner held a full word back and
  a PDU of 8, 8 and 5 bytes lost a cycle on `eg_`. The next cycle's query
  shows that slot, and the word's tag now takes its "more" there.
* Frames behind a held RESYNC or disable with counters outside the old
  window. They were judged against the old head and dropped, so a packet
  that should have become the carrier's new head was lost. Every path-A
  frame of a carrier with a held change now waits for the change.

The sign-off bench's resync case now expects the packet 300 counters on
to become the new head. Eight 1-byte fragments now reach `eg_` in 15
cycles (16 before).

The route stage changed in two ways, each from a failed quick sign-off of
the first layouts (record 020). Its extraction now uses the technology
LEF's via and sheet resistances, as sign-off's does. Before, it took the
estimates' tenth of the kit's via resistance, read one path 0.13 ns
better than sign-off and left both levels a few picoseconds short. An ECO
round also runs again while slow-corner setup is under 0.08 ns or a pin
breaks its limits; a hold buffer had left one macro input of the
32-carrier layout 10% over its slew limit.

## What 2.3 and 3.1 changed, and why

Five faults were seen at the ports of both configurations with legal
inputs. Each has a case of `make port-faults` that fails on the RTL of
`aefa6cc` and passes now, at both levels (record 019):

* Rate after a one-word first slot. The cycle after an opening that read a
  one-word head slot whole read nothing, so a PDU of 8, 16 and 24 bytes
  lost a cycle on `eg_`. That cycle now reads the next slot's first word,
  or its last when it has two, and the opening cycle also reads the next
  slot's first word when that slot has more than 8 bytes. The
  head-of-window latency of a first fragment under 8 bytes fell from 10
  cycles to 8 where the next fragment has more than 8 bytes (design review
  D2), and two-fragment PDUs of two-word frames no longer lose PDUs over
  16 carriers (V2).
* A frame right behind an ENABLE write. The tests saw the written enables
  two cycles late, so the next frame on path A was dropped as disabled.
  They now see them from the next cycle.
* Rate over short slots. A pair read needed two free credits of 6, which
  the three-cycle bank read held, so a PDU of 36, 9, 17 and 18 bytes lost a
  cycle. The aligner's queue holds 8 words, 2 x (3 + 1) for a pair read
  every cycle; the release then reads 11 slot words ahead while eg_ready is
  low (9 before).
* Frames behind a held RESYNC or disable. They were judged against the old
  head and freed when the change was applied. While the change is held,
  path A's frames of that carrier in its window now retry.
* A long PDU behind another carrier's held fragment (design review D1). A
  PDU was opened on a run of WINDOW/2 present slots and streamed, and both
  paths stopped until its gap timeout. A PDU of up to WINDOW fragments is
  now opened only when whole, and a longer one, streamed from a full
  window, ends at once with eg_error when it waits on an empty slot while
  any carrier holds a fragment or a change is held for its carrier. The
  loss is then confined to that PDU.

The review of these rules (design review, section Release rules review)
added that a window filled behind a started PDU counts as full (F1), and
the two ends of a streamed PDU's wait above (F2, F4). Runs then found
that a head slot being written must count as full while the faster
release catches up with its writer (a 32-carrier gap-skip run lost 14,620
fragments without it), and that 2.2's backpressure case had to lose a
counter past the new read-ahead. Both levels hold GAP_TIMEOUT in the RTL,
2303 ticks at 16 carriers (2.2's limit, now stored at the write) and 2398
at 32. The 16-carrier cell count rose from 88,931 to 95,757, mostly
for the releasable run over the whole window.

The layouts use the committed flow with three changes, each from a
failure of its first run: the ingress buffers' early read clock pins
weigh lateness four times earliness (a 32-carrier run missed by 0.064 ns),
a register-gate group far from its gate takes a second buffer at its
centre (19 clock pins at up to 0.21 ns, typical, against 0.15), and the
final DEF writes a wire's branches ahead of its straight continuation
(sign-off's extraction read three spare tie nets as partial).

The metal-only change of 2.2 (`eco/eco2`, `flow/eco*.tcl` and their
scripts) is no longer built by `make signoff` or CI; it stays in the tree
and runs at commit `aefa6cc` (`make eco-final ECO=eco2` there), which
`make release-2.2` uses to rebuild 2.2's views for the comparison of the
16-carrier layout's.

## What 2.2 changed, and why

2.2 is a change of 2.1's metal layers alone, the first made on the spare
islands (specification, sections Gap timer and Metal-only change of
release 2.2; record 017). Main's RTL, testbench, model and flow stay 2.1's;
the change's RTL, bench and test patches, its spare patch and make
settings are in `eco/eco2`, and `make eco-final ECO=eco2` builds it on
2.1's routed database.

* Function. GAP_TIMEOUT is held to 2303 ticks: a value above it acts as
  2303 for every timer that starts from the cycle after the write, and the
  register holds 2303 a cycle later; 0 still acts as 1. Up to 2.1 a value
  above the limit made a carrier at full rate with distinct fragments on
  both paths lose every fragment after its next gap skip (28,393 at 2950
  ticks, 14,655 at 4095, on 2.1's RTL).
* Limit. The design review of the change (P1) found that a carrier whose
  egress is held back until the ingress buffers fill leads the missing
  counter by up to 95, not 64, so the safe timeouts are 2397 ticks at 8.51
  ns and 2719 at 7.50 ns (the earlier figures, 2404 and 2725, were a few
  ticks too long in that case). The hardware limit is 2303 (0x8FF), the
  largest value under 2397 whose compare reads only bits 11 to 8, so that
  the compare takes three spare cells.
* Where. The limit sits behind the register, on every load of its bits
  but the scan successor, because the write data arrive over Metal5 nets
  from the mover with too little slack for a compare ahead of it.
* Layout. 27 spares on six islands (94 to 423 um from the register) take
  the logic; no cell is added, removed, moved or resized. 71 nets change:
  the 27 new ones, 12 register outputs, 16 tie nets and 16 nets that 2.1
  had routed over the spares' open outputs. The stage holds every other
  wire as special wiring and routes the touched nets on Metal2 to Metal4
  under the held nets' spacing rule. Metal1 to Metal4 and Via1 to Via3
  change; Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and the
  base layers stay.
* Checks. `make eco-patch-check` drives all 4,096 register values through
  the spare patch (and five faulty patches must fail it); the full-rate
  runs above the limit (2950 and 4095 ticks) and the review's backpressure
  case at 8.51 ns lose nothing on 2.2 and fail on 2.1's RTL; the sign-off
  bench prints `skip_over_limit_lost`; the unit bench pins the boundaries.

## What 2.1 changed, and why

2.0's RTL, synthesis, floorplan, pins, macros, grid, clock trunk and
designed clock levels and reset spine are kept. What changed:

* Spare cells (specification, section Spare cells). A late fix to 2.0
  needed new base layers, since the layout held no spare cell. The
  placement script now lays 192 islands over the rows once the logic is
  legal, each of a scan flop, a mux, two XNORs, a NAND, a NOR, an AOI, an
  inverter, a buffer and a delay cell with three ties (194.2 um2), one
  island for each lattice cell of 135 um Manhattan reach, so that every
  logic cell lies within 150 um of a spare of each type. Inputs are tied
  within the island, outputs are open, the flops are unclocked and off
  the chains, and the spares are held in place and from sizing. They take
  2.15% of the cell area and 0.51 uW of leakage (typical, an estimate).
  `make spare-reach` checks count, mix, ties, open outputs, reach and
  share; on 2.0's layout it fails.
* Held nets (specification, section Reset and clock net noise). Placement
  warned that neighbours could move the reset spine by up to 0.73 of the
  supply. On 2.0's routed layout the estimate of `make reset-noise` is far
  lower on the spine (0.085 on sign-off's extraction, 0.358 on the
  flow's), but two nets of the scan_en tree are over the limit of 0.42 of
  VDD on the flow's extraction (0.502), which finds up to ten times the
  coupling of sign-off's on the same layout. The limit comes from circuit
  simulation of the kit's scan flops (`make reset-immunity`: RESET_B
  upsets at 0.477 of VDD with a clock edge inside a long glitch) less 0.05
  for supply noise. All 4,254 nets of the resets, the path reset requests
  to and from their synchronizers, rst_n, scan_en and scan_mode are routed
  at twice the spacing on Metal2 to Metal5; the worst estimate is 0.313.
* Final DEF. Sign-off's extraction read one spare tie net as open where
  the router had written a branch ahead of the path it starts on; each
  net's routing paths are now written in an order that the database
  reader follows (`scripts/def_order_paths.py`), with the same metal.
* Checks. The floorplan check, the scan-shift chain count and the
  hold-buffer share tell unclocked spares apart by their open outputs, so
  a spare that a later change connects counts as logic again.

## Power and area of 2.1

Sign-off's power at the typical corner on the workload run is 53.51 mW at
133.3 MHz against 53.80 mW for 2.0 (clock 18.56 mW, sequential 22.28 mW,
combinational 4.50 mW, macros 8.17 mW, leakage 0.026 mW in all). The cell
area grew 1.7% over 2.0's, by the spares' 37,275 um2; without them it is
0.5% smaller. Sign-off's size check counts the synthesized netlist, which
is 2.0's (88,931 cells).

## Power and area of 2.0

Sign-off's power at the typical corner on the workload run is 53.80 mW at
133.3 MHz against 50.69 mW for 1.2 at 117.5 MHz (`scripts/power_groups.py`
on power/instances.tsv of the recorded runs): registers 22.28 mW, clock
tree 17.50 mW, clock gates 1.32 mW, combinational 4.53 mW, macros 8.17 mW.
The clock is 13% faster, but the level below the register gates now
holds 1,456 small buffers (25,182 um2) in place of about 3,400
sg13g2_buf_16 (150,706 um2), so the cell area fell 8.4% from 1.2's and the
power rose 6%. Sign-off's size check counts 88,931 cells against 88,809.
The worst setup end is the release reader's committed count, from a
carrier's head (+0.112 ns, func, slow), and the worst hold end a scan
input of a carrier's head register (+0.091 ns, fast, both modes).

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

**2.4** and **3.2** are main's RTL with two more faults of the release
and configuration rules mended, laid out again on the outlines of 2.2 and
3.0 (above, record 020). Their figures are those of commit `bc4e3d9`. A
chip takes 2.4 or 3.2 with new masks of every layer ("gse_dedup
integration notes", section Releases 2.4 and 3.2).

**2.3** and **3.1** mended five faults of those rules and were laid out
again on the same outlines (record 019). Their figures are those of
commits `616decc` and `1f76971`.

**3.0** is the configuration gse_dedup_c32 (above, record 018). Its
figures are those of commit `66e2738`. A chip takes it as a block of its
own, four to a hub of 128 carriers ("gse_dedup integration notes", section
Release 3.0), with the cell name gse_dedup_c32. At that commit `make
signoff` built 2.1 and 2.2, kept their recorded sign-off when their final
DEFs came out as recorded, and built and judged 3.0.

**2.2** is a metal-only change of 2.1 on its spare cells that holds
GAP_TIMEOUT to 2303 ticks (above, record 017). Its figures are those of
commit `94cf43a`. A chip with 2.1's base layers takes it with new Metal1 to
Metal4 and Via1 to Via3 masks ("gse_dedup integration notes", section
Release 2.2). At that commit `make signoff` built and judged 2.1 and then
2.2.

**2.1** is 2.0's RTL laid out again with spare islands and the held-net
rule (above, record 016). Its figures are those of commit `9863aa3`.

**2.0** is the faster grade: core_clk at 7.50 ns (133.3 MHz) in place of
8.51 ns, with the function, ports, pins, outline, macros, floorplan and
every other target of 1.2. Record 014 laid out 1.2's RTL at 7.50 ns
(routed -0.254 ns, 142 failing ends) and grouped the failing ends by
class; record 015 keeps the runs that closed it. What changed and why:

* RTL. The release reader claims its bank reads from flops (bank claims,
  `219b418`): the worst class at 7.50 ns ran 60 levels from the
  scoreboard's head through the releasable flags, the release's open and
  the bank arbitration to the movers' write grants, which the layout could
  not close (-0.080 ns after every layout change). The head-of-window
  latency stays 8 cycles (7 when the query is already on the carrier), and
  a slot advance also claims the queried head, so a carrier with
  back-to-back PDUs reopens as in 1.2 (design review V1).
* RTL. The rx path reset reaches its parser through two flops on its rx
  clock (design review G17, `b3aa9ee`), so the ingress flops that the unit
  push feeds change only on rx edges. `make reset-domains` checks the
  netlist for such crossings (it fails on 1.2's, 2,042 destinations) and
  `make path-reset` runs path resets against traffic at several phases.
* Clock tree. The level below the 656 register gates is designed in the
  tree stage (groups of at most 8 registers by location, one buffer each,
  sized for the 150 ps clock-pin slew; `sg13g2_buf_16` for a group over
  0.7 mm from its gate). In 1.2 the tree builder put about 3,400
  sg13g2_buf_16 there (150,706 um2), which raised core_clk's mean arrival
  by 0.31 ns; now 1,456 buffers (25,182 um2), and the mean is 2.159 ns
  against 2.481 ns.
* Clock tree. The ingress buffers' read clocks come 0.3 ns ahead of their
  read registers, as the banks' do, since the 2P macro's read (6.95 ns
  with the derate) does not fit 7.50 ns clocked with its register.
* Placement. The synchronized core reset has a designed spine up the east
  column in place of a 43-buffer repair chain (recovery -0.061 ns at
  7.50 ns).
* Route stage. The ECO round on the routed database repeats while an end
  fails (at most three rounds).

The one-hot decodes and gap-timer cuts of record 014's plan (R2 to R6)
were not taken, since their classes pass on the routed database.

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

Each is rebuilt from its own commit in `build/releases/`, by the make
of that commit. `make release-2.0` builds 2.0 from its last commit
`0259fd7` to its final layout and views and requires the final DEF of
record 015 (sha256 7f234005f730..., the DEF that the recorded run's
sign-off report lists), which the rebuild in the recorded run of 2.1
matched; `make release-1.0` builds 1.0 to its final layout and
views, `make release-1.1` builds 1.0 and the ECO on it to the final
layout and views of 1.1 and requires the final DEF of record 010 (sha256
173b0edc7229...), which the rebuild in the recorded run matched, and
`make release-1.2` builds 1.2 from its last commit `2c552dc` to its final
layout and views and requires the final DEF of record 013 (sha256
e680eace8257...), which the rebuild in the recorded run of 2.0 matched. To sign
either off again, run `make signoff` in its folder
(`build/releases/1.1/src`). The
ECO stage (`flow/eco.tcl`) and the scripts that bind a patch and find its
points in a netlist stay on main for later ECOs, which put their patches
in `eco/NAME` and run as `make eco-TARGET ECO=NAME`.

## Status

Releases 2.4 and 3.2: a clean `make signoff SIGNOFF_FLAGS=--record` from
a fresh checkout of `bc4e3d9` with an empty build folder, on 8 threads,
built both levels and ended:

* 2.4 (final DEF sha256 7a548188d817...): `SIGNOFF PASS gse_dedup: 29
  passed; not applicable: frozen, rebuilt, levels, faults, record`, every
  goal met (period 7.50 ns, power 56.13 mW against 76.0 mW, die area at the
  frozen outline, bench_skip_recovery_lost and bench_skip_over_limit_lost
  0, mutants 93.3%).
* 3.2 (final DEF sha256 792f16e8d416...): `SIGNOFF PASS gse_dedup_c32: 29 passed; not applicable: frozen,
  rebuilt, levels, faults, record`, every goal met (power 61.07 mW,
  mutants 90%).

Own checks of that run. At both levels these passed: the floorplan
check, scan shift through all 16 chains, four-state reset on the RTL and
the netlist, head-of-window latency from the mark and from the rx eop
word, the full-rate runs, the port cases of that commit, the gating
checks on all 12 bench runs, the reset domains, the path resets, the unit
benches, the proof of the unit FIFO against 1.1, typical hold, the
hold-buffer share, IR at the hub's crossings, the spare islands' test
cases and the held-net noise on both extractions. These failed:

* `make head-latency-short`, the listed miss, at both levels.
* `make spare-reach`, on the island count alone: the check still held the
  layouts to 2.3's 194 and 3.1's 191 islands, where these layouts have 186
  and 193; at 3.2 the two islands past the count were also left out of
  its reach. With the counts set at `e682fbb`, the check passed on the same
  builds (worst reach 144.4 um at both, share 1.96% and 1.93%).
* At 2.4, `make clock-tree` (core_clk skew 0.765 ns), `make views-compare`
  (scan_in[0] hold under 2.2's budgets, -0.037 ns) and `make views-check`
  (the slow Liberty view 0.024 ns from the block). All three are listed
  in `signoff/pending` and under Open items. The first two come from the
  extraction, which now counts the kit's via resistance. Record 021 traces
  all three and shows them met on a trial layout of 2.4 whose settings
  are not yet the level's.
* At 3.2, `make views-check`: the slow and typical Liberty views differ
  from the block by up to 0.026 and 0.021 ns at the rx data inputs
  (listed). Its clock tree (core_clk skew 0.527 ns), 3.0's hand-off budgets
  (worst +0.020 ns) and the held-net noise (0.030 and 0.380 of VDD) were
  met, so 3.1's held scan_en net is closed.

Run after that commit, on the mended tests: `make port-faults` with the
case `port-pdu-lengths` passed at both levels. A CI trial (`bash .ci/run`
on a fresh clone with an empty HOME) of `42c159a` passed 27 steps of 27 in about 34 minutes. No release run
(`signoff run --release`) was made.

Runs after the release (record 022), none of which changes a released
layout:

* A clean `make signoff SIGNOFF_FLAGS=--record` from a fresh checkout of
  `a143cd2`, whose Makefile held trial E3's clock tree settings for main's
  level, with an empty build folder and an empty HOME, on 8 threads,
  built E3's final DEF (sha256 904836d7225f...) and ended `SIGNOFF PASS
  gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults,
  record` (setup +0.059 ns, hold +0.101 ns, power 56.28 mW). Its own
  checks passed but `make reset-noise` on the flow's extraction (scan_en
  net net45711 at 0.4201 of VDD against 0.42; 0.090 worst on sign-off's
  extraction) and `make head-latency-short`, the listed miss: core_clk
  and scan_clk skew 0.548 ns, the views within 0.0076 ns, 2.2's budgets
  met (worst +0.0437 ns). The same run built 3.2's final DEF byte for byte
  (792f16e8d416...) and ended `SIGNOFF PASS gse_dedup_c32: 29 passed`,
  its own checks as in record 020. The settings left main's level again
  at `7a6e7c6`.
* Trial E4 (E3 with every held net's smallest driver raised to
  sg13g2_buf_2) met the clock trees and left another scan_en net at 0.427
  of VDD on the flow's extraction.
* Trials C4 to C6 of 3.2 with the rx clock input buffers, a new choice of
  buffer_b's read clock net, the far-group floor and the earlier gates'
  tap: core_clk skew 0.675, 0.635 and 0.732 ns against 0.6.
* The final DEF is now read back and extracted as sign-off does (commit
  `af3656b`): a net whose pins that extraction leaves apart is written in
  another order of its paths, and the check fails where no order joins
  it. It joined the spare tie net that trial C3 of 3.2 had left open, and
  found no net apart on the released layouts of either level.
* CI trials (`bash .ci/run` on a fresh clone with an empty HOME): `a143cd2`
  passed 27 steps of 28 (`reset-noise-flow` failed, as above); `7a6e7c6`,
  with 2.4's settings, passed 28 of 28 in about 35 minutes and built 2.4's
  final DEF (7a548188d817...), and so did `ea83b1c`, the code of the last
  commit (28 of 28, about 35 minutes).

Releases 2.3 and 3.1 were signed off at `616decc` and `1f76971` with
`make signoff-level` and `make variant-signoff-level` on the working
build (record 019): `SIGNOFF PASS` at both, with the own checks passing
but `make head-latency-short` and, at 3.1, `make reset-noise` (one scan_en
net at 0.468 and 0.568 of VDD).

Earlier releases:

Release 2.2: a clean `make signoff SIGNOFF_FLAGS=--record` from a fresh
checkout of `94cf43a` with an empty build folder (8 threads) rebuilt 2.1
to its recorded final DEF (sha256 31f4fef47e5d...) and ended `SIGNOFF PASS
gse_dedup: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record` with every own check of 2.1 passing. It then built the change
(final DEF sha256 cc28526d2071...) and its views, and every own check of
the change passed: the floorplan check, scan shift through all 16 chains,
four-state reset, head-of-window latency, the full-rate runs with the gap
timeout at 2725, 2950 and 4095 ticks and the backpressure case, the gating
checks, the reset domains, the path resets, the unit benches, typical
hold, the hold-buffer share, the clock trees, IR at the crossings, the
views against the routed block and against 2.1's (2.1's hand-off SDC met
at every port, worst +0.140 ns), the spare reach (reported), its 23 cases,
the held-net noise on both extractions, the spare patch check with its
five faulty cases, and the change's tests on 2.1's RTL, each of which
failed there as it must. The change's sign-off command was killed by the
kernel for want of memory after 24 checks had passed, because a release
run of 2.1 had been started beside it; run again alone on the same build
it ended `SIGNOFF PASS gse_dedup_eco2: 30 passed; not applicable: rebuilt, levels, faults, record`, every goal met (period 7.50 ns, power 53.52 mW against 76.0 mW, bench_skip_recovery_lost and bench_skip_over_limit_lost 0, cells added, removed, resized and moved 0, 71 nets rerouted). The release runs (`signoff run signoff/NAME.toml --release`, 6 threads) on the build of the recorded run ended `SIGNOFF PASS gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults` (at `1f34abc`, 33 minutes) and `SIGNOFF PASS gse_dedup_eco2: 31 passed; not applicable: rebuilt, levels, faults` (at `04766f6`, which adds the recorded rows of the new level, 31 minutes), the record check holding all 23 recorded figures of 2.2. A CI trial (`bash .ci/run` on a fresh clone of `bb008be` (the CI step of main) with an empty HOME) passed 18 steps of 18 in about 24 minutes, the change's level among them. A second trial on a fresh clone of `2b74ea2`, which adds the plainer last line of `make spare-reach`, passed 18 of 18 in 23 minutes.

Release 2.1: a clean `make signoff SIGNOFF_FLAGS=--record` from a fresh
checkout of `9863aa3` with an empty build folder (68 minutes, 8 threads)
built the block to GDS and its views, rebuilt release 2.0 to its recorded
final DEF, and ended:

* `SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`, the period goal of 7.50 ns and the power goal
  of 76.0 mW (53.51 mW) met;
* every own check passed: the floorplan check, scan shift through all 16
  chains (path resets high and low), four-state reset on the RTL and the
  synthesized netlist, head-of-window latency, the full-rate runs (the
  two-fragment runs included) and the gap timeout at 2725 ticks and at
  2950, the gating checks on all 12 bench runs, the reset-domain check of
  the netlist, the path reset runs, the unit benches, the four proofs of
  the gated units against 1.1, typical-corner hold, the hold-buffer share,
  the clock trees, IR at the hub's crossings, the views against the routed
  block and against the views of 2.0, the spare islands and their 23
  cases, and the held-net noise on both extractions.

The release run (`signoff run signoff/gse_dedup.toml --release`) at
`8d5c704`, which adds only the recorded figures and documents, on the
build of the recorded run took 21 minutes and ended `SIGNOFF PASS
gse_dedup: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
the record check holding all 22 recorded figures. A CI trial (`bash
.ci/run` on a fresh clone of `8d5c704` with an empty HOME, the code of
main) passed 12 steps of 12 in 14 minutes.

The runs before it (record 016): a quick sign-off of run 5 (slack,
electrical, clocks) and a partial one (15 checks) passed; a whole run of
run 6 at `9884275` failed sign-off's parasitics check on one spare tie net
that its extraction read as open (the DEF path order, fixed in `9863aa3`),
and was stopped once its LVS and own checks had passed.

Release 2.0: a clean `make signoff SIGNOFF_FLAGS=--record` from a fresh
checkout of `7fe5e59` with an empty build folder (60 minutes, 8 threads)
built the block to GDS and its views, rebuilt release 1.2 to its recorded
final DEF, and ended:

* `SIGNOFF PASS gse_dedup: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record`, the period goal of 7.50 ns and the power goal
  of 76.0 mW (53.80 mW) met;
* every own check passed: the floorplan check, scan shift through all 16
  chains (path resets high and low), four-state reset on the RTL and the
  synthesized netlist, head-of-window latency, the full-rate runs (the
  two-fragment runs included) and the gap timeout at 2725 ticks and at
  2950, the gating checks on all 12 bench runs, the reset-domain check of
  the netlist, the path reset runs, the unit benches (the scoreboard at 32
  and 16 carriers), the four proofs of the gated units against 1.1,
  typical-corner hold, the hold-buffer share, the clock trees, IR at the
  hub's crossings, the views against the routed block and against the
  views of 1.2.

The first such run, at `2dd0221` on the layout before the sg13g2_buf_16
fix, failed sign-off's clocks check on 13 clock pins at 175 ps (typical,
limit 150 ps) and two own checks, IR at the crossings (held to 1.2's
power) and the view comparison (the new path-reset arcs); all three were
fixed before `7fe5e59` (record 015, design review C6). The release run
(`signoff run signoff/gse_dedup.toml --release`) at `fb03482`, which adds
only the recorded figures, on the build of the recorded run took 19
minutes and ended `SIGNOFF PASS gse_dedup: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, the record check holding all 22
recorded figures.

Release 1.2's recorded run at `aae9e8b` (70 minutes) ended `SIGNOFF PASS
gse_dedup: 29 passed` with every own check, and its release run `30
passed` (record 013).

The direct flat proof of a synthesized netlist against the RTL
(`make equiv-rtl`) does not finish, because the search stalls on the
release aligner's queue. CI proves the placed netlist against the RTL
unit by unit instead (`make equiv-chain`, record 006), and sign-off's own
equivalence and RTL checks pass. `signoff/pending` lists the open items
of 2.4 and 3.2.

## Open items and known weaknesses

Open in releases 2.4 and 3.2:

* Clock skew of 2.4 (listed in `signoff/pending`): core_clk's sinks span
  0.765 ns at slow against 0.6 (`make clock-tree`). The two ingress
  buffers' read clock pins are taken early on purpose for their read
  paths and arrive at 1.782 and 1.917 ns; the registers arrive at 2.008 to
  2.547 ns (0.539 ns). Cause, traced in record 021: routing made the pair
  taps' and the register gates' regions end 0.1 to 0.25 ns later than the
  south tap's, against the estimate that the clock tree stage balanced
  them on. Trial E3's settings (routed allowances in that balance, the
  gates' tap on the first trunk buffer, rx clock input buffers, `make
  final FLOW_ENV='$(TRIAL_E3_ENV)'`) met 0.548 ns for core_clk and
  scan_clk and passed sign-off in a clean run (record 022), but left one
  scan_en leaf net at 0.4201 of VDD on the flow's extraction against the
  held-net limit of 0.42, and a floor of sg13g2_buf_2 for the held nets'
  drivers (trial E4) left another at 0.427. A layout that meets the skew
  and that limit together is still to be found.
* Hand-off budgets of 2.4 (listed): under 2.2's hand-off constraints
  scan_in[0] misses hold in shift mode at fast by 0.037 ns (`make
  views-compare`). The flow's extraction now counts the kit's via
  resistance, as sign-off's did, and the block's clock arrives 0.11 to
  0.13 ns later than 2.2's views give. The views of 2.3, 3.1 and earlier
  releases were made with a tenth of that resistance. On 2.2's layout,
  extracted again with the kit's, the mean core_clk arrival at slow moved
  from 2.061 to 2.137 ns and the latest from 2.197 to 2.319 ns (every tenth
  sink, nominal capacitance), so those views give arrivals early by about
  0.08 to 0.12 ns. The other releases' layouts were not measured. Trial E3
  met 2.2's budgets at every port (worst +0.0437 ns, record 022).
* Liberty views of 2.4 and 3.2 (listed): the slow view differs from the
  routed block by up to 0.024 ns (2.4) and 0.026 ns (3.2) at the rx data
  inputs, and 3.2's typical view by 0.021 ns, against 0.020 ns (`make
  views-check`). Cause, traced in record 021: each rx clock pin drives
  about 0.8 mm of wire (0.12 pF) to its mux, which a Liberty view holds as
  a lumped pin capacitance, so the driving cell at the top is 0.016 ns
  slower than on the block's extracted network. With a buffer beside each
  rx clock pin, trial E3's views matched within 0.0076 ns and trial C3 of
  3.2 within 0.0072 ns. C3 missed setup by 0.001 ns on buffer_b's read
  path; trials C4 to C6 (record 022) chose an earlier read clock net for
  it, which met setup in C4, but missed core_clk's skew (0.635 to 0.732
  ns): the far register-gate groups came latest, and 3.2's routed
  allowances for the tap balance have not been measured.
* Head-of-window latency where the first egress word needs more than the
  head slot and a next slot of over 8 bytes (design review D2, listed in
  `signoff/pending`): 9 core cycles for first fragments of 4 and 6 bytes,
  11 for three of 2 bytes and 15 for eight of 1 byte, against the target
  of 8 (`make head-latency-short`, at both levels). The first egress word
  waits for 8 bytes, and the release reads at most two slot words a cycle
  and a one-word slot alone.
* PDUs whose first two fragments add up to 8 bytes (1 and 7, 4 and 4, 7
  and 1) leave their first word a cycle earlier, by the reader's
  schedule, and then miss a cycle while the third fragment's bytes arrive: 932 of 1,751 short shapes of
  the sweep in `make port-rate-eight-eight` have a cycle without eg_valid,
  against 910 before. The rule of section Release allows a gap after a
  read of fewer than 8 bytes.
* A PDU longer than the window is streamed and loses its rest, ended with
  eg_error, when it waits on an empty slot while any carrier holds a
  fragment or a change is held for its carrier (design review F3): a
  carrier whose window fills while it streams ends it, even when the
  PDU's own fragments come on the other path. With distinct fragments on
  the two paths, a fragment tested WINDOW past the head before the slots
  behind it are filled is dropped as ahead, and the PDU ends at that slot.
  The specification states both as the limit of the window.
* Two-fragment PDUs of two-word frames, which GSE does not allow but the
  ingress accepts, are lost on one carrier at full rate: 11,213 of 12,000
  at 16 carriers and 11,777 at 32 (`make full-rate-two-word`); over every
  carrier none is lost (4,320 before the reader change).
* The path skew that loses nothing after a fragment lost on each path is
  15 frames at 7.50 and 8.51 ns at 32 carriers (D3, `make full-rate-skew`),
  not run at 16.
* The sign-off bench's runs take about 68 s together under load, over the
  tool's guidance of 40 s. The sign-off bench catches 93.3% of its mutants
  at 16 carriers and 90% at 32. Of the survivors, a missed E in one
  carrier's run tree (both levels), a stuck full-window root (32 carriers),
  the opening pair's slot and the end of a streamed wait on a held change
  (32 carriers) are caught by own port cases (`make port-pdu-lengths`,
  `port-rate-first-slot`, `port-held-change-stream`), each seen to fail
  with the mutant put in by hand. The ingress flush after a refused frame
  has no effect at the ports. A stuck bit of one carrier's `open_moved_q`
  is neither shown reachable nor ruled out.
* Inside the build folder the views, DEF and GDS of gse_dedup_c32 keep the
  RTL's module name, gse_dedup; only `make variant-handoff VARIANT=c32`
  renames the cell (design review D5).
* The protocol models keep their smallest window of 4 slots and do not
  model the new opening rule or the end of a streamed PDU's wait.
* The clock-gating proof of the scoreboard against 1.1 (`make
  equiv-gating`) holds up to `aefa6cc`; the scoreboard's function changed
  since, so only the unit FIFO is proven and the gating checks on every
  bench run (`make gating-checks`) hold the scoreboard's gates.
* The release reads ahead into an 8-word queue, so while eg_ready is low
  the head of a carrier with one-word PDUs moves 12 slots, 2 more than
  before. 2.2's backpressure case (P1) now loses counter 13 to stay the
  worst case; nothing is lost after the skip at both levels, with no
  margin measured beyond that case.

Open from release 2.2 (2.3 keeps none of its metal-only change, so P2 and P6 no longer apply to the new layout):

* Spare reach after the change (design review P2). The 27 used spares
  leave cells near the scoreboard without a spare of seven types within
  150 um (worst 401 um for NAND2). No metal-only change can restore them,
  so at the change's level `make spare-reach` reports the reach of the
  spares left without judging it; a later fix near the scoreboard has
  fewer spares. Of the 80 logic spares in the ten islands nearest the
  register, 24 lie under wires that must stay (Metal5, clock and held
  nets), which 2.1 routed over the spares' open outputs.
* Seven masks change (Metal1 to Metal4, Via1 to Via3). Register outputs
  and two nets that ran on Metal4 are routed again as a whole; keeping
  their Metal4 wires and cutting them on a lower layer was not tried
  (P6).
* Scan capture through the held value is not simulated; the chip's
  patterns must be made again from the 2.2 netlist (P4). Parts with 2.1's
  metal layers take every value, so software must itself write no more
  than 2303 where such parts may exist (P3).
* The backpressure run (P1) has little margin: with the limit at 2397 or
  2400 it still loses nothing, only 2401 fails, and it runs one tick phase.
  It reads internal names of the ingress and scoreboard.
* The sign-off bench's runs take about 42 s in all on 2.2 (46 s under
  load), over the sign-off command's guidance of 40 s: the three waits of
  2303 ticks take about 16 s, and the two rounds at 2302 and 2304 share one
  wait, which relies on a timer taking the timeout when it starts. The
  compare mutant `>=` for `>` is equivalent and cannot be killed.
* The full-rate runs that write GAP_TIMEOUT count one fragment lost
  behind the head (the limit and held cases of 2.1 and 2.2; the
  over-limit case adds its loss to it). Traced on 2.2's RTL
  (record 017, section The fragment behind the head): it is counter 0 on
  path A, which reaches the scoreboard after path B's counter 1 because the
  configuration frame goes ahead of it on path A. The head is taken from
  the carrier's first fragment (specification, section Copies and
  window), so counter 1 starts the carrier and counter 0 is late. The block behaves as
  specified; the bench counts that fragment among those lost while waiting
  and no check judges it.

Open in release 2.1, still true of 2.2:

* The enables of the 672 register clock gates share the gate cell's input
  stage with scan_en but switch in normal operation, so they are neither
  under the held-net rule nor in `make reset-noise` (design review N2).
  Taken as held, 201 of their nets were over 0.44 of VDD on the flow's
  extraction (worst 0.598) and 3 on sign-off's (worst 0.489) on run 5 of
  record 016. Noise on such sampled nets, and on D pins in general, needs
  an analysis with timing windows that the project does not have.
* The route stage still warns that neighbours could move
  reset_spine_5_net by 0.63 to 0.69 of the supply, by an
  estimate whose model it does not give. `make reset-noise`, with the
  specification's model, gives that net 0.278 of VDD on the flow's
  extraction and under 0.01 on sign-off's, against the limit of 0.42. It
  is the spine segment that crosses the bank stack on Metal5 to the west
  tap; a branch of its own for that tap was not tried. On 2.0 the same
  warning gave 0.62 on one net after routing.
* The two extractions split the same capacitance differently, the flow's
  finding up to ten times sign-off's coupling on long nets; the check
  takes both, and no measurement decides between them.
* The 0.05 of VDD kept below the flop immunity for supply noise rests on
  no dynamic IR analysis.
* No spare flop has been hooked to its clock and reset trees yet (2.2
  uses logic spares only).
* The one-hot test and mark decodes and the registered gap-timer cuts of
  record 014's plan (R2 to R6) are not in 2.0 or 2.1; their classes pass
  on the routed database.
* core_clk's skew is 0.541 ns against 0.6 ns: the ten macro clock pins are
  taken about 0.3 ns early on purpose, so the margin is 0.06 ns.
* Two-fragment PDUs of two-word frames, which GSE does not allow but the
  ingress accepts, are lost at full rate (design review V2), as in 1.2
  and 2.0.
* An rx path reset of three to seven core cycles may let one complete frame
  through, and one shorter than an rx period may be missed by the parser
  (the specification, section Reset).

Of release 1.2, still true of 2.0 and 2.1 unless the item says otherwise:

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
  part of the level; neither was tried. In 2.0 the designed level below
  the gates brought the mean to 2.159 ns (slow) and 0.875 ns (fast).
* Setup margin is +0.069 ns (1.1: +0.118 ns), on a path inside mover A
  from the descriptor's carrier to its counter, which passes no gate.
* The cell area rose 2.1% over 1.1's, although synthesis lost 12,548 cells:
  the tree builder puts about 3,400 sg13g2_buf_16 below the gates (about
  150,000 um2, 0.1 mW), and hold repair added 2,500 hold cells where the
  gated registers capture later (2.52% of cell area). Runs with smaller
  cells below the gates cost 0.07 to 0.15 ns of skew (record 013). Fixed
  in 2.0: the level is designed in the tree stage (25,182 um2), and the
  cell area is 1,703,690 um2.
* An asynchronous rx path reset clears the ingress's unit push at any
  time, and the push feeds the descriptor gates and the write pointer on
  the block reset. Near an rx edge this can leave a gate latch or a
  pointer bit metastable (design review G17). The hazard is in 1.0 and
  1.1 too, at the descriptor multiplexer. It is not changed in 1.2, and
  fixed in 2.0 (the path reset passes the rx synchronizer).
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
  1.1, 1.2 and 2.0. None changes what the interface fixes at the ports:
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
  At 2.0's 7.50 ns the limit is 2725 ticks, the same 0.327 ms, and the two
  runs are at 2725 and 2950 ticks (none of 31,092 lost; all 28,393 lost);
  in that bench the limit lies between 2730 and 2731 ticks.
* The mover unit bench is written for 32 carriers and runs there; the
  scoreboard bench runs at 32 and at the block's 16.
* The cycle model was cut to two frames, one configuration write and
  short queues to stay under five minutes (4.5 minutes), and leaves out
  timer values, the per-carrier open tracking and the drop counted a cycle
  after its test; the sizes added for the 1.1 skip leave out further items
  (see the design review, protocol models).
* The Liberty views have no shift mode, and the handed-over shift-mode SDC
  is tighter on outputs than the project's, up to 0.150 ns in 2.0
  (eg_data[21], slow; 1.2: 0.096 ns; 1.1: 0.14 ns), because a fixed arrival cannot follow
  the timer's common-path credit. Coupling from
  the hub's TopMetal2 signals over the block has not been analysed.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on lock, design, bench, mutants and coverage; the unit benches
(`make unit`); the flow through placement; equivalence of the placed
netlist, against the RTL as synthesis read it and unit by unit against the
RTL as written; the early sign-off; the floorplan check; the project's own
simulations (`make own`: scan shift through every chain, four-state reset,
head-of-window latency from the mark and from the rx eop word, smallest
frames at full rate with the gap-skip cases, two-fragment PDUs, the gap
timeout at its limit and above it, 2.2's backpressure case, two-word
fragments, the port cases of `make port-faults`, the gating checks on
every bench run, the reset domains and the path resets); the layout to its
final database, whose DEF is read back and extracted as sign-off does
(the join check: a net whose pins the extraction leaves apart is written
in another order of its paths); the spare islands of the final DEF and
their test cases; the join check's cases; the held-net noise on the flow's extraction; and the renamed hand-off's
cases. The steps named variant-* run the same at gse_dedup_c32: its bench
with mutants and coverage, unit benches, full-rate runs (all carriers,
the limit, the 3.0 review's long-PDU and skew cases), the port cases,
placement, the proofs of the placed netlist, the early check and the
floorplan check.

`make signoff` builds each level to GDS, writes its hand-off views (`make
views`: GDS, LEF, Liberty, netlist, SPEF, SDC and the hold-buffer report),
runs the whole sign-off and then the own checks: `make check`, `make own`,
`make unit`, `make equiv-gating` (the unit FIFO against 1.1's RTL),
`make routed-checks` (typical hold, hold buffers, clock trees, IR at the
hub's crossings), `make views-check`, `make views-compare` (against the
views of the release before, which `make release-2.2` and `make
release-3.0` rebuild from `aefa6cc` and hold to their recorded final
DEFs), `make spare-reach`, `make reset-noise` and `make
head-latency-short`, the listed miss, and `make def-join-cases`. `make variant-TARGET VARIANT=c32`
writes the configuration's sources into `build/gse_dedup_c32/src` and
runs TARGET there; `make variant-handoff VARIANT=c32` copies its views
under the cell name gse_dedup_c32. The sign-off of main's level reads a
copy of the sources whose bench carries `level/bench.patch`, which `make
level-sources` writes. `make model` runs the protocol models (outside CI;
it needs the Debian package rumur), and `make reset-immunity` simulates
the kit's scan flops against reset glitches (outside CI; it needs
ngspice).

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
| `flow/` | one script per layout stage, the ECO stages and the pin table |
| `eco/` | patches, spare patch and settings of a change made on a release's layout (2.2's, built at `aefa6cc`) |
| `variant/` | defines, settings and testbench patch of a configuration |
| `level/` | the sign-off bench patch of main's level |
| `scripts/` | checks of the placed and routed design, the final DEF's path order and join check, GDS streaming |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, versions |
