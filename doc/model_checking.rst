Model checking of the commit protocol
=====================================

The load queue decides at commit whether a flagged load may retire, and that
decision depends on stamps that other ports write at the same time. We
checked the protocol with two Murphi models before the RTL of ``lq_check``,
``lq_reexec`` and ``lq_clear`` was written. The models are in
``model/murphi/`` and are run with Rumur (Debian package ``rumur``).

- ``lq_messages.m`` holds the messages between the core and the block, one
  step per message, with no timing.
- ``lq_commit_pipe.m`` holds the commit pipeline cycle by cycle, with its
  tables, the filter write paths, the write buffer, the clear and the
  re-execution queue.

``make model`` builds each model, compiles the generated
checker with ``cc -O2 -mcx16``, runs it with 8 threads and a limit of 300 s,
and fails unless the checker's summary reads "No error found." A time-out, a
crash or a log without that summary fails the target.
``make model-selftest`` runs every broken variant listed
below and fails unless each one reports its own error. Build products and
logs go to ``/var/cache/saramacca/model_build/``. Neither target runs in CI.

Message model
-------------

Sizes:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - queue entries
     - 3
     - 128
   * - doublewords (one line each)
     - 2
     - 2^41
   * - SSN space, newer-than window
     - 4, 1 to 2
     - 2^16, 1 to 2^15 - 1
   * - stores dispatched and not committed
     - 1
     - store queue depth
   * - SSBF slots
     - 2, one per doubleword
     - 1,024
   * - invalidation filter slots
     - 1, both lines alias
     - 256
   * - re-execution slots (tags)
     - 2
     - 16
   * - data values
     - 1 bit per doubleword
     - 64 bits

Every message is one rule: allocation, write-back (flagged or not), commit
request, check and verdict, re-execution request, cache response with its
result, release, squash, store dispatch, store commit and invalidation. The
core and the block keep their own views of each entry. A rule that receives a
message its state does not expect fires an error, for example a verdict for a
load that already has one, a cache response for a tag that is not out, or a
result for a load that is not held.

The core side follows these rules:

- A load's stamp is the newest dispatched SSN. Allocation takes it, and
  ``ssn_now`` follows it.
- A flagged load's value is the memory at its write-back. An unflagged load
  is written back only after its older stores have committed, which stands in
  for store-to-load forwarding.
- The next store commits only when every load older than it has been
  released. A store or an invalidation changes memory in the step that
  presents it.
- The cache reads memory in the step that answers, in any order.
- The ROB squashes from a flushed load in the step that takes the flush. A
  branch or exception squash removes only loads that have not been requested,
  because a commit request means every older instruction is complete.
- The check may hold any flagged load for no visible reason, which stands in
  for bank conflicts and filter aliasing.

Two reductions keep the model small without changing any compare. The queue
is kept rotated so that its oldest entry is entry 0, and every SSN is kept
relative to ``ssn_committed``. A filter stamp that is not newer than
``ssn_committed`` cannot be newer than any live or later load, and it is
folded onto ``ssn_committed``.

Commit pipeline model
---------------------

One rule is one clock cycle. Its inputs are a commit request of 0 to 2 loads,
one core event (allocation, one write-back, two write-backs to one bank, store
commit, invalidation, store dispatch or a clear start) and a cache answer for
one tag. Sizes are as in the message model, except these:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - queue entries
     - 3, address bank = index mod 2
     - 128
   * - commit request width
     - 2
     - 3
   * - SSBF banks
     - 2, bank = doubleword
     - 2, bank = hash bit 0
   * - SSBF write queue per bank
     - 1 and a capture register
     - 4 and a capture register
   * - invalidation write path
     - capture register
     - capture register and 2-entry queue
   * - write buffer per value bank
     - 1
     - 8
   * - clear slot rule
     - one SSBF write in two
     - one SSBF write in eight

The stages are as the plan gives them. C0 registers the request. C1 reads the
entries, answers held for a load whose stamp is newer than ``ssn_committed``,
and picks at most two checks, one per address bank and one per SSBF bank.
Every other flagged load is answered held. C2 reads the address (through the
write buffer) and compares bank and slot with the SSBF capture register, the
SSBF write queues and the invalidation capture register. C3 reads both
filters and makes the wrap-aware compare. C4 takes a re-execution slot for
each held or hit lane in lane order, or answers flush when none is free, and
drives the verdict. A request in cycle t is answered in cycle t + 5.

Stamps are written as in the plan. A store commit or invalidation is captured
at the edge that ends its cycle with the stamp ``ssn_now + 1``. The SSBF write
queue drains into its bank unless the clear takes the port. The clear takes an
SSBF port when the bank queue is empty, or after the queue has kept it out for
one cycle. Invalidations always win the invalidation filter port, and the
clear writes it in idle cycles. The clear writes ``ssn_now + 1``.

A re-execution slot is taken at C4 and sends its read, in program order, once
``ssn_committed`` is not older than the stamp. Load pipe 2 is taken as idle,
so a read leaves in the first cycle that it may. The cache answers any
outstanding tag two or more cycles later. R0 registers the answer, R1 reads
the value bank, R2 compares, and R3 drives the result and the flush. A slot
stays busy until its answer has come back, also when its load was squashed.

C1 answers an unflagged load without reading any table, so the pipeline
model allocates flagged loads only, except in variant 5. Every store and
invalidation changes the data, so each load keeps one bit for memory
differing from its value in place of the values.

The whole state space of this model did not fit in 300 s (more than 27
million states at the time-out with 8 threads). ``make model`` therefore
explores it to a depth of 18 cycles after reset, which contains every
sequence of one held load from allocation to its result and a second load
behind it. The clear is built into the model but the core does not start it
in that run (``CLEAR_START`` is 0), because the clear multiplied the states
again and, with one filter word per copy, cannot cause a miss (see the
surviving variants below).

Properties
----------

Both models check the following.

.. list-table::
   :header-rows: 1

   * - property
     - error text
   * - no flagged load retires with a stale value
     - flagged load retires with a stale value
   * - verdicts come in program order
     - verdict out of program order
   * - exactly one verdict per request
     - second verdict for one request
   * - no tag is reused while its response is out
     - tag reused while its response is out
   * - no deadlock
     - held load can make progress
   * - no overwrite of a live entry
     - allocation overwrites a live entry
   * - verdict no later than five cycles after the request (pipeline)
     - verdict later than five cycles after the request
   * - a held load keeps its entry until its result (pipeline)
     - held load keeps its entry until its result

A stale value is judged against a ghost image kept per flagged load. It is
the memory at write-back, changed by every store commit to the load's address
and by every invalidation before the commit request. A re-execution read made
once ``ssn_committed`` is not older than the stamp replaces the image with the
data read, because the load is then performed again at that read. A retire
verdict or a matching re-execution with a value other than the image is an
error.

Deadlock is checked as an invariant rather than with Rumur's liveness
property, whose proof on these state spaces ran far past the time limit. A requested load
always has its check enabled and an outstanding read always has its answer
enabled. The invariant therefore asks, in every state with a held load that
has not sent its read, that the oldest such read may leave, an answer or
result is due, a store may commit, or the oldest load may be released.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - model
     - result
     - states
     - rules fired
     - time
   * - ``make model``, 8 threads
     - ``lq_messages.m``
     - no error
     - 16,629,256
     - 144,984,612
     - 107 s
   * - ``make model``, 8 threads, 18 cycles
     - ``lq_commit_pipe.m``
     - no error
     - 13,518,194
     - 51,667,462
     - 168 s

The message model gave the same count with 4 threads (137 s). Three bounded
runs of the pipeline model gave 11.3, 12.6 and 13.5 million states. With
several threads the search is not strictly level by level, so a state first
reached along a longer path can be cut at the bound. The bounded run is
therefore a deep search from reset and not a proof over every sequence of 18
cycles. The unbounded pipeline model was stopped at the 300 s limit with more
than 27 million states and no error.

Broken variants
---------------

Each model has a constant ``MUTANT``. ``model-selftest`` writes a copy of the
model with that constant changed and expects the error given. The state
counts to the error come from single runs and vary a little with thread
timing.

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - broken rule
     - error reported
     - states to error
   * - messages
     - 1
     - store commit stamps the SSBF with its own SSN
     - stale value
     - 1,128
   * - messages
     - 2
     - checks and re-executions ignore ``ssn_committed``
     - stale value
     - 42,092
   * - messages
     - 3
     - a squash frees a slot whose read is out
     - tag reused
     - 48,666
   * - messages
     - 4
     - the check takes the youngest requested load first
     - out of program order
     - 3,993
   * - messages
     - 5
     - an unflagged load keeps its place in the check order
     - second verdict
     - 1,841
   * - messages
     - 6
     - a read waits for ``ssn_committed`` to pass the stamp
     - held load can make progress
     - 714
   * - messages
     - 7
     - plain greater-than in place of the wrap-aware compare
     - stale value
     - 61,305
   * - messages
     - 8
     - retire held to the image at the commit request alone
     - differs from the image at its request
     - 11,113
   * - pipeline
     - 3
     - a read waits for ``ssn_committed`` to pass the stamp
     - held load can make progress
     - 66,506
   * - pipeline
     - 4
     - a load that loses its check slot stalls C1 for a cycle
     - later than five cycles
     - 897,635
   * - pipeline
     - 5
     - an unflagged load is answered from C1
     - out of program order
     - 106,332
   * - pipeline
     - 6
     - the release pointer also frees held loads
     - held load keeps its entry
     - 79,211
   * - pipeline
     - 7
     - the waiting rule samples ``ssn_committed`` at C3
     - stale value
     - 831,903
   * - pipeline
     - 8
     - a squash frees a slot whose read is out
     - tag reused
     - 1,712,199

Two variants of the pipeline model survive, and ``model-selftest`` does not
list them:

- Variant 1 drops the compare against queued filter writes. It passed the
  bounded run (9,892,029 states, 112 s). A queued SSBF write waits past C3
  only when the clear takes its port, and the clear then writes a newer stamp
  into the same word, because each bank has one word. That stamp holds the
  load by itself.
- Variant 2 lets the clear win the invalidation filter port and drop the
  invalidation. It cannot fail with the clear left out of the run, and with
  one filter word the clear's own stamp would cover the lost one again.

Both hazards need a filter copy of at least two words, so that the clear can
pass one word while a write to the other waits or is lost. That model did not
fit in the time limit, and both stay with the directed tests of the plan
review (the compare with a full SSBF bank queue, and invalidations in every
cycle during a clear).

Counterexamples
---------------

Each trace below is the shortest that the checker found. Steps are messages
in the message model and cycles in the pipeline model. They are written so
that each can become a directed test.

**Value replay across a later invalidation (message model, variant 8).**
This trace shows that the design cannot meet the correctness statement of the
interface specification as written.

#. A store (SSN 1) is dispatched and load L is allocated with stamp 1.
#. L is flagged, reads doubleword B as 0 and is written back.
#. The ROB requests L. Store 1 has not been presented, so L is held.
#. Store 1 commits to B with data 1. L's memory image is now 1.
#. L's read is sent to the cache.
#. Another agent invalidates B and writes 0 back into it.
#. The cache returns 0, which matches L's value, and L retires with 0.

L's value differs from the image that the interface specification defines
(every store up to the stamp and every invalidation before the request), yet
retiring it is correct, because L is performed again at the cache read and 0
is memory at that point. The testbench must therefore accept a matching
re-execution against the memory at the cache read, and not against the image
at the request.

**Event stamped with the store's own SSN (message model, variant 1).**
A store is dispatched (SSN 1), load L is allocated with stamp 1, reads
doubleword A and is requested. Store 1 commits to A with new data before the
check. With its own SSN in the SSBF, the stamp equals L's and does not read
as newer, and L retires with the old data. The test is a flagged load whose
only older store commits to the same address between the commit request and
the check.

**Read sent before the older stores (message model, variant 2).**
L (stamp 1) reads A as 0, an invalidation writes 1 into A before the request,
and L is held. Its read leaves while store 1 is still outstanding, another
invalidation writes 0, and the read matches. The read was taken before an
older store, so it cannot stand for the load. The test holds a flagged load
whose stamp is newer than ``ssn_committed`` and checks that no cache read
leaves until the store with that SSN has been presented.

**Tag reuse after a squash (message model, variant 3).**
Loads L0 and L1 are both held and both reads are out (tags 0 and 1). L0's
answer mismatches and the ROB squashes from L0, which removes L1. If tag 1 is
freed at the squash, a new held load takes it while the old answer is still
due, and that answer would be compared with the new load. The test is the one
for the tag generation finding of the plan review (a flush with a late answer
outstanding, then a new hit in the same slot).

**Compare with plain greater-than (message model, variant 7).**
With ``ssn_now`` at the top of the SSN space, an event stamp wraps to 0 and
reads as older than a load stamped at the top. The test runs ``ssn_now``
across 0xFFFF with a flagged load allocated at 0xFFFF and a store to its
address after the wrap.

**Stalled re-execution (message model, variant 6).**
A held load whose read waits for ``ssn_committed`` to pass its stamp waits for
the next store, which cannot commit before that load retires. The test is a
held load whose stamp equals the SSN of the last store presented, with no
further store dispatched.

**Waiting rule sampled at C3 (pipeline model, variant 7).**
Cycle numbers count from reset.

#. Cycle 0: load L0 is allocated (stamp 0, doubleword A). Cycle 1: store S1
   is dispatched. Cycle 2: L0 is written back.
#. Cycles 3 and 4: loads L1 and L2 are allocated with stamp 1 (doubleword A),
   and L0 is requested in cycle 4. Cycles 5 and 6: L1 and L2 are written back
   and read the old data of A.
#. Cycle 7: the ROB requests L1 before S1 has been presented.
#. Cycle 10, while L1 is in C2: S1 commits to A with new data. It is captured
   at the end of cycle 10, after the C2 compare, and is not in the bank at
   C3.
#. Cycle 11, C3: ``ssn_committed`` is now 1, so a sample here lets L1 through
   the waiting rule, and the filter read misses S1. L1 retires stale in
   cycle 12.

With the sample at C1 (cycle 9), L1 is answered held. The test is a commit
request followed by the load's own older store three cycles later.

**Bank conflict that stalls (pipeline model, variant 4).**
Three flagged loads are allocated, L0 on doubleword B and L1, L2 on A, and
all are written back. The ROB requests L0 in cycle 6 and L1 with L2 in cycle
7. L1 and L2 share an SSBF bank, so one check slot is lost. A stall of C1 for
one cycle puts L2's verdict in cycle 13, six cycles after its request. The
design answers L2 held in cycle 12. The test is two flagged loads on one
doubleword in one request, with ``verdict_latency`` checked.

**Tag freed at a squash (pipeline model, variant 8).**
Loads L0 and L1 on doubleword A are allocated around invalidations of A and
both are held, L0 with tag 0 and L1 with tag 1, and both reads go out. A
further invalidation of A changes the data, so L0's answer mismatches, and
its flush reaches the ROB in cycle 17. The squash from L0 removes L1 while
the read with tag 1 is still out. Freeing tag 1 at the squash leaves an
answer due on a free tag, which the next hold would take. The test is a
flush from the oldest held load with a younger held load's read outstanding,
then a new hold that lands in that slot before the old answer returns.

What the models leave out
-------------------------

- Allocation stages A0 and A1, ``alloc_ready`` and the 4-wide allocation.
  Allocation takes effect at the end of its cycle. The event stamp is safe
  only because ``ssn_now`` includes a load's stamp before the load's
  write-back (two cycles after allocation), which we argued but did not check.
- Two store commits in one cycle, and a store commit and an invalidation in
  one cycle. The pipeline model takes one core event per cycle.
- In the pipeline model: requests of three loads, so the limit of two checks
  is never the reason for a hold (bank conflicts are), filters of more than
  one word per bank and copy, the clear (built in but not started in the
  ``make model`` run), and sequences longer than 18 cycles after reset.
- Unflagged loads in the pipeline model, which the message model covers.
- Load pipe 2 and the 16-cycle urgency rule of the arbiter.
- Filter aliasing other than the shared invalidation slot. The free hold of
  the message model covers its effect, which is only extra holds.
- The queued-write compare and the invalidation port rule of the clear,
  which need filters of two or more words (see the surviving variants).
- Stamp wrap at 2^16 and the clear cadence of 2^13. The model's SSN space of 4
  with one store in flight keeps the same relation between window and stores
  in flight.
- Write-buffer bypass. A 1-deep buffer drains within the cycle after the
  write, and the ROB asks only for loads written back two cycles before, so
  no read in the model ever needs the bypass. With 8 entries a write can wait
  eight cycles and C2 reads the address five cycles after the write-back, so
  the bypass must be tested in the testbench.
- A delay between the flush and the ROB's squash, and branch squashes of
  loads that have been requested. Squashes of requested loads come only from
  flushes, which use the same squash path.
- Resets, the register block and the counters.
- ``ssn_now`` following the store commits (design review R12). Both models
  move ``ssn_now`` with allocations only, as the first plan did, and their SSN
  space of 4 cannot hold a run of stores half the space long. The testbench
  covers R12.
- A read and a write of one filter word in one cycle (R16). The models' filters
  return clean old or new data, and the clear's own write is not compared.

Decisions
---------

Writing the models forced these decisions, which the specification must
carry.

- **Correctness at commit.** A retire verdict must match the image at the
  commit request. A matching re-execution must match memory at its cache
  read, made once ``ssn_committed`` is not older than the stamp. The stronger
  statement of the interface specification fails for the trace of variant 8.
- **Waiting rule sample.** C1 samples ``ssn_committed`` for the waiting rule,
  and the C2 compare covers the capture registers as well as the write
  queues. A store presented during C2 is captured after the compare and is
  not yet in the bank at C3, so a sample at C3 lets such a store pass both
  (pipeline variant 7).
- **Waiting rule bound.** A read leaves when ``ssn_committed`` is not older
  than the stamp, which includes equal. Waiting for a newer one deadlocks
  (message variant 6).
- **Compare window.** For every live load, ``ssn_now`` minus its stamp plus
  one must stay below 2^15. That holds when fewer than 2^15 - 1 stores are
  dispatched and not committed, which the store queue guarantees. The model
  uses one store in flight against a window of 2.
- **Tag.** The tag is the slot number alone. A slot that stays busy until its
  answer returns is enough (message variant 3 shows that it is needed). The
  plan's generation bit does not fit in the 4-bit ``dc_rx_tag`` with 16
  slots and is not needed.
- **Verdicts after a flush.** Lanes younger than a flush lane in the same
  cycle still carry verdicts, and a result may arrive for a load younger than
  a flush in that cycle. The ROB ignores both, and the squash removes them.
- **Slot taken at C4.** A slot is taken in lane order when the verdict is
  registered, and it may send its read in the same cycle.
- **Stale stamps.** A stamp that is not newer than ``ssn_committed`` can never
  cause a hold of a live or later load, so the clear is needed only against
  extra holds after a wrap.
