# Saramacca-LQ

Saramacca-LQ is the load queue of one core of a 64-core server processor. It
holds every load from allocation to retirement without an address CAM: loads
whose write-back says an older store address was unresolved are checked at
commit against a store-sequence filter and an invalidation filter, and a load
whose filter stamp is newer than its own is re-executed through the data
cache and compared by value. The block takes four allocations, three
write-backs and three commits per cycle, keeps 128 entries, and is closed flat
on ASAP7 at 850 MHz with eight SRAM macros.

![Routed block](doc/images/routed.png)

The picture is the routed block of run route-M (die 172.8 x 86.4 um; macro
pairs along the north edge, interface pins on the south edge, AHB-Lite, clocks
and scan on the west edge), drawn by `make picture` and reduced in size.

**The block is not signed off.** The whole sign-off of route-M ends in
SIGNOFF FAIL on routing and LVS at the pins of the two SSBF macros, and the
mutant check is open. The RTL is frozen at commit e4c7b9f.

## Targets and results

Figures come from run route-M (layout of commit 42bdd86, frozen RTL) and its
whole sign-off run, unless a row names another run. The run records are in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the figures that the
sign-off recorded (written by `signoff run --record`).

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | +75.3 ps, TNS 0 | route-M |
| setup, shift | slack >= 0 | +961.6 ps | route-M |
| hold, SS and FF, 8 ps | slack >= 0 | +22.7 ps (SS), +3.8 ps (FF) | route-M |
| clock skew | 80 ps | 35.1 ps (sign-off, SS); 34.3 / 26.0 / 25.8 ps at SS / TT / FF | route-M |
| clock insertion | at most 350 ps | 269.4 / 200.7 / 166.5 ps at SS / TT / FF | route-M |
| port budgets | as the specification | met; port registers within 21 ps of the mean arrival | route-M |
| SLVT share | at most 28% of cells | 1.2% | route-M |
| outline | 2:1, long edge south, 52% | 172.8 x 86.4 um die, 51.9% at synthesis, 61.1% routed | route-M |
| cells | about 48,000 placed | 37,171 synthesized, 44,162 placed | route-M |
| static IR drop | 3% per rail, 2 mW per macro | VDD 2.15%, VSS 1.96% (estimate) | route-M |
| power | reported | 60.9 mW on the workload at TT, macros 53.7 mW (estimate) | route-M |
| manufacturability rules | zero violations routed | padding 0, reserved tracks 0, clock trunk 0 | route-P with the ECO trunk step |
| DRC | no marker beyond a stock block's | 0 | route-M |
| routing and LVS | clean | 0 router markers, 0 shorts, 0 LVS short groups (sign-off routing and LVS only) | route-N |
| verdict latency | at most 5 cycles | 5 | bench workload |
| flush latency | at most 4 cycles | 3 | bench workload |
| write-backs per cycle | at least 2.0, peak 3 | 2.004, peak 3 | bench workload |
| commits per cycle | at least 2.0, peak 3 | 2.707, peak 3 | bench workload |
| filter checks per cycle | at least 2.0 | 2.015 | bench workload |
| re-executions per cycle | at least 1.0 | 1.000 | bench workload |
| write-backs, random order | reported | 2.007 | bench workload |
| checks, random addresses | reported | 1.370 | bench workload |
| coverage | 90% lines and branches | 98.0% and 96.2% | route-M |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20 | route-M |
| equivalence | proved | placed and final netlists proved equal | route-M |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review table with a result for
each finding, the two protocol models, the RTL at full size (frozen), the
self-checking testbench (eleven runs, all throughput and latency figures met,
coverage above 90%), the constraints for both modes, and the flow from
synthesis to GDS with scan, clock tree, routing, ECO rounds and the own checks
(floorplan, clock, utilization, Vt mix, manufacturability rules, scan shift
through all sixteen chains, four-state reset check). Timing, IR drop, DRC,
electrical and clock checks pass at sign-off on route-M. Routing and LVS pass
on route-N, which blocks vias on the SSBF macro pins, and the rest of the
sign-off has not run on that layout yet.

Open, in `signoff/pending`: the mutant check, 25 of 30 against 26.

## Use

The tools the project needs are `signoff` (the sign-off command), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Verilator, and
Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the sign-off's function checks on the RTL (lock, design, bench,
coverage, mutants), synthesis and the layout flow through detailed placement
with the floorplan and log checks, equivalence of the placed netlist with the
RTL, and the early sign-off of the placed layout.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and the project's own checks. Other targets: `make bench`,
`make model` (the protocol models, outside CI), `make synth`, `make place`,
`make gds`, `make checks`, `make scan-shift`, `make xcheck`, `make picture`.

Documents are in [doc/](doc/index.rst).
