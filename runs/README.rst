Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner in functional mode, hold is the worst hold slack at the fast corner
where a clock tree exists, and overflow is the global router's. Area is the
standard-cell area without the macros. In the b runs DRC counts the router's
markers; in the s runs slack is the sign-off's and DRC is the sign-off's deck
count, with the router's own markers in parentheses (45 at the notch up to
s4, none from s6 on). The r runs measured power only. The q, a, b, c and i
runs developed release 2.0's power cuts, each to the final layout with the
three power runs on it, and their slack is the layout tool's own at the end
of the flow. The e runs developed
release 1.2's metal fix on s9's final layout, and their slack is the layout
tool's own; their cells are release 1.1's, and the fix adds, removes and
resizes none. The d runs built release 2.1's derivative, the v runs rebuilt
the main configuration in a scratch folder to hold it to release 2.0 byte for
byte, and m1 ran the mutation check alone; in the d runs slack is sign-off's
where a sign-off ran, else the layout tool's. For release 2.2, b0 rebuilt
release 2.1 on a new machine, f1 and t0 to t5 tried the flow's parasitics
and the tree settings on release 2.1's RTL, l1 and e1 measured the RTL
changes, l3 built both configurations with all of them, and c1 and c2 ran
``make signoff`` with ``--record``; their slack is the layout tool's unless a
sign-off ran, and where a row holds two figures the first is the main
configuration's. For release 3.0, o1 to o7 tried the main configuration's
smaller outline one change a run, w1 and p7 ran sign-off on o6 and o7, and
c3 ran ``make signoff`` with ``--record``; the o runs' slack is the layout
tool's and their overflow the first global route's. After release 3.0's
build, k1 to k3 ran the CI entry on clean clones, x1 ran the extended
parasitics correlation on s15's layouts, and s16 ran ``make signoff`` again
from a clean clone of the commit that extended it. For release 3.1, g1 laid
out release 3.0's RTL on the fixed outline, n1 to n3 ran ``make -j2 signoff
SIGNOFF_ARGS=--record`` with the functional repairs in, s17 ran ``make -j2
signoff`` from a clean clone of the build commit and k4 the CI entry; g1's
slack is the layout tool's, the others' sign-off's. For release 3.2, t1 to
t3 built both configurations with the two mends and the timing ECO's second
round (slack the layout tool's), n4 and n5 ran ``make -j2 signoff
SIGNOFF_ARGS=--record``, s18 ran ``make -j2 signoff`` from a clean clone of
the build commit, k6 and k7 the CI entry and x3 ``make drc-extra``; where a row
holds two figures the first is the main configuration's. For release 3.3, u1
ran the new cases on release 3.2's RTL, u2 and u3 ran sign-off's function
checks on the mended RTL, n6 and n7 ran ``make -j2 signoff
SIGNOFF_ARGS=--record`` (a1 between them tried the ECO stage's memory-input
diodes alone), s19 ran ``make -j2 signoff`` from a clean clone of the build
commit, x4 ``make drc-extra`` and k8 the CI entry; slack is sign-off's but a1's,
which is the layout tool's. The records beside this
file give the paths, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - p1
     - 910d407
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 64,108
     - 0.976
   * - p2
     - ad95c0b
     - detailed placement
     - -8.303
     - -9,267
     - not run
     - not run
     - not run
     - 56,842
     - 1.057
   * - b0
     - ad95c0b
     - global route
     - +0.147
     - 0
     - 0.078
     - 1,125
     - not run
     - 
     - 1.254
   * - b1
     - ad95c0b
     - timing ECO
     - -0.058
     - -0.445
     - 0.111
     - 7
     - 45
     - 
     - 1.283
   * - b2
     - ad95c0b
     - timing ECO
     - -0.026
     - -0.026
     - 0.108
     - 100
     - 45
     - 
     - 1.285
   * - b3
     - ad95c0b
     - timing ECO
     - -0.002
     - -0.002
     - 0.105
     - 10
     - 45
     - 
     - 1.275
   * - b4
     - ad95c0b
     - timing ECO
     - +0.012
     - 0
     - 0.103
     - 10
     - 45
     - 79,870
     - 1.275
   * - b5
     - 41e942d
     - views
     - +0.574
     - 0
     - 0.091
     - 16
     - 45
     - 63,686
     - 1.110
   * - b6
     - 7662057
     - views
     - +0.526
     - 0
     - 0.087
     - 5
     - 45
     - 62,977
     - 1.110
   * - b7
     - db2c019
     - views
     - +0.609
     - 0
     - 0.091
     - 19
     - 45
     - 62,362
     - 1.116
   * - b8
     - db2c019
     - views
     - +0.608
     - 0
     - 0.129
     - 20
     - 45
     - 
     - 1.156
   * - s1
     - db2c019
     - whole sign-off
     - +0.274
     - 0
     - 0.049
     - 20
     - 0 (45)
     - 51,716
     - 1.114
   * - s3
     - db2c019
     - whole sign-off
     - +0.274
     - 0
     - 0.049
     - 16
     - 0 (45)
     - 51,716
     - 1.114
   * - s4
     - ba962f0
     - whole sign-off
     - +0.274
     - 0
     - 0.049
     - 16
     - 0 (45)
     - 51,716
     - 1.114
   * - r0
     - 4fab9bf
     - power runs on s4's layout, random fields
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - s5
     - 2fd200a
     - whole sign-off, failed electrical
     - +0.269
     - 0
     - 0.067
     - 2
     - 0 (0)
     - 52,879
     - 1.132
   * - s6
     - 2fd200a
     - whole sign-off with record
     - +0.212
     - 0
     - 0.064
     - 1
     - 0 (0)
     - 52,879
     - 1.135
   * - s7
     - 2fd200a
     - make signoff, clean checkout
     - +0.212
     - 0
     - 0.064
     - 1
     - 0 (0)
     - 52,879
     - 1.135
   * - s8
     - 2992a1e
     - make signoff, clean checkout
     - +0.078
     - 0
     - 0.059
     - 1
     - 0 (0)
     - 52,732
     - 1.147
   * - s9
     - 2992a1e
     - make signoff, clean checkout
     - +0.078
     - 0
     - 0.059
     - 1
     - 0 (0)
     - 52,732
     - 1.147
   * - e1
     - patch in progress
     - metal fix, router alone
     - +0.408 (tool)
     - 0
     - 0.087 (tool)
     - 
     - 0 (24 untouched nets moved)
     - 52,732
     - 1.147
   * - e2
     - patch in progress
     - metal fix, router with dont_touch
     - +0.408 (tool)
     - 0
     - 0.087 (tool)
     - 
     - 0 (19 untouched nets moved)
     - 52,732
     - 1.147
   * - e3
     - patch in progress
     - metal fix, scratch route
     - not run
     - 
     - not run
     - 
     - no access to 2 spare pins
     - 52,732
     - 1.147
   * - e4
     - patch in progress
     - metal fix, flops on existing leaves
     - +0.408 (tool)
     - 0
     - 0.006 (tool)
     - 
     - 0
     - 52,732
     - 1.147
   * - e5
     - patch in progress
     - metal fix, new clock and reset leaves
     - +0.408 (tool)
     - 0
     - 0.087 (tool)
     - 
     - 0
     - 52,732
     - 1.147
   * - e6
     - patch in progress
     - metal fix, flop outputs named as the RTL
     - +0.408 (tool)
     - 0
     - 0.087 (tool)
     - 
     - 0
     - 52,732
     - 1.147
   * - s10
     - 2992a1e
     - make signoff, clean checkout, release 1.1
     - +0.078
     - 0
     - 0.059
     - 1
     - 0 (0)
     - 52,732
     - 1.147
   * - s10
     - 2992a1e and the patch of f109a19
     - make signoff, clean checkout, release 1.2 fix
     - +0.080
     - 0
     - 0.059
     - 
     - 0 (0)
     - 52,750
     - 1.147
   * - q0
     - f35a392
     - final layout and power runs, release 2.0 sources before the RTL changes
     - +0.460 (tool)
     - 0
     - 0.089 (tool)
     - 2
     - 
     - 52,756
     - 
   * - q1
     - f35a392
     - as q0, leaf slew 0.135 ns
     - +0.512 (tool)
     - 0
     - 0.081 (tool)
     - 
     - 
     - 
     - 
   * - q2
     - f35a392
     - as q0, no non-default rule
     - +0.440 (tool)
     - 0
     - 0.090 (tool)
     - 
     - 
     - 
     - 
   * - q3
     - f35a392
     - as q0, skew limit 0.3 ns
     - +0.537 (tool)
     - 0
     - 0.056 (tool)
     - 
     - 
     - 
     - 
   * - q4
     - f35a392
     - as q0, placement by clock, weight 1
     - +0.456 (tool)
     - 0
     - 0.086 (tool)
     - 
     - 
     - 
     - 
   * - q5
     - f35a392
     - as q0, placement by clock, weight 2
     - +0.495 (tool)
     - 0
     - 0.086 (tool)
     - 
     - 
     - 
     - 
   * - q6
     - f35a392
     - as q0, leaf slew 0.18 ns and skew limit 0.3 ns
     - +0.515 (tool)
     - 0
     - 0.084 (tool)
     - 2
     - 
     - 
     - 
   * - q7
     - f35a392
     - as q0, leaf slew 0.24 ns and skew limit 0.3 ns
     - +0.760 (tool)
     - 0
     - 0.071 (tool)
     - 
     - 
     - 
     - 
   * - q8
     - f35a392
     - q7 at eight threads
     - +0.760 (tool)
     - 0
     - 0.071 (tool)
     - 
     - 
     - 
     - 
   * - q9
     - f35a392
     - q6 at eight threads
     - +0.515 (tool)
     - 0
     - 0.084 (tool)
     - 
     - 
     - 
     - 
   * - q10
     - f35a392
     - q6 with placement by clock
     - +0.635 (tool)
     - 0
     - 0.094 (tool)
     - 
     - 
     - 
     - 
   * - q11
     - f35a392
     - q3 with placement by clock
     - +0.611 (tool)
     - 0
     - 0.081 (tool)
     - 
     - 
     - 
     - 
   * - q12
     - a6bc448
     - q6, 0.05 of Metal5 held back
     - +0.461 (tool)
     - 0
     - 0.069 (tool)
     - 1
     - 0 (router)
     - 
     - 
   * - a1 to a4
     - ed58b39 to cf30843
     - sample input gates, one run a commit, release 1.1 tree settings
     - +0.311 to +0.491 (tool)
     - 0
     - 0.051 to 0.091 (tool)
     - 
     - 
     - 52,809 at a4
     - 
   * - b1
     - 29fa837
     - error unit gates, release 1.1 tree settings
     - +0.440 (tool)
     - 0
     - 0.073 (tool)
     - 
     - 
     - 
     - 
   * - c1 to c9
     - fc8e985 to 0203cde
     - delay line, replica input, register file, AXI and BIST gates, one run a commit, release 1.1 tree settings
     - +0.375 to +0.608 (tool)
     - 0
     - 0.048 to 0.094 (tool)
     - 
     - 
     - 53,896 at c9
     - 
   * - i1
     - integration of a, b1 and c1 to c4
     - final layout and power runs, q6 settings
     - +0.466 (tool)
     - 0
     - 0.090 (tool)
     - 
     - 
     - 
     - 
   * - i2
     - integration of a, b1 and c1 to c7
     - as i1
     - +0.599 (tool)
     - 0
     - 0.065 (tool)
     - 
     - 
     - 
     - 
   * - i3
     - integration of all
     - as i1, stopped by the lost-edge check in the workload power run
     - +0.465 (tool)
     - 0
     - 0.075 (tool)
     - 
     - 
     - 
     - 
   * - i4
     - 7cbbbdc
     - as i1, release 2.0 RTL
     - +0.555 (tool)
     - 0
     - 0.073 (tool)
     - 2
     - 0 (router)
     - 53,672
     - 
   * - s11
     - 0f5e999
     - GDS and views from a clean clone, signoff run --record, own checks, make drc-extra
     - +0.254
     - 0
     - 0.039
     - 2
     - 0 (0)
     - 53,672
     - 1.162
   * - s12
     - 46ded11
     - make signoff, clean checkout, and signoff run --release
     - +0.254
     - 0
     - 0.039
     - 2
     - 0 (0)
     - 53,672
     - 1.162
   * - d1
     - 032fcdc
     - derivative, first layout to GDS and views, own checks, power runs (top in include form)
     - +0.483 (tool)
     - 0
     - 0.071 (tool)
     - 4
     - 0 (router)
     - 54,567
     - 1.212
   * - m1
     - e890334, with the cases of 94ebdb7
     - derivative, sign-off's coverage and mutants on the include form: 0 of 30, 0 of 20
     - 
     - 
     - 
     - 
     - 
     - 54,567
     - 
   * - d2
     - b5f76ef
     - derivative, signoff run --record on d1's layout: clocks failed (3 pins at 174 ps)
     - +0.332
     - 0
     - 0.065
     - 4
     - 0 (0)
     - 54,567
     - 1.212
   * - v1
     - 032fcdc
     - main, synthesis to the routed DEF in a scratch folder, byte-equal to s12
     - +0.254
     - 0
     - 0.039
     - 2
     - 0 (0)
     - 53,672
     - 1.162
   * - d3
     - f952d28
     - derivative with the clock leaf buffered, signoff run --record, make drc-extra
     - +0.332
     - 0
     - 0.065
     - 4
     - 0 (0)
     - 54,567
     - 1.212
   * - v2
     - f952d28
     - main, as v1 after the ECO stage change, byte-equal to s12
     - +0.254
     - 0
     - 0.039
     - 2
     - 0 (0)
     - 53,672
     - 1.162
   * - s13
     - c356fb1
     - make -j2 signoff, clean checkout, both configurations, and signoff run --release on each
     - +0.254 / +0.332
     - 0
     - 0.039 / 0.065
     - 2 / 4
     - 0 (0)
     - 53,672 / 54,567
     - 1.162 / 1.212
   * - b0
     - 4c58db2
     - release 2.1 rebuilt by make -j2 signoff on a new machine, both configurations, equal to s13
     - +0.254 / +0.332
     - 0
     - 0.039 / 0.065
     - 2 / 4
     - 0 (0)
     - 53,672 / 54,567
     - 1.162 / 1.212
   * - f1
     - 32fc5c8
     - release 2.1's RTL, flow with sign-off's parasitics and Liberty, both configurations, three power runs; signoff run --only slack,clocks on the main one
     - +0.412 (main, sign-off) / +0.550 (derivative, tool)
     - 0
     - 0.055 (sign-off) / 0.068 (tool)
     - 
     - 
     - 53,672 / 54,567
     - 
   * - t0 to t5
     - 32fc5c8 with tree options
     - tree settings on release 2.1's RTL, final layout and three power runs at four threads: t0 as b0, t1 no latency matching (sign-off clock check failed: port skew), t2 delay cells offered, t3 skew 0.6, t4 skew 1.0, t5 skew 0.6 on the derivative
     - +0.553 to +1.055 (tool)
     - 0
     - 0.034 to 0.082 (tool)
     - 
     - 
     - 
     - 
   * - l1
     - a8182a5
     - line branches, placed design through the clock tree, three power runs
     - +0.673 (tool, after the tree)
     - 0
     - 
     - 
     - 
     - 
     - 
   * - e1
     - ca9c420 on 4c58db2's flow
     - error and energy gates to the routed design, three power runs
     - +0.562 (tool)
     - 0
     - 
     - 
     - 
     - 53,984 / 55,046
     - 
   * - l3
     - ca9c420
     - both configurations with all changes, skew 0.6, both power run sets; signoff run --only slack,clocks,power,goals on the main one
     - +0.682 (main, sign-off)
     - 0
     - 0.056 (main, sign-off)
     - 2 / 14
     - 
     - 54,322 / 55,040
     - 
   * - c1
     - e15ec9a
     - make -j2 signoff SIGNOFF_ARGS=--record, both configurations: electrical failed (capacitance at a memory output and two register nets)
     - +0.683 / +0.761
     - 0
     - 0.056 / 0.056
     - 2 / 14
     - 0 (0)
     - 54,322 / 55,040
     - 
   * - c2
     - 3b5891c
     - as c1 with the ECO stage's electrical repair: SIGNOFF PASS for both, every own check passing, runs/signoff.csv written
     - +0.683 / +0.761
     - 0
     - 0.057 / 0.056
     - 2 / 14
     - 0 (0)
     - 54,322 / 55,040
     - 1.150 / 1.212
   * - s14
     - 3ff4b1a
     - make -j2 signoff, clean checkout, both configurations; signoff run --release and make drc-extra on each
     - +0.683 / +0.761
     - 0
     - 0.057 / 0.056
     - 2 / 14
     - 0 (0)
     - 54,322 / 55,040
     - 1.150 / 1.212
   * - o1
     - 3ff4b1a
     - global route, main configuration, class table on end as R90 (pins east)
     - +0.326
     - 0
     - not routed
     - 16
     - not run
     - 54,322
     -
   * - o2
     - 3ff4b1a
     - final design, class table R270, notch 30 um clear, west channel 224.6 um
     - +0.705
     - 0
     - -0.014
     - 8
     - 0
     - 54,322
     -
   * - o3
     - 3ff4b1a
     - final design, o2 with leaves at most 150 um wide
     - +0.690
     - 0
     - 0.056
     - 10
     - 0
     - 54,322
     - 1.150
   * - o4
     - 3ff4b1a
     - final design, notch 20 um clear, west channel 228.36 um
     - +0.057
     - 0
     - 0.061
     - 6
     - 0
     - 54,322
     -
   * - o5
     - 3ff4b1a
     - final design, o4 with every wrapper register banded at its memory
     - +0.613
     - 0
     - 0.050
     - 41
     - 0
     - 54,322
     - 1.160
   * - o6
     - 3ff4b1a
     - final design, o5 with TopMetal1 straps at 151.2 um
     - +0.967
     - 0
     - 0.056
     - 11
     - 0
     - 54,322
     - 1.152
   * - w1
     - 3ff4b1a
     - make signoff-impulse_detector on o6 in a scratch copy: goals (power_mw 20.531) and record failed
     - +1.069
     - 0
     - 0.048
     - 11
     - 0 (0)
     - 54,322
     - 1.152
   * - o7
     - 3ff4b1a
     - final design, release 2.2's straps, bands of capture registers only
     - +1.164
     - 0
     - 0.048
     - 17
     - 0
     - 54,322
     - 1.138
   * - p7
     - 3ff4b1a
     - signoff run --only power on o7: power_mw 19.905
     -
     -
     -
     -
     -
     -
     -
   * - c3
     - 3ff4b1a
     - make signoff-impulse_detector and -impulse_detector_h16 with --record at the final sources
     - +1.310 / +0.761
     - 0
     - 0.048 / 0.056
     - 17 / 14
     - 0 (0)
     - 54,322 / 55,040
     - 1.138 / 1.212
   * - s15
     - 29c5bde
     - make -j2 signoff, clean checkout, both configurations; signoff run --release and make drc-extra on each
     - +1.310 / +0.761
     - 0
     - 0.048 / 0.056
     - 17 / 14
     - 0 (0)
     - 54,322 / 55,040
     - 1.138 / 1.212
   * - k1
     - a5bf452
     - CI entry (.ci/run) on a clean clone, empty home folder: 14 of 14 steps in 19.0 minutes; then the clock gate check alone at three simulations at a time, 143 s against 400 s
     -
     -
     -
     -
     -
     -
     -
   * - k2
     - 2057186
     - CI entry on a clean clone, empty home folder, with the clock gate check at three simulations at a time: 14 of 14 steps in 13.8 minutes
     -
     -
     -
     -
     -
     -
     -
   * - x1
     - 9b36a3c
     - make parasitics-correlation on s15's build, both configurations: the flow's timer on sign-off's extraction reads setup +1.310 / +0.751 ns at slow
     - +1.310 / +0.761
     - 0
     - 0.048 / 0.056
     -
     -
     - 54,322 / 55,040
     - 1.138 / 1.212
   * - s16
     - 9b36a3c
     - make -j2 signoff, clean checkout, both configurations: SIGNOFF PASS on each, every own check passed, 58.9 minutes; synthesized netlists, final DEF, SPEF and abstract LEF byte-equal to s15's
     - +1.310 / +0.761
     - 0
     - 0.048 / 0.056
     - 17 / 14
     - 0 (0)
     - 54,322 / 55,040
     - 1.138 / 1.212
   * - k3
     - 292e2d7
     - CI entry on a clean clone, empty home folder: 14 of 14 steps in 13.8 minutes
     -
     -
     -
     -
     -
     -
     -
   * - g1
     - 2be27dd
     - make route, main configuration on the fixed outline with release 3.0's RTL: 54.2% of the free core at the start
     - +0.717
     - 0
     - 0.053
     - 12
     - (0)
     - 54,322
     - 
   * - n1
     - 0b0b5c3
     - make -j2 signoff SIGNOFF_ARGS=--record with the functional repairs: design failed (22 bench runs, at most 12), the derivative's crossings (560 unlisted paths from rst_n) and clocks (164 ps) failed, power 20.238 / 20.693 mW
     - +0.660 / +0.594
     - 0
     - 0.060 / 0.046
     - 2 / 7
     - 0 (0)
     - 55,933 / 56,988
     - 
   * - n2
     - 54776c8
     - as n1 with the repairs' cases as an extra bench list, kit muxes on the reset bypasses and the derivative's leaves bounded: DRC and LVS failed on stale GDS views, power 20.414 / 20.660 mW over the 20.4 mW goal
     - +0.762 / +0.763
     - 0
     - 0.053 / 0.050
     - 3 / 6
     - (0)
     - 56,000 / 57,342
     - 1.182 / 1.240
   * - n3
     - c8c5e64
     - as n2 with the views rebuilt: SIGNOFF OPEN on both (goals open on power_mw, pending), record written; own checks passed but check-floorplan (59.0% / 62.2% placed against bands of 58% / 62%)
     - +0.762 / +0.763
     - 0
     - 0.053 / 0.050
     - 3 / 6
     - 0 (0)
     - 56,000 / 57,342
     - 1.182 / 1.240
   * - s17
     - a03c42f
     - make -j2 signoff, clean checkout, both configurations: SIGNOFF OPEN on each (goals open on power_mw, pending), every own check passed, 59.9 minutes; netlists, final DEF and LEF byte-equal to n3's; mutants 27 of 30 and 20 of 20
     - +0.762 / +0.763
     - 0
     - 0.053 / 0.050
     - 3 / 6
     - 0 (0)
     - 56,000 / 57,342
     - 1.182 / 1.240
   * - k4
     - a03c42f
     - CI entry on a clean clone, empty home folder, beside s17: 15 of 15 steps, 19.5 minutes of step time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - m2
     - 42ca9cd
     - signoff run --only mutants, both configurations, with stall_offered on line 1: 28 of 30 drawn and 20 of 20 control mutants caught in each, survivors four_valid never reset and a clock gate's inverted test enable
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - k5
     - 2433c29
     - CI entry on a clean clone, empty home folder: 15 of 15 steps in 17.3 minutes of step time, beside m2 for its first steps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - t1
     - e33bd82
     - final, both configurations, uncommitted mends equal to e33bd82: main hold -0.010 ns at fast after the ECO's leaf buffer
     - +0.499 / +0.696
     - 0
     - -0.010 / +0.069
     - 4 / 9
     - 0
     - 56,620 / 57,949
     - 
   * - t2
     - e33bd82
     - main, ECO second round at the 0.1 ns hold margin: 2,677 hold buffers, not kept
     - +0.495
     - 0
     - +0.115
     - 4
     - 
     - 56,620
     - 
   * - t3
     - 7ac2fcb
     - main, ECO second round at 0.03 ns: 117 hold buffers
     - +0.499
     - 0
     - +0.081
     - 4
     - 
     - 56,620
     - 
   * - n4
     - 7ac2fcb
     - make -j2 signoff SIGNOFF_ARGS=--record: SIGNOFF FAIL on both (mutants 25 of 30; main power_mw 20.210 under its pending goal row); own checks passed
     - +0.549 / +0.743
     - 0
     - 0.075 / 0.066
     - 4 / 9
     - 0 (0)
     - 56,620 / 57,949
     - 1.190 / 1.263
   * - n5
     - 6377882
     - as n4 with three more cases and the pending list updated, layout unchanged: main SIGNOFF PASS, derivative SIGNOFF OPEN (goals open on power_mw, pending), own checks passed, record written; mutants 27 of 30 and 20 of 20
     - +0.549 / +0.743
     - 0
     - 0.075 / 0.066
     - 4 / 9
     - 0 (0)
     - 56,620 / 57,949
     - 1.190 / 1.263
   * - s18
     - 6377882
     - make -j2 signoff, clean checkout, both configurations: main SIGNOFF PASS with every own check (66.9 minutes, beside k6 and x3); the derivative's sign-off killed for lack of memory, then make signoff-impulse_detector_h16 in the same clone: SIGNOFF OPEN (goals open on power_mw, pending), every own check passed (31.6 minutes); netlists, final DEF and LEF byte-equal to n5's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - k6
     - 6377882
     - CI entry on a clean clone, empty home folder, beside s18 and x3: 15 of 15 steps, 24.9 minutes of step time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - x3
     - 6377882
     - make drc-extra on n5's layouts: DRC passed on both with the kit's extra rules (85.7 and 84.4 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - k7
     - 9f9ee05
     - CI entry on a clean clone, empty home folder, nothing else running: 15 of 15 steps in 19.9 minutes of step time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - u1
     - 94c2784
     - the new cases on release 3.2's RTL, both depths: closing_hold_paused held the input after 4,102 of 4,228 beats (watchdog), decision_behind_closings sent a decision 17 edges after its replica sample
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - u2
     - 11fda36
     - make ci-bench, main: every check passed; mutants 26 of 30 (survivor: line 3's count out of the hold clock enable), answered by closing_hold_line3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - u3
     - 11fda36
     - make ci-bench, derivative, with closing_hold_line3: every check passed; mutants 27 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - n6
     - 00eb928
     - make -j2 signoff SIGNOFF_ARGS=--record: main antenna check failed on one memory address pin (201.07 against 200), every other check that ended passed; stopped before DRC, LVS and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - a1
     - 00eb928
     - main, ECO stage alone on n6's filled database with 57 memory-input diodes: open antenna check of the DEF clean; one memory output left over its capacitance limit, so the second round repairs electrical limits too; figures of the stage with that second round
     - +0.109
     - 0
     - +0.075
     - 
     - 0
     - 56,430
     - 
   * - n7
     - df2326b
     - make -j2 signoff SIGNOFF_ARGS=--record: main SIGNOFF PASS; derivative every check passed but goals, failed only on its pending power row with nothing under it (20.393 mW, row removed in the build commit); own checks passed, record written; mutants 27 of 30 and 20 of 20
     - +0.106 / +0.754
     - 0
     - 0.069 / 0.060
     - 1 / 21
     - 0 (0)
     - 56,430 / 57,592
     - 1.182 / 1.255
   * - s19
     - b6afc3e
     - make -j2 signoff, clean checkout, both configurations side by side: SIGNOFF PASS for both with every own check (49.9 minutes, k8 beside it at the end); netlists, final DEF and LEF byte-equal to n7's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - k8
     - c3dd735
     - CI entry on a clean clone, empty home folder, beside x4: 15 of 15 steps, 18.2 minutes of step time
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - x4
     - b6afc3e
     - make drc-extra on n7's layouts: DRC passed on both with the kit's extra rules (65.0 and 63.1 minutes)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
