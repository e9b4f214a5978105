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
