The metal-only fix (metal-A, metal-B)
=====================================

Release 1.5 adds CTRL[2] URGENT_STALL to the spare base of release 1.4 by a
change of metal and vias alone (specification, "Fix 1.5: CTRL.URGENT_STALL").
The fix starts from the base's final database as ``make spare-gds`` builds it
(final DEF sha-256 665474b5, equal to release 1.4's), rewires 15 spares as
the committed assignment says and routes the changed nets. Two fix runs and
one bench run decided the implementation.

Mapping
-------

The fix's RTL synthesizes with the base's settings to 37,131 cells. The
netlist difference against the base's final netlist finds the three new
registers and the two changed end points (``u_arbiter.urgent_q`` and
``answer_data[2]``), and nothing else:

::

   eco_diff: 2 changed end points, 3 new, 98 gone

The 98 end points that are gone are the spare flops' D pins on their tie
nets. In the full library the change takes 16 cells, none of a spare master,
so ``make metal-map`` maps the cones again onto the spare masters. Its first
assignment put the held copy's gates in group 19, 19 um from the ``issue``
net, whose driver is an ``INVxp33``, and the estimate gave that net 398 ps
of slew against the 320 ps limit. The assignment now weighs a tap on an
existing net double and takes the AHB-Lite side's group 42, 3 to 5 um away,
and adds a ``BUFx4`` on the stall bit's 100 um branch to the arbiter. The
final assignment uses 15 spares in six groups and names 34 nets to route,
which became the goal ``nets_rerouted`` before the first fix run. Its check
proves the five changed end points equal to the fix's synthesis (SAT run on
745 gates over 176 start points).

metal-A: M1 in the frozen layers
--------------------------------

metal-A (commit c507b53's stage, four layout threads) rewired the spares,
cut the eight nets that only lose a pin back to the pins that they keep and
routed the 26 nets that gain one on M2 to M5 with 46,902 nets held:

::

   metal_route: 0 router violations
   metal_route: shapes of the touched nets by layer and via: M2 159 M3 139 M4 70 M5 28 VIA12 119 VIA23 158 VIA34 74 VIA45 56
   splice_def: 0 nets rerouted outside the change
   metal: 0 rule violations around the 34 changed nets

The sign-off's equivalence passed at once (6 of 6, the three spare flops
paired with the synthesis's new registers). The frozen comparison, with
M1, M6 to M9 and V5 to V8 held as the plan had them, failed on M1 alone:

::

   FAIL  frozen       15 of 16 items passed
           fail layer/M1: 33 changes: _13242_ (VIA12 new at 16.821 64.485), _13275_ (VIA12 new at 4.185 78.651), ...

Every change was a V1 via landing on a cell pin, new on a joined pin or
removed with a cut branch; no M1 wire changed (a comparison of the two DEF
files' M1 statements). Every pin of the kit's cells is on M1, so no
connection to a spare can avoid one. The configuration's frozen layers became
M6 to M9 and V5 to V8, with that reason, and the specification says so
("Metal-only fixes").

A sign-off run of metal-A without the function checks then passed 21
checks, among them frozen (15 of 15), equivalence, the comparison with the
RTL, LVS, DRC, routing, slack, clocks and IR drop. It failed the crossing
check on the held bit:

::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: spare.g42.SDFHx1_2 (hclk) to spare.g32.SDFHx1_2 (clk)

The common part lists the held request by its register name
(``u_regs.u_slave.request_data``), which the spare flop does not carry. The
fix's configuration lists it as a qualified crossing by the spare's name,
with the same reason as the other held bits.

The bench's thirteen runs
-------------------------

The fix's description listed 1.1's twelve runs and the stall test as a
thirteenth. The sign-off's design check allows twelve:

::

   FAIL  design   bench/runs: 13 runs (at most 12)

The stall test now follows the urgency test in the run
``+test=urgency +stall``, after a core reset; ``+test=urgency`` alone stays
1.1's run, and ``make metal-bench`` runs all thirteen apart. The three
mutants of the new term are caught by the stall test alone and by the
combined run.

metal-B: the release layout
---------------------------

metal-B is metal-A's stage at the release's eight layout threads. It gave
the same final DEF as metal-A (sha-256 ffd55be4), so the router's result
does not depend on the thread count here. The recording run of commit
37fe563 signed it off with ``--record``.

=================================  ==============  ==============
figure                             1.4, base       1.5, metal-B
=================================  ==============  ==============
setup, func, SS                    +51.3 ps        +51.3 ps
hold, func, FF                     +10.9 ps        +10.9 ps
cells added, removed, resized,     none            0, 0, 0, 0
moved
nets routed again                  none            34 (goal 34)
wire length                        398,060 um      398,367 um
power on the workload              61.4 mW         61.4 mW
static IR drop                     2.15%           2.15%
=================================  ==============  ==============

The worst paths at SS and FF are the base's (the arbiter's input to output
at SS, ``lp2_req_valid`` to ``dc_rx_valid`` at FF). The new paths keep
+14.3 ps of hold at FF (``ahb_hwdata[2]`` into its spare flop) and at least
+189 ps of setup at SS (through the ``rob_commit_ready`` net), from the fix
stage's own report, so the fix used none of the 40 ps and 5 ps that the base
keeps.

Release run
-----------

The release run of commit c6246f6 (clean clone, empty build folder, eight
layout threads, ``make signoff`` with six sign-off runs of three jobs side by
side, ``--release`` for all but 1.0) rebuilt the final DEF files of all six
configurations as before (1.0 150d1792, the ECO fceeafde, the grade 1e134adb,
the derivative fdff548c, the base 665474b5, the fix ffd55be4) and passed 1.0 to 1.4 (``SIGNOFF PASS saramacca_lq: 30 passed``, and ``31 passed`` with ``--release`` for the ECO, the grade, the derivative and the base, record 26 of 26 each).
The fix's own sign-off in that run failed at once:

::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/metal/synth/saramacca_lq.v
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 22 named files do not exist: build/metal/src/rtl/lq_pkg.sv, ...

``make signoff`` builds the layouts, and the fix's layout needs only the
committed assignment, so nothing had built the fix's source copy and
synthesis, which its sign-off reads; the development tree still held them
from the mapping. ``make signoff-metal`` now builds them first (commit
5694b8b). That run was stopped, and a clean clone of 5694b8b with an empty
build folder built the base and the fix again (``make metal-views``, the same
final DEF files) and signed off the fix with ``--release`` at three jobs
beside the other five runs: ``SIGNOFF PASS saramacca_lq_metal: 31 passed`` (frozen 15 of 15, goals 15 of 15, record 34 of 34). Its LEF and Liberty models equal the committed ones byte for byte.

The six runs side by side took 48 GB of the machine's 47 GB in their first
checks, each run's own process holding about 4.5 GB, and a 24 GB swap file
was added during the run (9 GB of it used at most).

Not checked in these runs: a metal-only fix was not simulated at gate level
with the layout's delays, and the stall term's effect on the workload's
figures is nil by construction, since the traffic runs keep the bit clear.
