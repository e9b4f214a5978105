Saramacca-LQ verification
=========================

The block is verified at its ports by one self-checking testbench,
``saramacca_lq_tb``, written from the interface specification. The bench
stands in for the core around the block: a ROB that allocates, requests
commits, retires in order and squashes, three load pipes, two store-commit
lanes, an invalidation source, a data cache with its memory, and an AHB-Lite
master on ``hclk``. A scoreboard follows every transfer and checks every
output in every cycle in which the specification defines it. The design under
test is instantiated once, as ``dut``. The bench never looks inside it. Only
the project's own runs (``make bench``) add a read checker that is bound to
the macro models.

Reference model
---------------

``model/reference.py`` is the executable statement of the rules that the
scoreboard mirrors: the two filter hashes, the wrap-aware 16-bit compare,
``ssn_now`` and the clear, the stamps that store commits and invalidations
write, the verdicts that a load may receive, the re-execution compare,
squash, and the registers and counters. ``ssn_now`` follows both the
allocations and the store commits, and a store's stamp is formed after
``ssn_now`` has taken the store's own SSN. ``--self-test`` checks the model's
own rules (hash folding, newer-than across the wrap, the clear never making a
stamp older, one stamp for two store commits to one slot, ``ssn_now`` and the
SSN register after store commits, a flagged load hit by its older store after
32,767, 32,768 and 65,535 stores without a load) and walks random traffic
through the stamp rule to show that every stale flagged load is held. We saw
it fail on a broken hash, on a broken compare, and on a copy in which store
commits leave ``ssn_now`` alone (the SSN register after every run, and the
load after 32,767 stores).

The model also follows the filter clear cycle by cycle, as the interface
specification gives it under Filter clear: a write queue per SSBF bank fed by
the store commits, the clear's forced word in every eighth cycle while stamps
are queued, the invalidation filter's idle cycles, restarts, and the clear
after reset. A CTRL.CLEAR write can start the clear in one of a cycle or two,
so the model keeps one walk for each start that the write allows and merges
walks that meet. ``--self-test`` checks the walk's lengths: 128 cycles after
reset and with no traffic, 1,024 cycles from a start and from a restart with a
store commit to one bank in every cycle, and 64 cycles from the end of an
invalidation in every cycle. We saw it fail on a copy of the model that
forces a clear word every seventh cycle (the 1,024-cycle cases) and on one
in which invalidations never hold the clear.

``--generate`` writes the data files in ``tests/cases/`` that the bench reads
with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use in the bench
   * - ``hash_vectors.hex``
     - 256 addresses with their SSBF and invalidation slots
     - every run compares the bench's hashes with the model's before reset
   * - ``ssbf_bank0.hex``
     - 64 doublewords in SSBF bank 0, each in its own SSBF slot, invalidation
       slot and line
     - queue-full store bursts (R1) and same-bank triples (R3)
   * - ``ssbf_alias.hex``, ``invf_alias.hex``
     - pairs of lines that share one SSBF or one invalidation slot
     - two store commits to one slot in one cycle, aliasing
   * - ``registers.hex``
     - offset, reset value and kind of every register
     - reset values in ``+test=registers``

The bench fails on a hash that differs from the model's. We saw this check
fail on an edited vector file.

With ``+trace`` the bench prints every transaction it records (allocation,
write-back, store commit, invalidation, commit request, verdict, re-execution
result with the returned doubleword, squash, reset and its release, bypass,
CTRL.CLEAR writes, and STATUS reads with the cycles they can sample), and
``reference.py --replay`` runs them through the model's own pointers, stamps,
compare and clear walk. It fails on a verdict or result that the model does
not allow, on a request that is not at the model's check pointer, on a STATUS
busy bit that no walk gives in the read's cycles, and on a trace with no
transactions. We saw it fail on a trace in which one held verdict was edited
to retire, and on one in which the busy bit of one STATUS read was edited
from 1 to 0.

Testbench
---------

The bench is built from ``tb/lq_tb_pkg.sv`` (constants, hashes, the random
generator), ``tb/saramacca_lq_port_checks.sv`` (assertions on the ports and
the macro read checker), ``tb/saramacca_lq_tb.sv`` (models, drivers,
scoreboard) and ``tb/saramacca_lq_tests.svh`` (the runs). It keeps its own
random generator, so a seed gives the same stimulus in every simulator.

The core side is one clocked process. The test sequences only change its
settings and inject directed loads, stores and invalidations, and they act
just after a clock edge, so the stimulus does not depend on the simulator's
order of processes. The cycle process and the test sequence draw from
separate generators for the same reason. In every ``clk`` cycle it first checks
the outputs, then records the transfers of the cycle (commit requests,
write-backs, squash, allocation, store commits, invalidation, cache response),
then drives the inputs of the next cycle. Its models follow the interface
specification:

- The program is a stream of loads and stores in program order. Each store
  gets the next SSN, and each load is stamped with the SSN of the youngest
  older store. A squash gives the SSNs of squashed stores back.
- Allocation presents one to four lanes. A squash is sometimes presented
  together with an allocation, which must then be dropped.
- Each load pipe holds a load until it is taken and re-reads memory in every
  cycle it presents it, so the written-back value is the memory value in the
  write-back cycle. Unmasked bytes carry random data in a share of the
  write-backs. The order is near-order (a load displaced by at most four
  places), random, or even entries first. A pipe drops a removed load from
  the cycle after the squash, also one that was waiting for ready.
- The ROB requests commits in order, at least two cycles after write-back and
  normally only after every store up to the load's stamp has been presented.
  A request may also be made in the cycle of the last older store or before
  any of them. Stores commit in order, two per cycle, once every older load
  has retired. A flush leads to a squash from the oldest flushed load one to
  three cycles later.
- Memory changes only by store commits and by external writes that an
  invalidation announces. The cache answers each request once, two or more
  cycles later and in any order, with the memory contents of its response
  cycle. It holds a response back by one cycle when a store or invalidation
  to the same block is presented in that cycle.
- The AHB-Lite master is also a clocked process and runs one transfer at a
  time. It can present an address phase before the first ``hclk`` edge after
  a fabric reset. ``hresetn`` is released just after a rising ``hclk`` edge.
  ``ahb_hready`` comes from a model of the interconnect: the block's
  ``ahb_hreadyout`` in the data phase of an access to the block, and high
  otherwise, as the default slave keeps it.

Checks
------

The scoreboard and the port assertions check the following in every run.

.. list-table::
   :header-rows: 1

   * - output
     - check
   * - ``rob_verdict_*``
     - thermometer coded; lanes name the requested loads in program order;
       every verdict within 5 cycles of its request; retire and flush never
       together; unflagged loads retire; a flagged load never retires with
       ``FILTER_BYPASS`` set, with a filter event to its slot taken before
       its request and after its allocation, or with ``ssn_committed`` older
       than its stamp; a flush verdict only with the re-execution queue
       nearly full; held verdicts never exceed 16 open re-executions; a
       flagged load that is the only request taken in its cycle and the two
       before, with no verdict, re-execution or response outstanding and no
       filter event or clear on its slots since the clear after reset, retires
   * - memory safety
     - a flagged load whose masked bytes differ from memory at its request
       (with every store up to its stamp applied) never retires, by verdict
       or by re-execution
   * - ``rob_reexec_*``, ``rob_flush_*``
     - a result only for a load whose response came back; ``rob_reexec_ok``
       exactly equal to the masked compare of the returned doubleword; flush
       exactly with a mismatch and with its index; flush within 4 cycles of
       the response; nothing for a squashed load from the second cycle after
       the squash
   * - ``dc_rx_*``
     - reads in the order of the held verdicts, with the load's block
       address; never before ``ssn_committed`` reaches the load's stamp; a
       tag never reused while its response is outstanding; never together
       with a granted ``lp2_req_valid``; sent within 21 cycles of the cycle
       in which it could be sent, and within 6 while load pipe 2 is idle
   * - ``lp2_req_grant``
     - low only with ``dc_rx_valid`` high
   * - write-back stimulus
     - no write-back transfer after its squash cycle for a removed load, and
       none for an entry that the presented load does not own
   * - ``rob_commit_ready``
     - high only while the busy re-execution slots, the flagged loads
       requested without a verdict and two more add up to at most 16
   * - ``alloc_ready``, ``alloc_index``
     - ready only with room for four loads; index equal to the tail whenever
       ready is high; ready low in the cycle after a squash
   * - all readies
     - low during core reset and for 128 cycles after its release (the clear
       must write all 128 words of each SSBF bank); ``lp2_req_grant`` high
       and no verdict, result or read during core reset; invalidations are
       not counted as filter events until a ready has risen after the reset
   * - ``ahb_*``
     - ERROR responses take exactly two cycles; ``ID`` answers without wait
       states; ``ahb_hreadyout`` high during a fabric reset (from its second
       ``hclk`` edge);
       ``ahb_hrdata`` in every ``hclk`` cycle equal to the data of the last
       read that ended with OKAY (zero after a fabric reset), except in the
       last data cycle of such a read
   * - ``STATUS`` clear busy
     - in every STATUS read, equal to the clear walk in the core cycle that
       the read takes. The bench bounds that cycle by the access rule of the
       interface specification's Registers section, from the ``hclk`` edges
       of the transfer, and steps its own copy of the walk from the
       transfers at the ports. A CTRL.CLEAR write leaves its start open
       within the same bounds, and the bench keeps one walk for each start
       until the write ends
   * - ``stc_ready``
     - high in every cycle that follows one with no stamp queued in either
       SSBF bank (by the walk's queue count) and no store taken in the cycle
       before that
   * - macro read enables
     - an assertion bound to each macro model allows a read only where the
       ports leave a use for its data in the next cycle: a value bank in the
       cycle after a cache response for a load of its entry parity, an
       address bank one to three cycles after a request with a flagged load
       of its parity or while a held load of its parity waits for its cache
       read, and an SSBF bank or invalidation-filter copy two or three cycles
       after a request with a flagged load of its bank or parity
   * - registers
     - after each drain, exact values of ``CTRL``, ``STATUS``, ``SSN`` (with
       ``ssn_now`` following the store commits) and
       every counter except ``CNT_CHECK`` and ``CNT_WBWAIT``, which are
       bounded; ``CNT_CLEAR`` counts the starts of the bench's walk; counters
       read in traffic never decrease and never pass the bench's own count

The read checker is bound to the macro models and not to the wrappers,
because the sign-off's mutant runs and the netlists flatten the wrappers and
keep only the macro instances, under the wrappers' instance names
(``u_addr0.u_macro``). The checker finds its macro by that name and fails on
a name it does not know.

The binds stand under ``LQ_MACRO_READ_CHECK``, which ``make bench`` defines
and the sign-off's bench does not. The sign-off fails a bench that reaches
inside the design (its design check, item ``bench/inside``), as its whole run
on commit ``f5cb020`` did on the two bind lines. The sign-off's bench, gate
and mutant runs therefore do not run the read checker.

A watchdog ends a run that passes its cycle limit, reports any 3,000 cycles
with a load in flight and without a verdict, result or retirement, and bounds
every drain and every AHB transfer.

Runs
----

The bench runs once for each entry below, with ``+period_ns`` added. Each run
ends with ``BENCH PASS`` when it found no fault. The core clock runs at
``+period_ns`` (1.176 ns) and ``hclk`` at 2.0 ns in every run.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - plusargs
     - what it checks
     - review finding
   * - ``+test=workload``
     - sustained traffic in phases, one per figure below; prints the figures
       and gives the activity for power
     - R3, R4, R6
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - mixed traffic with stores, invalidations, squashes, early requests,
       SSN jumps, load pipe 2 busy, a phase of urgent reads, wide addresses,
       then ``FILTER_BYPASS``; registers read in traffic and exactly at the
       end; counters written to zero
     - all
   * - ``+test=filters``
     - store bursts that fill the SSBF bank 0 queue before a younger flagged
       load to the last store's address is requested in the next or the same
       cycle; the same through the invalidation path; two stores to one slot
       in one cycle and aliasing lines; a clear with an invalidation in every
       cycle and flagged loads of invalidated lines; clears started by
       ``ssn_now`` crossing a multiple of 2\ :sup:`13`; for each filter a
       flagged load with stamp 2\ :sup:`13` k - 2, truly hit in that filter,
       whose check reads its word in the cycle that the clear started by
       the crossing writes it (request swept over 16 cycles, one round each),
       which must be held; six clears started by a store commit that crosses
       a multiple of 2\ :sup:`13` while store commits to SSBF bank 1 keep
       its queue busy to the end, and six in bank 0 restarted by a second
       crossing 100 to 145 cycles after the first, each with one STATUS read
       aimed at the last busy cycle or the one before
     - R1, R9
   * - ``+test=stamps``
     - commit requests before the older stores, whose re-execution must wait
       for them; traffic across the 16-bit SSN wrap; from a core reset,
       32,767, 32,768 and 65,535 store commits without a load, the SSN
       register, then a flagged load written back before its older store
       commits to its doubleword, which must be held and flushed
     - R2
   * - ``+test=latency``
     - flagged loads all in SSBF bank 0, three per request and back to back,
       then one and two per request, then with filter hits
     - R3
   * - ``+test=full``
     - allocation at full rate into a queue one group short of full;
       write-back at full rate into one value bank; every load then
       re-executed with ``FILTER_BYPASS``, which reads back each stored value
       and address
     - R5
   * - ``+test=reexec``
     - sixteen held loads with the oldest one stale and slow responses for
       the rest, a flush from the oldest, then new held loads in the slots
       whose responses are still out; urgent reads with load pipe 2 always
       asking; a squash of the head load while it waits to become urgent, 12
       to 23 cycles after its verdict; squashes with late responses;
       written-back flagged loads requested three and two at a time with
       ``FILTER_BYPASS`` and responses 30 to 78 cycles late; 8, 10, 12 and
       14 loads held by invalidation stamps with their responses held back,
       and ``rob_commit_ready`` high in every cycle after one with no
       request on the pins and no flagged load without a verdict; with
       ``FILTER_BYPASS`` and the responses held back, requests of one to
       three flagged loads with every earlier verdict given, after which
       ``rob_commit_ready`` must be high whenever the busy slots, the
       request and two more fit in 16 (three passes, 20 requests); a lone
       held load squashed one to five cycles after its request, with 0 to
       14 slots busy, so that the squash lands before, in and after the
       cycle of its held verdict in every slot but the last
     - R6, R7
   * - ``+test=resets``
     - fabric reset alone in traffic with a core-register read in flight and
       an access in the first ``hclk`` cycle after it; the same with the core
       quiet so that a stale answer would show; core reset alone in traffic
       with a read of a core register in flight (ERROR), ``ID`` during core
       reset, core registers during it (ERROR), a read in the first ``hclk``
       cycle after it (ERROR) and the next one (answered), transfers
       presented in the first ``clk`` cycle after it; an invalidation in
       every cycle of the clear after a core reset, which must still end
       within 500 cycles; core reset with reads outstanding; both resets
       together; a fabric reset alone 0 to 5.5 ``hclk`` cycles into a write
       of ``CTRL`` or ``CNT_ALLOC`` with the core quiet, after which the
       register holds exactly the old or the new value, and the same in
       quarter-cycle steps during a write of 1 over 1 into ``CTRL``, which
       must read 1 (a write whose data was lost reads 0); a ``CTRL`` write
       whose address phase ends at the first, second or third ``hclk`` edge
       after a fabric reset alone in traffic, read back; the same after both
       resets with ``rst_n`` released three ``hclk`` edges earlier (OKAY), and
       released together (ERROR at the first edge, either at the second,
       OKAY at the third, ``ID`` at the first). Every reset stays low for more
       than four cycles of both clocks
     - R8
   * - ``+test=registers``
     - reset values; ``ID`` without wait states; ``CTRL`` bits; every counter
       exact, written to zero and counting again; writes to ``ID``,
       ``STATUS`` and ``SSN`` complete and change nothing; ERROR for every
       other ``hsize``, unaligned addresses and unmapped offsets; IDLE and
       BUSY transfers
     -
   * - ``+test=corners``
     - every entry in both SSBF banks, each flagged load hit by an older
       store to the other half of its doubleword; bursts into each SSBF
       bank's write queue with a flagged load behind every store of the
       burst; squashes a few entries past loads waiting in the bank 0 write
       buffer, then every load re-executed with ``FILTER_BYPASS``; a
       queue of 125 flagged loads whose youngest is squashed while older even
       entries wait in the bank 0 write buffer and the oldest index has
       bit 2 set, then every load left re-executed one per request; held
       loads removed behind a head that waits for its older store, then a
       new held load with load pipe 2 idle; stamps in all 256
       invalidation-filter slots before a core reset, then one lone flagged
       load per slot, which must retire; filter stamps 2\ :sup:`15` - 1 to
       2\ :sup:`15` - 16 newer than the load's stamp, with every value of the
       low five stamp bits; for each SSBF bank a CTRL.CLEAR while store
       commits keep that bank's queue busy in every cycle, which must end
       within 1,024 cycles; a squash of load A whose write-back was taken in
       the cycle before, or one or two cycles before in a cycle of three
       write-backs to one value bank, or waits for ready, then load B of the
       other flag, address and mask in A's entry, committed with
       ``FILTER_BYPASS`` (held and re-executed against B's value, or retired)
     -
   * - ``+test=squash_full``
     - ``FILTER_BYPASS`` set and every cache response 600 cycles after its
       request. All 128 entries are allocated in groups of four from entry
       20, written back with entries 20 and 65 flagged, and requested three
       at a time, so the oldest load waits for its re-execution and no load
       is released. With every load requested, entry 65 is squashed, and
       three unflagged loads allocated three cycles later must take entries
       65 to 67 and get the verdicts of the next request of three, in that
       order. The same from entry 100 with a squash of entry 32, then a
       squash at each of the other 127 positions from the oldest (responses
       120 cycles late, the squashed load flagged at odd positions). Where
       the squash leaves fewer than four entries free, the three loads wait
       for the oldest load's release
     -
   * - ``+test=squash_port``
     - ``FILTER_BYPASS`` set, load pipe 2 asking in every cycle. Two flagged
       loads in entries 12 and 13 are requested together and held, and the
       waiting head is squashed 2 to 9 cycles after its held verdict, with
       load pipe 2 idle in the next cycle. Then two in entries 16 and 17: a
       round without a squash finds the cycle of the head's urgent read, and
       six rounds squash the head at the edge where it would turn urgent or
       one or two cycles before it, and allocate a flagged load as soon as
       the squash is taken. From the cycle after each squash no cache read
       may be for a removed load, ``lp2_req_grant`` must stay high while no
       live request is queued, and the next held load must wait its full
       count before it is sent as urgent
     -
   * - ``+test=squash_status``
     - twelve loads in entries 27 to 38 and no other; in cycle t a group of
       four on ``alloc_valid`` with ``alloc_ready`` high meets the squash of
       entry 27. One STATUS read per round, 32 rounds, aimed from the read's
       own access cycle at cycles t - 9 to t + 6. Each read must give in
       [15:8] a count that the queue held in a cycle of its access window,
       so a read in t + 1 must give 0 and never 16
     -

Squash tests
------------

The three squash tests drive the cases of the squash rules one at a time.
The bench's ROB squashes a load only when it can tell that the load is not
yet retired, so ``+test=squash_full`` lets it also squash a load that has
its retire verdict while the held oldest load keeps every younger load in
the queue, as the Squash section allows. The expected verdicts come from the
scoreboard's own check pointer, which moves back to the squashed entry when
it lies beyond it or when every load has been requested.

In ``+test=squash_port`` the bench knows the cycle in which the head turns
urgent only from a round without a squash, so the edge rounds rely on the
block taking the same number of cycles from a held verdict to an urgent read
in every round (17 cycles with the wait of 16). The rounds one and two
cycles earlier cover a shift of that count by up to two cycles.

``+test=squash_status`` places each read by the bench's forecast of the
core cycle that it reaches, and judges it against the window that the
Registers section gives (from the fourth ``clk`` edge after the hclk edge
that ends the first data cycle, to before the fourth ``hclk`` edge before
the end). The count that the queue holds in a cycle is the scoreboard's
count once the transfers of the cycle before are taken. Two of the 32 reads
open their window in t + 1.

The sign-off takes at most twelve runs, so the three tests also run after
the corners test in ``+test=corners +squash``, each from a core reset, and
``make bench`` runs each alone as well. Each test failed on the RTL before
the squash mends, in 1.0, 1.1 and 1.5: ``squash_full`` with verdicts for
entries 20 to 22 where 65 to 67 were due (under ``make bench`` the macro
read checker stops it one cycle earlier, on an address read whose data the
block does not use), ``squash_port`` with a cache read for a load removed
in the cycle before and, at the urgent edge, ``lp2_req_grant`` low, and
``squash_status`` with STATUS[15:8] reading 16 in the cycle after a squash
that left none.

Weaknesses: the edge rounds find the urgent edge from one round without a
squash; the check that a later request waits its full count passes on the
old RTL too; ``squash_status`` lands two of its reads exactly in t + 1 and
has no allocation or release near its reads; on the old RTL ``squash_full``
stops in its first round, so its other rounds were seen only passing.

Workload figures
----------------

The workload run measures each figure in its own phase. A rate counts only
the cycles in which the bench offered the full width (three write-backs or
three commit requests), and the loads requested in those cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - traffic and measure
   * - ``writeback_rate``
     - write-backs taken per cycle with three offered, near-order, sequential
       addresses, nothing flagged
   * - ``writeback_rate_random``
     - the same with write-backs in random order
   * - ``commit_rate``
     - loads released per cycle with three commits offered, a quarter flagged,
       random addresses; the queue is filled before each round of commits
   * - ``check_rate``
     - flagged loads that passed their filter check per cycle with three
       commits offered, every load flagged, sequential stream, no filter
       events
   * - ``check_rate_random``
     - the same at random addresses
   * - ``reexec_rate``
     - re-execution results per cycle between the first and the last of the
       phase; every load flagged and hit by an invalidation of its line
       before its request; load pipe 2 idle; cache latency 2 to 6 cycles
   * - ``writeback_peak``, ``commit_peak``
     - most write-backs and most commit requests taken in one cycle
   * - ``verdict_latency``, ``flush_latency``
     - longest time from commit request to verdict, and from cache response to
       flush, over the whole run (the flush phase makes a quarter of the
       re-executions mismatch)
   * - ``cycles``
     - core cycles of the run

Running
-------

``make bench`` builds the bench with Verilator, runs every entry and then
the replay of two runs (``make bench-replay``). ``make bench-cases`` and
``make model-check`` regenerate the test cases and run the model's self-test. The simulator's own commands are in ``tools/``.
The clock gate's model comes from the kit's standard-cell Verilog, and the
macros' models are in ``tb/macros/``. A read of a word that the write port
writes at the same edge returns, in the written bits, the AND of old and new
data (0x1FFF and 0x2001 give 0x0001), as a real macro returns a mixture there.
With ``+macro_collisions`` each macro prints its count of such reads at the
end of the run, after ``BENCH PASS``, so the listed runs leave it out.
``make bench-collisions`` runs the clear collision rounds alone
(``+test=collisions``) with it, and fails unless the run passes and both an
SSBF and a 64x64 macro counted a collision.

Release 1.1 bench
-----------------

The ECO of release 1.1 (CTRL.URGENT_WAIT) changes the bench and the reference
model through ``eco/bench.patch``. The patched copy is the bench of the 1.1
sign-off configuration and of CI, and the 1.0 configuration keeps the bench
above. The changes are:

- The send-bound monitor takes its limit from the bench's copy of the field,
  URGENT_WAIT + 1 cycles after the head became sendable, in place of the
  fixed bound. A second check fails any read sent as urgent (``lp2_req_grant``
  low, or ``dc_rx_valid`` while ``lp2_req_valid`` is high) before the head
  has waited URGENT_WAIT cycles. Around a CTRL write either value counts, in
  the cycles of the access window that the interface gives, and only there.
  The allowance of four cycles for the queue's late view now applies only
  after a held verdict, a store commit or a squash. A head that follows a
  read is held to the field exactly, one cycle tighter than the 1.0 monitor.
- Every CTRL read compares all 32 bits. A write of FILTER_BYPASS alone and of
  CLEAR alone must read back URGENT_WAIT 16.
- ``+test=registers`` writes all 31 values. The field is set away from 16
  before a core reset, a fabric reset and both, then written in the first
  ``hclk`` cycle after each release and read back. After a core reset that
  write ends with ERROR and the field reads 16, and a fabric reset during a
  CTRL write leaves the old or the new value.
- The urgent phase of ``+test=random`` uses a field value from its seed.
- A twelfth run, ``+test=urgency``, drives traffic at the values 1, 31, 2, 30,
  16 and seven random ones. Each must give urgent reads, and CNT_URGENT is
  read exactly after each (118 at 1, 15 at 31). 48 rounds write the field
  while one load waits: 16 lower it below the count already waited, 16 lower
  it to a value still above that count, and 16 raise it. 40 more writes come
  in traffic, and the waiting head is squashed around its urgent edge with
  the field at 6.
- CNT_WBWAIT must read at least the same-cycle write-back collisions in one
  value bank. This answers mutant 13 of the third probe draw below.
- The reference model holds the field (reset 16, a written 0 loads 16) and
  the urgency rule, and its self-test covers both cycle by cycle. It writes
  the 1.1 register map to ``tests/cases/registers_1_1.hex``, in which CTRL
  resets to 0x100, and 1.0's map stays as it was.
- The squash tests run with the same stimulus. ``+test=squash_port`` writes
  ``CTRL`` as 0x0000_01F1 (URGENT_WAIT 31) for the idle-cycle rounds and
  0x0000_0161 (URGENT_WAIT 22) for the edge rounds, where the head's urgent
  read comes 23 cycles after its held verdict. ``+test=squash_full`` writes
  FILTER_BYPASS alone, which reads back as 0x0000_0101.

Before the bench changed, the 1.0 bench ran on the 1.1 RTL, and its full
output (every transaction, every cache read with its grant, every AHB cycle)
equalled that of the 1.0 RTL. Only CTRL reads differed, by the field's 16 in
bits 8:4, and that failed one 1.0 check, the CTRL reset value in
``+test=registers``. This is the one place where 1.1 is seen to differ from
1.0 at the ports with the field at 16.

Each new check was seen to fail on a broken copy of the 1.1 RTL:

.. list-table::
   :header-rows: 1

   * - broken copy
     - check that failed
   * - wait fixed at 16
     - the send bound at value 1, and the early-urgent check at 29 and 17
   * - urgency one cycle late
     - the send bound
   * - urgency one cycle early
     - the early-urgent check
   * - a written 0 not loading 16
     - CTRL readback (0x000 for 0x100, and 0x001 after FILTER_BYPASS alone)
   * - field without its core reset
     - the reset value, and the readback after a core reset and after both
   * - fabric reset clearing the field
     - the first access after a fabric reset
   * - urgency on equality in place of at or above
     - the write rounds that lower the field under the count
   * - urgent flag ignoring the squash
     - the check that the grant falls only for an urgent read
   * - CNT_WBWAIT held at zero
     - the new lower bound, in three runs

The model's self-test failed on two broken copies of the model (a written 0
not loading 16, urgency one cycle late).

The sign-off function checks on the patched copy
(``signoff run ... --only design,bench,coverage,mutants``) passed: 12 runs
in 14.2 s together, 98.2% of lines and 96.6% of branches (the same 18 lines
and 11 branches are missed as in 1.0), and mutants 28 of 30 and 20 of 20.
Every mutant drawn in the changed modules was caught. The two survivors are
those of 1.0, 17 and 26 (see Mutants). Two more draws were run as probes.
With ``--seed 2`` the bench caught 26 of 30 and 19 of 20 (survivors 2, 10, 21
and 98, all in units that 1.1 leaves as they were). With ``--seed 3`` it
first caught 25 of 30, and mutant 13 was CNT_WBWAIT held at zero, which the
new lower bound now catches. The rerun gave 26 of 30 and 17 of 20, and the
survivors 5, 12, 22, 26, 90, 97 and 98 lie in unchanged units and are
weaknesses of the 1.0 bench that remain open.

1.0 GHz grade
-------------

The grade of release 1.2 runs the bench, model and inputs of 1.1 unchanged,
which are locked for it, with ``clk`` at 1.0 ns and ``hclk`` at 2.0 ns. In
its recording run (commit fbcc098) and in the release run of 1.2 (commit
f075c42) all twelve runs passed with the throughput and latency figures of
1.1 (write-backs 2.004 a cycle, commits 2.718, filter checks 2.013,
re-executions 1.000, peaks 3 and 3, verdict 5 cycles, flush 3), coverage
was 98.2% of lines and 96.6% of branches, and the gate-level runs, the scan
shift through all 16 chains and the X check passed on the grade's netlists.

The mutant draw is that of 1.1, and 27 of 30 were caught against 28 of 30 at
850 MHz. Mutant 21 (above) survives at 1.0 ns. The bench reads STATUS over
AHB-Lite and accepts a reading that any core cycle of the ``hclk`` window
allows. At 1.176 ns most of these windows are one core cycle wide, and four
reads of ``+test=filters`` land on the last busy cycle and fail. At 1.0 ns
``hclk`` is exactly two core cycles, every window is two cycles wide, and the
busy bit's one-cycle-early fall always lies inside it. We reproduced both
runs by hand with the mutant selected. A test would need a window of one
core cycle at the last busy cycle, or a check of the clear's writes into
bank 1, and it stays a listed miss while the bench is locked.

Compact derivative
------------------

The compact derivative of release 1.3 runs the bench, model and inputs of
1.1 unchanged, which are locked for it, at 1.1's clocks, on its own source
copy (``build/compact/src``: the ECO's patches, and none of its own). Its
function is 1.1's and only the layout differs, so the bench judges the same
RTL; CI runs its lock, design and bench checks on that copy, so that a patch
of the derivative's own would be simulated. In its recording run (commit
dc8d053) all twelve runs passed with the figures of 1.1 (write-backs 2.004 a
cycle, commits 2.721, filter checks 2.015, re-executions 1.000, peaks 3 and
3, verdict 5 cycles, flush 3), coverage was 98.2% of lines and 96.6% of
branches, the mutant draw of 1.1 caught 28 of 30 and 20 of 20 with
mutants 17 and 26 surviving as for 1.1, and the gate-level runs, the scan
shift through all 16 chains and the X check passed on the derivative's
netlists.

Spare base
----------

The spare base runs the bench, model and inputs of the metal-only fix
below at 1.1's clocks, on its own source copy (``build/spare/src``: the
patches of ``eco/`` and ``eco/metal/``, and none of its own). Its function is
1.1's with CTRL.URGENT_STALL, and its twelve sign-off runs are the fix's,
with the squash tests after the corners test. ``make spare-bench`` runs all
sixteen apart with the model's replays, and ``make spare-mutants`` the three
mutants of the stall term below. The spares add cells that the RTL does not hold: gates with tied
inputs and open outputs, and scan flops whose D is tied low and whose output
feeds only the next scan input. With the scan enable held low they drive no
function, so the equivalence of the placed netlist with the RTL holds with
them, and the scan shift through all 16 chains carries them as links. The
spare check (``make check-spares``) holds their structure to the insertion
report, and fails on a spare moved by one site, a gate input taken off its
tie net, a spare removed and a missing layout.

Metal-only fix
--------------

Release 1.5 adds CTRL[2] URGENT_STALL to 1.1's function as a metal-only fix
on the spare base. Its model, bench and test changes are patches of their
own in ``eco/metal/``, applied after the ECO's to the fix's source copy
(``build/metal/src``), so that the locked files of 1.1 stay as they are.

- The model stores bit 2 on every CTRL write, returns it on a CTRL read,
  clears it at a core reset, and makes the head request urgent after a
  waiting cycle with ``rob_commit_ready`` low while the bit is set. Its
  self-test expects 0x1F5 after a write of 0xFFFF_FFFD.
- The bench tracks bit 2 of every CTRL write that its AHB-Lite monitor sees,
  a write cut by a fabric reset included, and its CTRL reads expect it. The
  urgent checker fails a read sent as urgent that neither rule allows, and a
  read that the stall rule makes due but that is not sent. The registers
  run clears the bit before its traffic part, and the traffic runs keep it
  clear.
- The stall test runs one program of 400 loads (70% flagged) twice from the
  same random state, first with the bit clear and then set, with
  FILTER_BYPASS holding every flagged load, load pipe 2 requesting every
  cycle and URGENT_WAIT at 31. It then writes the bit 30 times in crowded
  traffic with squashes, cuts 23 CTRL writes by a fabric reset, and checks
  that a core reset clears the bit. It fails unless the bit shortens the
  commit stalls, the stall rule sends urgent reads only with the bit set,
  and stalls end at 16 busy slots, at 15 with nothing in flight and at
  fewer with loads in flight.

The sign-off takes at most twelve runs, so the stall test runs after the
urgency test in ``+test=urgency +stall``, from a core reset; ``+test=urgency``
alone is 1.1's run. ``make metal-bench`` runs all thirteen apart with the
model's replays. In the combined run the stall test gave 8,576 commit-stall
cycles with the bit clear against 499 with it set, and 284 urgent reads by
the stall rule (FIGURE lines ``stall_*``).

The sign-off's mutant draw on the fix's source put no mutant on the new term
(28 of 30 and 20 of 20 caught, mutants 17 and 26 surviving as in 1.1), so
``make metal-mutants`` applies three mutants of the term to a copy of the
source (the term removed, ``rob_commit_ready`` inverted, the bit ignored)
and needs the stall run to fail on each. All three are caught, and its
selftest gives it a patch that changes only a comment, which the check
reports as not caught. Further one-off probes on scratch copies (read-back
of bit 2 missing, write data bit 2 not captured, the bit's core reset lost)
were caught too; the lost reset only by the stall test's core-reset step.

``+test=squash_port`` adds eight rounds with ``CTRL`` at 0x0000_01F5
(URGENT_STALL, FILTER_BYPASS, URGENT_WAIT 31), sixteen flagged loads held,
responses 40 cycles late and load pipe 2 asking in every cycle. In the cycle
after a read with ``rob_commit_ready`` low, the load that waits at the head
is squashed. From the next cycle ``lp2_req_grant`` must stay high and no
read may go out for a removed load, since the squash removes the request at
the edge where the stall rule would make it urgent.

Weaknesses of the stall test: it classes a stall by the bench's bounds on
the busy slots, so only 46 of the 129 stalls with the bit set are classed;
commit takes at most two loads a cycle in it, so no flush verdict falls
while the bit is set; and a squash in the cycle in which the stall rule
fires is reached only by random squashes.

What is not checked
-------------------

- The exact cycle of a verdict, a held or retire choice for a flagged load
  that has no filter event, and ``wbN_ready`` and ``rob_commit_ready``
  beyond the rules above. The specification leaves them to the design.
- The exact filter stamp after a clear other than the one after reset. The
  bench keeps the lowest stamp an event can have written and asserts a hit
  only where that bound reads as newer, so a missed hit caused by the clear
  alone would pass. After the reset clear every stamp is zero, and lone
  flagged loads on untouched slots must retire.
- ``rob_commit_ready`` beyond its room rule. The bench counts a slot as
  busy from its held verdict until its cache response, and the slot of a
  removed load only while its request is out. The block frees a slot in
  the cycle after the response, and the slot of a removed load whose request
  was never sent at a skip or purge some cycles after the squash. The bench's
  count is therefore never above the block's own, and the check needs no
  allowance, but a ready that is late to fall by those few cycles passes.
- Events that land in the request cycle or later. The specification lets the
  check see them or not.
- ``CNT_CHECK`` and ``CNT_WBWAIT``, which are held to bounds; ``CNT_CLEAR``
  when a crossing falls while a CTRL.CLEAR write is open, which is held to a
  range.
- Macro reads to the cycle. The read checker allows each read in a window of
  up to three cycles after a request, or while a held load waits, so an
  extra read inside such a window passes. It judges the read enable only,
  not the read address.
- ``stc_ready`` beyond its rule. A ready that stays high while stamps are
  queued is not a fault, and one that falls with stamps queued passes.
- The urgent rule to the cycle. Reads are allowed 21 cycles from the point
  where the bench sees them sendable, four more than the specification's 17,
  because the block's view of ``ssn_committed`` and of a new queue entry lags
  the ports by a few cycles.
- Scan shift, and an access during a fabric reset, which the specification
  does not define.
- A reset captured by half of a register at the clock crossing. The
  simulation has no delays, so a synchronizer never resolves late and the
  bench can show only that a write is carried out whole or dropped. The
  toggling writes of ``CTRL`` and ``CNT_ALLOC`` cannot show even that, since
  their old and new values cover every value a lost write leaves. The write
  of 1 over 1 into ``CTRL`` can: on a scratch copy of the core side that
  clears the captured data but keeps the strobe and address through a fabric
  reset, ``+test=resets`` failed with "CTRL reads 00000000 after a fabric
  reset 11 quarter cycles into a write of 1 over 1, expected 1" (seeds 1 to
  6), and it passes on the design.

Mutants
-------

The sign-off's mutant check draws 30 mutants over every module and 20 more in
control logic, and counts a mutant as caught when a run fails or hangs.

Mutant 1 clears bit 2 of the release pointer in the distance of the squash
index that one bank 0 write-buffer entry uses for its squash test. With bit 2
of the oldest index set, that distance grows by four. A squash among the four
youngest of a nearly full queue then wraps it below every older entry, and a
buffered write-back of a load older than the squash is dropped. The far squash
step of ``+test=corners`` builds exactly that case. On the mutant bench the
re-execution of the surviving loads read the block of the entry's earlier
load::

  BENCH FAIL cycle 8248: cache read of block 0004000057, the oldest held load is entry 124 at block 0004001010
  BENCH FAIL cycle 8259: re-execution of entry 124 reports ok 1, the masked bytes give 0

Mutant 9 inverts bit 3 of the count of flagged loads in flight in the copy of
the commit ready that serves a request with one flagged load on the pins. With
fewer than eight in flight the copy counts eight too many, so ready falls
after a lone flagged request once six or more slots are busy. The flagged
request step of ``+test=reexec`` caught it at its first such case::

  BENCH FAIL cycle 11302: rob_commit_ready low after a request of 1 flagged loads with 6 re-execution slots busy and every earlier verdict given

Requests of two and three flagged loads passed on the mutant, which places the
change in the copy for one. The check goes beyond the interface
specification's own ready rule, which names only the cycle after one with no
request. We ask for that rule to cover requests too.

Mutant 2 keeps re-execution slot 12 from taking the squash test of its held
verdict when it is filled. A load removed by a squash in the cycle before its
held verdict then stays live in that slot. The squash-at-hold step of
``+test=reexec`` sweeps that squash over the slots and caught it::

  BENCH FAIL cycle 13595: cache read of block 0004020c0c with no held load waiting

The sign-off's mutant check on commit ``178c3ea`` left five survivors (26 of
30 over every module and 19 of 20 in control logic caught). We read each one
in the mutated netlist that the check writes, and four of them are now
caught.

Mutant 17 holds the read enable of address bank 0 high (pin ``ren_in`` of
``u_addr0.u_macro``). No port shows the extra reads, because the read data is
used only in the cycle after a requested read. The read checker fails it in
the first cycles after reset, while the clear that reset starts runs. This was
seen in the sign-off's mutant run on commit ``dc185a5``, when the binds did
not yet stand under the define, and the sign-off's own mutant runs now leave
mutant 17 alive::

  %Error: saramacca_lq_port_checks.sv:100: Assertion failed in saramacca_lq_tb.dut.u_addr0.u_macro.u_read_check.read_only_for_use: u_addr0 read in cycle 14, whose data the block has no use for

Mutants 11, 21 and 98 change the idle count of the SSBF clear, which places
the clear's forced word among the store stamps of its bank. The netlist gives
the three assignments to that count as separate write ports, and the mutants
sit on them, not on the reset value as the earlier reading had it. Mutant 11 keeps
bank 1's count when the clear takes a word, 21 loads 1 in place of 0 into
bank 1's count at a start, and 98 keeps bank 0's count at a start.

- Mutant 11 lets the clear take bank 1's write in every cycle once it has
  forced one word. The bank's stamps then stay queued and ``stc_ready`` stays
  low for the rest of the walk, although by the interface rule the queue has
  drained. The ``stc_ready`` rule fails it in the clear under stores of
  ``+test=corners``::

    BENCH FAIL cycle 21804: stc_ready low with no store stamp queued or arriving in the cycle before

- Mutant 21 moves bank 1's forced words one cycle earlier after every start
  while the bank holds stamps. Only a walk whose queue stays busy to its end
  shows this, as an end at s + 1,023 in place of s + 1,024. A walk whose queue
  empties writes a word in every cycle without a queued stamp, and its end,
  128 cycles plus one per stamp written during the walk, is the same either
  way. The clear end rounds of ``+test=filters`` failed it in four of six
  rounds, each with the read aimed at the last busy cycle::

    BENCH FAIL cycle 13617: STATUS clear busy reads 0 for cycles 13609 to 13609, the clear walk gives busy

- Mutant 98 lets a restart keep bank 0's count, so the first forced word
  after the restart comes up to seven cycles early and a busy walk ends as
  much earlier. The restarted rounds, whose restarts found the count at 0, 2,
  3, 4, 5 and 6, failed it in the five rounds with a nonzero count::

    BENCH FAIL cycle 21802: STATUS clear busy reads 0 for cycles 21794 to 21794, the clear walk gives busy

We also saw each new check fail on a scratch copy of the RTL, outside the
repository, with the same change by hand: the read checker with address
bank 0's read enable tied high, the ``stc_ready`` rule with bank 1's count
kept at a word, and the STATUS check with bank 1's count loaded with 1 at a
start and with bank 0's count kept at a start. They passed on the design.

Mutant 26 stays a survivor. It marks a re-execution slot as dropped when the
slot is released. No port sequence can show it:

- Every read of the dropped bit is qualified by the slot being busy (fill and
  squash tests), queued (the purge) or at the head of the send order (the
  skip), and a free slot is none of these. A slot leaves the send order when
  it is sent, skipped or purged, and it is released only after that, by its
  response, the skip, the purge or the drop of its unsent request.
- A response for the slot's tag treats the load as dropped whenever no
  request is sent, which is the case for a free slot. The cache answers only
  requests, so no such response comes.
- The insert that makes the slot busy again writes the dropped bit from the
  squash test of its own hold, and a core reset clears it.

The sequences that come nearest to it all passed on the mutant in the
sign-off's check: a slot released by its response and filled again in the
next cycle (the new held loads of ``+test=reexec`` in slots whose responses
are still out), a lone held load squashed one to five cycles after its
request in every slot, so that the squash lands before, in and after the
cycle that fills the slot (``+test=reexec``), the purge of a send order whose
loads were all removed (``+test=corners`` and ``+test=reexec``), squashes in
random traffic (``+test=random``), and core resets with requests
outstanding (``+test=resets``).

With the read checker bound, the check caught 29 of 30 mutants over every
module (96.7%, limit 85%) and 20 of 20 in control logic (100%, limit 70%), in
the run of ``signoff run --only mutants`` on commit ``dc185a5``. The
sign-off's bench no longer binds the checker, so its mutant check catches 28
of 30 and 20 of 20, with 17 and 26 alive.

.. list-table::
   :header-rows: 1
   :widths: 10 45 25 20

   * - mutant
     - change
     - before (``178c3ea``)
     - now (``dc185a5``)
   * - 17
     - read enable of address bank 0 held high
     - survived
     - caught by the read checker, ``+test=full``; survives the sign-off's
       bench, which may not bind the checker
   * - 11
     - bank 1's idle count kept when the clear takes a word
     - survived
     - caught, ``+test=corners``
   * - 21
     - bank 1's idle count loaded with 1 at a start
     - survived
     - caught, ``+test=filters``
   * - 98
     - bank 0's idle count kept at a start
     - survived
     - caught, ``+test=filters``
   * - 26
     - a released re-execution slot marked as dropped
     - survived
     - survived, no port sequence shows it

Findings
--------

- The interface specification promised that a clear started by CTRL.CLEAR
  ends within 1,024 cycles when no invalidation is presented, whatever the
  store commits. The design does not meet the last part. A store commit or
  an allocation that moves ``ssn_now`` across a multiple of 2\ :sup:`13`
  during the clear restarts it, and the clear then ends up to 1,024 cycles
  after that crossing. Counted from its own start, every clear meets the
  bound, and exactly reaches it when a bank's queue stays busy. The
  interface now gives the rule from the last start. A time taken from the
  CTRL write's address phase to the end of a STATUS read adds the two
  crossings, about 7 cycles before the write starts the clear and about 8
  after the cycle that the read samples, which is why such readings exceed
  1,024 cycles.
- ``stc_ready`` had no rule beyond its meaning, so a clear that held the
  store port off for a whole walk passed the bench. The interface now says
  that it falls only for queued stamps.

Results
-------

Every run passed on the RTL in Verilator. A twelfth run once put the flagged
load and a younger load 2\ :sup:`15` - 2 ahead of ``ssn_now`` in one
allocation group, and the RTL then kept ``ssn_now`` and retired the load after
a hit. The specification now bounds the advance of one allocation cycle below
2\ :sup:`15`, which the core's dispatch width guarantees, and that run was
removed. The replay of ``+test=random +seed=1`` (113,437 transactions, 375
STATUS reads) and ``+test=filters`` (33,748 transactions, 136 STATUS reads)
through the reference model found no fault. Run times are Verilator's from
``make bench`` on commit ``dc185a5``, 15.8 s in all, on a machine that other
jobs kept at a load near 16, so the times vary between runs. The clear end
rounds add about 11,000 cycles to ``+test=filters`` (39 us of simulated time
against 26 us before). ``signoff run --only bench,coverage`` on the same
bench passed every run (15 of 15 items), with 98.2% of lines (982 of 1,000)
and 96.6% of branches (309 of 320) covered. The sign-off's gate-level runs on
commit ``84101c3``, with the checker still bound, passed (22 of 22 items), so
the checker found its macros by name in the netlists too. The other simulator was not run on the
new bench.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - ``+test=workload``
     - pass
     - 1.25
   * - ``+test=random +seed=1``
     - pass
     - 2.55
   * - ``+test=random +seed=2``
     - pass
     - 2.36
   * - ``+test=filters``
     - pass
     - 1.39
   * - ``+test=stamps``
     - pass
     - 3.74
   * - ``+test=latency``
     - pass
     - 0.38
   * - ``+test=full``
     - pass
     - 0.28
   * - ``+test=reexec``
     - pass
     - 0.97
   * - ``+test=resets``
     - pass
     - 0.86
   * - ``+test=registers``
     - pass
     - 0.47
   * - ``+test=corners``
     - pass
     - 1.56

A scratch copy of the bench compared its clear walk with the block's own
busy flag in every cycle of all eleven runs and ``+test=collisions``, and the
sampled cycle of every STATUS read with the read's window. They never
differed, and every sample fell on the first cycle of its window, which was
one cycle wide in 131 of the 136 reads of ``+test=filters``. In every round
that kept a bank's queue busy, the walk ended exactly 1,024 cycles after its
last start.

The bench now follows the settled rules for five further cases, which the
RTL in this tree predates. On that RTL every run fails on ``ahb_hreadyout``
low during the power-on fabric reset. Beyond that line, ``+test=stamps``
retires the load after 32,767 stores with stale data and reads ``ssn_now``
and ``CNT_CLEAR`` behind the stores, ``+test=filters`` retires the load in
round 4 of both clear collision sweeps, where each filter macro counted
exactly one collision, and ``+test=resets`` loses the first access after a
fabric reset (OKAY with zero data). The write-back checks of
``+test=corners`` pass there. We saw them fail on two local changes to the
bench: pipes that keep presenting a removed load after the squash, and load
B written back with A's address, mask and flag.

Earlier versions of the RTL failed three of these checks, and the runs that
found them are kept: held loads not sent to the cache for up to 26 cycles
with load pipe 2 idle (``+test=workload``), ``lp2_req_grant`` low without a
cache read two cycles after the waiting head load was squashed
(``+test=random +seed=2``, then a directed case in ``+test=reexec``), and
invalidations lost in the clear after a core reset (``+test=resets``). The
last one is now the specified behaviour, and the bench follows it.

The workload run of ``make bench`` on commit ``dc185a5`` printed these figures
against the specification's limits.

.. list-table::
   :header-rows: 1

   * - figure
     - ``+test=workload``
     - limit
   * - ``writeback_rate``
     - 2.004
     - at least 2.0
   * - ``commit_rate``
     - 2.721
     - at least 2.0
   * - ``check_rate``
     - 2.015
     - at least 2.0
   * - ``reexec_rate``
     - 1.000
     - at least 1.0
   * - ``writeback_peak``
     - 3
     - at least 3
   * - ``commit_peak``
     - 3
     - at least 3
   * - ``verdict_latency``
     - 5
     - at most 5
   * - ``flush_latency``
     - 3
     - at most 4
   * - ``writeback_rate_random``
     - 2.037
     - none
   * - ``check_rate_random``
     - 1.357
     - none
   * - ``cycles``
     - 16,256
     - none

``reexec_rate`` meets its limit with no margin: the block gave 2,483 results
in the 2,483 cycles between the first and the last result of the phase. One
result per cycle is the most the single cache port allows, so one idle cycle
in that window would miss it.

Scan shift and X check
----------------------

Two short gate-level and RTL runs in the simulator (its commands are in
``tools/dft.mk``) cover what the sign-off command does not: the scan chains
that the layout stitches, and unknown control outputs after reset. Both run
four-state with the kit's cell models and no specify blocks, and with the
register-file models of ``tb/macros``. The kit models only RVT cells, so
``scripts/vt_cell_models.py`` writes an alias module for each LVT and SLVT
cell that the netlist uses, which instantiates the RVT cell of the same name.
A netlist cell without a model stops the run.

Scan shift
~~~~~~~~~~

``make scan-shift`` runs ``tests/scan/scan_shift_tb.sv`` on the placed
netlist (``build/pnr/6_place.v``, or ``NETLIST=``). ``scripts/scan_chains.py``
reads the layout's chain report and gives the bench each chain's length, clock
and inversion. It fails on a missing report, on a line it cannot parse, and
unless chains 0 to 15 are each given once. Every scan cell drives the next one
from QN, so a chain inverts once per cell and its inversion is its length
modulo 2.

The bench holds both resets high and ``scan_en`` high, with every other input
idle, and runs both clocks at 100 MHz. ``hclk`` starts 32.5 ns after ``clk``,
so a chain listed under the wrong clock is shifted at the wrong steps and
fails. Each domain drives ``scan_in`` and samples ``scan_out`` on its falling
edge. All 16 chains shift at once for 2,332 steps, in four segments of the
longest chain plus 24 bits:

- a walking one, at a different step in each chain,
- a walking zero, placed the same way,
- two segments of pseudo-random bits, with a stream of its own for each chain.

From the step at which a chain has been flushed, every sample must equal the
input of one chain length earlier, inverted by the chain's parity. An unknown
counts as wrong. For a failing chain the bench also prints the delay and
inversion that explain what it shifted out, if there is one.

X check
~~~~~~~

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` on the RTL and on the
placed netlist (``XCHECK_NETLIST=`` or ``NETLIST=`` for another one). Every
flop, latch and macro word starts unknown, and the bench fails if the control
outputs are all known before the first clock edge, since the run would then
not have started from an unknown state. Both resets are low from power-up for
8 ns, which is four ``hclk`` cycles and the minimum width that the interface
specification gives for both clocks. They rise together between rising clock edges.
The clocks run at 1.176 ns and 2.0 ns. All valids are low, data and addresses
are zero, AHB-Lite is idle with ``ahb_hready`` high, and ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - clock
     - outputs checked
     - samples
   * - ``clk``
     - ``rob_commit_ready``, ``rob_verdict_valid``, ``rob_verdict_index``,
       ``rob_verdict_retire``, ``rob_verdict_flush``, ``rob_reexec_valid``,
       ``rob_reexec_ok``, ``rob_flush_valid``, ``alloc_ready``,
       ``stc_ready``, ``wb0_ready``, ``wb1_ready``, ``wb2_ready``,
       ``lp2_req_grant``, ``dc_rx_valid``
     - after edges 2 to 600
   * - ``hclk``
     - ``ahb_hreadyout``, ``ahb_hresp``
     - after edges 1 to 357, counted from power-up

The outputs are sampled at each falling edge, where they hold what the next
rising edge delivers. In ``clk``, edges are counted from the release of the
resets. Edge 1 sets the first stage of the reset synchronizer and edge 2
raises the synchronized reset, which the domain's logic still sees low at
that edge. The values after edge 2 are therefore the domain's reset state,
and edge 3 is the first at which a register can leave it. The slave takes
``hresetn`` directly, so its registers take their reset state at the first
``hclk`` edge in reset, and the ``hclk`` check starts there, four edges
before the release. Both checks start with the reset state, so a register
that misses its reset is seen even where its next value is known. The 600
``clk`` cycles cover the filter clear after the core reset, at whose end the
readies rise.

Seen to fail
~~~~~~~~~~~~

``make scan-shift-selftest`` and ``make xcheck-selftest`` edit copies of the
netlist and of the RTL under ``build/dft`` and expect each case to fail for
the right reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - scan inputs of the first cells of chains 3 and 4 swapped
     - fail, chains 3 and 4 with 304 wrong bits each, no delay or inversion
       explains them
   * - chain 15 bypassing its first cell
     - fail, 1,761 wrong bits, shifts like a chain of length 50 with
       inversion 0
   * - missing chain report
     - fail, no chain report
   * - chain report with a line cut short (``tests/cases``)
     - fail, unparsed line 8
   * - RTL copy in which the arbiter's urgent flag, behind
       ``lp2_req_grant``, loses its reset
     - fail, ``lp2_req_grant`` unknown after ``clk`` edge 2

The last case is only seen in the first checked sample, because the flag's
next value is known. A window starting one edge later would miss it. The
ready registers, the result and flush registers and the AHB-Lite response
registers that we read also take a known next value in every idle cycle, so a
lost reset on one of them would likewise show only at edge 2.

Results
~~~~~~~

We ran both checks on ``build/pnr/6_place.v`` of run route-P (commit
``33e8996`` for the layout scripts, RTL of commit ``cd4eb02``) with its chain
report, and on the RTL of the same commit. Times are wall-clock for the
checking step alone, compilation excluded.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - seconds
   * - ``scan-shift``
     - pass, 16 chains (15 on ``clk`` of 559 cells, one on ``hclk`` of 54)
     - 2.0
   * - ``scan-shift-selftest``
     - every case failed as expected
     -
   * - ``xcheck`` (RTL and placed netlist)
     - pass, no unknown sample on either clock (599 ``clk`` and 357 ``hclk``
       samples)
     - 0.2 and 0.9
   * - ``xcheck-selftest``
     - failed as expected
     -

``scan-shift`` passed on the final netlist of route-M with its own
chain report, and ``make signoff`` runs it there. The selftest's swap of two
scan inputs is made on the placed netlist only: on the final netlist the
named nets lie behind hold buffers, and the swapped copy passed, so the
selftest says nothing about the final netlist. A one-off run of the X check with every
data, address and index input unknown while its valid is low also passed on
the RTL and the placed netlist. It is not part of the target.

Not checked by these runs:

- capture, with ``scan_en`` low for one clock, and scan timing, which is left
  to the sign-off's timing of the ``shift`` mode,
- delays, since the cells run without specify blocks,
- unknown outputs during reset, and with inputs other than idle.

Equivalence
-----------

Three proofs tie the netlists to the RTL. ``make equivalence`` is our own
target (its commands are in ``tools/synth.mk``), and the other two are checks
of the sign-off command.

.. list-table::
   :header-rows: 1

   * - proof
     - compares
     - method
   * - ``make equivalence``
     - synthesized netlist with the RTL
     - sequential, from reset, guided by the synthesis stages; registers need
       not pair by name
   * - sign-off ``equiv``
     - final netlist with the synthesized netlist
     - register by register from matching states; an undecided point fails
   * - sign-off ``rtl``
     - final netlist with the RTL
     - register by register from matching states; a point that the proof
       leaves undecided is compared over 64 random runs of 20,000 cycles

Both sign-off checks compare with ``scan_en`` held low and leave out the 16
``scan_out`` ports. We ran ``make equivalence`` on the synthesized netlist and
``signoff run signoff/saramacca_lq.toml --only equiv,rtl -j 4`` on the final
netlist of the current layout, both built from the RTL of commit ``cd4eb02``.
The synthesized netlist is the one that the layout reads.

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - figures
     - seconds
   * - ``make equivalence``
     - proved
     - 8 macros compared at their pins
     - 31
   * - ``equiv``
     - pass
     - 140 of 140 outputs, 8,441 of 8,441 registers, 1,156 of 1,156 macro
       inputs
     - 77
   * - ``rtl``
     - pass, not a full proof
     - 140 of 140 outputs, 8,436 of 8,444 registers, 1,156 of 1,156 macro
       inputs; 8 of 26,628 compare points on random runs, which showed no
       difference
     - 707

Undecided points
~~~~~~~~~~~~~~~~

The ``rtl`` check leaves the next states of bits 1 to 4 of two registers of
the re-execution queue undecided and rests them on its random runs:

- ``u_reexec.count_q[4:1]``, the number of busy slots,
- ``u_reexec.available_q[4:1]``, the number of slots that the verdicts of the
  next cycle may fill.

Bit 0 of both registers is proved. ``count_q`` loads its own value plus the
loads held in the cycle before, less the slots released by a response, a skip
or a dropped request, less the slots emptied by a purge of the send order. The
purge term counts the set bits of the 16-bit ``queued_q``, written in the RTL
as a loop of one-bit additions. ``available_q`` loads 16 less that sum and
less the loads held in the current cycle, which ``lq_check`` counts by
comparing each held verdict with ``available_q`` itself. Synthesis builds
these terms as one adder tree. The check reads the RTL as a chain of word
adders and gives each point a fixed proof effort. The two forms share almost
no inner node, and we take the carry bits to be where that effort runs out.
Bit 0, a parity of the same terms, needs no carry and is proved.

The points do not rest on an invariant that holds only from reset:

- The check reports them undecided, not different.
- A one-off run, not part of any target, cut every register of the
  synthesized netlist and of the reference netlist that ``make equivalence``
  writes into a free present state and a compared next state, and built one
  combinational miter of the two. It proved all ten bits of ``count_q`` and
  ``available_q`` equal for every present state and input. We saw it fail on
  a copy of the netlist with the next states of ``available_q[1]`` and
  ``available_q[2]`` swapped, where just those two bits stayed unproved.
- The free-slot vector ``busy_q`` does not reach either register, so its
  reachable states play no part.

The miter treats clock-gated registers as loading in every cycle and takes
unknown values of the reference as 0, so it says nothing about registers other than these
two, which run on the ungated clock.

The design is therefore not the cause, and two synthesis settings did not
remove the points either. Each was a scratch synthesis, checked by the
``rtl`` check on an unplaced copy of its netlist, where an unplaced copy of
the netlist in use gave the same 8 points.

.. list-table::
   :header-rows: 1

   * - synthesis
     - standard cells
     - estimated setup slack (ps)
     - undecided points
   * - as committed
     - 37,373
     - -32
     - 8
   * - ``count_next``, ``purge_count`` and ``hold_total`` kept as nets, so
       that the adder tree ends at each of them
     - 37,156
     - -44
     - the same 8
   * - rewrites that are hard to prove left out
     - 37,994
     - +1
     - the same 8

The flow and the netlist stay as they are, and the 8 points stay on random
runs.
