Saramacca-LQ
============

Saramacca-LQ is the load queue of one server core, with in-order value
re-execution at commit instead of an address CAM. It is closed flat on ASAP7 at
850 MHz with eight SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   integration_compact
   verification
   model_checking
   design_review
   eco
   closure
   release_notes

- The specification gives the design, its units, memories and pipelines, the
  floorplan, the clock and power structure, and the budgets.
- The interface gives what is seen at the ports and registers, and is the
  reference for the testbench.
- The integration notes give what the chip needs to place, route, time and
  power the block.
- The verification notes give the testbench, its runs and the figures, and
  the model checking notes give the two protocol models and what they found.
- The design review lists the faults found in the first plan, their fixes and
  the runs that cover them.
- The ECO note gives the change of release 1.1, the ECO flow that made it on
  the routed database of 1.0 and the ECO's sign-off configuration.
- The closure note gives each sign-off class with its target, how it was
  closed, the measured figure and the run, and the release notes give what
  each release delivers.
