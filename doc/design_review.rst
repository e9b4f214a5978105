Saramacca-LQ design review
==========================

The first plan of the block was reviewed against its requirements before any
design work. The review worked concrete cases through the plan, recomputed its
budgets and recorded only faults that it could show with a failing case. The
plan was then fixed, and the specification carries the fixes. The table gives
each finding in the specification's terms.

The last column names the testbench run (by its plusargs), the protocol model
or the layout run that must show the fix. Their results are in the table
under Results.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Stores A and B commit to SSBF bank 0 while its write queue already
       holds two writes. A younger flagged load L to B's address is requested
       in the same or the next cycle. L reads the filter before B's stamp is
       written, sees no newer stamp and retires a stale value. Invalidations
       fail in the same way.
     - serious
     - Each check lane compares its bank, word and slot with the capture
       registers and write queues of both filters, and a match counts as
       newer.
     - ``+test=filters``, model ``lq_commit_pipe``
   * - R2
     - A load stamped with the last committed SSN cannot wait for older stores
       that have not reached the filter. With the allocation stamp (youngest
       older store) and each store's own SSN in the SSBF, an older store never
       reads as newer, so no load is ever re-executed.
     - serious
     - Loads keep ``alloc_ssn``. Filters are stamped with ``ssn_now + 1``, the
       allocation time of the event. Checks and re-executions wait until
       ``ssn_committed`` is not older than the load's stamp.
     - ``+test=stamps``, model ``lq_messages``
   * - R3
     - Three flagged loads in one request, all in one SSBF bank (a quarter of
       such requests at random addresses), read the filter in three cycles,
       and the last verdict comes six cycles after the request. Two
       back-to-back requests in one bank do the same. A registered ready learns
       the bank too late to stop it.
     - serious
     - The SSBF bank bit is kept per entry from write-back. C1 picks by
       address bank and SSBF bank, and carries a load at most once. A load
       that still finds its port taken is held and re-executed, and with no
       free re-execution slot its verdict is a flush. ``rob_commit_ready``
       counts re-execution space.
     - ``+test=latency``, figure ``verdict_latency`` of ``+test=workload``
   * - R4
     - Write-backs in random index order reach 1.6 per cycle with 4-entry
       buffers and 1.85 with 8. In-order checks at random addresses reach
       1.5 per cycle. Alternating banks in the first figures hid this.
     - serious
     - 8-entry write buffers and a pick by SSBF bank. The limits hold on the
       stated traffic (near-order write-backs, sequential check stream). No
       fix reaches 2.0 on random traffic with two single-port banks, so the
       random figures are reported without a limit.
     - figures ``writeback_rate``, ``check_rate``, ``writeback_rate_random``
       and ``check_rate_random`` of ``+test=workload``
   * - R5
     - With 8 entries free and a group in A1, ``alloc_ready`` stays high for two
       more groups, and the second overwrites live entries. ``alloc_index`` is
       stale for one cycle. A write buffer with items in flight reads "three
       more fit" and overflows by one.
     - serious
     - Every registered ready, and ``alloc_index``, counts the transfers
       already on the pins and in the first stage.
     - ``+test=full``
   * - R6
     - With one head pointer that stops at a held load, at most three loads
       are in flight and re-execution reaches under 0.4 per cycle. If the
       pointer moves on, a held entry is reused before R1 reads its value, and
       a flush from a held load leaves the tail behind the head.
     - serious
     - Separate check and release pointers. An entry is released only after
       its final outcome, and a squash moves the tail and the check pointer
       back.
     - ``+test=reexec``, figure ``reexec_rate``, model ``lq_commit_pipe``
   * - R7
     - Slot 4's load is removed by a squash, slot 4 is given to a new load, and
       the late response with tag 4 is compared with the new load's value.
     - serious
     - The tag is the 4-bit slot. A dropped slot stays busy until its response
       has returned and been discarded. The cache is reset with the core, so
       no response crosses a core reset. A generation bit is not needed, and it
       would not fit 16 slots in the 4-bit tag.
     - ``+test=reexec``
   * - R8
     - An access in the first ``hclk`` cycle after ``hresetn`` rises completes
       OKAY while the slave is still in reset. An answer raised on the core
       side before the reset completes the first read after it.
     - serious
     - ``ahb_hreadyout`` stays low until the slave's own synchronized release.
       The synchronized fabric reset clears the core side of the crossing, and
       requests carry a toggle bit.
     - ``+test=resets``
   * - R9
     - Eight invalidations in a row meet the clear's forced slot in the
       invalidation filter and one is dropped. A flagged load of that line
       retires stale.
     - serious
     - Invalidations always win the invalidation filter's port, and its clear
       uses idle cycles. A stale stamp only reads as newer, so a delayed clear
       is safe.
     - ``+test=filters``
   * - R10
     - About 5,500 scan flops at 0.394 um2 with padding and 38,500 other cells
       fill a 160 x 80 um outline to 61% at synthesis.
     - serious
     - The outline is set from the first synthesis at 52% of cell and macro
       area (first estimate 170 x 85 um). The first placement must show the
       padded density routable.
     - first synthesis and placement run record, floorplan check
   * - R11
     - The 50 ps early clock to the macros shrinks to about 27 ps at the fast
       corner, which leaves the macros' 50 ps hold within a few ps of zero.
     - minor
     - Hold into the macros is checked at the fast corner first. Where it
       fails, buffers or a larger lead are added.
     - sign-off timing at the fast corner, run record

The review also recomputed these and found them sound: the arbiter path of
141 ps (about 98 ps in SLVT cells), the port-register budgets, the entry read
at the check pointer (about 360 ps) and C3 (about 600 ps), the width of the
macro row, the pin density on the south edge, the flush latency of three
cycles, the filter sizes, and the clear's cadence against the 2^15 window of
the stamp compare.

Second review
-------------

A second reading of the plan against the requirements found five more cases.
Each was turned into a test or a check and run on the design as it then stood
(RTL e4c7b9f, layout run route-M) before any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R12
     - A program writes 32,768 doublewords with no load in between, so
       ``ssn_now`` stays at 0. The next load L is stamped 32,768, which is not
       newer than 0, so ``ssn_now`` does not move. The last store commits and
       writes ``ssn_now + 1`` = 1, which is not newer than L's stamp, and a
       flagged L retires a stale value.
     - serious
     - ``ssn_now`` also takes the SSN of every store commit, at the end of
       the cycle that takes it, so a store's stamp is always newer than its
       own SSN.
     - ``+test=stamps``
   * - R13
     - Load A owns entry 40, misses the cache and is squashed. Entry 40 is
       allocated to B, which writes back flagged. A's late write-back then
       names entry 40 and overwrites B's flag, address and value.
     - serious
     - None in the design. The interface already forbade write-backs of
       removed loads after the squash cycle, and now says so also for one
       that waits for ready. Write-backs taken before the squash are dropped
       inside the block.
     - ``+test=corners``, write-back port check
   * - R14
     - The first AHB-Lite address phase after a fabric reset ends at the first
       ``hclk`` edge, because the interconnect's default slave drives
       ``ahb_hready`` high. The slave is still held by its two-flop release,
       so the access is lost while the master gets OKAY.
     - serious
     - The slave uses ``hresetn`` directly, since AHB-Lite releases it just
       after an ``hclk`` edge, and ``ahb_hreadyout`` is high in reset. This
       replaces the fix of R8.
     - ``+test=registers``
   * - R15
     - In a fabric reset alone, the core side of the register crossing sees
       ``hresetn`` through a synchronizer with an asynchronous clear, so the
       reset reaches its flops at any time relative to ``clk``. A write strobe
       can survive while its address and data clear, and a core register is
       written with zero.
     - serious
     - A reset that acts in the other clock domain passes a two-flop
       synchronizer of that domain with no asynchronous clear, the toggles
       pass three flops, and the held request registers have no reset.
     - sign-off crossings, ``+test=resets``
   * - R16
     - A check reads an SSBF word in the cycle in which the background clear
       writes it. A 1R1W macro can then return a mixture of old and new
       bits, and 0x0001 from 0x1FFF and 0x2001 is not newer than a load stamp
       of 0x1FFE, so a stale load retires.
     - serious
     - The clear's current write joins each check lane's compare with the
       queued writes, by bank and word for all four slots, in both filters.
     - ``+test=filters``

Review of release 1.1
---------------------

Release 1.1 makes the urgency wait of the cache read port a register field
(CTRL.URGENT_WAIT) and is made as an ECO on the routed database of 1.0. The
field widens the register crossing, so the change was reviewed like the
first plan, and five cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A release run with ``--release --record`` stops before any check,
       because a release compares its figures with the record and cannot
       write it. Recording 1.0 again in the same run would also hide whether
       1.0 rebuilds unchanged.
     - serious
     - The ECO is recorded in a run of its own, and its record is committed.
       The release run signs off the ECO with ``--release`` and 1.0 without
       flags, so that both compare with the committed record.
     - recording run and release run of 1.1
   * - E2
     - Both configurations compare ``views/`` with ``build/views``, so one
       of them checks the other's views or fails.
     - serious
     - Each configuration has its own built and committed views: 1.1 builds
       into ``build/eco/views`` and commits ``views/``, 1.0 builds into
       ``build/views`` and commits ``views/1.0``.
     - sign-off check rebuilt of both configurations
   * - E3
     - With "a written 0 acts as 1", every CTRL write that software written
       for 1.0 makes (FILTER_BYPASS, CLEAR) sets a wait of one cycle. The
       1.0 bench masks CTRL reads to two bits and bounds the send delay by a
       fixed 17 cycles, so it would not notice, and at a wait of 31 the fixed
       bound fails a correct design.
     - serious
     - A written 0 loads 16. The send-bound monitor follows the bench's copy
       of the field, a second check fails an urgent send before the wait,
       and every CTRL read compares all defined bits.
     - ``+test=registers`` and the new runs of the bench
   * - E4
     - The frozen check dumps an ``.odb`` of its start with OpenROAD, which
       cannot read the layout tool's database, and a netlist as start allows
       only the logical kinds.
     - serious
     - The start is the final DEF of 1.0, and the ECO's layout files are DEF
       and GDS, as in 1.0's configuration.
     - sign-off check frozen of the ECO
   * - E5
     - The frozen figures count instance names and every changed net. A copy
       of the changed cones with new names counts unchanged logic as added
       and removed, a read multiplexer rebuilt for five bits inflates both
       counts, and a router left free reroutes neighbouring nets.
     - serious
     - The difference is counted first and sets the ECO's targets. The patch
       keeps the names of 1.0, reuses every old net of equal function, adds
       the five read bits as a product term on the old multiplexer, holds
       every old cell in place and routes the touched nets with every other
       net held.
     - ``make eco-diff`` report, sign-off checks frozen and goals of the ECO

Review of the 1.0 GHz grade
---------------------------

Release 1.2 implements the RTL of 1.1 again with ``clk`` at 1.0 GHz, on the
outline and pins of 1.0. The grade changes the timing and the sign-off
configurations, so its plan was reviewed like the first plan, before its
first layout run, and five cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - ``hresetn`` is an AHB-Lite input, valid 1,000 ps after its ``hclk``
       edge, and it also enters the core clock's reset synchronizer under
       the ``hclk`` to ``clk`` bound. At one core period (1,000 ps) that
       bound gives about -137 ps (1.1: +38.8 ps at 1,176 ps, with 23.3 ps
       of path), which no layout can meet.
     - high
     - The longest bound is one fabric period (2,000 ps), for ``hresetn``
       into the core clock. The register handshake keeps one core period.
     - the grade's timing class "hresetn into clk", sign-off check sdc
   * - G2
     - The common sign-off configuration held the ``func`` and ``shift``
       modes with the constraints of 1.0 (1,176 ps). The grade's
       configuration would then either time 1.0's constraints or repeat the
       mode names.
     - high
     - The modes moved into each configuration. The figures of 1.0 and of
       the ECO are unchanged.
     - record check of 1.0 and of the ECO in the release run of 1.2
   * - G3
     - A second list of open items beside ``signoff/pending`` makes every
       sign-off run stop, CI's included.
     - high
     - One list, ``signoff/pending``.
     - CI's lock check
   * - G4
     - The first estimate left out four macro write classes (``u_addr0`` +5,
       ``u_addr1`` +12, ``u_value1`` +21 and ``u_invf1`` +26 ps at 1.0 ns),
       and a macro's lead only moves slack between its reads and writes.
     - medium
     - Every class is estimated, and each lead is set from the macro's reads
       and writes together.
     - the grade's class tables
   * - G5
     - An RTL patch for the grade in the ECO's patch folder would change the
       ECO's copy, its change list and its goals, and 1.1 would no longer
       rebuild unchanged.
     - medium
     - The grade has its own source copy (``build/grade/src``, with the
       ECO's patches and then those of ``grade/``) and its own patch folder,
       ``grade/``.
     - the ECO's frozen goals and record in the release run of 1.2

Review of the compact derivative
--------------------------------

Release 1.3 implements the RTL of 1.1 again at 850 MHz on a smaller outline
with 1.0's ports and their order. Its plan and limits were reviewed before
they were locked and before the first layout run, against the requirements
and the released project, and four cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - H1
     - The die-area cap did not follow from the 60% stated with it: 1.1's
       synthesized area (about 7,700 um², 52.3% of 1.0's core) at 60% needs a
       core of 12,835 um², while the planned 294-row outline holds it at
       about 61%. A bare ceiling also left the outline free.
     - high
     - The limits fix the outline by a die-area window of 12,940 to
       12,960 um² (294 rows of 2,960 sites) and state about 61%.
     - the sign-off's goal check on ``die_area_um2``, and the floorplan
       check of the derivative's settings
   * - H2
     - Density was to be compared with 1.0's whole-core 61%, which counts the
       macros, and the band under the macro row was given as 20% lower (it
       is 11%). The padded cells over the free rows go from about 64% to
       about 76%.
     - medium
     - The plan compares the padded cell area over the free row area and
       gives the band as 11% lower (specification, Compact derivative).
     - the placement and global-route figures in the derivative's run record
   * - H3
     - ``make views`` checked every configuration's LEF against the one set
       of integration tables, so the derivative's new pin coordinates would
       fail 1.0, 1.1 and 1.2, or theirs would fail it, and ``make signoff``
       would stop before any sign-off.
     - high
     - The derivative has integration notes of its own with their own
       tables, and each configuration's LEF is checked against its own
       notes.
     - ``make check-notes`` for all four configurations in the release run
       (``make views``)
   * - H4
     - With the function checks left on the ECO's configuration, CI would
       never simulate the derivative's own source copy, patch or no patch.
     - medium
     - CI runs lock, design and bench on the derivative's configuration.
     - CI

Review of the spare base
------------------------

Release 1.4 lays out the RTL of 1.1 again at 850 MHz on 1.0's outline and
pins with spare cells for metal-only fixes. Its plan was reviewed before the
first layout run, against the requirements and the released project, and
four cases were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Spares created after global placement and legalized with the rest
       either miss the scan chains (created after stitching, so the
       floorplan check's rule on scan flops outside every chain fails) or
       drift in the incremental placement that follows stitching (created
       before it and not fixed). In both cases their positions would no
       longer be those written at insertion.
     - high
     - The spares are created after global placement and before stitching,
       on legal sites with the rules' padding, set FIXED at once, and their
       positions are written at that step.
     - the spare check (positions against the insertion report) and the
       floorplan check, in CI on the placed layout and in the release run on
       the final layout
   * - S2
     - A spare check that wanted every spare input on a tie net would fail a
       correct layout on the spare flops' clock, scan enable and scan input,
       which are wired by design (about 240 pins).
     - medium
     - Gate inputs and flop D pins are checked on the group's tie net; the
       flops' clock, scan enable and chain are checked apart.
     - the spare check, and its failure on bad inputs
   * - S3
     - The scan shift selftest finds a chain's first cell by its escaped
       name. A spare with a plain name at the head of chain 15 (the fabric
       clock's chain, ordered from the south) would stop the selftest, and
       with it the base's own checks in ``make signoff``.
     - medium
     - Spares are named ``spare.gNN.CELL_K``. The dots make the netlist
       writer escape the name as it does for every flattened name of the
       synthesis, so the lookup finds a spare as it is and stays unchanged
       (specification, Spare base).
     - the base's scan shift selftest in the release run
   * - S4
     - Pinning the layout threads does not stop four CI chains from
       oversubscribing 15 cores (eight sign-off jobs in each chain), and
       lowering the layout's default would move the release run off the
       eight threads at which every recorded final DEF was built.
     - medium
     - The ci command line gives every chain four layout threads and four
       sign-off jobs; the defaults stay at eight for the release run.
     - CI's measured time, and the release run's unchanged final DEF files

Review of the metal-only fix
----------------------------

Release 1.5 makes a metal-only fix on the spare base's routed layout: a
control bit, CTRL.URGENT_STALL, which makes the head re-execution request
urgent while commit is held back. Its plan was reviewed before the first fix
run, against the requirements and the released project, and five cases were
found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - The netlist difference comes in the library's full set of masters
       (``AO32x1``, ``OR5x1``, ``AND4x1``, ``OR2x2``, ``AO21x1``, a tie-high
       cell, port buffers), most of which have no spare of their type. A
       port buffer on ``ahb_hwdata[2]`` would add a cell, and a spare flop
       on the held request's clock gate would add a sink to the clock tree.
     - high
     - The changed cones are mapped again onto the spare masters before
       anything is counted. Registers become ungated spare flops, with
       enable and reset as gates in front of D, the port buffer is a spare
       ``BUFx4``, constants come from the tie net, and the goals are set
       from the mapped list.
     - the frozen goals and the spare check with the assignment, in the
       fix's release run
   * - T2
     - The locked registers run writes CTRL with bit 2 set and compares all
       32 bits, and the model's self-test expects 0x1F1 after a write of
       0xFFFF_FFFD. On the fix both read 0x1F5, so 1.1's twelve runs cannot
       pass unchanged.
     - medium
     - The fix's bench and model patches track bit 2 of every CTRL write,
       a write cut by a fabric reset included, and the registers run
       clears the bit before its traffic part.
     - the fix's bench runs and the model's self-test
   * - T3
     - A term on a full queue (16 busy slots) misses the stall that the bit
       is for. The ready rule keeps two slots in reserve besides the loads
       in flight, so ``rob_commit_ready`` is low at 15 busy slots with
       nothing in flight, and the head then waits out URGENT_WAIT.
     - medium
     - The term follows ``rob_commit_ready`` low in the cycle before, one
       existing register net.
     - the stall test (``+test=stall`` in ``make metal-bench``, and after
       the urgency test in the sign-off's ``+test=urgency +stall``), with
       stalls that end at 15 busy slots and below
   * - T4
     - A change in 1.1's style (``{ahb_hwdata[8:4], ahb_hwdata[2:0]}``)
       renumbers the held request and its captured copy. Five fabric-clock
       registers would change against two fabric-clock spare flops, and
       equivalence would pair same-named registers that then hold other
       bits.
     - medium
     - The new bit takes new register names (``request_data[7]``,
       ``access_data[7]``, ``ctrl_urgent_stall``), and every register of
       1.4 keeps its name and its function.
     - the netlist difference (three new registers) and the equivalence
       checks
   * - T5
     - A plan that raised CI's aim to 30 minutes would contradict the
       requirements' 20 minutes, while CI already takes about 24.
     - medium
     - The aim stays at 20 minutes with the excess listed. The fix's lock,
       design and bench take the place of the base's in its chain, since
       the base's repeat the first chain's on the same source.
     - CI's measured time

Two further points went into the plan: the hold at FF of ``ahb_hwdata[2]``
into its spare flop and the new load on the ``rob_commit_ready`` register's
net are estimated before the first fix run, and the fix is routed on M2 to
M5 so that the frozen comparison can hold M6 and M7 whole.

Review of the squash mends
--------------------------

Three defects of the RTL of release 1.0, in every configuration built from
it, were shown at the ports against the interface specification (Q1 to Q3).
Two more cases came up in the plan of their mend and of laying the
delivered configuration out once with it (Q4 and Q5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - With the oldest load at entry 20, all 128 loads requested and the
       oldest waiting for its response, a squash of entry 65 leaves the
       check pointer at the old tail, because equal 7-bit check and release
       pointers read as no load requested. The next request's verdicts name
       entries 20 to 22 instead of 65 to 67.
     - high
     - A lap bit on the check and release pointers. Equal indices with
       different laps count as all requested, so the pointer moves back.
     - ``+test=squash_full`` (in ``+test=corners +squash``)
   * - Q2
     - A held request waiting at the head of the re-execution queue is
       squashed. In the next cycle it is sent while ``lp2_req_valid`` is
       low, and a squash at the edge where it turns urgent still drops
       ``lp2_req_grant`` (with URGENT_STALL too), because the queue and the
       arbiter see the registered squash.
     - medium
     - The request that the register holds next is tested against the
       squash on the pins, and the result is the registered valid that the
       arbiter sees and its kept term. ``dc_rx_valid`` stays one gate from
       ``lp2_req_valid``.
     - ``+test=squash_port``
   * - Q3
     - A group of four presented with ``alloc_ready`` high meets a squash
       of the oldest of 12 live loads. A STATUS read in the next cycle gives
       16 allocated entries, a count the queue never held.
     - medium
     - The allocated count, the tail and the A0 valid bits take the squash
       on the pins at the end of its cycle.
     - ``+test=squash_status``
   * - Q4
     - The spare base's frozen comparison starts from 1.0's final DEF, which
       would have to be laid out again from the mended 1.0 RTL only to give
       the ports, pins and outline.
     - low
     - The comparison starts from the pins stage of the 1.0 flow, which
       holds exactly those and which later stages keep.
     - the frozen check in the base's sign-off
   * - Q5
     - Three new tests would take the sign-off past its twelve bench runs on
       the delivered configuration.
     - low
     - They run after the corners test in ``+test=corners +squash``, each
       from a core reset, and alone in ``make bench``.
     - the sign-off's bench check

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - finding
     - result
   * - R1
     - ``+test=filters`` passes. The pipeline model's variant without the
       queued-write compare was not caught, because the model's filters have
       one word a bank and the clear's own stamp then holds the load. R1
       therefore rests on the testbench alone.
   * - R2
     - ``+test=stamps`` passes. The message model passes, and its variants
       that stamp the store's own SSN or ignore the waiting rule fail.
   * - R3
     - ``+test=latency`` passes, every run asserts the 5-cycle verdict, and
       the workload prints ``verdict_latency`` 5.
   * - R4
     - The workload prints ``writeback_rate`` 2.004 and ``check_rate`` 2.015,
       and without a limit ``writeback_rate_random`` 2.007 and
       ``check_rate_random`` 1.370.
   * - R5
     - ``+test=full`` passes.
   * - R6
     - ``+test=reexec`` passes, ``reexec_rate`` is 1.000, and the pipeline
       model's variant in which the release pointer frees held loads fails.
   * - R7
     - ``+test=reexec`` passes, and the message model's variant that frees a
       slot at the squash fails.
   * - R8
     - ``+test=resets`` passed with a bench whose ``ahb_hready`` followed
       ``ahb_hreadyout``. With a model of the interconnect the fix was found
       to lose the first access, and R14 replaces it.
   * - R9
     - ``+test=filters`` and ``+test=resets`` pass. The pipeline model never
       starts a clear in its bounded run, so its variant was not caught, and
       R9 rests on the testbench alone.
   * - R10
     - The first synthesis set a 172.8 x 86.4 um die at 51.9%. Placement
       reached 0.59 of the core with padding, and global routing had no
       overflow (run records "First synthesis and placement" and "Clock tree,
       routing and GDS").
   * - R11
     - Sign-off hold at FF is +7.4 ps on the routed block, with the macro
       clock lead at 24 to 34 ps there and hold into the macros repaired with
       buffers (run record "Clock tree, routing and GDS").
   * - R12
     - On RTL e4c7b9f ``+test=stamps`` failed after 32,767 stores: "flagged
       entry 0 retired with a newer filter stamp (stamp 32768, ... SSBF event
       32769 ...)" and "retired a stale value". With the fix it passes, and
       the load is held and flushed after 32,767, 32,768 and 65,535 stores.
   * - R13
     - ``+test=corners`` (24 rounds of late write-backs around a squash) and
       the write-back port check pass on RTL e4c7b9f and after the fixes.
       Two deliberate faults in a scratch copy of the bench (a pipe that keeps
       presenting a removed load, and B written back with A's address and
       flag) both failed the run.
   * - R14
     - On RTL e4c7b9f ``+test=resets`` failed: "fabric reset alone, CTRL
       written at hclk edge 1 after the release (error 0): register 04 reads
       00000000, expected 00000001". With the fix it passes for writes at the
       first, second and third edge, after a fabric reset alone and after
       both resets.
   * - R15
     - Sign-off's crossings check with ``hresetn`` listed as a synchronizer
       into ``clk`` failed on route-M: "hresetn (asynchronous) to
       u_regs.u_fabric_reset_sync.sync_reset_n (clk)" is a reset crossing
       into an asynchronous clear. On the layout of the fixed RTL (run
       route-P) it passes, 9 of 9 items. A zero-delay simulation cannot show
       the partial capture. ``+test=resets`` checks that a fabric reset 0 to
       5.5 ``hclk`` cycles into a register write leaves the old or the new
       value, and passes before and after the fix.
   * - R16
     - With the macro models returning the AND of old and new data on a
       same-cycle read and write, ``+test=filters`` failed on RTL e4c7b9f in
       round 4 of both filters: "clear collision round 4 (SSBF): flagged
       entry 63 with stamp bffe got verdict 1, expected held", with one
       collision counted in ``u_ssbf0`` and one in ``u_invf0``. With the fix
       it passes and every round holds the load.
   * - E1
     - The ECO was recorded in a run of its own on commit 9e41505 (SIGNOFF
       PASS, 30 passed), whose figures were committed. The release run on
       commit 7160658 signed off the ECO with ``--release`` and 1.0 without
       flags, and both compared with that record (run record "ECO of
       release 1.1").
   * - E2
     - In the release run the check rebuilt passed 4 of 4 in each
       configuration, 1.1 against ``views/`` and 1.0 against ``views/1.0``.
   * - E3
     - The 1.1 bench failed on an RTL copy in which a written 0 does not load
       16 (CTRL read 0x000 where 0x100 was expected, and 0x001 after
       FILTER_BYPASS alone) and on one with the wait fixed at 16 (the send
       bound at a wait of 1, the early-urgent check at 29 and 17). On the
       1.1 RTL it passes, and ``+test=urgency`` reads CNT_URGENT 118 at a
       wait of 1 and 15 at 31 (verification notes, Release 1.1 bench).
   * - E4
     - The ECO's frozen check starts from 1.0's final DEF and passed 7 of 7
       items in the recording and the release run.
   * - E5
     - The difference counted 10 changed end points and 16 new registers,
       which set the goals (81 cells added, 6 removed, none moved, 139 nets
       at most). The answer bits kept the read multiplexer of 1.0 and gained
       ten cells behind a four-cell decode. With the router free (run ECO-A)
       171 nets were routed again and 43 of them lay outside the change;
       with every other net held (ECO-F) 139, of which 12 lie outside, each
       with the reason it was freed. All four goals passed.
   * - G1
     - In the release run of 1.2 (commit f075c42) the grade's class "hresetn
       into clk" has +830.5 ps at SS under the 2,000 ps bound, and the
       sign-off's sdc check passed (23 of 23).
   * - G2
     - In the release run of 1.2 the record check passed for 1.0 (26 of 26)
       and for the ECO (26 of 26, with ``--release``), and both final DEF
       files are the same files as before the change.
   * - G3
     - ``signoff/pending`` is the one list, and it is empty. The lock check
       passed in the release run of 1.2 (3 of 3 for each configuration), and
       CI on a clean clone ran every sign-off call to its end.
   * - G4
     - The grade's class tables in its run record give every class at 1.0 ns
       beside the estimate. All passed, the macro writes +85.1 ps
       (``u_value0``) and more, with the leads set from each macro's paths
       (42 ps for the address macros, 6 to 16 ps for the value macros).
   * - G5
     - The grade's patches live in ``grade/`` and its copy in
       ``build/grade/src``. In the release run of 1.2 the ECO's frozen goals
       stood at 81, 6, 0 and 139, and its record check passed.
   * - H1
     - In the release run of 1.3 (commit 79ea2aa) the derivative's goal
       check passed 10 of 10 with a die area of 12,948 um² (160.92 x
       80.46 um, in the window), and the floorplan check held the outline,
       its 2:1 aspect and the settings' 294 rows of 2,960 sites on the placed
       layout in CI and on the final layout in the own checks.
   * - H2
     - The derivative's run record gives the padded cells over the free rows
       (10,279.4 um²) as 70.1% at the start of placement, 72.5% after its
       repair and 75.1% routed, under the plan's ceiling, and global routing
       with no overflow before detailed routing (M4 42.8%, M6 28.4%, M7
       14.0%). The SSBF pair's lower edge lies 44.8 um above the core's south
       edge.
   * - H3
     - In the release run ``make views`` checked 1.0's, 1.1's and the grade's
       LEF against the integration notes and the derivative's LEF against
       its own notes, and all four passed. Against the shared notes the
       derivative's LEF gives 5 misses, one for each written table.
   * - H4
     - CI runs ``signoff run --only lock,design,bench`` on the derivative's
       configuration, whose design description names its own source copy;
       on a clean clone the bench passed 16 of 16 there.
   * - S1
     - The spares were created after global placement and before stitching,
       fixed at once, and their positions written then. The spare check
       found all 637 at their reported places, FIXED, in the placed layout
       of every layout run and in CI, and in the final layout of spare-C in
       its own checks; the floorplan check found every scan flop in a
       chain, the 98 spare flops among them.
   * - S2
     - The spare check holds the 490 gate inputs' and the 98 D pins' nets to
       their group's tie net, traces each spare flop's clock to its planned
       port, its scan enable to ``scan_en`` and its scan input and output to
       the chain, and failed on a gate input moved to the next group's tie
       net, a spare moved by one site, a spare removed and a missing DEF.
   * - S3
     - The netlist writer escapes every spare's name (``\spare.g00.SDFHx1_1``).
       In spare-C, chain 5 begins with ``spare.g46.SDFHx1_1`` and chain 15
       with a register of the AHB-Lite side. The base's scan shift selftest
       (chains 3 and 4 crossed, chain 15 bypassed) failed both bad netlists
       as expected in its own checks, and a run of it with chain 5 bypassed
       (``make spare-scan-shift-selftest SCAN_SELFTEST_SKIP=5``, on the
       placed netlist) found the spare at the head by its escaped name and
       failed chain 5 as expected. The scan shift through all 16 chains
       passed on the final netlist.
   * - S4
     - CI passed with four chains, four layout threads and four sign-off jobs
       each, on a clean clone of commit e6069a9 in 1,423 s with no other job
       on the machine, above the 20-minute aim, and, on another machine of
       the same kind, of commit d9d94a3 in 881 s beside the builds of a
       release run and of commit 83a9817 in 1,124 s beside the base's layout
       runs. A fifth stream for the first chain's function checks, with three
       threads and jobs for each stream, took 1,406 s (commit b0a3e7f) and
       was dropped. The release run, at the default of eight layout threads,
       rebuilt the final DEF files of 1.0, the ECO, the grade and the
       derivative unchanged (sha-256 150d1792, fceeafde, 1e134adb, fdff548c)
       and the base's as spare-C's (665474b5).
   * - T1
     - The changed cones take 15 spares of their own masters, with no cell
       placed: ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` are 0 and ``nets_rerouted`` is 34 against its goal
       of 34 in metal-B's recording run on commit 37fe563 and in the
       release run. The spare check with the assignment passed on the
       fix's final DEF and failed, as it must, on a used flop left on its
       tie net, an unused gate input on the next group's tie net, the
       base's own final DEF and a missing assignment.
   * - T2
     - In the recording run the sign-off's twelve runs passed on the fix's
       source, the registers run among them, and ``make metal-bench`` passed
       all thirteen runs with the model's replays and its self-test, which
       expects 0x1F5 after a write of 0xFFFF_FFFD.
   * - T3
     - The stall test saw stalls end at 16 busy slots (10), at 15 with
       nothing in flight (16) and at fewer with loads in flight (20). With
       the bit set the same traffic stalled commit for 499 cycles against
       8,576 with it clear, and the stall rule sent 284 urgent reads.
   * - T4
     - The netlist difference found three new registers and two changed end
       points and nothing else, and the sign-off proved the final netlist
       equal to the fix's synthesis (6 of 6 items) and matched it with the
       RTL, with every register of 1.4 under its own name.
   * - T5
     - CI passed with the fix's lock, design and bench in the base's chain
       and the assignment's check on the base's placed layout, on a clean
       clone of commit 37fe563 in 1,611 s beside the fix's recording run,
       above the 20-minute aim, which stays, and on a clean clone of commit
       ee31bc8 in 1,002 s with only the fix's last own checks beside it,
       within the aim.
   * - Q1
     - ``+test=squash_full`` failed on the RTL of 1.0, 1.1 and 1.5 before the
       mend (verdicts for entries 20 to 22 where 65 to 67 were due) and
       passes after it, also from entry 100 with a squash of entry 32 and
       with a squash at every other position, in mend-A's recording run
       (bench 16 of 16).
   * - Q2
     - ``+test=squash_port`` failed before the mend with reads of removed
       loads in the cycle after their squash and ``lp2_req_grant`` low at the
       urgent edge, in 1.5 also by the URGENT_STALL rule, and passes after
       it. The ROB inputs keep +63.1 ps of setup at SS on mend-A, and the
       path from ``lp2_req_valid`` to ``dc_rx_valid`` +52.6 ps.
   * - Q3
     - ``+test=squash_status`` failed before the mend with STATUS[15:8]
       reading 16 in the cycle after the squash and passes after it.
   * - Q4
     - The frozen check passed 4 of 4 items against the 1.0 flow's pin plan
       in mend-A's recording run.
   * - Q5
     - The sign-off's bench check passed 16 of 16 items with twelve runs, the
       squash tests among them, and ``make spare-bench`` passed all sixteen
       runs apart.
