The compact derivative (compact-A)
==================================

The derivative implements the RTL of 1.1 again at 850 MHz on the outline of
160.92 x 80.46 um, with 1.1's constraints and 1.0's ports and pin order, from
its own source copy, settings and build folder (specification, "Compact
derivative"). The plan was written before the first layout run (commit
80b54e2). One layout run, compact-A, decided the implementation: its first
pass through the whole flow met every class, and the sign-off passed on it.
No RTL patch was needed, so ``compact/`` holds no patch. Every layout run
used eight layout threads.

Synthesis
---------

The derivative's synthesis takes 1.1's RTL, constraints and synthesis
settings, and its netlist is the same file, byte for byte, as the ECO's
synthesis of 1.1: 37,628 standard cells and 8 macros, 5,763.4 um² of cells
and 1,926.3 um² of macros, 7,689.8 um² in all, 60.6% of the derivative's
core. The synthesizer's own estimate of the laid-out clock missed 1,176 ps by
13 ps, as for 1.1.

Floorplan
---------

The floorplan stage built 294 rows of 2,960 sites (die 160.92 x 80.46 um,
12,947.6 um²). The pin stage put the 849 south pins on M5 every third track
from x = 19.356 to 141.468 um and the 119 west pins on M4 every eighth track
from y = 17.388 to 62.700 um. The macro stage placed the pairs as the plan
had derived them, every pair abutting its western neighbour:

=============  ======  ==============  =========  ========================
macro          orient  origin (um)     1.0 x      pair span (um)
=============  ======  ==============  =========  ========================
``u_ssbf0``    MY      33.804, 45.36   28.62      33.8 to 60.5
``u_ssbf1``    R0      52.164, 45.36   46.98
``u_invf0``    MY      60.588, 51.84   55.404     60.6 to 87.3
``u_invf1``    R0      78.948, 51.84   73.764
``u_addr0``    MY      87.372, 51.84   82.188     87.4 to 114.1
``u_addr1``    R0      105.732, 51.84  100.548
``u_value0``   MY      114.156, 51.84  145.476    114.2 to 140.9
``u_value1``   R0      132.516, 51.84  163.836
=============  ======  ==============  =========  ========================

The free row area outside the macros and their halos is 10,279.4 um² (plan:
about 10,160; 1.0: 12,128.5). The power grid kept 1.0's pitches; the grid
stage found no supply shape on a reserved track.

Density and congestion
----------------------

===============================  ==============  ==============  =============
padded cells over free rows      1.1 (1.0's      compact-A       ceiling
                                 outline)
===============================  ==============  ==============  =============
start of placement               59.2% (1.0)     70.1%
after placement repair           61.3% (1.0)     72.5%           80%
routed                           63.2%           75.1%           82%
===============================  ==============  ==============  =============

The padded cell area was 7,207.1 um² at the start of placement, 7,448.8 um²
after placement repair and 7,721.6 um² routed (1.1: 7,670.0 um² routed), so
placement took a target density of 0.751. Whole-core utilization (cells and
macro areas over the core) is 70.1% routed, 70.9% by the sign-off, which
counts the macros' LEF outlines (1.1: 61.1%).

Global routing met the plan:

=====  ============  ============  ==============
layer  1.0 usage     plan          compact-A
=====  ============  ============  ==============
M2     21.6%                       24.1%
M3     30.8%                       32.4%
M4     39.3%         about 42%     42.8%
M5     24.2%                       26.0%
M6     24.1%         about 27%     28.4%
M7     12.8%         about 13%     14.0%
=====  ============  ============  ==============

The first routes overflowed 636 tracks on 469 gcell edges, which the router's
own passes took to 7 and, in the first extra iteration, to 2 and then none.
The final congestion report and the report after timing repair have no
overflow on any layer. The tightest area was at the south pin edge, (106.0,
0.0) to (108.3, 2.3) um, at 118% of what detailed routing can fill, and 1.2%
of the die lay above 100% (1.0: 115% at the SSBF pins, 0.3% of the die).
Detailed routing then ended with no violation after the fifth pass, so the
pins every third M5 track were reached from the pin edge. The routed picture
is ``doc/images/routed_compact.png`` (``make compact-picture``, reduced in
size).

Timing through the flow
-----------------------

The flow's own timer, in ps (setup at SS, hold at FF). Its worst setup path
is the arbiter's path from ``lp2_req_valid`` to ``dc_rx_valid`` at every
stage, which that timer takes about 37 ps narrower than the sign-off does
(closure note, Release 1.2).

================================  ==============  ==============  ==============
stage                             compact-A       1.0 (route-R)   note
================================  ==============  ==============  ==============
placement (ideal clocks)          +46.0 / +20.0   not kept
clock tree                        +1.0 / +7.0     +1.7 / +6.4
global route, before repair       -4.1 / +0.5
global route, after repair        -3.5 / +6.4     +9.8 / +5.9
detailed route                    -1.1 / +5.1     +9.2 / +3.7
route repair, ECO stage, final    +10.1 / +5.1    +11.8 / +3.7    no ECO repair
================================  ==============  ==============  ==============

After global routing and its repair the flow's worst setup was -3.5 ps,
on the arbiter's path alone, which the sign-off times at +53.6 ps, and the
route stage's own limits (setup above -20 ps, hold above -5 ps, no overflow)
let it go on to detailed routing. compact-A ran from the floorplan to GDS in
one make call, so the placement and global-route figures above were read
after the run, not between its stages; they met the plan, and no later run
was needed. The ECO stage moved six clock-tree buffers whose nets ran below the
trunk layers and routed 60 nets again, with no violation after it. The flow
took 4.5 minutes from the floorplan to GDS.

Recording run
-------------

compact-A was signed off and recorded in the main checkout on commit dc8d053
(``make signoff-compact SIGNOFF_FULL_JOBS=8 COMPACT_SIGNOFF_FLAGS=--record``,
54 minutes with the own checks), exit 0:

::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   figures: ... die_area_um2=12948 core_area_um2=12688 cell_area_um2=6963 wire_length_um=3.6274e+05
     power_mw=60.751 period_ns=1.176 setup_slack_ns=0.03205 hold_slack_ns=0.004426
   SIGNOFF PASS saramacca_lq_compact: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the 968 signal ports and their order on each edge to
1.0's final DEF. Setup at SS is +32.0 ps, on ``hresetn`` into the core
clock's reset synchronizer under its 1,176 ps bound (1.1: +38.8 ps), and the
core registers have +33.3 ps (1.1: +29.4). Hold is +17.7 / +8.3 / +4.4 ps at
SS / TT / FF; the worst is ``ahb_hwdata[6]`` into the held request register
at FF (1.1: +1.1 ps on ``ahb_hwdata[1]``). Shift has +926.2 ps of setup. The static drop is 2.51% on
the worse rail (17.5 mV; plan 2.5%; 1.1: 2.15%), and power on the workload at
TT 60.8 mW, 53.7 mW of it in the macros, as for 1.1 (both estimates).
Coverage is 98.2% of lines and 96.6% of branches, and the mutant draw of 1.1
leaves mutants 17 and 26, as for 1.1 (28 of 30, 20 of 20).

The own checks that followed passed:

- clock: skew 24.0 / 22.0 / 21.4 ps and insertion 258.2 / 196.2 / 163.3 ps at
  SS / TT / FF for ``clk``, 5.0 ps and 100.6 ps at SS for ``hclk``;
- utilization: the outline of the settings, and cells and macros at 70.4% of
  the core routed, within the settings' 60% to 71%;
- thresholds: RVT 90.95%, LVT 6.13%, SLVT 2.92% of 44,857 logic cells;
- rules: padding 0, reserved tracks 0 (315 on M6, 629 on M7), clock trunk 0;
- scan shift through all 16 chains (2,336 steps each) and the X check;
- floorplan: the floorplan check passed on the placed layout in CI and,
  by hand with the derivative's settings, on the final layout (outline,
  aspect ratio, 849 south and 119 west pins on their edges in order, macro
  row, layers, chains); it is part of the own checks from commit 79ea2aa;
- hand-off constraints: both modes within 1 ps of the flow's at SS, TT and
  FF, the files standing alone;
- class tables (below).

Release run
-----------

Release 1.3 was built from a clean clone of commit 79ea2aa beside the locked
limits, with an empty build folder and eight layout threads: ``make signoff
SIGNOFF_LEVEL_JOBS=4 SIGNOFF_FULL_JOBS=4 ECO_SIGNOFF_FLAGS=--release
GRADE_SIGNOFF_FLAGS=--release COMPACT_SIGNOFF_FLAGS=--release`` and then
``make views``, exit 0 after 6,617 s (110 minutes). The four builds with
their views took about 32 minutes, the four sign-off runs side by side about
66 and the own checks and ``make views`` about 12. The final DEF files of 1.0, the ECO, the grade and the
derivative are the same files as route-R's, ECO-F's, grade-D's and
compact-A's (sha-256 150d1792, fceeafde, 1e134adb and fdff548c).

::

   saramacca_lq          PASS  record  26 of 26   SIGNOFF PASS saramacca_lq: 30 passed; not applicable: frozen, antenna, levels, faults
   saramacca_lq_eco      PASS  record  26 of 26   SIGNOFF PASS saramacca_lq_eco: 31 passed; not applicable: antenna, levels, faults
   saramacca_lq_1ghz     PASS  record  26 of 26   SIGNOFF PASS saramacca_lq_1ghz: 31 passed; not applicable: antenna, levels, faults
   saramacca_lq_compact  PASS  lock     3 of 3
                         PASS  frozen   2 of 2
                         PASS  rebuilt  4 of 4
                         PASS  record  26 of 26   SIGNOFF PASS saramacca_lq_compact: 31 passed; not applicable: antenna, levels, faults

The derivative's figures and class tables equal those of its recording run.
The own checks of all four passed, the floorplan check on each final layout
among them (utilization 60.5% for 1.0, 60.6% for the ECO, 60.7% for the
grade and 70.4% for the derivative), and ``make views`` checked the LEF of
1.0, the ECO and the grade against the integration notes and the
derivative's against its own notes.

Timing by class
---------------

Setup at SS and hold at FF in ``func`` by class, from ``make
timing-classes`` on the sign-off's parasitics: 1.1 from its release run on
commit 7160658, the plan's estimate, and the derivative from its recording
run on commit dc8d053. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 setup
     - estimate
     - compact setup
     - 1.1 hold FF
     - compact hold FF
   * - core registers (clk)
     - +29.4
     - +15
     - +33.3
     - +7.2
     - +6.3
   * - core clock-gate enables (clk)
     - +127.1
     - not estimated
     - +70.9
     - +74.3
     - +71.2
   * - load pipes, allocation, store commit, invalidation in
     - +101.7
     - +90
     - +117.8
     - +10.5
     - +7.5
   * - cache return in
     - +360.3
     - +360
     - +368.4
     - +10.8
     - +14.5
   * - ``u_value0`` / ``u_value1`` write
     - +164.7 / +196.8
     - +180
     - +126.0 / +135.3
     - +34.7 / +31.0
     - +47.4 / +42.0
   * - ``u_addr0`` / ``u_addr1`` write
     - +180.6 / +187.9
     - +175
     - +140.5 / +144.2
     - +53.4 / +60.1
     - +80.0 / +67.7
   * - ``u_ssbf0`` / ``u_ssbf1`` read
     - +199.3 / +213.3
     - +180
     - +154.8 / +184.9
     - +233.7 / +225.2
     - +244.6 / +219.9
   * - ``u_invf0`` / ``u_invf1`` read
     - +183.7 / +194.0
     - +180
     - +177.7 / +184.8
     - +223.7 / +205.1
     - +206.0 / +200.8
   * - ``u_addr0`` / ``u_addr1`` read
     - +188.5 / +201.6
     - not estimated
     - +178.0 / +164.1
     - +170.4 / +170.8
     - +154.0 / +151.5
   * - AHB-Lite in
     - +573.7
     - not estimated
     - +564.2
     - +1.1
     - +4.4
   * - input to output (arbiter)
     - +51.2
     - not estimated
     - +53.6
     - +30.9
     - +29.9
   * - ``hresetn`` into clk
     - +38.8
     - not estimated
     - +32.0
     - not timed
     - not timed

The core registers, the inputs and the cache return came out at or above
the estimate: the shorter wires gained more than the crowding lost. The
estimate went wrong on the writes into the address, SSBF and value macros,
which it took to gain from the value pair's move towards the write-back
pins; they lost 39 to 69 ps against 1.1. The clock-tree stage instead raised
most leads, since the macros' reads had less slack than on 1.1 before the
lead was set (the address and filter reads 122 to 157 ps at the tree stage),
and a lead moves time from the paths into a macro to the paths out of it.
The invalidation filters' writes gained 31 and 126 ps. Every macro write keeps more than 125 ps of setup and 42 ps of hold at
FF. The clock-gate enables lost 56 ps and keep +70.9 ps. The full tables, from
the release run, close this record.

Leads, thresholds, cells and power
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 (release run, 7160658)
     - compact-A (recording run, dc8d053)
   * - die area
     - 14,930 um²
     - 12,948 um² (13.3% less, 1,982 um² saved)
   * - cells synthesized / placed
     - 37,628 / 44,108
     - 37,628 / 44,857
   * - RVT / LVT / SLVT of placed logic cells
     - about 88% / 7.8% / 4.13%
     - 90.95% / 6.13% / 2.92%
   * - wire length
     - 392,679 um
     - 362,744 um
   * - insertion at SS / TT / FF (own check)
     - 268.6 / 200.5 / 163.0 ps
     - 258.2 / 196.2 / 163.3 ps
   * - skew at SS / TT / FF (own check)
     - 26.0 / 19.7 / 16.5 ps
     - 24.0 / 22.0 / 21.4 ps
   * - macro leads at SS, ``u_addr``, ``u_invf``, ``u_ssbf``, ``u_value``
     - 65, 74 to 76, 71, 7 to 11 ps
     - 88 to 89, 90, 48 and 89, 19 to 29 ps
   * - power on the workload at TT (est.)
     - 60.8 mW (macros 53.7, leakage 1.07)
     - 60.8 mW (macros 53.7, leakage 1.06)
   * - static IR drop, worse rail (est.)
     - 2.15%
     - 2.51%

Five macro leads at SS lie 8 to 10 ps above 80 ps (1.0 to 1.2: at most 77
ps). The specification's clock-tree rule bounds the wanted lead to 0 to 80 ps
and keeps, of six candidate tree buffers timed in place, the one nearest to
it (Clock tree). The stage wanted 80 ps for these five, and the nearest
candidates gave 86 to 89 ps at the tree stage, within the stage's tolerance
of 8 ps; extraction added about 2 ps. The hold into these macros at FF is at
least 42 ps and their reads keep more than 150 ps of setup, so no class
suffers from it. The stage does not hold the kept lead to the bound itself,
which is listed as open.

Class tables of the release run
-------------------------------

.. include:: timing_classes_compact_1_3.inc
