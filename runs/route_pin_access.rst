Pin access at the SSBF macros (route-N)
=======================================

Every router marker of the routed block lay on the pin edges of ``u_ssbf0``
(MY, pins at x = 36.96 um) and ``u_ssbf1`` (R0, pins at x = 46.98 um), the two
fakeregfile_128x64 banks. The route stage of commit 2e2ae8d ended with 630 of
them. We read the markers against the wires of their nets and found that each
one has metal of the router in its box, outside the macro pin. Route-N is the
layout that make rebuilt from the route stage on (route, ECO, final views and
GDS) with the scripts of commit 4bb3e76. The stages up to the clock tree kept
their checkpoints.

Cause
-----

The abstract's signal pins are 0.024 um squares at the pin edge, and its M4
supply stripes are 0.096 um tall and begin 0.048 um inside the edge, so a
stripe end lies 0.024 um from the pin's inner edge. The M4 spacing table asks
0.072 um next to metal wider than 0.025 um. By that rule 131 of the 210 signal
pins lie too close to a stripe: 78 at 0.024 um in x alone, 27 at 0.024 um in
both x and y, and 26 at 0.024 um in x and 0.048 um in y. The 64x64 bank
begins its stripes at 0.096 um, exactly 0.072 um from its pins, and routes
clean.

The router entered 172 of the 420 SSBF pins with a via from M5. VIA45, the
kit's only M4 to M5 via, has an M4 enclosure 0.046 um wide, twice the pin, and
the router added an M4 area patch reaching 0.060 um east of the via.

- On ``u_ssbf0`` an M5 track (x = 36.972) crosses every pin, and the 131 pins
  that lie too close to a stripe got a via there. The enclosure ends 0.007 um
  past the pin's inner edge, 0.017 um from the stripe end and 0.069 um from
  the macro's M4 obstruction.
- On ``u_ssbf1`` the M5 track runs along the pin's inner edge (x = 47.004), and
  41 pins got a via there. The area patch runs over the first 0.036 um of the
  stripe, which gives the shorts to VDD and VSS and the two LVS short groups,
  and ends 0.016 um from the obstruction.
- The other 248 pins were reached on M4 from the channel, with the wire ending
  on the pin. Every marker belongs to a net that entered at least one SSBF pin
  by a via, and none lies at a pin that was entered on M4.

.. list-table:: Markers of the route stage of 2e2ae8d
   :header-rows: 1

   * - marker
     - ``u_ssbf0``
     - ``u_ssbf1``
     - example (um)
   * - Metal Spacing, M4
     - 262
     - 54
     - ``_08825_`` against the ``u_ssbf0`` obstruction, (36.880, 51.888) to (36.949, 51.912)
   * - end-of-line spacing, M4 and M5
     - 107
     - 41
     - ``_08825_`` against VSS, (36.932, 51.848) to (36.949, 51.936)
   * - end-of-line keep-out, M4 and M5
     - 55
     - 16
     - ``_08828_`` against VDD, (36.932, 52.320) to (36.949, 52.320)
   * - corner spacing, M4
     - 53
     - 0
     - ``_08827_`` (``rdata_out[2]``) against VDD, (36.932, 52.200) to (36.949, 52.224)
   * - Short, M4, M6 and M7
     - 0
     - 31
     - ``_08889_`` (``rdata_out[0]``) against VSS, (47.028, 51.888) to (47.064, 51.912)
   * - cut spacing V5, cut short V6
     - 10
     - 1
     - ``_13706_``, two of its own V5 cuts above its pin vias, at (36.936, 63.296)

Fix
---

The route stage now looks at every block master before global routing. If a
signal pin lies closer to a supply shape on its layer than that layer's
spacing for the shape's width, the cut layer above every signal pin of the
macro is blocked, 0.1 um around each pin. Only the two 128x64 banks qualify,
and they get V4 blockages over their 420 pins. The router then reaches every
pin on M4 from the channel, on the pin's track, and ends the wire on the pin.
At ``rdata_out[2]`` of ``u_ssbf0`` the wire now runs from a via at x = 37.500
to the pin centre at 36.968, and ends at the pin's inner edge (36.956).

Trials
------

Each trial started from the global-route checkpoint of 2e2ae8d and ran the
rest of the route stage with eight threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - markers at the SSBF pins
     - pins entered by a via
   * - 0
     - none
     - 623
     - 173
   * - 1
     - V4 and M5 blocked 0.1 um either side of the pin edge, macro height
     - 0
     - 0
   * - 2
     - V4 alone, as in trial 1
     - 0
     - 0
   * - 3
     - V4 around each signal pin, as committed
     - 0
     - 0

A V4 with a narrower M4 enclosure and a y offset of the macros were not
tried, because the first change removed every marker. The kit has one M4 to
M5 via, and the router uses no other.

Results
-------

.. list-table:: Route stage of 2e2ae8d against route-N
   :header-rows: 1

   * - figure
     - 2e2ae8d
     - route-N
   * - router markers, route and ECO stages
     - 630
     - 0
   * - sign-off routing rules and shorts
     - not run (route-M: 614 markers, 23 shorts)
     - 0 and 0
   * - sign-off LVS short groups
     - not run (route-M: 2)
     - 0
   * - global route overflow
     - none
     - none
   * - func setup, SS (ps)
     - +33.07
     - +35.78
   * - func hold, SS (ps)
     - +1.01
     - +3.52
   * - func setup, FF (ps)
     - +78.99
     - +80.38
   * - func hold, FF (ps)
     - -0.59
     - +0.70
   * - shift setup, SS (ps)
     - +958.45
     - +958.47

The timing rows come from ``make stage-timing STAGE=9_eco`` at SS and FF, one
corner a session. The route stage's own two-corner session read hold +3.9 and
+0.9 ps before and +3.8 and +0.9 ps after, with setup +35.9 and +80.5 ps
before and +36.0 and +80.5 ps after. The blockage cost no timing, and the
small gains are within the spread of routing. Make ran the stages with the
Makefile's four threads, so that the stages before the route kept their
stamps.

Sign-off ran ``--only routing,lvs`` on the final views of route-N. Both
checks passed every item and failed only on their pending rows, which were
then removed.

Not done
--------

- The whole sign-off was not run on route-N, so timing, DRC, IR drop and the
  other groups stand at route-M. The project's own checks were not run
  either, so the clock trunk row of the pending list still gives route-M's
  figure.
- The 131 pins that lie closer than 0.072 um to a stripe remain in the
  abstract. No marker of the router or of sign-off comes from them, because
  the macro is a black box with no layout, and no wire now adds metal beyond
  a pin.
- This corrects the run record "Clock tree, routing and GDS", section "The
  SSBF macros' pins", which took the abstract alone for the cause.
