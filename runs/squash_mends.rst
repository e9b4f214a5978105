Squash mends on the spare base (mend-A)
=======================================

Three defects of the RTL of release 1.0 were shown at the ports against the
interface specification. They are in every configuration built from it, the
metal-only fix of release 1.5 included. We mended them in the RTL and in the
patches of ``eco/`` and ``eco/metal/``, added a test for each, and laid out
the delivered configuration once with the mend: the spare base, whose source
now holds the fix's CTRL.URGENT_STALL as well (specification, "Spare base").
mend-A is that layout and release 1.6.

Defects and mends
-----------------

- Check pointer (high). With the oldest load at entry 20, all 128 loads
  requested and the oldest waiting for its response, a squash of entry 65
  left the check pointer at the old tail, and the next request's verdicts
  named entries 20 to 22. ``lq_commit`` decided whether the pointer lay
  beyond the squash index from its distance to the release pointer, which is
  0 both with none and with all 128 requested. The check and release
  pointers now carry a lap bit.
- Re-execution request (medium). The queue and the arbiter saw the
  registered copy of the squash port, so a removed request in the request
  register was sent in the cycle after the squash when load pipe 2 was idle
  or the request was urgent, and a squash at the edge where the head turned
  urgent still dropped ``lp2_req_grant``. The request that the register
  holds next is now tested against the squash on the pins, and the result is
  the registered valid that the arbiter sees and its kept term.
- Allocated count (medium). A group presented with ``alloc_ready`` high in
  the squash cycle was added to the count and taken out only at the end of
  the next cycle, so STATUS[15:8] read 16 for a queue that had held 12 and
  then none. The count, the tail and the A0 valid bits now take the squash
  on the pins at the end of its cycle.

The other users of the registered squash were read against the interface:
write-back, commit requests, verdicts, results, flushes and responses may see
the squash a cycle late, because no request can name a removed load in the
cycle after the squash and the interface allows removed loads' verdicts and
results up to that cycle. The re-execution queue's head and tail pointers,
the write buffers and the SSBF queues already tell full from empty.

Tests
-----

The three tests (``+test=squash_full``, ``+test=squash_port`` and
``+test=squash_status``, specification of the bench in the verification
notes) were written from the interface sentences and run on the RTL before
and after the mend, in 1.0, 1.1 and 1.5. Before the mend each failed:

::

   BENCH FAIL cycle 359: verdict lane 0 names entry 20, expected 65 in program order
   cache read of block 0004012061 for entry 12 in cycle 242, removed by the squash in cycle 241
   squash of the waiting head, entry 18, with rob_commit_ready low: cache read of block
     0004014004 for entry 18 in cycle 3380, removed by the squash in cycle 3379
   STATUS[15:8] reads 16 for a core-side access in cycles 978 to 978, in which the queue
     held 0 (squash in cycle 977)

Under ``make bench`` the first test stops a cycle earlier on the old RTL, on
the macro read checker (an address read whose data the block does not use),
because the block checks entry 20 again. After the mend all three pass in
the three sources, and so does every existing run. In the base's sign-off
they run after the corners test (``+test=corners +squash``), since the
sign-off takes at most twelve runs.

Layout runs
-----------

Before the mend was ready, mend-trial laid out the base with the fix's RTL
alone, at four layout threads, to see whether the fix's function closes in a new
layout of the base and whether the frozen comparison can start from the 1.0
flow's pin plan. It did: the sign-off's slack check gave +54.0 ps of setup
at SS and +8.4 ps of hold at FF, and the frozen, crossing, structure and
equivalence checks passed on it. mend-A then laid out the mended RTL from
commit 8cbf560 at eight layout threads, from synthesis to GDS in one make
call of about eight minutes. Global routing had no overflow, detailed
routing ended with 0 violations, and the flow's timer gave +16.7 ps of setup
at SS and +9.5 ps of hold at FF after the ECO stage, against the sign-off's
+52.6 and +12.3 ps (the flow's timer is pessimistic on the arbiter's input
to output path).

================================  ===============  ============  ===============
figure                            spare-C (1.4)    mend-trial    mend-A (1.6)
================================  ===============  ============  ===============
synthesized cells                 37,255                         38,453
placed logic cells                46,147                         46,084
spare groups                      49                             50
setup, func, SS (ps)              +51.3            +54.0         +52.6
hold, func, FF (ps)               +10.9            +8.4          +12.3
ROB commit and squash in (ps)     +114.1                         +63.1
core registers, setup SS (ps)     +69.8                          +77.4
shift setup, SS (ps)              +756.5                         +813.0
clock skew, SS (ps)               26.8                           26.2
clock insertion, SS (ps)          222.1                          234.2
SLVT share                        4.04%                          4.91%
utilization (floorplan check)     61.8%                          61.5%
static IR drop                    2.15%                          2.15%
power, workload at TT             61.4 mW                        61.25 mW
================================  ===============  ============  ===============

mend-trial's column holds only what its slack check measured. The squash
paths now set the worst path of the ROB inputs: ``rob_squash_valid`` into
``u_alloc.count_q[7]`` with +63.1 ps, 420.6 ps of delay against the 590 ps
budget. The worst setup of the block stays the arbiter path from
``lp2_req_valid`` to ``dc_rx_valid`` (+52.6 ps), and the worst hold at FF is
a scan path inside the re-execution queue (+12.3 ps), so both fix margins of
the base (40 ps and 5 ps) hold.

Recording run
-------------

mend-A was signed off and recorded in the main checkout on commit 9546fc5
(``make signoff-spare SPARE_SIGNOFF_FLAGS=--record``, 35 minutes for the
sign-off):

::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=38453 die_area_um2=14930 cell_area_um2=7037.1 power_mw=61.253
     period_ns=1.176 setup_slack_ns=0.052556 hold_slack_ns=0.012308
   SIGNOFF PASS saramacca_lq_spare: 30 passed; not applicable: antenna, levels, faults, record

Coverage is 98.2% of lines and 96.7% of branches. The mutant draw leaves
mutants 17 and 26 as before (28 of 30, 20 of 20). The equivalence of the RTL
rests on random runs at 8 of 26,777 compare points
(``u_reexec.available_q`` among them), as in earlier releases. The own
checks that followed passed: clock (skew 26.2 / 19.9 / 18.9 ps and insertion
234.2 / 178.4 / 150.7 ps at SS / TT / FF), utilization, thresholds, rules (0
violations), the spare check (50 complete groups, the farthest function cell
17.5 um from one), the floorplan check, the hand-off constraints (six pairs
within 1.0 ps), the scan shift through all 16 chains, the X check, the class
tables, ``make spare-bench`` (sixteen runs with the model's replays and its
self-test) and the three mutants of the stall term.

Release run
-----------

The release run cloned commit 649fabd into a clean folder with an empty
build folder and ran ``make signoff SPARE_SIGNOFF_FLAGS=--release`` at eight
layout threads and eight sign-off jobs. It rebuilt the pin plan and mend-A's
layout to the same final DEF (sha-256 3ce763ab), and the sign-off passed:

::

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS saramacca_lq_spare: 31 passed; not applicable: antenna, levels, faults

Every own check, ``make spare-bench`` and the three stall mutants passed
after it, and the make call ended with status 0 after 76 minutes (the
sign-off 39), with at most 18.1 GB of memory in use on the machine.

Not run: a gate-level simulation with the layout's delays, and the
configurations other than the spare base, which are not rebuilt with the
mend (release notes).
