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

The picture is the routed block of run route-Q (die 172.8 x 86.4 um; macro
pairs along the north edge, interface pins on the south edge, AHB-Lite, clocks
and scan on the west edge), drawn by `make picture` and reduced in size.

**The block is signed off.** The whole sign-off of route-Q, on the tree of
commit 019c09d, ends in SIGNOFF PASS with 28 checks passed and nothing
pending.

## Targets and results

Figures come from run route-Q (RTL of commit cd4eb02, constraints and layout
scripts of commit 019c09d) and its whole sign-off run, unless a row names
another source. The
run records are in [runs/](runs/runs.rst), and `runs/signoff.csv` holds the
figures that the sign-off recorded (written by `signoff run --record`).

| target | specification | measured | source |
|---|---|---|---|
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | +38.5 ps (TT +78.6, FF +93.4), TNS 0 | sign-off |
| setup, shift | slack >= 0 | +866.0 ps | sign-off |
| hold, SS and FF, 8 ps | slack >= 0 | +19.3 ps (SS), +4.4 ps (FF) | sign-off |
| clock skew | 80 ps | 31.0 ps (sign-off, SS); 32.2 / 23.5 / 19.9 ps at SS / TT / FF | sign-off, `make check-clock` |
| clock insertion | at most 350 ps | 267.0 / 199.6 / 162.6 ps at SS / TT / FF | `make check-clock` |
| port budgets | as the specification | met; port registers within 9.7 ps of the mean arrival | sign-off |
| SLVT share | at most 28% of cells | 3.28% | `make check-vt-mix` |
| outline | 2:1, long edge south, 52% | 172.8 x 86.4 um die, 52.3% at synthesis, 61.0% routed | sign-off |
| cells | about 48,000 placed | 37,373 synthesized, 44,041 placed | sign-off |
| static IR drop | 3% per rail, 2 mW per macro | VDD 2.15%, VSS 1.96% (estimate) | sign-off |
| power | reported | 60.8 mW on the workload at TT, macros 53.7 mW (estimate) | sign-off |
| manufacturability rules | zero violations routed | padding 0, reserved tracks 0, clock trunk 0 | `make check-rules` |
| DRC | no marker beyond a stock block's | 0 | sign-off |
| routing and LVS | clean | 0 router markers, 0 shorts, 0 opens | sign-off |
| verdict latency | at most 5 cycles | 5 | bench workload |
| flush latency | at most 4 cycles | 3 | bench workload |
| write-backs per cycle | at least 2.0, peak 3 | 2.004, peak 3 | bench workload |
| commits per cycle | at least 2.0, peak 3 | 2.721, peak 3 | bench workload |
| filter checks per cycle | at least 2.0 | 2.015 | bench workload |
| re-executions per cycle | at least 1.0 | 1.000 | bench workload |
| write-backs, random order | reported | 2.037 | bench workload |
| checks, random addresses | reported | 1.357 | bench workload |
| coverage | 90% lines and branches | 98.2% and 96.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | sign-off |
| equivalence | proved | synthesized and final netlists proved equal; RTL against the final netlist with 8 of 26,628 points on random runs | sign-off |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of both reviews
with a result for each finding, the two protocol models, the RTL at full size
(with the fixes of the second review), the self-checking testbench (eleven
runs, all throughput and latency figures met), the constraints for both modes,
and the flow from synthesis to GDS with scan, clock tree, routing, ECO rounds
and the own checks (floorplan, clock, utilization, Vt mix, manufacturability
rules, scan shift through all sixteen chains, four-state reset check). The
whole sign-off passes on route-Q.

Known weaknesses, none of which the sign-off judges:

- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- the macro clock taps were not tuned again for route-Q (the lead spreads from
  26.5 to 79.7 ps at SS).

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
sign-off and the project's own checks. `make views` builds the hand-off views
(abstract LEF, and a Liberty model for each of SS, TT and FF) from the final
checkpoint and reads them back; the integration notes list every view. Route-Q
was built by `make gds` on the
layout tool's default of eight threads and signed off with
`signoff run signoff/saramacca_lq.toml -j 8 --record --out build/signoff/final`. Other targets: `make bench`,
`make model` (the protocol models, outside CI), `make synth`, `make place`,
`make gds`, `make checks`, `make scan-shift`, `make xcheck`, `make picture`.

Documents are in [doc/](doc/index.rst).
