Saramacca-LQ interface
======================

Saramacca-LQ is the load queue of one core. It is seen at its ports as the
load-store unit's store of in-flight loads: loads are allocated in program
order, written back by three load pipes, and committed in order by the ROB.
Flagged loads are checked against two filters at commit and, where a filter
holds a newer stamp, re-executed through the data-cache read port that the
block shares with load pipe 2. This document gives what is seen at the ports
and registers. It is the reference for the testbench.

Numbers and names
-----------------

``LQ_DEPTH`` is the number of queue entries (128). Entry indices are 7 bits
wide and count modulo ``LQ_DEPTH``. A store sequence number (SSN) is 16 bits.
Stamp F is *newer* than stamp S when (F - S) mod 2^16 lies in 1 to 2^15 - 1.

A cycle is one period of ``clk`` unless the text says ``hclk``. "Cycle t" is
the cycle in which a signal is on the pins, and a transfer takes place in the
cycle in which its valid and ready are both high. Every output is driven from a
register except ``dc_rx_valid``. Multi-lane signals are thermometer coded:
lane k can be valid only when lanes 0 to k-1 are valid, and lane 0 is the
oldest in program order.

Ports
-----

Every wide interface is on the south edge in the order of the table, west to
east, and the pins of one lane or one load pipe stay together. ``lp2_req_valid``
and ``dc_rx_valid`` sit side by side, since the arbiter's one combinational path
runs between them. ``clk``, ``hclk``, the resets, AHB-Lite and scan are on the west edge.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``rob_commit_valid``
     - in
     - 3
     - the next 1 to 3 loads in program order that the ROB asks to commit
   * - ``rob_commit_ready``
     - out
     - 1
     - up to three commit requests are taken in this cycle
   * - ``rob_verdict_valid``
     - out
     - 3
     - verdict lanes, oldest in lane 0
   * - ``rob_verdict_index``
     - out
     - 21
     - entry of lane k in bits [7k+6:7k]
   * - ``rob_verdict_retire``
     - out
     - 3
     - the load may retire
   * - ``rob_verdict_flush``
     - out
     - 3
     - the ROB must flush from this load (no re-execution slot)
   * - ``rob_reexec_valid``
     - out
     - 1
     - a held load has been re-executed
   * - ``rob_reexec_index``
     - out
     - 7
     - its entry
   * - ``rob_reexec_ok``
     - out
     - 1
     - the re-read bytes equal the written-back ones, and the load may retire
   * - ``rob_flush_valid``
     - out
     - 1
     - flush from ``rob_flush_index``; high exactly with a re-execution whose ``rob_reexec_ok`` is low
   * - ``rob_flush_index``
     - out
     - 7
     - the mismatching load
   * - ``rob_squash_valid``
     - in
     - 1
     - remove the load at ``rob_squash_index`` and every younger load
   * - ``rob_squash_index``
     - in
     - 7
     - first removed entry
   * - ``alloc_valid``
     - in
     - 4
     - allocation lanes
   * - ``alloc_ssn``
     - in
     - 64
     - lane k in bits [16k+15:16k]: SSN of the youngest store older than the load
   * - ``alloc_ready``
     - out
     - 1
     - four loads can be taken in this cycle
   * - ``alloc_index``
     - out
     - 7
     - entry of lane 0 if it is taken in this cycle; lane k gets (``alloc_index`` + k) mod ``LQ_DEPTH``
   * - ``stc0_valid``, ``stc1_valid``
     - in
     - 1 each
     - a store has committed; lane 0 is the older
   * - ``stc0_paddr``, ``stc1_paddr``
     - in
     - 41 each
     - paddr[43:3] of the store's doubleword
   * - ``stc0_ssn``, ``stc1_ssn``
     - in
     - 16 each
     - the store's SSN
   * - ``stc_ready``
     - out
     - 1
     - both store lanes are taken in this cycle
   * - ``inv_valid``
     - in
     - 1
     - a line was invalidated or evicted; taken in every cycle after the clear that follows reset
   * - ``inv_paddr``
     - in
     - 38
     - paddr[43:6] of the line
   * - ``wbN_valid`` (N = 0, 1, 2)
     - in
     - 1
     - load pipe N writes back a load
   * - ``wbN_ready``
     - out
     - 1
     - the write-back is taken in this cycle
   * - ``wbN_index``
     - in
     - 7
     - the load's entry
   * - ``wbN_paddr``
     - in
     - 44
     - the load's physical byte address
   * - ``wbN_mask``
     - in
     - 8
     - bytes of the doubleword at paddr[43:3] that the load read
   * - ``wbN_data``
     - in
     - 64
     - the doubleword as the load read it (only masked bytes are compared)
   * - ``wbN_unresolved``
     - in
     - 1
     - an older store address was unresolved when the load executed (flagged load)
   * - ``lp2_req_grant``
     - out
     - 1
     - load pipe 2 may use the port in this cycle
   * - ``lp2_req_valid``
     - in
     - 1
     - load pipe 2 wants the cache read port in this cycle
   * - ``dc_rx_valid``
     - out
     - 1
     - the block drives the cache read port in this cycle (combinational)
   * - ``dc_rx_paddr``
     - out
     - 40
     - paddr[43:4] of the 16-byte block to read
   * - ``dc_rx_tag``
     - out
     - 4
     - request tag, returned with the response
   * - ``dc_resp_valid``
     - in
     - 1
     - a response to one of the block's requests
   * - ``dc_resp_tag``
     - in
     - 4
     - its tag
   * - ``dc_resp_data``
     - in
     - 128
     - the 16 bytes; byte b in bits [8b+7:8b]

.. list-table:: West edge
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, low active, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, low active, asynchronous assertion
   * - ``ahb_hsel``
     - in
     - 1
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 8
     - byte address within the block's 256-byte window
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 32 bits (010) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the bus's ready, for the address phase
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - the slave's ready
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (low in the RTL; chains are stitched in the layout)

Allocation
----------

The ROB allocates up to four loads per cycle. A transfer happens on lane k when
``alloc_valid[k]`` and ``alloc_ready`` are high. ``alloc_ready`` high promises
room for four loads, and ``alloc_index`` is then the entry that lane 0
receives. The block keeps ``ssn_now``, the newest of every ``alloc_ssn`` and
every store-commit SSN that it has taken (by the wrap-aware compare). A store
commit moves it at the end of the cycle in which it is taken, and an
allocation at the end of the next cycle. A squash never moves it back.
Outside a squash, ``alloc_ssn`` never decreases (wrap-aware) across lanes and
cycles. Every ``alloc_ssn`` and every store-commit SSN lies less than 2^15
ahead of ``ssn_now`` as it stood before its cycle, and a store-commit SSN that
is not ahead lies less than 2^15 behind. Because ``ssn_now`` follows the
committed stores, this holds whenever fewer than 2^15 stores are in flight
between dispatch and commit, whatever the number of stores between two
loads.

Write-back
----------

Each allocated load is written back exactly once, by one load pipe, no earlier
than two cycles after its allocation cycle. The load's cache read is taken to
happen in its write-back cycle. A transfer happens when ``wbN_valid`` and
``wbN_ready`` are high. Two pipes never write back the same entry in one cycle.
``wbN_ready`` may fall when a value or address bank is busy. Write-backs are
taken in any order of entries. ``wbN_unresolved`` marks the load as flagged.

Commit and verdict
------------------

The ROB asks to commit loads in program order, starting after the last load
that it asked for (the *check pointer*, which starts at the oldest entry). A
request of k loads in cycle t (``rob_commit_valid`` has k bits set and
``rob_commit_ready`` is high) names the next k loads. The ROB asks only for
loads whose write-back took place at least two cycles before, and normally only
once every store whose SSN is at most the load's stamp has been presented on
the store-commit port. The block is correct without the second rule.

Every requested load gets exactly one verdict, in program order, in a cycle no
later than t + 5. One cycle carries up to three verdicts, oldest in lane 0.

``rob_commit_ready`` is high only when the re-execution queue can take every
flagged load that has been requested and has no verdict yet, plus two more.
A request taken with ready high therefore gets at most one flush verdict. Ready
is also high in the cycle after any cycle in which every requested load has
its verdict, no request is on the pins and at least two re-execution slots are
free. It is also high in the cycle after a cycle in which one to three loads
are requested while every earlier requested load has its verdict, when the
busy re-execution slots, the loads requested and two more add up to at most
16. A slot is busy from the cycle of its held verdict through the cycle of its
cache response (in STATUS[20:16], from the cycle after the verdict through
the cycle after the response). The slot of a removed load whose request was
never sent stays busy until the requests of all older loads in the queue have
been sent, and at most 16 cycles more.

.. list-table:: Verdicts
   :header-rows: 1

   * - retire
     - flush
     - meaning
   * - 1
     - 0
     - the load may retire
   * - 0
     - 0
     - held: the load is re-executed and its result follows on ``rob_reexec_*``
   * - 0
     - 1
     - the ROB must flush from this load; no re-execution follows
   * - 1
     - 1
     - never driven

An unflagged load always gets retire. A flagged load whose request is the
only one taken in its cycle and in the two cycles before, while no verdict,
re-execution or cache response is outstanding, is always checked, except the
third flagged load of a three-load request whose three SSBF slots share one
bank, which can be held without a check. A flagged load gets retire only when
both of its filter stamps are not newer than its own stamp and its check could
be made; otherwise it is held, or flushed when the re-execution queue is full.
With ``FILTER_BYPASS`` set, every flagged load is held or flushed.

A held load's re-execution result comes on ``rob_reexec_valid`` with its
index. ``rob_reexec_ok`` is 1 when the masked bytes that the cache now returns
equal the written-back ones. A mismatch raises ``rob_flush_valid`` in the same
cycle with the same index. Results of different held loads can come in any
order. The flush follows the cache response no more than four cycles after it
(response in cycle r, flush in cycle r + 4 at the latest).

The ROB retires loads in order. An entry is freed (released) once its load
has retired: with a retire verdict, or with ``rob_reexec_ok``. A load that is
flushed is removed by the ROB's squash, which the ROB sends after the flush.

Squash
------

``rob_squash_valid`` with ``rob_squash_index`` = i removes entry i and every
younger entry. Entry i must be allocated and not yet retired. In the squash
cycle:

- allocations presented in the same cycle are dropped,
- write-backs presented in the same cycle to removed entries are dropped, and
  those to older entries are taken,
- commit requests presented in the same cycle name only loads older than i and
  are taken normally.

The tail moves back to i. If the check pointer lies beyond i it moves back to
i. Queued re-executions of removed loads are dropped, and their cache
responses, if a request was already sent, are discarded when they arrive. No
verdict, re-execution result or flush names a removed load from the second
cycle after the squash cycle on. ``alloc_ready`` is low in the cycle after a
squash. The core sends no write-back for a removed load after the squash
cycle, also not one that was waiting for ``wbN_ready``. Write-backs of removed
loads that were taken before the squash and are not yet written inside the
block are dropped, so they never reach the entry's next load.

Store commit and invalidation
-----------------------------

A store commit presents a store whose data is visible to cache reads from that
cycle on. Stores are presented in program order, lane 0 before lane 1, each
with its own SSN. A transfer happens on each valid lane when ``stc_ready`` is
high. The block keeps ``ssn_committed``, the SSN of the last store presented.

An invalidation presents a line whose contents may have been changed by
another agent from that cycle on. It is taken in every cycle once the clear
that follows a core reset has ended.

Each event writes the stamp ``ssn_now + 1``, with ``ssn_now`` as it stood in
the cycle before the filter write, into its filter: store commits into
the store-sequence filter (SSBF) slot of their doubleword, invalidations into
the invalidation-filter slot of their line. A store's stamp is formed after
``ssn_now`` has taken the store's own SSN, so it is always newer than that
SSN.

A store's stamp waits in the write queue of its SSBF bank (h[0] of the hash
below) from the second cycle after its transfer until the bank writes it, as
described under Filter clear. ``stc_ready`` falls only for stamps in these
queues: after the clear that follows a core reset, it is high in cycle t + 1
whenever no stamp is queued in either bank in cycle t and no store was taken
in cycle t - 1.

Filter hashes
-------------

With a = paddr[43:3] (41 bits) and b = paddr[43:6] (38 bits):

- SSBF slot h = a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {9'b0, a[40]}.
  Bank h[0], word h[7:1], slot h[9:8]; 1,024 stamps.
- Invalidation slot g = b[7:0] ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b0, b[37:32]}.
  Word g[5:0], slot g[7:6]; 256 stamps.

A flagged load with stamp S and address p is *hit* when the SSBF stamp at
h(p) or the invalidation stamp at g(p) is newer than S.

Filter clear
------------

A clear rewrites every word of both filters in a walk from word 0 up: the
128 words of each SSBF bank and the 64 words of the invalidation filter (both
copies at once). A clear starts:

- in the first core cycle after a core reset (the cycle that ends at the
  third rising ``clk`` edge after ``rst_n`` rises),
- in cycle t + 1 when a store commit taken in cycle t moves ``ssn_now``
  into another block of 2\ :sup:`13` SSNs (bits 15:13 of ``ssn_now``
  change), and in cycle t + 2 when an allocation taken in cycle t does,
- in the cycle after the core side takes a CTRL write with CLEAR set (see
  Registers).

A start while a clear runs begins both walks again from word 0. Each walk
writes its first word in the cycle after its start, except in the clear after
a core reset, which writes it in its start cycle.

Each SSBF bank writes one word per cycle, either the oldest stamp in its
write queue or the clear's next word. The clear takes the write when the
queue is empty, and otherwise only in the eighth cycle after its previous
word or its start, so store stamps get at least seven cycles in eight. The
invalidation filter writes an invalidation's stamp in the cycle after the
invalidation is taken, and the clear gets each of the remaining cycles. The
invalidation-filter walk of the clear after a core reset does not give way to
invalidations.

STATUS bit 0 (clear busy) is 1 from the cycle after a start up to the cycle
in which the last of the three walks writes its last word, and 0 from the
next cycle on.

The bounds follow from these rules:

- An SSBF walk takes 128 cycles when no stamp is queued and at most eight
  cycles per word, whatever the store commits. A clear that starts in cycle s
  writes its last SSBF word no later than cycle s + 1,024, and exactly then
  when the bank's queue holds a stamp in every cycle of the walk.
- The invalidation-filter walk takes 64 cycles plus one for each invalidation
  taken during it. Invalidations in every cycle hold it for as long as they
  last.
- The clear after a core reset takes exactly 128 cycles, because no store can
  be queued while the readies are low and its invalidation-filter walk does not
  give way to invalidations.
- A move of ``ssn_now`` into another block of 2\ :sup:`13` SSNs during a
  clear restarts it. A clear whose last start is in cycle s therefore writes
  its last word no later than cycle s + 1,024, as long as at least 64 of the
  cycles s to s + 1,023 take no invalidation.

Checks against concurrent events
--------------------------------

Where requests meet on one filter slot, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - store commit or invalidation presented before the cycle of a load's commit request
     - seen by that load's check
   * - store commit or invalidation in the cycle of the commit request or later, before the verdict
     - may or may not be seen; seeing it only holds the load
   * - check of a load whose stamp is newer than ``ssn_committed``
     - held; its re-execution waits until ``ssn_committed`` is not older than the stamp
   * - two store commits to one slot in one cycle
     - one stamp, the same for both
   * - background clear and event on one slot
     - the slot ends with the event's stamp or a newer one
   * - filter read and stamp write on one slot in one cycle
     - the check sees the written stamp
   * - filter read of a word that the background clear writes in the same cycle
     - counts as newer for every slot of that word (the load is held)

Correctness at commit
---------------------

Let a flagged load L write back value v with mask m, and let M be the memory
contents of its bytes once every store with SSN up to L's stamp and every
invalidation before L's commit request have taken effect. A retire verdict is
given only when no such store in a cycle after L's allocation cycle, and no
such invalidation from the second cycle after it, hit L's filter slots, so
with M different from v in a masked byte L is held or flushed.
A held load retires only when its re-execution matches, and that read is made
once ``ssn_committed`` is not older than L's stamp. It therefore compares v with
memory as it is at the read, which may legitimately equal v again (another
agent can write the old value back). If the bytes of L are not changed from its
write-back until its re-execution, the re-execution matches. The block may hold
any flagged load (aliasing in the filters, bank conflicts, a full check slot),
which costs time but never correctness.

The wrap-aware compare is exact only while every live load's stamp lies within
2^15 - 1 of ``ssn_now + 1``. The core must keep fewer than 2^15 - 1 stores
between the oldest live load's stamp and the newest allocated one.

Re-execution and the cache port
-------------------------------

Held loads enter a 16-entry re-execution queue. The queue sends their reads in
order, each once ``ssn_committed`` is not older than the load's stamp. The tag
is the queue slot. A slot stays busy until its response has come back, also
when its load was removed by a squash, so a tag is never reused while a
response for it is outstanding.

Load pipe 2 owns the read port unless the request at the head of the queue has
waited URGENT_WAIT cycles (CTRL[8:4], 16 after reset) in which it could have
been sent. ``lp2_req_grant`` is low exactly in the cycles in which the head
request is urgent. ``dc_rx_valid`` is high when the queue has a request that
can be sent and either it is urgent or ``lp2_req_valid`` is low.
``dc_rx_valid`` and ``lp2_req_valid`` with ``lp2_req_grant`` are never high
together. A request that can be sent is sent no later than URGENT_WAIT + 1
cycles after it became sendable at the head of the queue, and with
URGENT_STALL clear never as urgent before it has waited URGENT_WAIT cycles.
A request that a squash removes at the edge where it would turn urgent does
not turn urgent, and its count of waited cycles starts again. The queue sees
that a request has become sendable up to four cycles late after a held
verdict, a store commit or a squash, because it learns of them through its own
registers. A waiting request that a squash does not remove can be sent in the
cycle after the squash.

A new URGENT_WAIT applies from the cycle after the write takes effect (see
Registers). A request that is already waiting keeps the count of cycles it
has waited. If that count has reached the new value, it turns urgent after
its next waiting cycle, otherwise once the count reaches the new value.

Release 1.5 adds a second rule, which CTRL[2] (URGENT_STALL) enables. With
the bit set in cycle t, a head request that waits in cycle t (it can be sent,
``lp2_req_valid`` is high and it is not sent) while ``rob_commit_ready`` is
low is urgent in cycle t + 1, whatever its count of waited cycles. It is then
sent in cycle t + 1 with ``lp2_req_grant`` low, unless a squash removes it at
that edge. The rule sets the same urgent flag as the count, so a cycle in
which the request is sent clears it, and ``dc_rx_valid`` still depends on
``lp2_req_valid`` alone within the cycle. While ``rob_commit_ready`` stays low
and load pipe 2 asks in every cycle, the queue therefore sends a read in every
second cycle for as long as its next request can be sent. CNT_URGENT counts
the reads sent as urgent by either rule. With URGENT_STALL clear the port
behaves as in release 1.1, cycle for cycle.

The bit lets software keep a long URGENT_WAIT for ordinary traffic and still
drain the re-execution queue at once when commit is held back. Because the
ready rule keeps two slots in reserve, commit is held back at 15 busy slots
with no flagged load in flight and at fewer with loads in flight, so the rule
follows ``rob_commit_ready`` and not a full queue.

The cache answers each request exactly once, no earlier than two cycles after
it, in any order. The block selects the doubleword by paddr[3] (bits [63:0]
for 0) and compares the masked bytes.

Throughput
----------

With traffic as the plan states, the block sustains two write-backs, two
commits, two filter checks and one re-execution per cycle, and takes three
write-backs and three commits in one cycle at peak.

Registers
---------

The registers sit behind a 32-bit AHB-Lite slave on ``hclk``. Only word
accesses (``ahb_hsize`` = 010, ``ahb_haddr[1:0]`` = 00) to the addresses below
are accepted. Any other access, and an access to a core register while the core
is in reset, ends with a two-cycle ERROR response. ``ID`` answers with no wait
state. The other registers are in the core clock domain and are reached through
a request and acknowledge handshake, with ``ahb_hreadyout`` low until the
answer arrives. IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - RO
     - 0x4C51_1080
     - [31:16] 0x4C51, [15:8] re-execution queue depth (16), [7:0] ``LQ_DEPTH`` mod 256
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0100
     - control fields, in the table below
   * - 0x08
     - STATUS
     - RO
     - 
     - [0] clear busy; [15:8] allocated entries; [20:16] busy re-execution slots
   * - 0x0C
     - SSN
     - RO
     - 0
     - [15:0] ``ssn_now``; [31:16] ``ssn_committed``
   * - 0x10
     - CNT_ALLOC
     - RW
     - 0
     - loads allocated
   * - 0x14
     - CNT_RETIRE
     - RW
     - 0
     - loads released
   * - 0x18
     - CNT_CHECK
     - RW
     - 0
     - filter checks made
   * - 0x1C
     - CNT_HELD
     - RW
     - 0
     - held verdicts
   * - 0x20
     - CNT_REEXEC
     - RW
     - 0
     - re-execution results
   * - 0x24
     - CNT_MISMATCH
     - RW
     - 0
     - re-execution mismatches
   * - 0x28
     - CNT_VFLUSH
     - RW
     - 0
     - flush verdicts (queue full)
   * - 0x2C
     - CNT_CLEAR
     - RW
     - 0
     - cycles in which a filter clear starts, the one after reset included
   * - 0x30
     - CNT_WBWAIT
     - RW
     - 0
     - write-backs that entered a write buffer, counted as they enter, also when
       a squash drops them later
   * - 0x34
     - CNT_URGENT
     - RW
     - 0
     - cache reads sent as urgent

.. list-table:: CTRL fields
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - meaning
   * - 0
     - FILTER_BYPASS
     - RW
     - 0
     - hold every flagged load
   * - 1
     - CLEAR
     - W
     - 0
     - write 1 to start a clear of both filters; reads 0
   * - 2
     - URGENT_STALL
     - RW
     - 0
     - release 1.5: the head re-execution request is also urgent after a cycle in which it waited with ``rob_commit_ready`` low (see Re-execution and the cache port); reads 0 and ignores writes in releases 1.0 to 1.4
   * - 3
     - 
     - RO
     - 0
     - reserved
   * - 8:4
     - URGENT_WAIT
     - RW
     - 16
     - cycles that the head re-execution request waits before it takes the read port from load pipe 2, 1 to 31; a write of 0 loads 16
   * - 31:9
     - 
     - RO
     - 0
     - reserved

Outside the last data cycle of a read that ends with OKAY, ``ahb_hrdata``
keeps its value: the data of the last such read, or zero after a fabric reset.

The core side takes each core-register access in one core cycle. That cycle
begins no earlier than the fourth rising ``clk`` edge after the ``hclk`` edge
that ends the first cycle of the data phase, and it ends before the ``hclk``
edge that lies four edges before the edge that ends the transfer. A read returns the
register's value in that cycle. A CTRL write takes effect at its end, so
CTRL.CLEAR starts a clear in the next cycle (see Filter clear). The bounds
follow from the crossing: the request toggle passes three ``clk`` flops and
one register before the access, and the answer passes three ``hclk`` flops
and the slave's ready register before the transfer ends. A synchronizer that
resolves late only moves the access later and the end of the transfer later
still.

A CTRL write sets FILTER_BYPASS, URGENT_STALL and URGENT_WAIT together. A
FILTER_BYPASS write applies to every flagged load requested in the core cycle
of the access or later, and can apply to one requested in the cycle before.
URGENT_WAIT takes the written value from 1 to 31 as it is, and a written 0
loads 16, so that software that writes zeros in bits 8:4 when it sets
FILTER_BYPASS or CLEAR keeps the wait of 16 cycles. A read returns the value
in use. Bit 3 and bits 31:9 read 0 and ignore writes.

Releases 1.0 to 1.4 ignore writes to CTRL[2]. From release 1.5 on, software
that writes ones to reserved bits (0xFFFF_FFFD, for example, which reads back
as 0x0000_01F5) sets URGENT_STALL, and it must write bit 2 as 0 to keep the
arbitration of release 1.1.

Counters count modulo 2^32. A write to a counter sets it to zero, whatever the
data. An event in the cycle of that write is lost. Writes to ID, STATUS and SSN
complete with OKAY and change nothing.

Resets
------

``rst_n`` may be asserted at any time. It is released through a two-flop
synchronizer in the ``clk`` domain, which it resets synchronously.
``hresetn`` may be asserted at any time and must be released synchronously to
``hclk``, just after a rising edge, as AHB-Lite asks. The slave uses it
directly as its synchronous reset. Where a reset acts in the other clock
domain (``hresetn`` on the core side of the register crossing, ``rst_n`` on the
fabric side), both its assertion and its release pass through a two-flop
synchronizer of that domain, so it takes effect there two or three cycles of
that clock later.

A core reset (``rst_n`` low) alone:

- empties the queue, the re-execution queue and the write buffers, and
  returns ``ssn_now``, ``ssn_committed`` and the counters to zero and CTRL to
  its reset value (URGENT_WAIT 16, FILTER_BYPASS and URGENT_STALL 0),
- drops every pending verdict, result and cache request, and every response
  that arrives during it,
- holds ``alloc_ready``, ``wbN_ready``, ``stc_ready`` and
  ``rob_commit_ready`` low while in reset and after the release until the clear
  that the reset starts has written zero into every filter word, and raises
  them together in the cycle that begins at the 132nd rising ``clk`` edge
  after ``rst_n`` rises, keeps ``lp2_req_grant`` high and ``dc_rx_valid``
  low, and ignores invalidations while in reset and may ignore or stamp them
  during that clear (no load can be in the queue then, and the clear must not
  be held off by invalidations in every cycle),
- ends with ERROR a core-register access that the core has not answered
  before the fabric side sees the reset, or that starts during it; ``ID``
  still answers.

The cache is reset with the core, so no response from before a core reset
arrives after it.

A core-register access is answered with ERROR until the fabric side has seen
the core's release, two ``hclk`` edges after ``rst_n`` rises. An access in the
first ``hclk`` cycle after a core reset therefore ends with ERROR, and the
next one completes normally.

A fabric reset (``hresetn`` low) alone resets the AHB-Lite slave and, through
its synchronizer in the ``clk`` domain, the core side of the crossing.
Counters and CTRL keep their values. ``ahb_hreadyout`` is high while
``hresetn`` is low, and an address phase that ends at the first ``hclk`` edge
after the release is taken normally. A register request that is already in
the crossing when ``hresetn`` falls is either carried out whole or dropped.

Each reset must stay low for at least four cycles of both clocks, so that a
request already in the crossing is dropped or answered before the release.
The crossing carries a toggle bit, so an answer from before a reset never
completes a later access. The request and answer toggles pass three flops,
one more than the reset synchronizers, so a reset is seen on the other side
no later than a toggle change from the same moment.

Scan
----

``scan_en`` high shifts every scan chain by one bit per clock edge. There are
16 chains, each in one clock domain; the layout stitches them, and their order
is given in the integration notes. In functional operation ``scan_en`` must be
low.
