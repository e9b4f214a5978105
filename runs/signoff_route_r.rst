Sign-off of the routed block (route-R)
======================================

Route-R is route-Q with one change in the clock-tree stage: each macro's
clock lead is now set from the macro's own read and write paths. The RTL is
that of commit cd4eb02, the outline is that of route-Q, and the synthesized
netlist is the same file. The release run rebuilt it from a clean checkout of
commit a9a87ab with an empty build folder,
``make signoff SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--record`` and then
``make views``, in 80 minutes, of which the sign-off took 57. Its whole
sign-off ran with the pending list empty and recorded runs/signoff.csv. The
final DEF is the same file as that of the whole run on commit f5cb020 in the
main checkout, and the figures are the same. The lock check had no locked copy
beside the clean checkout and did not apply there. It passed in the run on
f5cb020.

::

   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy beside the clean checkout)
   PASS  rebuilt      4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    9 of 9 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saramacca_lq: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup WNS in ``func`` is +29.5 / +78.5 / +93.3 ps at SS / TT / FF and in
``shift`` +864.8 / +971.8 / +1,029.8 ps. Hold WNS is +18.8 / +8.0 / +1.9 ps in
both modes. No TNS in any mode or corner. The worst setup path is now a core
register path into ``u_commit.ready_q``, and the worst hold path is still
``scan_in[15]`` into the scan input of ``u_regs.u_core_reset_sync``.

Runs
----

- The whole sign-off on route-Q's layout with the locked outline, on commit
  178c3ea: SIGNOFF PASS (next section).
- The layout groups on route-R (``--only`` slack, clocks, routing, LVS, DRC,
  IR, power, placement, macros, rebuilt and the constraint checks), on commit
  e37848e: all passed. The macro table below takes its route-R figures from
  this run, and the release run gave the same.
- The bench, coverage, mutant and gate groups with the new bench, on commit
  84101c3: all passed, 29 of 30 and 20 of 20 mutants caught.
- The whole sign-off on route-R, recorded, on commit f5cb020: SIGNOFF FAIL on
  one item of the design check (``bench/inside``), because the bench bound the
  macro read checker into the macro models. Every other check passed, with
  the figures of the release run. The binds now stand under a define that only
  ``make bench`` sets (verification notes, section Checks).
- The release run on commit a9a87ab, from a clean checkout: the figures of
  this record.

Outline locked
--------------

The locked limits now hold the outline as a goal on the die area (14,929 to
14,931 um2). Before any change, the whole sign-off ran with them on route-Q's
layout (tree of commit 178c3ea, the final DEF the same file as route-Q's) and
ended in SIGNOFF PASS with 28 checks passed and the same figures as route-Q,
so runs/signoff.csv did not change. Route-R keeps the outline, at 14,930 um2.

Macro clock leads
-----------------

On route-Q the leads spread from 26.0 ps (``u_value1``) to 78.8 ps
(``u_value0``) at SS, against one target of 50 ps for every macro. The tree
stage moved a tap in its last pass without timing it again, and the tree's
levels lie 20 to 30 ps apart, so that move overshot.

The stage now works in two steps. It first brings every tap to 50 ps, then
times each macro's worst read and write path at SS and its hold at FF, before
any repair, and moves the lead by half the difference of the write and read
setup slack. The lead stays within 0 to 80 ps, and the paths into the macro
keep at least 25 ps of hold at FF. Each candidate tree buffer, the six nearest
in arrival, is connected and timed in place, and the best is kept. Every pass
measures all taps again, because a tap's load moves the arrival of a shared
buffer. The stage log of route-R:

::

   cts: u_value1.u_macro_clock_tap read setup 388.6, write setup 27.1, read hold 226.2, write hold 71.2 ps; lead 55.9, wanted 9.6 ps
   cts: u_ssbf0.u_macro_clock_tap read setup 134.4, write setup 275.9, read hold 241.6, write hold 40.9 ps; lead 51.1, wanted 80.0 ps
   cts: u_addr0.u_macro_clock_tap read setup 137.4, write setup 173.3, read hold 183.3, write hold 48.9 ps; lead 46.4, wanted 64.3 ps
   cts: paths u_value1.u_macro_clock_tap lead 3.8 ps, wanted 9.6 ps, source clkbuf_leaf_23_clk
   cts: paths u_ssbf0.u_macro_clock_tap lead 71.9 ps, wanted 80.0 ps, source clkbuf_2_0__f_clk
   cts: paths u_addr0.u_macro_clock_tap lead 64.0 ps, wanted 64.3 ps, source clkbuf_2_2__f_clk

The figures below are from the sign-off's parasitics (``make timing-classes``),
of the whole run on route-Q's layout before and of the run of the layout
groups on route-R after, each cell as route-Q / route-R.
Lead is the mean rise arrival at the ``clk`` registers less the arrival at the
macro's clock pin. Read paths start at the macro, and write paths end at any
of its address, enable, data or mask pins. All are estimates, because the
macros have a typical view only.

.. list-table::
   :header-rows: 1

   * - macro
     - lead SS (ps)
     - lead FF (ps)
     - read setup SS (ps)
     - write setup SS (ps)
     - read hold FF (ps)
     - write hold FF (ps)
   * - ``u_addr0``
     - 48.8 / 64.8
     - 24.4 / 36.2
     - +214.3 / +189.0
     - +172.0 / +181.1
     - +177.9 / +170.4
     - +30.9 / +53.2
   * - ``u_addr1``
     - 48.9 / 65.3
     - 24.6 / 36.6
     - +192.0 / +202.7
     - +208.3 / +187.8
     - +178.6 / +170.8
     - +51.0 / +60.2
   * - ``u_invf0``
     - 51.2 / 74.2
     - 26.8 / 44.0
     - +89.2 / +184.3
     - +269.8 / +254.0
     - +233.1 / +223.7
     - +29.2 / +45.7
   * - ``u_invf1``
     - 50.9 / 76.0
     - 26.5 / 44.7
     - +119.5 / +194.8
     - +311.3 / +201.9
     - +227.0 / +205.0
     - +30.3 / +47.7
   * - ``u_ssbf0``
     - 53.7 / 71.2
     - 29.2 / 40.5
     - +109.2 / +200.5
     - +250.8 / +258.4
     - +237.9 / +233.7
     - +45.5 / +49.5
   * - ``u_ssbf1``
     - 54.1 / 71.4
     - 29.7 / 40.6
     - +110.2 / +214.1
     - +267.0 / +263.6
     - +236.4 / +225.2
     - +56.0 / +61.2
   * - ``u_value0``
     - 78.8 / 10.8
     - 48.0 / 7.8
     - +485.4 / +408.3
     - +148.5 / +164.6
     - +226.9 / +243.5
     - +58.3 / +34.7
   * - ``u_value1``
     - 26.0 / 6.9
     - 15.4 / 5.0
     - +429.4 / +403.6
     - +160.2 / +196.7
     - +254.9 / +250.3
     - +43.5 / +31.0

The worst setup through a macro rose from +89.2 ps (``u_invf0`` read) to
+164.6 ps (``u_value0`` write), and the worst hold into a macro at FF from +29.2 ps
to +31.0 ps.
The filters' reads carry the check's stamp compare, so their leads went up to
near the 80 ps bound. The value macros' reads have about 400 ps to spare, so
their leads went down until the hold of the write-back paths into them held
them. The specification, section Clock tree, gives the reason for the spread.

We did not trace why the worst core path moved. On route-Q it was
``u_check.carry_q`` to ``u_commit.ready_q`` at +54.7 ps, and on route-R it is
``u_check.read_q`` to the same end point at +29.5 ps. The taps now hang on
other tree buffers, which changes their load and so the arrivals under them,
and the repair after the tree then works on other paths. The worst hold at FF
stays the scan input of the core reset synchronizer, now +1.9 ps against
+4.4 ps.

Timing by class
---------------

The worst path of each class, at SS for setup and FF for hold, in functional
mode, from the parasitics of this whole run. Shift mode and TT are in the
sign-off's own figures above, since a plain timer session cannot time shift
mode through the kit's clock gates.

.. include:: timing_classes_route_r.inc

Other figures
-------------

::

   routing   rules 0 violations; shorts 0 shorts; opens 0 of 45789 signal nets open
   lvs       shorts 0 shorts; opens 0 of 45791 nets open
   ir        drop/VDD 2.147 % (at most 3), 15 mV at u_invf0.u_macro
             drop/VSS 1.9633 % (at most 3), 13.7 mV at u_addr1.u_macro
   power     60.81 mW on the run test=workload, mode func, corner TT
   clocks    skew 24.3 ps, insertion 234.0 ps (SS, mean arrival), clock slew 31.1 ps
   mutants   all 93.333 % (at least 85), 28 of 30 caught
             control 100 % (at least 70), 20 of 20 caught
   coverage  lines 98.2 %, 982 of 1000; branches 96.562 %, 309 of 320
   placement die 172.8 x 86.4 um, 44,033 placed cells, utilisation 61.0 %
   rebuilt   the committed LEF equals the built one, and 0 entries of each
             Liberty model differ
   drc       0 markers beyond the 12 rule classes that stock blocks break too

Not checked
-----------

- The class tables time functional mode only.
- The leads were set at the tree stage with placement parasitics and were not
  tuned again after routing. They moved by at most 3.2 ps from the stage's
  figures.
- Mutant 26 survives. The verification notes, section Mutants, give the
  sequences tried.
