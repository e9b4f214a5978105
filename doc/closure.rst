Saramacca-LQ closure note
=========================

Saramacca-LQ 1.0 is the routed block of route-R, closed flat on ASAP7 at
850 MHz in the outline fixed at RTL freeze (172.8 x 86.4 um). The whole
sign-off passes on it with nothing pending. The figures below come from the
release run, which rebuilt the block from a clean checkout of commit a9a87ab
and ran the whole sign-off with ``--record`` (run record "Sign-off of the
routed block (route-R)"), unless a row names another source.

Every figure that rests on the register-file macros is an estimate. The kit
gives those macros a typical Liberty view only, with no slow or fast corner,
and states no power. Sign-off times them with a 10% derate in place of
corners and counts 2 mW per macro, as the specification states. This touches
the timing of every path into and out of a macro, the macro clock leads, the
power, the static IR drop, and the macro arcs of the Liberty models that are
handed off. These are marked (est.) below.

Timing
------

Setup is checked at SS with 5% OCV and 35 ps uncertainty, hold at SS, TT and
FF with 8 ps, in both modes. Closure came from the floorplan and the pipeline
of the plan, timing repair at placement, after the tree and after routing, and
the ECO stage, which repairs any miss left on the routed database. No ECO
round was needed on route-R.

=====  ======  ==============  =============  ================================================
mode   corner  setup WNS (ps)  hold WNS (ps)  worst path
=====  ======  ==============  =============  ================================================
func   SS      +29.5           +18.8          setup: core register to ``u_commit.ready_q``
func   TT      +78.5           +8.0
func   FF      +93.3           +1.9           hold: ``scan_in[15]`` into the core reset
                                              synchronizer's scan input
shift  SS      +864.8          +18.8
shift  TT      +971.8          +8.0
shift  FF      +1,029.8        +1.9
=====  ======  ==============  =============  ================================================

TNS is zero in every mode and corner. The worst register-to-register slack at
SS is +29.5 ps in ``clk`` and +1,426.0 ps in ``hclk``. The run record gives the
worst path of every class (core and fabric registers, each macro in and out,
each port group, the crossing and reset bounds) at SS and FF, from the
sign-off's parasitics. Paths through the macros are estimates, and the worst
of them has +164.6 ps at SS (est.).

Timing exceptions
-----------------

No exception lies inside one clock, so none needs a proof of its own.

=====================================================  ======  ==========================================================
exception                                              modes   reason, and what holds it
=====================================================  ======  ==========================================================
``set_max_delay 1176`` from ``clk`` to ``hclk``        both    answers of the register handshake cross as a toggle
                                                               through three flops with held data. The sign-off's
                                                               crossings check proves the structure, and the bench
                                                               checks every register access
``set_max_delay 1176`` from ``hclk`` to ``clk``        both    requests, and ``hresetn`` into its synchronizer, cross
                                                               the same way (same checks)
``set_false_path -hold`` between ``clk`` and ``hclk``  both    the clocks are asynchronous, so hold has no edge pair
``set_max_delay 1176`` from ``rst_n``                  both    the core reset reaches only the asynchronous clear of
                                                               its synchronizer and the first stage of the fabric-side
                                                               synchronizer (crossings check, reset scheme)
``set_false_path -hold`` from ``rst_n``                both    a late edge is absorbed by the synchronizers' second
                                                               stage
``set_max_delay 1176`` from ``hresetn``                shift   both resets are held high while the chains shift
``set_false_path -hold`` from ``hresetn``              shift   as for ``rst_n``
=====================================================  ======  ==========================================================

Clock tree
----------

The targets are 80 ps skew and 350 ps insertion at SS. The tree builder is
bounded to 40 ps of skew, the trunk runs on M6 and M7, and each macro's clock
lead is set from its own read and write paths (specification, section Clock
tree). Sign-off measured 24.3 ps of skew and 234.0 ps of mean insertion at SS.
``make check-clock`` measured 26.0 / 19.7 / 16.4 ps of skew and 268.5 / 200.5
/ 162.9 ps of insertion at SS / TT / FF. The macro leads are 7 to 77 ps at SS
(est.), and the port registers lie within 7.4 ps of the mean arrival.

Port budgets
------------

The budgets of the specification count from the mean clock arrival at the
registers. Every port group meets its budget, and the class tables give the
worst path of each group. The hand-off constraints carry the budgets with
their reference resolved to one register's clock pin, and ``make
check-handoff-sdc`` found both modes within 1 ps of the flow's constraints at
each corner.

Power and IR drop
-----------------

The static drop is held to 3% per rail with 2 mW per macro. The grid runs M5
and M8 straps under M9 straps, which are the block's supply pins. Sign-off
measured VDD 2.15% (15 mV at ``u_invf0``) and VSS 1.96% (13.7 mV at
``u_addr1``) (est.). Power is 60.8 mW on the bench workload at TT, of which
53.7 mW is the macros' 2 mW each and their Liberty (est.).

Routing, DRC and LVS
--------------------

Signals use M2 to M7 and the supply M8 and M9. Sign-off found 0 router
markers, 0 shorts and 0 opens of 45,789 signal nets, no cell lacking a tap,
and 0 DRC markers beyond the 12 rule classes that stock blocks break too. LVS
found 0 shorts, 0 opens and every port labelled. The macros have no layout in
the kit and stand as their LEF pins.

Manufacturability rules
-----------------------

``make check-rules`` found 0 violations of padding (26,092 cells), of the
reserved M6 and M7 tracks (338 and 675), and of the clock trunk layers (130
trunk nets).

Outline and utilization
-----------------------

The die is 172.8 x 86.4 um (14,930 um2), within the outline goal of the locked
limits. Cells and macros fill 61.0% of the core after routing, and the first
synthesis filled 52.3%. The design has 37,373 cells at synthesis and 44,033
placed.

Vt mix
------

SLVT is 4.14% of 44,033 logic cells, within the 28% bar (``make
check-vt-mix``). LVT is 7.83% and RVT the rest.

Equivalence
-----------

The final netlist is proved equal to the synthesized netlist, and the
synthesized netlist to the RTL (``make equivalence``). The sign-off's
comparison of the final netlist with the RTL proves every point but 8 of
26,628, bits 1 to 4 of ``u_reexec.count_q`` and ``u_reexec.available_q``,
which rest on 64 random runs of 20,000 cycles with no difference. The
verification notes, section Equivalence, give the cause (the proof effort on
the carry bits of the slot-count sum) and the synthesis trials that did not
remove it.

Function and coverage
---------------------

All eleven bench runs pass, with every throughput and latency figure of the
specification met. Coverage is 98.2% of lines and 96.6% of branches. The
sign-off's mutant sets catch 28 of 30 and 20 of 20. The bench checks every
STATUS read against a cycle model of the filter clear. ``make bench`` also
checks every macro read against the cycles whose data the design uses, a
check that the sign-off's bench may not hold because it would reach inside the
design.

Open items
----------

Nothing is pending in the sign-off. These remain open:

- Mutant 26 (the dropped bit of a free re-execution slot) survives. No port
  sequence can show it (verification notes, section Mutants).
- Mutant 17 (address bank 0 read in every cycle) survives the sign-off's
  bench. The macro read checker of ``make bench`` catches it, but the
  sign-off's bench may not bind a checker inside the design.
- The sign-off's RTL comparison leaves 8 points to random runs, as above.
- The commit-pipeline protocol model is searched 18 cycles deep, and two
  broken variants (R1, R9) rest on the bench alone.
- A partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation. The crossings check holds the structure.
- Hold at FF is +1.9 ps on ``scan_in[15]``, after 8 ps of uncertainty. The
  chip must keep the scan input's arrival at or after the ``hclk`` edge.
- The hand-off shift constraints cannot be timed in OpenSTA, which passes no
  edge through the kit's clock gates while ``scan_en`` holds them open. They
  were checked in the flow's timer.
- The Liberty models leave out the exceptions that end at the crossing
  registers (integration notes, section Hand-off views).
- Every macro figure is an estimate, as above.

Release 1.1
-----------

Release 1.1 (CTRL.URGENT_WAIT) was closed as a functional ECO on route-R's
final database, with a sign-off configuration of its own that holds the same
locked limits (ECO note; run record "ECO of release 1.1"). Its whole
sign-off passes with nothing pending, and the frozen check shows route-R's
pins, outline, placement and clock tree kept. Every class above holds for
1.1 with these differences:

- Setup at SS is +29.4 ps (worst path unchanged), shift +865.1 ps.
- Hold is +14.9 / +5.7 / +1.1 ps at SS / TT / FF. The worst path at every
  corner is now ``ahb_hwdata[1]`` into the held request register, whose gated
  clock the five new request flops load. The chip must keep the write data's
  hold at the ``hclk`` edge as for 1.0.
- The ECO added 81 cells, removed 6 and moved none, and routed 139 nets
  again, 12 of them outside the change, each for a reason that the stage
  records. The bound of 139 was met without a margin.
- The clock tree is 1.0's, with the new flops on four of its leaves: skew
  26.0 ps and insertion 268.6 ps at SS in the own check.
- CI runs the function checks on the 1.1 RTL.

Release 1.2: the 1.0 GHz grade
------------------------------

The grade implements the RTL of 1.1 again with ``clk`` at 1.0 ns on the
outline and pins of 1.0, with constraints, settings and a sign-off
configuration of its own (run record "The 1.0 GHz grade"). Its whole
sign-off passes with nothing pending, and the frozen check shows 1.0's
ports, pins, pin order and outline kept. The plan's estimate from 1.1's class
tables had four classes failing at 1.0 ns, the core registers by about
147 ps. They closed from synthesis and the clock tree, with the floorplan,
macro placement and pipeline of 1.0 unchanged:

- Synthesis maps the flops to LVT, puts no price on leakage and builds the
  stamp compares without FAx1 carries. The worst core register path fell
  from 1,070 to 894 ps of delay and has +36.1 ps at SS.
- Timing repair at placement takes cells back to RVT where their paths allow,
  which leaves 82.6% RVT, 10.4% LVT and 7.0% SLVT.
- The clock tree is built of SLVT buffers, which cut insertion at SS from
  269 to 220 ps. The flow's own timer needed it for the arbiter's path from
  ``lp2_req_valid`` to ``dc_rx_valid``, since it times that path's two ends
  from the late and the early arrival of the budgets' reference register.
  The sign-off counts that arrival as common and gives the path +36.9 ps of
  setup and +27.6 ps of hold.
- Each macro's clock lead was set again from its read and write slack at
  1.0 ns (42 ps for the address macros, 6 to 16 ps for the value macros,
  73 to 76 ps for the filters).

Every class above holds for the grade with these differences:

- Setup at SS is +33.9 ps, on ``stc1_valid`` into ``u_alloc.ssn_now_q``, the
  load-pipe and store-commit inputs whose budget fell by 70 ps. Shift has
  +756.4 ps.
- Hold is +22.1 / +14.0 / +6.5 ps at SS / TT / FF. The worst path is
  ``scan_in[15]`` into a scan input of the held request register.
- The register-to-register bound is one core period (1.0 ns), and
  ``hresetn`` into the core clock is bounded at one fabric period (2.0 ns),
  with +830.5 ps.
- Skew is 27.2 ps and insertion 219.8 ps at SS in the own check.
- Power on the workload at TT is 68.7 mW (est.) and the drop on VDD 2.40%
  (est.), both from the macros' 2 mW each at the higher clock.
- The mutant draw of 1.1 catches 27 of 30 at 1.0 ns against 28 of 30 at
  850 MHz. Mutant 21 ends the filter clear one core cycle early, and at
  1.0 ns every STATUS read window of the locked testbench is two core
  cycles wide, so the early end of busy always lies inside it.

Release 1.4: the spare base
---------------------------

The base implements the RTL of 1.1 again at 850 MHz on 1.0's outline, pins,
macro row and power grid, with 1.1's constraints and limits and settings and
a sign-off configuration of its own, and with 49 groups of spare cells for
metal-only fixes (run record "The spare base"). Three layout runs closed it:

- spare-A put 637 spares in place, in the chains and on the tree, but the
  new chain lengths ended chain 3 on the request synchronizer's first
  stage, which the stitching rule missed behind its synchronous reset gate,
  and the ``hresetn`` class had +31.9 ps against the 40 ps setup goal.
- spare-B looked two gates ahead of D for the chain-end rule, kept the fabric
  reset's first stage a plain flop and put the fabric clock's spare group
  among the fabric registers, which took the fabric clock's insertion from
  104 to 60 ps at SS; setup rose to +51.8 ps, but one input path into the
  write-back links had +3.3 ps of hold at FF against the 5 ps goal.
- spare-C repaired hold at 15 ps in the tree and route stages and met every
  target: setup +51.3 ps at SS, hold +10.9 ps at FF.

The release run of commit d9d94a3 rebuilt spare-C's final DEF and signed it
off with ``--release`` (SIGNOFF PASS, 31 passed, goals 12 of 12, record 26
of 26), beside 1.0 to 1.3, whose final DEF files it rebuilt unchanged.

Every class above holds for the base with these differences:

- Setup at SS is +51.3 ps, on the arbiter's input-to-output path; the core
  registers have +69.8 ps and ``hresetn`` into the core clock +80.2 ps.
- Hold is +37.8 / +22.7 / +10.9 ps at SS / TT / FF, the worst at FF on a
  scan link into the re-execution slots.
- Skew is 26.8 ps and insertion 222.1 ps at SS in the own check, and each
  macro's clock pin leads the mean register arrival by 5.4 to 43.1 ps at SS,
  inside the tree stage's bound, which the base's setting holds.
- The cells and macros fill 61.8% of the core against the utilization
  check's bound of 62%, and the drop on the worse rail is 2.15% (est.).

Release 1.5: the metal-only fix
-------------------------------

The fix adds CTRL[2] URGENT_STALL on the base's routed layout with 15 spare
cells and new wiring on M2 to M5 (run record "The metal-only fix"). Two fix
runs and one bench run closed it:

- metal-A rewired the spares and routed the changed nets with no router
  violation and no net rerouted outside the change, and passed equivalence
  at once. Its frozen comparison failed on M1, where every new or removed V1
  via lands on a cell pin, so the frozen layers became M6 to M9 and V5 to
  V8. Its crossing check failed on the held bit, whose spare flop does not
  carry the held request's register name, so the fix's configuration lists
  it by the spare's name.
- The sign-off's design check allows twelve bench runs, so the stall test
  runs after the urgency test in one run.
- metal-B rebuilt metal-A's final DEF at eight layout threads and was signed
  off with ``--record`` on commit 37fe563 and with ``--release`` in a clean
  run of commit 5694b8b (SIGNOFF PASS, 31 passed, goals 15 of 15, record 34 of 34), after the release run of commit
  c6246f6 had rebuilt the same final DEF files of all six configurations and
  passed 1.0 to 1.4.

Every class above holds for the fix as for the base. The worst setup at SS
(+51.3 ps, the arbiter's input-to-output path) and hold at FF (+10.9 ps)
are the base's, so the fix used none of the 40 ps and 5 ps that the base
keeps. Its new paths keep at least +14.3 ps of hold at FF (``ahb_hwdata[2]``
into its spare flop, through the spare port buffer and two gates) and at
least +189 ps of setup at SS. No cell was added, removed, resized or moved,
and 34 nets were routed again, the count planned. The fix's hand-off
constraints time 1.25 ps from the flow's at SS and FF, beyond the 1 ps of
their check, which stays pending (integration notes, hand-off constraints).

Release 1.6: the spare base with the squash mends
-------------------------------------------------

Release 1.6 lays the spare base out again from the fix's RTL with the mends
of three squash defects (run record "Squash mends on the spare base"). A
trial layout of the fix's RTL before the mends closed with +54.0 ps of setup
at SS and +8.4 ps of hold at FF, and mend-A, with the mends, met every target
in one run and was signed off with ``--record`` on commit 9546fc5 (SIGNOFF
PASS, 30 passed, goals 12 of 12). The release run of commit 649fabd, from a clean
clone with an empty build folder and eight layout threads, rebuilt mend-A's
final DEF (sha-256 3ce763ab) and signed it off with ``--release`` (SIGNOFF
PASS, 31 passed, goals 12 of 12, record 34 of 34).

Every class above holds for the base with these differences:

- Setup at SS is +52.6 ps, on the arbiter's input-to-output path, with +77.4
  ps for the core registers and +63.1 ps for the ROB inputs, whose worst
  path now runs from ``rob_squash_valid`` into the allocated count.
- Hold is +34.7 / +22.5 / +12.3 ps at SS / TT / FF, the worst at FF on a
  scan link inside the re-execution slots, so both fix margins hold.
- Skew is 26.2 ps and insertion 234.2 ps at SS in the own check, and the
  macros' clock pins lead the mean register arrival by 11.5 to 72.5 ps at
  SS.
- The cells and macros fill 61.5% of the core, SLVT is 4.91% of 46,084 logic
  cells, the drop on the worse rail is 2.15% (est.), and the hand-off
  constraints agree with the flow's within 0.60 ps at SS, TT and FF
  (the check allows 1 ps).

Release 1.3: the compact derivative
-----------------------------------

The derivative implements the RTL of 1.1 again at 850 MHz on a fixed outline
of 160.92 x 80.46 um, 13.3% less die area, with 1.1's constraints and 1.0's
ports and pin order, and with settings and a sign-off configuration of its
own (run record "The compact derivative"). Its whole sign-off passes with
nothing pending, and the frozen check shows 1.0's ports and their order on
each edge kept. One layout run closed it, with the flow, rules, clock tree
and pipeline of 1.1 unchanged:

- The 849 south pins moved from every fourth to every third M5 track, which
  takes 122.3 um of the shorter edge. Global routing had no overflow after
  its own passes, its tightest area (118%) lay at the pin edge, and detailed
  routing ended with no violation.
- The macro pairs, placed over the new pin positions by the same rule, abut
  in one block from 33.8 to 140.9 um; the value pair now sits over the cache
  return pins.
- Padded cells cover 75.1% of the free rows routed (1.1: 63.2% of its
  larger rows), under the plan's ceiling of 82%, and global routing used
  42.8% of M4, 28.4% of M6 and 14.0% of M7 against a plan of about 42, 27
  and 13%.
- The power grid keeps 1.1's straps, and the drop on the worse rail is 2.51%
  (est.) against 1.1's 2.15% and the plan's 2.5%.

Every class above holds for the derivative with these differences:

- Setup at SS is +32.0 ps, on ``hresetn`` into the core clock's reset
  synchronizer (1.1: +38.8 ps there); the core registers have +33.3 ps
  (1.1: +29.4) and shift +926.2 ps.
- Hold is +17.7 / +8.3 / +4.4 ps at SS / TT / FF, the worst on the AHB-Lite
  write data into the held request register (1.1: +1.1 ps at FF).
- Skew is 24.0 ps and insertion 258.2 ps at SS in the own check.
- The writes into the address, SSBF and value macros lost 39 to 69 ps of
  setup against 1.1 and keep more than 125 ps, because the clock-tree stage
  set larger leads for most macros (address 88, invalidation filters 90,
  value 19 to 29 ps), whose reads had less slack before the leads were set.
  Five leads lie 8 to 10 ps above the 80 ps to which the stage bounds the
  wanted lead.
- Wire length fell from 392,679 to 362,744 um, and power on the workload at
  TT stays 60.8 mW (est.).

Open for the derivative, besides the items of 1.1: the five leads above 80
ps, which the stage does not hold to the bound once it has chosen the
nearest candidate; and the floorplan and utilization checks' upper bound of
71% of the core for cells and macros, against which the routed derivative
stands at 70.4%, so a layout with more repair cells would fail it.

Next step
---------

The first check against silicon-facing data would be the macros. With a
characterized view of the register files at SS and FF, the paths into and out
of them, the clock leads and the hold at FF would be timed again, and the
power and IR drop figures recomputed from the macros' own currents.
