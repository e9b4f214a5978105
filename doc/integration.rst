Saramacca-LQ integration notes
==============================

Saramacca-LQ is the load queue of one core, delivered as a hard block closed
flat on ASAP7 at 850 MHz. It contains eight SRAM macros in a row along its
north edge and about 44,000 placed cells. The outline is a 2:1 rectangle with
the long edge south, and the run record of the first synthesis and placement
gives its size. Every wide interface enters on the south edge, and clocks,
resets, AHB-Lite and scan enter on the west edge. Signals use M1 to M7, with
every fourth M6 and M7 track left free for the chip's routing over the block.
M8 and M9 carry the block's power grid.

The ports and their rules are specified in the *Saramacca-LQ interface*.

Pins
----

The south edge holds the wide interfaces, west to east, in the order of the
interface's port table. The pins of each store lane and of each load pipe stay
together. ``lp2_req_valid``, ``lp2_req_grant`` and ``dc_rx_valid`` sit next to
each other, because the one combinational path of the block runs from
``lp2_req_valid`` to ``dc_rx_valid``. The west edge holds ``clk``, ``hclk``,
``rst_n``, ``hresetn``, the ``ahb_*`` ports, ``scan_en``, ``scan_in`` and
``scan_out``, with the clocks at the north end.

The tables of pins, tracks, layers and straps in these notes are written from
the committed abstract LEF (``views/saramacca_lq.lef``) by ``make
update-views``. Positions are pin centres, measured from the block's origin
along the edge (x on the south edge, y on the west edge). The pitch is every
fourth M5 track on the south edge and every eighth M4 track on the west edge.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, edges).

=====  =====  ====  ==========  =================  ================  ==============
edge   layer  pins  pitch (um)  first centre (um)  last centre (um)  pin size (um)
=====  =====  ====  ==========  =================  ================  ==============
south  M5     849   0.192       4.908              167.724           0.024 by 0.096
west   M4     119   0.384       20.364             65.676            0.024 by 0.096
=====  =====  ====  ==========  =================  ================  ==============

.. End of the written table.

The load-store unit's owner can check this order against its own pins. Inside
an interface the layout places the ports in alphabetical order and every bus
from bit 0 in the west, except that the cache request begins with
``lp2_req_grant``, ``lp2_req_valid`` and ``dc_rx_valid``. The LEF gives the
place of every pin.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, south-order).

====================  =====================================  ====================  ========================  ====  ===========  =========  =========
interface             ports                                  first pin (west)      last pin (east)           pins  from x (um)  to x (um)  span (um)
====================  =====================================  ====================  ========================  ====  ===========  =========  =========
ROB commit and flush  ``rob_*``                              ``rob_commit_ready``  ``rob_verdict_valid[2]``  59    4.908        16.044     11.136
allocation            ``alloc_*``                            ``alloc_index[0]``    ``alloc_valid[3]``        76    16.236       30.636     14.400
store commit          ``stc0_*``, ``stc1_*``, ``stc_ready``  ``stc0_paddr[0]``     ``stc_ready``             117   30.828       53.100     22.272
invalidations         ``inv_*``                              ``inv_paddr[0]``      ``inv_valid``             39    53.292       60.588     7.296
load pipe 0           ``wb0_*``                              ``wb0_data[0]``       ``wb0_valid``             126   60.780       84.780     24.000
load pipe 1           ``wb1_*``                              ``wb1_data[0]``       ``wb1_valid``             126   84.972       108.972    24.000
load pipe 2           ``wb2_*``                              ``wb2_data[0]``       ``wb2_valid``             126   109.164      133.164    24.000
cache request         ``lp2_req_*``, ``dc_rx_*``             ``lp2_req_grant``     ``dc_rx_tag[3]``          47    133.356      142.188    8.832
cache return          ``dc_resp_*``                          ``dc_resp_data[0]``   ``dc_resp_valid``         133   142.380      167.724    25.344
====================  =====================================  ====================  ========================  ====  ===========  =========  =========

.. End of the written table.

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

1.0 GHz grade
~~~~~~~~~~~~~

The grade of release 1.2 runs ``clk`` at 1,000 ps and keeps every pin,
``hclk`` and the scan timing of 1.0. Its core-clock budgets keep their share
of the cycle:

.. list-table:: Functional mode of the grade (``clk`` 1,000 ps, ``hclk`` 2,000 ps)
   :header-rows: 1
   :widths: 30 40 15 15

   * - group
     - ports
     - input (ps)
     - output (ps)
   * - ROB commit and flush
     - ``rob_*``
     - 500
     - 500
   * - allocation, store commit, invalidations, load pipes
     - ``alloc_*``, ``stc*``, ``inv_*``, ``wb*``
     - 400
     - 450
   * - cache request
     - ``lp2_req_valid``, ``lp2_req_grant``, ``dc_rx_*``
     - 400
     - 450
   * - cache return
     - ``dc_resp_*``
     - 450
     - none
   * - AHB-Lite (``hclk``)
     - ``ahb_*``
     - 1,000
     - 1,000
   * - scan chains 0 to 14 (``clk``)
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - 400
     - 450
   * - scan chain 15 (``hclk``)
     - ``scan_in[15]``, ``scan_out[15]``
     - 470
     - 530

The path from ``lp2_req_valid`` to ``dc_rx_valid`` then has 115 ps in the
block, less the difference between the late and early clock arrival at the
budgets' reference register. ``rst_n`` and the handshake between the clocks
are bounded at 1,000 ps. ``hresetn`` keeps its AHB-Lite budget, and its path
into the ``clk`` synchronizer is bounded at 2,000 ps, one ``hclk`` period,
because it changes only after an ``hclk`` edge and enters only the first
stage of that synchronizer.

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
from the kit's first track. With the block's origin on a multiple of the track
pitch in both axes, they lie on the chip's own M6 and M7 grid.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, reserved-tracks).

=====  ==========  ======  ===========  ===========  ===========  ================  ==================
layer  direction   tracks  first track  last track   period (um)  track pitch (um)  open corridor (um)
=====  ==========  ======  ===========  ===========  ===========  ================  ==================
M6     horizontal  338     y = 0.016    y = 86.288   0.256        0.064             0.096
M7     vertical    675     x = 0.016    x = 172.560  0.256        0.064             0.096
=====  ==========  ======  ===========  ===========  ===========  ================  ==================

.. End of the written table.

The LEF leaves a corridor open around each reserved track, wide enough for a
wire of the layer's width with its spacing on both sides, and no block shape
enters it. M8 and M9 carry the block's grid, so the chip routes no signal over
the block on them. The LEF's layers are as follows.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, layers).

=====  ==================  ====================================
layer  pins                obstructions
=====  ==================  ====================================
M1     none                the whole block
M2     none                the whole block
M3     none                the whole block
M4     west edge signals   the whole block
M5     south edge signals  the whole block
M6     none                all but the reserved-track corridors
M7     none                all but the reserved-track corridors
M8     none                32 grid shapes, 0.128 um wide
M9     ``VDD``, ``VSS``    34 grid shapes, 1.600 um wide
=====  ==================  ====================================

.. End of the written table.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, which run from south
to north over the core rows. The chip's grid connects to them at M9.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, supply).

=======  =====  =========  ======  ==========  ==========  =================  ===================
net      layer  direction  straps  width (um)  pitch (um)  first centre (um)  extent (um)
=======  =====  =========  ======  ==========  ==========  =================  ===================
``VDD``  M9     vertical   17      1.600       10.240      x = 3.100          y = 0.531 to 85.869
``VSS``  M9     vertical   17      1.600       10.240      x = 6.300          y = 0.531 to 85.869
=======  =====  =========  ======  ==========  ==========  =================  ===================

.. End of the written table.

The static IR drop inside the block is held to 3% of the supply on each rail,
measured from the M9 pins and counting 2 mW per SRAM macro. In a hierarchy the
limit is shared between the levels, because their drops add. This block takes
the whole 3% from its pins, so the chip's drop down to those pins must come from
the chip's own share. The sign-off run record gives the measured drop.

Manufacturability rules
-----------------------

The specification's manufacturability rules tighten the kit. The layout flow
applies them to the kit at build time, and a second script checks the routed
block against them. Both scripts are handed off with the views, so that the
chip can apply the same rules and check them with its own copy of the kit.

- ``flow/rules.tcl`` is the flow's rule stage (``make rules``). It pads every
  sequential cell, clock gates and latches included, and every cell with
  enough signal pins, by the given sites on each side. It obstructs the
  reserved tracks for the router, and it records the clock trunk layers, which
  the clock tree and routing stages read back. It runs with
  ``flow/stage.tcl`` and ``flow/kit.tcl``, and takes the RULES section of
  ``flow/settings``.
- ``scripts/check_rules.tcl`` (``make check-rules``) reads the kit's LEF and
  Liberty files and the block's final DEF, and counts the violations of each
  rule. A violation is a cell with signal pins inside the padding of a padded
  cell, a shape of any net that comes nearer to a reserved track than the
  layer's spacing from a wire of the layer's width on it, or a wire of a clock
  trunk net off the trunk layers that is longer than a via landing. It exits
  with 1 on any violation and with 2 when it cannot run, and
  ``make check-rules-selftest`` shows it failing on a DEF with violations.

========================  =======  =====================================================
setting                   value    meaning
========================  =======  =====================================================
``PAD_SITES``             1        placement sites of padding on each side
``PAD_MIN_SIGNAL_PINS``   5        signal pins from which a combinational cell is padded
``BLOCKED_TRACK_LAYERS``  M6 M7    layers with reserved tracks
``BLOCKED_TRACK_EVERY``   4        every fourth track, from the first, is reserved
``CLOCK_TRUNK_LAYERS``    M6-M7    the only layers of the clock trunk nets
``TRUNK_ACCESS_UM``       0.2      longest via landing of a trunk net below M6 (um)
========================  =======  =====================================================

Both scripts take the kit from ``PLATFORM_DIR``, which is the ASAP7 platform
under ``FLOW_HOME`` unless one of them is set on the make command line. To
check the block with the chip's own copy of the kit, and to apply the rules
with it from the synthesized netlist, we run::

    make check-rules PLATFORM_DIR=/path/to/chip/platforms/asap7
    make rules PNR_DIR=build/chip_kit/pnr PLATFORM_DIR=/path/to/chip/platforms/asap7

The second needs a build folder of its own, because the stage stamps do not
cover the kit's files and would take the existing checkpoints as up to date.
The chip can also check its own routed DEF by running
``scripts/check_rules.tcl`` in OpenROAD with the variables that
``make check-rules`` passes (``DEF_FILE``, ``TECH_LEF``, ``CELL_LEFS``,
``MACRO_LEFS``, ``LIB_FILES`` and the settings above).

Hand-off views
--------------

``make views`` builds every view but the SDC from the final checkpoint of the
routed block and reads them back. The views of release 1.1, the ECO's final
checkpoint, are collected in ``build/eco/views``, and those of release 1.0 in
``build/views``. The chip takes the views of 1.1. Both releases have the same
pins, outline, obstructions and supply straps, and the ECO adds sixteen
flops to chains 1, 10 and 15 (see the ECO note). The views of the 1.0 GHz
grade are collected in ``build/grade/views`` and serve the faster bin. The
grade is a layout of its own with the pins, outline and supply straps of
1.0. Its LEF from the release run of 1.2 is the same as 1.0's, while its
netlist, SPEF, scan chains and Liberty models are its own. The compact
derivative of release 1.3 has another outline and other pin coordinates, so
its views, pins, tracks and straps are given in integration notes of its
own (*Saramacca-LQ compact derivative: integration notes*), whose tables are
checked against its own LEF. The spare base, the delivered configuration of
release 1.6 (release 1.4 laid it out with the RTL of 1.1), is a layout of its
own on 1.0's outline, pins and supply straps, with groups of spare cells for
metal-only fixes and the function of release 1.5 in its RTL. Its views are
collected in ``build/spare/views``, its LEF holds the same pins, outline and
obstructions as 1.1's and is checked against these notes unchanged, and its
netlist, SPEF, scan chains (with the spare flops) and Liberty models are its
own.

============  ===========================  =================================================
view          file                         contents
============  ===========================  =================================================
GDS           ``saramacca_lq.gds``         the routed block, merged with the kit's cells
LEF           ``saramacca_lq.lef``         outline, pins and obstructions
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

The LEF and the three Liberty models of 1.1 are also committed in ``views/``
at the top of the repository, those of 1.0 in ``views/1.0`` and those of the
grade in ``views/1ghz``, so that the chip can read them without a build. The
first line of each is a comment that names ``make views`` as its generator.
After a new layout, ``make eco-update-views`` (``make update-views`` for 1.0,
``make grade-update-views`` for the grade) builds the views, copies
these four into the committed folder, rewrites the tables of these notes that
are written from the LEF, and runs the checks below. Each release's sign-off
fails while a committed view differs from the one that it builds. The GDS,
netlist and SPEF are never committed.

Each Liberty model is written in a session that loads only its own corner,
with the parasitics of the final SPEF and the functional constraints. The
constraints' driving cell is left out, so no arc includes the delay of a port
driver. Path exceptions given with ``-to``, which are the bounds between the
two clocks, are not in the models.

``make views`` then reads the views back (``make check-views``). It fails if
an M6 or M7 obstruction of the LEF enters the corridor of a reserved track, if
a faster corner does not give every output an earlier clock-to-output than the
slower one, or if a table of these notes that is written from the LEF differs
from it. The last check also fails on a length in um or a pin count written by
hand in the sections on pins, routing over the block, power and these views.

The macros have a typical Liberty view only, so every figure that rests on them
is an estimate. This covers the macro paths in the block's Liberty, the hold
margin into the macros, the block's power and its IR drop.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The constraints that the flow reads source the sign-off helper from its
install path and measure the reference of every port budget on the clock tree
each time they are read, so they serve only inside the flow. ``make
handoff-sdc``, which ``make views`` also runs, writes from the final
checkpoint one file for each mode that stands alone:

===========================  ===============================================
file                         mode
===========================  ===============================================
``saramacca_lq_func.sdc``    functional, ``clk`` 1,176 ps, ``hclk`` 2,000 ps
``saramacca_lq_shift.sdc``   scan shift, both clocks 10,000 ps
===========================  ===============================================

Each file holds the clocks, uncertainty, derates, case analysis, driving cell,
load, port budgets and path exceptions of the flow's file for that mode, every
exception with its reason as a comment. It differs in two points:

- The clocks are propagated without a condition, because the block is routed.
- Every budget counts from a named register clock pin (``-reference_pin``)
  that the generator found on the final layout.

The reference pins are leaf pins of the final netlist. The files are read with
``final.v`` and ``final.spef`` of the same layout, and they must be written
again after any change to the layout.

At each corner the flow's constraints take as reference the register clock
pin whose arrival, midway between early and late, lies nearest the mean of
that clock's register clock pins. The flow's timer counts the clock pins of
the register-file macros in that mean. A file must serve every corner, so we
load SS, TT and FF in one session and take the register whose early and late
arrivals, and the spread between them, lie nearest those of the flow's pin at
each corner. The spread matters because a timer that gives no common-path
credit on a reference pin launches an input on the late arrival of the
reference and captures an output on its early one. The arrivals read in that
session are those of a session with one corner. On the layout of the
metal-only fix (metal-B) they agreed within 0.0001 ps at every pin of both
clock trees, read from the checkpoint or from ``final.v``.

On the final layout built from commit 178c3ea, both modes take these pins:

======  ====================================================  ==========================  ===========
clock   reference pin                                         mean arrival (ps),          largest
                                                              SS / TT / FF                offset (ps)
======  ====================================================  ==========================  ===========
clk     ``u_entries.g_entry[58].stamp_q[1]$_DFFE_PP_/CLK``    225.89 / 170.18 / 139.43    0.85
hclk    ``u_regs.u_core_reset_sync.stage[0]$_DFF_P_/CLK``     73.92 / 54.47 / 43.71       0.61
======  ====================================================  ==========================  ===========

The offset is the largest difference in early arrival, late arrival or spread
between the pin and the flow's pin at any of the three corners.

``make check-handoff-sdc`` times each mode at SS, TT and FF in fresh sessions
of the router's timer on ``final.v`` and ``final.spef``, one mode and corner a
session, once with the flow's file and once with the hand-off file. It fails
unless all of these hold:

- the hand-off file reads without a warning or an error, and ``check_setup``
  finds nothing;
- the worst setup and hold slack, over all paths and over the paths from
  inputs and to outputs, agree with the flow's within 1 ps at every corner;
- the hand-off file sources nothing and uses neither the helper nor a flow
  variable.

A missing or unparsed report line, or a session that stops, also fails it.
The router's timer lists the 40 input ports that drive nothing
(``ahb_hwdata[31:2]``, ``ahb_htrans[0]``, ``wb0_paddr[2:0]`` to
``wb2_paddr[2:0]``) as unconstrained endpoints. No path starts at them, so the
check counts them apart and reports their number.

On the final layout of commit 178c3ea the check passed with these figures of
the router's timer, which differ from the sign-off's own:

=====  ======  ========================  ========================  ==============
mode   corner  setup WNS (ps),           hold WNS (ps),            largest port
               flow / hand-off           flow / hand-off           difference (ps)
=====  ======  ========================  ========================  ==============
func   SS      10.66 / 11.51             20.86 / 20.93             0.85
func   TT      50.43 / 49.61             9.43 / 9.62               0.83
func   FF      70.18 / 70.48             4.29 / 4.76               0.46
shift  SS      861.68 / 861.68           20.86 / 20.93             0.85
shift  TT      970.11 / 970.11           9.43 / 9.62               0.83
shift  FF      1,025.85 / 1,025.85       4.29 / 4.76               0.46
=====  ======  ========================  ========================  ==============

``make check-handoff-sdc-selftest`` runs the check on five bad inputs, each of
which must fail: a hand-off file whose budgets count from the ideal clock edge
(kept with the test cases), the flow's functional file offered as a hand-off
file, a report with an unmatched port pattern, a report cut short and a
missing report. On the final layout all five failed. The file without a
reference lost 193.6 ps of hold slack at SS.

We also read the functional files with OpenSTA, by the same target with
``HANDOFF_MODES=func``, a report folder of its own (``HANDOFF_CHECK_DIR``)
and ``SDC_TIMING_RUN="openroad -threads 1 -no_init -no_splash -exit"``. It
credits the common clock path of a reference pin, so a path from input to
output no longer depends on the pin. Setup WNS came to 37.59 / 37.48 ps at SS,
78.30 / 78.05 at TT and 93.15 / 93.15 at FF (flow / hand-off), hold WNS to
20.85 / 20.93, 9.45 / 9.64 and 4.31 / 4.77, and every figure agreed within
0.47 ps.

Some points stay open:

- The largest offset leaves 0.15 ps of the tolerance here and 0.04 ps on the
  final layout of release 1.4. On that of release 1.6 (mend-A) the check
  passed with WNS differences of at most 0.60 ps. On the metal-only fix
  (metal-B) the check fails,
  because the best register lies 1.25 ps off. The flow takes its pin by the
  midpoint of the arrivals alone, so the spread at that pin is left to chance.
  Among the 3,421 registers within 3 ps of the mean at every corner it has a
  standard deviation of 1.35 ps at SS and 0.86 ps at FF. On metal-B the flow's
  pin lies 1.8 ps below the average spread at SS and 1.2 ps above it at FF.
  The worst path of every class there runs from ``lp2_req_valid`` to
  ``dc_rx_valid`` and sees the whole spread, so the hand-off file's setup and
  hold WNS differ by 1.24 ps at SS and 1.25 ps at FF (in shift mode, setup
  only on the paths to outputs). The fix moved no clock arrival by more than 0.2 ps, yet the flow's
  pin at FF changed to a register with a 1.4 ps wider spread, and the flow's
  own setup WNS at FF fell by 1.40 ps on that path, whose delay did not change.
- No pin of the clock trees comes nearer on metal-B, buffer and clock gate
  pins included, nor a separate pin for the input and the output budgets.
  Separate pins for the ``-max`` and ``-min`` budgets would pass in the
  router's timer (0.23 ps), but OpenSTA keeps only the last reference pin given
  for a port and times both budgets from it. Such a file would mean different
  things to different readers, so the files keep one pin a clock and the miss
  stays open.
- OpenSTA passes no rising edge through the kit's ICG cells while
  ``scan_en`` holds them open. In shift mode it leaves the registers behind
  every clock gate untimed, 7,415 endpoints with the flow's file at SS. The
  clk reference sits behind a gate too, so with the hand-off file the core
  ports lose their budgets as well and 8,111 endpoints are left. The shift
  file must be timed with a tool that handles these cells, as the router's
  timer and sign-off do. On this layout the best register without a gate
  lies 2.17 ps off the flow's pins, so it cannot serve as the reference.
- Sign-off reads the flow's files, not these. Readers other than the router's
  timer and OpenSTA were not tried.
