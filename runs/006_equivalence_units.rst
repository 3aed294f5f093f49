Equivalence of the placed netlist with the RTL, unit by unit
============================================================

CI proved the placed netlist only against the RTL as synthesis read it,
which takes on trust the register bits that synthesis found constant or
equal to another. The direct proof of the synthesized netlist against the
RTL as written (``make equiv-rtl``) had not finished in 40 minutes. These
runs used the frozen RTL, the placed netlist of the last layout build and
four threads.

Cause
-----

We ran ``make equiv-rtl`` again with a budget of 900 s. Within its first
minute the checker had settled every register of the design but 591 bits,
all in the release unit: the aligner's six queue words, its held word,
its stage registers and pointers, and three room flags of the reader that
depend on what the aligner consumes. The rest of the budget went on these,
and the run ended without an answer at 774 s, naming the aligner's stage
data as registers that runs from unreachable states make differ. The
aligner reads its queue at the read pointer, which can pass the end of the
six entries, so the RTL reference holds x there. The read is never past the
end in a reachable state, but the flat search does not find that bound
among 12,000 registers. Letting an x of the RTL take any value did not help
either: the search then stalled at 944 s on the address of bank slice 0.

Synthesized and proven alone, the aligner passed in 27 s, so the difficulty
is the size of the flat search and not the aligner.

Fix
---

``make equiv-chain`` splits the proof by the units of the top (ingress,
unit FIFO, mover, scoreboard, bank array and release). A second synthesis,
read only by the proof, keeps these modules with the ports of the text, and
the flat netlist stays the one that is laid out. Each unit is proven
against the whole RTL with the other units as black boxes on both sides,
so the top's glue, clock muxes and reset synchronizers are in every job,
and the boxes' pins are compared. The placed netlist is then proven against
the hierarchical netlist register by register. The method reads the ports
of the top's units only, so it holds while the units change inside.

The composition rests on the usual argument for black boxes: a unit's
inputs are proven equal in the jobs of its neighbours, so equal outputs of
each unit follow by induction over time, as the design has no
combinational loop.

=============  ========  =================  ===========
job            time (s)  registers          answer
=============  ========  =================  ===========
flat, RTL      900       12,330             none
ingress        0.3       404                equal
unit FIFO      7.8       2,110              equal
mover          0.3       1,168              equal
scoreboard     7.1       6,761              equal
bank array     0.3       1,166              equal
release        15.0      846                equal
placed         13.2      12,385 / 12,346    equal
=============  ========  =================  ===========

Times are the checker's own. Registers count the glue in each unit job,
and for the placed job the clock gates too. The whole target, with the
second synthesis (about 25 s) and the six references, took 1 min 20 s.

The hierarchical synthesis has 39 register bits more than the flat one,
which flat synthesis drops because nothing reads them: the low three bits
of both unit FIFOs' queue counts and bit 30 of path B's unit descriptors.
The placed job passes with them unpaired, since nothing reads them.

Checks and gaps
---------------

A nor2 put in place of a nand2 in the release unit of the hierarchical
netlist failed both the release job and the placed job, and the same swap
in a mover failed the mover job. The proofs cover functional mode, with
scan_en and scan_mode held low, after rst_n has been held. The flat
``make equiv-rtl`` still stops without an answer, and we did not run it to
its full budget again.

From a new synthesis and placement of the committed scripts,
``make equiv equiv-chain`` on four threads took 3 min 22 s in all, of which
the unit-by-unit proof took about 1.5 minutes, and every job passed. In
``make ci`` it runs after ``make equiv``.
