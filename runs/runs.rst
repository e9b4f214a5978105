Runs
====

One row a run that reached a layout stage. Timing is at the SS corner with 5%
derates and 35 ps setup uncertainty. Placement rows are estimates with ideal
clocks (hold before the clock tree is not judged); route rows are the
sign-off's figures on extracted parasitics, with hold as the worst over SS and
FF. Area is standard-cell area, macros apart. The RTL was frozen at commit
e4c7b9f for route-J to route-N. The fixes of the second review changed it, and
route-P, route-Q and route-R build the RTL of commit cd4eb02, with the same
outline.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - func WNS (ps)
     - func TNS (ps)
     - shift WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - place-1
     - RTL of 23:13, not committed
     - detailed placement
     - +66.5
     - 0
     - +885.9
     - -6.7, before the tree
     - not routed
     - not routed
     - 40,080
     - about 6,400
     - :doc:`first_synthesis_and_placement`
   * - place-2
     - b1f5bb2
     - detailed placement
     - +49.5
     - 0
     - +948.5
     - -6.4, before the tree
     - not routed
     - not routed
     - 40,768
     - 6,408
     - :doc:`first_synthesis_and_placement`
   * - route-A
     - netlist before e4c7b9f
     - GDS, whole sign-off
     - +42.6
     - 0
     - +965.1
     - +2.7
     - none
     - 1,012 V6, 602 router markers
     - 43,624
     - 6,846
     - :doc:`signoff_route_a`
   * - route-J
     - e4c7b9f (RTL)
     - GDS, whole sign-off
     - +52.1
     - 0
     - +962.9
     - +7.4
     - none
     - 0, 592 router markers
     - 44,246
     - 6,914
     - :doc:`layout_to_gds`
   * - route-M
     - 42bdd86
     - GDS, whole sign-off
     - +75.3
     - 0
     - +961.6
     - +3.8
     - none
     - 0, 614 router markers
     - 44,162
     - 6,906
     - :doc:`signoff_route_m`
   * - route-P
     - 3e053dd
     - GDS, whole sign-off
     - +38.5
     - 0
     - +866.0
     - +4.4
     - none
     - 0, 0 router markers
     - 44,041
     - 6,896
     - :doc:`review_fixes`
   * - route-Q
     - 019c09d
     - GDS, whole sign-off (SIGNOFF PASS)
     - +38.5
     - 0
     - +866.0
     - +4.4
     - none
     - 0, 0 router markers
     - 44,041
     - 6,896
     - :doc:`signoff_route_q`
   * - route-R
     - a9a87ab
     - GDS, whole sign-off (SIGNOFF PASS)
     - +29.5
     - 0
     - +864.8
     - +1.9
     - none
     - 0, 0 router markers
     - 44,033
     - 6,897
     - :doc:`signoff_route_r`
   * - ECO-A
     - fa1cffa
     - ECO on route-R, GDS, sign-off checks of the layout
     - not run
     - not run
     - not run
     - not run
     - none
     - 0, 0 router markers; 171 nets routed again
     - 44,108
     - 6,908
     - :doc:`eco_1_1`
   * - ECO-F
     - 9e41505
     - ECO on route-R, GDS, whole sign-off of the ECO (SIGNOFF PASS)
     - +29.4
     - 0
     - +865.1
     - +1.1
     - none
     - 0, 0 router markers; 139 nets routed again
     - 44,108
     - 6,908
     - :doc:`eco_1_1`
   * - grade-A
     - 9877fd6, LVT tree
     - global route, stopped (hold -6.3 ps, limit 5); 1.0's netlist
     - +17.3, flow
     - 0
     - not judged
     - -6.3, flow
     - none
     - not routed
     - not counted
     - not counted
     - :doc:`grade_1ghz`
   * - grade-B
     - 9877fd6
     - GDS; sign-off slack and electrical only; 1.0's netlist
     - passed, not read
     - 0
     - not judged
     - +1.5, flow
     - none
     - 0 router markers
     - not counted
     - not counted
     - :doc:`grade_1ghz`
   * - grade-C
     - 42628ce
     - GDS; sign-off slack passed, electrical failed (port buffer)
     - +13.9
     - 0
     - not judged
     - +7.0
     - none
     - 0 router markers
     - 44,746
     - not counted
     - :doc:`grade_1ghz`
   * - grade-D
     - fbcc098
     - GDS, whole sign-off of the grade with ``--record`` (SIGNOFF PASS)
     - +33.9
     - 0
     - +756.4
     - +6.5
     - none
     - 0, 0 router markers
     - 44,731
     - 6,921
     - :doc:`grade_1ghz`
   * - compact-A
     - dc8d053
     - GDS, whole sign-off of the compact derivative with ``--record``
       (SIGNOFF PASS)
     - +32.0
     - 0
     - +926.2
     - +4.4
     - none
     - 0, 0 router markers
     - 44,857
     - 6,963
     - :doc:`compact`
   * - spare-A
     - 6df35de
     - GDS, sign-off stopped after its crossing check failed (a chain ended
       on a synchronizer's first stage)
     - +31.9
     - 0
     - not read
     - +7.9
     - none
     - 0, 0 router markers
     - not read
     - not read
     - :doc:`spare`
   * - spare-B
     - 9680ae7
     - GDS, crossing and slack checks of the sign-off alone
     - +51.8
     - 0
     - not read
     - +3.3
     - none
     - 0 router markers
     - not read
     - not read
     - :doc:`spare`
   * - spare-C
     - 93aec1a
     - GDS, whole sign-off of the spare base with ``--record`` on 3d892f1
       (SIGNOFF PASS)
     - +51.3
     - 0
     - +756.5
     - +10.9
     - none
     - 0, 0 router markers
     - 46,147
     - 7,093
     - :doc:`spare`
   * - metal-A
     - c507b53
     - GDS of the fix, sign-off without the function checks (frozen failed
       on M1's via landings, then crossings on the held bit)
     - +51.3
     - 0
     - not read
     - +10.9
     - none
     - 0, 0 router markers
     - 46,147
     - 7,093
     - :doc:`metal`
   * - metal-B
     - 37fe563
     - GDS of the fix, whole sign-off with ``--record`` on 37fe563 and with ``--release`` on 5694b8b (SIGNOFF PASS)
     - +51.3
     - 0
     - +756.5
     - +10.9
     - none
     - 0, 0 router markers
     - 46,147
     - 7,093
     - :doc:`metal`
   * - mend-trial
     - 11f746e with the flow of 8cbf560, not committed
     - GDS of the base with the fix's RTL before the squash mends, at four
       layout threads; slack, frozen, crossing, structure and equivalence
       checks of the sign-off alone
     - +54.0
     - 0
     - not read
     - +8.4
     - none
     - 0 router markers
     - not read
     - not read
     - :doc:`squash_mends`
   * - mend-A
     - 8cbf560
     - GDS of the spare base with the fix's RTL and the squash mends, whole
       sign-off with ``--record`` on 9546fc5 and with ``--release`` on
       649fabd (SIGNOFF PASS)
     - +52.6
     - 0
     - +813.0
     - +12.3
     - none
     - 0, 0 router markers
     - 46,084
     - 7,037
     - :doc:`squash_mends`

Route-N rebuilt the route stage on with V4 blocked over the SSBF macro pins,
and only the routing and LVS checks of the sign-off ran on it (record
:doc:`route_pin_access`).

Route-P, the first layout of the second review's RTL, ended with five clock
trunk jogs. The ECO stage now moves the cells at such jogs and routes their
nets again, which left none in route-Q (record :doc:`trunk_jogs`). The
changes from route-M to route-Q are described in :doc:`review_fixes`.
Route-R sets each macro's clock lead from the macro's own paths (record
:doc:`signoff_route_r`). Release 1.1 is a functional ECO on route-R's final
database; ECO-A to ECO-F are its stage's runs, and ECO-F is release 1.1
(record :doc:`eco_1_1`). The 1.0 GHz grade of release 1.2 is a layout of its own of the 1.1
RTL at a 1.0 ns core clock; grade-A to grade-D are its runs, and grade-D is
release 1.2 (record :doc:`grade_1ghz`). The grade's rows give setup at SS
with the grade's constraints, and the flow's own figures where the sign-off
did not time the run. The compact derivative of release 1.3 is a layout of its own of
the 1.1 RTL at 850 MHz on a smaller outline (160.92 x 80.46 um) with 1.0's
ports and pin order; compact-A is its one run and release 1.3 (record
:doc:`compact`). The spare base of release 1.4 is a layout of its own of the
1.1 RTL at 850 MHz on 1.0's outline and pins with groups of spare cells;
spare-A to spare-C are its runs, and spare-C is release 1.4 (record
:doc:`spare`). Its rows give hold at FF. The metal-only fix of release 1.5
changes the base's final layout by metal and vias alone; metal-A and metal-B
are its runs, with no overflow column of their own since only the changed
nets are routed, and metal-B is release 1.5 (record :doc:`metal`). Release 1.6
lays the spare base out again from the fix's RTL with the squash mends;
mend-trial is a layout of the fix's RTL before the mends, and mend-A is
release 1.6 (record :doc:`squash_mends`).

Bench and model runs that decided something:

- :doc:`reexec_throughput` (workload figure ``reexec_rate``)
- :doc:`mutants_first_draw` (the first mutant draw)
