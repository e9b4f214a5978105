First whole sign-off run (route-A)
==================================

Route-A is the first pass of the flow to GDS: clock tree, global and detailed
routing, ECO rounds, final views and the GDS merge, on a netlist synthesized
from the RTL while the re-execution rework was in progress, before commit
e4c7b9f and its arbiter fix. ``signoff run signoff/saramacca_lq.toml -j 4`` then ran
every check on it once. The verdict was SIGNOFF FAIL.

Passed
------

lock, design, coverage (lines 98.0%, branches 96.2%), size (36,958 cells),
equiv (8,441 registers), crossings, placement, macros, grid, corners,
parasitics, slack, clocks, sdc, constrained, exceptions and goals. Antenna,
frozen, rebuilt, levels and faults had nothing to judge.

::

   setup/func/SS     0.042566 ns  u_reexec.busy_q[12] to u_reexec.dropped_q[0]
   hold/func/SS      0.017148 ns  dc_resp_valid to u_compare.response_valid_q
   output_setup/func/SS 0.056899 ns  lp2_req_valid to dc_rx_valid
   hold/func/FF      0.002704 ns
   setup/shift/SS    0.965077 ns
   slew/func/TT      28.916 ps (at most 60)
   port_skew/func/SS/clk  0.012064 ns (at most 0.0588)
   power             60.71 mW on test=workload, func, TT (macros 53.67 mW)

Failed
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
     - next step
   * - mutants
     - 20 of 30 caught
     - bench accepted any safe outcome where the specification fixes one
     - tests added since: 24 of 30 on the later bench
   * - gatesim, rtl
     - ``+test=reexec`` fails on the synthesized netlist; ``u_arbiter.urgent_q`` differs
     - the netlist predates the arbiter fix in the RTL
     - resynthesize; both pass on a netlist of the current RTL
   * - structure
     - 40 unread inputs
     - ``ahb_htrans[0]``, ``ahb_hwdata[31:2]``, ``wbN_paddr[2:0]``
     - listed under ``[[allow]]`` with their reasons
   * - routing, lvs
     - 601 router markers on M4 and 1 on M6, 3 short groups
     - the M4 supply stripes of fakeregfile_128x64 start 0.048 um from its pin
       edge, so a signal pin level with a stripe ends 0.024 um from it, inside
       the M4 end-of-line rules; every wire onto such a pin breaks them
     - open; see the pending list
   * - electrical
     - 83 ports meet logic with no buffer
     - the placement buffered only ports with a long wire
     - a buffer on every port in placement (later passes)
   * - drc
     - 1,012 markers of V6.S.1-2-3
     - the grid's M5 to M8 via stacks place V6 cuts closer than 45 nm
     - a wider cut pitch on that connection
   * - ir
     - VDD 3.43% (24 mV at ``u_invf0``), VSS 9.84% (68.9 mV at ``u_value1``)
     - the macros' 53.7 mW of workload power, and a weaker VSS path to the
       east value macro
     - open
   * - record
     - no row in runs/signoff.csv
     - no run was recorded yet
     - record the next whole run
