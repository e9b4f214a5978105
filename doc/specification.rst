Saramacca-LQ specification
==========================

Design
------

Saramacca-LQ is the load queue of one server core. It holds every load from
allocation to retirement, and it has no address CAM. A load that executed
while an older store address was still unresolved is flagged. At commit we
look up two filters that record when a store or an invalidation last touched
an address. A flagged load whose filter stamp is newer than its own stamp is
re-executed: the block reads the data cache again, compares the bytes that the
load used with the value that it returned, and asks the ROB to flush from that
load when they differ.

In normal operation a load goes through these steps:

- The ROB allocates it, up to four loads a cycle in program order, with its
  stamp ``alloc_ssn`` (the SSN of the youngest store older than the load).
- One of three load pipes writes it back. Value, address and byte mask go into
  SRAM banks, and stamp, flag and state stay in flops.
- The ROB asks to commit it. An unflagged load retires. A flagged load is
  checked against both filters, two checks a cycle, and retires when neither
  filter holds a newer stamp.
- Otherwise the load is held. Its re-execution reads the cache through the
  read port that the block shares with load pipe 2, and the result either lets
  the load retire or starts a flush.

Ports, transfers, verdicts, registers and resets are specified in the
*Saramacca-LQ interface*, which is the reference for the testbench. This
document does not repeat its rules.

The block is closed flat, as one level named ``saramacca_lq``, on ASAP7 at
850 MHz. With about 44,000 placed cells and eight macros a flat run takes
minutes, and a partition would only add budgets and views. ``LQ_DEPTH`` is 128.
A depth of 96 to 128 is accepted, and the first synthesis decides whether it
has to come down.

Units
-----

Each unit is one module in one file. Cell counts are the first estimates at a
depth of 128. The first synthesis replaces them, and its run record gives the
measured counts.

==================  ==========================================================  ======================  =============
unit                function                                                    storage                 cells (est.)
==================  ==========================================================  ======================  =============
``lq_alloc``        tail, free count, 4-wide allocation, squash rollback,       pointers                1,500
                    ``ssn_now``
``lq_entries``      per-entry stamp, state, flag and SSBF bank bit, read at     128 x 23 flops          14,000
                    the check and release pointers
``lq_writeback``    three write-back links, bank steering, write buffers with   2 x 8 buffer entries    7,500
                    read bypass
``lq_commit``       ROB commit port, check and release pointers, commit ready                           3,000
``lq_check``        two check lanes: pick by bank, address read, hash, filter                           4,500
                    read, stamp select, wrap-aware compare, queued-write match
``lq_ssbf``         store-commit capture, hash, write queue per bank, SSBF      2 x 4 queue entries     3,000
                    banks
``lq_invf``         invalidation capture, two equal filter copies               2-entry queue           1,000
``lq_clear``        wrap detection and background rewrite of both filters                               500
``lq_reexec``       16-slot re-execution queue, ages, address fill              16 x 64 flops           4,500
``lq_arbiter``      cache read port shared with load pipe 2                                             200
``lq_compare``      response capture, 128-to-64 alignment, masked compare,                              1,500
                    flush
``lq_regs``         AHB-Lite slave (``lq_ahb_slave``), core-side registers and                          4,000
                    counters (``lq_regs_core``), clock-domain crossing
wrappers            ``lq_sram_64x64``, ``lq_sram_128x64``, ``lq_clock_gate``,
                    ``lq_sync``, ``lq_reset_sync``
==================  ==========================================================  ======================  =============

The estimates add up to about 45,000 cells at synthesis, and the first plan
expected about 48,000 placed. At ``LQ_DEPTH`` = 128, the top of the accepted
range, the RTL synthesizes to about 37,400 cells, and scan, the clock tree and
repair bring the placed design to about 44,000 (44,041 in the sign-off run on
route-Q). The planned size is therefore about 44,000 placed cells. The
estimates assumed more logic per entry than the RTL needs, and the design is
neither padded to reach them nor cut. The check path
(``lq_check`` with ``lq_entries`` and ``lq_commit``) is the hardest part and is
written first. ``lq_pkg`` holds the widths, the hashes and the stamp compare
that the units share.

Memories
--------

All eight memories are ``fakeregfile`` macros of the kit. Each has one read and
one write port with separate clock pins (both on ``clk`` here), a bit write
mask, and read data that is registered at the read clock edge, so it is valid
in the cycle after the read address. The read data holds while the read enable
is low.

=======================  ====================  =====================================  ===========================================
instances                macro                 contents                               organization
=======================  ====================  =====================================  ===========================================
``u_value0, u_value1``   fakeregfile_64x64     load value, 64 bits                    entry i in bank i mod 2, word i/2
``u_addr0, u_addr1``     fakeregfile_64x64     paddr[43:3] and byte mask (49 bits)    as the value banks
``u_ssbf0, u_ssbf1``     fakeregfile_128x64    1,024 SSBF stamps, 4 per word          hash h: bank h[0], word h[7:1], slot h[9:8]
``u_invf0, u_invf1``     fakeregfile_64x64     256 invalidation stamps, 4 per word,   hash g: word g[5:0], slot g[7:6]
                                               one equal copy per check lane
=======================  ====================  =====================================  ===========================================

The hashes are defined in the interface document. A stamp write sets one
16-bit slot through the write mask, so a filter never needs a read-modify-write.

A macro is read only in a cycle whose read data the design uses in the next
cycle, when the data arrives, so that the read port of an idle macro is not
clocked and its read data holds. The reads are:

- an address bank in C1 for a flagged load that is picked, whose address is
  hashed in C2, in C2 for a load held at its deadline without an address
  port, whose address joins the hold in C3, and for the fill of a held load's
  address, which enters its re-execution slot in the next cycle,
- an SSBF bank and an invalidation-filter copy in C2 for a load that is
  checked, whose stamps are compared in C3,
- a value bank in R1 for the cache response of a load that is still live,
  whose value is compared in R2.

The kit's Liberty for these macros has a typical view only. Every timing or
power figure that rests on them (read time, setup and hold, the 2 mW per macro,
static IR drop) is therefore an estimate, and the documents and run records
mark it as one. Sign-off times them with a 10% derate in place of corners. The
kit's Verilog models have ports that differ from the Liberty, so the testbench
uses our own models of both macros, with the Liberty's pin names.

==========================  ============  =============  ====================================
macro                       outline (um)  area (um2)     timing, typical view (estimate)
==========================  ============  =============  ====================================
fakeregfile_64x64           8.36 x 28.0   234.1          clock to read data 218 ps,
                                                         setup and hold 50 ps
fakeregfile_128x64          8.36 x 33.6   280.9          as above
==========================  ============  =============  ====================================

The Liberty does not say what a read and a write of the same word on one edge
return, and our models return the old word. The design relies on neither
order. The write buffers also bypass a word that leaves the buffer in the cycle
of the read, and a stamp written in the cycle of a filter read still counts as
queued for that read.

Stamps and filters
------------------

The store-sequence filter (SSBF) follows "A Novel Design of Load Store Queue
with Enhanced Store Vulnerability Window" (Ma, Xie, Mao), sections 2.1 and 2.2:
a table indexed by address, written when a store commits alongside its cache
write so that it adds no stage, and read before a flagged load commits. We
index it by a fold of all address bits instead of the low bits, so that
addresses that share their low bits do not always share a slot. We do not add
the address tags and data of section 2.2, because a held load reads the data
cache again. The invalidation filter is our own addition for coherence events,
and it is stamped in the same way.

In section 2.1 each store writes its own SSN into the filter, and each load
records the SSN of the last committed store when it issues. A store that
commits later then reads as newer. Our load stamp is the SSN of the youngest
store older than the load, fixed at allocation. Every store that a load must be
checked against is older than the load, so its own SSN is at most the load's
stamp and would never read as newer. We stamp the filters with the time of the
event instead:

- ``ssn_now`` is the newest of every ``alloc_ssn`` allocated and every
  store-commit SSN taken so far, by the wrap-aware compare. A squash never
  moves it back. Following the stores matters for a long run of stores with no
  load: with loads alone, 2^15 stores would leave ``ssn_now`` half the stamp
  space behind the next load, which then reads as not newer and never moves
  it, and the stores would stamp the filter with values older than the load.
  With the stores, ``ssn_now`` lies behind a new load's stamp by no more than
  the stores in flight.
- A store commit writes ``ssn_now + 1`` into the SSBF slot of its doubleword,
  and an invalidation or eviction writes ``ssn_now + 1`` into the
  invalidation-filter slot of its line.
- A load allocated at least one cycle before a store commit, or two cycles
  before an invalidation, has a stamp that is not newer than ``ssn_now``, so
  the event reads as newer and the load is held if it is flagged. A load allocated after the event executes after it, and at worst is
  re-executed without need. A load that read the cache before an event is never
  missed. Every error of this scheme is toward an extra re-execution.
- A store older than a load but not yet committed leaves no stamp. A check
  therefore needs ``ssn_committed`` to be not older than the load's stamp,
  otherwise the load is held, and its re-execution waits for that. The ROB
  normally asks to commit only after this point, so the wait costs nothing.
- A stamp that is still in a capture register or a write queue is seen by the
  checks. Each check lane compares its bank, word and slot with those of both
  filters, and a match counts as newer.
- The clear's own write is compared in the same way, by bank and word for all
  four slots, because a 1R1W macro that reads and writes one word in one cycle
  can return a mixture of old and new bits. A mixture of 0x1FFF and 0x2001 can
  read as 0x0001, which is older than a load stamp of 0x1FFE.

A stale stamp that reads wrongly always reads as newer, so the filters are
correct without a clear. A background clear keeps such re-executions rare:

- It starts after every core reset, on a write of CTRL.CLEAR, and whenever
  ``ssn_now`` moves into another block of 2^13 SSNs (bits 15:13 of
  ``ssn_now`` change).
- It rewrites every word of both filters with four copies of the stamp that an
  event in that cycle would write, so it never makes a stamp older.
- The SSBF clear takes at least one write slot in eight in each bank, so it
  ends within 1,024 cycles. Invalidations always win the invalidation filter's
  port, because they have no ready, and its clear uses the idle cycles.
- A stamp is thus rewritten at least every 2^13 SSNs plus one clear, well
  inside the 2^15 window of the compare. A long run of invalidations can delay
  the invalidation filter's clear, which only adds re-executions.

The clear after a core reset writes zero, and allocation is held off until it
ends. An invalidation taken during that clear can lose its stamp. This is
harmless, because every load is allocated after the clear and so executes after
the invalidation.

Pipelines
---------

Stage X0 is the cycle in which a transfer is on the pins, and its input
register is loaded at the end of X0. Stage Xn is n cycles later. Every port is
registered at the pins except the arbiter path below and the squash port,
whose valid and index also set the tail, the allocated count and the valid
bit of the re-execution request register at the end of the squash cycle. A
registered ready counts
the transfers already on the pins and in the first stage, so it never admits
one more than there is room for.

Allocation
~~~~~~~~~~

- A0: ``alloc_valid`` and ``alloc_ssn`` are registered, and the tail moves
  past the group.
- A1: the stamps and states of the new entries are written, and ``ssn_now``
  takes the group's youngest stamp. A store commit taken in a
  cycle moves ``ssn_now`` at the end of that cycle, so the stamp of its first
  filter write, two cycles later, already includes its SSN.
- ``alloc_ready`` and ``alloc_index`` leave registers. ``alloc_ready`` is high
  when four entries are free after the groups in A0 and A1, and ``alloc_index``
  is the tail after the group in A0.

Write-back
~~~~~~~~~~

- W0: each of the three links is registered.
- W1: the entry's state, flag and SSBF bank bit are set. The bank bit is h[0]
  of the SSBF hash, kept so that checks can be paired before the address is
  read. The write is steered to the value and address banks of index mod 2.
- Each bank writes one value word and one address word a cycle. The buffer
  head goes first, then the oldest incoming link, and the rest wait in the
  bank's 8-entry write buffer.
- Reads of the value and address banks compare their index with the buffer
  entries and take the buffer's data on a match.
- ``wbN_ready`` is registered, and all three fall together when a bank's buffer
  could not take the transfers in W0 and three more.

Pointers and squash
~~~~~~~~~~~~~~~~~~~

The tail allocates. The check pointer follows the ROB's commit requests. The
release pointer frees up to three entries a cycle, in order, once each has its
final outcome: a retire verdict, or a re-execution with ``rob_reexec_ok``. A
held entry keeps its value and address until then.

A squash moves the tail and the allocated count back at the end of its own
cycle and drops the group allocated with it. The check and release pointers
each carry a lap bit, so that equal indices tell all 128 loads requested from
none, and in the next cycle the check pointer moves back if it lies beyond the
squash index. A re-execution request that the squash removes is neither sent
nor made urgent after the squash cycle, and the queued re-executions of the
removed loads are dropped.

Commit and check
~~~~~~~~~~~~~~~~

- C0: ``rob_commit_valid`` is registered. In the same cycle the three entries
  at the check pointer are read from the flop array (flag, SSBF bank bit,
  stamp), and each stamp is compared with ``ssn_committed``. The pointer is a
  register, so this read does not wait for the pins.
- C1: unflagged loads pass. Flagged loads are picked in order, at most two, and
  each takes the read port of its address bank and of its SSBF bank. A load
  that finds a port taken is carried to the next C1, where it goes first. A
  carried load that again finds its port taken is held. A load whose stamp is
  newer than ``ssn_committed``, and every flagged load with FILTER_BYPASS set,
  is held without a filter read.
- C2: the address words arrive. Both hashes are formed, the filter read
  addresses are driven, and the slots are compared with the queued filter
  writes.
- C3: the filter words arrive. The 16-bit slots are selected and compared with
  the load's stamp on both filters, in the read cycle. The verdict is retire,
  held when a re-execution slot is free, or flush when none is.
- C4: ``rob_verdict_*`` leaves its register, and held loads enter the
  re-execution queue with index, paddr[43:3], mask and stamp.

A load requested in cycle t gets its verdict in cycle t + 4, or t + 5 when it
was carried. Verdicts stay in program order, so the younger loads of the
request wait with it. The interface's limit is t + 5.

A held load whose address was not read in C1 gets it later by a fill read
through a free address port, before its cache request.

``rob_commit_ready`` is registered. It is high when the free re-execution
slots cover every flagged load in C1 to C3 (carried ones included), those on
the pins and three more, and when the carried loads and the request on the
pins fit the three places of the pick. The flush verdict for a full queue
therefore stays rare.

Re-execution
~~~~~~~~~~~~

The queue holds up to 16 held loads and sends their cache reads in order of
arrival. The head is sendable once its address is known and ``ssn_committed``
is not older than its stamp. A request carries paddr[43:4] and the 4-bit tag.

- R0: the response (``dc_resp_*``) is registered.
- R1: the tag selects the slot and its entry index, and the value bank of that
  index is read, with the write-buffer bypass.
- R2: the doubleword is selected by paddr[3], the masked bytes are compared,
  and the result is registered.
- R3: ``rob_reexec_*`` is driven, and on a mismatch ``rob_flush_*`` too.

The flush is on the pins in cycle r + 3 for a response in cycle r. The limit
is r + 4.

Re-execution tag
~~~~~~~~~~~~~~~~

The tag is the 4-bit slot number. A generation bit beside the slot, as first
planned, would keep a late response to a dropped load from matching a new load
in the same slot. With 16 slots that needs five bits, and ``dc_rx_tag`` has
four. We leave the generation bit out and close the hazard in two other ways:

- A slot whose load is removed by a squash stays busy until its response has
  returned, and that response is discarded. A tag is thus never reused while a
  response for it is outstanding.
- A core reset frees every slot. The cache is reset with the core, so no
  response from before the reset arrives after it, and responses that arrive
  during the reset are dropped.

No generation bit is needed. The integration notes state the cache reset as a
condition on the chip.

Cache port arbiter
~~~~~~~~~~~~~~~~~~

Load pipe 2 owns the cache read port unless the head request has waited
CTRL.URGENT_WAIT cycles (16 after reset, 1 to 31, added in release 1.1) since
it became sendable. The wait count has five bits and compares with the field,
so the urgent flag still leaves a register. ``lp2_req_grant`` and the request's address
and tag leave registers. ``dc_rx_valid`` alone is combinational. It is high
when the head is sendable and either urgent or ``lp2_req_valid`` is low. Its
path from the pin ``lp2_req_valid`` has 141 ps (see the budgets), so the pins
``lp2_req_valid``, ``lp2_req_grant`` and ``dc_rx_valid`` sit next to each other
and the gate between them is placed at the pins.

Clocks, resets and modes
------------------------

===========  ==================================================================
clock        use
===========  ==================================================================
``clk``      core clock, 850 MHz (1,176 ps), every unit except the slave
``hclk``     fabric clock, 500 MHz, asynchronous to ``clk``, AHB-Lite slave
===========  ==================================================================

=========  ========================================================================
mode       clocks
=========  ========================================================================
``func``   both clocks at speed, ``scan_en`` low
``shift``  both clocks at 100 MHz, ``scan_en`` high, every clock gate forced open
=========  ========================================================================

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer (``lq_reset_sync``) in the ``clk`` domain. ``hresetn`` is released
synchronously to ``hclk``, as AHB-Lite asks, and the slave uses it directly, so
that an address phase at the first ``hclk`` edge after the release is taken. A
synchronizer there would hold the slave in reset for two more edges, while the
interconnect's default slave already lets the master's first address phase
end, and that access would be lost with OKAY. Where a reset acts in the other
domain, both its assertion and its release pass through a two-flop
synchronizer of that domain with no asynchronous clear (``lq_sync``). An
asynchronous assertion there would reach some flops of a running domain at one
edge and others at the next, and could, for example, clear a register
request's address and data while its write strobe survives. Apart from the
synchronizers' own flops, every flop is reset synchronously, because the
kit's scan flops have no reset pin. Full scan covers both domains, and every
clock gate is an ``lq_clock_gate`` whose test enable is ``scan_en``.

What each reset does alone is stated in the interface document, section
Resets. In short:

- A core reset empties the queue, the re-execution queue and the write
  buffers, drops pending verdicts, results, requests and responses, and starts
  the clear. Every ready stays low until that clear ends. A core-register
  access during the reset ends with ERROR, and ``ID`` still answers.
- A fabric reset resets the slave, and its synchronized copy clears the core
  side of the crossing. ``ahb_hreadyout`` is high in reset, as AHB-Lite asks.

The register crossing is a request and acknowledge handshake. Address and data
are held stable while a toggle bit crosses through ``lq_sync``, and the toggle
bit keeps an answer from before a reset from completing a later access. The
toggles pass three flops and the reset synchronizers two, so the side that
receives a toggle has always seen a reset from the same moment first, and the
held request registers have no reset, so a reset never leaves them half
cleared while the core side captures them. Paths
of the held data are bounded at 1,176 ps (one core period) without a hold
check, because the data does not change until the toggle has been seen on the
other side. ``rst_n`` is bounded in the same way up to its synchronizers.
``hresetn`` is timed as an AHB-Lite input into the slave and bounded in the
same way up to its synchronizer in the ``clk`` domain.

Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with the long edge south. Its core holds the
synthesized standard cells and the macros at 52% (cell area without padding):

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.52
   H      = sqrt(A_core / 2),   W = 2 H

   A_macros = 6 x 234.1 + 2 x 280.9 = 1,966 um2   (LEF outlines)

The first estimate is 170 x 85 um (14,450 um2). At 52% that holds 7,514 um2,
which leaves 5,548 um2 for the standard cells, or 0.116 um2 per cell at
the 48,000 cells first planned. The first synthesis gave 5,634 um2 of cells, so the core
needs 14,616 um2. We use 316 rows of 3,180 sites, a core of 171.72 x 85.32 um
(51.9%) and a die of 172.8 x 86.4 um, exactly 2:1 (run record "First
synthesis and placement"). The outline is fixed at RTL freeze.

Padding adds 2 x 0.054 x 0.27 = 0.029 um2 to every flop and every cell with
five or more signal pins. With scan and padding the placement density is
nearer 60%, which the first placement must show routable.

Macro row
~~~~~~~~~

The eight macros sit in one row along the north edge, as four mirrored pairs.
In each pair the west macro is MY and the east one R0, so that both pin edges
face a shared channel of about 10 um. West to east the pairs are SSBF,
invalidation filter, address and value. Each pair then lies above its
interface: store commit and invalidations feed the filter pairs, the load pipes
feed the address and value pairs, and the value pair sits above the cache pins.

A pair is 2 x 8.36 + 10 = 26.7 um wide. With 3 um between pairs the row takes
4 x 26.7 + 3 x 3 = 116 um of the about 170 um width, and 33.6 um of the depth.
Each macro has a halo of 1.08 um (four rows) in which no cell is placed. The
rows beside a macro are cut at the halo and get tap cells at their ends, so
that no cell lies farther from a tap than the kit allows.

The south band holds the port registers. The entry array sits in the middle
below the filter pairs, and the register block at the west edge.

Pins
~~~~

Every wide interface is on the south edge in the order of the interface
document, west to east: ROB, allocation, store commit, invalidations, load
pipes 0 to 2, cache request, cache return. These are 849 pins on M5, placed
every fourth track (0.192 um), so they take 163 um of the edge. ``clk``,
``hclk``, the resets, AHB-Lite and scan (119 pins) are on the west edge, on M4
every eighth track.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

One script applies the rules to the installed kit at build time. It only
tightens the kit, and the flow reads its output at the stage named below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - rule
     - how the flow applies it
     - stage
   * - one site of padding each side of every flop and every cell with five or
       more signal pins
     - padding on the masters that a query of the libraries finds
     - set after the floorplan, used from global placement on and kept in
       every later legalization
   * - every fourth M6 and M7 track carries no block net
     - routing blockage on the tracks whose index is a multiple of four,
       counted from the kit's first track (0.016 um from the origin)
     - floorplan, before the power grid
   * - clock trunks, from the root to the last level above the leaf nets, on
       M6 and M7 only
     - M6 and M7 as the only layers of the trunk nets
     - clock tree and routing

The routed database must show zero violations of these rules. A check of our
own reads it and fails on a missing padding site, a block shape on a reserved
track or a trunk wire off M6 and M7.

Layers
~~~~~~

=========  ===================================================================
layer      use
=========  ===================================================================
M1, M2     rails on the cell rows, signals
M3, M4     signals, west pins on M4
M5         signals, south pins, power straps
M6, M7     signals and clock trunks on three tracks in four, the fourth left
           for the chip
M8         power straps
M9         power straps, which are the block's supply pins
=========  ===================================================================

Clock tree
----------

The root of ``clk`` is near the west edge, where the pin enters. The trunk
runs on M6 and M7 to the middle of the core, and the leaf levels fan out from
there on the lower layers. ``hclk`` has a small tree of its own for the slave
at the west edge.

The macros' clock pins are tapped from the register tree ahead of the
registers. A lead takes time from the paths into a macro (read address, write
address, data, mask and enables) and gives it to the paths out of it, and it
covers part of the macros' 50 ps hold without buffer chains. The macros' paths
are not alike, so each macro gets a lead of its own. Once the tree is built,
the clock-tree stage times each macro's worst path in and out at SS and moves
its lead by half their difference, so that both keep the same margin. The lead
stays within 0 to 80 ps, and never falls so far that the paths into the macro
keep less than 25 ps of hold at FF before hold repair. Each candidate tree
buffer is timed in place, and the one nearest the wanted lead is kept.

==============  ===========================================  ==========================  =============
macros          paths out                                    paths in                    lead SS / FF
==============  ===========================================  ==========================  =============
filters         stamp select and 16-bit compare in the       stamp writes and read       71 to 76 /
                check cycle, through to the held word        addresses                   40 to 45 ps
address         compare of the queued lane in the check      read enable and write-back  65 / 36 ps
value           compare and flush of the returned data       write-back registers        7 to 11 /
                                                                                         5 to 8 ps
==============  ===========================================  ==========================  =============

The leads are those of route-R, from the sign-off run's parasitics (run record
"Sign-off of the routed block (route-R)"). The filters sit near the 80 ps
bound, because their reads carry the check's compare and the paths into them
have more than 200 ps to spare. The value macros' reads have about 400 ps to
spare, so their lead goes nearly to zero and is then held by the hold of the
write-back paths into them. The lead shrinks at the fast corner, so hold into
the macros is checked there first.

The targets are 80 ps skew and 350 ps insertion delay at the slow corner. Port
registers are kept close to the mean clock arrival, from which the port
budgets count.

Power grid
----------

==========  ============  ==========  ========================================
layer       width (um)    pitch (um)  role
==========  ============  ==========  ========================================
M1, M2      0.018         0.54        cell rails
M5          0.12          5.12        straps; at a 1.28 um pitch over the macros' M4 supply pins
M8          0.128         5.12        straps
M9          1.6           10.24       straps, which are the block's supply pins
==========  ============  ==========  ========================================

The pitches are for each net. Every M5 and M8 strap is centred between two
reserved M7 or M6 tracks, and the strap pitches are multiples of the 0.256 um
period of the reserved tracks, so the via stacks from M5 to M8 keep at least
0.048 um from every reserved track. The power-grid stage fails if a supply
shape touches one. The M8 to M9 vias use a cut pitch of 0.114 um, and the
stacks from M5 to M8 a cut pitch of 0.08 um, because the default via arrays
place V6 cuts closer than the 45 nm that the rules allow.

The static drop is held to 3% of the supply on each rail, counting 2 mW per
macro. Sign-off judges it at the typical corner (0.70 V), which gives 21 mV.
In a hierarchy this limit would be shared between the levels, because their
drops add. This block is closed flat and fed at its M9 pins, so it takes the
whole 3% from those pins.

We estimate the drop by hand with sheet resistances from the platform's RC
per micron (M1 1.27, M2 0.83, M5 0.46 and M8 0.34 ohm per square), 2 mW per
macro and about 20 mW of logic.

==================================  ==========  =============================================
path                                drop (mV)   largest part
==================================  ==========  =============================================
logic region                        2.8         M8 between M9 straps (1.7), stacks M5 to M8 (0.6)
beside a macro                      about 10    M8 carrying the macro's 2.86 mA per rail up to
                                                10 um to an M9 strap (about 7)
==================================  ==========  =============================================

The first routed pass used an M9 pitch of 20.48 um. The sign-off run on it
measured 9.8% on VSS at the east value macro, because the last VSS strap of
that pitch would have lain beyond the die and the macro was fed over 20 um of
M8. Halving the pitch to 10.24 um put a strap of each net over every macro
pair, and the next sign-off run measured 2.15% on VDD and 1.96% on VSS at
60.9 mW (run record "First whole sign-off run"). These figures rest on the
macros' typical view and are estimates.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, and
hold at SS and FF with 8 ps.

===================================  ===================================================  ===========
item                                 arithmetic                                           ps
===================================  ===================================================  ===========
period                               1 / 850 MHz                                          1,176
after uncertainty and clock derate   1,176 - 35 - about 30                                about 1,110
for clock-to-output, logic, setup    1,110 / 1.05 (data derate)                           about 1,050
macro read                           218 x 1.10 (typical-only derate)                     240 (est.)
===================================  ===================================================  ===========

The clock derate is 5% late on launch and 5% early on capture over the part of
the tree that the two do not share. A path that ends at a macro input loses the
macro's lead, and one that starts at a macro output gains it.

=====  ==================================================================  =============
cycle  path                                                                estimate (ps)
=====  ==================================================================  =============
C0     check pointer, read of three entries from the flop array            360
C1     pick by bank, address-bank read address                             first synthesis
C2     address macro read, hash, filter read address                       400
C3     filter macro read, slot select, wrap-aware 16-bit compare, verdict  570
=====  ==================================================================  =============

C0 also compares the three stamps with ``ssn_committed`` after the read. C1
has no hand estimate. The first synthesis gives its delay, and sign-off timing
gives every slack. The C3 estimate was recounted at about 600 ps in the design
review, which still leaves about 450 ps of the 1,050.

Port-register budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - ports
     - arithmetic
     - ps
   * - inputs with 470 ps outside (load pipes, store commit, allocation,
       invalidation, ``lp2_req_valid``)
     - 1,176 - 470 - 35
     - 671
   * - ROB inputs (590 ps)
     - 1,176 - 590 - 35
     - 551
   * - cache return inputs (530 ps)
     - 1,176 - 530 - 35
     - 611
   * - outputs with 530 ps outside (cache request, readies, ``alloc_index``)
     - 1,176 - 530 - 35
     - 611
   * - ROB outputs (590 ps)
     - 1,176 - 590 - 35
     - 551
   * - AHB-Lite, in and out (1,000 of 2,000 ps)
     - 2,000 - 1,000 - 35
     - 965
   * - arbiter, ``lp2_req_valid`` to ``dc_rx_valid``
     - 1,176 - 470 - 530 - 35
     - 141

The arbiter path has 141 ps before derates, about 134 ps after them. The design
review estimated it at about 98 ps in SLVT cells.

SLVT is held to 28% of the cells, and LVT is unrestricted. SLVT goes first to
the arbiter path and the entry read in C0, then to C3.

Throughput
----------

The workload run of the testbench prints these figures. Near-order traffic
means write-backs in allocation order with each load displaced by at most four
places. A sequential stream means addresses that advance by 8 bytes.

=====================  =================================================================  ===========
FIGURE                 meaning                                                            limit
=====================  =================================================================  ===========
``writeback_rate``     write-backs taken per cycle, three offered each cycle,             at least 2.0
                       near-order traffic
``commit_rate``        loads released per cycle, three commits offered each cycle,        at least 2.0
                       a quarter of the loads flagged, random addresses
``check_rate``         filter checks per cycle, every load flagged, sequential stream     at least 2.0
``reexec_rate``        re-executions per cycle, every flagged load hit, load pipe 2       at least 1.0
                       idle
``writeback_peak``     most write-backs taken in one cycle                                at least 3
``commit_peak``        most commits taken in one cycle                                    at least 3
``verdict_latency``    longest cycles from commit request to verdict                      at most 5
``flush_latency``      longest cycles from cache response to flush                        at most 4
=====================  =================================================================  ===========

Two single-port banks cannot sustain 2.0 when indices or addresses are random,
because a cycle with both requests in one bank serves one of them. The run
also prints ``writeback_rate_random`` (write-backs in random order) and
``check_rate_random`` (every load flagged, random addresses), and the documents
report them without a limit.

1.0 GHz speed grade
-------------------

Release 1.2 is a speed grade of release 1.1. It implements the RTL of 1.1
again, without change, with ``clk`` at 1.0 GHz (1,000 ps) in place of
1,176 ps. ``hclk`` stays at 500 MHz. The outline, pins, pin order, rules,
derates and uncertainty (35 ps for setup, 8 ps for hold) are those of 1.0, so
the grade drops in where 1.0 or 1.1 sits. It builds from its own copy of the
source (``build/grade/src``), to which make applies the ECO's patches and
then those of ``grade/``. The ECO's copy is left alone, and releases 1.0 and
1.1 stay as they are.

Port budgets
~~~~~~~~~~~~

Each interface of the core clock keeps the share of the cycle that it had at
850 MHz. The AHB-Lite ports and the scan chain on ``hclk`` keep their
budgets, because their clock does not change.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - interface
     - share
     - 850 MHz (ps)
     - 1.0 GHz (ps)
   * - load pipes, allocation, store commit and invalidation in (with
       ``lp2_req_valid``)
     - 40%
     - 470
     - 400
   * - cache return in
     - 45%
     - 530
     - 450
   * - cache request, readies, ``alloc_index`` and the other core outputs
     - 45%
     - 530
     - 450
   * - ROB commit and squash in
     - 50%
     - 590
     - 500
   * - verdict, re-execution and flush out
     - 50%
     - 590
     - 500
   * - scan chains 0 to 14 on ``clk``, in and out
     - 40%, 45%
     - 470, 530
     - 400, 450
   * - AHB-Lite in and out, on ``hclk``
     - 50% of 2,000
     - 1,000
     - 1,000
   * - scan chain 15 on ``hclk``, in and out
     - unchanged
     - 470, 530
     - 470, 530

The arbiter's path from ``lp2_req_valid`` to ``dc_rx_valid`` then has
1,000 - 400 - 450 - 35 = 115 ps before derates, against 141 ps at 850 MHz.

Paths without a common clock have a bound in place of a period:

- ``rst_n`` up to its synchronizers, 1,000 ps (one core period).
- The register handshake, from ``clk`` to ``hclk`` and from ``hclk`` to
  ``clk``, 1,000 ps.
- ``hresetn`` into the core clock's reset synchronizer, 2,000 ps (one fabric
  period).

``hresetn`` is an AHB-Lite input, so it arrives 1,000 ps after its ``hclk``
edge, and in the core clock it enters only the first stage of
``u_regs.u_fabric_reset_sync``. Counted from that edge, a bound of one core
period leaves no time for the path. The 23.3 ps path of 1.1 would miss it by
about 137 ps, and no layout can do better. The first stage has a whole
fabric period to settle, because ``hresetn`` only changes after an ``hclk``
edge, so we bound it at one fabric period. The register handshake keeps one
core period.

Limits
~~~~~~

The grade is signed off against these limits:

- Setup at SS and hold at SS and FF, as above, with the clocks and budgets of
  this section.
- Clock skew at most 80 ps and insertion delay at most 350 ps, at every
  corner.
- SLVT at most 28% of the cells.
- Latency and throughput as in the Throughput table, counted in cycles. At
  this clock a verdict therefore comes at most 5 ns after the commit request,
  and a flush at most 4 ns after the cache response.
- Static IR drop of 3% per rail, counting 2 mW per macro.
- Zero violations of the manufacturability rules.
- The outline, pins and pin order of 1.0 (a die of 172.8 x 86.4 um). The
  grade's sign-off compares them with the final layout of 1.0.

Timing estimate
~~~~~~~~~~~~~~~

We estimated each timing class at 1.0 ns before the grade's first layout
run. The base is the worst setup path of each class in func mode at SS from
the release run of 1.1 on commit 7160658 (run record "ECO of release 1.1").
The estimate moves each slack by what the shorter period and the new budgets
take or give:

- A class between registers loses the 176 ps of the period. These are the
  core registers, the core clock-gate enables, every macro read and write,
  and the register handshake in both directions, whose bound falls from
  1,176 to 1,000 ps.
- An input class loses 176 ps and gains the reduction of its input budget
  (70 ps for the load pipes and the core scan inputs, 90 ps for ROB commit,
  80 ps for the cache return). An output class gains the reduction of its
  output budget in the same way (80 ps for the cache request and the core
  scan outputs, 90 ps for verdict and flush).
- The arbiter's path from input to output loses 176 ps and gains 70 + 80 ps.
- ``rst_n`` loses 176 ps. ``hresetn`` into the core clock gains 824 ps,
  because its bound grows from 1,176 to 2,000 ps.
- The classes of the fabric clock do not change.

=====================================================  =========  ======  =========
class                                                  1.1 at     change  1.0 GHz
                                                       850 MHz            estimate
=====================================================  =========  ======  =========
core registers (clk)                                   +29.4      -176    -146.6
fabric registers (hclk)                                +1424.7    0       +1424.7
core clock-gate enables (clk)                          +127.1     -176    -48.9
``u_addr0`` read                                       +188.5     -176    +12.5
``u_addr1`` read                                       +201.6     -176    +25.6
``u_invf0`` read                                       +183.7     -176    +7.7
``u_invf1`` read                                       +194.0     -176    +18.0
``u_ssbf0`` read                                       +199.3     -176    +23.3
``u_ssbf1`` read                                       +213.3     -176    +37.3
``u_value0`` read                                      +408.8     -176    +232.8
``u_value1`` read                                      +404.2     -176    +228.2
``u_addr0`` write                                      +180.6     -176    +4.6
``u_addr1`` write                                      +187.9     -176    +11.9
``u_invf0`` write                                      +253.6     -176    +77.6
``u_invf1`` write                                      +202.0     -176    +26.0
``u_ssbf0`` write                                      +250.2     -176    +74.2
``u_ssbf1`` write                                      +255.7     -176    +79.7
``u_value0`` write                                     +164.7     -176    -11.3
``u_value1`` write                                     +196.8     -176    +20.8
load pipes, allocation, store commit, invalidation in  +101.7     -106    -4.3
ROB commit and squash in                               +125.9     -86     +39.9
cache return in                                        +360.3     -96     +264.3
cache request and readies out                          +192.5     -96     +96.5
verdict, re-execution and flush out                    +179.7     -86     +93.7
AHB-Lite in                                            +573.7     0       +573.7
AHB-Lite out                                           +744.0     0       +744.0
scan in (worst on a core chain)                        +322.8     -106    +216.8
scan out (worst on a core chain)                       +227.9     -96     +131.9
input to output (arbiter)                              +51.2      -26     +25.2
``rst_n``                                              +1030.6    -176    +854.6
``hresetn`` into hclk                                  +639.1     0       +639.1
``hresetn`` into clk                                   +38.8      +824    +862.8
clk to hclk                                            +997.5     -176    +821.5
hclk to clk                                            +926.7     -176    +750.7
=====================================================  =========  ======  =========

Slacks are in ps. The scan rows of 1.1 have their worst path on a core
chain. Chain 15 on ``hclk`` keeps its budget and does not change.

By this estimate four classes fail:

- The core registers, by about 147 ps. The worst path is the wrap-aware
  16-bit stamp compare from ``u_check.read_q`` into ``u_commit.ready_q``,
  1,070 ps of delay.
- The core clock-gate enables, by about 49 ps (``u_reexec.head_q`` into the
  request gate).
- The write into ``u_value0``, by about 11 ps.
- The load pipe and store commit inputs, by about 4 ps (``stc1_valid`` into
  ``u_alloc.ssn_now_q``).

These classes keep less than 30 ps and are tight:

- the writes into ``u_addr0`` (+4.6), ``u_addr1`` (+11.9), ``u_value1``
  (+20.8) and ``u_invf1`` (+26.0),
- the reads of ``u_invf0`` (+7.7), ``u_addr0`` (+12.5), ``u_invf1`` (+18.0),
  ``u_ssbf0`` (+23.3) and ``u_addr1`` (+25.6),
- the arbiter's path from input to output (+25.2).

Note that a macro's clock lead moves slack between its reads and its writes
one for one, so a read and a write of one macro cannot be counted apart.
``u_addr0`` has about 17 ps (read +12.5, write +4.6) to share between both.
The clock-tree stage therefore sets each macro's lead from its read and
write slack together (Clock tree above), within 0 to 80 ps. The filters'
leads of 1.1 lie 4 to 9 ps below 80 ps, so their reads can gain little more
from the lead. ``u_value0`` has a lead of only 10.8 ps, and a lead of zero
would still leave its write at about -0.5 ps.

Thresholds
~~~~~~~~~~

The estimate assumes the path delays of 1.1. The grade gains the difference
from thresholds and simpler compares:

- Synthesis maps the flops to LVT, for a shorter clock-to-output and setup
  than the mostly RVT flops of 1.0 and 1.1. Repair in layout may take them
  back to RVT where their paths have time to spare.
- The clock tree is built of SLVT buffers, for a shorter insertion delay.
  The layout tool's own timer counts the late and early arrival of the
  register that the port budgets count from apart on the arbiter's path
  from input to output, and a shorter tree narrows that gap. The sign-off
  counts that arrival as common to both ends.
- Synthesis may use every threshold and puts no price on leakage, so each
  cell takes the threshold that its path needs.
- Synthesis does not use the FAx1 full adder, so the stamp compares are built
  from simple gates. The critical path of 1.1 runs through a chain of three
  FAx1 carries of 51 to 60 ps each and two more FAx1 cells, about 260 ps in
  all.
- Repair in layout may swap thresholds.
- SLVT is held to 28% of the cells, and ``make check-vt-mix`` checks it.

Faster flops also shorten the hold paths. The worst hold of 1.1 at FF was
+1.1 ps (AHB-Lite in), and +7.2 ps between core registers, so hold repair at
SS and FF stays in the routing stage and in the ECO stage that follows it.
Leakage rises. There is no power limit, and every power figure is an
estimate.

The grade's first layout run will check this estimate. Its figures, and
those of later runs, stand in the run records and not here.

Compact derivative
------------------

Release 1.3 is an area-recovery derivative of release 1.1. It implements the
RTL of 1.1 again, without change, at 1.1's 850 MHz, on a smaller outline of
160.92 x 80.46 um, 13% less die area than 1.0's 172.8 x 86.4 um. Function,
interface, clocks, budgets, rules, constraints and the order of the pins along
each edge are those of 1.1. The load-store unit's floorplan moves the pins
with the new edge, so only the pin coordinates change. The derivative builds
from its own copy of the source (``build/compact/src``), to which make
applies the ECO's patches and then those of ``compact/``, and it has its own
settings, build folder and integration notes. Releases 1.0, 1.1 and 1.2 stay
as they are.

Outline
~~~~~~~

The limits fix the die area at 12,940 to 12,960 um². The one 2:1 point of the
row and site grid in that window has 294 rows of 2,960 sites with 1.0's core
margin of 0.54 um:

.. code-block:: text

   core  2,960 x 0.054 = 159.84 um,  294 x 0.27 = 79.38 um   12,688 um2
   die   159.84 + 1.08 = 160.92 um,  79.38 + 1.08 = 80.46 um  12,948 um2

The first synthesis of the derivative gave the same netlist as the ECO's
synthesis of 1.1 (37,636 cells, 5,763.4 um² of cells and 1,926.3 um² of
macros, 7,689.8 um² in all), which fills 60.6% of the core.

Pins
~~~~

The 849 south pins sit on M5 every fourth track (0.192 um) on 1.0's outline,
which takes 163 um, more than the new core edge of 159.84 um. The kit's M5 has
a pitch of 0.048 um, a width and a spacing of 0.024 um. Every third track
(0.144 um) takes 122.3 um, centred on the edge from 19.4 to 141.5 um. Between
two pins it leaves 0.12 um of space (five times the minimum) and two free M5
tracks, so that a pin is reached from above on its own track and the wires of
its neighbours pass beside it, as on 1.0, where every fourth track left
three. Every second track would leave one free track, and M3 pins between the
M5 pins would bring the pin edge down to a layer that the rows' M1 and M2
wiring crowds. So the derivative keeps M5 and takes every third track. Global
and detailed routing of the first layout show whether the pins are reached
(overflow and routing violations at the south edge).

The order is 1.0's, west to east as in the interface document. The 119 west
pins keep M4 every eighth track and their order, centred on the 80.46 um edge
(45.7 um).

Macro row
~~~~~~~~~

The eight macros stay in one row of four mirrored pairs along the north edge,
in 1.0's order, each pair centred over the mean position of the south pins of
its interface and pushed east to clear its western neighbour. No path calls
for another arrangement. Over the new pin positions the centres move:

==========  ==============  ================  ================  ==============
pair        interface       centre on 1.0     centre wanted     pair placed
==========  ==============  ================  ================  ==============
SSBF        store commit    42.0 um           47.1 um           33.8 to 60.5
invf        invalidations   56.9 um           58.4 um           60.5 to 87.3
address     load pipes      97.0 um           88.4 um           87.3 to 114.1
value       cache return    155.1 um          132.0 um          114.1 to 140.9
==========  ==============  ================  ================  ==============

A pair is 26.8 um wide on the site grid. The invalidation pair is only 39
pins wide, so its centre lies inside the SSBF pair, and the address pair's
lies inside the invalidation pair: both abut their western neighbour, and so
does the value pair, 4.5 um short of its centre, less than the 10.24 um
minimum gap. The row is one block of 107 um from 33.8 to 140.9 um, with free
full-height columns of 33 um in the west, where the register block and the
clocks enter, and 19.5 um in the east. On 1.0 the value pair stood apart, 36
um east of the address pair; here it sits over the cache return pins (115 to
141 um) and 26 um nearer the write-back pins, which shortens the write-back
wires into the value macros and the cache return's path to the compare.

The macros are 28 and 33.6 um tall in a core 79.38 um high, so the band
under the row drops from 52.8 to 46.9 um under the SSBF pair (11% lower) and
to about 51 um under the others. The write-back and cache return buses turn
north into the address and value pairs in less room.

Density
~~~~~~~

The macros and their halos (about 2,520 um² of rows) do not shrink, so the
free row area falls from 12,128.5 um² to about 10,160 um² (16%). Density is
compared as the padded cell area over that free row area, since the
whole-core utilization counts the macros and hides the jump:

===============================  =================  =================
padded cells over free rows      1.0's outline      derivative
===============================  =================  =================
1.0 placed (7,432 um²)           61.3%              73.1%
1.1 routed (7,670 um²)           63.2%              75.5%
===============================  =================  =================

Placement keeps the flow's rule, a target density of the padded cell area
over the free row area plus 0.05, about 0.78. The ceiling that the plan sets
is 80% of padded cells over free rows after placement repair, with at most
2 points more from the clock tree and routing repair, and no global routing
overflow before detailed routing. A run above the ceiling or with overflow
is not routed; its cause is read from the congestion map and the picture
first.

Global routing of 1.0 used 39% of M4, 25% of M6 and 12% of M7. The wires get
about 7% shorter with the outline's edges, and the area 13% smaller, so the
same wiring takes about 7% more of each layer: about 42% of M4, 27% of M6 and
13% of M7.

Power grid
~~~~~~~~~~

The same power (1.1: 60.8 mW, estimated) sits in 13% less area, 15% more per
unit area. The derivative keeps 1.0's straps: M5 and M8 at 5.12 um and M9 at
10.24 um. Both M5 and M8 pitches are multiples of the 0.256 um period of the
reserved tracks, so every strap stays centred between two reserved M6 or M7
tracks and off them, and the power-grid stage fails if a supply shape touches
one. The logic region's drop of the hand estimate above (Power grid) grows
with the current per unit area, from 2.8 to about 3.2 mV. A macro's drop is
set by its 2 mW and the M8 run to the nearest M9 strap, which the 10.24 um
M9 pitch keeps at most 5 um long over every pair. From 1.1's 2.15% on VDD the
estimate is 2.15 x 1.15 = 2.5%, under the 3% limit for each rail, so no
finer pitch is needed.

Timing estimate
~~~~~~~~~~~~~~~

The classes that move, from 1.1's class tables (run record "ECO of release 1.1",
release run at SS, hold at FF):

===================================  ==========  =========  ====================================
class                                1.1 (ps)    estimate   reason
===================================  ==========  =========  ====================================
core registers (commit head read)    +29.4       +15        the check's read of the held words
                                                            into ``u_commit``: 7% shorter wires
                                                            (about +4), a more crowded flop
                                                            array and longer legalization moves
                                                            (about -20)
load pipes, allocation, store        +101.7      +90        write-back turn in a band 11% lower;
commit, invalidation in                                     pins closer together
cache return in                      +360.3      +360       the value pair now sits over the
                                                            cache return pins
``u_value`` writes                   +164.7      +180       value pair 26 um nearer the
                                                            write-back pins
``u_addr`` writes                    +180.6      +175       the pair over the write-back pins'
                                                            centre, as on 1.0
filter reads (SSBF, invf)            +183.7      +180       leads near the 80 ps bound as on 1.1
hold at FF, AHB-Lite in              +1.1        +1         the input path into the held request
                                                            register does not change
===================================  ==========  =========  ====================================

The macro leads follow the rule of the clock-tree stage (Clock tree above):
each macro's read and write slack together set its lead within 0 to 80 ps.

Clock tree and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps 1.1's LVT buffers and settings. The die is 7% shorter in each
direction, so the tree's insertion delay should fall a little from 1.1's
268.6 ps at SS (own check); skew was 26.0 ps. The targets are 80 ps of skew
and at most 350 ps of insertion at every corner. Synthesis is 1.1's (RVT
first, 2.35% SLVT), and SLVT stays under 28% of the cells (1.1: 4.13%
routed). Hold repair works at SS and FF with 1.1's 5 ps margin in the routing
stage and in the ECO stage that follows it. 1.1's worst hold at FF was +1.1 ps
on ``ahb_hwdata[1]``, on the AHB-Lite write data into the held request
register whose gated clock the ECO's five flops load; the derivative lays
that register out anew and must end at zero or above at FF.

The derivative's first layout run will check this plan. Its figures, and
those of later runs, stand in the run records and not here.

Spare base
----------

The spare base is the delivered configuration. It implements the RTL of
release 1.1 with CTRL.URGENT_STALL at 850 MHz on 1.0's outline, pins, macro
row and power grid, and spreads groups of spare cells over the rows, so that
a later logic fix can be made by changing metal and via layers alone. Its LEF
footprint is 1.1's, and chip integration can swap it in. Interface, clocks,
budgets, rules and constraints are those of 1.1, and the limits are 1.1's.
Release 1.4 laid it out with the RTL of 1.1, and release 1.6 is its current
layout. The base builds from its own copy of the source (``build/spare/src``,
the patches of ``eco/``, then those of ``eco/metal/`` and ``spare/``) with
its own settings (``flow/settings_spare``) and build folder
(``build/spare``).

Outline, pins, macros and power grid are 1.0's. A change to any of them
needs a reason from a layout run.

Spare cells
~~~~~~~~~~~

Every group holds one mix of twelve spare cells and one tie cell:

==================  =====  ==================================================
cell                count  reason
==================  =====  ==================================================
``SDFHx1``          2      a register fix; the scan flop keeps a used spare
                           in its chain, at the drive of most flops
``AOI22xp5``        1      an and-or term of two pairs, the commonest
                           complex gate of the control logic
``OAI22xp5``        1      its dual, so that either polarity is one cell
``INVx2``           2      polarity fixes; x2 drives a fix's detour wire
``BUFx4``           1      a long new connection or a fanout of a fix
``NAND2xp5``        2      two-input terms
``NOR2xp33``        2      two-input terms of the other polarity
``XNOR2xp5``        1      a compare bit, as in the stamp and address compares
``TIELOx1``         1      ties every spare gate input and every spare D low
==================  =====  ==================================================

All are LVT. A metal-only fix cannot change an implant, and a spare on a path
near its limit must not be slower than the RVT cell that it replaces, which
LVT gives at equal drive (a ``NAND2xp5`` at SS with 4.1 fF: 48.7 ps in LVT,
60.2 ps in RVT, from the kit's tables). The drives are the smallest that
drive 20 um of wire, so the groups stay small.

Each group is one row segment of 6.1 um with the rules' padding of one site
on each side of the flops and five-pin gates inside it, and its cells take
1.53 um² of row. The tie net holds 21 gate inputs and 2 D pins; gate outputs
stay open.

The groups are placed after global placement and before the scan chains are
stitched, on legal sites at planned points, and are set FIXED at once. Their
positions go to a report at that step (``reports/spares.txt``). Spare gates
and tie cells are dont_touch, so repair neither removes nor resizes them, and
so are the tie nets. Spare flops are not dont_touch, so that the clock-tree
stage takes them as sinks. A spare is named ``spare.gNN.CELL_K`` (group, cell,
number). The dots make the netlist writer escape the name, as it does for
every flattened name of the synthesis, so the scan scripts find a spare by the
same escaped name and the lookup stays as it is.

The group count follows from a distance bound: every placed cell of the
function must lie within 20 um (Manhattan, from its centre to the group's
box) of a complete group. The points are taken in this order:

- A grid of six rows over the core, every other row shifted by half a column,
  with six and seven points a row. Its points lie 28.6 um apart in a row and
  14.2 um apart in height, so a point covers about 14.3 um around it, and
  a point without a free segment within 10 um (inside a macro) is dropped.
- One point in each channel between the macros of a pair, where repair
  buffers may land after global placement, unless a group already lies
  within 10 um.
- The placed centre of the registers of each unit where fixes are most
  likely, counting only those on the clock of most of them: commit,
  re-execution, arbiter, filter clear, and the register block's core and
  AHB-Lite sides.
- A point at the farthest cell while any lies beyond 17 um, 3 um less than
  the bound for the cells that legalization and repair move later. At
  insertion, only the core's corners and the south edge need these.

A trial insertion on the grade's placement gave 50 groups (650 cells, about
77 um² of cells), about 0.6% of 1.0's free row area (12,130 um²) and 1.4% of
the placed cells. The layout runs of release 1.4 took 49 groups (run record
"The spare base"), and that of release 1.6 50 (run record "Squash mends on
the spare base").

Spare flops take the clock of their area on its root net: a group at the
unit centre takes the clock of most of the unit's registers, so the AHB-Lite
side's group takes hclk, and any other group the clock of most registers
within 10 um. The clock-tree stage then makes them sinks of that clock's
tree. Their scan enables go on the scan enable, their D on the tie net, and
the stitching, which runs right after insertion, puts them into the chains
of their clock by location, as any other flop. Chain lengths, the scan shift
run and the chain report include them.

Scan
~~~~

The base keeps 1.0's sixteen chains, stitched by location after the spares
are in place, and two rules of its own (from its first layout run, run
record "The spare base"). A chain must not end on a synchronizer's first
stage, and the stitching looks for one up to two gates ahead of D, because
a synchronous reset puts an AND gate in front of the request synchronizer's
first stage. The fabric reset's first synchronizer stage stays a plain flop
out of the chains, as the core reset synchronizer's two flops are, because
``hresetn`` reaches it 1,000 ps after the mean fabric clock arrival under a
1,176 ps bound and a plain flop's setup is 11 ps shorter.

Utilization
~~~~~~~~~~~

The floorplan check's utilization counts the spares. 1.0, 1.1 and the grade
end at 60.5 to 60.7% of the core against the check's bound of 62%; the spares
add about 0.5 points, so the repair cells must stay near the grade's count
(8,888 um² of cells and macros). The bound stays.

Margins for metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix adds detour wire and a spare's delay on the path that it
changes, and it cannot resize the cells around it. The typical fix corrects
the function of one gate with a spare of the same kind 20 um away: the old
gate stays, its output net moves to the spare, and its inputs are joined to
the spare's. At SS, from the kit's tables and the layout's wire model
(32.3 ohm and 0.173 fF per um):

=====================================================  =========
change                                                 SS (ps)
=====================================================  =========
spare ``NAND2xp5`` LVT driving the old load (1.5 fF)   +20.3
plus 20 um (55.5 ps), less the old RVT gate (35.2 ps)
driver ahead of it, an ``INVx2`` RVT, 3.5 fF more       +14.1
(33.5 ps against 19.4 ps)
two 20 um wires (0.65 kohm, 3.5 fF each)                +3.0
total                                                   +37.4
=====================================================  =========

So the base keeps 40 ps of setup at SS. The fix lengthens the path that it
changes, so its own hold improves. A spare in LVT is faster than the RVT gate
that it replaces at the same load by up to 3 ps at FF, and the new wires add
capacitance to the nets that they pass. So the base keeps 5 ps of hold at FF.
Both margins are goals of the base's own configuration, on the sign-off's
worst setup at SS and worst hold at FF (1.1: +29.4 and +1.1 ps).

Timing, clock and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base synthesizes with the grade's settings: LVT flops for their shorter
clock-to-output and setup, leakage without a price and no ``FAx1`` on the
stamp compares. The tree takes the grade's SLVT buffers. The layout's repair
aims at 40 ps of setup and 10 ps of hold, the goals plus the flow timer's
usual gap to the sign-off on hold (15 ps of hold from the third layout run
on, run record "The spare base"). From 1.1's and the grade's class tables:

===================================  ==========  =========  ====================================
class                                1.1 (ps)    estimate   reason
===================================  ==========  =========  ====================================
core registers                       +29.4       +150       the grade met 1.0 ns with the same
                                                            netlist settings (+36.1)
hresetn into clk                     +38.8       +48        set by the constraints; the first
                                                            synchronizer flop in LVT has 10 ps
                                                            less setup (23.0 against 33.2 ps)
input to output (arbiter)            +51.2       +50        set by the port budgets
hold at FF                           +1.1        +5         repair at 10 ps
===================================  ==========  =========  ====================================

The hresetn class holds no logic that a fix could change, but the goal is on
the sign-off's worst figure and it must clear the goal too.

The targets are 80 ps of skew and at most 350 ps of insertion at every
corner. Each macro's clock lead must lie within the 0 to 80 ps that the
clock-tree stage sets. In the compact derivative the stage kept five leads 8
to 10 ps above that bound, because it took the nearest of its candidate tree
buffers. With the base's own setting ``MACRO_CLOCK_LEAD_BOUND``, a candidate
outside the bound ranks behind every candidate inside it, a tap left outside
gets four times the trials, and the stage stops if one stays outside. The
other configurations do not set it and build as before.

The base's first layout run will check this plan. Its figures, and those of
later runs, stand in the run records and not here.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix on the spare base changes metal and via layers alone: the signal
routing layers M2 to M7 and the vias V1 to V7 between them. No cell is
placed, moved, removed or resized, the power grid stays, and so do the
reserved M6 and M7 tracks and the clock trunk layers. Every fix is planned on
the final layout of the release that it patches, against the groups below.

Each group holds the mix of the table above (Spare cells) in one row segment,
from left to right: the two flops, ``AOI22xp5``, ``OAI22xp5``, two
``INVx2``, ``BUFx4``, two ``NAND2xp5``, two ``NOR2xp33``, ``XNOR2xp5`` and
the tie cell. Its tie net ``spare.gNN.tie`` holds every gate input and every
flop D of the group, and gate outputs are unconnected.

- A spare gate is used by cutting its inputs from the tie net and joining
  them to the fix's signals, and by joining its output to the loads. Inputs
  that the fix does not need stay on the tie net.
- A spare flop is used by cutting its D from the tie net. Its clock is
  already a sink of the tree of its area, its scan enable is on the scan
  enable tree and its QN is a link of a scan chain, so a fix that takes QN
  adds a load to that link and leaves the chain and the scan shift as they
  are.
- An unused spare keeps its tie. The tie nets are dont_touch in the layout,
  and a fix that empties a tie net of every pin but the tie cell's leaves it
  as it is.
- A fix's frozen comparison can hold M6 to M9 and V5 to V8 whole, but not M1:
  every cell pin is on M1, so each V1 via that the fix lands on a pin or
  removes adds or removes a landing there.

A fix leaves 40 ps of setup at SS and 5 ps of hold at FF for its own detour
and spare (Margins for metal-only fixes). The groups of the release layout
are listed here with their clocks:

.. include:: spare_groups.inc

Fix 1.5: CTRL.URGENT_STALL
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 added CTRL[2] URGENT_STALL to the layout of release 1.4 as a
metal-only fix, with 15 spares in six groups and new wiring on M2 to M5 (run
record "The metal-only fix"). Its mapping, fix stage and sign-off
configuration (``make metal-map``, ``make metal-gds``,
``signoff/saramacca_lq_metal.toml``) reproduce it at commit e174c51. The
bit is now part of the base's own source, through the patches of
``eco/metal/``, and the base is laid out with it, so those targets are not
part of ``make signoff`` or CI.
