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

The routed layout of release 1.2 (run s10). White boxes mark the 69 spare
groups, cyan boxes the 22 spares that the metal fix of release 1.2 used, and
the red box the revision ties beside the register file.

Release 1.2 adds bit 1 of each line's `ENABLE` (`tones_off`, which stops the
line's tone streams) and the revision `0x32`, made in metal alone on release
1.1's routed layout ([Metal fix of release 1.2](doc/metal_fix.rst)). Release
1.2's changes to the RTL, specification, model and testbench were a patch of
release 1.1's sources. Main now carries them in the sources, as the start of
release 2.0, an all-layer respin, and release 1.2's patch, patch table,
start sums and configuration have left it. Release 1.2 is rebuilt by `make
signoff` in a clean clone of its build commit `6eba3db`, which rebuilt
release 1.1 byte for byte and gave `SIGNOFF PASS` for it with every own check passing,
then built the fix and gave `SIGNOFF PASS` for it too (run s10), with no cell
added, removed, moved or resized and 69 nets routed again. Two
items of the fix stay open and are pending: its own spare-distance check
fails, since the spares left after the fix are over the distance bound for
five types, and the fix's four flops are outside the scan chains (see Open
items). `signoff run signoff/impulse_detector_eco.toml
--release` gave `SIGNOFF PASS` on s10's build. One flow item of release 1.1 stays
open: global routing ends one track over its adjusted capacity before
detailed routing, which ends clean (pending row `grt_overflow`). The figures
below come from run s10's release 1.2 unless the row names another run;
release 1.1's figures in s10 are byte for byte those of s9. The RTL was frozen at
commit `db2c019`. One later change (`2fd200a`) isolates every ignored input
field at its pin and clocks the sample input's window table a line at a time,
for the power targets, and another (`2992a1e`) reads bits 7:0 of `ID` from
tie cells that a metal fix can rewire. The outline is fixed: a die of 3,448.32 x 1,538.46 um
less a notch of 1,714.08 x 336.42 um at the north-east corner (4.7285 mm2,
against 5.3051 mm2 for the bounding box), and a core of 3,428.16 x 1,515.78 um
less the same notch (4.6197 mm2, against 5.1963 mm2). The block is one flat
level, so no flat timing across a hierarchy applies.

The table below compares the specification's targets with release 1.2's
measurements, each with the run that made it (run records in
[runs/](runs/README.rst)).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.080 ns | s10 |
| hold at fast (and slow) | slack >= 0 | +0.059 ns at fast | s10 |
| sustained input rate | >= 1.6 samples a cycle | 2.0 | s10, bench run workload |
| erasure decision latency | <= 14 edges | 9 in the workload, 12 worst over all runs | s10 |
| standard-cell power, idle | <= 15% of full load | 10.1% with random ignored inputs, 8.8% with them held | s10, `make ECO=1 power-ratios`, `make ECO=1 power-ratios-held` |
| standard-cell power, one line | <= 40% of full load | 37.2% with random ignored inputs, 36.3% with them held | s10, as above |
| static IR drop | <= 3% a rail | 0.056% (VDD), 0.080% (VSS), at 607 feed points | s10 |
| DRC and LVS | clean | clean (kit's main DRC rules; LVS with the macros as black boxes); all 862 rules with the extra ones on release 1.1's layout only | s10, `make drc-extra` on s8's layout |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate); the locked limit of 60,000 is a ceiling | release 1.1: 52,726 standard cells after synthesis, 52,732 with the six macros, and 1,380 spare and spare tie cells added in layout; release 1.2's RTL synthesized again gives 52,750 with the macros, and its layout is release 1.1's cells | s10 |
| die area | at most 5,305,200 um2 (bounding box) | 5,305,102 um2 | s10 |
| starting utilization | 53% of the free L-shaped core | 53.3% at the floorplan, 56.6% after detailed placement | s9, `make check-floorplan` |

Power of the three runs at the typical corner on release 1.2's extracted
final layout (run s10, random ignored inputs; the clock tree holds the clock
buffers and gates). Every figure is within 0.002 mW of release 1.1's (run s9):

| run | total mW | macros mW | standard cells mW | clock tree mW | of full load |
|---|---|---|---|---|---|
| workload | 23.50 | 8.49 | 15.01 | 4.16 | |
| one line | 8.47 | 2.88 | 5.59 | 2.32 | 37.2% |
| idle | 1.81 | 0.29 | 1.52 | 1.06 | 10.1% |

Three items are pending ([signoff/pending](signoff/pending)): global routing
ends 1 track over the adjusted capacity, and release 1.2's spare distance and
scan chains. What else is open is listed, with its figure, at the end of this
page.

## Releases

A release is named by its commit. The record commit adds the run records and
documents of the release on top of the build commit, and changes nothing that
the flow builds from. From release 1.1 on, it also renews `runs/signoff.csv`
(the figures that sign-off's record check holds later runs to) and redraws
the layout picture.

| release | build commit | record commit | run | verdict | what changed |
|---|---|---|---|---|---|
| 1.0 | `eb9917c` | `d029837` | s7 (`make signoff` from a clean clone), then `signoff run --release` on its build | `SIGNOFF PASS` in both, every own check passing | first release |
| 1.1 | `9dae49c` | `d0edc13` | s9 (`make signoff` from a clean clone), and `signoff run --release` on s8's build, which is byte for byte s9's | `SIGNOFF PASS` in both, every own check passing | spare cells, revision field in `ID` (`0x494D4431`), reset buffer trees, the `shift` mode's SDC in the views ([record](runs/s8_s9_release_1_1.rst)) |
| 1.2 | `6eba3db` | `8f558ca` | s10 (`make signoff` from a clean clone, release 1.1 rebuilt byte for byte and then the fix), and `signoff run --release` of the fix on s10's build | `SIGNOFF PASS` for release 1.1 and for the fix in s10, and `SIGNOFF PASS` in the release run; every own check passing but the fix's spare distance (pending) | `ENABLE` bit 1 (`tones_off`) and `ID` `0x494D4432`, in metal alone on release 1.1's layout from 22 spare cells ([plan](doc/metal_fix.rst), [record](runs/s10_release_1_2.rst)) |

## Building and testing

The project needs the sign-off command `signoff` and four tools for
synthesis, place and route, simulation and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), all installed on the
machine, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests and a check that the cases match their generator, sign-off's lock, design, bench, coverage and mutation checks, the clock gate check on the RTL, the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF, the floorplan check and the feed points against the grid |
| `make place` | synthesis through detailed placement, with scan |
| `make route`, `make gds`, `make views` | clock tree, routing, fill and ECO; the merged GDS; the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, an SDC for each mode, SPEF) |
| `make check-views`, `make view-arcs` | the hand-off views read back in fresh sessions as the chip reads them, failing on any miss; the main arcs of both timing views as an rst table |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole `signoff run` and the project's own checks |
| `make scan-sim`, `make xcheck`, `make clock-gate-check`, `make power-ratios`, `make power-ratios-held`, `make check-floorplan`, `make check-power-sources`, `make spare-distance` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, gated clocks quiet while their enable and `scan_en` are low, the two power ratios with random ignored inputs and with them held (with the power by class and unit), the floorplan and scan targets, the supply feed points against the power grid, and the largest distance from a logic cell to a spare cell of each type |
| `make reset-report` | each reset tree of the final design, held against its listing from placement and the cells' limits: registers, depth, release against each register's clock, recovery and removal slack at both corners (`RESET_BEFORE=FOLDER` adds an earlier build's column) |
| `make drc-extra` | sign-off's DRC with the kit's extra rules, which the configuration leaves out at this size (about an hour) |
| `make unit-size` | standard cells, flip-flops and cell area per unit of the synthesized netlist, as in the design plan's section Size |
| **A metal-only fix** (none is open; release 1.2's, at `6eba3db`, shows the form) | |
| `make eco-source` | a copy of `rtl/`, `tb/`, `model/`, `doc/`, `tests/` and `design.json` in `build/eco/source/` with every `eco/*.patch` applied (`patch -p1`, failing on a reject or fuzz), and `build/eco/design.json`, which points into the copy and gives each bench run `+cases=` on the copy's cases |
| `make eco`, `make eco-synth` | the metal fix on the release's final database, once that is held to `eco/start.sha256` (edit, scratch route, splice and final step, as in [the fix's plan](doc/metal_fix.rst)), then the GDS and every hand-off view in `build/impulse_detector_eco/`; the synthesis of the patched RTL there, for the ECO's equivalence |
| `make signoff-eco` | the ECO's build, `signoff run signoff/impulse_detector_eco.toml` (the release's limits, a `[frozen]` table and the ECO's goals) and every own check on the ECO |
| `make ECO=1 TARGET` | any view or own check above on the ECO: its result folder, the patched copy, and own folders (`build/verify_eco/`); the placed design, grid feed points and reset listing stay the release's, which the ECO keeps |

Every stage keeps its database in `build/impulse_detector/` (the fix's in
`build/impulse_detector_eco/`) and reruns only when the content of its inputs
changes. From a clean checkout, `make signoff` took 70 minutes on eight
threads (run s10): 38 for release 1.1, of which a few minutes are synthesis
and the layout flow, 20 the sign-off command and the rest the own checks, and
32 for the fix, of which the fix's layout took under a minute.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the benches of the own checks |
| `model/` | the reference model, its tests and the generator of `tests/cases/` |
| `doc/` | the design plan, the interface specification, the review table, integration and verification notes |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/` | the layout scripts, one a stage, and their settings |
| `scripts/` | the GDS merge, pictures and the own checks |
| `tools/` | everything that names a particular tool |
| `eco/` | a metal fix's patch, patch table and start sums, while one is open (none now) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Global routing ends 1 track over the adjusted capacity on one gcell edge
  (run s9; in s6 it lay in the mouth of the south pin gap, and run s5 had 2),
  after six attempts in release 1.0. This is a flow item, not a sign-off check:
  detailed routing ends without a violation and sign-off's routing check
  passes. The item stays in the pending list.
- Sign-off's rtl check rests 10 of 30,879 compare points (in the error
  unit's squarers) on random simulation rather than a proof (run s9).
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes. The kit's extra rules ran with `make drc-extra`
  on release 1.1's layout (s8's, byte for byte s9's) and passed all 862 rules
  (run record of s8 and s9).
- The static IR drop rests on an assumed chip grid (one TopMetal2 strap a net
  every 200 um), which the integration notes state.
- The mutation check catches 28 of 30 drawn mutants and all 20 control
  mutants (run s9). Survivor 4 changes nothing that a legal input can show, as
  the verification notes argue. Survivor 9 only costs power; our own clock
  gate check catches it, but sign-off's bench may not bind into the design,
  so sign-off still counts it.
- The idle floor is mostly the ungated clock trunks (0.92 mW of 1.52 mW in
  run s9), so idle power cannot fall much further without gating the trunk
  itself.
- The spare cells' constant outputs have no entry in the sign-off
  configuration's allow list: sign-off's structure check reports none of
  them, and an entry that matches no finding fails the check.
- The spare flops sit on gated branches of `core_clk` for power, so a fix
  that needs another enable or the AXI clock moves the flop's clock pin in
  metal. Release 1.2 did so, and gave its four flops a new leaf of the
  settings branch made from a spare inverter, since every nearby leaf was
  full.
- Release 1.2's spares: with the fix's 22 spares gone, the largest distance
  from a logic cell to an unused spare is over the 210 um bound for five
  types (`mux2_1` 479.0 um, `sdfrbp_1` 376.4 um, `buf_4` 257.4 um,
  `a21oi_1` 221.6 um, `inv_4` 216.8 um; run s10). The fix took its
  multiplexers and flops from neighbouring groups around the register file
  and the marker. `make ECO=1 spare-distance` fails on it, and the pending
  list carries it.
- Release 1.2 is not full scan: the fix's four flops stay outside the
  chains, so their values are unknown to test patterns after a shift, and
  the tone request's logic behind them loses coverage. No coverage figure was
  computed. The pending list carries it.
- The kit's extra DRC rules were not run on release 1.2's layout, only on
  release 1.1's.
- The worst setup path is the bank0 read into its capture register (+0.080
  ns, run s10). It lost 0.134 ns between s7 and s9 to a slower driver of
  the read bit's long wire and less shared clock tree (release 1.2's run
  record).
