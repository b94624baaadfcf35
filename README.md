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

The whole sign-off passes (`SIGNOFF PASS`, 30 checks, run s4 by `make
signoff` at commit `4fab9bf`, on a layout built from a clean checkout of
`b1a9b31` and identical to that of run s3). The RTL is frozen at commit
`db2c019` and the outline with it: a die of 3,448.32 x 1,538.46 um less a
notch of 1,714.08 x 336.42 um at the north-east corner (4.7285 mm2, against
5.3051 mm2 for the bounding box), and a core of 3,428.16 x 1,515.78 um less
the same notch (4.6197 mm2, against 5.1963 mm2). The one later RTL change
(`ba962f0`) bounds the memory wrappers' simulation assertions and leaves
synthesis untouched.

The table below compares the specification's targets with the last
measurements, each with the run that made it (run records in
[runs/](runs/README.rst)).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 88.32 MHz, slack >= 0 | +0.274 ns | s4 |
| hold at fast (and slow) | slack >= 0 | +0.049 ns at fast, +0.280 ns at slow | s4 |
| sustained input rate | >= 1.6 samples a cycle | 2.0 | s4, bench run workload |
| erasure decision latency | <= 14 edges | 12 edges worst, 9 in the workload | s4, all bench runs |
| standard-cell power, idle | <= 15% of full load | 8.5% (17.0% with random idle payloads) | s4 (s3 for the random figure), `make power-ratios` |
| standard-cell power, one line | <= 40% of full load | 39.5% (45.3% with random idle payloads) | s4 (s3 for the random figure), `make power-ratios` |
| static IR drop | <= 3% a rail | 0.095% (VSS), 0.084% (VDD), at 607 feed points | s4 |
| DRC and LVS | clean | clean (kit's main DRC rules, LVS with the macros as black boxes) | s4 |
| size at `HISTORY_DEPTH` 8, the smallest accepted | about 30,000 standard cells (estimate), 60,000 locked as the ceiling | 51,710 standard cells after synthesis, 51,716 with the six macros | s4 |
| starting utilization | 53% of the free L-shaped core | 55.1% after detailed placement | s4, `make check-floorplan` |

No sign-off check is pending ([signoff/pending](signoff/pending) is empty).
What is still open is listed, with its figure, at the end of this page.

## Building and testing

The project needs the sign-off command `signoff` and four tools for
synthesis, place and route, simulation and equivalence, named with their
versions in [tools/README.rst](tools/README.rst), all installed on the
machine, and the IHP SG13G2 kit under `$PDK_ROOT`. Nothing else is fetched.

| command | what it does |
|---|---|
| `make ci` | the test command: the reference model's tests and a check that the cases match their generator, sign-off's lock, design, bench, coverage and mutation checks, the flow through detailed placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed DEF and the floorplan check |
| `make place` | synthesis through detailed placement, with scan |
| `make route`, `make gds`, `make views` | clock tree, routing, fill and ECO; the merged GDS; the hand-off views (GDS, LEF, Liberty at slow and fast, netlist and SDC, SPEF) |
| `make check-views`, `make view-arcs` | the hand-off views read back in fresh sessions as the chip reads them, failing on any miss; the main arcs of both timing views as an rst table |
| `make signoff` | everything from a clean checkout to GDS and views, then the whole `signoff run` and the project's own checks |
| `make scan-sim`, `make xcheck`, `make power-ratios`, `make check-floorplan`, `make check-power-sources` | the project's own checks: scan shift through all eight chains, unknown outputs after reset in four states, the two power ratios, the floorplan and scan targets, and the supply feed points against the power grid |
| `make unit-size` | standard cells, flip-flops and cell area per unit of the synthesized netlist, as in the design plan's section Size |

Every stage keeps its database in `build/impulse_detector/` and reruns only
when the content of its inputs changes. From a clean checkout, `make signoff`
took 6 minutes for the flow to the views (run s3) and 33 minutes for the
sign-off command and the own checks (run s4), on eight threads.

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

- The power ratios hold only with idle buses held (8.5% and 39.5%, run s4).
  With a new random value on every ignored input in every cycle they come to
  17.0% and 45.3%, and the one-line ratio has 0.5 points of margin even with
  held buses. The integration notes state the condition.
- Hold at the fast corner has 0.049 ns, on a bank's address input.
- The router's own report keeps 45 markers where the replica pins meet the
  notch. Sign-off's routing, DRC and LVS checks find no fault there.
- Global routing ends 16 tracks over the adjusted capacity, with free tracks
  on every edge.
- Sign-off's rtl check rests 9 of 30,879 compare points on random
  simulation rather than a proof (run s4).
- The DRC check runs the kit's main rules only, without density, and treats
  the macros as black boxes.
- The static IR drop rests on an assumed chip grid (one TopMetal2 strap a net
  every 200 um), which the integration notes state.
- The mutation check catches 28 of 30 drawn mutants and all 20 control
  mutants (run s4). The two survivors (4 and 9) change nothing that a legal
  input can show, as the verification notes argue, so no test catches them.
