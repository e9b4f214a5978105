Saramacca-LQ integration notes
==============================

Saramacca-LQ is the load queue of one core, delivered as a hard block closed
flat on ASAP7 at 850 MHz. It contains eight SRAM macros in a row along its
north edge and about 48,000 placed cells. The outline is a 2:1 rectangle with
the long edge south, and the run record of the first synthesis and placement
gives its size. Every wide interface enters on the south edge, and clocks,
resets, AHB-Lite and scan enter on the west edge. Signals use M1 to M7, with
every fourth M6 and M7 track left free for the chip's routing over the block.
M8 and M9 carry the block's power grid.

The ports and their rules are specified in the *Saramacca-LQ interface*.

Pins
----

The south edge holds these groups, west to east, in the order of the
interface's port table. The pins of each store lane and of each load pipe stay
together. ``lp2_req_valid``, ``lp2_req_grant`` and ``dc_rx_valid`` sit next to
each other, because the one combinational path of the block runs from
``lp2_req_valid`` to ``dc_rx_valid``.

==========================  ==========================================  ======
group                       ports                                       pins
==========================  ==========================================  ======
ROB commit and flush        ``rob_*``                                   59
allocation                  ``alloc_*``                                 76
store commit                ``stc0_*``, ``stc1_*``, ``stc_ready``       117
invalidations               ``inv_*``                                   39
load pipe 0                 ``wb0_*``                                   126
load pipe 1                 ``wb1_*``                                   126
load pipe 2                 ``wb2_*``                                   126
cache request               ``lp2_req_*``, ``dc_rx_*``                  47
cache return                ``dc_resp_*``                               133
==========================  ==========================================  ======

These 849 pins are on M5, every fourth track. The west edge holds ``clk``,
``hclk``, ``rst_n``, ``hresetn``, the ``ahb_*`` ports, ``scan_en``,
``scan_in`` and ``scan_out`` (119 pins) on M4, every eighth track. The LEF
gives the place of every pin.

Clocks
------

=========  ==========  ============  =======================================
clock      ``func``    ``shift``     relation
=========  ==========  ============  =======================================
``clk``    850 MHz     100 MHz       core clock of the load-store unit
``hclk``   500 MHz     100 MHz       fabric clock, asynchronous to ``clk``
=========  ==========  ============  =======================================

No phase relation between ``clk`` and ``hclk`` is needed. The block's trees
are built for 80 ps skew and at most 350 ps insertion delay at the slow
corner. The Liberty view gives the measured insertion delay, against which the
chip balances its own tree.

Resets
------

Both resets are low active and may be asserted at any time. ``rst_n`` is
released inside the block through a two-flop synchronizer on ``clk``.
``hresetn`` must be released just after a rising edge of ``hclk``, as AHB-Lite
asks, and the slave uses it directly. Where a reset acts in the other clock
domain, both of its edges pass a two-flop synchronizer there. Either reset can
come alone, and no port takes a transfer while the logic behind it is in
reset. Each must stay low for at least four cycles of both clocks.

=============  ===================================================================
reset alone    effect at the ports
=============  ===================================================================
``rst_n``      The queue and its pending work are dropped, and a filter clear
               starts. ``alloc_ready``, ``wbN_ready``, ``stc_ready`` and
               ``rob_commit_ready`` stay low until the clear ends, which takes at
               least 128 cycles after the release and longer under invalidation
               traffic. ``lp2_req_grant`` stays high and ``dc_rx_valid`` low.
               Invalidations and cache responses are ignored during the reset.
               An AHB access to a core register ends with ERROR.
``hresetn``    The AHB-Lite slave and the core side of its crossing are reset.
               ``ahb_hreadyout`` is high in reset, and an access in the first
               cycle after the release is taken. Counters and CTRL keep their
               values.
=============  ===================================================================

The data cache must be reset with the core. The block tags its cache reads
with the 4-bit re-execution slot and relies on this reset, so that no response
from before a core reset arrives after it. During scan shift both resets must
be held high, because the core reset's synchronizer clears asynchronously.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, with a
BUFx2 driver and a 4 fF load on every port. An input budget is the latest
arrival after the clock edge, and an output budget is the time that the chip
needs before the next edge.

.. list-table:: Functional mode (``clk`` 1,176 ps, ``hclk`` 2,000 ps)
   :header-rows: 1
   :widths: 30 40 15 15

   * - group
     - ports
     - input (ps)
     - output (ps)
   * - ROB commit and flush
     - ``rob_*``
     - 590
     - 590
   * - allocation
     - ``alloc_*``
     - 470
     - 530
   * - store commit
     - ``stc0_*``, ``stc1_*``, ``stc_ready``
     - 470
     - 530
   * - invalidations
     - ``inv_*``
     - 470
     - none
   * - load pipes
     - ``wb0_*``, ``wb1_*``, ``wb2_*``
     - 470
     - 530
   * - cache request
     - ``lp2_req_valid``, ``lp2_req_grant``, ``dc_rx_*``
     - 470
     - 530
   * - cache return
     - ``dc_resp_*``
     - 530
     - none
   * - AHB-Lite (``hclk``)
     - ``ahb_*``
     - 1,000
     - 1,000
   * - scan chains 0 to 14 (``clk``)
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - 470
     - 530
   * - scan chain 15 (``hclk``)
     - ``scan_in[15]``, ``scan_out[15]``
     - 470
     - 530

``dc_rx_valid`` is the only output that is not driven from a register. It
follows ``lp2_req_valid`` within the same cycle, so the two budgets above
(470 ps in, 530 ps out) hold together on that path and leave the block 141 ps.

.. list-table:: Scan shift (both clocks 10,000 ps)
   :header-rows: 1
   :widths: 30 40 15 15

   * - group
     - ports
     - input (ps)
     - output (ps)
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 4,000
     - 4,000

``rst_n`` is asynchronous, so the chip need not time it to a clock edge.
Inside the block its paths to the synchronizers are bounded at 1,176 ps.
``hresetn`` has the AHB-Lite input budget on ``hclk``, and its path into the
``clk`` synchronizer is bounded at 1,176 ps.

Scan
----

The block has full scan in 16 chains (``scan_in[15:0]`` to
``scan_out[15:0]``), each within one clock domain. Chains 0 to 14 are in the
``clk`` domain and chain 15 in the ``hclk`` domain. ``scan_en`` high shifts every
chain by one bit per clock edge and opens every clock gate. Shift runs at
100 MHz on both clocks, and ``scan_en`` must be low in functional operation.
The chains are stitched in the layout. Their order is produced by the layout
flow, which writes each chain's cells in order, its length and its clock
domain into a file that comes with the hand-off views. Every flop is in a
chain except the two flops of the core reset's synchronizer on ``clk``. They
clear asynchronously and the kit has no scan flop with an asynchronous reset,
so they stay plain flops. No chain ends on the first stage of a synchronizer.

Routing over the block
----------------------

Every fourth M6 and M7 track across the block carries no block net and is left
for the chip. These are the tracks whose index is a multiple of four, counted
from the kit's first track at 0.016 um from the block's origin:

- M6 (horizontal) at y = 0.016 + 0.256 k um,
- M7 (vertical) at x = 0.016 + 0.256 k um.

The LEF leaves these tracks open and obstructs the rest of M1 to M7. With the
block's origin on a multiple of 0.064 um in both axes, they lie on the chip's
own M6 and M7 grid. M8 and M9 carry the block's grid, so the chip routes no
signal over the block on them.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, running the full height
of the block. Each is 0.48 um wide, with a pitch of 10.88 um for each net and
VSS half a pitch from VDD. The chip's grid connects to them at M9, and the LEF
gives their places.

The static IR drop inside the block is held to 3% of the supply on each rail,
measured from the M9 pins and counting 2 mW per SRAM macro. In a hierarchy the
limit is shared between the levels, because their drops add. This block takes
the whole 3% from its pins, so the chip's drop down to those pins must come from
the chip's own share. The sign-off run record gives the measured drop.

Hand-off views
--------------

``make views`` builds every view but the SDC from the final checkpoint of the
routed block, collects them in ``build/views`` and reads them back.

============  ===========================  =================================================
view          file                         contents
============  ===========================  =================================================
GDS           ``saramacca_lq.gds``         the routed block, merged with the kit's cells
LEF           ``saramacca_lq.lef``         outline, signal pins on M4 and M5, supply pins on
                                           M9, and obstructions
Liberty       ``saramacca_lq_ss.lib``,     one timing model of the block for each corner
              ``saramacca_lq_tt.lib``,
              ``saramacca_lq_ff.lib``
netlist       ``saramacca_lq.v``           Verilog of the routed block, scan included
SPEF          ``saramacca_lq.spef``        parasitics extracted from the routed block
scan chains   ``scan_chains.txt``          cells of each chain in shift order, with its
                                           length and clock domain
SDC           ``saramacca_lq_func.sdc``,   constraints of the ``func`` and ``shift`` modes
              ``saramacca_lq_shift.sdc``
============  ===========================  =================================================

The kit gives one RC corner. Its one set of extraction rules is the platform's
``rcx_patterns.rules`` (``RCX_RULES`` in the flow settings), with which the
final stage writes the SPEF, so one SPEF serves the SS, TT and FF corners. The
sign-off likewise times every corner with the kit's one set.

The LEF and the three Liberty models are also committed in ``views/`` at the
top of the repository, so that the chip can read them without a build. The
first line of each is a comment that names ``make views`` as its generator.
After a new layout, ``make update-views`` builds the views, copies these four
into ``views/`` and runs the checks below. The sign-off fails while a
committed view differs from the one in ``build/views``. The GDS, netlist and
SPEF are never committed.

The LEF obstructs M1 to M5 over the whole block. On M6 and M7 it obstructs
everything except a corridor 0.096 um wide centred on each reserved track,
which holds a wire of the layer's width and its spacing on both sides. On M8
and M9 it gives the shapes of the block's grid.

Each Liberty model is written in a session that loads only its own corner,
with the parasitics of the final SPEF and the functional constraints. The
constraints' driving cell is left out, so no arc includes the delay of a port
driver. Path exceptions given with ``-to``, which are the bounds between the
two clocks, are not in the models.

``make views`` then reads the views back (``make check-views``). It fails if
an M6 or M7 obstruction of the LEF enters the corridor of a reserved track, or
if a faster corner does not give every output an earlier clock-to-output than
the slower one.

The macros have a typical Liberty view only, so every figure that rests on them
is an estimate. This covers the macro paths in the block's Liberty, the hold
margin into the macros, the block's power and its IR drop.
