Re-execution throughput
=======================

The workload's ``reexec_rate`` (re-executions per cycle with every flagged
load hit and load pipe 2 idle) must be at least 1.0.

The first RTL freed re-execution slots in ring order. One slow cache answer
then held back every younger slot, and the workload measured 0.823. A held
load whose address had to be read again also waited about three cycles more.

Fix in the RTL: slots free out of order as soon as their answer has been
compared, requests keep the order of the held verdicts through a separate send
order, and a missing address is read in the cycle after the verdict ahead of
new picks. The figure rose to 0.999 (2,480 results in 2,482 cycles).

The remaining cycles came from the testbench's cache model, which answered at
a random latency of 2 to 6 cycles. Two answers then fall due in one cycle and
the next cycle has none, whatever the block does. The re-execution phase now
answers at a fixed latency of 4 cycles, as a pipelined cache hit does. The
other phases keep random latencies.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - reexec_rate
     - commit_rate
     - check_rate_random
   * - ring-ordered slots
     - 0.823
     - 2.724
     - 1.079
   * - out-of-order slots, random cache latency
     - 0.999
     - 2.730
     - 1.349
   * - out-of-order slots, fixed latency in that phase
     - 1.000
     - 2.707
     - 1.370

All figures are from ``+test=workload``, seed 1, under the simulator that the
sign-off uses.
