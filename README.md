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

The picture is the routed block of release 1.1, the ECO on run route-R (die
172.8 x 86.4 um; macro pairs along the north edge, interface pins on the
south edge, AHB-Lite, clocks and scan on the west edge), drawn by `make
eco-picture` and reduced in size. The ECO added 81 cells to route-R and moved
none.

**Release 1.1. The block is signed off.** Release 1.1 makes the urgency wait
of the cache read port a register field (CTRL.URGENT_WAIT) and was made as a
functional ECO on the routed database of 1.0 ([ECO note](doc/eco.rst)). The
release run rebuilt 1.0 from a clean checkout of commit 7160658, applied the
ECO and ran the whole sign-off of both: the ECO's configuration with
`--release` ends in SIGNOFF PASS with nothing pending, and 1.0's ends in
SIGNOFF PASS with its figures within its record and its final DEF the same
file as route-R's, so 1.0 rebuilds unchanged.
Release 1.0 was route-R itself, signed off from commit a9a87ab. The
[closure note](doc/closure.rst) gives every class with its target and run,
and the [release notes](doc/release_notes.rst) what each release delivers.

## Targets and results

Figures are those of the ECO (release 1.1) in the release run on commit
7160658, unless a row names another source. They equal the recording run
on commit 9e41505. The run records are in [runs/](runs/runs.rst), and
`runs/signoff.csv` holds the figures that the sign-off recorded (written by
`signoff run --record`), one set for each configuration.

| target | specification | measured | source |
|---|---|---|---|
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | WNS +29.4 ps (TT +78.5, FF +93.3), TNS 0 | sign-off |
| setup, register to register, SS | slack >= 0 | clk +29.4 ps, hclk +1,424.7 ps | `make timing-classes` on the sign-off's parasitics |
| setup, shift | slack >= 0 | +865.1 ps | sign-off |
| hold, SS / TT / FF, 8 ps | slack >= 0 | +14.9 / +5.7 / +1.1 ps | sign-off |
| clock skew | 80 ps | 24.4 ps (sign-off, SS); 26.0 / 19.7 / 16.5 ps at SS / TT / FF | sign-off, `make check-clock` |
| clock insertion | at most 350 ps | 268.6 / 200.5 / 163.0 ps at SS / TT / FF | `make check-clock` |
| macro clock leads | set from each macro's paths | 7 to 77 ps at SS, the tree of 1.0 unchanged | `make check-clock` |
| port budgets | as the specification | met; port registers within 7.5 ps of the mean arrival | sign-off |
| SLVT share | at most 28% of cells | 4.13% | `make check-vt-mix` |
| outline | 172.8 x 86.4 um, 2:1, 52% at synthesis | 14,930 um2 die, 61.1% routed | sign-off |
| cells | about 44,000 placed | 37,628 synthesized (patched RTL), 44,108 placed | sign-off |
| ECO: cells added, removed, moved | at most 81, 6 and 0 | 81, 6, 0 (none resized) | sign-off, frozen |
| ECO: nets routed again | at most 139 | 139 (12 outside the change, each with its cause) | sign-off, frozen |
| ECO: 1.0 layout kept | pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | sign-off, frozen |
| static IR drop | 3% per rail, 2 mW per macro | VDD 2.15% (estimate) | sign-off |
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
| coverage | 90% lines and branches | 98.2% and 96.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | sign-off |
| equivalence | proved | final netlist proved equal to the patched synthesis; RTL against the final netlist with 8 of 26,676 points on random runs | sign-off |
| hand-off constraints | stand alone, same timing | both modes within 1 ps of the flow's at SS, TT and FF (largest 0.68 ps) | `make check-handoff-sdc` |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of all three
reviews (the first plan, the second reading, release 1.1) with a result for
each finding, the two protocol models, the RTL at full size and its 1.1 patch,
the self-checking testbench (eleven runs for 1.0, twelve for 1.1, all
throughput and latency figures met), the constraints for both modes and their
stand-alone hand-off copies, the flow from synthesis to GDS with scan, clock
tree, routing, ECO rounds and the own checks, the functional ECO of 1.1 with
its own sign-off configuration, and the hand-off views of both releases. The
whole sign-off passes on 1.0 and on the ECO.

Open, none of which the sign-off judges as failing:

- mutant 26 (the dropped bit of a free re-execution slot) survives; no port
  sequence was found that shows it;
- mutant 17 (address bank 0 read every cycle) survives the sign-off's bench,
  which may not bind the macro read checker that `make bench` runs;
- probe draws of other mutants (seeds 2 and 3) leave survivors in units that
  1.1 did not change, which the sign-off's draw does not hold;
- the sign-off's comparison of the final netlist with the RTL leaves 8 of
  26,676 points (bits 1 to 4 of two slot counts) to random runs;
- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- hold at FF is +1.1 ps in 1.1, on `ahb_hwdata[1]` into the held request
  register, whose gated clock the new flops load (+1.9 ps in 1.0);
- the ECO met its bound of 139 routed nets exactly, with no margin; the
  stage has no timing repair step, since the change needed none;
- the worst write path into the SSBF macros lost 8 ps of setup margin in the
  ECO, with no ECO cell on it, and was not traced;
- a CTRL read in 1.1 returns URGENT_WAIT, so the one 1.0 check of CTRL's
  reset value does not hold for 1.1; every other 1.0 run passes unchanged;
- the hand-off shift constraints cannot be timed in OpenSTA, which passes no
  edge through the kit's clock gates while `scan_en` holds them open.

## Use

The tools the project needs are `signoff` (the sign-off command), the
synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA and KLayout,
Verilator, Python 3 and `patch`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It applies the ECO's patches to a copy of the RTL, model and testbench and
runs the sign-off's function checks on that copy, the released RTL (lock,
design, bench, coverage, mutants); then synthesis and the 1.0 layout flow
through detailed placement with the floorplan and log checks, equivalence of
the placed netlist with the 1.0 RTL, and the early sign-off of the placed
layout. CI passed on a clean clone of commit 22ffcda in 806 s (13.4
minutes) with no other job on the machine, 348 s of it in the function
checks. Beside the two whole sign-off runs of the release run it took 1,062 s
(commit 39e8c49). Before 1.1 it took about 30 minutes.

`make signoff` rebuilds 1.0 from a clean checkout to GDS, applies the ECO of
1.1 (`make eco`: patched copy, its synthesis, the netlist difference, the ECO
stage on the final 1.0 database, its final views and GDS), runs the whole
sign-off of both configurations (`signoff/saramacca_lq.toml` with
`SIGNOFF_FLAGS`, `signoff/saramacca_lq_eco.toml` with `ECO_SIGNOFF_FLAGS`,
side by side with `SIGNOFF_LEVEL_JOBS=2`) and the project's own checks of
both, and writes the class tables of the timing from each run's parasitics.
`make views` builds the hand-off views (GDS, netlist, SPEF, scan chain list,
abstract LEF, a Liberty model for each of SS, TT and FF, and stand-alone
constraints for both modes) of 1.1 in `build/eco/views` and of 1.0 in
`build/views`, and reads them back; the LEF and the Liberty models of 1.1 are
committed in `views/` and those of 1.0 in `views/1.0`, and `make
eco-update-views` and `make update-views` refresh them after a new layout.
Release 1.1 was built and signed off by
`make signoff SIGNOFF_LEVEL_JOBS=2 ECO_SIGNOFF_FLAGS=--release` and `make views`
from a clean checkout, on the layout tool's default of eight threads. Other
targets: `make bench`, `make model` (the protocol models, outside CI), `make
synth`, `make place`, `make gds`, `make eco-diff`, `make eco-checks`, `make
checks`, `make timing-classes`, `make scan-shift`, `make xcheck`, `make
picture`.

Documents are in [doc/](doc/index.rst).
