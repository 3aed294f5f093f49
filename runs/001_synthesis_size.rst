Synthesis at 32 and 16 carriers
===============================

The first synthesis of the full RTL was run at both settings of the sizing
parameter, slow corner, with registers kept and the wire estimate from the
technology LEF (``make synth`` and ``make synth CARRIERS=32``).

=====================================  ==============  ==============
figure                                 32 carriers     16 carriers
=====================================  ==============  ==============
all cells                              107,621         100,457
cells without buffers and ties         100,375         93,806
registers                              13,282          12,330
standard-cell area without buffers     1.431 mm2       1.332 mm2
slack, synthesis layout estimate       +0.01 ns        +0.09 ns
slack, fan-out wires, before repair    -1.16 ns        -1.33 ns
=====================================  ==============  ==============

Both counts lie about three times above the estimate of 32,000 cells. The
block holds 512 slots at either setting, so the scoreboard, which is about
70% of the cells, barely shrinks with the carrier count: each carrier slice
is about 2,100 cells at 32 carriers, and the 512 slot states, lengths and
flags with their update logic dominate. Sixteen carriers come nearer the
estimate, so the design is built at 16 with a 32-slot window.

The size check allows 1.5 times the locked 64,000 cells, that is 96,000
cells without buffers and ties. Only the 16-carrier netlist fits
(93,806). The locked figure of 64,000 is twice the requirement's estimate
of about 32,000; this is listed in ``signoff/pending``.

What was not done: no RTL was cut or padded to approach the estimate. The
slot payload registers (length, S and E of 512 slots) have enable
multiplexers that clock gates could replace, saving roughly 4,000 cells;
that is left for a later change.
