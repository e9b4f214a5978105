The spare base (spare-A to spare-C)
===================================

The base implements the RTL of 1.1 again at 850 MHz on 1.0's outline, pins,
macro row and power grid, with 1.1's constraints, from its own source copy,
settings and build folder, and spreads groups of spare cells for metal-only
fixes over the rows (specification, "Spare base"). The plan and the fix
margins were written before the first layout run (commit 05cef04). Three
layout runs decided the implementation; spare-C met every target and was
signed off. No RTL patch was needed, so ``spare/`` holds only the design
description. Every layout run used eight layout threads and ran from its
first changed stage to GDS in one make call, so the placement and
global-route figures below were read after each run; the route stage's own
limits gated detailed routing.

Synthesis
---------

The base synthesizes 1.1's RTL with the grade's settings (LVT flops, no
leakage price, no ``FAx1``): 37,255 standard cells and 8 macros, 5,791.7 um²
of cells and 1,926.3 um² of macros, RVT 62.93%, LVT 34.19%, SLVT 2.88% of
the cells. The synthesizer's own estimate of the laid-out clock was 472 ps
short with ideal clocks and unbuffered nets, as for the grade, which the
layout's repair takes up.

Spare insertion
---------------

A trial of the insertion script on the grade's placed database gave 50
groups before the first run. In the base's placement the script took 37 grid
points (two of the 39 lie in a macro with no free segment within 10 um), no
channel point (the grid already put a group within 10 um of each channel),
six unit points and six cover points, five of them along the south edge and
one in the north-east corner:

::

   spares: no free segment near grid point (57.78, 78.75), point dropped
   spares: no free segment near grid point (172.26, 78.75), point dropped
   spares: 49 groups of 13 cells, 637 cells
   spares: farthest cell at (171.35, 0.96), 16.98 um from a group (bound 20 um)

The 49 groups hold 98 flops (96 on ``clk``, 2 on ``hclk`` at the AHB-Lite
side's registers), 490 gates and 49 tie cells, 75.0 um² of cells (0.62% of
the free row area of 12,128.5 um²). The
group table is in the specification (Metal-only fixes), and the routed
picture with the groups drawn over M1 to M5 is
``doc/images/routed_spare.png`` (``make spare-picture``).

spare-A: the chain end and the hresetn class
--------------------------------------------

spare-A (flow of commit 6df35de) ran through the whole flow with no
overflow after global routing, no routing violation, the clock leads within
31 to 72 ps at the tree stage, and the spare check passing. Its sign-off run
failed the crossing check:

::

   FAIL  crossings    8 of 9 items passed
     fail synchroniser/u_regs.u_slave.request_toggle: ... stage 1 of 3
     (u_regs.u_core.u_request_sync.stage[0]) must feed one flip-flop of its own
     clock and nothing else, and feeds scan_out[3], u_regs.u_core.u_request_sync.stage[1]

The spares changed the flop count of the chains, and chain 3 now ended on
the request synchronizer's first stage. The stitching rule keeps a first
stage off a chain's end, but it looked only at the cell that drives D, and
this flop's synchronous reset puts an AND gate there. The setup at SS was
+31.9 ps, on ``hresetn`` into the fabric reset's first stage, against the
40 ps goal: the hclk tree gained a level (its mean arrival, from which the
input budget counts, was 104 ps against about 81 ps in 1.1 by the same
arithmetic from its class table), and the scan
flop's setup was 21.4 ps. Hold at FF was +7.9 ps. The run was stopped
after the crossing check, with the rest of the sign-off not run.

spare-B: fixes of the base's own
--------------------------------

Both fixes are settings of the base, so the other configurations keep their
chains (commit 9680ae7):

- ``SCAN_SYNC_DEPTH = 2``: the chain-end rule looks up to two gates ahead of
  D for a register of another clock or a reset port.
- ``SCAN_KEEP``: the fabric reset's first synchronizer stage stays a plain
  flop, out of the chains as the core reset synchronizer is, for its 11 ps
  shorter setup.
- A unit's group stands at the centre of the unit's registers of its clock,
  so that the hclk group's flops sit among the hclk registers.

A sign-off run of the crossing and slack checks alone passed both, with setup
at +51.8 ps at SS, now on the arbiter's input-to-output path, and
``hresetn`` at +80.3 ps. Hold at FF was +3.3 ps on ``wb0_data[60]`` into its
write-back link register, against the 5 ps goal, where the flow's timer had
seen +6.6 ps after routing and +3.5 ps at the ECO stage's first look, both
above zero, so no stage repaired it.

spare-C: hold repair at 15 ps
-----------------------------

spare-C (commit 93aec1a) raised the hold margin of the tree and route
stages from 10 to 15 ps. The flow's hold at FF rose to +10.2 ps after the
tree and +10.3 ps after routing, and the sign-off's crossing and slack
checks then gave setup +51.3 ps at SS and hold +10.9 ps at FF. The cells
and macros grew by 60 um² against spare-A, mostly hold buffers, to 61.8% of
the core against the utilization check's bound of 62%.

=====================================  ============  ============  ============
figure                                 spare-A       spare-B       spare-C
=====================================  ============  ============  ============
setup at SS, sign-off (ps)             +31.9         +51.8         +51.3
hold at FF, sign-off (ps)              +7.9          +3.3          +10.9
crossing check                         fail          pass          pass
flow setup / hold after routing (ps)   +14.3 / +5.9  +16.9 / +6.6  +16.7 / +10.3
cells and macros, routed               61.4%         not kept      61.8%
=====================================  ============  ============  ============

Timing against the plan
-----------------------

=================================  ==========  =========  ==========  =====================================
class                              1.1 (ps)    estimate   spare-C     note
=================================  ==========  =========  ==========  =====================================
core registers, setup at SS        +29.4       +150       +69.8       the layout's repair turned most of
                                                                      the LVT flops of synthesis into RVT
                                                                      ones where slack allowed (7,891 of
                                                                      8,552 scan flops), as in the grade
``hresetn`` into clk               +38.8       +48        +80.2       plain first stage, and the fabric
                                                                      clock's insertion fell to 60 ps
input to output (arbiter)          +51.2       +50        +51.3       set by the port budgets; now the
                                                                      worst setup path
hold at FF                         +1.1        +5         +10.9       repair at 15 ps
=================================  ==========  =========  ==========  =====================================

The estimate for the core registers was wrong by 80 ps, because the plan
took the grade's synthesis settings to give LVT flops in the layout, and
the repair chose RVT for most of them. The margins hold anyway.

Recording run
-------------

spare-C was signed off and recorded in the main checkout on commit 3d892f1
(``signoff run signoff/saramacca_lq_spare.toml -j 12 --record``, 26
minutes), exit 0:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        12 of 12 items passed
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=14930 core_area_um2=14651 cell_area_um2=7092.9 wire_length_um=3.9806e+05
     power_mw=61.351 period_ns=1.176 setup_slack_ns=0.051323 hold_slack_ns=0.010933
   SIGNOFF PASS saramacca_lq_spare: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the 968 signal ports, their pins, their order and the
outline to 1.0's final DEF. The goal check passed both fix margins (setup
+51.3 ps at SS against 40, hold +10.9 ps at FF against 5) beside 1.1's bench
and die-area goals. The sign-off's equivalence check passed on the final netlist
with the spares, compared with ``scan_en`` held at 0 and the scan outputs
left out, as for the other configurations; its report was not read further
into how it treats the spare flops. Shift has +756.5 ps of setup. The static drop is 2.15% on the
worse rail (15.0 mV, est.), and power on the workload at TT 61.4 mW, 53.7 mW
of it in the macros (est.). Coverage is 98.2% of lines and 96.6% of
branches, and the mutant draw of 1.1 leaves mutants 17 and 26, as for 1.1
(28 of 30, 20 of 20).

The own checks that followed (``make spare-checks``) passed:

- clock: skew 26.8 / 23.1 / 23.2 ps and insertion 222.1 / 174.3 / 149.7 ps
  at SS / TT / FF for ``clk``, 1.7 ps and 59.9 ps at SS for ``hclk``; macro
  clock pins 5.4 to 43.1 ps ahead of the mean register arrival at SS;
- utilization: the outline of the settings, and cells and macros at 61.8%
  of the core routed, within the settings' 51% to 62%;
- thresholds: RVT 89.25%, LVT 6.71%, SLVT 4.04% of 46,147 logic cells;
- rules: padding 0, reserved tracks 0, clock trunk 0;
- spares: 637 cells in 49 complete groups, 490 gate inputs' and 98 D pins'
  nets on their tie nets, 98 flops traced to their clock port, the scan
  enable and their chain, every spare at its inserted place, the farthest
  function cell 17.5 um from a group (the clock tap of ``u_invf0``);
- scan shift through all 16 chains (2,364 steps each) and the X check;
- floorplan: the floorplan check on the final layout;
- hand-off constraints: both modes within 1 ps of the flow's at SS, TT and
  FF, the files standing alone;
- class tables (below).

Release run
-----------

Release 1.4 was built from a clean clone of commit d9d94a3 beside the locked
limits, with an empty build folder and eight layout threads: ``make signoff
SIGNOFF_LEVEL_JOBS=5 SIGNOFF_FULL_JOBS=3 ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release COMPACT_SIGNOFF_FLAGS=--release
SPARE_SIGNOFF_FLAGS=--release`` and then ``make views``, exit 0 after 8,156 s
and 122 s (138 minutes in all). The five builds took about 24 minutes, the
five sign-off runs side by side with the own checks about 112. The
final DEF files of 1.0, the ECO, the grade and the derivative are the same
files as route-R's, ECO-F's, grade-D's and compact-A's (sha-256 150d1792,
fceeafde, 1e134adb and fdff548c), and the base's is spare-C's (665474b5).
An earlier start of the same run on the same commit was cut off by a machine
restart during its sign-off runs, after its builds had given the same five
files; none of its figures is used.

::

   saramacca_lq          PASS  lock      3 of 3
                         PASS  record   26 of 26   SIGNOFF PASS saramacca_lq: 30 passed; not applicable: frozen, antenna, levels, faults
   saramacca_lq_eco      PASS  frozen    7 of 7
                         PASS  record   26 of 26   SIGNOFF PASS saramacca_lq_eco: 31 passed; not applicable: antenna, levels, faults
   saramacca_lq_1ghz     PASS  record   26 of 26   SIGNOFF PASS saramacca_lq_1ghz: 31 passed; not applicable: antenna, levels, faults
   saramacca_lq_compact  PASS  record   26 of 26   SIGNOFF PASS saramacca_lq_compact: 31 passed; not applicable: antenna, levels, faults
   saramacca_lq_spare    PASS  lock      2 of 2
                         PASS  rebuilt   4 of 4
                         PASS  frozen    4 of 4
                         PASS  goals    12 of 12
                         PASS  record   26 of 26   SIGNOFF PASS saramacca_lq_spare: 31 passed; not applicable: antenna, levels, faults

With ``--release`` the record check compared the base's 26 figures with
the recorded ones and found them equal, and its class tables equal those of
the recording run. The own checks of all five passed; the base's spare check
gave:

::

   check_spares: mix      637 spare cells in the DEF, 49 of 49 groups complete, 0 misses
   check_spares: ties     490 gates and 98 flop D pins on their own tie net, outputs of gates open, 0 misses
   check_spares: flops    98 spare flops traced from CLK, SE, SI and their output, 0 misses
   check_spares: places   637 spare cells at their reported place and orientation, FIXED, inside their group's box, 0 misses
   check_spares: distance 45510 function cells within 20 um of 49 groups, farthest u_invf0.u_macro_clock_tap at (66.312, 81.945), 17.523 um, 0 misses

``make views`` wrote the hand-off views of all five and checked each LEF
against its notes: the base's LEF against 1.1's integration notes,
unchanged, and its reserved M6 and M7 tracks open. The LEF and the three
Liberty models of every configuration came out the same files as those
committed in ``views/``.

Timing by class
---------------

Setup at SS and hold at FF in ``func`` by class, from ``make
timing-classes`` on the sign-off's parasitics: 1.1 from its release run on
commit 7160658 and the base from the release run on commit d9d94a3. Slacks
are in ps. The base's tables split the scan ports into chains 0 to 14 and
chain 15, the chain of the fabric clock.

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 setup SS
     - base setup SS
     - 1.1 hold FF
     - base hold FF
   * - core registers (clk)
     - +29.4
     - +69.8
     - +7.2
     - +10.9
   * - fabric registers (hclk)
     - +1424.7
     - +1429.8
     - +14.2
     - +14.4
   * - core clock-gate enables (clk)
     - +127.1
     - +119.2
     - +74.3
     - +63.8
   * - ``u_addr0`` read
     - +188.5
     - +208.3
     - +170.4
     - +191.6
   * - ``u_addr1`` read
     - +201.6
     - +195.6
     - +170.8
     - +193.6
   * - ``u_invf0`` read
     - +183.7
     - +176.6
     - +223.7
     - +264.1
   * - ``u_invf1`` read
     - +194.0
     - +161.2
     - +205.1
     - +247.8
   * - ``u_ssbf0`` read
     - +199.3
     - +137.9
     - +233.7
     - +252.9
   * - ``u_ssbf1`` read
     - +213.3
     - +133.9
     - +225.2
     - +247.4
   * - ``u_value0`` read
     - +408.8
     - +366.4
     - +242.2
     - +291.7
   * - ``u_value1`` read
     - +404.2
     - +364.3
     - +249.0
     - +292.6
   * - ``u_addr0`` write
     - +180.6
     - +221.8
     - +53.4
     - +45.4
   * - ``u_addr1`` write
     - +187.9
     - +203.0
     - +60.1
     - +35.8
   * - ``u_invf0`` write
     - +253.6
     - +324.6
     - +45.7
     - +24.1
   * - ``u_invf1`` write
     - +202.0
     - +454.8
     - +49.1
     - +27.0
   * - ``u_ssbf0`` write
     - +250.2
     - +283.0
     - +49.5
     - +43.5
   * - ``u_ssbf1`` write
     - +255.7
     - +358.3
     - +61.4
     - +64.7
   * - ``u_value0`` write
     - +164.7
     - +165.7
     - +34.7
     - +31.6
   * - ``u_value1`` write
     - +196.8
     - +162.0
     - +31.0
     - +28.8
   * - load pipes, allocation, store commit, invalidation in
     - +101.7
     - +115.7
     - +10.5
     - +15.7
   * - ROB commit and squash in
     - +125.9
     - +114.1
     - +23.6
     - +17.0
   * - cache return in
     - +360.3
     - +360.9
     - +10.8
     - +22.7
   * - cache request and readies out
     - +192.5
     - +192.2
     - +79.4
     - +80.6
   * - verdict, re-execution and flush out
     - +179.7
     - +194.2
     - +64.7
     - +85.0
   * - AHB-Lite in
     - +573.7
     - +548.9
     - +1.1
     - +15.3
   * - AHB-Lite out
     - +744.0
     - +742.0
     - +59.5
     - +52.7
   * - input to output (arbiter)
     - +51.2
     - +51.3
     - +30.9
     - +30.9
   * - ``rst_n``
     - +1030.6
     - +1044.3
     - not timed
     - not timed
   * - ``hresetn`` into hclk
     - +639.1
     - +533.9
     - +41.2
     - +47.0
   * - ``hresetn`` into clk
     - +38.8
     - +80.2
     - not timed
     - not timed
   * - clk to hclk
     - +997.5
     - +1002.2
     - not timed
     - not timed
   * - hclk to clk
     - +926.7
     - +941.5
     - not timed
     - not timed
   * - scan in
     - +322.8
     - +313.4 (chains 0 to 14), +1357.2 (chain 15)
     - +2.4
     - +18.9 / +18.5
   * - scan out
     - +227.9
     - +248.2 (chains 0 to 14), +1135.9 (chain 15)
     - +72.8
     - +75.8 / +108.1

The base's core registers gained 40 ps, the inputs of the load pipes 14 ps
and ``hresetn`` into the core clock 41 ps; the input-to-output path of the
arbiter is unchanged and is now the worst setup path. The macros' leads fell
from 65 to 76 ps at SS to 31 to 43 ps for the address, filter and SSBF
macros (macro table of the class tables), which moved time from the reads
out of those macros to the writes into them: the SSBF reads lost 61 and 79
ps and keep +133.9 ps, the writes gained up to 253 ps. The hold of the
invalidation filters' writes at FF fell from +46 and +49 to +24 and +27 ps.
The hold repair at 15 ps raised the worst hold classes: the AHB-Lite inputs
from +1.1 to +15.3 ps and the core registers from +7.2 to +10.9 ps.

Leads, thresholds, cells and power
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 (release run, 7160658)
     - spare base (release run, d9d94a3)
   * - die area
     - 14,930 um²
     - 14,930 um² (1.0's outline)
   * - spare cells
     - none
     - 49 groups, 637 cells, 75.0 um²; farthest function cell 17.5 um from
       a group (bound 20 um)
   * - cells synthesized / placed
     - 37,628 / 44,108
     - 37,255 / 46,147 (637 of them spares)
   * - RVT / LVT / SLVT of placed logic cells
     - about 88% / 7.8% / 4.13%
     - 89.25% / 6.71% / 4.04%
   * - density at placement (padded cells over free rows)
     - not recorded
     - 7,235.0 of 12,128.5 um² (64.7%); target raised to 67% by the placer
   * - cells and macros over the core, routed
     - 60.6%
     - 61.8% (bound 62%)
   * - global route, final (M4 / M6 / M7 use)
     - no overflow (1.0: 39.3 / 24.1 / 12.8%)
     - no overflow, 40.0 / 26.0 / 12.7%; tightest window 119% at
       (46.7, 58.1) um, 0.5% of the die above 100%
   * - wire length
     - 392,679 um
     - 398,060 um
   * - insertion at SS / TT / FF (own check)
     - 268.6 / 200.5 / 163.0 ps
     - 222.1 / 174.3 / 149.7 ps
   * - skew at SS / TT / FF (own check)
     - 26.0 / 19.7 / 16.5 ps
     - 26.8 / 23.1 / 23.2 ps
   * - macro leads at SS, ``u_addr``, ``u_invf``, ``u_ssbf``, ``u_value``
       (class tables)
     - 65, 74 to 76, 71, 7 to 11 ps
     - 31 and 38, 40, 41 and 43, 3 and 4 ps
   * - power on the workload at TT (est.)
     - 60.8 mW (macros 53.7, leakage 1.07)
     - 61.4 mW (macros 53.7, leakage 1.09)
   * - static IR drop, worse rail (est.)
     - 2.15%
     - 2.15%

Class tables of the release run
-------------------------------

.. include:: timing_classes_spare_1_4.inc
