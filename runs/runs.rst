Runs
====

One row a run that reached a layout stage. Timing is at the SS corner with 5%
derates and 35 ps setup uncertainty, from placement estimates with ideal clocks
(hold before the clock tree is not judged). Area is standard-cell area from
the placed layout, macros apart.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - func WNS (ps)
     - func TNS (ps)
     - shift WNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - place-1
     - RTL of 23:13, not committed
     - detailed placement
     - +66.5
     - 0
     - +885.9
     - -6.7, before the tree
     - not routed
     - not routed
     - 40,080
     - about 6,400
     - :doc:`first_synthesis_and_placement`
   * - place-2
     - b1f5bb2
     - detailed placement
     - +49.5
     - 0
     - +948.5
     - -6.4, before the tree
     - not routed
     - not routed
     - 40,768
     - 6,408
     - :doc:`first_synthesis_and_placement`

Bench and model runs that decided something:

- :doc:`reexec_throughput` (workload figure ``reexec_rate``)
- :doc:`mutants_first_draw` (the first mutant draw)
