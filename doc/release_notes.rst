Saramacca-LQ release notes
==========================

Release 1.6
-----------

Release 1.6 mends three defects that every earlier release carries, and
lays the delivered configuration out again with the mend. The configuration
is the spare base with the function of release 1.5 (CTRL[2] URGENT_STALL)
now in its RTL, on 1.0's outline and pins with 1.1's LEF footprint, so that
chip integration can swap it in for 1.5. The block behaves as 1.5 except in
the three cases below.

- A squash while the queue is full and all 128 loads have been requested
  moves the check pointer back to the squash index. Releases 1.0 to 1.5
  left it at the old tail, so the next request's verdicts named other
  entries, and the ROB then retired the wrong loads or waited for verdicts
  that never came. This is the serious one: it hits the normal state of a
  core stalled behind one slow re-execution.
- A re-execution request that a squash removes is neither sent nor made
  urgent in the cycle after the squash. Releases 1.0 to 1.5 could send it
  (a read thrown away, which cost load pipe 2 the port for a cycle) and drop
  ``lp2_req_grant`` for it, also by the URGENT_STALL rule of 1.5.
- STATUS[15:8] never counts an allocation group that a squash drops.
  Releases 1.0 to 1.5 counted it in the cycle after the squash.

Releases 1.0 (route-R), 1.1 (the ECO), 1.2 (the 1.0 GHz grade), 1.3 (the
compact derivative), 1.4 (the spare base of 1.1) and 1.5 (the metal-only fix)
are not rebuilt with the mend and carry all three defects. Their sign-off
stands at their release commits (1.0 to 1.4 at c6246f6, 1.5 at 5694b8b), and
the ECO's and the metal-only fix's scripts reproduce them at commit e174c51.
From this release on, ``make signoff`` builds and signs off the spare base
alone, and the RTL of every configuration that the project builds carries
the mend.

Delivered
~~~~~~~~~

- The mend in the RTL of 1.0 and in the patches of ``eco/`` and
  ``eco/metal/``: lap bits on the check and release pointers, the squash on
  the pins tested against the re-execution request register and taken by
  the allocated count, the tail and the A0 valid bits in its own cycle.
- Three bench tests (``+test=squash_full``, ``+test=squash_port``,
  ``+test=squash_status``), each failing on the RTL before the mend, run
  alone by ``make bench`` and after the corners test in the sign-off
  (``+test=corners +squash``).
- The spare base laid out from that source (mend-A), with its views in
  ``views/spare``, the spare group table, the review rows Q1 to Q5 and the
  run record "Squash mends on the spare base".

Figures
~~~~~~~

===============================  ==============================================
item                             1.6, the spare base with the mend (est. =
                                 rests on the macros' typical view)
===============================  ==============================================
outline, pins                    172.8 x 86.4 um, 1.0's ports, pins and order;
                                 LEF equal to 1.1's
setup WNS, func SS / TT / FF     +52.6 / +79.4 / +93.8 ps, TNS 0
hold WNS, SS / TT / FF           +34.7 / +22.5 / +12.3 ps
fix margins                      setup at SS at least 40 ps, hold at FF at
                                 least 5 ps: met
ROB inputs                       +63.1 ps (``rob_squash_valid`` into the
                                 allocated count)
setup WNS, shift SS              +813.0 ps
clock skew, insertion at SS      26.2 ps, 234.2 ps
cells                            38,453 synthesized, 46,084 placed logic
spare cells                      50 groups, 650 cells, farthest function cell
                                 17.5 um from a group
SLVT share                       4.91%
static IR drop                   2.15% (est.)
power, workload at TT            61.25 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
coverage                         98.2% lines, 96.7% branches
mutants                          28 of 30, 20 of 20; 3 of 3 of the stall term
===============================  ==============================================

Changes since 1.5
~~~~~~~~~~~~~~~~~

- The layout is new: every cell, net and spare group of the base has moved.
  Its spare groups are those of the specification's table (50 groups), and a
  fix on this release is planned on its own final layout.
- ``ahb_hwdata[2]`` is read by an ordinary register of the fabric side in
  place of a spare flop.
- The Liberty models are new, and the LEF is 1.1's as in 1.4 and 1.5.
- CI's fourth chain runs coverage and mutants on the base's source, and no
  longer checks the fix's assignment.

Release 1.5
-----------

Release 1.5 is the first metal-only fix on the spare base of release 1.4. It
adds CTRL[2] URGENT_STALL: with the bit set, the head re-execution request
is also urgent in every cycle that follows one in which ``rob_commit_ready``
was low, whatever its wait, so software can keep a long URGENT_WAIT for
ordinary traffic and still drain a crowded queue at once when commit is held
back. The bit reads and writes, is 0 after a core reset, and CTRL's reset
value stays 0x0000_0100. With the bit clear the block behaves as 1.1, cycle
for cycle. The change is made on the base's routed layout with 15 of its
spare cells and new wiring on M2 to M5: no cell is placed, moved, removed or
resized, and the outline, pins, LEF footprint, clock tree, power grid and
M6 to M9 are the base's. The fix has a sign-off configuration of its own,
which includes 1.1's locked limits and holds its layout to the base's final
DEF. The release run built all six configurations from a clean clone of
commit c6246f6 with an empty build folder and eight layout threads (``make
signoff`` with ``--release`` for the fix, the base, the derivative, the grade
and the ECO, then ``make views``). The final DEF files of 1.0 to 1.4 came out
the same files as in their releases and the fix's as metal-B's, and the
sign-off passed 1.0 to 1.4 (``SIGNOFF PASS saramacca_lq: 30 passed`` with record 26 of 26, and ``31 passed`` with ``--release`` for the ECO, the grade, the derivative and the base, record 26 of 26 each). The fix's own sign-off in that run
stopped at its first checks, because ``make signoff`` had not built the fix's
source copy and synthesis, which it reads. With that prerequisite added
(commit 5694b8b), a clean clone with an empty build folder built the base and
the fix again (``make metal-views``, the same final DEF files) and signed off
the fix with ``--release`` (``SIGNOFF PASS saramacca_lq_metal: 31 passed``; lock, rebuilt, frozen 15 of 15, goals 15 of 15 and record 34 of 34). One own check of the fix is pending:
its hand-off constraints time 1.25 ps from the flow's, beyond the check's
1 ps (integration notes, hand-off constraints).

Software note
~~~~~~~~~~~~~

Release 1.1 ignored writes to CTRL[2]. On 1.5 a CTRL write sets
FILTER_BYPASS, URGENT_STALL and URGENT_WAIT together, so software that
writes ones to reserved bits of CTRL now sets URGENT_STALL, and a CTRL read
returns it (0x1F5 after a write of 0xFFFF_FFFD, where 1.1 read 0x1F1). Bit 3
and bits 31:9 still read 0 and ignore writes.

Delivered
~~~~~~~~~

- The RTL, model and bench patches of the bit in ``eco/metal/``, applied
  after the ECO's to a source copy of its own (``build/metal/src``); the
  stall test, run after the urgency test in the sign-off's twelve runs and
  alone in ``make metal-bench``; three mutants of the new term, all caught
  (``make metal-mutants``).
- The netlist difference against the base, the changed cones mapped onto
  the spare masters and each cell assigned to a spare (``make metal-map``,
  committed as ``eco/metal/spares.txt``), with its check against both
  netlists and a timing estimate before the first fix run
  (``make metal-estimate``).
- The fix stage on the base's final database (``flow/metal_fix.tcl``,
  ``flow/metal_route.tcl``, ``flow/metal_merge.tcl``,
  ``scripts/prune_def.py``), which rewires the spares, cuts back the nets
  that lose a pin and routes the nets that gain one with every other net
  held.
- The spare check with the assignment (used spares connected as it says,
  every other spare as the base left it) and its bad inputs, and the
  assignment's check on the base's placed layout in CI.
- Its sign-off configuration, make targets (``make metal-*``), hand-off
  views with the LEF and Liberty models committed in ``views/metal``, the
  plan in the specification, the review rows T1 to T5 and the run record.

Figures
~~~~~~~

===============================  ==============================================
item                             1.5, the metal-only fix (est. = rests on the
                                 macros' typical view)
===============================  ==============================================
change                           15 spares in 6 groups (3 ``SDFHx1``, 5
                                 ``OAI22xp5``, 2 ``BUFx4``, 2 ``NAND2xp5``, 2
                                 ``NOR2xp33``, 1 ``INVx2``), 30 tie pins cut,
                                 2 pins moved, 12 new nets
frozen                           0 cells added, removed, resized or moved; 34
                                 nets routed again (goal 34); placement, clock
                                 tree, base layers, M6 to M9 and V5 to V8 as
                                 the base's
layers changed                   M2 to M5, V1 to V4, and V1 landings on M1
                                 pins
setup WNS, func SS / TT / FF     +51.3 / +78.6 / +93.3 ps, TNS 0 (base's)
hold WNS, SS / TT / FF           +37.8 / +22.7 / +10.9 ps (base's)
new paths                        hold at FF at least +14.3 ps
                                 (``ahb_hwdata[2]``), setup at SS at least
                                 +189 ps
spare coverage after the fix     1,440 function cells farther than 20 um from
                                 an unused complete group, farthest 36.8 um
static IR drop                   2.15% (est.)
power, workload at TT            61.4 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
coverage                         98.2% lines, 96.7% branches
mutants                          28 of 30, 20 of 20; 3 of 3 of the new term
stall test                       8,576 commit-stall cycles with the bit clear,
                                 499 set; 284 urgent reads by the stall rule
===============================  ==============================================

Changes since 1.4
~~~~~~~~~~~~~~~~~

- CTRL[2] is URGENT_STALL (see the software note), and ``ahb_hwdata[2]`` is
  read and timed against ``hclk`` in the Liberty models.
- ``make signoff`` builds and signs off six configurations. CI's fourth
  chain runs the fix's lock, design and bench checks in place of the
  base's, and checks the fix's assignment on the base's placed layout.
- The base's spare groups 19, 22, 26, 32, 41 and 42 are partly used.

Release 1.4
-----------

Release 1.4 is a new base of release 1.1 for metal-only fixes: the RTL of
1.1 laid out again at 850 MHz on 1.0's outline, pins, macro row and power
grid, so that its LEF footprint is 1.1's and chip integration can swap it
in, with 49 groups of spare cells spread over the rows and 40 ps of setup at
SS and 5 ps of hold at FF kept for a later fix. Function, interface, clocks,
budgets, constraints, rules and limits are those of 1.1. Releases 1.0 to 1.3
are unchanged. The base has a sign-off configuration of its own, which
includes 1.1's locked limits, holds its ports, pins, pin order and outline to
1.0's final DEF and holds the fix margins as goals. The release run built
all five configurations from a clean clone of commit d9d94a3 with an empty
build folder and eight layout threads, and the sign-off passed the base with
``--release`` (``SIGNOFF PASS saramacca_lq_spare: 31 passed``; lock, rebuilt,
frozen, goals 12 of 12 and record 26 of 26), beside 1.0, the ECO, the grade
and the derivative, whose final DEF files came out the same files as in
their releases (run record "The spare base", Release run).

Delivered
~~~~~~~~~

- Spare insertion after global placement and before the scan chains are
  stitched (``flow/spares.tcl``): groups of two ``SDFHx1``, ``AOI22xp5``,
  ``OAI22xp5``, two ``INVx2``, ``BUFx4``, two ``NAND2xp5``, two
  ``NOR2xp33`` and ``XNOR2xp5``, all LVT, with one ``TIELOx1`` whose net
  holds every gate input and D, fixed at once on legal sites, at points from a
  staggered grid, the macro channels, the centres of the commit,
  re-execution, arbiter, filter clear and register units, and the farthest
  cells; the spare flops on the tree of their clock and in the chains.
- Its settings (``flow/settings_spare``): the grade's synthesis settings and
  SLVT tree, repair at 40 ps of setup and 15 ps of hold, the spare mix and
  grid, the lead bound of the tree stage (``MACRO_CLOCK_LEAD_BOUND``), the
  chain-end rule through two gates (``SCAN_SYNC_DEPTH``) and the fabric
  reset's first synchronizer stage out of the chains (``SCAN_KEEP``); none of
  them reaches the other configurations.
- The spare check (``make check-spares``, in the base's own checks and, on
  the placed layout, in CI) with its selftest on four bad inputs.
- Its own source copy, build folder, make targets (``make spare-*``),
  sign-off configuration and hand-off views, with the LEF and the Liberty
  models committed in ``views/spare``; its LEF is checked against 1.1's
  integration notes unchanged.
- The base and metal-only fixes in the specification, with the table of
  spare groups (``make spare-groups``), the review rows S1 to S4 and the run
  record of the base.

Figures
~~~~~~~

===============================  ==============================================
item                             1.4, the spare base (est. = rests on the
                                 macros' typical view)
===============================  ==============================================
outline                          172.8 x 86.4 um, 14,930 um², 1.1's pins
spare cells                      49 groups, 637 cells, 75.0 um²; every cell
                                 within 17.5 um of a group (bound 20 um)
clock                            1.176 ns (``clk``), 2.0 ns (``hclk``)
setup WNS, func SS / TT / FF     +51.3 / +78.6 / +93.3 ps, TNS 0 (goal 40 ps)
setup WNS, shift SS              +756.5 ps
hold WNS, SS / TT / FF           +37.8 / +22.7 / +10.9 ps (goal 5 ps at FF)
clock skew, insertion at SS      26.8 ps, 222.1 ps
macro clock leads at SS          5.4 to 43.1 ps (bound 0 to 80 ps)
SLVT                             4.04% of cells
static IR drop                   2.15% (est.)
power, workload at TT            61.4 mW, macros 53.7 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
cells                            37,255 synthesized, 46,147 placed
utilization                      61.8% of the core (bound 62%)
coverage                         98.2% lines, 96.6% branches
mutants                          28 of 30, 20 of 20
===============================  ==============================================

Changes since 1.3
~~~~~~~~~~~~~~~~~

- The base is a new layout: its netlist, SPEF, scan chains (with 98 spare
  flops) and Liberty models are its own, its LEF has 1.1's pins and outline.
- ``make signoff`` builds and signs off five configurations, and CI adds a
  fourth chain for the base; the ci target gives each chain four layout
  threads and four sign-off jobs, while the defaults stay at eight.
- The equivalence build folders of the grade, the derivative and the base
  are named ``equivalence``.
- The tree stage can hold each macro's clock lead within its bound, and the
  chain stitching can keep a synchronizer's first stage behind its reset
  gate off a chain's end, each behind a setting that only the base sets.

Release 1.3
-----------

Release 1.3 adds a compact derivative of release 1.1: the RTL of 1.1
implemented again at 850 MHz on a fixed 2:1 outline of 160.92 x 80.46 um
(12,948 um²), 13.3% less die area than 1.0's 172.8 x 86.4 um (14,930 um²),
so that each of the processor's 64 load queues saves 1,982 um². Function,
interface, clocks, budgets, constraints, rules and the order of the pins on
each edge are those of 1.1; the south pins sit every third M5 track in place
of every fourth, so only their coordinates change. Releases 1.0, 1.1 and 1.2
are unchanged and still rebuild to the same final DEF files. The derivative
has a sign-off configuration of its own with its locked limits, which holds
its ports and their order to 1.0's final DEF. It was cut from commit
79ea2aa. The release run rebuilt 1.0 from a clean checkout of that commit
with an empty build folder and eight layout threads, applied the ECO, built
the grade and the derivative, and ran ``make signoff SIGNOFF_LEVEL_JOBS=4
SIGNOFF_FULL_JOBS=4 ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release
COMPACT_SIGNOFF_FLAGS=--release`` and ``make views`` in 110 minutes. The
derivative's, the grade's and the ECO's sign-offs with ``--release`` end in
SIGNOFF PASS with nothing pending, 1.0's in SIGNOFF PASS within its record,
and the final DEF files of 1.0, 1.1 and 1.2 are the same files as before.

Delivered
~~~~~~~~~

- Its settings (``flow/settings_compact``): the outline of 294 rows of 2,960
  sites, south pins every third M5 track, and a buffer again on any input
  that timing repair leaves with logic on it; everything else is 1.1's.
- Its own source copy and patch folder (``compact/``, no patch needed),
  build folder and make targets (``make compact-*``), and its sign-off
  configuration.
- Its hand-off views, with the LEF and the Liberty models committed in
  ``views/compact``, and integration notes of its own whose pin, track, layer
  and strap tables are written from its LEF and checked against it.
- The derivative in the specification (outline, pins, macro row, density,
  power grid, timing estimate, clock and thresholds), the review rows H1 to
  H4 and the run record of the derivative.

Figures
~~~~~~~

===============================  ==============================================
item                             1.3, the compact derivative (est. = rests on
                                 the macros' typical view)
===============================  ==============================================
outline                          160.92 x 80.46 um, 12,948 um² (1.1: 14,930)
clock                            1.176 ns (``clk``), 2.0 ns (``hclk``)
setup WNS, func SS / TT / FF     +32.0 / +72.5 / +93.3 ps, TNS 0
setup WNS, shift SS              +926.2 ps
hold WNS, SS / TT / FF           +17.7 / +8.3 / +4.4 ps
clock skew, insertion at SS      24.0 ps, 258.2 ps
SLVT                             2.92% of cells
static IR drop                   2.51% (est.)
power, workload at TT            60.8 mW, macros 53.7 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
cells                            37,628 synthesized, 44,857 placed
utilization                      70.9% routed, padded cells 75.1% of free rows
coverage                         98.2% lines, 96.6% branches
mutants                          28 of 30, 20 of 20
===============================  ==============================================

Changes since 1.2
~~~~~~~~~~~~~~~~~

- The derivative is a new layout: its LEF, netlist, SPEF, scan chains and
  Liberty models are its own.
- ``make views`` checks each configuration's LEF against its own notes, and
  ``make signoff`` builds and signs off four configurations.
- CI adds a third chain for the derivative: lock, design and bench on its
  source copy, its flow through placement with the floorplan checks, the
  equivalence of its placed netlist and its early sign-off.

Release 1.2
-----------

Release 1.2 adds a 1.0 GHz speed grade of release 1.1. The RTL of 1.1 is
implemented again with the core clock at 1.0 ns, on the outline, pins and
pin order of 1.0 and under the same rules, derates and uncertainty, so that
the grade drops into the load-store unit's floorplan in place of 1.1. Its
function, latencies and throughput in cycles are those of 1.1. Releases 1.0
and 1.1 are unchanged and still rebuild to the same final DEF files. The
grade has a sign-off configuration of its own with its locked limits, which
holds its ports, pins, pin order and outline to 1.0's final DEF.

Delivered
~~~~~~~~~

- The grade's constraints for both modes, with the core-clock budgets kept
  as shares of the cycle (400, 450 and 500 ps) and ``hresetn`` into the core
  clock bounded at one fabric period.
- Its settings (``flow/settings_1ghz``): LVT flops, no leakage price and no
  FAx1 adders in synthesis, an SLVT clock tree, and a buffer again on any
  input that timing repair leaves with logic on it.
- Its own source copy and patch folder (``grade/``), build folder and make
  targets (``make grade-*``), and its sign-off configuration.
- The hand-off views of the grade, with the LEF and the Liberty models
  committed in ``views/1ghz``.
- The grade in the specification (budgets, limits, timing estimate,
  thresholds), the integration notes, the review rows G1 to G5 and the run
  record of the grade.

Figures
~~~~~~~

===============================  ==============================================
item                             1.2, the 1.0 GHz grade (est. = rests on the
                                 macros' typical view)
===============================  ==============================================
clock                            1.0 ns (``clk``), 2.0 ns (``hclk``)
setup WNS, func SS / TT / FF     +33.9 / +59.7 / +72.3 ps, TNS 0
setup WNS, shift SS              +756.4 ps
hold WNS, SS / TT / FF           +22.1 / +14.0 / +6.5 ps
clock skew, insertion at SS      27.2 ps, 219.8 ps
SLVT                             7.02% of cells
static IR drop                   VDD 2.40% (est.)
power, workload at TT            68.7 mW, macros 60.1 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
cells                            38,280 synthesized, 44,731 placed
coverage                         98.2% lines, 96.6% branches
mutants                          27 of 30, 20 of 20
===============================  ==============================================

Changes since 1.1
~~~~~~~~~~~~~~~~~

- The grade is a new layout: its netlist, SPEF, scan chains and Liberty
  models are its own. Its LEF is the same as 1.0's.
- The sign-off's modes moved from the common configuration into each
  configuration, and the class tables give the scan ports of chain 15 a
  class of their own. The figures of 1.0 and 1.1 are unchanged.
- CI runs the grade's lock, design and bench checks at 1.0 ns, its flow
  through placement, the equivalence of its placed netlist and its early
  sign-off, beside the checks of 1.0 and 1.1.

Release 1.1
-----------

Release 1.1 makes the wait after which the head re-execution request takes
the data-cache read port from load pipe 2 a register field, CTRL.URGENT_WAIT
(CTRL[8:4], 1 to 31, reset 16, a written 0 loads 16). With the field at 16 the
block behaves as 1.0 in every cycle, and a CTRL read returns the field. It is
a functional ECO on the final database of 1.0 (route-R), made by a scripted
stage that adds 81 cells, removes 6, moves none and routes 139 nets again,
with every other net of 1.0 kept as it was. It was cut from commit
7160658. The release run rebuilt 1.0 from a clean checkout of that commit
with an empty build folder and eight layout threads, applied the ECO and ran
``make signoff SIGNOFF_LEVEL_JOBS=2 ECO_SIGNOFF_FLAGS=--release`` and ``make
views``. The ECO's sign-off with ``--release`` ends in SIGNOFF PASS with
nothing pending, and 1.0's ends in SIGNOFF PASS with its figures within the
record, so 1.0 rebuilds unchanged.

Delivered
~~~~~~~~~

- The RTL, reference model and testbench patches of 1.1 (``eco/``), applied
  by ``make eco-source``, and the description of the patched design.
- The ECO flow: the netlist difference, the ECO stage on the routed
  database with its route rounds and splice, and its final views.
- The ECO's sign-off configuration, with the frozen layout of 1.0 and the
  ECO's targets, and the configuration of 1.0 beside it.
- The hand-off views of 1.1: GDS, netlist, SPEF, scan chain list, abstract
  LEF and a Liberty model for each of SS, TT and FF, the LEF and the models
  committed in ``views/``. The views of 1.0 stay in ``views/1.0``. The pins,
  outline, obstructions and straps are those of 1.0.
- The ECO note, the review rows E1 to E5 and the run record of the ECO.

Figures
~~~~~~~

===============================  ==============================================
item                             1.1 (est. = rests on the macros' typical view)
===============================  ==============================================
setup WNS, func SS / TT / FF     +29.4 / +78.5 / +93.3 ps, TNS 0
setup WNS, shift SS              +865.1 ps
hold WNS, SS / TT / FF           +14.9 / +5.7 / +1.1 ps
clock skew (SS)                  24.4 ps
static IR drop                   VDD 2.15% (est.)
power, workload at TT            60.8 mW, macros 53.7 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
ECO cells                        81 added, 6 removed, 0 moved, 0 resized
ECO nets routed again            139 (bound 139), 12 of them outside the change
cells                            37,628 synthesized (patched RTL), 44,108 placed
coverage                         98.2% lines, 96.6% branches
mutants                          28 of 30, 20 of 20
===============================  ==============================================

Changes since 1.0
~~~~~~~~~~~~~~~~~

- CTRL.URGENT_WAIT, with the send bound of the cache port at URGENT_WAIT + 1
  cycles. Software written for 1.0 keeps the wait of 16 cycles. A CTRL read
  now returns 0x100 after reset.
- The register crossing carries seven data bits instead of two.
- Hold at FF is +1.1 ps, against +1.9 ps in 1.0, and at SS +14.9 ps against
  +18.8 ps. The worst hold path is now ``ahb_hwdata[1]`` into the held
  request register ``u_regs.u_slave.request_data[1]``: the five new request
  flops load the request's gated clock, which arrives later and takes from
  the hold margin of the write-data inputs.
- CI runs the function checks on the 1.1 RTL and takes about 13 minutes, from
  30. The testbench now builds each test as a routine of its own, which cut
  its compile from about nine minutes to under two.

Release 1.0
-----------

Release 1.0 is the load queue at 128 entries, closed flat on ASAP7 at 850 MHz
as the routed block of route-R, in the outline fixed at RTL freeze
(172.8 x 86.4 um). It was cut from commit a9a87ab. The release run rebuilt the
block from a clean checkout of that commit with an empty build folder and
eight layout threads (``make signoff SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--record``
and ``make views``), and its whole sign-off ends in SIGNOFF PASS with nothing
pending. Its layout is the same file as that of the whole sign-off run on
commit f5cb020, and its figures are the same.

Delivered
~~~~~~~~~

- The RTL, the self-checking testbench with its reference model, and the two
  protocol models.
- The constraints of the ``func`` and ``shift`` modes, and stand-alone
  hand-off constraints of both, written from the final layout.
- The synthesis, scan, floorplan, power grid, placement, clock tree, routing
  and ECO scripts, and the rule script with its check.
- The hand-off views: GDS, netlist, SPEF, scan chain list, abstract LEF and a
  Liberty model for each of SS, TT and FF. The LEF and the models are committed
  in ``views/``, and ``make views`` builds all of them.
- The specification, interface, integration notes, verification notes, model
  checking notes, design review, closure note and the run records.

Figures
~~~~~~~

===============================  ==============================================
item                             route-R (est. = rests on the macros' typical view)
===============================  ==============================================
setup WNS, func SS / TT / FF     +29.5 / +78.5 / +93.3 ps, TNS 0
setup WNS, shift SS              +864.8 ps
hold WNS, SS / TT / FF           +18.8 / +8.0 / +1.9 ps
register to register, SS         clk +29.5 ps, hclk +1,426.0 ps
clock skew, insertion (SS)       24.3 ps, 234.0 ps mean
static IR drop                   VDD 2.15%, VSS 1.96% (est.)
power, workload at TT            60.8 mW, macros 53.7 mW (est.)
DRC, routing, LVS                0 markers, 0 shorts, 0 opens
manufacturability rules          0 violations
cells                            37,373 synthesized, 44,033 placed
SLVT share                       4.14%
coverage                         98.2% lines, 96.6% branches
mutants                          28 of 30, 20 of 20
===============================  ==============================================

The closure note gives each figure with its target and the run that gave it.

Changes since route-Q
~~~~~~~~~~~~~~~~~~~~~

- The clock-tree stage sets each macro's clock lead from the macro's own read
  and write paths. The leads now lie from 7 to 77 ps at SS, and the worst path
  through a macro has +164.6 ps at SS, against +89.2 ps on route-Q (est.).
- The outline is a goal of the locked limits.
- The interface states when a filter clear starts and ends, and the bench
  checks every STATUS read against it. ``make bench`` also checks every macro
  read against the cycles whose data the design uses.
- The hand-off constraints, the class tables of the timing, and the checks of
  the integration notes against the LEF are new.

Open
~~~~

The closure note, section Open items, lists what stays open. In short,
mutants 26 and 17 survive the sign-off's bench (17 is caught by the read
checker of ``make bench``), 8 compare points of the RTL equivalence rest on
random runs, and every macro figure is an estimate.

Rebuilding
~~~~~~~~~~

From a clean checkout with the tools of ``tools/README.rst`` installed::

   make signoff SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--record
   make views

The first builds the block to GDS, runs the whole sign-off and the project's
own checks, and writes the class tables of the timing. The second collects
and checks the hand-off views in ``build/views``.
