ECO of release 1.1
==================

Release 1.1 adds CTRL.URGENT_WAIT as a functional ECO on the final database
of release 1.0 (route-R). The change and the flow are in the ECO note. This
record gives the counted difference, the stage's runs, what failed on the
way, and the sign-off of the result.

Counted difference
------------------

``make eco-diff`` compared the final netlist of route-R with the synthesis of
the patched RTL before the first run of the ECO stage. Of its end points (register D pins,
clock-gate enables, macro inputs and output ports), 10 changed function and
16 are new registers. Nothing else differs on 4,096
random patterns, and the sign-off's equivalence check later proved the same
(below). Synthesis of the patched copy gave 37,628 cells against 37,373 for
1.0, with a different threshold mix, so a copy of the new netlist would have
changed far more than the function did.

::

   end points changed: 10
   registers added: 16
   cells added: 81
   cells removed: 6
   nets added: 81
   old nets that gain or lose a pin: 38
   clock leaves at most: 16
   scan links and enables: 4 (clk, hclk)
   nets to route at most: 139
   end points reconnected: 10

.. list-table::
   :header-rows: 1

   * - end points
     - patch
   * - ``u_arbiter.wait_q[3:0]``, ``urgent_q``
     - the new count's cone copied from the new netlist (25 cells with
       ``wait_q[4]``); the six gates of the old compare are removed
   * - ``u_regs.u_core.answer_data[8:4]``
     - the old read multiplexer stays; each bit gains an AND-OR cell with
       the field bit behind a decode of the CTRL index (4 cells for the
       decode, 2 a bit with the field's inverter)
   * - 16 new registers
     - ``request_data[6:2]`` with five port buffers for ``ahb_hwdata[8:4]``,
       ``access_data[6:2]``, ``ctrl_urgent_wait[4:0]`` with their write
       logic, ``wait_q[4]``

These counts set the ECO's goals in its configuration: 81 cells added, 6
removed, none moved, and 139 nets routed again at most.

Runs
----

Each run applied the same change list to the final database of route-R. Two
trial runs of the stage script on a scratch folder, while it was written,
came before the goals and are not counted.

.. list-table::
   :header-rows: 1

   * - run
     - route of the touched nets
     - nets routed again
     - result
   * - ECO-A
     - incremental, router free
     - 171
     - frozen, equivalence, crossings, structure and placement pass; the
       goal on nets fails, 43 nets outside the change were rerouted
   * - ECO-B
     - every other net held as special wiring
     - none
     - the router stops (DRT-0073): two pins of one new AND-OR cell have no
       access point under the held wires
   * - ECO-C
     - nets over the new cells, 0.2 um to either side, M1 to M3, left free
       (467 nets)
     - 149
     - 0 violations; 21 nets outside the change rerouted
   * - ECO-D
     - nets over the new cells' pins, M1 and M2, left free (192 nets)
     - 142 to 144
     - 0 violations; 14 to 16 nets outside
   * - ECO-E
     - nets freed in rounds from what the router reports (shut-in pins,
       violations and their surroundings); one clock leaf and one scan host
       a register
     - 140 to 144
     - the first scan stitch put the five ``ctrl_urgent_wait`` flops and
       ``wait_q[4]`` on one host between two clusters: a 100 um scan link
       gave 346 ps of slew on ``wait_q[4]``'s output (limit 320 ps, six
       pins); a host a register cleared it
   * - ECO-F
     - as ECO-E, with each new flop on the nearby place whose M2 crosses the
       fewest other nets' wires
     - 139
     - four flops moved 1.0 to 3.6 um, and the wires that the flops cross
       fell from 7 nets to 3; every check passes (below)

A new flop's own M2 crosses most of its width on five of the row's seven M2
tracks, so a wire of another net over it must move. The router, left free
(ECO-A), also moved nets that were only near the change. Holding every other
net as fixed metal and freeing only what the router shows in its way brought
the nets outside the change from 43 to 12. Choosing the flops' places by the
wires over them then met the goal without a margin, and the goal was not
moved.

ECO-F's stage log:

::

   eco: 81 cells to add, 6 to remove, 10 end points to move
   eco: u_regs.u_core.ctrl_urgent_wait\[3\]$_SDFFE_PP0P_ crosses wires of 0 nets, 2 where the legalizer put it, 3.62 um away
   eco: u_regs.u_core.ctrl_urgent_wait (5 flops) on clock clknet_leaf_71_clk (clk), 7.6 um from its sinks' centre
   eco: u_regs.u_core.access_data (5 flops) on clock _08983_ (clk), 4.9 um from its sinks' centre
   eco: u_regs.u_slave.request_data (5 flops) on clock _08985_ (hclk), 3.2 um from its sinks' centre
   eco: chain 10 on clk takes u_arbiter.wait_q (1 flops) behind u_arbiter.wait_q\[3\]$_SDFF_PP0_
   eco: chain 10 on clk takes u_regs.u_core.ctrl_urgent_wait (5 flops) behind u_arbiter.wait_q\[4\]$_SDFF_PP0_
   eco: chain 1 on clk takes u_regs.u_core.access_data (5 flops) behind u_regs.u_core.access_valid$_SDFF_PP0_
   eco: chain 15 on hclk takes u_regs.u_slave.request_data (5 flops) behind u_regs.u_slave.request_data\[0\]$_DFF_P_
   eco: 121 nets to route again
   eco_route_rounds: round 1
   eco_route_rounds: 2 pins shut in, 0 nets in violations
   eco_route_rounds: round 2
   eco_route_rounds: 0 pins shut in, 10 nets in violations
   eco_route_rounds: round 3
   splice_def: 12 nets rerouted outside the change
   eco: setup 11.8 ps (TNS 0.0), hold 1.5 ps (TNS 0.0)
   eco: 0 slew, capacitance and fanout violations
   eco: 0 router violations

The twelve nets rerouted outside the change, with the reason each was freed
(``reports/eco_rerouted_nets.txt``):

::

   _00031_ near a violation at (116.7890, 42.8040) on M3
   _08426_ in a violation of an earlier round
   _08477_ in a violation of an earlier round
   _09732_ in a violation of an earlier round
   _10116_ over the shut-in pin eco_cell_55/B1 on M2
   _10788_ near a violation at (108.8950, 46.3860) on M3
   _12985_ in a violation of an earlier round
   _26744_ near a violation at (116.7890, 42.8040) on M3
   _26801_ near a violation at (116.7890, 42.8040) on M2
   _33184_ in a violation of an earlier round
   _37511_ over the shut-in pin eco_cell_55/B1 on M2
   net7480 near a violation at (108.8950, 46.3860) on M3

The violations that round 2 left lay at new flops (near (4.4, 64.9), (14.6,
70.3) and (108.6, 46.3) um) and at the pins of new gates near (113.1, 43.0)
and (116.8, 42.8) um, between held wires and the new cells' metal or new
nets. The stage repeats exactly: a second run in another folder wrote the
same DEF.

Sign-off
--------

The whole sign-off of ``signoff/saramacca_lq_eco.toml`` ran on ECO-F in the
main checkout at commit 9e41505 with ``--record`` (``make signoff-eco
ECO_SIGNOFF_FLAGS=--record``, eight jobs, 37 minutes beside a CI run) and
wrote the ECO's rows of runs/signoff.csv:

::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 6 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 8 of 26676 compare points rest on 20000 random cycles
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        14 of 14 items passed
   SIGNOFF PASS saramacca_lq_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found the ports, pin shapes, pin order, outline, placement
and clock tree of route-R unchanged but for the listed exceptions, and gave
cells_added 81, cells_removed 6, cells_resized 0, cells_moved 0 and
nets_rerouted 139. Every goal passed at its bound: ``81 (at most 81)``,
``6 (at most 6)``, ``0 (at most 0)``, ``139 (at most 139)``. Equivalence
proved all 8,457 registers and 140 outputs of the final netlist equal to the
patched synthesis. The crossing check found the widened request data as 12
qualified crossings (7 in 1.0).

.. list-table::
   :header-rows: 1

   * - figure
     - route-R (1.0)
     - ECO-F (1.1)
   * - setup WNS, func SS / TT / FF (ps)
     - +29.5 / +78.5 / +93.3
     - +29.4 / +78.5 / +93.3
   * - setup WNS, shift SS (ps)
     - +864.8
     - +865.1
   * - hold WNS, SS / TT / FF (ps)
     - +18.8 / +8.0 / +1.9
     - +14.9 / +5.7 / +1.1
   * - worst hold path, FF
     - ``scan_in[15]`` into the core reset synchronizer
     - ``ahb_hwdata[1]`` into ``u_regs.u_slave.request_data[1]``
   * - clock skew, SS (ps)
     - 24.3
     - 24.4
   * - placed cells
     - 44,033
     - 44,108
   * - cell area (um2)
     - 6,897
     - 6,908
   * - power, TT (mW)
     - 60.8
     - 60.8
   * - IR drop VDD
     - 2.15%
     - 2.15%
   * - timed end points
     - 35,942
     - 36,006

Timing by class
---------------

``make timing-classes`` timed the worst path of every class on the sign-off's
parasitics of each run, route-R's from its release run and ECO-F's from the
recording run. The release run of 1.1 gave the same ECO figures (its tables
are at the end of this record). Every class is met in both. These moved by
more than 0.5 ps (slack in ps):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - route-R
     - ECO-F
   * - AHB-Lite in
     - hold, FF
     - +5.6
     - +1.1
   * - AHB-Lite in
     - setup, SS
     - +577.0
     - +573.7
   * - AHB-Lite out
     - setup, SS
     - +743.2
     - +744.0
   * - fabric registers (hclk)
     - setup, SS
     - +1,426.0
     - +1,424.7
   * - ``u_ssbf0``, ``u_ssbf1`` macro writes
     - setup, SS
     - +258.4, +263.6
     - +250.2, +255.7
   * - ``u_addr0`` macro writes
     - setup, SS
     - +181.1
     - +180.6
   * - ``u_invf1`` macro writes
     - hold, FF
     - +47.7
     - +49.1
   * - cache request and readies out
     - hold, FF
     - +78.8
     - +79.4
   * - ``rst_n``, ``hresetn`` into ``hclk`` and ``clk``, ``clk`` to ``hclk``
     - setup, SS
     - +1,032.4, +640.3, +40.1, +998.0
     - +1,030.6, +639.1, +38.8, +997.5

The core register paths (+29.5 to +29.4 ps at SS, +7.2 ps hold at FF), the
clock-gate enables, the other ports and macros and the arbiter's path from
``lp2_req_valid`` to ``dc_rx_valid`` are within 0.5 ps. The worst write path
into ``u_ssbf0`` now starts at ``u_writeback.g_bank[0].address_hit_q`` and has
8 ps less margin than route-R's worst, which started at
``address_bypass_q[2]``. We did not trace why. No cell of the ECO lies on
these paths.

No timing repair was needed. The five new request flops load the gated
clock of the held request register, which now arrives later, so the hold of
the write-data inputs ``ahb_hwdata[1:0]`` into that register is the worst
at every corner (+1.1 ps at FF). It is met, and the change needs no repair.

Not run: a timing repair of the ECO's layout, since none was needed. The
sign-off's gate-level simulation of the twelve runs is the only gate-level
run of the 1.1 bench.

Release run
-----------

The release run cloned commit 7160658 into a new folder with an empty build
folder, beside the locked limits, and ran ``make signoff
SIGNOFF_LEVEL_JOBS=2 ECO_SIGNOFF_FLAGS=--release`` and then ``make views``.
It rebuilt 1.0 (its final DEF is route-R's file), applied the ECO (its final
DEF is ECO-F's file) and signed off both side by side, eight jobs each:

::

   SIGNOFF PASS saramacca_lq: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS saramacca_lq_eco: 31 passed; not applicable: antenna, levels, faults

Both compared their figures with runs/signoff.csv (``record``, 26 of 26 items
each), so 1.0 rebuilt unchanged and the ECO equalled its recording run. The
lock check passed in both. The ECO's ``--release`` run left nothing pending.
The two sign-offs took 53 minutes side by side.

The class tables of the release run follow. They were written by ``make
timing-classes`` from the ECO's sign-off parasitics in that run and
committed as they came.

.. include:: timing_classes_eco_1_1.inc
