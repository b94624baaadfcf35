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

The routed layout of the main configuration (release 2.2, run s14). White
boxes mark the 69 spare groups and the red box the revision ties beside the
register file.

Release 2.2 respins both configurations for power ([Power plan of release
2.2](doc/power.rst)). Each line of the sample input, the delay line and the
replica input has a branch gate of its own on the root clock, so an idle
line's part of the clock tree stops. The error and energy units clock their
upper bits and stage copies only when they can change, and the clock tree is
built to a skew limit of 0.6 ns, which spares the trunk most of its delay
chains. The layout flow now extracts and estimates with the numbers that
sign-off extracts with and times with the Liberty that sign-off reads, so
its slacks and clock slews are sign-off's within a few picoseconds, and its
ECO stage finds over-limit clock leaves and electrical limits by query.
Sign-off's workload power falls from 20.955 to 19.972 mW (main) and from
20.914 to 20.060 mW (derivative), against this release's goal of 20.4 mW,
and the one-line ratio from 39.1% to 36.0% and from 37.6% to 35.1%. The
function, pins, pin order, outline, grid, clocks, modes and `ID` are release
2.1's.

Release 2.1 added a derivative, `impulse_detector_h16`, at the history depth
of 16 blocks that the specification plans. It is built from the same sources
(`make DESIGN=impulse_detector_h16`), keeps the main configuration's
outline, pins, pin order, grid, clocks and modes, and differs only in the
longest window (16 blocks), `ID` (`0x494D4832`) and the cell name in every
view (*Interface of the impulse detector*, Derivative at 16 blocks; design
plan, Derivative at 16 blocks).

![Routed layout of the derivative](doc/layout_h16.png)

The routed layout of the derivative (release 2.2, run s14), on the same
floorplan.

`make signoff` from a clean clone of release 2.2's build commit `3ff4b1a`
built both configurations and gave `SIGNOFF PASS` on each, goals included,
with every own check passing on each (run s14; the main configuration's part
ran a second time in the same clone after the kernel stopped it for lack of
memory), and `signoff run --release` on that build gave `SIGNOFF PASS` on
each, and `make drc-extra` passed on both layouts. The release's record,
committed in `df58d1e`, is [runs/s14_release_2_2.rst](runs/s14_release_2_2.rst).

Release 2.0 is an all-layer respin of release 1.2. Its sources carry release
1.2's function, bit 1 of each line's `ENABLE` (`tones_off`) and the revision
`0x32` in `ID` (`0x494D4432`), which release 1.2 made in metal alone, and the
four flops of that bit are ordinary scan registers. The respin cuts the
workload power that sign-off measures from 23.30 to 20.95 mW, against a goal
of at most 21.8 mW, with finer clock gates, a clock tree built for the slew
and skew that sign-off allows, and delay-line buffers whose data pins move
only when they load ([Power plan of release 2.0](doc/power.rst)). The
outline, pins and pin order are release 1.1's, the 69 spare groups and the
revision ties are all unused, and every other target is kept. `make signoff`
from a clean clone of the build commit `46ded11` gave `SIGNOFF PASS` with
every own check passing (run s12), and `signoff run --release` on the same
build gave `SIGNOFF PASS`. One flow item stays open: global routing ends two
tracks over its adjusted capacity before detailed routing, which ends clean
(pending row `grt_overflow`). The outline is fixed: a die of 3,448.32 x
1,538.46 um less a notch of 1,714.08 x 336.42 um at the north-east corner
(4.7285 mm2, against 5.3051 mm2 for the bounding box), and a core of
3,428.16 x 1,515.78 um less the same notch (4.6197 mm2, against 5.1963 mm2).
The block is one flat level, so no flat timing across a hierarchy applies.

The table below compares the specification's targets, and this release's
own bars where it sets them, with the main configuration's measurements, each
with the run that made it (run records in [runs/](runs/README.rst)). c2 and
s14 built the same layout from the same flow inputs.

| target | specification (release 2.2's bar) | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.683 ns | s14 |
| hold at fast (and slow) | slack >= 0 | +0.057 ns at fast, +0.233 ns at slow | s14 |
| workload power (sign-off) | at most 21.8 mW (20.4 mW) | 19.972 mW | s14 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | s14, bench run workload |
| erasure decision latency | <= 14 edges | 9 in the workload | s14 |
| standard-cell power, idle | <= 15% of full load (13%) | 11.0% with random ignored inputs, 9.5% with them held | s14, `make power-ratios`, `make power-ratios-held` |
| standard-cell power, one line | <= 40% of full load (38%) | 36.0% with random ignored inputs, 35.1% with them held | s14, as above |
| static IR drop | <= 3% a rail | 0.048%, at 607 feed points | s14 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); the extra rules with `make drc-extra` on the same layout | s14 |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate); the locked limit of 60,000 is a ceiling | 54,322 synthesized cells with the six macros, and the spare and spare tie cells added in layout | s14 |
| die area | at most 5,305,200 um2 (bounding box) | 5,305,102 um2 | s14 |
| outline, pins and pin order | release 1.1's | equal (`make check-outline`) | s14 |
| largest distance to a spare of each type | at most 210 um (design plan) | 186.5 um (`mux2_1`) | s14 |
| scan | full scan in eight chains | 9,706 flip-flops, chains of 1,213 or 1,214 | s14 |

Power of the three runs at the typical corner on release 2.2's extracted
final layout (run s14, random ignored inputs; the clock tree holds the clock
buffers and gates):

| run | total mW | macros mW | standard cells mW | clock tree mW | of full load |
|---|---|---|---|---|---|
| workload | 19.90 | 8.49 | 11.41 | 2.83 | |
| one line | 6.99 | 2.88 | 4.11 | 1.52 | 36.0% |
| idle | 1.55 | 0.29 | 1.26 | 0.90 | 11.0% |

The derivative `impulse_detector_h16` against the same targets (run s14):

| target | specification (release 2.2's bar) | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.761 ns | s14 |
| hold at fast (and slow) | slack >= 0 | +0.056 ns at fast, +0.188 ns at slow | s14 |
| workload power (sign-off) | at most 21.8 mW (20.4 mW) | 20.060 mW | s14 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | s14, bench run workload |
| erasure decision latency | <= 14 edges | 10 in the workload, 12 at most | s14 |
| standard-cell power, idle | <= 15% of full load (13%) | 10.5% with random ignored inputs, 9.0% with them held | s14, `make DESIGN=impulse_detector_h16 power-ratios` and `power-ratios-held` |
| standard-cell power, one line | <= 40% of full load (38%) | 35.1% with random ignored inputs, 33.8% with them held | s14, as above |
| static IR drop | <= 3% a rail | 0.051%, at the main configuration's 607 feed points | s14 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); the extra rules with `make drc-extra` on the same layout | s14 |
| size at `HISTORY_DEPTH` 16, the planned depth | the locked limit of 60,000 cells | 55,040 synthesized cells with the six macros | s14 |
| die area | at most 5,305,200 um2 (bounding box) | 5,305,102 um2 | s14 |
| outline, pins and pin order | release 1.1's, the cell name aside | equal (`make DESIGN=impulse_detector_h16 check-outline`) | s14 |
| largest distance to a spare of each type | at most 210 um (design plan) | 185.4 um (`mux2_1`) | s14 |
| scan | full scan in eight chains | 10,606 flip-flops, chains of 1,325 or 1,326 | s14 |

Its power runs give 11.53 mW of standard cells at full load, 4.04 mW for one
line and 1.21 mW idle, with 8.49, 2.88 and 0.29 mW in the macros.

One item is pending ([signoff/pending](signoff/pending)): global routing ends
2 tracks over the adjusted capacity in the main configuration and 14 in the
derivative before the antenna repair's incremental pass (4 and 8 after it). What else is open is listed, with its
figure, at the end of this page.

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
| `make scan-sim`, `make xcheck`, `make clock-gate-check`, `make error-unit-check`, `make energy-unit-check`, `make power-ratios`, `make power-ratios-held`, `make check-floorplan`, `make check-power-sources`, `make spare-distance`, `make check-outline` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, gated clocks quiet while their enable and `scan_en` are low and pulsing while their enable is high, the error unit against its arithmetic, the energy unit against release 2.1's cycle for cycle at both depths, the two power ratios with random ignored inputs and with them held (with the power by class and unit, and each ratio against this release's bars of 13% and 38%), the floorplan and scan targets, the supply feed points against the power grid, the largest distance from a logic cell to a spare cell of each type, and the abstract LEF's outline, pins and pin order against release 1.1's |
| `make parasitics-correlation` | after sign-off, the flow's slacks and worst clock slew on its own extraction beside sign-off's, and both extractions compared net by net at each corner (part of `make signoff`) |
| `make register-activity`, `make clock-tree-report` | where a power run's power goes (give it the run's `POWER_NETLIST`, `POWER_DEF` and `POWER_SPEF`): each register's clock edges against its data changes, and the clock trees by level, gate and trunk |
| `make reset-report` | each reset tree of the final design, held against its listing from placement and the cells' limits: registers, depth, release against each register's clock, recovery and removal slack at both corners (`RESET_BEFORE=FOLDER` adds an earlier build's column) |
| `make drc-extra` | sign-off's DRC with the kit's extra rules, which the configuration leaves out at this size (about an hour) |
| `make unit-size` | standard cells, flip-flops and cell area per unit of the synthesized netlist, as in the design plan's section Size |
| **A metal-only fix** (none is open; release 1.2's, at `6eba3db`, shows the form) | |
| `make eco-source` | a copy of `rtl/`, `tb/`, `model/`, `doc/`, `tests/` and `design.json` in `build/eco/source/` with every `eco/*.patch` applied (`patch -p1`, failing on a reject or fuzz), and `build/eco/design.json`, which points into the copy and gives each bench run `+cases=` on the copy's cases |
| `make eco`, `make eco-synth` | the metal fix on the release's final database, once that is held to `eco/start.sha256` (edit, scratch route, splice and final step, as in [the fix's plan](doc/metal_fix.rst)), then the GDS and every hand-off view in `build/impulse_detector_eco/`; the synthesis of the patched RTL there, for the ECO's equivalence |
| `make signoff-eco` | the ECO's build, `signoff run signoff/impulse_detector_eco.toml` (the release's limits, a `[frozen]` table and the ECO's goals) and every own check on the ECO |
| `make ECO=1 TARGET` | any view or own check above on the ECO: its result folder, the patched copy, and own folders (`build/verify_eco/`); the placed design, grid feed points and reset listing stay the release's, which the ECO keeps |

Every stage keeps its database in `build/impulse_detector/` (a fix's in
`build/impulse_detector_eco/`) and reruns only when the content of its inputs
changes. The derivative's stages keep theirs in `build/impulse_detector_h16/`.
From a clean checkout, `make -j2 signoff` took 49 minutes on eight threads a
configuration (run s13, both configurations side by side), of which about
five are synthesis and the layout flow, about 27 the sign-off command and the
rest the own checks. Sign-off takes about 8 GB a configuration: in run s14,
with `make drc-extra` for both configurations beside it, the main
configuration's sign-off run was killed for lack of memory and passed when
run again alone (`make signoff-impulse_detector`, 29 minutes).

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

Release 2.2, both configurations:

- Global routing ends over the adjusted capacity before detailed routing:
  2 tracks on two gcell edges in the main configuration and 14 in the
  derivative, then 4 and 8 after the antenna repair's incremental pass (run
  c2, the same layout as s14). This is a flow item, not a sign-off check:
  detailed routing ends without a violation and sign-off's routing check
  passes. Release 2.2 tried nothing new for it, and the item stays in the
  pending list with its places.
- The derivative's worst register clock pin reads 144.8 ps at the typical
  corner against sign-off's 150 ps (run s14). The ECO stage found its leaf
  at 149 ps by query and buffered it once, which brought it to 144 ps; a
  second round is not made.
- The skew limit of 0.6 ns stands only while sign-off finds the port
  registers within 0.5 ns of their mean arrival (0.18 ns used in run l3).
  The line branch gates on the root took the trunk from 47 buffers back to
  83, so the trunk (0.82 mW in every run) is still the largest part of the
  idle floor.
- The flow reads 3% more wire capacitance than sign-off in total, mostly on
  short nets and on clock nets with the wider non-default spacing, and its
  estimates before routing read setup about 0.35 ns better at global route
  than the extracted design. The largest single-net resistance differences
  (up to 16%) have no cause found.
- One mutant of the energy unit check survives (the upper accumulator gate
  without its retirement term), because a retired line's next square never
  reads the stale bits. The sample input's branch enable takes the replica
  side's window end through about 22 levels of logic (1.1 ns to spare at slow
  after the tree, run l1).
- Sign-off's mutation check catches 28 of 30 and 20 of 20 in each
  configuration, with survivors 4 and 10 as before. Survivor 4 changes
  nothing that a legal input can show; survivor 10 only costs power, which
  our clock gate check catches.
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes; the extra rules passed with `make drc-extra` on
  s14's layouts. The static IR drop rests on an assumed chip grid (one
  TopMetal2 strap a net every 200 um).
- Sign-off's rtl check leaves 10 register next states undecided in each
  configuration (bits 7 to 11 of the error unit's `high_low` products in
  both lanes) and holds them by random simulation (64 runs of 20,000
  cycles, no difference) rather than a proof (run c2).
- No sequential equivalence of release 2.2's RTL against release 2.1's was
  proved for the whole block; the energy unit is compared cycle for cycle by
  its own check, the error unit by its bench, and the locked bench passes in
  both configurations.
- Review findings R47 and R48 (the derivative) are answered by stating the
  outcome free in the interface specification, and no run exercises those
  windows. A wrong depth in the bench is seen only by the three directed
  runs.
- The spare cells' constant outputs have no entry in the sign-off
  configuration's allow list, and the spare flops sit on gated branches of
  `core_clk`, so a fix that needs another enable or the AXI clock moves the
  flop's clock pin in metal, as release 1.2 did.
