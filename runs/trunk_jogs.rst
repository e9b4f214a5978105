Clock trunk jogs (route-P, ECO stage)
=====================================

Route-P met every manufacturability rule but one. The rules check found five
trunk nets with a wire below M6 longer than the 0.2 um landing bound. We read
each of them from the routed database (the cell at the jog, its pin shapes,
the M5 straps and the reserved tracks nearby, and the net's wires and vias)
and then added a step to the ECO stage that moves the cell at each jog and
routes its nets again. The stages up to the route kept route-P's checkpoints
and stamps. Make rebuilt the ECO stage and the final views with the Makefile's
four threads.

Causes
------

The tree stage moves a trunk cell off the straps when the centre of a trunk
pin lies within 0.09 um of an M5 strap. The output pin of BUFx12f and
BUFx16f is an M1 loop 0.64 to 0.86 um wide, and the router entered four of
them at the bar on their east end. Each of those bars lies under a strap or
in the 0.136 um gap between a VDD and a VSS strap, where no M5 track fits.

.. list-table::
   :header-rows: 1

   * - net
     - jog
     - cell at the jog
     - cause
   * - ``clknet_0__08958_``
     - M4, 0.285 um
     - ``clkbuf_0__08958_`` (BUFx16f), output
     - east bar at x = 138.474 in the gap between VDD (138.324 to 138.444)
       and VSS (138.580 to 138.700)
   * - ``clknet_0__08992_``
     - M2, 0.234 um
     - ``clkbuf_0__08992_`` (BUFx16f), output
     - east bar at x = 128.376 under the VSS strap (128.340 to 128.460)
   * - ``clknet_0__09013_``
     - M4, 0.309 um
     - ``clkbuf_0__09013_`` (BUFx16f), output
     - east bar at x = 30.960 in the gap between VDD (30.804 to 30.924)
       and VSS (31.060 to 31.180)
   * - ``clknet_5_0__f_clk``
     - M4, 0.291 um
     - ``clkbuf_5_0__f_clk`` (BUFx12f), output
     - east bar at x = 31.014 in the same gap
   * - ``clknet_1_0_0_clk``
     - M5, 0.212 um
     - ``clkbuf_2_0__f_clk`` (BUFx16f), input
     - no strap within 2 um; the net's M6 track is taken by the cell's own
       output

The fifth net carries the tree's non-default rule, with double spacing on M6.
Next to the reserved tracks only the middle one of each three free M6 tracks
keeps that spacing, so the net has one track in 0.256 um: y = 29.840 over the
cell and y = 29.584 below its row. The cell's output net ran on 29.840 over
the cell, from its pin at the east end to an M7 at x = 28.560 beside the input
pin, because the nearer M7 tracks were taken. The input net, which comes in
from the east, therefore ended on 29.584 and dropped 0.212 um on M5 to the
pin.

Fix
---

The ECO stage now looks for trunk runs below M6 before its timing repair. It
merges touching shapes of one net on one layer and takes every run longer
than ``TRUNK_ACCESS_UM`` as a jog. The cell whose pin lies nearest to the jog
moves to the nearest place where every trunk pin, with all its shapes, clears
the straps by 0.09 um. A place may be in the same row or up to two rows away,
and the cell may be mirrored. A row counts as five sites of distance and a
mirror as half a site. A free place is taken before a place up to 40 sites
nearer where the legalizer has to push cells aside. Other trunk cells and
fixed cells are never pushed. The moved cell is held while the legalizer runs,
and every net of every cell that moved loses its wires and is routed again
incrementally, followed by fill and the supply connections. A cell that still
jogs moves on to a place it has not had, for four rounds at most.

On route-P one round was enough:

.. code-block:: text

   eco: trunk pass 1, 5 runs below the trunk layers
   eco: clkbuf_2_0__f_clk to (28.458, 29.700) MY for clknet_1_0_0_clk, 0.212 um on M5 at (28.464, 29.572)
   eco: clkbuf_0__09013_ to (29.538, 28.080) R0 for clknet_0__09013_, 0.309 um on M4 at (30.672, 28.224)
   eco: clkbuf_5_0__f_clk to (30.024, 43.740) MY for clknet_5_0__f_clk, 0.291 um on M4 at (31.029, 43.920)
   eco: clkbuf_0__08992_ to (126.792, 19.710) MX for clknet_0__08992_, 0.234 um on M2 at (128.376, 19.314)
   eco: clkbuf_0__08958_ to (137.052, 55.620) R0 for clknet_0__08958_, 0.285 um on M4 at (138.192, 55.680)
   eco: trunk pass 2, 0 runs below the trunk layers
   eco: 0 router violations

Mirrored, ``clkbuf_2_0__f_clk`` has its input at the east end, and the input
net now drops straight from y = 29.840 to it. The legalizer moved four more
cells: a flop by three sites beside ``clkbuf_0__09013_``, and a flop and two
gates (by four and five sites) around the new place of ``clkbuf_0__08992_``.
32 nets were routed again.

Results
-------

Timing comes from ``make stage-timing STAGE=9_eco``, one corner a session, on
route-P's ECO checkpoint before the change and on the new one.

.. list-table::
   :header-rows: 1

   * - figure
     - route-P
     - route-P with the trunk step
   * - clock trunk misses (rules check)
     - 5
     - 0
   * - padding and reserved track misses
     - 0 and 0
     - 0 and 0
   * - router markers, ECO stage
     - 0
     - 0
   * - func setup, SS (ps)
     - +11.78
     - +10.66
   * - func hold, SS (ps)
     - +20.86
     - +20.86
   * - func setup, FF (ps)
     - +69.86
     - +70.18
   * - func hold, FF (ps)
     - +4.29
     - +4.29
   * - shift setup, SS (ps)
     - +861.68
     - +861.68

The clock check passes on the new final views, with ``clk`` at 32.2, 23.5 and
19.9 ps of skew and 267.0, 199.6 and 162.6 ps of insertion at SS, TT and FF.
We have no figures of that check for route-P itself.

Tries
-----

The step was tried on copies of route-P's routed database before it went into
the flow.

.. list-table::
   :header-rows: 1

   * - try
     - misses after
   * - free places in the same row only, pins cleared by their whole shape
     - 3: two drivers found no free place within 40 sites, and the input
       jog came back after a move of one site
   * - places up to two rows away, and places where the legalizer makes room
     - 0 by the rules check, after three rounds, but 1 with touching shapes
       merged: the router split a 0.219 um M3 landing into two shapes of
       0.164 and 0.073 um
   * - mirrored places as well, runs merged
     - 0 after one round, but the legalizer pushed another root buffer
       (``clkbuf_0__08997_``) four rows away
   * - other trunk cells held in place
     - 0 after one round (the flow's version)

Not done
--------

- The layout with this step, rebuilt by make from the same commit's scripts
  with the GDS, is route-Q. Its whole sign-off run is recorded in
  :doc:`review_fixes`.
- The rules check counted each wire shape alone, so a landing that the router
  split into touching shapes could pass it while longer than the bound. It now
  merges touching shapes first, as the ECO step does. Its bad input has a
  landing of two touching M4 pieces of 0.144 and 0.154 um, which the old check
  passed and the new one reports as one wire of 0.274 um. On route-Q it still
  finds no miss.
- The timing sessions report 41 unconstrained endpoints in the functional mode
  and 42 in shift mode. Route-P shows the same counts, and this step did not
  look into them.
- The stamps of route-P were written with the Makefile's four threads and no
  ``PNR_THREADS`` in the environment. A make call with ``PNR_THREADS=8`` would
  have rebuilt every stage from the floorplan, so make ran without it.
