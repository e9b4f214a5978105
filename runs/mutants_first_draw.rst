First mutant draw
=================

The sign-off's mutant check ran on the testbench of commit b1f5bb2 once all
ten runs passed (``signoff run --only mutants``, 391 s with 8 cores).

::

   FAIL  mutants      1 of 2 items passed, 391 s
         fail all: 63.333 % (at least 85), 19 of 30 caught

The control-logic draw passed with 15 of 20 caught. The survivors of the
general draw sit in places where the bench accepted any safe outcome rather
than the exact one the specification allows: the queued-write compare of the
filters (a stamp bit stuck), the clear's word pointer, the per-entry SSBF bank
bit that pairs checks, the commit ready's count of flagged loads in flight,
and the handling of dropped re-execution slots. An extra idle read of an
address bank changes no port and may stay a survivor.

The check stays open in the sign-off's pending list until the bench catches
26 of 30. Better tests, with exact expectations where the specification fixes
the outcome, follow.
