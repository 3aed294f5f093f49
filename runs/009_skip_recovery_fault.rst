Recovery after a loss on both paths, on the RTL of 1.0
======================================================

Release 1.0 listed a weakness: after a fragment of one carrier was lost on
both paths while that carrier's traffic went on, the carrier delivered at
most 31 fragments per timeout for as long as the traffic lasted. This
record holds the runs that show it. They are the reason for the change of
the RTL after freeze (release 1.1, record 010).

The tests were first made to check what they are named for. The full-rate
gap-skip cases now count every fragment whose first copy is sent after the
carrier's skip, and fail when one of them is lost; the lost fragments are
printed apart from those lost while the carrier waited. The top bench has
a new run, ``skip_recovery``: six carriers with PDUs of one to four
fragments, and carrier 3 loses the middle fragment of a three-fragment PDU
on both paths mid-workload. Its reference model states which fragments the
skip loses and prints ``FIGURE skip_recovery_lost`` for the fragments lost
after the skip. The test changes are the patch ``eco/eco1/bench.patch``.

``make eco1-tests-on-frozen-rtl`` applies that patch alone to a copy of
the sources, so that the new tests run on the RTL of 1.0. Every one failed,
as the target requires (commit a85a5a0):

::

  case gap_skip: carrier 0 skipped in cycle 4379 from head 200; 2299 fragments sent after the skip, 2299 lost
  FIGURE gap_skip_lost_after_skip 2299
  case gap_skip_spread: carrier 4 skipped in cycle 4411 from head 12; 143 fragments sent after the skip, 143 lost
  FIGURE gap_skip_spread_lost_after_skip 143
  FAIL gd_scoreboard_tb: 16 of 172 checks failed at 32 carriers
  FAIL gd_scoreboard_tb: 16 of 179 checks failed at 16 carriers
  FIGURE skip_recovery_lost 84
  FAIL  bench        15 of 18 items passed, 36 s

==========================================  ==============  ==============
figure                                      RTL of 1.0      RTL of 1.1
==========================================  ==============  ==============
gap_skip: PDUs delivered of 6,000           230             2,511
gap_skip: lost after the skip               2,299 of 2,299  0 of 2,299
gap_skip: lost while waiting                3,469           3,487
gap_skip_spread: PDUs delivered of 6,000    5,666           5,781
gap_skip_spread: lost after the skip        143 of 143      0 of 143
gap_skip_spread: lost while waiting         189             217
skip_recovery: lost after the skip          84              0
scoreboard unit bench, 32 / 16 carriers     16 / 16 failed  pass
bench runs passing                          15 of 18        18 of 18
==========================================  ==============  ==============

The 1.1 column is ``make eco1-own``, ``make eco1-unit`` and ``make
eco1-bench`` at the same commit. On 1.0 the bench runs ``gaps`` and
``wrap`` fail too, since they now take their losses from the model's gap
skip, which follows the rule of 1.1: there the late copy of the ahead
counter is dropped, where 1.0 delivered it.

In 1.1 the losses while waiting rise by the fragments that the skip frees
(30 in each full-rate case), which 1.0 would have delivered before
stalling again. The specification states that cost (section Gap timer).

The README of 1.0 carried the figure as "230 of 6,000", the PDUs that
case gap_skip delivered; 5,770 were lost.
