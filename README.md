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
that base.

![Routed metal-only fix](doc/images/routed_metal.png)

The picture is the routed metal-only fix of release 1.5 (die 172.8 x
86.4 um; macro pairs along the north edge, interface pins on the south edge,
AHB-Lite, clocks and scan on the west edge), drawn over M1 to M5 by `make
metal-picture` with the base's 49 spare groups (red on the core clock, blue
on the fabric clock), the 15 spares that the fix uses (white boxes) and its
12 new nets (green). The routed spare base, release 1.1, the 1.0 GHz grade
and the compact derivative are in
[doc/images/routed_spare.png](doc/images/routed_spare.png),
[doc/images/routed.png](doc/images/routed.png),
[doc/images/routed_1ghz.png](doc/images/routed_1ghz.png) and
[doc/images/routed_compact.png](doc/images/routed_compact.png).

**Release 1.5. Signed off: SIGNOFF PASS with `--release` for the fix in a clean run of commit 5694b8b, beside 1.0 to 1.4 in the release run of commit c6246f6. One own check of the fix, its hand-off constraints, is pending.** Release 1.5 is a metal-only fix on the
spare base of release 1.4: CTRL[2] URGENT_STALL, with which the head
re-execution request is also urgent in every cycle that follows one in which
`rob_commit_ready` was low, so that software can keep a long URGENT_WAIT and
still drain a crowded queue at once when commit is held back. The change is
made on the base's routed layout with 15 of its spare cells and new wiring on
M2 to M5; no cell is placed, moved, removed or resized, and the LEF is 1.1's.
Software that writes ones to reserved bits of CTRL now sets the bit (software
note in the [release notes](doc/release_notes.rst)). The release run built all six configurations from a clean clone of commit
c6246f6 with an empty build folder and eight layout threads: the final DEF
files of 1.0 to 1.4 came out the same files as in their releases and the
fix's as metal-B's, and the sign-off passed 1.0 to 1.4, but the fix's own
sign-off in that run stopped at once, since `make signoff` had not built the
fix's source copy and synthesis. With that prerequisite added (commit
5694b8b), a clean clone built the base and the fix again, to the same final
DEF files, and signed off the fix (run record [The metal-only
fix](runs/metal.rst)).
Release 1.4 is the spare base of 1.1, release 1.3 the compact derivative of
1.1, release 1.2 the 1.0 GHz grade of 1.1, release 1.1 a functional ECO on
1.0 that makes the cache port's urgency wait a register field ([ECO
note](doc/eco.rst)), and release 1.0 was route-R. The [closure
note](doc/closure.rst) gives every class with its target and run, and the
[release notes](doc/release_notes.rst) what each release delivers.

## Targets and results

### Release 1.5, the metal-only fix

The fix's figures are those of its release run on commit 5694b8b, which
equal those of metal-B's recording run on commit 37fe563 (run record [The
metal-only fix](runs/metal.rst)). The 1.4 column is the base, from its own
release run. The limits are 1.1's.

| target | specification | 1.5, metal-only fix | 1.4, spare base | source |
|---|---|---|---|---|
| change | metal and vias alone, on the base's final layout | 15 spares in 6 groups (3 `SDFHx1`, 5 `OAI22xp5`, 2 `BUFx4`, 2 `NAND2xp5`, 2 `NOR2xp33`, 1 `INVx2`), 30 tie pins cut, 2 pins moved, 12 new nets | none | `make metal-map`, fix stage |
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | none | sign-off, frozen goals |
| nets routed again | at most 34 (counted before the first fix run) | 34 | none | sign-off, frozen goals |
| frozen against the base | ports, pins, pin order, outline, placement, clock tree, base layers, M6 to M9 and V5 to V8 | all held | ports, pins, pin order and outline as 1.0's | sign-off, frozen |
| layers changed | M2 to M5, V1 to V4 | M2 to M5, V1 to V4, and the V1 vias' landings on M1 pins (no M1 wire) | none | fix stage, sign-off |
| equivalence | proved | final netlist proved equal to the fix's synthesis, spare flops paired with the new registers; RTL with 8 points on random runs | the same, 8 points | sign-off |
| setup, func, SS | slack >= 0 | +51.3 ps (TT +78.6, FF +93.3), TNS 0 | +51.3 ps | sign-off |
| hold, SS / TT / FF | slack >= 0 | +37.8 / +22.7 / +10.9 ps | +37.8 / +22.7 / +10.9 ps | sign-off |
| margin used | of the base's 40 ps setup at SS and 5 ps hold at FF | none: worst setup and hold are the base's paths | kept | sign-off |
| new paths | slack >= 0 | hold at FF +14.3 ps (`ahb_hwdata[2]` into its spare flop), setup at SS at least +189 ps | none | fix stage's report |
| `rob_commit_ready` output | 590 ps budget | one new load; 7.8 ps of its slack in the estimate | | `make metal-estimate` |
| CTRL[2] | read and write, 0 after core reset | stall test: 8,576 commit-stall cycles with the bit clear, 499 set, 284 urgent reads by the stall rule | reads 0 | bench |
| bench | 1.1's runs with the bit clear, the stall test | 12 sign-off runs pass (stall test after the urgency test), 13 apart in `make metal-bench` | 12 runs | sign-off, `make metal-bench` |
| coverage, mutants | 90%; 26 of 30 and 14 of 20; a mutant of the new term caught | 98.2% lines, 96.7% branches; 28 of 30 and 20 of 20; 3 of 3 of the new term | 98.2% and 96.6%; 28 of 30, 20 of 20 | sign-off, `make metal-mutants` |
| spare check | used spares as assigned, unused as the base left them | passes; 1,440 function cells now farther than 20 um from an unused complete group (farthest 36.8 um) | farthest 17.5 um | `make metal-check-spares` |
| LEF, Liberty | 1.1's footprint; `ahb_hwdata[2]` timed | LEF equal to 1.1's, checked against 1.1's integration notes; `ahb_hwdata[2]` timed against `hclk` | 1.1's footprint | `make metal-views` |
| DRC, routing, LVS | clean | 0, 0 router markers, 0 shorts, 0 opens | 0 | sign-off |
| hand-off constraints | stand alone, within 1 ps of the flow's | **fails**: 1.25 ps at SS and FF, on the arbiter's input-to-output path (pending) | within 0.96 ps | `make metal-check-handoff-sdc` |
| static IR drop, power | 3% per rail; reported | 2.15%, 61.4 mW (estimates) | 2.15%, 61.4 mW | sign-off |

### Release 1.4, the spare base

Release 1.4 is a new base of release 1.1 for metal-only fixes: the RTL of
1.1 laid out again at 850 MHz on 1.0's outline and pins, so that its LEF
footprint is 1.1's, with 49 groups of spare cells (637 cells: scan flops,
gates and a tie cell in each) spread so that every cell of the function lay
within 20 um of a complete group, and with 40 ps of setup at SS and 5 ps of
hold at FF kept for a later fix. It was signed off with `--release` in the
release run of commit d9d94a3 (exit 0 in 138 minutes), and the release run
of 1.5 rebuilt its final DEF unchanged. The base's figures are those of the
release run of commit d9d94a3, which equal those of spare-C's recording run
(run record [The spare base](runs/spare.rst)). The 1.1 column is the ECO, equal to its
record from release 1.1. The figures of the 1.0 GHz grade and the compact
derivative are in the [release notes](doc/release_notes.rst) (releases 1.2
and 1.3). The run records are in [runs/](runs/runs.rst), and
`runs/signoff.csv` holds the figures that the sign-off recorded (written by
`signoff run --record`), one set for each configuration.

| target | specification | 1.4, spare base | 1.1, 850 MHz | source |
|---|---|---|---|---|
| outline, pins | 1.0's, LEF footprint of 1.1 | 172.8 x 86.4 um, 14,930 um²; ports, pins, order and outline as 1.0's final DEF; LEF pins and outline equal to 1.1's | 172.8 x 86.4 um | sign-off, frozen; `make check-notes` |
| spare cells | groups within 20 um of every function cell | 49 groups, 637 cells (98 scan flops, 490 gates, 49 ties), 75.0 um²; farthest cell 17.5 um | none | `make check-spares` |
| core clock | 1.176 ns | 1.176 ns | 1.176 ns | sign-off |
| setup, func, SS, 5% OCV, 35 ps | slack >= 40 ps (fix margin) | +51.3 ps (TT +78.6, FF +93.3), TNS 0 | +29.4 ps (TT +78.5, FF +93.3) | sign-off, goals |
| hold, SS / TT / FF, 8 ps | slack >= 5 ps at FF (fix margin) | +37.8 / +22.7 / +10.9 ps | +14.9 / +5.7 / +1.1 ps | sign-off, goals |
| setup, register to register, SS | slack >= 0 | clk +69.8 ps, hclk +1,429.8 ps | clk +29.4 ps, hclk +1,424.7 ps | `make timing-classes` on the sign-off's parasitics |
| setup, shift | slack >= 0 | +756.5 ps | +865.1 ps | sign-off |
| arbiter path, input to output | setup and hold >= 0 | +51.3 ps setup, +30.9 ps hold | +51.2 ps setup, +30.9 ps hold | `make timing-classes` |
| `hresetn` into the core clock | 1.176 ns bound | +80.2 ps (plain first stage) | +38.8 ps | `make timing-classes` |
| clock skew | 80 ps | 26.8 / 23.1 / 23.2 ps at SS / TT / FF | 26.0 / 19.7 / 16.5 ps | `make check-clock` |
| clock insertion | at most 350 ps | 222.1 / 174.3 / 149.7 ps at SS / TT / FF | 268.6 / 200.5 / 163.0 ps | `make check-clock` |
| macro clock leads | 0 to 80 ps, held by the tree stage | 5.4 to 43.1 ps at SS | 7 to 77 ps at SS | `make check-clock` |
| SLVT share | at most 28% of cells | 4.04% (RVT 89.25%, LVT 6.71%) | 4.13% | `make check-vt-mix` |
| cells | about 44,000 placed | 37,255 synthesized, 46,147 placed | 37,628, 44,108 | sign-off |
| utilization | at most 62% of the core (floorplan check) | 61.8% | 60.6% | `make check-utilization` |
| global routing | no overflow before detailed routing | none; M4 40.0%, M6 26.0%, M7 12.7% | none; 39.3%, 24.1%, 12.8% (1.0) | layout log |
| static IR drop | 3% per rail, 2 mW per macro | 2.15% (estimate) | 2.15% (estimate) | sign-off |
| power | reported | 61.4 mW on the workload at TT, macros 53.7 mW (estimate) | 60.8 mW, macros 53.7 mW | sign-off |
| manufacturability rules | zero violations routed | padding 0, reserved tracks 0, clock trunk 0 | 0, 0, 0 | `make check-rules` |
| DRC | no marker beyond a stock block's | 0 | 0 | sign-off |
| routing and LVS | clean | 0 router markers, 0 shorts, 0 opens | clean | sign-off |
| scan | 16 chains with the spare flops | 16 chains, 2,364 shift steps each, all pass | 16 chains | `make scan-shift` |
| verdict / flush latency | at most 5 / 4 cycles | 5 / 3 | 5 / 3 | bench workload |
| write-backs, commits per cycle | at least 2.0, peak 3 | 2.004 and 2.721, peaks 3 | 2.004 and 2.721, peaks 3 | bench workload |
| filter checks, re-executions per cycle | at least 2.0, 1.0 | 2.015, 1.000 | 2.015, 1.000 | bench workload |
| coverage | 90% lines and branches | 98.2% and 96.6% | 98.2% and 96.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 28 of 30 and 20 of 20 | sign-off |
| equivalence | proved | final netlist proved equal to the synthesis; RTL with 8 of 26,760 points on random runs; placed netlist with spares proved equal to the RTL | the same, 8 points | sign-off, CI |
| hand-off constraints | stand alone, same timing | both modes within 1 ps of the flow's at SS, TT and FF | within 0.68 ps | `make check-handoff-sdc` |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of all seven
reviews (the first plan, the second reading, release 1.1, the 1.0 GHz grade,
the compact derivative, the spare base, the metal-only fix) with a result for
each finding, the two protocol models, the RTL at full size with its 1.1 and
1.5 patches, the self-checking testbench (eleven runs for 1.0, twelve for
1.1, the grade, the derivative and the base, twelve for the fix with the
stall test after the urgency test, all throughput and latency figures met),
the constraints for both modes of 850 MHz and of 1.0 GHz and their
stand-alone hand-off copies, the flow from synthesis to GDS with scan, spare
insertion, clock tree, routing, ECO rounds and the own checks, the
functional ECO of 1.1, the 1.0 GHz grade, the compact derivative, the spare
base and the metal-only fix with their own settings, stages and sign-off
configurations, and the hand-off views of all six, each configuration's LEF
checked against its own integration notes.
In the release run of commit c6246f6 the sign-off passed 1.0 to 1.4 with the own checks of each: `SIGNOFF PASS saramacca_lq: 30 passed` (record 26 of 26), and `31 passed` for `saramacca_lq_eco`, `saramacca_lq_1ghz`, `saramacca_lq_compact` and `saramacca_lq_spare` with `--release` (lock, rebuilt, frozen, goals and record 26 of 26 each). In the clean run of commit 5694b8b it passed the fix: `SIGNOFF PASS saramacca_lq_metal: 31 passed` with `--release` (lock, rebuilt, frozen 15 of 15, goals 15 of 15 and record 34 of 34). The fix's own checks passed in its recording run on commit 37fe563 and again in its release run (`make signoff-metal`: the spare check with the assignment and its bad inputs, scan shift, X check, the assignment's check and proof, the thirteen bench runs, the mutants of the stall term), but for the hand-off constraints check.

Pending (`signoff/pending`): the fix's hand-off constraints time 1.25 ps
from the flow's at SS and FF, beyond the 1 ps of their check. The flow takes
its budget reference at each corner by the midpoint arrival alone, and on
the fix's layout no single register or clock-tree pin comes within 1 ps of
those pins at all three corners; separate pins for the `-max` and `-min`
budgets would pass in the router's timer but read differently in OpenSTA
(integration notes, hand-off constraints). The files keep one pin a clock.

Open, none of which the sign-off judges as failing:

- release 1.5 was signed off in two clean runs, 1.0 to 1.4 in that of
  commit c6246f6 and the fix in that of commit 5694b8b, because the first
  run's `make signoff` had not built the fix's source copy and synthesis;
  both rebuilt the fix's final DEF as metal-B's;
- after the fix, 1,440 function cells lie farther than 20 um from an
  unused complete spare group (the farthest 36.8 um, at the west edge),
  because five of the six groups that the fix uses are on the west side and
  each group holds one `OAI22xp5` where the fix needs five; a later fix there
  takes the used groups' leftovers or farther groups;
- the frozen comparison holds M6 to M9 and V5 to V8 but not M1, as the plan
  had it: every V1 via that the fix lands on or removes from a cell pin
  changes a via landing on M1, although no M1 wire changes;
- the old wait-done branch of `_13138_` keeps about 30 um of unloaded M4 to
  M6 wire, left so that M6 stays whole;
- the hold at FF of `ahb_hwdata[2]` into its spare flop (+14.3 ps) rests on
  the spare port buffer and two gates, since a fix can add no delay cell;
- the sign-off's mutant draw put no mutant on the new term, so three mutants
  of the own check cover it; their patches follow the exact text of the
  fix's RTL patch and stop applying if it changes;
- the stall test classes a commit stall by the bench's bounds on the busy
  slots (46 of the 129 stalls with the bit set are classed), lets commit take
  at most two loads a cycle, so no flush verdict falls while the bit is set,
  and reaches a squash in the cycle in which the stall rule fires only by
  random squashes;
- the fix was not simulated at gate level with the layout's delays; the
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
  register points (bits 1 to 4 of two slot counts) to random runs, in 1.1,
  the grade, the derivative and the base;
- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- hold at FF is +1.1 ps in 1.1, on `ahb_hwdata[1]` into the held request
  register, whose gated clock the new flops load (+1.9 ps in 1.0); the
  grade's worst hold is +6.5 ps at FF, the derivative's +4.4 ps and the
  base's +10.9 ps;
- five macro clock leads of the derivative lie 8 to 10 ps above the 80 ps to
  which the clock-tree stage bounds the wanted lead: without the base's own
  setting the stage keeps the nearest of its candidate tree buffers, and the
  derivative was left so (no class suffers; the hold into those macros is at
  least 42 ps at FF); the base holds its leads within the bound;
- CI's time depends on what else the machine runs: 16.7 minutes on commit
  ee31bc8, but 26.9 minutes beside a whole sign-off run (commit 37fe563) and
  23.7 minutes alone on an earlier machine of this kind (commit e6069a9),
  above the 20-minute aim; the four chains' early sign-offs keep the 15
  cores busy for its last minutes;
- the base's cells and macros fill 61.8% of its core routed, against the
  utilization check's bound of 62%, so a base with about 30 um² more of
  repair cells would fail that check;
- the base's fabric reset's first synchronizer stage is a plain flop out of
  the chains, as the core reset synchronizer's two flops are, so scan does
  not load or observe it directly;
- the spare check and the picture rest on the insertion report and the
  fix's assignment;
- the layout's repair turned most of the base's LVT flops from synthesis
  into RVT ones where slack allowed, as in the grade (7,891 of 8,552 scan
  flops are RVT);
- the derivative's cells and macros fill 70.4% of its core routed, against
  the utilization check's upper bound of 71%, so a layout with more repair
  cells would fail that check;
- the flow's own timer counts the late and early arrival of the budgets'
  reference register apart on input-to-output paths, so it repairs the
  grade's arbiter path against a window about 37 ps narrower than the
  sign-off's; the flow was left so;
- the ECO met its bound of 139 routed nets exactly, with no margin; the
  stage has no timing repair step, since the change needed none;
- the worst write path into the SSBF macros lost 8 ps of setup margin in the
  ECO, with no ECO cell on it, and was not traced;
- a CTRL read in 1.1 and in the grade returns URGENT_WAIT, so the one 1.0
  check of CTRL's reset value does not hold for them; every other 1.0 run
  passes unchanged;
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
copy of the RTL, model and testbench and runs the sign-off's function checks
on that copy, the released RTL (lock, design, bench, coverage, mutants);
then synthesis and the 1.0 layout flow through detailed placement with the
floorplan and log checks, equivalence of the placed netlist with the 1.0 RTL,
and the early sign-off of the placed layout. The second does the same for
the 1.0 GHz grade, with lock, design and bench at 1.0 ns, the third for the
compact derivative, with lock, design and bench on its own source copy, and
the fourth for the spare base, with lock, design and bench of the
metal-only fix on the fix's source copy (the base has no patch of its own,
so its own would repeat the first chain's), each with its floorplan checks;
the base's chain also inserts the spares, runs the spare check and its
selftest on the placed layout, checks the fix's assignment there (the spares
that it names exist, are unused, of their type and on their clock) with its
selftest, and proves the placed netlist, spares included, equal to the RTL.
The last three leave coverage and mutants to the first, whose RTL and bench
are theirs but for the fix's bit. Each chain runs one step at a time, and the ci target gives each
chain four layout threads and four sign-off jobs (`CI_PNR_THREADS`,
`CI_SIGNOFF_JOBS`) on its command line alone, so that the four chains fit the
machine's 15 cores and every default stays as it is. CI passed on a clean clone of commit ee31bc8 with an
empty HOME in 1,002 s (16.7 minutes), with only the last of the fix's own
checks beside it, within the 20-minute aim; commit 37fe563 took 1,611 s
(26.9 minutes) beside a whole sign-off run, and on an earlier machine of this
kind commit e6069a9 took 1,423 s alone. A trial with the first chain's function checks
as a fifth stream beside its flow, three threads and jobs each, took 1,406 s
(commit b0a3e7f) and was dropped.

`make signoff` rebuilds 1.0 from a clean checkout to GDS, applies the ECO of
1.1 (`make eco`: patched copy, its synthesis, the netlist difference, the ECO
stage on the final 1.0 database, its final views and GDS), builds the 1.0 GHz
grade (`make grade-gds`), the compact derivative (`make compact-gds`) and the
spare base (`make spare-gds`), each from its own patched copy with synthesis
and layout in `build/grade`, `build/compact` and `build/spare`, makes the
metal-only fix on the base's final database (`make metal-gds`: the fix's
patched copy and its synthesis in `build/metal`, the committed assignment,
the fix stage), runs the whole sign-off of all six configurations (`signoff/saramacca_lq.toml` with
`SIGNOFF_FLAGS`, `signoff/saramacca_lq_eco.toml` with `ECO_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_1ghz.toml` with `GRADE_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_compact.toml` with `COMPACT_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_spare.toml` with `SPARE_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_metal.toml` with `METAL_SIGNOFF_FLAGS`, side by side
with `SIGNOFF_LEVEL_JOBS=6`) and the project's own checks of each (the spare
check among the base's, and the assignment's check, the thirteen bench runs
and the mutants of the stall term among the fix's), and writes the class tables of the timing from each
run's parasitics. `make views` builds the hand-off views (GDS, netlist, SPEF,
scan chain list, abstract LEF, a Liberty model for each of SS, TT and FF,
and stand-alone constraints for both modes) of 1.1 in `build/eco/views`, of
1.0 in `build/views`, of the grade in `build/grade/views`, of the derivative
in `build/compact/views`, of the base in `build/spare/views` and of the fix in
`build/metal/views`, and reads
them back, each LEF against its own integration notes ([the
derivative's](doc/integration_compact.rst) for the derivative, [the
integration notes](doc/integration.rst) for the others); the LEF and the
Liberty models are committed in `views/` (1.1), `views/1.0`, `views/1ghz`,
`views/compact`, `views/spare` and `views/metal`, and `make
eco-update-views`, `make update-views`, `make grade-update-views`, `make
compact-update-views`, `make spare-update-views` and `make
metal-update-views` refresh them after a new layout.

Memory decides how many sign-off runs go side by side. A whole run at eight
jobs alone peaked at about 13 GB of the machine's 47 GB (metal-B's
recording run), but each run's own process holds about 4.5 GB for as long as
it lasts. The six runs of the release run at three jobs each took 48 GB in
their first checks, so a 24 GB swap file was added during that run and held
up to 9 GB. On this machine without swap, run at most four side by side
(`SIGNOFF_LEVEL_JOBS=4`, with `SIGNOFF_FULL_JOBS=3`), or add swap as for the
release run. Release 1.5 was built on a clean clone of commit c6246f6 with
`make signoff SIGNOFF_LEVEL_JOBS=6 SIGNOFF_FULL_JOBS=3
ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release
COMPACT_SIGNOFF_FLAGS=--release SPARE_SIGNOFF_FLAGS=--release
METAL_SIGNOFF_FLAGS=--release` and then `make views`, and the fix on a clean
clone of commit 5694b8b with `make metal-views` and `make signoff-metal
METAL_SIGNOFF_FLAGS=--release SIGNOFF_FULL_JOBS=3`, since the first run's
`make signoff` had not built the fix's source copy and synthesis.
Other targets: `make bench`, `make model` (the protocol models, outside CI),
`make synth`, `make place`, `make gds`, `make eco-diff`, `make eco-checks`,
`make grade-place`, `make grade-checks`, `make compact-place`, `make
compact-checks`, `make spare-place`, `make spare-checks`, `make
spare-check-spares`, `make spare-groups` (the specification's table of spare
groups), `make metal-map`, `make metal-estimate`, `make metal-bench`, `make
metal-mutants`, `make metal-checks`, any target for the grade, the
derivative or the base as `make grade-TARGET`, `make compact-TARGET` or
`make spare-TARGET`, and for the fix's layout as `make metal-TARGET`, `make checks`,
`make timing-classes`, `make scan-shift`, `make xcheck`, `make picture`.

Documents are in [doc/](doc/index.rst).
