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

The routed layout of the main configuration (release 3.0, run s15). White
boxes mark the 62 spare groups and the red box the revision ties beside the
register file.

Release 3.0 gives the chip area back: the main configuration's die shrinks
from 3,448.32 x 1,538.46 to 3,343.20 x 1,504.44 um, 5,029,644 um2 of
bounding box against release 2.2's 5,305,102 um2 (5.2% less), with the
transform engine's notch, every interface's edge and the pin order kept
(design plan, [Outline of release 3.0](doc/plan.rst)). The class table now
stands on end at the east end of the south edge with its pins towards the
marker, so the core is only as wide as the notch and the west half need, and
the channel between the bank rows is sized from the buses that run along it
(228 um, 70% of its tracks at the worst cut). The memories' capture
registers are placed at their pins and the clock tree's leaves are kept
compact, which keeps setup at +1.310 ns and sign-off's workload power at
19.905 mW on 67.2% of the smaller free core. The function, `ID`, pin names,
edges and order, power grid, clocks and modes are release 2.2's; the pins'
places, the LEF and the timing views are new ([integration notes, Release
3.0](doc/integration.rst)). No RTL changed.

Release 2.2 respun both configurations for power ([Power plan of release
2.2](doc/power.rst)): branch gates for each line of the front end, gated
upper bits in the error and energy units, a clock tree with a skew limit of
0.6 ns, and a layout flow that extracts and times as sign-off does.

Release 2.1 added a derivative, `impulse_detector_h16`, at the history depth
of 16 blocks that the specification plans. It is built from the same sources
(`make DESIGN=impulse_detector_h16`) and differs in the longest window (16
blocks), `ID` (`0x494D4832`) and the cell name in every view (*Interface of
the impulse detector*, Derivative at 16 blocks). From release 3.0 it also
differs in outline: it keeps release 2.2's outline, pins and layout, which
release 3.0's scripts rebuild byte for byte, so it no longer drops into the
main configuration's place on the chip.

![Routed layout of the derivative](doc/layout_h16.png)

The routed layout of the derivative (release 2.2's, rebuilt in run s15), on
release 2.2's floorplan.

`make signoff` from a clean clone of release 3.0's build commit `29c5bde`
built both configurations and gave `SIGNOFF PASS` on each, goals included,
with every own check passing on each (run s15), `signoff run --release` on
that build gave `SIGNOFF PASS` on each, and `make drc-extra` passed on both
layouts. After it, the CI step runs the clock gate check's simulations three
at a time and the correlation report also times the layout on sign-off's
parasitics; `make -j2 signoff` from a clean clone of `9b36a3c`, which holds
both, gave `SIGNOFF PASS` on each configuration with every own check, with
netlists, DEF, SPEF and LEF byte-equal to s15's (run s16). The CI entry
(`.ci/run`) on a clean clone of commit `292e2d7`, which differs from the
final commit in documents only, with an empty home folder passed 14 steps of
14 in 13.8 minutes (run k3). The release's record is
[runs/s15_release_3_0.rst](runs/s15_release_3_0.rst).

Release 2.0 is an all-layer respin of release 1.2. Its sources carry release
1.2's function, bit 1 of each line's `ENABLE` (`tones_off`) and the revision
`0x32` in `ID` (`0x494D4432`), which release 1.2 made in metal alone, and the
four flops of that bit are ordinary scan registers. The respin cuts the
workload power that sign-off measures from 23.30 to 20.95 mW, against a goal
of at most 21.8 mW, with finer clock gates, a clock tree built for the slew
and skew that sign-off allows, and delay-line buffers whose data pins move
only when they load ([Power plan of release 2.0](doc/power.rst)). Releases
1.1 to 2.2 kept one outline, a die of 3,448.32 x 1,538.46 um less a notch of
1,714.08 x 336.42 um at the north-east corner, which the derivative keeps.
The block is one flat level, so no flat timing across a hierarchy applies.

The table below compares the specification's targets, and this release's
own bars where it sets them, with the main configuration's measurements, each
with the run that made it (run records in [runs/](runs/README.rst)). c3 and
s15 built the same layout from the same flow inputs.

| target | specification (this release's bar) | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +1.310 ns | s15 |
| hold at fast (and slow) | slack >= 0 | +0.048 ns at fast, +0.131 ns at slow | s15 |
| workload power (sign-off) | at most 21.8 mW (20.4 mW) | 19.905 mW | s15 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | s15, bench run workload |
| erasure decision latency | <= 14 edges | 9 in the workload, 12 at most | s15 |
| standard-cell power, idle | <= 15% of full load (13%) | 11.0% with random ignored inputs, 9.4% with them held | s15, `make power-ratios`, `make power-ratios-held` |
| standard-cell power, one line | <= 40% of full load (38%) | 36.3% with random ignored inputs, 34.9% with them held | s15, as above |
| static IR drop | <= 3% a rail | 0.060%, at 542 feed points | s15 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); the extra rules with `make drc-extra` on the same layout | s15 |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate); the locked limit of 60,000 is a ceiling | 54,322 synthesized cells with the six macros, and the spare and spare tie cells added in layout | s15 |
| die area | at most 5,305,200 um2 (5,039,800 um2, 5% under release 2.2) | 5,029,644 um2, 3,343.20 x 1,504.44 um | s15 |
| outline, pins and pin order | L-shaped, about 2:1, the notch's size and corner, each interface's edge and pin order kept | 2.22:1; notch 1,714.08 x 336.42 um; edges and order equal to release 2.2's (`compare_lef.py --order`); later builds held to release 3.0's abstract (`make check-outline`) | w1, s15 |
| global routing | no overflow (the plan's aim) | 17 tracks over on 15 gcell edges, detailed routing clean (pending) | s15 |
| largest distance to a spare of each type | at most 210 um (design plan) | 192.4 um (`buf_4`), 62 groups | s15 |
| scan | full scan in eight chains | 9,706 flip-flops, chains of 1,213 or 1,214 | s15 |

Power of the three runs at the typical corner on release 3.0's extracted
final layout (run s15, random ignored inputs; the clock tree holds the clock
buffers and gates):

| run | total mW | macros mW | standard cells mW | clock tree mW | of full load |
|---|---|---|---|---|---|
| workload | 20.00 | 8.49 | 11.51 | 2.76 | |
| one line | 7.06 | 2.88 | 4.18 | 1.48 | 36.3% |
| idle | 1.56 | 0.29 | 1.27 | 0.89 | 11.0% |

The derivative `impulse_detector_h16` against the same targets. Its layout is
release 2.2's, rebuilt byte for byte in s15, so its figures are s14's where
s15 measured them again alike:

| target | specification (this release's bar) | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.761 ns | s15 |
| hold at fast (and slow) | slack >= 0 | +0.056 ns at fast, +0.188 ns at slow | s15 |
| workload power (sign-off) | at most 21.8 mW (20.4 mW) | 20.060 mW | s15 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | s15, bench run workload |
| erasure decision latency | <= 14 edges | 10 in the workload, 12 at most | s15 |
| standard-cell power, idle | <= 15% of full load (13%) | 10.5% with random ignored inputs, 9.0% with them held | s15, `make DESIGN=impulse_detector_h16 power-ratios` and `power-ratios-held` |
| standard-cell power, one line | <= 40% of full load (38%) | 35.1% with random ignored inputs, 33.8% with them held | s15, as above |
| static IR drop | <= 3% a rail | 0.051%, at its 607 feed points | s15 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); the extra rules with `make drc-extra` on the same layout | s15 |
| size at `HISTORY_DEPTH` 16, the planned depth | the locked limit of 60,000 cells | 55,040 synthesized cells with the six macros | s15 |
| die area | at most 5,305,200 um2 (bounding box); release 3.0's area goal is the main configuration's | 5,305,102 um2 | s15 |
| outline, pins and pin order | release 1.1's, the cell name aside | equal (`make DESIGN=impulse_detector_h16 check-outline`) | s15 |
| largest distance to a spare of each type | at most 210 um (design plan) | 185.4 um (`mux2_1`) | s15 |
| scan | full scan in eight chains | 10,606 flip-flops, chains of 1,325 or 1,326 | s15 |

Its power runs give 11.53 mW of standard cells at full load, 4.04 mW for one
line and 1.21 mW idle, with 8.49, 2.88 and 0.29 mW in the macros.

One item is pending ([signoff/pending](signoff/pending)): global routing ends
17 tracks over the adjusted capacity on 15 gcell edges in the main
configuration (17 on 14 after the repair's incremental pass) and 14 in the
derivative (8 after), and detailed routing ends clean in both. What else is
open is listed, with its figure, at the end of this page.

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

## Building and testing

The project needs the sign-off command `signoff` and four tools for
synthesis, place and route, simulation and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), all installed on the
machine, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests and a check that the cases match their generator, sign-off's lock, design, bench, coverage and mutation checks, the clock gate check on the RTL, the error unit's bench, the energy unit against release 2.1's, the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, the floorplan check and the feed points against the grid; then, for the derivative, sign-off's lock, design, bench, coverage and mutation checks, the flow through detailed placement, equivalence and the early checks (its clock gate check runs in `make signoff`) |
| `make place` | synthesis through detailed placement, with scan |
| `make route`, `make gds`, `make views` | clock tree, routing, fill and ECO; the merged GDS; the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, an SDC for each mode, SPEF) |
| `make check-views`, `make view-arcs` | the hand-off views read back in fresh sessions as the chip reads them, failing on any miss; the main arcs of both timing views as an rst table |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole `signoff run` and the project's own checks, for both configurations (`make -j2 signoff` runs them side by side) |
| `make DESIGN=impulse_detector_h16 TARGET` | any target on this page for the derivative at 16 blocks of history: its own top, cases, bench define, result folder `build/impulse_detector_h16/` and check folders (`build/verify_h16/`), with the main configuration's flow and settings |
| `make derivative-top` | writes the derivative's top `rtl/h16/impulse_detector_h16.v` from the main top (`make ci` checks that it is current) |
| `make scan-sim`, `make xcheck`, `make clock-gate-check`, `make error-unit-check`, `make energy-unit-check`, `make power-ratios`, `make power-ratios-held`, `make check-floorplan`, `make check-power-sources`, `make spare-distance`, `make check-outline` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, gated clocks quiet while their enable and `scan_en` are low and pulsing while their enable is high, the error unit against its arithmetic, the energy unit against release 2.1's cycle for cycle at both depths, the two power ratios with random ignored inputs and with them held (with the power by class and unit, and each ratio against this release's bars of 13% and 38%), the floorplan and scan targets, the supply feed points against the power grid, the largest distance from a logic cell to a spare cell of each type, and the abstract LEF's outline, pins and pin order along each edge against release 3.0's (the derivative: release 1.1's) |
| `make parasitics-correlation` | after sign-off, the flow's slacks and worst clock slew on its own extraction and on sign-off's beside sign-off's figures, and both extractions compared net by net at each corner (part of `make signoff`) |
| `make register-activity`, `make clock-tree-report` | where a power run's power goes (give it the run's `POWER_NETLIST`, `POWER_DEF` and `POWER_SPEF`): each register's clock edges against its data changes, and the clock trees by level, gate and trunk |
| `make reset-report` | each reset tree of the final design, held against its listing from placement and the cells' limits: registers, depth, release against each register's clock, recovery and removal slack at both corners (`RESET_BEFORE=FOLDER` adds an earlier build's column) |
| `make drc-extra` | sign-off's DRC with the kit's extra rules, which the configuration leaves out at this size (about an hour) |
| `make unit-size` | standard cells, flip-flops and cell area per unit of the synthesized netlist, as in the design plan's section Size |
| `make unit-places`, `make channel-demand`, `make congestion-map` | for floorplanning: each unit's cell area by part of the core on the final layout; the routed wires across each channel by layer against its tracks; the first global route's gcell usage by layer as pictures (design plan, Outline of release 3.0) |
| `make review-cases` | the directed cases from the review of release 3.0's plan on the top-level testbench; `storm` fails on the current RTL (design review R66), so they are not among the own checks |
| **A metal-only fix** (none is open; release 1.2's, at `6eba3db`, shows the form) | |
| `make eco-source` | a copy of `rtl/`, `tb/`, `model/`, `doc/`, `tests/` and `design.json` in `build/eco/source/` with every `eco/*.patch` applied (`patch -p1`, failing on a reject or fuzz), and `build/eco/design.json`, which points into the copy and gives each bench run `+cases=` on the copy's cases |
| `make eco`, `make eco-synth` | the metal fix on the release's final database, once that is held to `eco/start.sha256` (edit, scratch route, splice and final step, as in [the fix's plan](doc/metal_fix.rst)), then the GDS and every hand-off view in `build/impulse_detector_eco/`; the synthesis of the patched RTL there, for the ECO's equivalence |
| `make signoff-eco` | the ECO's build, `signoff run signoff/impulse_detector_eco.toml` (the release's limits, a `[frozen]` table and the ECO's goals) and every own check on the ECO |
| `make ECO=1 TARGET` | any view or own check above on the ECO: its result folder, the patched copy, and own folders (`build/verify_eco/`); the placed design, grid feed points and reset listing stay the release's, which the ECO keeps |

Every stage keeps its database in `build/impulse_detector/` (a fix's in
`build/impulse_detector_eco/`) and reruns only when the content of its inputs
changes. The derivative's stages keep theirs in `build/impulse_detector_h16/`.
From a clean checkout, `make -j2 signoff` took 48 minutes on eight threads a
configuration (run s15, both configurations side by side, nothing else
running; 59 minutes in run s16), of which about five are synthesis and the
layout flow, about 26 the sign-off command and the rest the own checks.
Sign-off takes about 8 GB of memory a configuration: in run s14, with `make
drc-extra` for both configurations beside it, the main configuration's
sign-off run was killed for lack of memory. On disk, `make -j2 signoff`
leaves 9.4 GB under `build/` (run s16) and `make ci` about 1.5 GB (run k2);
the CI entry stops at once with less than 3 GB free there.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and in `rtl/h16/` the derivative's top, generated from the main one |
| `tb/` | the self-checking testbench and the benches of the own checks |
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

Release 3.0:

- Global routing ends over the adjusted capacity before detailed routing:
  17 tracks on 15 gcell edges in the main configuration (17 on 14 after the
  repair's incremental pass), mostly on Metal4 in the pin gap just below its
  mouth, in the columns of the TopMetal1 straps, whose via stacks leave about
  16 of 27 vertical tracks there; 14 and then 8 in the derivative (run s15).
  Detailed routing ends without a violation and sign-off's routing check
  passes. Three floorplan changes were tried against it in release 3.0 (runs
  o4 to o6); straps at twice the pitch took it to 11 tracks but change the
  chip's grid, and the item stays in the pending list.
- Design review R66 is open: a misplaced `first` on every sample of two lines
  retires two windows a cycle, the marker's three-bit count of waiting
  closing messages wraps, and 96 of 199 closings a line are lost, with `LATE`
  undercounting (`make review-case-storm` fails). The fault is in the RTL of
  every release so far; release 3.0 changes no RTL. The fix needs the RTL to
  bound the waiting closings and the interface specification to state the
  rule.
- The main configuration's free core is 67.2% full after placement, and the
  placer runs at its least feasible density (0.71 outside the capture bands),
  so a later RTL change that adds area has little room. The detector's
  sharing of one datapath over the three window lengths is a candidate that
  was not built or measured (design plan, Outline of release 3.0).
- The derivative keeps release 2.2's outline and pin positions, so it no
  longer drops into the main configuration's place on the chip.
- The layout flow reads setup 0.146 ns worse than sign-off at slow in the
  main configuration (0.035 ns better in release 2.2). Run x1 puts it in the
  extraction: on sign-off's parasitics the flow's timer reads sign-off's
  slack to 1 ps, and the worst path's 46 short nets carry 6.6% more
  capacitance in the flow's extraction (3.1% over all nets). The flow is not
  recalibrated. The timer itself still reads up to 0.10 ns less setup slack
  at fast in the derivative (slack over 4 ns), not looked into.

Still open from release 2.2, both configurations:

- The derivative's worst register clock pin reads 144.8 ps at the typical
  corner against sign-off's 150 ps (run s14, its layout unchanged). The ECO
  stage buffered its leaf once; a second round is not made.
- The skew limit of 0.6 ns stands only while sign-off finds the port
  registers within 0.5 ns of their mean arrival (0.219 ns used in the main
  configuration in run s15). The trunk (0.81 mW in every run) is still the
  largest part of the idle floor.
- One mutant of the energy unit check survives (the upper accumulator gate
  without its retirement term), because a retired line's next square never
  reads the stale bits. Sign-off's mutation check catches 28 of 30 and 20 of
  20 in each configuration, survivors 4 and 10 as before.
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes; the extra rules passed with `make drc-extra` on
  s15's layouts. The static IR drop rests on an assumed chip grid (one
  TopMetal2 strap a net every 200 um).
- Sign-off's rtl check leaves 10 register next states undecided in each
  configuration (bits 7 to 11 of the error unit's `high_low` products) and
  holds them by random simulation rather than a proof.
- No sequential equivalence of the whole block between releases was proved;
  release 3.0's RTL is release 2.2's, file for file.
- Review findings R47 and R48 (the derivative) are answered by stating the
  outcome free in the interface specification, and no run exercises those
  windows. A wrong depth in the bench is seen only by the three directed
  runs.
- The spare cells' constant outputs have no entry in the sign-off
  configuration's allow list, and the spare flops sit on gated branches of
  `core_clk`, so a fix that needs another enable or the AXI clock moves the
  flop's clock pin in metal, as release 1.2 did.
