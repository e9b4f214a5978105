Clock tree, routing and GDS
===========================

The flow was taken from placement to a routed GDS in five new stages (clock
tree, route, ECO, final views, GDS merge). Runs A to M used four threads. Run
A was the first pass, runs B to I each added one change, run J rebuilt the
whole flow from synthesis of the current RTL (commit e4c7b9f onwards, which
the RTL has not changed since) under ``make signoff``, and run M rebuilt route
to GDS from the scripts as committed.

Changes after run A
-------------------

- B: the parasitics of the route and later stages reached the timer only with
  the extraction's timing option. Without it the route stage timed on global
  route estimates and later sessions timed bare cells (hold -37.3 ps at SS in
  the final session of run A, against +6.3 ps in the route session). The SDC
  is also read again on every new set of parasitics, because the port budgets
  count from the register nearest the mean clock arrival.
- C: clock nets behind the netlist's clock gates were routed on M2 to M4,
  since the router's clock layer setting binds only the nets of the tree it
  built. A hook binds every trunk net to M6 and M7.
- D: a buffer on every port, because sign-off found 83 ports that met logic
  directly. It also cut the hold buffers after the tree from 1,315 to 815.
- E to H, K: clock buffers and clock gates whose pins lay under an M5 strap
  reached M6 only by an M4 jog. They are moved along their rows off the
  straps.
- I: the power grid. The M5 to M8 via arrays get a cut pitch of 0.08 um, and
  the M9 pitch drops from 20.48 to 10.24 um.
- L: an ECO or post-route round runs only the repairs that its misses ask
  for. In run K one slew miss had set off a full round with 746 hold buffers,
  which cost 29 ps of setup.

Results
-------

.. list-table:: Run J after each stage, SS, func
   :header-rows: 1

   * - after
     - setup WNS (ps)
     - TNS
     - hold WNS, SS / FF (ps)
     - overflow
     - router markers
   * - clock tree (estimate)
     - +26.1
     - 0
     - +10.2 / +5.6
     -
     -
   * - global route (estimate)
     - +24.1
     - 0
     - +9.3 / +4.1
     - none
     -
   * - detailed route (extracted)
     - +29.8
     - 0
     - +5.7 / +2.0
     -
     - 606
   * - ECO (extracted, fresh session)
     - +29.4
     - 0
     - +5.3 / +2.6
     -
     - 606

Run J had 44,246 placed cells and 8 macros, a utilization of 0.606 of the
fixed core, 2.26% SLVT, 898 port buffers and about 2,000 hold buffers. Global
route had no overflow on any layer (M4 39% used, M6 25%, M7 12%).

.. list-table:: Clock tree of run J, from its final parasitics
   :header-rows: 1

   * - clock
     - corner
     - skew (ps)
     - insertion (ps)
     - macro lead (ps)
   * - clk
     - SS
     - 34.7
     - 270.1
     - 45.8 to 58.3
   * - clk
     - TT
     - 27.4
     - 202.5
     - 33.4 to 41.5
   * - clk
     - FF
     - 26.7
     - 168.2
     - 23.5 to 34.2
   * - hclk
     - SS
     - 2.7
     - 83.1
     -

The sixteen macro clock pins are taken off the clock nets before the tree and
tapped after it by one BUFx12f a macro, from the tree net whose arrival gives
the lead. At FF the lead shrinks to 24 to 34 ps, and hold into the macros is
repaired there.

The SSBF macros' pins
---------------------

Every router marker lies on M4 at the pin edges of ``u_ssbf0`` and
``u_ssbf1``. In the kit's fakeregfile_128x64 abstract the M4 supply stripes
start 0.048 um from the pin edge (fakeregfile_64x64 starts them at 0.096 um).
A signal pin level with a stripe, about one pin in three, ends 0.024 um short
of it, inside the 0.048 um end-of-line keep-out of M4, so any wire that lands
on such a pin breaks the rules. The router reports that the markers lie at
fixed shapes, and spreading wires off track changed nothing. This stays open:
it needs pin access that adds no M4 beyond the pin, or another macro for the
SSBF banks, which would change the plan.

Own checks
----------

On the final views of run M, each also seen to fail on its bad inputs in
tests/cases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock skew and insertion (SS, TT, FF)
     - pass; clk 34.3, 26.0 and 25.8 ps skew, 269.4, 200.7 and 166.5 ps insertion
   * - utilization and outline
     - pass, 0.606
   * - Vt mix
     - pass, SLVT 1.20% of 44,162 cells
   * - manufacturability rules
     - fail: padding 0, reserved tracks 0, clock trunk 5

The five trunk misses are M4 jogs of 0.22 to 0.40 um in the via stacks down
to four trunk cells that found no free place off an M5 strap (136 in run A,
6 in run J). The check counts landings of 0.2 um or less below M6 as part of
a via stack. That bound is our own, since the specification gives none.

Not run: a lower hold margin than 5 ps (which costs about 940 buffers), and
the ECO's delay-cell round on a real miss.
