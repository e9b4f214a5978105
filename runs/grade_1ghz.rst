The 1.0 GHz grade (grade-A to grade-D)
======================================

The grade implements the RTL of 1.1 again with ``clk`` at 1,000 ps, on the
outline and pins of 1.0, with the constraints, settings and build folder of
its own (specification, "1.0 GHz speed grade"). The plan's estimate from the
class tables of 1.1 said four classes would fail at 1.0 ns: the core
registers by about 147 ps, the clock-gate enables by 49, the write into
``u_value0`` by 11 and the load-pipe inputs by 4. Four layout runs decided
the implementation. Every layout run used eight layout threads.

Synthesis settings
------------------

Before the first layout we tried four sets of synthesis settings in a scratch
folder, each judged by the synthesizer's own estimate of the laid-out clock
(its note on the clock, with wires, tree and port buffers). The estimate parts
from layouts by up to 3%, so it ranked the sets only roughly:

.. list-table::
   :header-rows: 1

   * - flops
     - leakage price
     - FAx1
     - estimate at 1,000 ps
     - SLVT
     - latest path
   * - RVT (as 1.1)
     - default
     - used
     - missed by 6 ps
     - 8.9%
     - ``lp2_req_valid`` to ``dc_rx_valid``
   * - LVT
     - default
     - used
     - missed by 53 ps
     - 6.8%
     - ``alloc_valid[1]`` to ``u_alloc.tail_q``
   * - LVT
     - none
     - used
     - missed by 54 ps
     - 6.4%
     - ``alloc_valid[3]`` to ``u_alloc.count_q``
   * - RVT
     - none
     - not used
     - missed by 0 ps
     - 6.7%
     - ``lp2_req_valid`` to ``dc_rx_valid``
   * - LVT
     - none
     - not used
     - met with 1 ps to spare
     - 12.7%
     - ``u_writeback.g_bank[0].head_q`` to ``u_addr0`` write address

We took the last set, which is in ``flow/settings_1ghz``: 38,280 cells
(8,455 flops), 63.5% RVT, 23.9% LVT and 12.7% SLVT at synthesis.

grade-A and grade-B: 1.0's netlist by mistake
---------------------------------------------

The grade's layout targets run in a sub-make with the grade's variables. The
calling make exports ``NETLIST``, so the sub-make took 1.0's synthesized
netlist in place of the grade's own, and grade-A and grade-B laid out the RTL
of 1.0 at 1.0 ns. The Makefile now names the grade's netlist (commit
42628ce). Both runs still decided something about the clock tree.

grade-A stopped after global route with hold at -6.3 ps, over the stage's
limit of 5 ps, although setup was +17.3 ps at SS. The one endpoint was
``dc_rx_valid``, the end of the arbiter's path from ``lp2_req_valid``, which
passes an input buffer, one AOI21 and an output buffer. Hold repair gave up
on it because the delay it needed took setup slack that setup repair could
not win back. The port budgets count from one register near the mean clock
arrival, and that register's late and early arrivals differ by far more than
the path can give:

::

   FF hold   clock network delay (propagated)  132.8  input reference, early
             clock network delay (propagated)  156.7  output reference, late
             path lp2_req_valid to dc_rx_valid  25.7   needs 31.9 (23.9 + 8)
   SS setup  clock network delay (propagated)  255.2  input reference, late
             clock network delay (propagated)  213.9  output reference, early
             path                               56.7   may take 73.7

The window for the path is 1,000 - 400 - 450 - 35 ps less the 41.3 ps
between the late and early arrival at SS, and at least 8 ps of hold plus the
23.9 ps between them at FF. A cell that adds enough delay at FF adds about
2.2 times as much at SS, so the window is nearly shut. The gap between late
and early arrival is about a sixth of the insertion delay, so the grade's
clock tree is built of SLVT buffers (``CLOCK_BUFFERS``, ``CLOCK_ROOT_BUFFER``
and ``MACRO_TAP_BUFFER`` in ``flow/settings_1ghz``).

The sign-off's timer does not see this gap. Its class tables on the same
kind of path give the full 115 ps less the path's delay (grade-D: 78.2 ps of
delay, +36.9 ps), since it takes the reference register's arrival as common
to the input and the output. The layout tool's own timer counts the late and
the early arrival apart on these paths, so the flow repairs the arbiter's
path against a window about 37 ps (SS) and 21 ps (FF) narrower than the
sign-off's. We found this only after grade-D, and the flow keeps its
pessimism; the SLVT tree stays, since it cut the insertion delay at SS from
269 to 220 ps.

grade-B, with the SLVT tree, reached the routed database. The reference
register's arrivals came to 184.7 / 222.1 ps at SS (gap 37.4) and 123.8 /
144.4 ps at FF (gap 20.6), and the ECO stage's first round took hold at FF
from -4.3 to +1.5 ps by a smaller output buffer, with setup at SS down from
+25.9 to +6.6 ps on the same path. The sign-off's slack and electrical checks
passed on it.

grade-C and grade-D: the grade's netlist
----------------------------------------

grade-C laid out the grade's own netlist. Setup at SS was +5.8 ps and hold at
FF +4.1 ps after the route stage, and no ECO round was needed. The worst
setup paths were ``dc_rx_valid`` (+5.3 ps) and the store-commit inputs into
``u_alloc.ssn_now_q`` (+7.2 ps). The core registers, which the estimate had
at -147 ps, had more than 30 ps to spare. The sign-off's slack check passed
(setup +13.9 ps, hold +7.0 ps) and its electrical check failed:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rob_squash_valid

Timing repair at placement had removed the input buffer of
``rob_squash_valid`` and hung one gate on the pin beside a new buffer. The
stages that repair now give such a port a buffer again (``mend_port_buffers``
in ``flow/repair.tcl``, with ``PORT_BUFFER`` set in the grade's settings
alone). At 1.0's placement the same procedure found four ``dc_resp_tag``
inputs and ``scan_en`` with logic on them, which hold repair later buffers, so
in 1.0's settings ``PORT_BUFFER`` is empty and the procedure changes nothing.
1.0 and the ECO then rebuilt to the same final DEF files as before (150d1792
and fceeafde).

grade-D is grade-C with the port mended. In the flow's own timing it ends
with setup +2.4 ps at SS and hold +6.9 ps at FF, both on ``dc_rx_valid``,
and the next setup path at +23.7 ps (into ``u_commit.ready_q``). The
sign-off's slack and electrical checks passed (setup +33.9 ps, hold +6.5 ps).
A second build of the same commit gave the same final DEF.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - setup SS after route (flow)
     - hold FF after route (flow)
     - sign-off setup / hold
     - result
   * - grade-A
     - 1.0's, LVT tree
     - +17.3 ps (global route)
     - -6.3 ps (global route)
     - not run
     - stopped after global route
   * - grade-B
     - 1.0's, SLVT tree
     - +6.6 ps
     - +1.5 ps
     - slack passed
     - wrong netlist
   * - grade-C
     - the grade's
     - +5.8 ps
     - +4.1 ps
     - +13.9 / +7.0 ps
     - port buffer check failed
   * - grade-D
     - the grade's
     - +2.4 ps
     - +6.9 ps
     - +33.9 / +6.5 ps
     - recorded

Recording run
-------------

grade-D was signed off and recorded in the main checkout on commit fbcc098
(``make signoff-grade GRADE_SIGNOFF_FLAGS=--record``): SIGNOFF PASS, 30
checks passed, with antenna, levels and faults not applicable. The own checks
that followed passed but for two project scripts, whose faults this run
showed. The scan shift selftest passed its bad netlists' make the good
netlist through ``SCAN_NETLIST`` and so did not fail (fixed in commit
1e01428). The class tables stopped because the grade's two scan budgets (400
ps on chains 0 to 14, 470 ps on chain 15) sat in one class (fixed in commit
f075c42, which gives chain 15 classes of its own). Both were run again on
the same layout and passed.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: ... power_mw=68.745 period_ns=1 setup_slack_ns=0.03391 hold_slack_ns=0.006502
   SIGNOFF PASS saramacca_lq_1ghz: 30 passed; not applicable: antenna, levels, faults, record

The worst setup path at SS is ``stc1_valid`` into ``u_alloc.ssn_now_q[10]``
(+33.9 ps), and the arbiter's path from input to output has +36.9 ps of
setup and +27.6 ps of hold. The worst hold is +6.5 ps at FF, on
``scan_in[15]`` into the scan input of ``u_regs.u_slave.request_data[3]``.
The mutant draw is that of 1.1, and mutant 21, which ``+test=filters``
catches at 850 MHz, survives at 1.0 ns. It starts bank 1's idle count of the
filter clear at 1 instead of 0 (``rtl/lq_clear.sv``, the start branch of
``ssbf_idle_q``), so when stores keep bank 1 busy the clear walk ends, and
STATUS.busy falls, one core cycle early. The testbench reads STATUS over
AHB-Lite and accepts a reading that any core cycle of the ``hclk`` window
allows. At 1.176 ns most windows are one core cycle wide, and four reads
land on the last busy cycle and fail. At 1.0 ns ``hclk`` is exactly two core
cycles, every window is two cycles wide, and the early value always lies
inside it. We reproduced both runs by hand with the mutant selected. A test
would need a one-cycle window at the last busy cycle, or a check of the
clear's writes into bank 1. The testbench is locked for the grade, so the
survivor stands as a listed miss.

Release run
-----------

Release 1.2 was built from a clean clone of commit f075c42 beside the locked
limits, with an empty build folder and eight layout threads:
``make signoff SIGNOFF_LEVEL_JOBS=3 SIGNOFF_FULL_JOBS=5
ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release`` and then ``make
views``, exit 0 after 5,420 s (90 minutes). The three builds took about 25
minutes, the three sign-off runs side by side about 55 and the own checks
about 10. The final DEF files of 1.0, the ECO and the
grade are the same files as route-R's, ECO-F's and grade-D's (sha-256
150d1792, fceeafde and 1e134adb).

::

   saramacca_lq       PASS  record  26 of 26   SIGNOFF PASS saramacca_lq: 30 passed; not applicable: frozen, antenna, levels, faults
   saramacca_lq_eco   PASS  record  26 of 26   SIGNOFF PASS saramacca_lq_eco: 31 passed; not applicable: antenna, levels, faults
   saramacca_lq_1ghz  PASS  lock     3 of 3
                      PASS  frozen   4 of 4
                      PASS  record  26 of 26   SIGNOFF PASS saramacca_lq_1ghz: 31 passed; not applicable: antenna, levels, faults

The grade's figures equal those of its recording run, and the own checks of
all three passed (rules 0/0/0, clock skew and insertion, utilization, SLVT
7.02% for the grade, scan shift through all 16 chains, X check, hand-off
constraints within 1 ps, class tables).

Timing by class
---------------

Setup at SS and hold at FF in ``func`` by class, from ``make timing-classes``
on the sign-off's parasitics: 1.1 from its release run on commit 7160658, the
plan's estimate at 1.0 ns, and the grade from its recording run (grade-D).
Slacks and delays are in ps.

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 setup
     - estimate
     - grade setup
     - grade delay
     - 1.1 hold FF
     - grade hold FF
   * - core registers (clk)
     - +29.4
     - -146.6
     - +36.1
     - 893.9
     - +7.2
     - +6.8
   * - fabric registers (hclk)
     - +1,424.7
     - +1,424.7
     - +1,465.1
     - 458.5
     - +14.2
     - +7.7
   * - core clock-gate enables (clk)
     - +127.1
     - -48.9
     - +67.7
     - 787.8
     - +74.3
     - +66.6
   * - ``u_addr0`` read / write
     - +188.5 / +180.6
     - +12.5 / +4.6
     - +110.5 / +100.7
     - 843.2 / 764.8
     - +170.4 / +53.4
     - +181.8 / +48.9
   * - ``u_addr1`` read / write
     - +201.6 / +187.9
     - +25.6 / +11.9
     - +108.6 / +103.8
     - 845.6 / 761.4
     - +170.8 / +60.1
     - +182.0 / +44.7
   * - ``u_invf0`` read / write
     - +183.7 / +253.6
     - +7.7 / +77.6
     - +107.4 / +234.8
     - 871.9 / 598.7
     - +223.7 / +45.7
     - +232.1 / +37.3
   * - ``u_invf1`` read / write
     - +194.0 / +202.0
     - +18.0 / +26.0
     - +99.6 / +209.5
     - 880.8 / 664.4
     - +205.1 / +49.1
     - +232.9 / +39.4
   * - ``u_ssbf0`` read / write
     - +199.3 / +250.2
     - +23.3 / +74.2
     - +77.8 / +173.9
     - 899.6 / 702.1
     - +233.7 / +49.5
     - +243.5 / +53.5
   * - ``u_ssbf1`` read / write
     - +213.3 / +255.7
     - +37.3 / +79.7
     - +81.1 / +163.3
     - 896.8 / 680.0
     - +225.2 / +61.4
     - +239.3 / +69.9
   * - ``u_value0`` read / write
     - +408.8 / +164.7
     - +232.8 / -11.3
     - +172.7 / +85.1
     - 757.4 / 800.7
     - +242.2 / +34.7
     - +300.3 / +35.1
   * - ``u_value1`` read / write
     - +404.2 / +196.8
     - +228.2 / +20.8
     - +272.5 / +106.6
     - 647.2 / 796.0
     - +249.0 / +31.0
     - +271.8 / +35.6
   * - load pipes, allocation, store commit, invalidation in
     - +101.7
     - -4.3
     - +35.1
     - 476.7
     - +10.5
     - +7.1
   * - ROB commit and squash in
     - +125.9
     - +39.9
     - +48.6
     - 348.5
     - +23.6
     - +13.7
   * - cache return in
     - +360.3
     - +264.3
     - +287.4
     - 63.9
     - +10.8
     - +13.7
   * - cache request and readies out
     - +192.5
     - +96.5
     - +164.0
     - 352.8
     - +79.4
     - +65.1
   * - verdict, re-execution and flush out
     - +179.7
     - +93.7
     - +137.5
     - 329.6
     - +64.7
     - +54.2
   * - AHB-Lite in
     - +573.7
     - +573.7
     - +483.3
     - 428.2
     - +1.1
     - +9.5
   * - AHB-Lite out
     - +744.0
     - +744.0
     - +756.2
     - 208.9
     - +59.5
     - +57.7
   * - scan in, chains 0 to 14
     - +322.8
     - +216.8
     - +205.8
     - 278.4
     - +2.4 (all chains)
     - +13.7
   * - scan out, chains 0 to 14
     - +227.9
     - +131.9
     - +185.0
     - 331.7
     - +72.8 (all chains)
     - +69.7
   * - scan in, chain 15
     - in the row above
     - unchanged
     - +1,379.2
     - 68.9
     - in the row above
     - +6.5
   * - input to output (arbiter)
     - +51.2
     - +25.2
     - +36.9
     - 78.2
     - +30.9
     - +27.6
   * - ``rst_n``
     - +1,030.6
     - +854.6
     - +869.2
     - 75.5
     - none
     - none
   * - ``hresetn`` into hclk
     - +639.1
     - +639.1
     - +707.7
     - 209.6
     - +41.2
     - +17.4
   * - ``hresetn`` into clk
     - +38.8
     - +862.8
     - +830.5
     - 52.4
     - none
     - none
   * - clk to hclk
     - +997.5
     - +821.5
     - +797.2
     - 178.8
     - none
     - none
   * - hclk to clk
     - +926.7
     - +750.7
     - +782.4
     - 194.9
     - none
     - none

Every class that the estimate had failing passed. The core registers' worst
path, still ``u_check.read_q`` into ``u_commit.ready_q``, fell from 1,069.9
to 893.9 ps of delay: its stamp compare is built of SLVT AO/OA gates in
place of FAx1 carries, and its launch flop is LVT. The filters' reads lost
most against 1.1 (``u_ssbf0`` +77.8 ps), because their leads already stood
near the 80 ps limit of the lead. The tightest class is the load-pipe and
store-commit inputs, whose budget fell by 70 ps while their logic stayed.

The release run of 1.2 gave the same tables, which follow with the worst path
of each class and its largest stages.

.. include:: timing_classes_grade_1_2.inc

Thresholds, cells, leads and power
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 (release run, 7160658)
     - grade-D (recording run, fbcc098)
   * - cells synthesized / placed
     - 37,628 / 44,108
     - 38,280 / 44,731
   * - RVT / LVT / SLVT of placed logic cells
     - about 88% / 7.8% / 4.13%
     - 82.57% / 10.41% / 7.02%
   * - flops RVT / LVT / SLVT
     - mostly RVT
     - 7,890 / 468 / 97
   * - clock tree buffers
     - LVT
     - SLVT
   * - insertion at SS / TT / FF (own check)
     - 268.6 / 200.5 / 163.0 ps
     - 219.8 / 168.9 / 142.1 ps
   * - skew at SS / TT / FF (own check)
     - 26.0 / 19.7 / 16.5 ps
     - 27.2 / 20.2 / 16.0 ps
   * - macro leads at SS, ``u_addr``, ``u_invf``, ``u_ssbf``, ``u_value``
     - 65, 74 to 76, 71, 7 to 11 ps
     - 42, 75 to 76, 73 to 74, 6 to 16 ps
   * - power on the workload at TT (est.)
     - 60.8 mW (macros 53.7, leakage 1.07)
     - 68.7 mW (macros 60.1, leakage 1.10)
   * - static IR drop, VDD (est.)
     - 2.15%
     - 2.40%

Synthesis mapped every flop to LVT, and timing repair at placement took most
of them back to RVT where their paths had time to spare, so the final mix is
what the paths needed. SLVT stays far under the specification's 28%. The
macro leads were set by the clock-tree stage from each macro's read and write
slack, as for 1.1.
