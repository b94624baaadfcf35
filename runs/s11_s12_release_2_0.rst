Release 2.0: runs q0 to q11, a, b, c, i1 to i4, s11 and s12
===========================================================

Release 2.0 is an all-layer respin of release 1.2. Its sources carry release
1.2's function (``tones_off`` and revision ``0x32``), which release 1.2 made in
metal, and it recovers power with the outline, pins and every other target
kept (Power plan of release 2.0). Run s11 built commit ``0f5e999`` from a
clean clone, ran ``signoff run --record`` (``SIGNOFF PASS``, 28 checks) and
every own check, and its figures were committed as the build commit
``46ded11``. Run s12 is ``make signoff`` from a clean clone of ``46ded11``,
with ``signoff run --release`` on the same build. s11's and s12's layouts
come from the same flow inputs.

The cut came from three places. The clock tree was built for a leaf slew of
0.18 ns and a skew limit of 0.3 ns (q runs). Finer clock gates and a few
gated registers that had run on the root took the flip-flops from 7.01 to
5.22 mW in sign-off's figure (a, b and c runs). The delay line's prefetch
words see the returning data only in the cycle that they load. Sign-off's
workload power fell from 23.30 to 20.95 mW, against the goal of 21.8 mW.

Before and after
----------------

s9 is release 1.1 (s10 rebuilt it byte for byte), s10 the metal fix of
release 1.2, s11 release 2.0. Sign-off's figures come from its report, the
power runs from ``make power-ratios`` on the final layout, the tree from
``make clock-tree-report``.

=================================================  ===========  ===========  ===========
Figure                                             s9           s10          s11
=================================================  ===========  ===========  ===========
sign-off ``power_mw``                              23.297       23.299       20.955
sign-off ``workload_ns``                           195,814      195,814      195,814
sign-off ``workload_energy_nj``                    4,561.96     4,562.29     4,103.23
sign-off macros / flip-flops / clock / logic (mW)  8.51 / 7.01  8.51 / 7.01  8.51 / 5.22
                                                   / 4.00 /     / 4.00 /     / 3.38 /
                                                   3.78         3.79         3.86
setup, func, slow / fast (ns)                      +0.078 /     +0.080 /     +0.254 /
                                                   +3.952       +3.952       +3.991
hold, func, slow / fast (ns)                       +0.261 /     +0.261 /     +0.217 /
                                                   +0.059       +0.059       +0.039
hold, shift, fast (ns)                             +0.081       not read     +0.049
clk tree buffers (trunk) / levels                  2,013 (98)   as s9, and   1,954 (61)
                                                   / 12         one leaf     / 10
clk tree wire (mm)                                 345          as s9        338
clock gates                                        150          150          181
clock skew / latency (ns), sign-off                0.336 /      0.492 /      0.322 /
                                                   2.046        2.047        1.937
clock slew at typical (ps)                         110.5        not read     122.9
synthesized cells                                  52,726       52,750       53,672
placed cells / cell area (um2)                     65,257 /     65,257 /     65,655 /
                                                   1,146,855    1,146,855    1,161,711
utilization, sign-off (bounding box)               74.46%       74.46%       74.74%
wire length (m)                                    4.777        4.787        4.837
static IR drop, worst rail                         0.080%       0.080%       0.056%
largest spare distance (um), bound 210             187.6        479.0        187.0
scan chains (flops each), lockup latches           8 x 1,208,   as s9, 4     1,209 or
                                                   52           flops out    1,210, 40
=================================================  ===========  ===========  ===========

The power runs by class, standard cells in mW (workload / idle / one line):

================  ========================  ========================
Class             s9 (and s10)              s11
================  ========================  ========================
clock tree        3.841 / 1.008 / 2.113     3.139 / 0.954 / 1.958
clock gates       0.318 / 0.051 / 0.205     0.359 / 0.045 / 0.235
flip-flops        7.008 / 0.240 / 2.074     5.234 / 0.168 / 1.511
combinational     3.792 / 0.221 / 1.181     3.846 / 0.193 / 1.222
spare cells       0.050 / 0 / 0.012         0.023 / 0 / 0.004
standard cells    15.009 / 1.520 / 5.584    12.601 / 1.360 / 4.931
ratios, random    10.1% / 37.2%             10.8% / 39.1%
ratios, held      8.8% / 36.3%              9.5% / 38.3%
================  ========================  ========================

s10's three runs are within 0.002 mW of s9's. By unit at workload (s9 to
s11, mW): sample input 4.437 to 3.487, delay line 2.229 to 1.578, error unit
2.107 to 1.674, replica input 0.893 to 0.707, energy unit 0.958 to 0.919,
detector 1.144 to 1.134, clock trunk 0.918 to 0.907, BIST port 0.138 to 0.103
and AXI slave 0.080 to 0.041. In the one-line run the sample input went from
1.261 to 1.161, the delay line from 0.871 to 0.663 and the error unit from
0.630 to 0.507 mW.

The one-line ratio rose from 37.2% to 39.1%, with 0.9 points left, because
the workload fell by 2.41 mW and one line by 0.65 mW. The tree builder put
0.49 mW more into the clock tree of this netlist than into the one of run i2
(2.65 against 3.14 mW), which alone moves the ratio by about 1.5 points. The
idle ratio has 4.2 points left.

The outline, pins and pin order are release 1.1's: ``make check-outline``
passed on s11's LEF (488 pins, 576 shapes, one outline). The reset trees
kept their depth (core reset 441 buffers, depth 8 everywhere, spread 0.321 ns
at slow and 0.169 ns at fast, recovery +8.065 and +9.652 ns, removal +1.825
and +0.809 ns), and ``make reset-report`` passed. The hold slack at the fast
corner fell from +0.059 to +0.039 ns. Its worst path is a bank write-data
register into its macro, outside the changed logic.

Sign-off and own checks
-----------------------

s11: ``signoff run --record`` gave ``SIGNOFF PASS`` (28 checks, the record
written, not compared), and every own check passed: scan-sim over the eight
chains (9,678 scan flops, each chain shifted with 512 bits out correct),
xcheck, clock-gate-check (175 gates in the RTL, 181 cells in the netlist,
lost-edge part included), power-ratios, power-ratios-held, check-floorplan,
check-power-sources, check-views, reset-report, spare-distance (largest
187.0 um, ``inv_4``), check-outline and error-unit-check. The mutation check
caught 28 of 30 drawn mutants and 20 of 20 control ones. The survivors are
release 1.1's two (a never-reset ``four_valid`` in the energy unit, and an
inverted test enable of a gate, which the clock gate check catches).

Development runs
----------------

Every development run took the layout flow to the final design and then the
three power runs on its extracted parasitics (``make power-ratios`` on
``final.v``, ``final.def`` and ``final.spef``). Figures are standard-cell mW at
the typical corner, workload / idle / one line, and the slack is the layout
tool's own at the end of the flow (setup at the slow corner, hold at the fast
one). The tree builder scatters the clock tree by a few tenths of a milliwatt
from one netlist to the next, and once by 0.9 mW (c3), so the register rows
that ``make register-activity`` prints are the firmer measure of an RTL
change. The same sources gave the same layout at four and eight threads.

Clock tree settings (q runs, on ``f35a392``, release 1.2's function folded in)

===  =====================================================  ========================  ============  ===============
Run  Change from q0                                         Standard cells (mW)       Ratios        Slack (ns)
===  =====================================================  ========================  ============  ===============
q0   none, eight threads                                    15.21 / 1.58 / 5.73       10.4 / 37.7   +0.460 / +0.089
q1   leaf slew 0.135 ns                                     14.61 / 1.43 / 5.41       9.8 / 37.0    +0.512 / +0.081
q2   no non-default rule                                    15.31 / 1.58 / 5.74       10.3 / 37.5   +0.440 / +0.090
q3   skew limit 0.3 ns                                      14.50 / 1.43 / 5.32       9.8 / 36.7    +0.537 / +0.056
q4   placement lines registers up by clock (weight 1)       14.49 / 1.40 / 5.31       9.7 / 36.6    +0.456 / +0.086
q5   as q4 with weight 2                                    14.50 / 1.42 / 5.32       9.8 / 36.7    +0.495 / +0.086
q6   leaf slew 0.18 ns, skew limit 0.3 ns                   14.59 / 1.32 / 5.27       9.0 / 36.1    +0.515 / +0.084
q7   leaf slew 0.24 ns, skew limit 0.3 ns                   14.30 / 1.20 / 5.10       8.4 / 35.6    +0.760 / +0.071
q8   q7 at eight threads                                    same as q7                              same as q7
q9   q6 at eight threads                                    same as q6                              same as q6
q10  q6 with q4's placement                                 14.61 / 1.47 / 5.39       10.0 / 36.9   +0.635 / +0.094
q11  q3 with q4's placement                                 14.61 / 1.48 / 5.42       10.1 / 37.1   +0.611 / +0.081
===  =====================================================  ========================  ============  ===============

Sign-off's clock check on q1's layout read a clock slew of 91 ps at the
typical corner, on q6's 126 ps and on q7's 162 ps, over the limit of 150 ps
at 18 of 9,793 pins. q6's settings were kept (``a6bc448``). A further run on
q6's settings (q12) held back 0.05 of Metal5 for detailed routing instead of 0.1,
and global routing ended 1 track over capacity instead of 2 (``f1594b0``).

RTL changes (runs a, b and c, each on the flow of ``f35a392``, so with the
release 1.1 tree settings; a1 to a4 and c1 to c9 are consecutive commits)

====  ==================================================================  ========================  ============  ===============
Run   Change                                                              Standard cells (mW)       Ratios        Slack (ns)
====  ==================================================================  ========================  ============  ===============
a0    base of the sample input's changes                                  15.20 / 1.58 / 5.73       10.4 / 37.7   +0.460 / +0.089
a1    start words and window age order on a window gate                   14.69 / 1.79 / 5.78       12.2 / 39.3   +0.311 / +0.091
a2    sample count, window and stored flag on the sample gate             14.19 / 1.46 / 5.44       10.3 / 38.3   +0.481 / +0.051
a3    write address, bank and queue head on a write gate                  13.90 / 1.45 / 5.38       10.4 / 38.7   +0.477 / +0.088
a4    port copies' first flags and windows on one first gate              14.03 / 1.42 / 5.35       10.1 / 38.2   +0.491 / +0.054
b1    error unit's upper products and square bits on own gates            14.38 / 1.57 / 5.42       10.9 / 37.6   +0.440 / +0.073
c1    BIST port registers and read selects on an access gate              14.71 / 1.33 / 5.38       9.0 / 36.6    +0.591 / +0.076
c2    AXI slave's control and responses on a control gate                 14.81 / 1.32 / 5.40       8.9 / 36.5    +0.496 / +0.091
c3    delay line's fetch requests and write protection on a want gate     15.51 / 1.42 / 5.86       9.1 / 37.8    +0.499 / +0.084
c4    fetch pointers on fetch gates, wait counters on a wait gate         14.41 / 1.29 / 5.30       8.9 / 36.8    +0.467 / +0.094
c5    returning word shown only to the slot that loads it                 14.21 / 1.29 / 5.16       9.1 / 36.3    +0.531 / +0.048
c6    read-return stages' line and slot fields on stage gates             14.51 / 1.54 / 5.50       10.6 / 37.9   +0.375 / +0.093
c7    settings below the control gate, counters below a statistics gate   14.41 / 1.35 / 5.30       9.3 / 36.8    +0.496 / +0.084
c8    replica input's state and first bits on own gates                   13.91 / 1.38 / 5.16       9.9 / 37.1    +0.547 / +0.088
c9    replica input's word index and window on word gates                 14.01 / 1.30 / 5.12       9.3 / 36.5    +0.608 / +0.089
====  ==================================================================  ========================  ============  ===============

The register rows moved as planned. In the workload run the sample input's
start words fell from 0.388 to 0.002 mW and their age order from 0.097 to 0,
the write address, bank and queue head from 0.122 to 0.040 mW, and the port
copies' first fields from 0.075 to 0.001 mW. The delay line's line state fell
from 0.388 to 0.190 mW, its tags from 0.195 to 0.103 mW and the prefetch
words' data-pin power from 0.372 to 0.096 mW. The registers clocked in every
cycle fell from 88 to 56 flops at workload (0.354 to 0.227 mW). Flip-flop
power at workload fell at every step of the c runs, from 7.00 to 6.23 mW, and
in b1 from 7.00 to 6.71 mW. The c3 layout is the tree builder's outlier
(2,347 clock buffers instead of about 1,950).

Integration (runs i1 to i4, the q6 settings with the RTL changes merged)

===  ==========================================================  ========================  ============  ===============
Run  Sources                                                     Standard cells (mW)       Ratios        Slack (ns)
===  ==========================================================  ========================  ============  ===============
i1   a1 to a4, b1, c1 to c4                                      12.41 / 1.18 / 4.69       9.5 / 37.8    +0.466 / +0.090
i2   a1 to a4, b1, c1 to c7                                      12.21 / 1.20 / 4.60       9.8 / 37.7    +0.599 / +0.065
i3   all, stopped by the lost-edge check in the power run        not measured                            +0.465 / +0.075
i4   all, first-flag gate of the replica input fixed             12.61 / 1.36 / 4.93       10.8 / 39.1   +0.555 / +0.073
===  ==========================================================  ========================  ============  ===============

i2 and i4 differ mostly in the clock tree (2.65 against 3.14 mW at workload),
the tree builder's scatter on a changed netlist. i4's sources are release
2.0's.

What failed on the way
----------------------

- Two of the sample input's changes cost more than they saved and were not
  kept. A gate per 16-bit part of the packing word took the workload to
  3.37 mW in the unit but one line from 1.15 to 1.30 mW, which put the
  one-line ratio at 41.6%, because each extra gate on that clock costs 8 to
  14 uW in both runs. Isolating the slot data with a registered select saved
  0.09 mW of flip-flop power and added 0.11 mW of select register and logic.
- The BIST port's enable chain on a gate opened by a change of its own state
  passed the RTL checks and the BIST bench but failed the netlist power run,
  since the cells' flops keep an unknown value through an unknown clock
  edge, which left ``functional_stop`` unknown. The chain stays ungated.
- The lost-edge check, new in i3, failed the workload run at the replica
  input's first-flag gate, whose clear term stood high while the port gate
  ahead of it was closed. The flags were cleared at the next beat all the
  same, so the bench passed. The enable now repeats the port gate's
  condition (``7cbbbdc``).
- Placing registers by their clock (q4, q5, a setting of the layout tool's own)
  gave nothing beside q6 and was not kept.

Lines from s11's sign-off reports::

    PASS  power        4 of 4 items passed, 746 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  clocks       13 of 13 items passed, 265 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS impulse_detector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=53672 ... power_mw=20.955 period_ns=11.322 setup_slack_ns=0.25413 hold_slack_ns=0.038563

    Startpoint: bank0.memory (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: bank0.capture[18]$_DFF_P_
                                            0.2541   slack (MET)      (func, slow)
    Startpoint: bank1.write_data_q[56]$_DFF_P_
    Endpoint: bank1.memory (rising edge-triggered flip-flop clocked by core_clk)
                                            0.0386   slack (MET)      (func, fast, hold)

s12: ``make signoff`` from a clean clone of ``46ded11`` gave ``SIGNOFF PASS``
with 29 checks, the record check now holding the run to s11's figures (20 of
20), and every own check passed, in 52 minutes on eight threads beside the
two runs below. Its final DEF equals s11's byte for byte, and its power runs
give the same figures. ``signoff run --release`` on s12's build gave
``SIGNOFF PASS`` with 29 checks. ``make drc-extra`` on s11's layout passed the
DRC check with the kit's extra rules in 70 minutes, without density and with
the macros as black boxes. The lock check was not applicable in these clean
clones, which lie outside the folder that holds the locked files; ``make ci``
runs it.

Unchecked and open
------------------

- Global routing ends 2 tracks over the adjusted capacity on 2 gcell edges
  (s11), in the channel between the memory rows, and detailed routing ends
  clean. Holding back less of Metal5 took the sources before the RTL changes
  from 2 tracks to 1, but not release 2.0's. It stays pending.
- The one-line ratio has 0.9 points left (39.1%), and the tree builder's
  scatter on a changed netlist is about 1.5 points, so a later change of the
  netlist can cross the limit without any change of the logic's power.
- The error unit's gates rest on the error unit's own bench and the main
  bench. No sequential equivalence of release 2.0's RTL against release
  1.2's was proved: one attempt ran out of its time budget undecided.
- The lost-edge part of the clock gate check needs a gate's clock known low,
  and a gate on ``clk`` that has so far pulsed only with ``aclk`` is checked
  on ``aclk``'s edges only.
- Mutant 4 is argued unreachable and mutant 10 (release 1.1's mutant 9) is
  caught only by our own clock gate check.
