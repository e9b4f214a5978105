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

Later draws
-----------

The draw is fixed, so later runs measure the same 50 mutants against a better
bench.

.. list-table::
   :header-rows: 1

   * - bench
     - general draw
     - control draw
   * - ten runs (first draw)
     - 19 of 30
     - 15 of 20
   * - ``+test=corners`` added, ``ahb_hrdata`` and lone-load checks
     - 24 of 30
     - 19 of 20
   * - far squash rounds and the commit-ready check
     - 25 of 30
     - 19 of 20

Survivors 10 and 21 change the reset value of the SSBF clear's idle count to
the value it already has or lose it in the first cycle, 16 adds idle reads of
an address bank, and 25 changes a flag of a free re-execution slot that the
next insert overwrites. None of them changes a port, but the tool did not
prove it within its time limit. Survivor 8 inverts one bit of the flagged
loads counted in the commit ready, which shows only in a one-cycle spike that
no test has produced yet. The check stays in the pending list.
