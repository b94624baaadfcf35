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

Release 1.0 is signed off: `make signoff` from a clean clone of commit
`eb9917c` gave `SIGNOFF PASS` with every own check passing (run s7), and
`signoff run signoff/impulse_detector.toml --release` gave `SIGNOFF PASS` on
that build. One flow item stays open: global routing ends one track over its
adjusted capacity before detailed routing, which ends clean (pending row
`grt_overflow`, see Open items). The figures below come from run s6 (`signoff run --record`
at `6714f3d`), whose synthesized netlist, final DEF and SPEF are byte for
byte those of s7, unless the row names another run. The RTL was frozen at
commit `db2c019`; one later change (`2fd200a`) isolates every ignored input
field at its pin and clocks the sample input's window table a line at a time,
for the power targets. The outline is fixed: a die of 3,448.32 x 1,538.46 um
less a notch of 1,714.08 x 336.42 um at the north-east corner (4.7285 mm2,
against 5.3051 mm2 for the bounding box), and a core of 3,428.16 x 1,515.78 um
less the same notch (4.6197 mm2, against 5.1963 mm2). The block is one flat
level, so no flat timing across a hierarchy applies.

The table below compares the specification's targets with the last
measurements, each with the run that made it (run records in
[runs/](runs/README.rst)).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.212 ns | s6 |
| hold at fast (and slow) | slack >= 0 | +0.064 ns at fast | s6 |
| sustained input rate | >= 1.6 samples a cycle | 2.0 | s6, bench run workload |
| erasure decision latency | <= 14 edges | 9 in the workload, 12 worst over all runs | s6 |
| standard-cell power, idle | <= 15% of full load | 10.0% with random ignored inputs, 8.8% with them held | s6, `make power-ratios`, `make power-ratios-held` |
| standard-cell power, one line | <= 40% of full load | 37.0% with random ignored inputs, 36.2% with them held | s6, as above |
| static IR drop | <= 3% a rail | 0.054% (VDD), 0.048% (VSS), at 607 feed points | s6 |
| DRC and LVS | clean | clean (kit's main DRC rules in every sign-off, all 862 with the extra rules once; LVS with the macros as black boxes) | s6, `make drc-extra` on s6's layout |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate); the locked limit of 60,000 is a ceiling | 52,873 standard cells after synthesis, 52,879 with the six macros | s6 |
| die area | at most 5,305,200 um2 (bounding box) | 5,305,102 um2 | s6 |
| starting utilization | 53% of the free L-shaped core | 53.4% at the floorplan, 55.7% after detailed placement | s6, `make check-floorplan` |

Power of the three runs at the typical corner on the extracted final layout
(run s6, random ignored inputs; the clock tree holds the clock buffers and
gates):

| run | total mW | macros mW | standard cells mW | clock tree mW | of full load |
|---|---|---|---|---|---|
| workload | 23.30 | 8.49 | 14.81 | 3.86 | |
| one line | 8.36 | 2.88 | 5.48 | 2.17 | 37.0% |
| idle | 1.77 | 0.29 | 1.48 | 1.04 | 10.0% |

One flow item is pending ([signoff/pending](signoff/pending)): global
routing ends 1 track over the adjusted capacity. What else is open is listed,
with its figure, at the end of this page.

## Releases

A release is named by its commit. The record commit adds the run records and
documents of the release on top of the build commit, and changes nothing that
the build reads.

| release | build commit | record commit | run | verdict | what changed |
|---|---|---|---|---|---|
| 1.0 | `eb9917c` | `d029837` | s7 (`make signoff` from a clean clone), then `signoff run --release` on its build | `SIGNOFF PASS` in both, every own check passing | first release |

## Building and testing

The project needs the sign-off command `signoff` and four tools for
synthesis, place and route, simulation and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), all installed on the
machine, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests and a check that the cases match their generator, sign-off's lock, design, bench, coverage and mutation checks, the clock gate check on the RTL, the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF and the floorplan check |
| `make place` | synthesis through detailed placement, with scan |
| `make route`, `make gds`, `make views` | clock tree, routing, fill and ECO; the merged GDS; the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, an SDC for each mode, SPEF) |
| `make check-views`, `make view-arcs` | the hand-off views read back in fresh sessions as the chip reads them, failing on any miss; the main arcs of both timing views as an rst table |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole `signoff run` and the project's own checks |
| `make scan-sim`, `make xcheck`, `make clock-gate-check`, `make power-ratios`, `make power-ratios-held`, `make check-floorplan`, `make check-power-sources`, `make spare-distance` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, gated clocks quiet while their enable and `scan_en` are low, the two power ratios with random ignored inputs and with them held (with the power by class and unit), the floorplan and scan targets, the supply feed points against the power grid, and the largest distance from a logic cell to a spare cell of each type |
| `make reset-report` | each reset tree of the final design, held against its listing from placement and the cells' limits: registers, depth, release against each register's clock, recovery and removal slack at both corners (`RESET_BEFORE=FOLDER` adds an earlier build's column) |
| `make drc-extra` | sign-off's DRC with the kit's extra rules, which the configuration leaves out at this size (about an hour) |
| `make unit-size` | standard cells, flip-flops and cell area per unit of the synthesized netlist, as in the design plan's section Size |

Every stage keeps its database in `build/impulse_detector/` and reruns only
when the content of its inputs changes. From a clean checkout, `make signoff`
took 35 minutes on eight threads (run s7): a few minutes for synthesis and
the layout flow, 20 for the sign-off command and the rest for the own checks.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Global routing ends 1 track over the adjusted capacity on one gcell edge at
  `bank4`'s pin-edge corner in the mouth of the south pin gap (2 in run s5's
  layout), after six attempts. This is a flow item, not a sign-off check:
  detailed routing ends without a violation and sign-off's routing check
  passes. The item stays in the pending list.
- Sign-off's rtl check rests 10 of 30,879 compare points (in the error
  unit's squarers) on random simulation rather than a proof (run s6).
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes. The kit's extra rules ran once on the final
  layout with `make drc-extra` and passed all 862 rules (run record of r0 to
  s7).
- The static IR drop rests on an assumed chip grid (one TopMetal2 strap a net
  every 200 um), which the integration notes state.
- The mutation check catches 28 of 30 drawn mutants and all 20 control
  mutants (run s6). Survivor 4 changes nothing that a legal input can show, as
  the verification notes argue. Survivor 9 only costs power; our own clock
  gate check catches it, but sign-off's bench may not bind into the design,
  so sign-off still counts it.
- The idle floor is mostly the ungated clock trunks (0.91 mW of 1.48 mW), so
  idle power cannot fall much further without gating the trunk itself.
