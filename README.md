# Saramacca-LQ

Saramacca-LQ is the load queue of one core of a 64-core server processor. It
holds every load from allocation to retirement without an address CAM: loads
whose write-back says an older store address was unresolved are checked at
commit against a store-sequence filter and an invalidation filter, and a load
whose filter stamp is newer than its own is re-executed through the data
cache and compared by value. The block takes four allocations, three
write-backs and three commits per cycle, keeps 128 entries, and is closed flat
on ASAP7 at 850 MHz with eight SRAM macros.

![Placed block](doc/images/placed.png)

The picture is the placed block of run place-2 (die 172.8 x 86.4 um; macro
pairs along the north edge, interface pins on the south edge, AHB-Lite, clocks
and scan on the west edge), drawn by `make picture` and reduced in size.

## Targets and results

Figures come from commit b1f5bb2 unless a row says otherwise. The run records
are in [runs/](runs/runs.rst). Timing figures are placement estimates with
ideal clocks; nothing is routed yet.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | +49.5 ps, TNS 0 (placed) | place-2 |
| setup, shift | slack >= 0 | +948.5 ps (placed) | place-2 |
| hold, SS and FF, 8 ps | slack >= 0 | not run (no clock tree yet) | |
| clock skew, insertion | 80 ps, 350 ps | not run | |
| SLVT share | at most 28% of cells | 2.3% (synthesis) | place-2 |
| outline | 2:1, long edge south, 52% | 172.8 x 86.4 um die, 51.9% at synthesis, 58.4% placed | place-2 |
| cells | about 48,000 placed | 37,171 synthesized, 40,768 placed before the tree | place-2 |
| static IR drop | 3% per rail, 2 mW per macro | not run | |
| manufacturability rules | zero violations routed | applied at placement; not routed | |
| verdict latency | at most 5 cycles | 5 | bench workload |
| flush latency | at most 4 cycles | 3 | bench workload |
| write-backs per cycle | at least 2.0, peak 3 | 2.004, peak 3 | bench workload |
| commits per cycle | at least 2.0, peak 3 | 2.707, peak 3 | bench workload |
| filter checks per cycle | at least 2.0 | 2.015 | bench workload |
| re-executions per cycle | at least 1.0 | 1.000 | bench workload |
| write-backs, random order | reported | 2.007 | bench workload |
| checks, random addresses | reported | 1.370 | bench workload |
| equivalence, placed netlist to RTL | proved | proved | place-2 |
| mutants | 26 of 30 and 14 of 20 | 19 of 30 and 15 of 20 | mutants_first_draw |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review table, the two protocol
models, the RTL at full size, the self-checking testbench (ten runs, all
passing, all throughput and latency figures met), the constraints for both
modes, and the flow through detailed placement with scan, which meets setup at
the slow corner.

Open: the clock tree, routing, GDS and a whole sign-off run; hold, skew,
IR drop and the manufacturability rules in a routed database; the mutant check
(listed in `signoff/pending`); coverage. The block is not signed off.

## Use

The tools the project needs are `signoff` (the sign-off command), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator, and
Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the sign-off's function checks on the RTL (lock, design, bench,
mutants), synthesis and the layout flow through detailed placement with the
floorplan and log checks, equivalence of the placed netlist with the RTL, and
the early sign-off of the placed layout.

Other targets: `make bench` (the testbench runs), `make model` (the protocol
models, outside CI), `make synth`, `make place`, `make picture`,
`make check-floorplan`.

Documents are in [doc/](doc/index.rst).
