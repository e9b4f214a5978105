Saramacca-LQ compact derivative: integration notes
===================================================

The compact derivative (release 1.3) is the load queue of release 1.1 laid out
again on a smaller outline, a 2:1 rectangle with the long edge south and 13%
less die area than releases 1.0 to 1.2. It is closed flat on ASAP7 at 850 MHz
with the eight SRAM macros in a row along its north edge. Its function,
ports, clocks, resets, port budgets, scan chains, manufacturability rules and
hand-off constraints are those of release 1.1, and the *Saramacca-LQ
integration notes* describe them (sections Clocks, Resets, Port timing, Scan,
Manufacturability rules and Hand-off constraints). The ports enter on the same
edges and in the same order as on 1.0 and 1.1. Only the outline, the pin
coordinates, the supply straps and the reserved tracks that the outline
carries differ, and these notes give them. The specification's section
"Compact derivative" gives the plan behind them.

Pins
----

The south edge holds the wide interfaces, west to east, in the order of the
interface's port table, and the west edge holds the clocks, resets, AHB-Lite
and scan, with the clocks at the north end, as on 1.1. The south pins sit
every third M5 track in place of every fourth, so that they fit the shorter
edge. They are centred on the edge. The west pins keep every eighth M4 track,
centred on the shorter west edge.

The tables of pins, tracks, layers and straps in these notes are written from
the derivative's committed abstract LEF (``views/compact/saramacca_lq.lef``)
by ``make compact-update-views``. Positions are pin centres, measured from
the block's origin along the edge (x on the south edge, y on the west edge).

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, edges).

=====  =====  ====  ==========  =================  ================  ==============
edge   layer  pins  pitch (um)  first centre (um)  last centre (um)  pin size (um)
=====  =====  ====  ==========  =================  ================  ==============
south  M5     849   0.144       19.356             141.468           0.024 by 0.096
west   M4     119   0.384       17.388             62.700            0.024 by 0.096
=====  =====  ====  ==========  =================  ================  ==============

.. End of the written table.

Inside an interface the layout places the ports in alphabetical order and
every bus from bit 0 in the west, except that the cache request begins with
``lp2_req_grant``, ``lp2_req_valid`` and ``dc_rx_valid``, as on 1.1. The LEF
gives the place of every pin.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, south-order).

====================  =====================================  ====================  ========================  ====  ===========  =========  =========
interface             ports                                  first pin (west)      last pin (east)           pins  from x (um)  to x (um)  span (um)
====================  =====================================  ====================  ========================  ====  ===========  =========  =========
ROB commit and flush  ``rob_*``                              ``rob_commit_ready``  ``rob_verdict_valid[2]``  59    19.356       27.708     8.352
allocation            ``alloc_*``                            ``alloc_index[0]``    ``alloc_valid[3]``        76    27.852       38.652     10.800
store commit          ``stc0_*``, ``stc1_*``, ``stc_ready``  ``stc0_paddr[0]``     ``stc_ready``             117   38.796       55.500     16.704
invalidations         ``inv_*``                              ``inv_paddr[0]``      ``inv_valid``             39    55.644       61.116     5.472
load pipe 0           ``wb0_*``                              ``wb0_data[0]``       ``wb0_valid``             126   61.260       79.260     18.000
load pipe 1           ``wb1_*``                              ``wb1_data[0]``       ``wb1_valid``             126   79.404       97.404     18.000
load pipe 2           ``wb2_*``                              ``wb2_data[0]``       ``wb2_valid``             126   97.548       115.548    18.000
cache request         ``lp2_req_*``, ``dc_rx_*``             ``lp2_req_grant``     ``dc_rx_tag[3]``          47    115.692      122.316    6.624
cache return          ``dc_resp_*``                          ``dc_resp_data[0]``   ``dc_resp_valid``         133   122.460      141.468    19.008
====================  =====================================  ====================  ========================  ====  ===========  =========  =========

.. End of the written table.

Routing over the block
----------------------

Every fourth M6 and M7 track across the block carries no block net and is left
for the chip, counted from the kit's first track as on 1.1. With the block's
origin on a multiple of the track pitch in both axes, they lie on the chip's
own M6 and M7 grid.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, reserved-tracks).

=====  ==========  ======  ===========  ===========  ===========  ================  ==================
layer  direction   tracks  first track  last track   period (um)  track pitch (um)  open corridor (um)
=====  ==========  ======  ===========  ===========  ===========  ================  ==================
M6     horizontal  315     y = 0.016    y = 80.400   0.256        0.064             0.096
M7     vertical    629     x = 0.016    x = 160.784  0.256        0.064             0.096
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
M8     none                30 grid shapes, 0.128 um wide
M9     ``VDD``, ``VSS``    32 grid shapes, 1.600 um wide
=====  ==================  ====================================

.. End of the written table.

Power
-----

The supply pins are the block's M9 straps, VDD and VSS, which run from south
to north over the core rows. The chip's grid connects to them at M9. The
straps keep the widths and pitches of 1.1 and start from the same offset, so
there are fewer of them on the narrower outline.

.. Table written from the abstract LEF by make update-views (scripts/lef_notes.py, supply).

=======  =====  =========  ======  ==========  ==========  =================  ===================
net      layer  direction  straps  width (um)  pitch (um)  first centre (um)  extent (um)
=======  =====  =========  ======  ==========  ==========  =================  ===================
``VDD``  M9     vertical   16      1.600       10.240      x = 3.100          y = 0.531 to 79.929
``VSS``  M9     vertical   16      1.600       10.240      x = 6.300          y = 0.531 to 79.929
=======  =====  =========  ======  ==========  ==========  =================  ===================

.. End of the written table.

The static IR drop inside the block is held to 3% of the supply on each rail,
measured from the M9 pins and counting 2 mW per SRAM macro, as on 1.1. The
same power sits in less area, so the drop is higher than on 1.1. The run
record of the derivative gives the measured drop.

Hand-off views
--------------

``make compact-views`` builds the derivative's views from its final checkpoint
in ``build/compact/views``: GDS, LEF, Liberty models at SS, TT and FF,
netlist, SPEF, scan chain list and the stand-alone constraints of both modes.
They have the names and contents that the *Saramacca-LQ integration notes*
give for 1.1 (section Hand-off views). ``make views`` builds them with those
of 1.0, 1.1 and the grade. The LEF and the three Liberty models are committed
in ``views/compact``, the first line of each naming ``make views`` as its
generator, and the derivative's sign-off fails while a committed view differs
from the one that it builds. After a new layout, ``make
compact-update-views`` builds the views, copies these four into
``views/compact``, rewrites the tables of these notes from the LEF and runs
the checks.

``make compact-check-views`` reads the views back as for 1.1, and checks the
tables of these notes against the derivative's LEF (``make
compact-check-notes``). The notes of 1.0, 1.1 and the grade are checked
against their own LEFs, so one set of tables never has to describe two
outlines. The hand-off constraints are written from the derivative's own
final checkpoint, with reference pins of its own netlist, and ``make
compact-check-handoff-sdc`` holds them to the flow's constraints within 1 ps at
SS, TT and FF.

The macros have a typical Liberty view only, so every figure that rests on
them is an estimate, as on 1.1.
