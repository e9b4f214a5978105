Release 1.1: the urgency wait as a register field
=================================================

Release 1.1 makes the wait after which the head re-execution request takes
the data-cache read port from load pipe 2 a register field, CTRL.URGENT_WAIT,
so that the balance between the two can be tuned on the chip. The field is
CTRL[8:4], resets to 16 and takes 1 to 31, and a written 0 loads 16. The
interface specification gives the rule under "Re-execution and the cache
port" and "Registers". With the field at 16 the block behaves as 1.0 in every
cycle, and only a CTRL read differs, since it now returns the field.

Release 1.0 was signed off and frozen. We made 1.1 as a functional ECO on the
routed database of 1.0, the way a late change is made without implementing
the block again. The RTL and scripts of 1.0 stay as they are, so that make
still rebuilds the 1.0 database, and the ECO is a stage that runs on it.

Design change
-------------

The change touches three units and the register crossing:

- ``lq_ahb_slave`` takes ``ahb_hwdata[8:4]`` with bits 1:0 at issue. The held
  request data grows from two to seven bits (five new flops on the
  request's gated ``hclk``).
- ``lq_regs_core`` captures the seven bits at the crossing (five new flops on
  the capture gate), keeps URGENT_WAIT (five flops, reset by the core reset
  alone) and returns it in bits 8:4 of a CTRL read.
- ``lq_arbiter`` counts the waiting cycles in five bits instead of four and
  turns the head request urgent once the count reaches URGENT_WAIT - 1, at or
  above it when the field was lowered under a waiting request. With the
  field at 16 the fifth bit stays 0 and the count wraps as the 4-bit count
  of 1.0 did.

The held request and its capture are the crossing's existing qualified
scheme, so the new bits need no synchronizer of their own. A core reset
returns the field to 16 and a fabric reset leaves it, as the interface's
reset rules ask of CTRL. The patches are ``eco/rtl.patch`` and, for the
reference model and testbench, ``eco/bench.patch``. ``make eco-source``
applies both to a copy under ``build/eco/src``, which ``eco/design.json``
describes.

ECO flow
--------

The ECO runs after the 1.0 build, from its final database, in these steps:

1. ``make eco-synth`` synthesizes the patched copy with the flow's own
   synthesis script.
2. ``make eco-diff`` compares the final 1.0 netlist with that synthesis
   (``scripts/eco_diff.py``). Registers are paired by name. Every end point
   (register D and clock-gate enable pins, macro inputs and output ports) is
   simulated on 4,096 random patterns, with ``scan_en`` at 0, and an end
   point whose function differs is changed. The patch for each is built from
   the new netlist's gates, and every net of the new cone that has the
   function of an old net is taken from the old netlist. Where the new
   function is the old one or'ed with a product of old signals and a new
   register, the old logic stays and only that term is added. So the answer
   bits 8:4 gain one AND-OR cell each behind a shared decode of the CTRL
   index, and the rest of the read multiplexer keeps its 1.0 cells and names.
   Old gates left without a load are removed. The difference, the patch and
   a bound on the nets to route are written to ``build/eco/difference.txt``.
3. ``make eco-layout`` applies the change list to the final 1.0 database
   (``flow/function_eco.tcl``). Each new cell starts at the mean of the cells
   on its nets, and a flop on a gated clock also at its clock's sinks. Every
   old cell is locked while the new ones are legalized with the padding
   rule. Each new flop then takes the free place within two rows and 4 um
   whose own M2 crosses the wires of the fewest other nets, because its M2
   runs across most of its width. The flops of one register hang on the
   clock leaf whose sinks centre nearest to them, and join the scan chain of
   their clock behind the nearest flop whose link to the next has no hold
   buffer. A host whose nets the change touches anyway counts 15 um nearer.
   The stage fails if any 1.0 cell has moved.
4. The touched nets are routed in a scratch session from DEF
   (``flow/eco_route.tcl``) in which every other net is turned into special
   wiring, so that the router takes it as fixed metal. Where the router
   finds a new cell's pin shut in, or leaves a violation, the nets over that
   pin or in and near that violation are freed and the session runs again
   (``tools/eco_route_rounds.sh``). The touched and moved nets' wiring is
   spliced into the DEF of the changed layout (``scripts/splice_def.py``),
   which lists every net rerouted outside the change with the reason it was
   freed. The spliced DEF is read back as the ECO's checkpoint
   (``flow/eco_merge.tcl``), and ``make eco-final`` and ``make eco-gds``
   write its netlist, SPEF, DEF and GDS as for 1.0.

The last session reports the checkpoint's setup and hold slack and its
slew, capacitance and fanout violations, on its own extraction. The stage has
no repair step, because the change met timing without one: the sign-off
found every slack positive and no limit broken (run record "ECO of release
1.1"). A change that missed would need a repair limited to its own cells.

Sign-off
--------

``signoff/saramacca_lq_eco.toml`` signs off the ECO with the same locked
limits as 1.0. It points ``design`` at ``eco/design.json``, ``files.synth`` at
the patched synthesis and its layout files at the ECO's DEF and GDS. Its
``[frozen]`` table starts from the final DEF of 1.0 and keeps the ports, pin
shapes, pin order, outline, placement and clock tree. The six gates of the
old wait count that the change removes stand as exceptions to the placement,
and the sixteen new flops as exceptions to the clock tree, which they join
as new sinks. The netlist and logic are left out, since the change adds
registers and logic, and so are the base layers, since new cells take the
place of fill.

The ECO's targets are goals on the frozen check's figures, set from the
counted difference before the first ECO layout run and not moved after it:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - from
   * - ``cells_added``
     - at most 81
     - 16 flops, 5 port buffers, 60 gates
   * - ``cells_removed``
     - at most 6
     - the old wait count's gates
   * - ``cells_moved``
     - 0
     - every 1.0 cell held
   * - ``nets_rerouted``
     - at most 139
     - 81 new nets, 38 old nets that gain or lose a pin, 16 clock leaves, 4
       scan links and enables

Both configurations share ``signoff/saramacca_lq_common.toml`` (macros,
modes, scan, crossings and the unread inputs that both have). Each checks its
own hand-off views: 1.1 builds them in ``build/eco/views`` and commits them in
``views/``, and 1.0 builds them in ``build/views`` and commits them in
``views/1.0``. ``make signoff`` rebuilds 1.0 from a clean checkout, applies the
ECO and runs the whole sign-off and the own checks of both.
