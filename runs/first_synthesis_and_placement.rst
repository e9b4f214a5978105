First synthesis and placement
=============================

The first synthesis of the whole RTL at ``LQ_DEPTH`` = 128 set the outline,
and the placement that followed checked that the padded design fits and meets
timing at the slow corner.

Cell count and queue depth
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - registers
     - cell area (um2)
     - macro area (um2)
     - placed cells
   * - first synthesis (place-1)
     - RTL of 23:13, before the re-execution rework
     - 36,737
     - not recorded
     - 5,634
     - 1,966
     - 40,080
   * - place-2
     - b1f5bb2
     - 37,171
     - 8,441
     - 5,719
     - 1,926
     - 40,768

The requirements estimate about 48,000 placed cells. At 128 entries, the
largest depth they accept, we place about 40,800 cells before the clock tree
and hold repair, so a smaller queue would only move further from the estimate.
``LQ_DEPTH`` stays at 128. Nothing was added to reach a size. The plan's
45,000 cells at synthesis assumed more logic per entry than the RTL needs.

Outline
-------

At 52% of 7,600.6 um2 (cells 5,634.3 um2 by their LEF size, macros 1,966.3
um2) the core needs 14,616 um2. We use 316 rows of 3,180 sites, a core of
171.72 x 85.32 um (14,651 um2, 51.9%), and a margin of 0.54 um, which gives a
die of 172.8 x 86.4 um, exactly 2:1 with the long edge south. This outline is
fixed from here on. The padded placement density was 0.58 (place-1) and 0.64
(place-2), and the design area reported after repair is 8,632 um2 (59%).

Timing at placement
-------------------

Synthesis estimated -574 ps with ideal wires and no buffering, mostly on
high-fanout nets (the invalidation filter's write mask, the check pointer
select). After placement and repair every path meets.

::

   place-2, func, SS
   worst slack max 49.45
   tns max 0.00
   u_reexec.available_q[4]/D     1099.58  1038.55   61.02 (MET)
   u_commit.ready_q/D            1103.98  1029.20   74.78 (MET)
   dc_rx_valid (output)           611.00   527.97   83.03 (MET)

The worst path of place-2 is ``lp2_req_valid`` to ``dc_rx_valid`` through the
arbiter, the one combinational path, with the two pins side by side on the
south edge. The next are the re-execution slot bookkeeping and the commit
ready, both inside one cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - func setup WNS (ps)
     - +66.5
     - +49.5
   * - func TNS (ps)
     - 0
     - 0
   * - shift setup WNS (ps)
     - +885.9
     - +948.5
   * - SLVT share of cells
     - 3.3%
     - 2.3% (synthesis)
   * - utilization of the fixed core
     - 57.5%
     - 58.4%

Other results of place-2: the floorplan check passes (16 chains, 15 on
``clk`` with 558 or 559 flops and one on ``hclk`` with 51), the placed
netlist is proved equal to the RTL by the equivalence checker, and the early
sign-off run passes its constraint, exception and tap checks.

Not checked in these runs: hold (no clock tree yet), routing, IR drop and the
manufacturability rules in a routed database.
