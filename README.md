# Impulse detector

`impulse_detector` is the impulse-noise detector and erasure marker of a VDSL2
line card, one flat block on IHP SG13G2 at 88.32 MHz. Each instance serves
four lines. It keeps every received sample in a five-bank SRAM delay line
until the transform engine returns its replica, squares the difference, sums
the error energy over blocks of 16 samples and compares sliding sums over 1,
4 and 8 blocks with a noise floor that each line tracks. Bursts leave as
erased-sample intervals on the `mark_erase_*` port, and after a window with a
burst the block streams per-tone erasure flags from a class table in a sixth
SRAM.

![Routed layout](doc/layout.png)

The routed layout of the main configuration (release 3.3, run n7). White
boxes mark the 69 spare groups and the red box the revision ties beside the
register file.

Release 3.3 mends two faults that release 3.2 left in input the interface
allows. The closing back-pressure's hold time-out counts the held cycles in
which a beat is offered, in a row or not, so a sample source that lowers
`sample_valid` now and then while its beat waits no longer holds the input
for good. The `mark_erase_*` port takes the lines by rank: a line with a
decision queued, then a line whose replica runs, then lines with closing
messages alone, so closing storms on other lines no longer push a decision
that waits behind its own line's closings past 14 edges. The rules are in
the [interface specification](doc/interface.rst) (Closing back-pressure;
Erasure intervals, Port order) and the model, and the cases
`closing_hold_paused` and `decision_behind_closings` fail on release 3.2's
RTL and pass now ([run record](runs/n6_n7_release_3_3.rst)). The first
runs on a bench wrapper whose sample source withdraws its waiting beat,
since the top-level testbench holds a beat's valid until it is taken. The
layout flow's timing ECO also puts a diode beside each memory input near
its antenna limit. Outline, pins, `ID` and budgets are release 3.2's.

Release 3.2 mended two hangs that release 3.1 left in input the interface
allows. A replica `first` whose line stops before its window's first word
is complete waits towards the 256-cycle supply time-out, which retires its
window. A window that waits for its replica, or whose replica has stopped,
with retired windows behind it is retired by the closing back-pressure's
hold time-out (interface specification, Write back-pressure and Closing
back-pressure). The cases `replica_first_silent`, `closing_hold_waiting`
and `closing_hold_stalled` fail on release 3.1's RTL ([run
record](runs/n4_n5_release_3_2.rst)). Its layout flow's timing ECO checks
timing again after its own repairs and mends what they broke in a second
round.

Release 3.1 mends seven functional faults of release 3.0, all in input that
the interface allows, and puts the main
configuration back on the outline fixed at RTL freeze. Closing messages of
retired windows are no longer lost in storms of short windows, since the
input is held while a line has six open windows. The replica input lowers
its ready ahead of any wait, so every decision leaves within 14 edges, and
a replica that waits 256 cycles for its window's samples is retired, so a
line whose input stops no longer holds the others. A replica `first` that
arrives with its window's sample 0 starts the window, a window without a
tone stream leaves no severity for the line's next stream, `MISPLACED`
counts both misplaced firsts of a beat, and the noise floors follow a run of
128 flagged or hangover blocks, so a floor seeded at zero or a lasting rise
of the noise no longer flags every block. The rules are stated in the
[interface specification](doc/interface.rst) and the model, and each repair
has a case under `tests/cases/` that fails on release 3.0's RTL ([run
record](runs/n1_n3_release_3_1.rst)). Both configurations now share the
outline (3,448.32 x 1,538.46 um less the notch) and the pin places of
release 1.1, so either drops into the same place on the chip. `ID` is
unchanged, since the bench holds it.

Release 3.0 had narrowed the main configuration's outline by 5.2% (design
plan, [Outline of release 3.0](doc/plan.rst)). The floorplan scripts still
build it with the settings of its build commit `29c5bde`, and no build or
check of this release uses them.

Release 2.2 respun both configurations for power ([Power plan of release
2.2](doc/power.rst)): branch gates for each line of the front end, gated
upper bits in the error and energy units, a clock tree with a skew limit of
0.6 ns, and a layout flow that extracts and times as sign-off does.

Release 2.1 added a derivative, `impulse_detector_h16`, at the history depth
of 16 blocks that the specification plans. It is built from the same sources
(`make DESIGN=impulse_detector_h16`) and differs in the longest window (16
blocks), `ID` (`0x494D4832`) and the cell name in every view (*Interface of
the impulse detector*, Derivative at 16 blocks).

![Routed layout of the derivative](doc/layout_h16.png)

The routed layout of the derivative (release 3.3, run n7).

`make -j2 signoff SIGNOFF_ARGS=--record` at release 3.3's sources built both
configurations (run n7). The main configuration gave `SIGNOFF PASS` (29
checks), with its workload power of 20.383 mW within this project's own
goal of 20.4 mW. The derivative read 20.393 mW, so its pending row for
that goal had nothing left under it. Its goals check failed on that row
alone and every other check passed, and the build commit `b6afc3e` removes
the row. Every own check passed on each. Sign-off's mutation check caught 27 of 30
drawn and 20 of 20 control mutants in each configuration. `make -j2
signoff` from a clean clone of the build commit gave `SIGNOFF PASS` for both
configurations with every own check passing on each, and netlists, final
DEF and abstract LEF byte-equal to n7's (run s19). `make drc-extra` passed
on both layouts (run x4). The CI entry (`.ci/run`) on a clean clone with an
empty home folder passed 15 steps of 15 in 18.2 minutes of step time (run
k8).
The release's record is
[runs/n6_n7_release_3_3.rst](runs/n6_n7_release_3_3.rst).

Release 2.0 is an all-layer respin of release 1.2. Its sources carry release
1.2's function, bit 1 of each line's `ENABLE` (`tones_off`) and the revision
`0x32` in `ID` (`0x494D4432`), which release 1.2 made in metal alone, and the
four flops of that bit are ordinary scan registers. The respin cut the
workload power that sign-off measures from 23.30 to 20.95 mW, against a goal
of at most 21.8 mW ([Power plan of release 2.0](doc/power.rst)). The block is
one flat level, so no flat timing across a hierarchy applies.

The table below compares the specification's targets, and this release's
own bars where it sets them, with the main configuration's measurements, each
with the run that made it (run records in [runs/](runs/README.rst)).

| target | specification (this release's bar) | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.106 ns | n7 |
| hold at fast (and slow) | slack >= 0 | +0.069 ns at fast, +0.261 ns at slow | n7 |
| workload power (sign-off) | at most 21.8 mW (20.4 mW) | 20.383 mW | n7 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | n7, bench run workload |
| erasure decision latency | <= 14 edges | 9 in the workload, at most 12 in any run of the design's bench; the bench fails any later message in every case | n7 |
| standard-cell power, idle | <= 15% of full load (13%) | 12.1% with random ignored inputs, 10.6% with them held | n7, `make power-ratios`, `make power-ratios-held` |
| standard-cell power, one line | <= 40% of full load (38%) | 37.2% with random ignored inputs, 36.0% with them held | n7, as above |
| static IR drop | <= 3% a rail | 0.084%, at 607 feed points | n7 |
| DRC and LVS | clean | clean (kit's main DRC rules and, in run x4, its extra rules; LVS with the macros as black boxes) | n7, x4 |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate); the locked limit of 60,000 is a ceiling | 56,430 synthesized cells with the six macros, and the spare and spare tie cells added in layout | n7 |
| die area | the fixed outline's bounding box, 5,305,000 to 5,305,200 um2 | 5,305,102 um2, 3,448.32 x 1,538.46 um | n7 |
| outline, pins and pin order | fixed at RTL freeze | equal to release 1.1's (`make check-outline`) | n7 |
| starting utilization | 53% at RTL freeze | 55.9% at the start and 59.5% placed, with the repairs of releases 3.1 to 3.3 (2,108 more cells than release 3.0) | n7 |
| global routing | no overflow (the plan's aim) | 1 track over on 1 gcell edge, detailed routing clean (pending) | n7 |
| largest distance to a spare of each type | at most 210 um (design plan) | 183.7 um (`a21oi_1`), 69 groups | n7 |
| scan | full scan in eight chains | 9,902 flip-flops, chains of 1,237 or 1,238 | n7 |

Power of the three runs at the typical corner on release 3.3's extracted
final layout (run n7, random ignored inputs; the clock tree holds the clock
buffers and gates):

| run | total mW | macros mW | standard cells mW | clock tree mW | of full load |
|---|---|---|---|---|---|
| workload | 20.30 | 8.49 | 11.81 | 3.02 | |
| one line | 7.27 | 2.88 | 4.39 | 1.68 | 37.2% |
| idle | 1.72 | 0.29 | 1.43 | 1.07 | 12.1% |

The derivative `impulse_detector_h16` against the same targets:

| target | specification (this release's bar) | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.754 ns | n7 |
| hold at fast (and slow) | slack >= 0 | +0.060 ns at fast, +0.269 ns at slow | n7 |
| workload power (sign-off) | at most 21.8 mW (20.4 mW) | 20.393 mW | n7 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | n7, bench run workload |
| erasure decision latency | <= 14 edges | 10 in the workload, at most 12 in any run of the design's bench; the bench fails any later message in every case | n7 |
| standard-cell power, idle | <= 15% of full load (13%) | 11.3% with random ignored inputs, 9.6% with them held | n7, `make DESIGN=impulse_detector_h16 power-ratios` and `power-ratios-held` |
| standard-cell power, one line | <= 40% of full load (38%) | 36.5% with random ignored inputs, 35.3% with them held | n7, as above |
| static IR drop | <= 3% a rail | 0.060%, at its 607 feed points | n7 |
| DRC and LVS | clean | clean (kit's main DRC rules and, in run x4, its extra rules; LVS with the macros as black boxes) | n7, x4 |
| size at `HISTORY_DEPTH` 16, the planned depth | the locked limit of 60,000 cells | 57,592 synthesized cells with the six macros | n7 |
| die area | the fixed outline's bounding box, 5,305,000 to 5,305,200 um2 | 5,305,102 um2 | n7 |
| outline, pins and pin order | release 1.1's, the cell name aside | equal (`make DESIGN=impulse_detector_h16 check-outline`) | n7 |
| global routing | no overflow (the plan's aim) | 21 tracks over on 21 gcell edges, detailed routing clean (pending) | n7 |
| largest distance to a spare of each type | at most 210 um (design plan) | 186.1 um (`mux2_1`) | n7 |
| scan | full scan in eight chains | 10,802 flip-flops, chains of 1,350 or 1,351 | n7 |

Its power runs give 11.81 mW of standard cells at full load, 4.31 mW for one
line and 1.34 mW idle, with 8.49, 2.88 and 0.29 mW in the macros (run n7).

One item is pending ([signoff/pending](signoff/pending)): global routing,
which ends 1 and 21 tracks over the adjusted capacity while detailed
routing ends clean in both.
What else is open is listed, with its figure, at the end of this page.

## Releases

A release is named by its commit. The record commit adds the run records and
documents of the release on top of the build commit, and changes nothing that
the flow builds from. From release 1.1 on, it also renews `runs/signoff.csv`
(the figures that sign-off's record check holds later runs to) and redraws
the layout picture. From release 2.0 on, the renewed `runs/signoff.csv` is
part of the build commit, so that `make signoff` from a clean clone of it
passes the record check. A release is rebuilt by `make signoff` in a clean
clone of its build commit; release 1.2's rebuilds release 1.1 and then its
metal fix.

| release | build commit | record commit | run | verdict | what changed |
|---|---|---|---|---|---|
| 1.0 | `eb9917c` | `d029837` | s7 (`make signoff` from a clean clone), then `signoff run --release` on its build | `SIGNOFF PASS` in both, every own check passing | first release |
| 1.1 | `9dae49c` | `d0edc13` | s9 (`make signoff` from a clean clone), and `signoff run --release` on s8's build, which is byte for byte s9's | `SIGNOFF PASS` in both, every own check passing | spare cells, revision field in `ID` (`0x494D4431`), reset buffer trees, the `shift` mode's SDC in the views ([record](runs/s8_s9_release_1_1.rst)) |
| 1.2 | `6eba3db` | `8f558ca` | s10 (`make signoff` from a clean clone, release 1.1 rebuilt byte for byte and then the fix), and `signoff run --release` of the fix on s10's build | `SIGNOFF PASS` for release 1.1 and for the fix in s10, and `SIGNOFF PASS` in the release run; every own check passing but the fix's spare distance (pending) | `ENABLE` bit 1 (`tones_off`) and `ID` `0x494D4432`, in metal alone on release 1.1's layout from 22 spare cells ([plan](doc/metal_fix.rst), [record](runs/s10_release_1_2.rst)) |
| 2.0 | `46ded11` | `fa2fbd6` | s12 (`make signoff` from a clean clone), and `signoff run --release` on its build | `SIGNOFF PASS` in both, every own check passing | all-layer respin: release 1.2's function in the sources, finer clock gates and a new clock tree, sign-off power 23.30 to 20.95 mW, full scan and a full spare set ([power plan](doc/power.rst), [record](runs/s11_s12_release_2_0.rst)) |
| 2.1 | `c356fb1` | `3bcdb06` | s13 (`make signoff` from a clean clone, both configurations), and `signoff run --release` on its build for each | `SIGNOFF PASS` for both configurations in both, every own check passing on each | the derivative `impulse_detector_h16` at 16 blocks of history (`ID` `0x494D4832`) on release 2.0's outline and pins; the main configuration byte-equal to release 2.0 ([record](runs/s13_release_2_1.rst)) |
| 2.2 | `3ff4b1a` | `df58d1e` | s14 (`make signoff` from a clean clone, both configurations), and `signoff run --release` on its build for each | `SIGNOFF PASS` for both configurations in both, every own check passing on each, goals of 20.4 mW included | power respin of both configurations: line branch gates, error and energy gates, a tree skew limit of 0.6 ns, the flow on sign-off's parasitics; sign-off power 19.972 and 20.060 mW, one-line ratios 36.0% and 35.1% ([power plan](doc/power.rst), [record](runs/s14_release_2_2.rst)) |
| 3.0 | `29c5bde` | `9b875aa` | s15 (`make signoff` from a clean clone, both configurations), and `signoff run --release` on its build for each | `SIGNOFF PASS` for both configurations in both, every own check passing on each, goals of 20.4 mW and 5,039,800 um2 included | area recovery: the main configuration's die 5.2% smaller with the class table on end and a west channel sized from its buses; the derivative unchanged on release 2.2's outline ([plan](doc/plan.rst), [record](runs/s15_release_3_0.rst)) |
| 3.1 | `a03c42f` | `1548b49` | n3 (`make -j2 signoff SIGNOFF_ARGS=--record` at the build commit's sources), s17 (`make -j2 signoff` from a clean clone of it) and m2 (`signoff run --only mutants` after `stall_offered` moved to line 1) | `SIGNOFF OPEN` for both configurations, open on the 20.4 mW power goal alone (pending), every own check passing on each | functional repairs in both configurations (closing back-pressure, the replica input's look-ahead and time-out, a `first` at its window's sample 0, the severity of a window without a stream, two misplaced firsts a beat, floors that follow long runs) and the main configuration back on the outline fixed at RTL freeze ([record](runs/n1_n3_release_3_1.rst)) |
| 3.2 | `6377882` | `f05f4a6` | n5 (`make -j2 signoff SIGNOFF_ARGS=--record` at the build commit's sources) and s18 (`make -j2 signoff` from a clean clone of it) | `SIGNOFF PASS` for the main configuration, `SIGNOFF OPEN` for the derivative on the 20.4 mW power goal alone (pending), every own check passing on each | two hangs mended in both configurations (a waiting replica `first` counts towards the supply time-out, and the closing back-pressure retires a line's oldest unretired window after 256 cycles of hold), and a second round in the timing ECO ([record](runs/n4_n5_release_3_2.rst)) |
| 3.3 | `b6afc3e` | `52ac55e` | n7 (`make -j2 signoff SIGNOFF_ARGS=--record` at the build commit's sources) and s19 (`make -j2 signoff` from a clean clone of it) | `SIGNOFF PASS` for both configurations in both (in n7 the derivative's goals check failed only on its pending row, which the build commit removes), every own check passing on each | the hold time-out counts held cycles with a beat offered, in a row or not; the mark port takes lines by rank (decision queued, replica running, closings alone); memory-input diodes in the timing ECO ([record](runs/n6_n7_release_3_3.rst)) |

## Building and testing

The project needs the sign-off command `signoff` and four tools for
synthesis, place and route, simulation and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), all installed on the
machine, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests and a check that the cases match their generator, sign-off's lock, design, bench, coverage and mutation checks (coverage and mutants with the extra bench lists of the repairs' cases), the review cases, the clock gate check on the RTL over every list, the error unit's bench, the energy unit against release 2.1's, the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, the floorplan check and the feed points against the grid; then, for the derivative, sign-off's lock, design, bench, coverage and mutation checks, the flow through detailed placement, equivalence and the early checks (its clock gate check runs in `make signoff`) |
| `make place` | synthesis through detailed placement, with scan |
| `make route`, `make gds`, `make views` | clock tree, routing, fill and ECO; the merged GDS; the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, an SDC for each mode, SPEF) |
| `make check-views`, `make view-arcs` | the hand-off views read back in fresh sessions as the chip reads them, failing on any miss; the main arcs of both timing views as an rst table |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole `signoff run` and the project's own checks, for both configurations (`make -j2 signoff` runs them side by side) |
| `make DESIGN=impulse_detector_h16 TARGET` | any target on this page for the derivative at 16 blocks of history: its own top, cases, bench define, result folder `build/impulse_detector_h16/` and check folders (`build/verify_h16/`), with the main configuration's flow and settings |
| `make derivative-top` | writes the derivative's top `rtl/h16/impulse_detector_h16.v` from the main top (`make ci` checks that it is current) |
| `make scan-sim`, `make xcheck`, `make clock-gate-check`, `make error-unit-check`, `make energy-unit-check`, `make power-ratios`, `make power-ratios-held`, `make check-floorplan`, `make check-power-sources`, `make spare-distance`, `make check-outline` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, gated clocks quiet while their enable and `scan_en` are low and pulsing while their enable is high, the error unit against its arithmetic, the energy unit against release 2.1's cycle for cycle at both depths, the two power ratios with random ignored inputs and with them held (with the power by class and unit, and each ratio against this release's bars of 13% and 38%), the floorplan and scan targets, the supply feed points against the power grid, the largest distance from a logic cell to a spare cell of each type, and the abstract LEF's outline, pins and pin order along each edge against release 1.1's |
| `make parasitics-correlation` | after sign-off, the flow's slacks and worst clock slew on its own extraction and on sign-off's beside sign-off's figures, and both extractions compared net by net at each corner (part of `make signoff`) |
| `make register-activity`, `make clock-tree-report` | where a power run's power goes (give it the run's `POWER_NETLIST`, `POWER_DEF` and `POWER_SPEF`): each register's clock edges against its data changes, and the clock trees by level, gate and trunk |
| `make reset-report` | each reset tree of the final design, held against its listing from placement and the cells' limits: registers, depth, release against each register's clock, recovery and removal slack at both corners (`RESET_BEFORE=FOLDER` adds an earlier build's column) |
| `make drc-extra` | sign-off's DRC with the kit's extra rules, which the configuration leaves out at this size (about an hour) |
| `make unit-size` | standard cells, flip-flops and cell area per unit of the synthesized netlist, as in the design plan's section Size |
| `make unit-places`, `make channel-demand`, `make congestion-map` | for floorplanning: each unit's cell area by part of the core on the final layout; the routed wires across each channel by layer against its tracks; the first global route's gcell usage by layer as pictures (design plan, Outline of release 3.0) |
| `make review-cases` | the directed cases from the review of release 3.0's plan on the top-level testbench (a step of `make ci`) |
| **A metal-only fix** (none is open; release 1.2's, at `6eba3db`, shows the form) | |
| `make eco-source` | a copy of `rtl/`, `tb/`, `model/`, `doc/`, `tests/` and `design.json` in `build/eco/source/` with every `eco/*.patch` applied (`patch -p1`, failing on a reject or fuzz), and `build/eco/design.json`, which points into the copy and gives each bench run `+cases=` on the copy's cases |
| `make eco`, `make eco-synth` | the metal fix on the release's final database, once that is held to `eco/start.sha256` (edit, scratch route, splice and final step, as in [the fix's plan](doc/metal_fix.rst)), then the GDS and every hand-off view in `build/impulse_detector_eco/`; the synthesis of the patched RTL there, for the ECO's equivalence |
| `make signoff-eco` | the ECO's build, `signoff run signoff/impulse_detector_eco.toml` (the release's limits, a `[frozen]` table and the ECO's goals) and every own check on the ECO |
| `make ECO=1 TARGET` | any view or own check above on the ECO: its result folder, the patched copy, and own folders (`build/verify_eco/`); the placed design, grid feed points and reset listing stay the release's, which the ECO keeps |

Every stage keeps its database in `build/impulse_detector/` (a fix's in
`build/impulse_detector_eco/`) and reruns only when the content of its inputs
changes. The derivative's stages keep theirs in `build/impulse_detector_h16/`.
From a clean checkout, `make -j2 signoff` took 49.9 minutes on eight threads a
configuration for both configurations side by side in run s19, with a CI
run beside it for its last minutes (66.9 minutes in run s18 with `make
drc-extra` and a CI run beside it). Synthesis and the layout flow take
about five minutes a configuration (run t1), and the sign-off command and
the own checks the rest.
Sign-off takes about 9 GB of memory a configuration: in runs s14 and s18,
with `make drc-extra` for both configurations beside it, one
configuration's sign-off run was killed for lack of memory, so run `make
drc-extra` on its own. On disk, `make -j2 signoff` leaves 12 GB under
`build/` (run s19) and `make ci` about 1.7 GB (run k6);
the CI entry stops at once with less than 3 GB free there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and in `rtl/h16/` the derivative's top, generated from the main one |
| `tb/` | the self-checking testbench, a wrapper of it whose sample source withdraws a waiting beat, and the benches of the own checks |
| `model/` | the reference model, its tests and the generator of `tests/cases/` (the derivative's cases in `tests/cases/h16/`) |
| `doc/` | the design plan, the interface specification, the review table, integration and verification notes |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/` | the layout scripts, one a stage, and their settings |
| `scripts/` | the GDS merge, pictures and the own checks |
| `tools/` | everything that names a particular tool |
| `eco/` | a metal fix's patch, patch table and start sums, while one is open (none now) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Release 3.3:

- Global routing ends 1 track over the adjusted capacity on 1 gcell edge
  in the main configuration and 21 on 21 in the derivative (run n7), most
  of them at the mouth of the south pin gap. Detailed routing ends without
  a violation and sign-off's routing check passes.
- The main configuration's setup slack is +0.106 ns (run n7), against
  +0.549 ns in release 3.2: its worst path is a memory read into a capture
  register whose long capture wire a `buf_2` drives. Both configurations'
  workload power now sits just under this project's own 20.4 mW goal
  (20.383 and 20.393 mW), and the main configuration's idle ratio rose to
  12.1% against this release's bar of 13%, mostly from the ungated trunk
  (0.961 mW against 0.715 mW in release 3.2).
- The port order by rank (interface specification, Port order) keeps every
  decision of every case within 14 edges (at most 12 in the design's own
  runs), and the model's estimate of the port keeps the worst cases tried
  within 13 edges: all four lines ending a compared window together with
  five retired windows each, the most the open-window limit allows when
  several lines start windows. That is an estimate by transaction, not a
  proof over all input. The marker's two-entry queue drops an interval
  that arrives while two entries of its line wait; in those worst cases
  the estimate never had more than one entry ahead of a decision, and no
  case reaches two.
- The hold time-out's case with a withdrawn beat (`closing_hold_paused`)
  runs on a bench wrapper around the top-level testbench, whose source
  holds `sample_valid` high while a beat waits. The clock gate check runs
  that case without withdrawals.
- The layout flow's timing ECO puts a diode beside each memory input over
  0.8 of its antenna limit in the flow's own check (57 and 50 in run n7),
  because sign-off's reading of the DEF counted a Metal2 wire at one memory
  pin that the flow's check leaves out (201.07 against 200, run n6). The
  share of 0.8 covers the one difference seen (the flow read 0.83 of the
  limit there); a larger difference on another pin would show only at
  sign-off. The flow's detailed antenna report of that check takes about
  250 MB a configuration under `build/`.
- The main configuration's placed cells take 59.5% of the free core, near
  the top of the floorplan check's band of 50% to 60%.
- One drawn mutant survives in each configuration in release 3.2's logic:
  the retirement of a waiting `first`'s window without its test that the
  window has not started. That changes the outcome only if the window
  starts at the very edge at which the time-out fires, and the model
  refuses cases with input that near a time-out, so no case aims at it.
- The hold time-out also retires a window whose replica runs but sends no
  sample for 256 cycles of hold, as the interface states. No case covers a
  line whose oldest stored window is the one being written, two waiting
  `first` samples of one line in one beat, or a count that falls below six
  near the time-out (the last only in the model's tests).
- `ID` reads as in release 3.0, because the testbench holds its value, so
  software cannot tell releases 3.1 to 3.3 from release 3.0.
- A window number used again while the line's window of that number still
  waits (which the interface leaves undefined) loses its closing message, and
  each such loss leaves the line's count of open windows one too high.
  Enough of them hold the input until a core reset, since the hold
  time-out finds no stored window left to retire (read from the RTL, not
  run). No case covers it.
- `replica_ready` falls for every line while any one replica could run
  short of words, so a replica that runs close behind its input slows the
  replica traffic of all lines. That throughput was not measured.
- A burst longer than 97 to 118 blocks (with the reset `DETECT`) moves the
  floors, and a real rise of the noise is erased for about 132 blocks
  before the floors follow it.
- The cases of releases 3.1 to 3.3 run in sign-off's coverage and mutation
  checks (three extra bench lists) and in the clock gate check, since the
  bench check takes twelve runs, which the earlier cases fill. At `signoff
  run --release` the extra lists do not count (the design's own bench
  alone catches 83.3% of the drawn mutants), and `signoff run --release`
  was not run on this release's layouts.
- The energy unit check's surviving mutant, the DRC density rules and IR on
  an assumed chip grid stay as listed below.

Still open from earlier releases, both configurations:

- The skew limit of 0.6 ns stands only while sign-off finds the port
  registers within 0.5 ns of their mean arrival (0.186 ns used in the main
  configuration in run n7). The ungated trunk (0.961 mW in run n7) is still
  the largest part of the idle floor.
- One mutant of the energy unit check survives (the upper accumulator gate
  without its retirement term), because a retired line's next square never
  reads the stale bits. In sign-off's own draw, the answers to `four_valid`
  never reset and to a clock gate's inverted test enable stand as written in
  the verification notes. Sign-off's mutation check catches 27 of 30 drawn
  and 20 of 20 control mutants in each configuration with the extra bench
  lists (run n7), the third survivor being release 3.2's above.
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes. The static IR drop rests on an assumed chip
  grid (one TopMetal2 strap a net every 200 um).
- Sign-off's rtl check leaves 9 compare points undecided in each
  configuration (bits of the error unit's `high_low` products) and holds
  them by random simulation rather than a proof (run n7).
- No sequential equivalence of the whole block between releases was proved.
- Review findings R47 and R48 (the derivative) are answered by stating the
  outcome free in the interface specification, and no run exercises those
  windows. A wrong depth in the bench is seen only by the three directed
  runs.
- The spare cells' constant outputs have no entry in the sign-off
  configuration's allow list, and the spare flops sit on gated branches of
  `core_clk`, so a fix that needs another enable or the AXI clock moves the
  flop's clock pin in metal, as release 1.2 did.
