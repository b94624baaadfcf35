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

The routed layout of the main configuration (release 2.0's, rebuilt byte for
byte in run s13). White boxes mark the 69 spare groups and the red box the
revision ties beside the register file.

Release 2.1 adds a derivative, `impulse_detector_h16`, at the history depth
of 16 blocks that the specification plans. It is built from the same sources
(`make DESIGN=impulse_detector_h16`), keeps the main configuration's
outline, pins, pin order, grid, clocks and modes, and differs only in the
longest window (16 blocks), `ID` (`0x494D4832`) and the cell name in every
view (*Interface of the impulse detector*, Derivative at 16 blocks; design
plan, Derivative at 16 blocks). The main configuration stays release 2.0's:
its synthesized netlist and final DEF are byte-equal to run s12's.

![Routed layout of the derivative](doc/layout_h16.png)

The routed layout of the derivative (run s13), on the same floorplan.

`make signoff` from a clean clone of release 2.1's build commit `c356fb1`
built both configurations and gave `SIGNOFF PASS` on each, goals included,
with every own check passing on each (run s13), and `signoff run --release`
on that build gave `SIGNOFF PASS` on each. The release's record is
[runs/s13_release_2_1.rst](runs/s13_release_2_1.rst).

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

The table below compares the specification's targets with the main
configuration's measurements, each with the run that made it (run records in
[runs/](runs/README.rst)). s11, s12 and s13 built the same layout from the
same flow inputs, and s13's figures equal s12's.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.254 ns | s12 |
| hold at fast (and slow) | slack >= 0 | +0.039 ns at fast, +0.217 ns at slow | s12 |
| workload power (sign-off) | at most 21.8 mW | 20.955 mW | s12 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | s12, bench run workload |
| erasure decision latency | <= 14 edges | 9 in the workload | s12 |
| standard-cell power, idle | <= 15% of full load | 10.8% with random ignored inputs, 9.5% with them held | s12, `make power-ratios`, `make power-ratios-held` |
| standard-cell power, one line | <= 40% of full load | 39.1% with random ignored inputs, 38.3% with them held | s12, as above |
| static IR drop | <= 3% a rail | 0.056%, at 607 feed points | s12 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); the extra rules with `make drc-extra` passed on the same layout | s12, s11 |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate); the locked limit of 60,000 is a ceiling | 53,672 synthesized cells with the six macros, and 1,380 spare and spare tie cells added in layout | s12 |
| die area | at most 5,305,200 um2 (bounding box) | 5,305,102 um2 | s12 |
| outline, pins and pin order | release 1.1's | equal (`make check-outline`) | s12 |
| largest distance to a spare of each type | at most 210 um (design plan) | 187.0 um (`inv_4`) | s12 |

Power of the three runs at the typical corner on release 2.0's extracted
final layout (run s12, random ignored inputs; the clock tree holds the clock
buffers and gates):

| run | total mW | macros mW | standard cells mW | clock tree mW | of full load |
|---|---|---|---|---|---|
| workload | 21.10 | 8.49 | 12.61 | 3.50 | |
| one line | 7.81 | 2.88 | 4.93 | 2.19 | 39.1% |
| idle | 1.65 | 0.29 | 1.36 | 1.00 | 10.8% |

The derivative `impulse_detector_h16` against the same targets (run s13;
sign-off's figures also in run d3, on the same layout):

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.332 ns | s13 |
| hold at fast (and slow) | slack >= 0 | +0.065 ns at fast, +0.246 ns at slow | s13 |
| workload power (sign-off) | at most 21.8 mW | 20.914 mW | s13 |
| sustained input rate | >= 1.6 samples a cycle; the workload at >= 1.99 | 2.0 | s13, bench run workload |
| erasure decision latency | <= 14 edges | 10 in the workload, 12 at most | s13 |
| standard-cell power, idle | <= 15% of full load | 9.6% with random ignored inputs, 8.0% with them held | s13, `make DESIGN=impulse_detector_h16 power-ratios` and `power-ratios-held` |
| standard-cell power, one line | <= 40% of full load | 37.6% with random ignored inputs, 36.5% with them held | s13, as above |
| static IR drop | <= 3% a rail | 0.061%, at the main configuration's 607 feed points | s13 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); the extra rules with `make drc-extra` passed on the same layout | s13, d3 |
| size at `HISTORY_DEPTH` 16, the planned depth | the locked limit of 60,000 cells | 54,567 synthesized cells with the six macros | s13 |
| die area | at most 5,305,200 um2 (bounding box) | 5,305,102 um2 | s13 |
| outline, pins and pin order | release 1.1's, the cell name aside | equal (`make DESIGN=impulse_detector_h16 check-outline`) | s13 |
| largest distance to a spare of each type | at most 210 um (design plan) | 183.3 um (`nand2_2`) | s13 |
| scan | full scan in eight chains | 10,574 flip-flops, chains of 1,321 or 1,322 | s13 |

Its power runs give 12.61 mW of standard cells at full load, 4.74 mW for one
line and 1.21 mW idle, with 8.49, 2.88 and 0.29 mW in the macros.

One item is pending ([signoff/pending](signoff/pending)): global routing ends
2 tracks over the adjusted capacity in the main configuration and 4 in the
derivative. What else is open is listed, with its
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

## Building and testing

The project needs the sign-off command `signoff` and four tools for
synthesis, place and route, simulation and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), all installed on the
machine, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests and a check that the cases match their generator, sign-off's lock, design, bench, coverage and mutation checks, the clock gate check on the RTL, the error unit's bench, the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, the floorplan check and the feed points against the grid; then, for the derivative, sign-off's lock, design, bench, coverage and mutation checks, the flow through detailed placement, equivalence and the early checks (its clock gate check runs in `make signoff`) |
| `make place` | synthesis through detailed placement, with scan |
| `make route`, `make gds`, `make views` | clock tree, routing, fill and ECO; the merged GDS; the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, an SDC for each mode, SPEF) |
| `make check-views`, `make view-arcs` | the hand-off views read back in fresh sessions as the chip reads them, failing on any miss; the main arcs of both timing views as an rst table |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole `signoff run` and the project's own checks, for both configurations (`make -j2 signoff` runs them side by side) |
| `make DESIGN=impulse_detector_h16 TARGET` | any target on this page for the derivative at 16 blocks of history: its own top, cases, bench define, result folder `build/impulse_detector_h16/` and check folders (`build/verify_h16/`), with the main configuration's flow and settings |
| `make derivative-top` | writes the derivative's top `rtl/h16/impulse_detector_h16.v` from the main top (`make ci` checks that it is current) |
| `make scan-sim`, `make xcheck`, `make clock-gate-check`, `make error-unit-check`, `make power-ratios`, `make power-ratios-held`, `make check-floorplan`, `make check-power-sources`, `make spare-distance`, `make check-outline` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, gated clocks quiet while their enable and `scan_en` are low and pulsing while their enable is high, the error unit against its arithmetic, the two power ratios with random ignored inputs and with them held (with the power by class and unit), the floorplan and scan targets, the supply feed points against the power grid, the largest distance from a logic cell to a spare cell of each type, and the abstract LEF's outline, pins and pin order against release 1.1's |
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
rest the own checks.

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

The derivative (release 2.1):

- Global routing ends 4 tracks over the adjusted capacity on four gcell edges
  (run s13), against 2 in the main configuration, at 60.4% placed
  utilization on the fixed outline. Detailed routing ends without a
  violation. The floorplan check holds the derivative to a band of 50 to 62%
  where the main configuration's is 50 to 58%.
- One clock leaf needed a buffer from the ECO stage: the tree builder left
  its buffer 257 um from its three sinks, and sign-off's extraction gives
  that wire 3.6 times the resistance that the flow's own extraction gives, so
  the flow did not see the slew of 174 ps (limit 150 ps at the typical
  corner). The leaf is listed by one of its registers in the flow settings,
  so a changed netlist needs sign-off's clock check read again.
- The one-line ratio is 37.6% (run s13). It fell from the main
  configuration's 39.1% because the tree builder gave this netlist a lighter
  clock tree (0.30 mW less at full load), which is scatter, not margin that
  the derivative owns.
- The mutation check catches 28 of 30 and 20 of 20 with the main
  configuration's two survivors (4 and 10). A wrong depth in the bench is
  seen only by the three directed runs, because the case runs take their
  expectations from the cases.
- Review findings R47 and R48 (a training write near a block's completion,
  counter accesses near a decision) are answered by stating the outcome free
  in the interface specification, not by a change of the design. The model
  refuses cases that depend on them, and no run exercises those windows.
- `make drc-extra` ran on run d3's GDS, whose DEF is s13's and whose GDS
  differs from s13's only in the date records. Density not checked, macros
  black boxes.

Both configurations:

- Global routing ends 2 tracks over the adjusted capacity on two gcell edges
  in the channel between the memory rows (run s12; release 1.1 ended 1 track
  over). This is a flow item, not a sign-off check: detailed routing ends
  without a violation and sign-off's routing check passes. Holding back less
  of Metal5 took the sources before the RTL changes from 2 tracks to 1, but
  not release 2.0's. The item stays in the pending list.
- The one-line power ratio has 0.9 points left (39.1%, run s12). The tree
  builder scatters the clock tree's power by a few tenths of a milliwatt from
  one netlist to the next, about 1.5 points of this ratio, so a later change
  of the netlist can cross the limit with no change of the logic's power.
- Hold at the fast corner has +0.039 ns (run s12), on a bank's write data
  into its macro, against +0.059 ns in release 1.1.
- Sign-off's rtl check rests 9 of 30,921 compare points (the error unit's
  upper byte products) on random simulation rather than a proof (run s11;
  release 1.1 had 10 of 30,879).
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes. The kit's extra rules ran with `make drc-extra`
  on release 2.0's layout (run s11), and passed, without density and with the macros as black boxes.
- The static IR drop rests on an assumed chip grid (one TopMetal2 strap a net
  every 200 um), which the integration notes state.
- The mutation check catches 28 of 30 drawn mutants and all 20 control
  mutants (run s12). Survivor 4 changes nothing that a legal input can show, as
  the verification notes argue. Survivor 10 (release 1.1's survivor 9) only
  costs power; our own clock gate check catches it, but sign-off's bench may
  not bind into the design, so sign-off still counts it.
- The idle floor is mostly the ungated clock trunk (0.91 mW of 1.36 mW in
  run s12), which stays running because the reset synchronizers, the BIST
  enable chain and the memories' clocks need it (Power plan of release 2.0).
- The spare cells' constant outputs have no entry in the sign-off
  configuration's allow list: sign-off's structure check reports none of
  them, and an entry that matches no finding fails the check.
- The spare flops sit on gated branches of `core_clk` for power, so a fix
  that needs another enable or the AXI clock moves the flop's clock pin in
  metal, as release 1.2 did.
- No sequential equivalence of release 2.0's RTL against release 1.2's was
  proved. One attempt ran out of its time budget undecided; the bench, the
  error unit's bench and the clock gate check carry the new gates.
