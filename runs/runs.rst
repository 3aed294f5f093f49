Runs
====

One row per run of the flow that decided something. WNS and TNS are
core_clk setup at the slow corner; hold is the worst hold slack over the
corners timed; overflow is global-route overflow in tracks; area is the
standard-cell area.

======  ==============  ===========  ========  ========  ======  ========  =====  ============
record  stage           commit       WNS (ns)  TNS (ns)  hold    overflow  DRC    area (um2)
======  ==============  ===========  ========  ========  ======  ========  =====  ============
001     synthesis 32    60818c2      -1.16     -725.0    -       -         -      1,431,100
001     synthesis 16    60818c2      -1.33     -1453.1   -       -         -      1,331,899
002     placement 1     7c80285      -0.674    -36.8     -       6,712     -      -
002     placement 6     ca8fdc7      +0.504    0.0       -       434       -      1,721,000
003     route, run 1    10dd7a2~     +0.164    -         -0.033  -         0      -
003     route, run 2    10dd7a2~     +0.062    -         +0.100  -         0      -
003     route, run 5    10dd7a2      +0.117    0.0       +0.101  0         0      1,800,892
003     sign-off        10dd7a2~     +0.125    0.0       +0.100  -         0      1,798,274
004     route, run 3    121c7b2      +0.257    0.0       +0.056  0         0      1,792,771
004     route, run 5    c3eeb21      +0.114    0.0       +0.060  0         0      1,778,390
004     route, run 6    9ece863      +0.114    0.0       +0.117  0         0      1,785,070
004     slack, run 6    9ece863      +0.101    0.0       +0.100  -         -      -
004     route, run 7    e8f693b      +0.108    0.0       +0.119  0         0      1,784,277
004     route, run 8    4e989d2      +0.118    0.0       +0.112  0         0      1,798,967
004     slack, run 8    4e989d2      +0.173    0.0       +0.102  -         -      -
005     IR, crossings   10dd7a2      -         -         -       -         -      -
006     equivalence     64efbed      -         -         -       -         -      -
007     synthesis 16    2fa19e7      -1.57     -907.7    -       -         -      1,356,113
007     synthesis 16    8f6ff1c      -1.24     -277.3    -       -         -      1,340,390
008     route, run 1    39db988      +0.074    0.0       +0.073  0         0      1,797,640
008     route, run 2    565cf10      +0.184    0.0       +0.060  0         0      1,802,781
008     route, run 2E   6f4f03d      +0.246    0.0       +0.085  0         0      1,802,844
008     sign-off        920ea59      +0.246    0.0       +0.085  -         0      1,802,844
009     1.0 RTL tests   a85a5a0      -         -         -       -         -      -
010     ECO, run 1      a85a5a0~     -11.948   -         +0.103  0         0      -
010     ECO, run 2      a85a5a0~     -         -         -       0         40430  -
010     ECO, run 3      a85a5a0~     -2.985    -         +0.103  0         0      -
010     ECO, run 4      a85a5a0~     -0.678    -         +0.103  0         0      1,813,246
010     ECO, run 5      a85a5a0~     +0.106    0.0       +0.103  0         0      1,822,505
010     ECO, run 6      a85a5a0      +0.106    0.0       +0.103  0         0      1,820,986
010     sign-off        a85a5a0      +0.118    0.0       +0.098  -         0      1,820,986
010     sign-off        a59cc0c      +0.118    0.0       +0.098  -         0      1,820,986
011     1.1 RTL tests   d751325      -         -         -       -         -      -
012     route, 1.1      6dcb8f0      +0.088    0.0       +0.103  0         0      1,798,577
013     route, run 2    be51c1d~     +0.100    0.0       +0.106  0         0      1,839,798
013     route, run 5    be51c1d~     +0.142    0.0       +0.101  0         0      1,845,120
013     route, run 6    be51c1d      +0.147    0.0       +0.103  0         0      1,863,391
013     slack, run 6    be51c1d      +0.271    0.0       +0.096  -         -      -
013     route, run 10   390d0c3~     +0.190    0.0       +0.107  0         0      1,854,934
013     route, run 11   390d0c3~     +0.105    0.0       +0.104  0         0      1,756,740
013     route, run 12   2d8ff6f      +0.163    0.0       +0.124  0         0      1,860,134
013     sign-off        2d8ff6f      +0.069    0.0       +0.114  -         0      1,860,130
013     sign-off        aae9e8b      +0.069    0.0       +0.114  -         0      1,860,130
014     route, 1.2@7.5  ec64c4a      -0.254    -         +0.096  0         0      -
015     route, run 1    7605d79      -0.219    -         -       0         0      -
015     route, run 4    1f324a8~     -0.080    -         -       0         0      -
015     route, run 6    219b418      +0.078    0.0       +0.128  0         0      1,709,747
015     sign-off        2dd0221      +0.013    0.0       +0.102  -         0      1,709,747
015     route, run 7    ea9a1a4      +0.105    0.0       +0.099  0         0      1,703,693
015     sign-off        7fe5e59      +0.112    0.0       +0.091  -         0      1,703,690
016     route, run 5    367f7a1      +0.087    0.0       +0.098  0         0      1,730,241
016     route, run 6    12d1f1f      +0.118    0.0       +0.104  0         0      1,732,115
016     sign-off        9884275      -         -         -       -         -      -
016     sign-off        9863aa3      +0.128    0.0       +0.098  -         0      1,732,115
017     ECO, run 3      b7557c9~     -0.682    -         -       -         -      1,732,115
017     ECO, run 4      b7557c9~     -0.251    -         -       -         -      1,732,115
017     ECO, run 5      b7557c9~     -1.792    -         -       -         -      1,732,115
017     ECO, run 6      b7557c9~     +0.523    -         +0.547  0         0      1,732,115
017     ECO, run 7      b7557c9      +0.727    -         +0.529  0         0      1,732,115
017     ECO, run 8      fc0a657      +0.460    -         +0.530  0         0      1,732,115
017     sign-off        fc0a657      +0.128    0.0       +0.098  -         0      1,732,115
017     ECO, run 9      666444a      +1.615    -         +0.420  0         0      1,732,115
018     synthesis 32    1cb4ff5      +0.028    -         -       -         -      1,356,803
018     placement 1     71eddaa      -0.078    -2.675    -       -         -      -
018     route, run 1    71eddaa      +0.049    0.0       +0.100  0         0      1,858,666
018     slack, run 1    71eddaa      +0.047    0.0       +0.086  -         -      -
018     route, run 2    1cd882e      +0.049    0.0       +0.100  0         0      1,858,666
018     sign-off        66e2738      +0.047    0.0       +0.086  -         0      1,858,666
019     2.3 route 1     9a970f2~     +0.087    -         +0.102  0         0      1,822,073
019     2.3 route 2     c4631c4      +0.046    -         +0.091  0         0      -
019     2.3 sign-off 2  c4631c4      +0.021    0.0       +0.088  -         0      1,826,121
019     2.3 route 3     616decc      +0.086    -         +0.098  0         0      -
019     2.3 sign-off 3  616decc      +0.010    0.0       +0.096  -         0      1,827,778
019     3.1 route 1     a4cf25a~     -0.064    -         +0.102  0         0      1,934,882
019     3.1 route 2     aab5a39      +0.083    -         +0.105  0         0      1,948,818
019     3.1 route 3     c4631c4      +0.100    -         +0.104  0         0      -
019     3.1 sign-off 3  1f76971      +0.080    0.0       +0.084  -         0      1,941,328
020     2.4 route 1     db3d62b      +0.063    -         +0.101  0         0      1,840,618
020     2.4 slack 1     db3d62b      -0.006    -         -       -         -      -
020     2.4 route 2     889afee      +0.094    -         +0.101  0         0      1,840,711
020     2.4 slack 2     889afee      -0.006    -         -       -         -      -
020     2.4 route 3     bc4e3d9      +0.076    -         +0.110  0         0      1,844,936
020     2.4 sign-off    bc4e3d9      +0.108    0.0       +0.060  -         0      1,844,936
020     3.2 route 1     db3d62b      +0.045    -         +0.104  0         0      1,938,681
020     3.2 slack 1     db3d62b      -0.024    -         -       -         -      -
020     3.2 route 2     889afee      +0.045    -         +0.104  0         0      1,938,695
020     3.2 slack 2     889afee      -0.024    -         -       -         -      -
020     3.2 route 3     bc4e3d9      +0.019    -         +0.103  0         0      1,941,130
020     3.2 sign-off    bc4e3d9      +0.006    0.0       +0.101  -         0      1,941,130
021     2.4 trial E3    87391a9      +0.028    -         +0.102  0         0      -
021     2.4 E3 slack    87391a9      +0.059    -         +0.101  -         -      -
021     3.2 trial C3    87391a9      -0.032    -         +0.103  0         -      -
021     3.2 C3 slack    87391a9      -0.001    -         -       -         -      -
022     E3 sign-off     a143cd2      +0.059    0.0       +0.101  -         0      1,844,717
022     2.4 trial E4    0bc71ae~     +0.095    -         +0.104  0         0      -
022     3.2 trial C4    8f8cf16~     +0.112    -         +0.100  0         0      -
022     3.2 C4 slack    8f8cf16~     met       -         -       -         -      -
022     3.2 trial C5    a143cd2~     -0.023    -         +0.106  0         0      -
022     3.2 trial C6    a143cd2~     +0.099    -         -       0         0      -
======  ==============  ===========  ========  ========  ======  ========  =====  ============

Record 022's E3 row is the whole sign-off of trial E3's layout in a clean
``make signoff`` (not a release: its flow-extraction held-net estimate
failed), its trial rows the flow's figures after the last ECO round, and
the C4 slack row sign-off's slack check alone (met; its figure was not
kept). Runs marked ~ were made from the commit with the trial's settings
uncommitted.

Record 021's trial row gives the flow's own figures after its last ECO
round, and its slack row sign-off's quick checks. Route rows give sign-off's worst setup and hold (the flow's own figures
for run 5 of record 003, the runs of record 004 and run 2 of record 008),
DRC from the router's
checker; the sign-off row is the whole run on an intermediate layout of the
flow before 10dd7a2, and the slack row sign-off's slack check alone. The
sign-off row of record 008 is the recorded whole run, with DRC from the
kit's deck. Overflow after
detailed routing is 0 in every routed run.

The IR row checks the routed layout of run 5 fed only at the hub's strap
crossings: 0.114% worst (VSS) by ``make ir-crossings`` and 0.097% (VDD)
by sign-off's IR check, against 2% per rail.

The equivalence row is a proof of the placed netlist against the RTL and
has no layout figures.

Record 009 runs the tests of release 1.1 on the RTL of 1.0, with no
layout; record 011 runs the gap timeout at its limit and above it on the
RTL of 1.1 (and of 1.0), with no layout. The ECO rows of record 010 give the flow's own timing of the
routed ECO (slow corner, maximum RC; hold at fast) and DRC from the
router's checker; runs 1 to 5 were made from uncommitted states of the
ECO stage before a85a5a0. Its first sign-off row is the whole run of
``signoff/gse_dedup_eco1.toml`` on the layout of run 6, before any run was
recorded, and the second the recorded run of the clean ``make signoff``,
on the same layout, both with DRC from the kit's deck.

Record 012 is release 1.1's RTL laid out again by the committed flow, the
starting point of 1.2, and record 013 the layout runs of the gated RTL of
1.2; both give the flow's own timing after its routed repair round, and the
slack row of record 013 sign-off's slack check alone. Runs of record 013
marked ~ were made from uncommitted states of the tree stage. Its two
sign-off rows are the recorded clean runs, the second after two own checks
were fixed, with DRC from the kit's deck.

Record 014 is 1.2's RTL laid out at 7.50 ns and record 015 the layout
runs of release 2.0; their route rows give the flow's own timing after
the routed ECO round (run 4 of record 015 made from an uncommitted state
before 1f324a8). The first sign-off row of record 015 is a whole run that
failed sign-off's clocks check only, the second the recorded clean run
of 2.0, both with DRC from the kit's deck.

Record 016 is the layout of release 2.1 with spare islands and the
held-net rule. The first sign-off row is a whole run stopped after sign-off's
parasitics check failed on one spare tie net (no figures recorded), the
second the recorded clean run, both with DRC from the kit's deck.

Record 017 is the metal-only change of release 2.2 on 2.1's final layout.
Its ECO rows give the flow's worst setup and hold through the patch (the
block's own worst paths stay 2.1's), DRC from the router's checker; the
cell area is 2.1's, since no cell is added. Runs 1 and 2 stopped in the
stage (no figures). The sign-off row is the whole run on run 8's layout,
with DRC from the kit's deck.

Record 018 is the configuration gse_dedup_c32 of release 3.0. Its
synthesis row gives the layout estimate of synthesis (no fan-out wires),
its route rows the flow's figures after the route stage's ECO round, and
run 2 (the frozen outline) gave run 1's final DEF byte for byte; the
sign-off row is the recorded whole run, with DRC from the kit's deck.

Synthesis slacks are with fan-out wires and before repair, and synthesis
areas leave out buffers and ties. Placement areas
include scan flops and repair buffers. Hold and DRC are not measured before
the clock tree and routing.

Record 019 is the layout of releases 2.3 and 3.1 after the release rules
were mended; its route rows give the flow's timing after the route stage's
ECO round, and its sign-off rows the whole runs, with DRC from the kit's
deck (run 2 of 2.3 was replaced for its clock skew). Runs marked ~ were
made from uncommitted states.

Record 020 is the layout of releases 2.4 and 3.2. Its route rows give the
flow's timing after the route stage's last ECO round, its slack rows
sign-off's slack check alone, and its sign-off rows the whole runs of a
clean ``make signoff``, with DRC from the kit's deck. The flow's
figures of runs 1 and 2, and those of earlier records, rest on an
extraction with a tenth of the kit's via resistance.
