# Saramacca-LQ

Saramacca-LQ is the load queue of one core of a 64-core server processor. It
holds every load from allocation to retirement without an address CAM: loads
whose write-back says an older store address was unresolved are checked at
commit against a store-sequence filter and an invalidation filter, and a load
whose filter stamp is newer than its own is re-executed through the data
cache and compared by value. The block takes four allocations, three
write-backs and three commits per cycle, keeps 128 entries, and is closed flat
on ASAP7 at 850 MHz with eight SRAM macros, at 1.0 GHz as a speed grade on
the same outline and pins, at 850 MHz as a compact derivative on an outline
with 13% less die area, at 850 MHz as a base with spare cells for
metal-only fixes on 1.0's outline and pins, and as a first metal-only fix on
that base. The delivered configuration is that base laid out again with the
fix's function and the mends of three squash defects in its RTL (release
1.6).

![Routed spare base, release 1.6](doc/images/routed_spare.png)

The picture is the routed spare base of release 1.6 (die 172.8 x 86.4 um;
macro pairs along the north edge, interface pins on the south edge,
AHB-Lite, clocks and scan on the west edge), drawn by `make spare-picture`
with its 50 spare groups (red on the core clock, blue on the fabric clock).
The metal-only fix of release 1.5, release 1.1, the 1.0 GHz grade and the
compact derivative are in
[doc/images/routed_metal.png](doc/images/routed_metal.png),
[doc/images/routed.png](doc/images/routed.png),
[doc/images/routed_1ghz.png](doc/images/routed_1ghz.png) and
[doc/images/routed_compact.png](doc/images/routed_compact.png).

**Release 1.6. Signed off: SIGNOFF PASS with `--release` for the spare base, the delivered configuration, in a clean run of commit 649fabd (31 passed, goals 12 of 12, record 34 of 34); nothing is pending.**

Release 1.6 mends three defects of the RTL that every earlier release
carries: a squash while the queue is full and all 128 loads have been
requested left the check pointer at the old tail, so later verdicts named
other entries; a re-execution request that a squash removed was still sent,
or still turned urgent, in the cycle after the squash; and STATUS counted an
allocation group that a squash dropped. The mend is in the RTL of 1.0 and in
the patches of 1.1 and 1.5, each defect has a bench test that failed before
it, and the delivered configuration, the spare base with the function of
1.5 (CTRL[2] URGENT_STALL) in its RTL, was laid out once with it (run record
[Squash mends on the spare base](runs/squash_mends.rst)). Its outline, pins
and LEF footprint are 1.1's, as for 1.4 and 1.5, so chip integration can swap
it in. Releases 1.0 to 1.5 are not rebuilt with the mend and carry the three
defects ([release notes](doc/release_notes.rst)). They were signed off at
their release commits: 1.0 to 1.4 at c6246f6 and the metal-only fix of 1.5
at 5694b8b, whose ECO and fix scripts run at commit e174c51. The [closure
note](doc/closure.rst) gives every class with its target and run.

## Targets and results

The figures are those of mend-A's recording run on commit 9546fc5, the
layout built from commit 8cbf560 at eight threads (final DEF sha-256
3ce763ab); the release run of commit 649fabd rebuilt the same final DEF and
its sign-off compared all 34 recorded figures equal. The 1.4 column is
the base as laid out with the RTL of 1.1, from its own release run. The
limits are 1.1's. `runs/signoff.csv` holds the figures that the sign-off
recorded (written by `signoff run --record`), one set for each configuration.

| target | specification | 1.6, spare base with the mend | 1.4, spare base | source |
|---|---|---|---|---|
| outline, pins | 1.0's, LEF footprint of 1.1 | 172.8 x 86.4 um, 14,930 um²; ports, pins, order and outline as the 1.0 flow's pin plan; LEF equal to 1.1's | the same | sign-off, frozen; `make check-notes` |
| function | the interface specification, with CTRL[2] URGENT_STALL | 1.5's function with the three squash mends | 1.1's function, without the mends | bench |
| squash tests | fail before the mend, pass after it | `squash_full`, `squash_port`, `squash_status` pass; each failed on the RTL of 1.0, 1.1 and 1.5 before the mend | | bench, `make bench` |
| spare cells | groups within 20 um of every function cell | 50 groups, 650 cells (100 scan flops, 500 gates, 50 ties); farthest cell 17.5 um | 49 groups, 637 cells; 17.5 um | `make check-spares` |
| core clock | 1.176 ns | 1.176 ns | 1.176 ns | sign-off |
| setup, func, SS, 5% OCV, 35 ps | slack >= 40 ps (fix margin) | +52.6 ps (TT +79.4, FF +93.8), TNS 0 | +51.3 ps (TT +78.6, FF +93.3) | sign-off, goals |
| hold, SS / TT / FF, 8 ps | slack >= 5 ps at FF (fix margin) | +34.7 / +22.5 / +12.3 ps | +37.8 / +22.7 / +10.9 ps | sign-off, goals |
| setup, register to register, SS | slack >= 0 | clk +77.4 ps, hclk +1,448.8 ps | clk +69.8 ps, hclk +1,429.8 ps | `make timing-classes` |
| ROB inputs | 590 ps budget | +63.1 ps (`rob_squash_valid` into the allocated count) | +114.1 ps | `make timing-classes` |
| arbiter path, input to output | setup and hold >= 0 | +52.6 ps setup, +30.5 ps hold at FF | +51.3 ps, +30.9 ps | sign-off |
| setup, shift | slack >= 0 | +813.0 ps | +756.5 ps | sign-off |
| clock skew | 80 ps | 26.2 / 19.9 / 18.9 ps at SS / TT / FF | 26.8 / 23.1 / 23.2 ps | `make check-clock` |
| clock insertion | at most 350 ps | 234.2 / 178.4 / 150.7 ps at SS / TT / FF | 222.1 / 174.3 / 149.7 ps | `make check-clock` |
| macro clock leads | 0 to 80 ps, held by the tree stage | 11.5 to 72.5 ps at SS | 5.4 to 43.1 ps | `make check-clock` |
| SLVT share | at most 28% of cells | 4.91% (RVT 84.14%, LVT 10.96%) | 4.04% | `make check-vt-mix` |
| cells | about 44,000 placed | 38,453 synthesized, 46,084 placed | 37,255, 46,147 | sign-off, `make check-vt-mix` |
| utilization | at most 62% of the core (floorplan check) | 61.5% | 61.8% | `make check-utilization` |
| global routing | no overflow before detailed routing | none | none | layout log |
| static IR drop | 3% per rail, 2 mW per macro | 2.15% (estimate) | 2.15% | sign-off |
| power | reported | 61.25 mW on the workload at TT, macros 53.7 mW (estimate) | 61.4 mW | sign-off |
| manufacturability rules | zero violations routed | padding 0, reserved tracks 0, clock trunk 0 | 0, 0, 0 | `make check-rules` |
| DRC | no marker beyond a stock block's | 0 | 0 | sign-off |
| routing and LVS | clean | 0 router markers, 0 shorts, 0 opens | clean | sign-off |
| scan | 16 chains with the spare flops | 16 chains, 2,364 shift steps each, all pass | 16 chains | `make scan-shift` |
| verdict / flush latency | at most 5 / 4 cycles | 5 / 3 | 5 / 3 | bench workload |
| write-backs, commits per cycle | at least 2.0, peak 3 | 2.004 and 2.721, peaks 3 | the same | bench workload |
| filter checks, re-executions per cycle | at least 2.0, 1.0 | 2.015, 1.000 | the same | bench workload |
| stall test (URGENT_STALL) | the bit shortens commit stalls | 8,584 commit-stall cycles with the bit clear, 499 set, 284 urgent reads by the stall rule | | bench |
| coverage | 90% lines and branches | 98.2% and 96.7% | 98.2% and 96.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20; 3 of 3 of the stall term | 28 of 30, 20 of 20 | sign-off, `make spare-mutants` |
| equivalence | proved | final netlist proved equal to the synthesis; RTL with 8 of 26,777 points on random runs | the same, 8 points | sign-off |
| hand-off constraints | stand alone, within 1 ps of the flow's | both modes within 0.60 ps at SS, TT and FF | within 0.96 ps | `make check-handoff-sdc` |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of all eight
reviews (the first plan, the second reading, release 1.1, the 1.0 GHz grade,
the compact derivative, the spare base, the metal-only fix, the squash
mends) with a result for each finding, the two protocol models, the RTL at
full size with its 1.1 and 1.5 patches and the squash mends in all three,
the self-checking testbench (fourteen runs for 1.0 in `make bench`, sixteen
for the spare base in `make spare-bench`, with the
stall test after the urgency test and the squash tests after the corners
test, at most twelve in each sign-off; all throughput and latency figures met), the constraints for both
modes of 850 MHz and of 1.0 GHz and their stand-alone hand-off copies, the
flow from synthesis to GDS with scan, spare insertion, clock tree, routing,
ECO rounds and the own checks, and the spare base as the delivered
configuration with its settings, sign-off configuration and hand-off views,
its LEF checked against the integration notes. The release run, `make signoff SPARE_SIGNOFF_FLAGS=--release` in a clean
clone of commit 649fabd with an empty build folder, rebuilt that final DEF,
signed it off (SIGNOFF PASS, 31 passed) and passed every own check, the
sixteen bench runs and the three stall mutants.

Pending (`signoff/pending`): nothing.

Open, none of which the sign-off judges as failing:

- releases 1.0 to 1.5 carry the three squash defects and are not rebuilt
  with the mend; their layouts, views and sign-off stand at their release
  commits (c6246f6, 5694b8b), and the ECO's and the metal-only fix's scripts
  reproduce them only at commit e174c51, outside `make signoff` and CI;
- the 1.0 GHz grade and the compact derivative build from the mended RTL in
  CI, but their sign-off bench lists do not run the squash tests;
- the metal-only fix's hand-off constraints of release 1.5 time 1.25 ps
  from the flow's, beyond the 1 ps of their check (integration notes,
  hand-off constraints); release 1.6 passes that check;
- the squash tests: the urgent-edge rounds find the edge from one round
  without a squash, the check that a later request waits its full count also
  passes on the old RTL, the STATUS test lands two of its 32 reads exactly
  in the cycle after the squash, and on the old RTL `squash_full` stops in
  its first round (under `make bench` on the macro read checker), so its
  other rounds were seen only passing;
- the mend drops the registered squash from the arbiter's kept term, which
  the squash on the pins covers for every live entry; this was argued and
  tested, not proved;
- the ROB inputs' worst path now runs from `rob_squash_valid` into the
  allocated count (+63.1 ps at SS against +114.1 in 1.4);
- a fix on this base's spares must be planned on its own final layout; the
  frozen comparison of a fix can hold M6 to M9 and V5 to V8 but not M1,
  where each V1 via on a cell pin lands;
- the sign-off's mutant draw puts no mutant on the stall term, so three
  mutants of the own check cover it; their patches follow the exact text of
  the fix's RTL patch and stop applying if it changes;
- the stall test classes a commit stall by the bench's bounds on the busy
  slots, lets commit take at most two loads a cycle, so no flush verdict
  falls while the bit is set, and reaches a squash in the cycle in which the
  stall rule fires only by random squashes and by the squash test's rounds;
- the base was not simulated at gate level with the layout's delays; the
  sign-off's gate-level runs are without delay;
- mutant 26 (the dropped bit of a free re-execution slot) survives, in 1.1,
  the derivative and the base; no port sequence was found that shows it;
- mutant 17 (address bank 0 read every cycle) survives the sign-off's bench,
  which may not bind the macro read checker that `make bench` runs;
- mutant 21 (the filter clear ending one core cycle early) is caught at
  850 MHz and survives at 1.0 ns, where every STATUS read window of the
  locked testbench is two core cycles wide and holds the early value;
- probe draws of other mutants (seeds 2 and 3) leave survivors in units that
  1.1 did not change, which the sign-off's draw does not hold;
- the sign-off's comparison of the final netlist with the RTL leaves 8
  register points (bits 1 to 4 of two slot counts) to random runs;
- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- the base's cells and macros fill 61.5% of its core routed, against the
  utilization check's bound of 62%, so a base with about 80 um² more of
  repair cells would fail that check;
- the base's fabric reset's first synchronizer stage is a plain flop out of
  the chains, as the core reset synchronizer's two flops are, so scan does
  not load or observe it directly;
- the spare check and the picture rest on the insertion report;
- the layout's repair turns most of the base's LVT flops from synthesis into
  RVT ones where slack allows, as in the grade;
- the flow's own timer counts the late and early arrival of the budgets'
  reference register apart on input-to-output paths, so it reads the
  arbiter path about 36 ps worse than the sign-off (+16.7 against +52.6 ps
  on mend-A); the flow was left so;
- CI's time depends on what else the machine runs: it passed on commit 653fe62 in 1,250 s alone on the
  machine (20.8 minutes, just over the 20-minute aim), on 5da88d4 in 1,168 s,
  and in 1,315 s beside a whole sign-off at nice 10;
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

It runs four chains side by side. The first applies the ECO's patches to a
copy of the RTL, model and testbench and runs the sign-off's lock, design
and bench checks on that copy (the 1.1 RTL with the mend); then synthesis and
the 1.0 layout flow through detailed placement with the floorplan and log
checks, equivalence of the placed netlist with the 1.0 RTL, and the early
sign-off of the placed layout. The second does the same for the 1.0 GHz
grade at 1.0 ns and the third for the compact derivative, each on its own
source copy. The fourth does it for the spare base, the delivered
configuration, with coverage and mutants beside lock, design and bench on
its source copy; its chain also inserts the spares, runs the spare check and
its selftest on the placed layout, and proves the placed netlist, spares
included, equal to the RTL. Each chain runs one step at a time, and the ci
target gives each chain four layout threads and four sign-off jobs
(`CI_PNR_THREADS`, `CI_SIGNOFF_JOBS`) on its command line alone, so that the
four chains fit the machine's 15 cores and every default stays as it is.
On commit 653fe62 CI passed in 1,250 s, alone on the machine.

`make signoff` builds the pin plan of the 1.0 flow (synthesis of the 1.0
RTL through the pins stage), to which the base's ports, pins and outline are
held, builds the spare base from its own patched copy (`make spare-gds`:
synthesis and layout in `build/spare`) and its views (`make spare-views`),
runs the whole sign-off of `signoff/saramacca_lq_spare.toml` with
`SPARE_SIGNOFF_FLAGS` and `SIGNOFF_FULL_JOBS` jobs, the project's own checks
(clock, utilization, thresholds, rules, hand-off constraints, floorplan,
spare check, scan shift, X check, each with its selftest), the class tables
of the timing from the run's parasitics, all sixteen bench runs apart with
the model's replays (`make spare-bench`) and the mutants of the stall term
(`make spare-mutants`). The views are the GDS, netlist, SPEF, scan chain
list, abstract LEF, a Liberty model for each of SS, TT and FF, and
stand-alone constraints for both modes, in `build/spare/views`; the LEF and
the Liberty models are committed in `views/spare`, and `make
spare-update-views` refreshes them and the notes' tables after a new
layout. The views of the earlier releases stay committed in `views/`
(1.1), `views/1.0`, `views/1ghz`, `views/compact` and `views/metal`, from
their release runs. A release run is `make
signoff SPARE_SIGNOFF_FLAGS=--release` in a clean clone with an empty build
folder.

In the release run of commit 649fabd, `make signoff` took 76 minutes at
eight layout threads and eight sign-off jobs (the layout about 8, the
sign-off 39), and the memory in use on the machine peaked at 18.1 GB.

Other targets: `make bench`, `make model` (the protocol models, outside CI),
`make synth`, `make place`, `make gds`, `make spare-place`, `make
spare-checks`, `make spare-check-spares`, `make spare-groups` (the
specification's table of spare groups), `make spare-picture`, `make
spare-bench`, `make spare-mutants`, any target for the base as `make
spare-TARGET`, the same for the grade and the derivative as `make
grade-TARGET` and `make compact-TARGET`, `make checks`, `make
timing-classes`, `make scan-shift`, `make xcheck`, `make picture`. The
targets of the ECO (`make eco-*`) and of the metal-only fix (`make metal-*`)
stay in the Makefile and reproduce releases 1.1 and 1.5 only at commit
e174c51.

Documents are in [doc/](doc/index.rst).
