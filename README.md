# Saramacca-LQ

Saramacca-LQ is the load queue of one core of a 64-core server processor. It
holds every load from allocation to retirement without an address CAM: loads
whose write-back says an older store address was unresolved are checked at
commit against a store-sequence filter and an invalidation filter, and a load
whose filter stamp is newer than its own is re-executed through the data
cache and compared by value. The block takes four allocations, three
write-backs and three commits per cycle, keeps 128 entries, and is closed flat
on ASAP7 at 850 MHz with eight SRAM macros, and at 1.0 GHz as a speed grade
on the same outline and pins.

![Routed block](doc/images/routed_1ghz.png)

The picture is the routed block of the 1.0 GHz grade of release 1.2 (die
172.8 x 86.4 um; macro pairs along the north edge, interface pins on the
south edge, AHB-Lite, clocks and scan on the west edge), drawn by `make
grade-picture` and reduced in size. The routed block of release 1.1 is in
[doc/images/routed.png](doc/images/routed.png).

**Release 1.2. All three configurations are signed off.** Release 1.2 adds a
1.0 GHz speed grade of release 1.1: the RTL of 1.1 laid out again with the
core clock at 1.0 ns, on the outline, pins and pin order of 1.0, as a drop-in
for the load-store unit's floorplan. The release run rebuilt 1.0 from a clean
checkout of commit f075c42 with an empty build folder, applied the ECO of
1.1 and built the grade, and ran the whole sign-off of all three: the grade's
configuration with `--release` ends in SIGNOFF PASS with nothing pending, the
ECO's with `--release` in SIGNOFF PASS, and 1.0's in SIGNOFF PASS within its
record. 1.0's and 1.1's final DEF files are the same files as before
(route-R's and the ECO's), so both rebuild unchanged.
Release 1.1 is a functional ECO on 1.0 that makes the cache port's urgency
wait a register field ([ECO note](doc/eco.rst)), and release 1.0 was route-R.
The [closure note](doc/closure.rst) gives every class with its target and
run, and the [release notes](doc/release_notes.rst) what each release
delivers.

## Targets and results

The grade's figures are those of the release run on commit f075c42, which
equal its recording run on commit fbcc098 (run record
[The 1.0 GHz grade](runs/grade_1ghz.rst)). The 1.1 column is the ECO in the
same run, equal to its record from release 1.1. The run records are in
[runs/](runs/runs.rst), and `runs/signoff.csv` holds the figures that the
sign-off recorded (written by `signoff run --record`), one set for each
configuration.

| target | specification (grade / 1.1) | 1.2, 1.0 GHz grade | 1.1, 850 MHz | source |
|---|---|---|---|---|
| core clock | 1.0 ns / 1.176 ns | 1.0 ns | 1.176 ns | sign-off |
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | +33.9 ps (TT +59.7, FF +72.3), TNS 0 | +29.4 ps (TT +78.5, FF +93.3) | sign-off |
| setup, register to register, SS | slack >= 0 | clk +36.1 ps, hclk +1,465.1 ps | clk +29.4 ps, hclk +1,424.7 ps | `make timing-classes` on the sign-off's parasitics |
| setup, shift | slack >= 0 | +756.4 ps | +865.1 ps | sign-off |
| hold, SS / TT / FF, 8 ps | slack >= 0 | +22.1 / +14.0 / +6.5 ps | +14.9 / +5.7 / +1.1 ps | sign-off |
| input budgets, core clock | 400, 450, 500 ps / 470, 530, 590 ps | met, worst class +35.1 ps | met, worst class +101.7 ps | sign-off, `make timing-classes` |
| output budgets, core clock | 450, 500 ps / 530, 590 ps | met, worst class +137.5 ps | met | sign-off, `make timing-classes` |
| arbiter path, input to output | setup and hold >= 0 | +36.9 ps setup, +27.6 ps hold | +51.2 ps setup, +30.9 ps hold | `make timing-classes` |
| `hresetn` into the core clock | 2.0 ns / 1.176 ns bound | +830.5 ps | +38.8 ps | `make timing-classes` |
| clock skew | 80 ps | 27.2 / 20.2 / 16.0 ps at SS / TT / FF | 26.0 / 19.7 / 16.5 ps | `make check-clock` |
| clock insertion | at most 350 ps | 219.8 / 168.9 / 142.1 ps at SS / TT / FF | 268.6 / 200.5 / 163.0 ps | `make check-clock` |
| macro clock leads | set from each macro's paths | 6 to 76 ps at SS | 7 to 77 ps at SS | `make check-clock` |
| port registers' skew | as the specification | within 10.5 ps of the mean arrival | within 7.5 ps | sign-off |
| SLVT share | at most 28% of cells | 7.02% (RVT 82.57%, LVT 10.41%) | 4.13% | `make check-vt-mix` |
| outline, pins, pin order | those of 1.0 | unchanged (0 changes) | unchanged | sign-off, frozen |
| cells | about 44,000 placed | 38,280 synthesized, 44,731 placed | 37,628, 44,108 | sign-off |
| utilization | 52% at synthesis | 61.2% routed | 61.1% | sign-off |
| static IR drop | 3% per rail, 2 mW per macro | VDD 2.40% (estimate) | 2.15% (estimate) | sign-off |
| power | reported | 68.7 mW on the workload at TT, macros 60.1 mW (estimate) | 60.8 mW, macros 53.7 mW | sign-off |
| manufacturability rules | zero violations routed | padding 0, reserved tracks 0, clock trunk 0 | 0, 0, 0 | `make check-rules` |
| DRC | no marker beyond a stock block's | 0 | 0 | sign-off |
| routing and LVS | clean | 0 router markers, 0 shorts, 0 opens | clean | sign-off |
| verdict / flush latency | at most 5 / 4 cycles | 5 / 3 | 5 / 3 | bench workload |
| write-backs, commits per cycle | at least 2.0, peak 3 | 2.004 and 2.718, peaks 3 | 2.004 and 2.721, peaks 3 | bench workload |
| filter checks, re-executions per cycle | at least 2.0, 1.0 | 2.013, 1.000 | 2.015, 1.000 | bench workload |
| coverage | 90% lines and branches | 98.2% and 96.6% | 98.2% and 96.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | 28 of 30 and 20 of 20 | sign-off |
| equivalence | proved | final netlist proved equal to the synthesis; RTL with 8 of 8,460 register points on random runs | the same, 8 points | sign-off |
| hand-off constraints | stand alone, same timing | both modes within 1 ps of the flow's at SS, TT and FF | within 0.68 ps | `make check-handoff-sdc` |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of all four
reviews (the first plan, the second reading, release 1.1, the 1.0 GHz grade)
with a result for each finding, the two protocol models, the RTL at full size
and its 1.1 patch, the self-checking testbench (eleven runs for 1.0, twelve
for 1.1 and the grade, all throughput and latency figures met), the
constraints for both modes of 850 MHz and of 1.0 GHz and their stand-alone
hand-off copies, the flow from synthesis to GDS with scan, clock tree,
routing, ECO rounds and the own checks, the functional ECO of 1.1, the
1.0 GHz grade with its own settings and sign-off configuration, and the
hand-off views of all three. The whole sign-off passes on 1.0, on the ECO and
on the grade.

Open, none of which the sign-off judges as failing:

- mutant 26 (the dropped bit of a free re-execution slot) survives; no port
  sequence was found that shows it;
- mutant 17 (address bank 0 read every cycle) survives the sign-off's bench,
  which may not bind the macro read checker that `make bench` runs;
- mutant 21 (the filter clear ending one core cycle early) is caught at
  850 MHz and survives at 1.0 ns, where every STATUS read window of the
  locked testbench is two core cycles wide and holds the early value;
- probe draws of other mutants (seeds 2 and 3) leave survivors in units that
  1.1 did not change, which the sign-off's draw does not hold;
- the sign-off's comparison of the final netlist with the RTL leaves 8
  register points (bits 1 to 4 of two slot counts) to random runs, in 1.1 and
  in the grade;
- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- hold at FF is +1.1 ps in 1.1, on `ahb_hwdata[1]` into the held request
  register, whose gated clock the new flops load (+1.9 ps in 1.0); the
  grade's worst hold is +6.5 ps at FF;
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

It runs two chains side by side. The first applies the ECO's patches to a
copy of the RTL, model and testbench and runs the sign-off's function checks
on that copy, the released RTL (lock, design, bench, coverage, mutants);
then synthesis and the 1.0 layout flow through detailed placement with the
floorplan and log checks, equivalence of the placed netlist with the 1.0 RTL,
and the early sign-off of the placed layout. The second does the same for
the 1.0 GHz grade, with lock, design and bench at 1.0 ns and without
coverage and mutants, whose RTL and bench are those of the first. CI passed
on a clean clone of commit fd679cd in 752 s (12.5 minutes) with no other job
on the machine, and in 899 s beside a whole sign-off run (commit fbcc098).

`make signoff` rebuilds 1.0 from a clean checkout to GDS, applies the ECO of
1.1 (`make eco`: patched copy, its synthesis, the netlist difference, the ECO
stage on the final 1.0 database, its final views and GDS), builds the 1.0 GHz
grade (`make grade-gds`: its own patched copy, synthesis and layout in
`build/grade`), runs the whole sign-off of all three configurations
(`signoff/saramacca_lq.toml` with `SIGNOFF_FLAGS`,
`signoff/saramacca_lq_eco.toml` with `ECO_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_1ghz.toml` with `GRADE_SIGNOFF_FLAGS`, side by side with
`SIGNOFF_LEVEL_JOBS=3`) and the project's own checks of each, and writes the
class tables of the timing from each run's parasitics. `make views` builds
the hand-off views (GDS, netlist, SPEF, scan chain list, abstract LEF, a
Liberty model for each of SS, TT and FF, and stand-alone constraints for both
modes) of 1.1 in `build/eco/views`, of 1.0 in `build/views` and of the grade
in `build/grade/views`, and reads them back; the LEF and the Liberty models
are committed in `views/` (1.1), `views/1.0` and `views/1ghz`, and `make
eco-update-views`, `make update-views` and `make grade-update-views` refresh
them after a new layout. Release 1.2 was built and signed off by
`make signoff SIGNOFF_LEVEL_JOBS=3 SIGNOFF_FULL_JOBS=5 ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release`
and `make views` from a clean checkout, on the layout tool's default of eight
threads, in 90 minutes. Other targets: `make bench`, `make model` (the
protocol models, outside CI), `make synth`, `make place`, `make gds`, `make
eco-diff`, `make eco-checks`, `make grade-place`, `make grade-checks`, `make
grade-timing`, any target for the grade as `make grade-TARGET`, `make
checks`, `make timing-classes`, `make scan-shift`, `make xcheck`, `make
picture`.

Documents are in [doc/](doc/index.rst).
