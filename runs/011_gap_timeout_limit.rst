The gap timeout at its limit and above it
=========================================

The gap-skip change review of release 1.1 found (R1 in the design review)
that the ahead counter stops following a carrier whose counter advances by
32768 - WINDOW or more during one timeout: its fragments then reach the
late range, the skip lands behind the traffic and nothing after the lost
counter is delivered. The specification's section Gap timer and the
interface therefore limit GAP_TIMEOUT to 2404 ticks for a carrier with
distinct fragments on the two paths at full rate. Until this record no run
of the repository covered that limit. These runs cover it; they change no
RTL, layout or sign-off figure of release 1.1.

The bench
---------

The full-rate bench of the ECO's patched tests (``eco/eco1/bench.patch``)
takes ``+timeout=N``: path A then carries a configuration frame that writes
GAP_TIMEOUT = N ahead of its traffic, and the skip's lateness is judged
against N ticks. Frames are numbered in 16 bits, so a run holds at most
32,768 frames a path; the bench stops with an error for more, or for a
timeout outside 1 to 4095. The core clock runs at the sign-off period
(8.51 ns), path A at 9.999 ns and path B at 10.001 ns, the fast and slow
ends of 100 MHz +-100 ppm.

Both runs put one carrier on both paths with distinct fragments (path A the
even counters, path B the odd), 32,000 frames a path of the smallest size,
and lose frame 100 (counters 200 and 201) on both paths:

* ``make eco1-full-rate-skip-limit`` writes 2404 ticks and must end with
  ``RATE PASS``: every fragment sent after the skip leaves, in counter
  order.
* ``make eco1-full-rate-skip-over-limit`` writes 2600 ticks, the review's
  case, and must show the loss that the limit guards against: it passes
  only on a loss after the skip with no other error of the bench, and
  fails when nothing is lost, when the loss figure is missing, or when the
  bench reports any other error or more errors than it printed.

Both belong to the ECO level's own checks (``make eco1-own``, and so to
``make signoff``) and to CI (``make eco1-full-rate-gap-skip``, with the two
gap-skip cases at the reset timeout). ``make eco1-tests-on-frozen-rtl``
runs the limit case on the RTL of 1.0 too, where it must fail.

Runs
----

At commit d751325, on the patched RTL of 1.1 unless stated:

::

  case gap_skip_limit: 32000 frames a path on 1 carriers, 31264 of 64000 PDUs, 0.416 PDUs a core cycle
  case gap_skip_limit: carrier 0 paused 38474 cycles over its lost frame, timeout 38464 cycles
  case gap_skip_limit: carrier 0 skipped in cycle 38748 from head 200; 31055 fragments sent after the skip, 0 lost
  case gap_skip_limit: lost while waiting 32734 (32703 dropped as ahead, 30 freed by the skip, 1 behind the head)
  RATE PASS

  case gap_skip_over: 32000 frames a path on 1 carriers, 199 of 64000 PDUs, 0.847 PDUs a core cycle
  case gap_skip_over: carrier 0 skipped in cycle 41883 from head 200; 28388 fragments sent after the skip, 28388 lost
  case gap_skip_over: lost while waiting 35411 (32736 dropped as ahead, 30 freed by the skip, 2645 behind the head)
  OVER PASS 28388 fragments lost after the skip at 2600 ticks, above the stated limit

=====================================  ===========  ====================  ================
run                                    timeout      sent after the skip   lost after it
=====================================  ===========  ====================  ================
limit, 1.1                             2404 ticks   31,055                0
limit, 1.1 (probe)                     2406 ticks   31,028                0
limit, 1.1 (probe)                     2407 ticks   31,015                31,015
over the limit, 1.1                    2600 ticks   28,388                28,388
limit, RTL of 1.0                      2404 ticks   31,055                31,055
over the limit, RTL of 1.0             2600 ticks   28,388                28,388
=====================================  ===========  ====================  ================

The probes are ``make eco1-full-rate-skip-limit SKIP_LIMIT_TICKS=2406``
and ``=2407``. In this bench the limit lies between 2406 and 2407 ticks,
so the stated 2404 leaves two ticks (about 27 counters) of margin; the
specification's figure of 0.85 counters a core cycle gives 2404 with 32
counters to spare. At 2404 ticks the carrier waits 38,474 cycles and loses
32,734 fragments while it waits (32,703 dropped as ahead), so a timeout
that long costs a carrier at full rate about 0.3 ms of its traffic. On the
RTL of 1.0 the limit case fails as every gap-skip case does there (1.0's
skip lands on a counter dropped as ahead, record 009); the over-limit case
loses there too.

Checks seen to fail
-------------------

* ``make eco1-full-rate-skip-limit SKIP_LIMIT_TICKS=2407``: ``RATE FAIL 4
  errors`` (31,015 lost after the skip), and on the RTL of 1.0 at 2404.
* ``make eco1-full-rate-skip-over-limit SKIP_OVER_TICKS=2404``: ``OVER
  FAIL nothing lost after the skip at 2404 ticks, above the stated limit``.
* ``make eco1-full-rate-skip-over-limit SKIP_OVER_TICKS=5000``: the bench
  stops on the timeout out of range and the check fails with ``no figure of
  the loss after the skip``.

Not seen to fail: the branch that fails the over-limit run on an error
other than the loss after the skip, for want of a design that makes one
there.

What stays open
---------------

The register is not clamped, as 1.0's was not: a chip that writes more
than 2404 ticks and then carries one carrier at full rate with distinct
fragments on both paths loses that carrier's traffic after a double loss
until the counter comes round. No run covers copies on both paths at a
long timeout, where the specification puts the limit above the 12-bit
range, or several carriers at full rate each (a carrier's rate is then a
share of the paths' rate; one probe of the same bench, not a make target,
ran the 16-carrier spread with ``+timeout=2404 +frames=32000 +lose=100``
and delivered all 1,940 fragments of carrier 4 sent after its skip).
