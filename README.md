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

The picture is the routed block of run route-R (die 172.8 x 86.4 um; macro
pairs along the north edge, interface pins on the south edge, AHB-Lite, clocks
and scan on the west edge), drawn by `make picture` and reduced in size.

**Release 1.0. The block is signed off.** The release run rebuilt route-R
from a clean checkout of commit a9a87ab (`make signoff` and `make views`), and
its whole sign-off ends in SIGNOFF PASS with 28 checks passed and nothing
pending. The [closure note](doc/closure.rst) gives every class with its target
and run, and the [release notes](doc/release_notes.rst) what 1.0 delivers.

## Targets and results

Figures come from the release run of route-R on commit a9a87ab, unless a row
names another source. The run records are in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the figures that the
sign-off recorded (written by `signoff run --record`).

| target | specification | measured | source |
|---|---|---|---|
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | WNS +29.5 ps (TT +78.5, FF +93.3), TNS 0 | sign-off |
| setup, register to register, SS | slack >= 0 | clk +29.5 ps, hclk +1,426.0 ps | `make timing-classes` on the sign-off's parasitics |
| setup, shift | slack >= 0 | +864.8 ps | sign-off |
| hold, SS / TT / FF, 8 ps | slack >= 0 | +18.8 / +8.0 / +1.9 ps | sign-off |
| clock skew | 80 ps | 24.3 ps (sign-off, SS); 26.0 / 19.7 / 16.4 ps at SS / TT / FF | sign-off, `make check-clock` |
| clock insertion | at most 350 ps | 268.5 / 200.5 / 162.9 ps at SS / TT / FF | `make check-clock` |
| macro clock leads | set from each macro's paths | 7 to 77 ps at SS; worst path through a macro +164.6 ps (estimate) | `make check-clock`, `make timing-classes` |
| port budgets | as the specification | met; port registers within 7.4 ps of the mean arrival | sign-off |
| SLVT share | at most 28% of cells | 4.14% | `make check-vt-mix` |
| outline | 172.8 x 86.4 um, 2:1, 52% at synthesis | 14,930 um2 die, 52.3% at synthesis, 61.0% routed | sign-off |
| cells | about 44,000 placed | 37,373 synthesized, 44,033 placed | sign-off |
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
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; 17 also caught by the read checker of `make bench` | sign-off, `make bench` |
| equivalence | proved | synthesized and final netlists proved equal; RTL against the final netlist with 8 of 26,628 points on random runs | sign-off |
| hand-off constraints | stand alone, same timing | both modes within 1 ps of the flow's at SS, TT and FF | `make check-handoff-sdc` |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of both reviews
with a result for each finding, the two protocol models, the RTL at full size,
the self-checking testbench (eleven runs, all throughput and latency figures
met), the constraints for both modes and their stand-alone hand-off copies,
the flow from synthesis to GDS with scan, clock tree, routing, ECO rounds and
the own checks (floorplan, clock, utilization, Vt mix, manufacturability
rules, scan shift through all sixteen chains, four-state reset check), and the
hand-off views. The whole sign-off passes on route-R.

Open, none of which the sign-off judges as failing:

- mutant 26 (the dropped bit of a free re-execution slot) survives; no port
  sequence was found that shows it;
- mutant 17 (address bank 0 read every cycle) survives the sign-off's bench,
  which may not bind the macro read checker that `make bench` runs;
- the sign-off's comparison of the final netlist with the RTL leaves 8 of
  26,628 points (bits 1 to 4 of two slot counts) to random runs;
- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- hold at FF is +1.9 ps, on the scan input of the core reset synchronizer;
- the hand-off shift constraints cannot be timed in OpenSTA, which passes no
  edge through the kit's clock gates while `scan_en` holds them open.

## Use

The tools the project needs are `signoff` (the sign-off command), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA and KLayout,
Verilator, and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the sign-off's function checks on the RTL (lock, design, bench,
coverage, mutants), synthesis and the layout flow through detailed placement
with the floorplan and log checks, equivalence of the placed netlist with the
RTL, and the early sign-off of the placed layout.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the whole
sign-off and the project's own checks, and writes the class tables of the
timing from the run's parasitics. `make views` builds the hand-off views (GDS,
netlist, SPEF, abstract LEF, a Liberty model for each of SS, TT and FF, and
stand-alone constraints for both modes) in `build/views` and reads them back;
the LEF and the Liberty models are also committed in `views/`, and `make
update-views` refreshes them after a new layout. Route-R was built and signed
off by `make signoff SIGNOFF_FULL_JOBS=8 SIGNOFF_FLAGS=--record` from a clean
checkout, on the layout tool's default of eight threads. Other
targets: `make bench`, `make model` (the protocol models, outside CI), `make
synth`, `make place`, `make gds`, `make checks`, `make timing-classes`, `make
scan-shift`, `make xcheck`, `make picture`.

Documents are in [doc/](doc/index.rst).
