Sign-off of the routed block (route-Q)
======================================

Route-Q is the layout that the committed scripts build from the RTL of the
second review fixes (record :doc:`review_fixes`). The whole sign-off ran on
the tree of commit 019c09d with
``signoff run signoff/saramacca_lq.toml -j 8 --record --out build/signoff/final``
in 30 minutes, with the pending list empty, and recorded runs/signoff.csv. An
earlier whole run on commit f495541, before the reset ports got an arrival in
the constraints, also ended in SIGNOFF PASS on the same layout (the final DEF
is the same file) with the same figures. The figures below are from the run on
019c09d.

::

   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    9 of 9 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PASS saramacca_lq: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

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
     - +38.5
     - +19.3
   * - func
     - TT
     - +78.6
     - +8.5
   * - func
     - FF
     - +93.4
     - +4.4
   * - shift
     - SS
     - +866.0
     - +19.3
   * - shift
     - TT
     - +972.8
     - +8.5
   * - shift
     - FF
     - +1,028.1
     - +4.4

The worst setup path at SS is ``hresetn`` into the first stage of its
synchronizer in ``clk`` (``u_regs.u_fabric_reset_sync``), which the 1.0 ns
AHB-Lite input budget and the 1,176 ps crossing bound leave 38.5 ps. The worst
hold at FF is ``scan_in[15]`` into the scan input of ``u_regs.u_core_reset_sync``.
At TT and FF the worst setup is the output path from ``lp2_req_valid`` to
``dc_rx_valid``. No TNS in any mode or corner.

Other figures
-------------

::

   routing   rules 0 violations; shorts 0 shorts; opens 0 of 45800 signal nets open
   lvs       shorts 0 shorts; opens 0 of 45802 nets open; ports 0 of 970 lack their label
   ir        drop/VDD 2.147 % (at most 3), 15 mV at u_invf0.u_macro
             drop/VSS 1.9633 % (at most 3), 13.7 mV at u_addr1.u_macro
   power     60.8 mW on the run test=workload, mode func, corner TT (macros 53.7 mW)
   clocks    skew 31.0 ps, insertion 228.8 ps (SS, mean arrival), clock slew 32.5 ps
   mutants   all 86.667 % (at least 85), 26 of 30 caught
             control 95 % (at least 70), 19 of 20 caught
   coverage  lines 98.2 %, 982 of 1000; branches 96.562 %, 309 of 320
   placement die 172.8 x 86.4 um, 44,041 placed cells, utilisation 61.0 %
   drc       0 markers beyond the 12 rule classes that stock blocks break too

Power and IR drop rest on the macros' typical views and the 2 mW per macro
that the specification states, so both are estimates. The surviving mutants
are 11 and 21 (the reset value of the clear's idle count), 98 (the clear of
that count when a clear restarts), 17 (address bank 0 read every cycle) and 26
(the dropped bit of a free re-execution slot). The verification notes, section
Mutants, give for each why no port shows it within what the interface
defines.
