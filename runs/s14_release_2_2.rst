Release 2.2: runs b0, f1, t0 to t5, l1, e1, l3, c1, c2 and s14
==============================================================

Release 2.2 respins both configurations for power and brings the layout
flow's parasitics to sign-off's. The RTL gives each line of the sample input,
the delay line and the replica input a branch gate on the root clock and
clocks the error and energy units' upper bits and stage copies only when they
can change. The flow extracts and estimates with the numbers that sign-off
uses, times with the cells' Liberty that sign-off reads, repairs electrical
limits and clock leaves by query in the ECO stage, and builds the tree to a
skew limit of 0.6 ns. Function, pins, pin order, outline, grid, clocks, modes
and ``ID`` are release 2.1's. Run s14 is ``make signoff`` from a clean clone
of the build commit ``3ff4b1a``.

Runs
----

- b0: release 2.1 rebuilt by ``make -j2 signoff`` on this machine at
  ``4c58db2``. Both configurations gave ``SIGNOFF PASS`` with every own check,
  and sign-off's figures equal s13's (``power_mw`` 20.955 and 20.914). Its
  power runs, register activity and clock tree report are the power plan's
  starting point.
- f1: release 2.1's RTL through the flow with sign-off's parasitics (the
  wire values from the extraction rules, the LEF's 20 ohm vias, capacitance
  scaled by corner, the platform's cell Liberty). Flow and sign-off then agreed
  to 3 ps on setup and 7 ps on hold at the worst paths.
- t0 to t5: tree settings on release 2.1's RTL, the layout to the final
  design at four threads and the three power runs. t0 repeated b0, t1 built
  the tree without latency matching, t2 offered delay cells to the tree
  builder, and t3, t4 and t5 took skew limits of 0.6, 1.0 and 0.6 ns (t5 on
  the derivative).
- l1: the line branches on the placed design through the clock tree, with the
  three power runs on the tree's netlist. e1: the error and energy gates on
  release 2.1's flow to the routed design with the three power runs.
- l3: both configurations with all RTL changes, the new flow and a skew limit
  of 0.6 ns, with both sets of power runs and ``signoff run --only
  slack,clocks,power,goals`` on the main configuration.
- c1: ``make -j2 signoff SIGNOFF_ARGS=--record``, stopped by the electrical
  check (below). c2: the same after the ECO stage's electrical repair,
  ``SIGNOFF PASS`` for both with every own check, and the rows of
  ``runs/signoff.csv``.
- s14: ``make -j2 signoff`` from a clean clone of ``3ff4b1a``, with ``make
  drc-extra`` for both configurations started beside it once the GDS files
  existed. The derivative passed in 43 minutes. The main configuration's
  sign-off run was killed by the kernel for lack of memory (8 GB of its own,
  with both DRC runs and a release run beside it), so ``make
  signoff-impulse_detector`` ran again in the same clone on the same layout
  and passed in 29 minutes. Then ``signoff run --release`` on each
  configuration. Its final DEF and synthesized netlist are byte-equal to
  c2's in both configurations.

What failed on the way
----------------------

The flow of release 2.1 extracted each via at 2 ohm, the value that the
platform's wire settings leave in the database, where sign-off takes the
technology LEF's 20 ohm. It also read one nominal extraction at both corners.
On the derivative's long clock leaf this gave 352 ohm against sign-off's
1,275 ohm. Both are fixed in ``set_wire_values`` and the corner SPEF files,
and the listed register that the ECO stage buffered in release 2.1 is gone.
The ECO stage now buffers any leaf whose register pins read over 140 ps at
the typical corner. In the derivative it found one leaf at 149 ps and brought
it to 144 ps in one round, which sign-off reads as 144.8 ps against 150 ps.

A tree without latency matching (t1) cut the trunk from 0.89 to 0.51 mW but
left 233 of 493 port registers outside sign-off's window of 0.5 ns about
their mean, and added 0.38 mW of hold buffers at the ports, so we took a
wider skew limit instead. Delay cells offered to the tree builder (t2) made
no difference worth keeping.

The first measurement of the line branches was on the placed design, which
has no clock tree, and showed almost nothing. The effect is all in the tree,
so l1 measured after the tree. A routed run of the branches alone (l2) was
stopped when the error and energy changes landed under it, so the routed
figures are of both together.

c1 passed every sign-off check but ``electrical``: one memory output pin
(``bank4.memory/A_DOUT[9]``, 126.5 fF against 64 fF in the derivative, 74.6
fF in the main configuration) and two register nets (up to 341 fF against
300 fF) were over their Liberty limits. The estimates before routing miss the
staircase routes that detailed routing makes, and the ECO stage repaired only
timing. It now counts the pins over their limits on the extracted wires and
runs ``repair_design`` when there are any. c2 ended with none in both
configurations.

The review of the power plan (design review R51 to R58) found four serious
gaps. Two were already done by the RTL (the BIST stop in every branch
enable, retirements opening the accumulator's upper gate) and are now
stated. The skew limit's dependence on the port window is stated, and the
targets are restated as ratios. ``make energy-unit-check`` was added to show
the energy unit equal to release 2.1's cycle for cycle. One of its mutants,
the accumulator's upper enable without the retirement term, survives, since
a retired line's next square is sample 0, which never reads the stale bits.

Before and after
----------------

s13 is release 2.1 (b0 rebuilt it byte for byte on this machine). Sign-off's
figures come from its report, the power runs from ``make power-ratios`` and
``make power-ratios-held`` on the final layout, the trees from ``make
clock-tree-report``, the rest from the flow's and own checks' logs.

=================================================  =====================  =====================  =====================  =====================
Figure                                             s13 main               s14 main               s13 derivative         s14 derivative
=================================================  =====================  =====================  =====================  =====================
synthesized cells                                  53,672                 54,322                 54,567                 55,040
of which in the energy unit (flip-flops)           6,445 (1,620)          6,625 (1,636)          7,486 (2,516)          7,657 (2,536)
of which in the error unit (flip-flops)                                   4,081 (273)                                   4,165 (273)
clock gates                                        181                    199                    181                    199
placed cells / cell area (um2)                     65,655 / 1,161,711     65,912 / 1,150,282     67,482 / 1,211,827     66,553 / 1,212,250
utilization after placement (own check)            57.7%                  57.7%                  60.4%                  61.0%
utilization, sign-off (bounding box)               74.74%                 74.52%                 75.71%                 75.71%
setup, func, slow / fast (ns)                      +0.254 / +3.991        +0.683 / +4.221        +0.332 / +3.960        +0.761 / +4.126
hold, func, slow / fast (ns)                       +0.217 / +0.039        +0.233 / +0.057        +0.246 / +0.065        +0.188 / +0.056
hold, shift, fast (ns)                             +0.049                 +0.057                 +0.075                 +0.059
sign-off ``power_mw``                              20.955                 19.972                 20.914                 20.060
sign-off ``workload_ns``                           195,814                195,814                195,814                195,814
sign-off ``workload_energy_nj``                    4,103.23               3,910.79               4,095.21               3,928.00
sign-off macros / flip-flops / clock / logic (mW)  8.51 / 5.22 /          8.51 / 4.84 /          8.51 / 5.33 /          8.51 / 4.94 /
                                                   3.38 / 3.86            2.78 / 3.84            3.06 / 4.02            2.75 / 3.86
clk tree buffers (trunk) / gated depth             1,954 (61) / 10        2,158 (83) / 10        2,192 (72) / 10        2,212 (66) / 9
clk tree wire (mm)                                 338                    340                    354                    368
trunk power, every run (mW)                        0.907                  0.823                  0.757                  0.774
clock skew / latency (ns), sign-off                0.322 / 1.937          0.417 / 2.030          0.453 / 1.985          0.494 / 2.191
clock slew at typical (ps), sign-off               122.9                  121.3                  125.7                  144.8
static IR drop, worst rail                         0.056%                 0.048%                 0.061%                 0.051%
wire length (m)                                    4.837                  5.022                  4.999                  5.104
global-route overflow (tracks on gcell edges)      2 on 2                 2 on 2, 4 after        4 on 4                 14 on 14, 8 after
                                                                          antenna repair                                antenna repair
largest spare distance (um), bound 210             187.0 (``inv_4``)      186.5 (``mux2_1``)     183.3 (``nand2_2``)    185.4 (``mux2_1``)
scan flops, chains, lockup latches                 9,678, 1,209 or        9,706, 1,213 or        10,574, 1,321 or       10,606, 1,325 or
                                                   1,210, 40              1,214, 36              1,322, 44              1,326, 24
core reset tree: buffers, depth                    441, 8                 462, 8                 444, 8                 463, 7
core reset spread, slow / fast (ns)                0.321 / 0.169          0.506 / 0.233          0.403 / 0.182          0.594 / 0.357
core reset recovery / removal, slow (ns)           +8.065 / +1.825        +7.829 / +1.999        +8.281 / +1.648        +8.002 / +1.732
core reset recovery / removal, fast (ns)           +9.652 / +0.809        +9.666 / +0.808        +9.830 / +0.651        +9.637 / +0.704
=================================================  =====================  =====================  =====================  =====================

The power runs, standard cells in mW (workload / idle / one line):

================  ========================  ========================  ========================  ========================
Class             s13 main                  s14 main                  s13 derivative            s14 derivative
================  ========================  ========================  ========================  ========================
clock tree        3.139 / 0.954 / 1.958     2.472 / 0.844 / 1.340     2.837 / 0.780 / 1.748     2.443 / 0.796 / 1.268
clock gates       0.359 / 0.045 / 0.235     0.362 / 0.060 / 0.178     0.357 / 0.045 / 0.236     0.366 / 0.060 / 0.178
flip-flops        5.234 / 0.168 / 1.511     4.837 / 0.160 / 1.431     5.366 / 0.161 / 1.528     4.948 / 0.165 / 1.449
combinational     3.846 / 0.193 / 1.222     3.720 / 0.194 / 1.154     4.016 / 0.218 / 1.225     3.758 / 0.192 / 1.137
spare cells       0.023 / 0 / 0.004         0.020 / 0 / 0.008         0.018 / 0 / 0.004         0.013 / 0 / 0.004
standard cells    12.601 / 1.360 / 4.931    11.412 / 1.258 / 4.111    12.594 / 1.205 / 4.741    11.528 / 1.212 / 4.035
ratios, random    10.8% / 39.1%             11.0% / 36.0%             9.6% / 37.6%              10.5% / 35.1%
ratios, held      9.5% / 38.3%              9.5% / 35.1%              8.0% / 36.5%              9.0% / 33.8%
================  ========================  ========================  ========================  ========================

By unit in the main configuration (workload / one line, mW, s13 to s14): sample
input 3.487 / 1.161 to 3.177 / 0.794, delay line 1.578 / 0.663 to 1.336 /
0.460, error unit 1.674 / 0.507 to 1.329 / 0.447, energy unit 0.919 / 0.207
to 0.693 / 0.179, replica input 0.707 / 0.267 to 0.661 / 0.214, trunk 0.907
to 0.823 in every run. The trunk gained the twelve branch and line gates that
now hang on the root, which took it from 47 buffers in t3 back to 83, so the
skew limit's saving is partly spent there. The idle ratio rose in the main
configuration (10.8% to 11.0%) because the idle run lost less than the
workload. All four ratios are inside this release's bars of 13% and 38%.

Flow against sign-off
---------------------

``make parasitics-correlation`` on each final layout (part of s14's own
checks), functional mode:

==================================  ==================  ==================  ==================  ==================
Figure                              main, flow          main, sign-off      derivative, flow    derivative, s-o
==================================  ==================  ==================  ==================  ==================
setup, slow (ns)                    +0.718              +0.683              +0.793              +0.761
hold, slow (ns)                     +0.256              +0.233              +0.192              +0.188
setup, fast (ns)                    +4.156              +4.221              +4.023              +4.126
hold, fast (ns)                     +0.053              +0.057              +0.060              +0.056
worst register clock slew, typ (ps) 124.3               121.3               144.1               144.8
resistance, flow over sign-off      0.995 (median 0.995)                    0.995 (median 0.995)
capacitance, flow over sign-off     1.031 (median 1.073)                    1.032 (median 1.072)
==================================  ==================  ==================  ==================  ==================

The nets whose resistance differs most are within 16% (``_013905_``, 456
against 410 ohm, mostly Metal3 to Metal5; ``u_detector.g_line[3].
floor_long_line[17]``, 178 against 210 ohm on Metal2 and Metal3). Both
extractions take the same rules and the same via resistances, and the totals
agree to 0.5%, so these are differences of detail on single nets, each a
short route with a handful of vias. We did not find their cause. The flow
reads 3% more capacitance in total, most of it on short nets and on clock
nets with the tree's wider non-default spacing, where it counts coupling
that sign-off does not (155 fF against 96 fF on one clock leaf in the main
configuration of release 2.1). No extraction option that we tried removed
it, and it errs on the safe side at slow.

Sign-off and own checks
-----------------------

c2 and s14: ``SIGNOFF PASS`` for both configurations with 29 checks, goals
(``power_mw`` at most 20.4 included) and in s14 the record check (20 of 20)
passed, and every own check passed on each: scan-sim, xcheck, clock-gate-check, power-ratios,
power-ratios-held, check-floorplan, check-power-sources, check-views,
reset-report, spare-distance, check-outline, error-unit-check,
energy-unit-check and parasitics-correlation.

``make drc-extra`` on s14's layouts (the kit's extra rules, without density
and with the macros as black boxes): ``drc`` passed, 3 of 3 items, in 70
minutes (main) and 68 minutes (derivative), side by side. ``signoff run
--release`` on s14's build: ``SIGNOFF PASS`` for the derivative and
``SIGNOFF PASS`` for the main configuration, 29 checks each. The CI
entry (``.ci/run``) on a clean clone of the build commit with an empty
home folder passed 14 steps of 14 in 16.5 minutes.

Excerpt of c2's report for the derivative::

    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS impulse_detector_h16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run or not checked: DRC density and the macros' insides, as before; no
sequential equivalence between release 2.2 and 2.1 of the whole block (the
energy unit alone is compared cycle for cycle, and the locked bench passes);
the flow's estimates before routing still read setup about 0.35 ns better at
global route than the extracted design.
