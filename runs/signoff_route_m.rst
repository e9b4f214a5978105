Sign-off of the routed block (route-M)
======================================

Route-M is the layout that the committed scripts build from the frozen RTL
(commit e4c7b9f): the netlist of ``make synth``, placement with port buffers,
the clock tree, routing, ECO rounds, final views and GDS. The whole sign-off
ran on it with ``signoff run signoff/saramacca_lq.toml -j 8 --record`` in
26 minutes and recorded runs/signoff.csv.

::

   FAIL  lvs          6 of 7 items passed, 304 s
   PASS  slack        42 of 42 items passed, 367 s
   PASS  coverage     3 of 3 items passed, 889 s
   PASS  rtl          7 of 7 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1325 s
   PASS  gatesim      22 of 22 items passed, 1327 s
   FAIL  routing      4 of 16 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1481 s
   OPEN  mutants      1 of 2 items passed, 1542 s
   SIGNOFF FAIL saramacca_lq (not signed off): 25 passed; failed: routing, lvs;
   open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - +75.3
     - +22.7
   * - func
     - TT
     - +93.0
     - +12.0
   * - func
     - FF
     - +102.7
     - +3.8
   * - shift
     - SS
     - +961.6
     - +22.7
   * - shift
     - TT
     - +1,037.6
     - +12.0
   * - shift
     - FF
     - +1,075.3
     - +3.8

No path misses, so TNS is zero in every mode and corner. The worst paths:

::

   setup/func/SS  0.079575 ns  u_writeback.g_link[1].index_q[0]/QN to u_entries.g_gate[13].u_gate.u_icg/ENA
   output_setup/func/SS 0.075325 ns  lp2_req_valid to dc_rx_valid
   hold/func/FF   0.003762 ns  dc_resp_tag[0] to u_compare.response_tag_q[0]/D
   port_skew/func/SS/clk 0.02124 ns (at most 0.0588)
   slew/func/TT   26.678 ps (at most 60)

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 44,162 cells, 6,905.8 um2, utilization 61.1% with the macros
   * - clock latency and skew (sign-off, SS)
     - 231 ps mean, 35.1 ps
   * - power (workload, TT)
     - 60.9 mW, of which the macros 53.7 mW (estimate)
   * - static IR drop
     - VDD 2.15% (15.0 mV at ``u_invf0``), VSS 1.96% (13.7 mV at ``u_addr1``), estimates
   * - DRC
     - 0 markers beyond the stock blocks' classes
   * - router markers
     - 614, all at the SSBF macros
   * - wire
     - 387 mm of signal wire, 563,000 vias
   * - coverage
     - lines 98.0%, branches 96.2%
   * - mutants
     - 25 of 30, 19 of 20

Misses
------

- routing: 614 markers on M4 (Metal Spacing 316, end-of-line 128, end-of-line
  keep-out 67, corner spacing 53, shorts 28) and a few on M5 to M7 and V5 to
  V6, at x = 36.9 to 47.3 um, the pin edges of ``u_ssbf0`` and ``u_ssbf1``.
  The cause is the macro abstract (run record "Clock tree, routing and GDS").
- lvs: two short groups at the same pins, VDD and VSS each with three signal
  nets.
- mutants: 25 of 30 (run record "First mutant draw").
- The project's rules check: five clock trunk jogs on M4.

Power and IR drop rest on the macros' typical-only view and on the 2 mW per
macro that the specification adds, so they are estimates.
