# Saramacca-LQ

Saramacca-LQ is the load queue of one core of a 64-core server processor. It
holds every load from allocation to retirement without an address CAM: loads
whose write-back says an older store address was unresolved are checked at
commit against a store-sequence filter and an invalidation filter, and a load
whose filter stamp is newer than its own is re-executed through the data
cache and compared by value. The block takes four allocations, three
write-backs and three commits per cycle, keeps 128 entries, and is closed flat
on ASAP7 at 850 MHz with eight SRAM macros, at 1.0 GHz as a speed grade on
the same outline and pins, and at 850 MHz as a compact derivative on an
outline with 13% less die area.

![Routed block](doc/images/routed_compact.png)

The picture is the routed block of the compact derivative of release 1.3
(die 160.92 x 80.46 um; macro pairs along the north edge, interface pins on
the south edge, AHB-Lite, clocks and scan on the west edge), drawn by `make
compact-picture` and reduced in size. The routed blocks of release 1.1 and of
the 1.0 GHz grade are in [doc/images/routed.png](doc/images/routed.png) and
[doc/images/routed_1ghz.png](doc/images/routed_1ghz.png).

**Release 1.3. All four configurations are signed off.** Release 1.3 adds a
compact derivative of release 1.1: the RTL of 1.1 laid out again at 850 MHz
on a fixed outline of 160.92 x 80.46 um (12,948 um², 13.3% less die area
than 172.8 x 86.4 um), with 1.1's constraints and 1.0's ports in the same
order on the same edges, so that only the pin coordinates change. The release
run rebuilt 1.0 from a clean checkout of commit 79ea2aa with an empty build
folder, applied the ECO of 1.1, built the 1.0 GHz grade and the derivative,
and ran the whole sign-off of all four: the derivative's, the grade's and
the ECO's configurations with `--release` end in SIGNOFF PASS with nothing
pending, and 1.0's in SIGNOFF PASS within its record. The final DEF files of
1.0, 1.1 and 1.2 are the same files as before, so all three rebuild
unchanged. Release 1.2 is the 1.0 GHz grade of 1.1 on 1.0's outline, release
1.1 a functional ECO on 1.0 that makes the cache port's urgency wait a
register field ([ECO note](doc/eco.rst)), and release 1.0 was route-R. The
[closure note](doc/closure.rst) gives every class with its target and run,
and the [release notes](doc/release_notes.rst) what each release delivers.

## Targets and results

The derivative's figures are those of the release run on commit 79ea2aa,
which equal its recording run on commit dc8d053 (run record
[The compact derivative](runs/compact.rst)). The 1.1 column is the ECO in the
same run, equal to its record from release 1.1. The 1.0 GHz grade's figures
are in the [release notes](doc/release_notes.rst) (release 1.2) and in the
same run equal its record. The run records are in [runs/](runs/runs.rst), and
`runs/signoff.csv` holds the figures that the sign-off recorded (written by
`signoff run --record`), one set for each configuration.

| target | specification | 1.3, compact derivative | 1.1, 850 MHz | source |
|---|---|---|---|---|
| die area | 12,940 to 12,960 um² (1.3), 2:1, long edge south | 160.92 x 80.46 um, 12,948 um²: 1,982 um² (13.3%) less than 1.1 | 172.8 x 86.4 um, 14,930 um² | sign-off, goals |
| core clock | 1.176 ns | 1.176 ns | 1.176 ns | sign-off |
| setup, func, SS, 5% OCV, 35 ps | slack >= 0 | +32.0 ps (TT +72.5, FF +93.3), TNS 0 | +29.4 ps (TT +78.5, FF +93.3) | sign-off |
| setup, register to register, SS | slack >= 0 | clk +33.3 ps, hclk +1,416.8 ps | clk +29.4 ps, hclk +1,424.7 ps | `make timing-classes` on the sign-off's parasitics |
| setup, shift | slack >= 0 | +926.2 ps | +865.1 ps | sign-off |
| hold, SS / TT / FF, 8 ps | slack >= 0 | +17.7 / +8.3 / +4.4 ps | +14.9 / +5.7 / +1.1 ps | sign-off |
| input budgets, core clock | 470, 530, 590 ps | met, worst class +117.8 ps | met, worst class +101.7 ps | sign-off, `make timing-classes` |
| output budgets, core clock | 530, 590 ps | met, worst class +175.4 ps | met | sign-off, `make timing-classes` |
| arbiter path, input to output | setup and hold >= 0 | +53.6 ps setup, +29.9 ps hold | +51.2 ps setup, +30.9 ps hold | `make timing-classes` |
| `hresetn` into the core clock | 1.176 ns bound | +32.0 ps | +38.8 ps | `make timing-classes` |
| clock skew | 80 ps | 24.0 / 22.0 / 21.4 ps at SS / TT / FF | 26.0 / 19.7 / 16.5 ps | `make check-clock` |
| clock insertion | at most 350 ps | 258.2 / 196.2 / 163.3 ps at SS / TT / FF | 268.6 / 200.5 / 163.0 ps | `make check-clock` |
| macro clock leads | wanted lead 0 to 80 ps, set from each macro's paths | 19 to 90 ps at SS (five above 80) | 7 to 77 ps at SS | `make timing-classes` |
| port registers' skew | as the specification | within 7.4 ps of the mean arrival | within 7.5 ps | sign-off |
| SLVT share | at most 28% of cells | 2.92% (RVT 90.95%, LVT 6.13%) | 4.13% | `make check-vt-mix` |
| ports, pin order | those of 1.0 | unchanged (frozen check); south pins every third M5 track | unchanged, every fourth track | sign-off, frozen |
| cells | about 44,000 placed | 37,628 synthesized, 44,857 placed | 37,628, 44,108 | sign-off |
| density | padded cells at most 80% of free rows placed, 82% routed | 72.5% placed, 75.1% routed (70.9% of the core with macros) | 63.2% routed (61.1% of the core) | run record, sign-off |
| global routing | no overflow before detailed routing | none; M4 42.8%, M6 28.4%, M7 14.0% | none; 39.3%, 24.1%, 12.8% (1.0) | layout log |
| static IR drop | 3% per rail, 2 mW per macro | 2.51% (estimate) | 2.15% (estimate) | sign-off |
| power | reported | 60.8 mW on the workload at TT, macros 53.7 mW (estimate) | 60.8 mW, macros 53.7 mW | sign-off |
| manufacturability rules | zero violations routed | padding 0, reserved tracks 0, clock trunk 0 | 0, 0, 0 | `make check-rules` |
| DRC | no marker beyond a stock block's | 0 | 0 | sign-off |
| routing and LVS | clean | 0 router markers, 0 shorts, 0 opens | clean | sign-off |
| verdict / flush latency | at most 5 / 4 cycles | 5 / 3 | 5 / 3 | bench workload |
| write-backs, commits per cycle | at least 2.0, peak 3 | 2.004 and 2.721, peaks 3 | 2.004 and 2.721, peaks 3 | bench workload |
| filter checks, re-executions per cycle | at least 2.0, 1.0 | 2.015, 1.000 | 2.015, 1.000 | bench workload |
| coverage | 90% lines and branches | 98.2% and 96.6% | 98.2% and 96.6% | sign-off |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 28 of 30 and 20 of 20 | sign-off |
| equivalence | proved | final netlist proved equal to the synthesis; RTL with 8 of 26,676 points on random runs | the same, 8 points | sign-off |
| hand-off constraints | stand alone, same timing | both modes within 1 ps of the flow's at SS, TT and FF | within 0.68 ps | `make check-handoff-sdc` |
| integration notes | tables written from each configuration's LEF | own notes, checked against the derivative's LEF | checked against 1.1's LEF | `make check-notes` |

SRAM-based timing and power figures rest on the macros' typical-only views and
are estimates.

## Status

Closed: the specification and interface, the review tables of all five
reviews (the first plan, the second reading, release 1.1, the 1.0 GHz grade,
the compact derivative) with a result for each finding, the two protocol
models, the RTL at full size and its 1.1 patch, the self-checking testbench
(eleven runs for 1.0, twelve for 1.1, the grade and the derivative, all
throughput and latency figures met), the constraints for both modes of
850 MHz and of 1.0 GHz and their stand-alone hand-off copies, the flow from
synthesis to GDS with scan, clock tree, routing, ECO rounds and the own
checks, the functional ECO of 1.1, the 1.0 GHz grade and the compact
derivative with their own settings and sign-off configurations, and the
hand-off views of all four, each configuration's LEF checked against its own
integration notes. The whole sign-off passes on 1.0, on the ECO, on the grade
and on the derivative.

Open, none of which the sign-off judges as failing:

- mutant 26 (the dropped bit of a free re-execution slot) survives, in 1.1
  and in the derivative; no port sequence was found that shows it;
- mutant 17 (address bank 0 read every cycle) survives the sign-off's bench,
  which may not bind the macro read checker that `make bench` runs;
- mutant 21 (the filter clear ending one core cycle early) is caught at
  850 MHz and survives at 1.0 ns, where every STATUS read window of the
  locked testbench is two core cycles wide and holds the early value;
- probe draws of other mutants (seeds 2 and 3) leave survivors in units that
  1.1 did not change, which the sign-off's draw does not hold;
- the sign-off's comparison of the final netlist with the RTL leaves 8
  register points (bits 1 to 4 of two slot counts) to random runs, in 1.1,
  the grade and the derivative;
- the commit-pipeline protocol model is searched only 18 cycles deep, and two
  broken variants (R1, R9) rest on the testbench alone;
- a partial reset capture at the clock crossing cannot be shown in a
  zero-delay simulation; the structure is held by the sign-off's crossing
  check;
- hold at FF is +1.1 ps in 1.1, on `ahb_hwdata[1]` into the held request
  register, whose gated clock the new flops load (+1.9 ps in 1.0); the
  grade's worst hold is +6.5 ps at FF and the derivative's +4.4 ps;
- five macro clock leads of the derivative lie 8 to 10 ps above the 80 ps to
  which the clock-tree stage bounds the wanted lead: the stage keeps the
  nearest of its candidate tree buffers and does not hold the kept lead to
  the bound (no class suffers; the hold into those macros is at least 42 ps
  at FF);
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

It runs three chains side by side. The first applies the ECO's patches to a
copy of the RTL, model and testbench and runs the sign-off's function checks
on that copy, the released RTL (lock, design, bench, coverage, mutants);
then synthesis and the 1.0 layout flow through detailed placement with the
floorplan and log checks, equivalence of the placed netlist with the 1.0 RTL,
and the early sign-off of the placed layout. The second does the same for
the 1.0 GHz grade, with lock, design and bench at 1.0 ns, and the third for
the compact derivative, with lock, design and bench on its own source copy
and its floorplan checks on its own outline; both leave coverage and mutants
to the first, whose RTL and bench are theirs. CI passed on a clean clone of
commit ee64f30 in 753 s (12.6 minutes) with no other job on the machine, and
on commit dc8d053 in 1,086 s beside a whole sign-off run.

`make signoff` rebuilds 1.0 from a clean checkout to GDS, applies the ECO of
1.1 (`make eco`: patched copy, its synthesis, the netlist difference, the ECO
stage on the final 1.0 database, its final views and GDS), builds the 1.0 GHz
grade (`make grade-gds`) and the compact derivative (`make compact-gds`),
each from its own patched copy with synthesis and layout in `build/grade`
and `build/compact`, runs the whole sign-off of all four configurations
(`signoff/saramacca_lq.toml` with `SIGNOFF_FLAGS`,
`signoff/saramacca_lq_eco.toml` with `ECO_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_1ghz.toml` with `GRADE_SIGNOFF_FLAGS`,
`signoff/saramacca_lq_compact.toml` with `COMPACT_SIGNOFF_FLAGS`, side by
side with `SIGNOFF_LEVEL_JOBS=4`) and the project's own checks of each, and
writes the class tables of the timing from each run's parasitics. `make
views` builds the hand-off views (GDS, netlist, SPEF, scan chain list,
abstract LEF, a Liberty model for each of SS, TT and FF, and stand-alone
constraints for both modes) of 1.1 in `build/eco/views`, of 1.0 in
`build/views`, of the grade in `build/grade/views` and of the derivative in
`build/compact/views`, and reads them back, each LEF against its own
integration notes ([the derivative's](doc/integration_compact.rst) for the
derivative, [the integration notes](doc/integration.rst) for the others);
the LEF and the Liberty models are committed in `views/` (1.1), `views/1.0`,
`views/1ghz` and `views/compact`, and `make eco-update-views`, `make
update-views`, `make grade-update-views` and `make compact-update-views`
refresh them after a new layout. Release 1.3 was built and signed off by
`make signoff SIGNOFF_LEVEL_JOBS=4 SIGNOFF_FULL_JOBS=4 ECO_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release COMPACT_SIGNOFF_FLAGS=--release`
and `make views` from a clean checkout, on the layout tool's default of eight
threads, in 110 minutes. Other targets: `make bench`, `make model` (the
protocol models, outside CI), `make synth`, `make place`, `make gds`, `make
eco-diff`, `make eco-checks`, `make grade-place`, `make grade-checks`, `make
grade-timing`, `make compact-place`, `make compact-checks`, `make
compact-timing`, any target for the grade or the derivative as `make
grade-TARGET` or `make compact-TARGET`, `make checks`, `make
timing-classes`, `make scan-shift`, `make xcheck`, `make picture`.

Documents are in [doc/](doc/index.rst).
