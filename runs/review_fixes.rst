Second review fixes (route-P and route-Q)
=========================================

The second review of the plan (design review, section "Second review") found
five cases, R12 to R16. Four needed a change of the RTL, so the freeze of
commit e4c7b9f was lifted for them. The outline, pin order, floorplan and
power grid stayed as they were. The RTL of commit cd4eb02 holds the fixes:

- ``ssn_now`` also takes the SSN of every store commit (R12),
- the slave takes ``hresetn`` directly, and ``ahb_hreadyout`` is high in
  reset (R14),
- resets that act in the other clock domain pass a two-flop synchronizer with
  no asynchronous clear there, the handshake toggles pass three flops, and the
  held request registers have no reset (R15),
- the clear's own write joins the check lanes' compare with the queued filter
  writes (R16).

The layout scripts changed in three places. The route stage blocks V4 over
the signal pins of the SSBF macros (record :doc:`route_pin_access`), scan
stitching keeps chains from ending on a reset synchronizer's first stage, and
the ECO stage moves clock trunk cells off their jogs (record
:doc:`trunk_jogs`). The constraints time ``hresetn`` as an AHB-Lite input of
``hclk`` in the functional mode and bound it like ``rst_n`` in shift.

Route-P is the layout that make built from synthesis on with the scripts of
commit 33e8996 and eight threads (``PNR_THREADS=8``). Route-Q is the same
build with the trunk step in the ECO stage (scripts of commit 0ab7808), again
from synthesis on with eight threads. Every stage up to the route reproduced
route-P exactly, and the ECO stage differs by the five moved trunk cells and
32 nets routed again.

Stages
------

Figures are the flow's own, on the flow's parasitics, with SS and FF loaded
together in one session.

.. list-table::
   :header-rows: 1

   * - after
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - other
   * - synthesis
     - -595.8 (ideal clocks, no wires)
     -
     -
     -
     - 37,373 cells, SLVT 2.35%
   * - clock tree
     - +3.5
     - +67.5
     - +19.6
     - +6.7
     - 998 hold buffers
   * - global route
     - +11.8
     - +70.1
     - +23.5
     - +5.7
     - no overflow, 939 hold buffers in the repair
   * - detailed route
     - +13.3
     - +71.2
     - +20.8
     - +4.5
     - 0 router markers after 6 rounds (5,885 in the first)
   * - ECO, route-Q
     - +13.3
     - +71.1
     - +20.8
     - +4.5
     - 5 trunk cells moved, 0 router markers

The detailed route took 38 s in route-P, against 170 s in route-J, because it
no longer gives up round after round at the SSBF pins. Global route used 21%
of M2, 31% of M3, 39% of M4, 24% of M5 and M6 and 13% of M7.

Own checks on route-Q
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion (``make check-clock``)
     - ``clk`` skew 32.2, 23.5 and 19.9 ps, insertion 267.0, 199.6 and
       162.6 ps at SS, TT and FF; ``hclk`` skew under 4.1 ps
   * - utilization and outline
     - 0.605 of the fixed core, outline kept
   * - Vt mix
     - SLVT 3.28% of 44,041 logic cells
   * - manufacturability rules
     - padding 0, reserved tracks 0, clock trunk 0
   * - floorplan and scan stitching (placed)
     - pass, 16 chains
   * - scan shift
     - pass, 15 chains of 559 cells on ``clk`` and one of 54 on ``hclk``
   * - four-state reset check
     - pass on the RTL and the placed netlist

The macro clock pins lead the mean register arrival by 26.5 to 79.7 ps at SS.
``u_value0`` leads by 79.7 ps and ``u_value1`` by 26.5 ps, a wider spread than
the 46.8 to 59.0 ps of route-M. No limit applies to it, and setup and hold
into the macros pass at sign-off, but the taps were not tuned again.

Sign-off
--------

The whole sign-off of route-P (commit 3e053dd) ended in SIGNOFF OPEN with 27
checks passed and the mutant check open at 24 of 30. Two new tests then
caught survivors 2 and 9 (``+test=reexec``), and a stronger fabric-reset test
went into ``+test=resets``.

The whole sign-off of route-Q (tree of commit 019c09d, pending list empty)
ended in SIGNOFF PASS with 28 checks passed (record :doc:`signoff_route_q`).
Commit 019c09d gives the reset ports an arrival at the ``hclk`` edge in the
constraints, so that the flow's timer times their bound into the
synchronizers. The layout did not change with it (the same final DEF), and an
earlier whole run on commit f495541 had passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - route-M
     - route-P
     - route-Q
   * - setup WNS, func SS (ps)
     - +75.3
     - +38.5
     - +38.5
   * - hold WNS, func FF (ps)
     - +3.8
     - +4.4
     - +4.4
   * - router markers and shorts
     - 614 and 23
     - 0 and 0
     - 0 and 0
   * - LVS short groups
     - 2
     - 0
     - 0
   * - clock trunk misses (own check)
     - 5
     - 5
     - 0
   * - mutants caught
     - 25 of 30
     - 24 of 30
     - 26 of 30
   * - verdict
     - FAIL
     - OPEN
     - PASS

The setup WNS fell from +75.3 to +38.5 ps because the worst path is now
``hresetn`` into its synchronizer in ``clk``. That path starts at the 1.0 ns
AHB-Lite input budget and is bounded at one core period by the crossing
constraint, so it is a property of the budgets rather than of the logic. The
store path from ``stc1_valid`` into ``ssn_now``, which synthesis left at
+0.1 ps with ideal wires, has +110.8 ps at SS in the sign-off's timing.

Not done
--------

- The macro taps were not tuned again for the new tree (see above).
- Sign-off's ``rtl`` check rests 8 of 26,628 compare points on random runs
  (``u_reexec.available_q`` among them), as it did before.
