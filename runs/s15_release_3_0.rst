Release 3.0: runs o0 to o7, w1, p7, c3 and s15
==============================================

Release 3.0 puts the main configuration on an outline 5.2% smaller, for the
chip's next floorplan. The class table stands on end (R270) at the east end
of the south edge with its pins towards the marker, the core narrows to the
notch plus the west half plus 20 um, and the west channel between the bank
rows shrinks from 262 to 228 um. The capture registers of each memory are
placed in a band at its pins, and the clock tree bounds a leaf's span to
150 um. The derivative keeps release 2.2's outline and is rebuilt byte for
byte. Function, ``ID``, pin edges and order, grid, clocks and modes are
release 2.2's. Run s15 is ``make signoff`` from a clean clone of the build
commit ``29c5bde``.

Runs
----

- o0: release 2.2's main layout (s14) measured for the plan: ``make
  unit-places``, ``make channel-demand`` and ``make congestion-map``.
- o1 to o7: the main configuration's layout to the final design, one change
  a run, each judged at global route and on the final design (table below).
  o1 stood the table on end as R90, which faces its pins east into the die's
  margin, and stopped at global route.
- w1: ``make signoff-impulse_detector`` on o6's layout in a scratch copy.
  Every check passed but two: the goals (``power_mw`` 20.531 against 20.4)
  and the record, whose rows were still release 2.2's.
- p7: ``signoff run --only power`` on o7's layout: ``power_mw`` 19.905.
- c3: ``make signoff-impulse_detector`` and ``-impulse_detector_h16`` with
  ``SIGNOFF_ARGS=--record`` at the final sources, side by side, which wrote
  the rows of ``runs/signoff.csv`` in the build commit. The derivative's
  final DEF is byte-equal to s14's.
- s15: ``make -j2 signoff`` from a clean clone of ``29c5bde``, with nothing
  else running. Then ``signoff run --release`` on each configuration and
  ``make drc-extra`` on each layout.

Floorplans tried
----------------

Slack is the layout flow's own on the final design, overflow the first
global route's (tracks over on gcell edges, all layers).

=====  ==============================================  ========  ==============  ===========  ===================================
Run    Change                                          Overflow  Setup, slow     Hold, fast   Outcome
=====  ==============================================  ========  ==============  ===========  ===================================
o1     table on end as R90, notch 30 um clear,         16        +0.326 after    not routed   pins face the die's edge; stopped
       west channel 224.6 um                                     global route
o2     table R270                                      8         +0.705          -0.014       leaves 700 um wide, 0.187 ns at
                                                                                              typ; the ECO's buffers broke hold
o3     leaves at most 150 um wide                      10        +0.690          +0.056       clock slew 0.127 ns
o4     notch 20 um clear, west channel 228.36 um       6         +0.057          +0.061       ``bank2``'s capture registers
                                                                                              900 um away
o5     every wrapper register in a 20 um band          41        +0.613          +0.050       gap's mouth crowded on Metal4
o6     TopMetal1 straps at 151.2 um                    11        +0.967          +0.056       grid changed; w1 read 20.531 mW
o7     release 2.2's straps, bands of capture          17        +1.164          +0.048       kept: 19.905 mW (p7)
       registers only
=====  ==============================================  ========  ==============  ===========  ===================================

o2 to o7 ended detailed routing with no violation. In o2 the ECO stage
buffered three clock leaves whose sinks lay up to 700 um apart, around
``bank3``'s corner, and the later branches broke hold at fast by 14 ps on a
scan path. The cause was the tree's grouping, not the ECO, so o3 bounded the
leaves' span. o4's worst path was ``bank2.memory/A_DOUT[8]`` to
``bank2.capture[8]`` through a 0.415 pF wire with a slew of 1.3 ns: the
capture register stood at (1,687, 726) um, beside the pin gap. The same
register stood there in o3 too, where the path happened to meet timing, so
we placed the capture registers in bands rather than trust the placer. o5
banded every wrapper register and moved the overflow to the gap's mouth. o6
took the overflow back to 11 tracks with TopMetal1 straps at twice the
pitch, but that changes the grid that the chip joins, and sign-off of its
layout (w1) read 20.531 mW against the 20.4 mW bar: the logic took 0.38 mW
and the clock buffers 0.18 mW more than in s14. o7 keeps release 2.2's grid
and bands only the capture registers.

What failed on the way
----------------------

The first try stood the table on end as R90. That turns a macro's south pin
edge to the east, so the table's 350 pins faced the 10 um margin at the die's
edge, and global routing ran their wires up the margin (vertical overflow of
6 tracks at (3,341, 785) um). R270 faces them west, and the floorplan and its
check now name the pin edge of each orientation.

w1 failed two sign-off checks, as above: the goals (``power_mw``) and the
record, which still held release 2.2's figures. The main configuration's
feed points, written from o6's grid, were then written again from o7's, and
the first start of c3's main run, made before that, was stopped and run
again.

The fresh review of the plan's section (design review R59 to R68) found six
serious and four minor items. Seven were gaps in the plan, fixed there and in
the integration notes and the interface specification. Three concern the
RTL's behaviour and were run as directed cases on the top-level testbench
(``make review-cases``). R67 and R68 pass. R66 fails and stays open: a
misplaced ``first`` on every sample of two lines retires two windows a cycle,
and the marker's three-bit count of waiting closings wraps::

    ERROR at 961079.3 ns (cycle 84886): LATE of line 0 (011c) reads 00000067, expected 000000c7 under mask ffffffff
    ERROR at 963615.4 ns (cycle 85110): line 0: 96 expected erase messages never arrived

Release 3.0 changes no RTL, so the fault is in release 2.2 as well.

Before and after
----------------

s14 is release 2.2. The derivative's s15 layout is byte-equal to s14's, so
its column is s14's. Sign-off's figures come from its report, the power runs
from ``make power-ratios`` and ``make power-ratios-held``, the rest from the
flow's and own checks' logs.

=================================================  =====================  =====================  =====================
Figure                                             s14 main               s15 main               s14 = s15 derivative
=================================================  =====================  =====================  =====================
die, bounding box (um2)                            5,305,102              5,029,644              5,305,102
die (um)                                           3,448.32 x 1,538.46    3,343.20 x 1,504.44    3,448.32 x 1,538.46
L-shaped core / free core (mm2)                    4.6197 / 1.8976        4.3473 / 1.6252        4.6197 / 1.8976
west channel, pin gap (um)                         262, 250               228, 250               262, 250
synthesized cells                                  54,322                 54,322                 55,040
placed cells / cell area (um2)                     65,912 / 1,150,282     65,889 / 1,138,376     66,553 / 1,212,250
utilization after placement (own check)            57.7%                  67.2%                  61.0%
setup, func, slow / fast (ns)                      +0.683 / +4.221        +1.310 / +4.057        +0.761 / +4.126
hold, func, slow / fast (ns)                       +0.233 / +0.057        +0.131 / +0.048        +0.188 / +0.056
hold, shift, fast (ns)                             +0.057                 +0.072                 +0.059
sign-off ``power_mw``                              19.972                 19.905                 20.060
sign-off ``workload_energy_nj``                    3,910.79               3,897.72               3,928.00
sign-off macros / flip-flops / clock / logic (mW)  8.51 / 4.84 /          8.51 / 4.85 /          8.51 / 4.94 /
                                                   2.78 / 3.84            2.68 / 3.88            2.75 / 3.86
clk tree buffers / wire at the tree (mm)           2,158 / 297            2,218 / 317            2,211 / 318
trunk power, every run (mW)                        0.823                  0.805                  0.774
clock skew / latency (ns), sign-off                0.417 / 2.030          0.574 / 1.946          0.494 / 2.191
port skew (ns), sign-off, limit 0.5                                       0.219                  0.179
clock slew at typical (ps), sign-off               121.3                  126.0                  144.8
static IR drop, worst rail                         0.048%, 607 points     0.060%, 542 points     0.051%, 607 points
wire length (m)                                    5.022                  4.931                  5.104
global-route overflow (tracks on gcell edges)      2 on 2, 4 after        17 on 15, 17 on 14     14 on 14, 8 after
                                                   the repair             after the repair       the repair
detailed-route violations by iteration             1,887, 940, 636, 413,  6,046, 1,311, 919,     as s14
                                                   255, 43, 21, 21, 13,   564, 419, 70, 19, 0,
                                                   then 0                 0
spare groups, largest distance (um), bound 210     69, 186.5              62, 192.4 (``buf_4``)  69, 185.4
scan flops, chains, lockup latches                 9,706, 1,213 or        9,706, 1,213 or        10,606, 1,325 or
                                                   1,214, 36              1,214, 46              1,326, 24
core reset tree: buffers, depth                    462, 8                 464, 9                 463, 7
core reset spread, slow / fast (ns)                0.506 / 0.233          0.662 / 0.383          0.594 / 0.357
core reset recovery / removal, slow (ns)           +7.829 / +1.999        +7.729 / +1.981        +8.002 / +1.732
core reset recovery / removal, fast (ns)           +9.666 / +0.808        +9.606 / +0.717        +9.637 / +0.704
=================================================  =====================  =====================  =====================

Sign-off's ``utilisation_pct`` reads 101.4% for the main configuration
because it takes the core's box below the notch only (3,323.04 x 1,145.34
um). It is no check, and our floorplan check divides by the L-shaped core.

The power runs, standard cells in mW (workload / idle / one line):

================  ========================  ========================  ========================
Class             s14 main                  s15 main                  s14 = s15 derivative
================  ========================  ========================  ========================
clock tree        2.472 / 0.844 / 1.340     2.407 / 0.834 / 1.307     2.443 / 0.796 / 1.268
clock gates       0.362 / 0.060 / 0.178     0.356 / 0.060 / 0.175     0.366 / 0.060 / 0.178
flip-flops        4.837 / 0.160 / 1.431     4.858 / 0.168 / 1.439     4.948 / 0.165 / 1.449
combinational     3.720 / 0.194 / 1.154     3.906 / 0.210 / 1.252     3.758 / 0.192 / 1.137
spare cells       0.020 / 0 / 0.008         0.017 / 0 / 0.003         0.013 / 0 / 0.004
standard cells    11.412 / 1.258 / 4.111    11.544 / 1.271 / 4.176    11.528 / 1.212 / 4.035
ratios, random    11.0% / 36.0%             11.0% / 36.3%             10.5% / 35.1%
ratios, held      9.5% / 35.1%              9.4% / 34.9%              9.0% / 33.8%
================  ========================  ========================  ========================

On the smaller outline the combinational cells take 0.19 mW more at full
load and the clock tree 0.07 mW less, with 1.8% less wire. We did not break
the combinational rise down further. Every ratio stays inside this release's
bars of 13% and 38%.

Where the cells stand
---------------------

``make unit-places``, share of each unit's cell area by part of the core
(west arm, pin gap, east arm) for the largest units:

==================  =====================  =====================
Unit                s14 main               s15 main
==================  =====================  =====================
``u_detector``      0 / 0 / 100%           0 / 0 / 100%
``u_sample_in``     72 / 28 / 0%           64 / 35 / 0%
``u_energy_unit``   0 / 0 / 100%           0 / 0 / 100%
``u_delay_line``    7 / 33 / 60%           3 / 35 / 62%
``bank0`` to 3      77 / 20 / 2%           88 / 12 / 0%
``bank4``           53 / 14 / 34%          46 / 20 / 34%
``class_table``     0 / 6 / 94%            0 / 5 / 95%
==================  =====================  =====================

Flow against sign-off
---------------------

``make parasitics-correlation`` on the main configuration's final layout
(part of c3's own checks), functional mode:

=====================================  ======================  ======================
Figure                                 flow                    sign-off
=====================================  ======================  ======================
setup, slow (ns)                       +1.164                  +1.310
hold, slow (ns)                        +0.127                  +0.131
setup, fast (ns)                       +4.053                  +4.057
hold, fast (ns)                        +0.048                  +0.048
worst register clock slew, typ (ps)    129.8                   126.0
resistance, flow over sign-off         0.995 (median 0.995)
capacitance, flow over sign-off        1.031 (median 1.074)
=====================================  ======================  ======================

The flow now reads setup 0.146 ns worse than sign-off at slow, where it read
0.035 ns better in release 2.2. The flow errs on the safe side.

Run x1 split that difference. ``make parasitics-correlation`` now also times
the layout with the flow's timer on sign-off's own SPEF files; on s15's
layouts it printed (s16 printed the same):

=====================================  =======  ============  ========
Figure, main / derivative              flow     flow, s-o RC  sign-off
=====================================  =======  ============  ========
setup, slow (ns), main                 +1.164   +1.310        +1.310
setup, fast (ns), main                 +4.053   +4.030        +4.057
hold, fast (ns), main                  +0.048   +0.049        +0.048
setup, slow (ns), derivative           +0.793   +0.751        +0.761
setup, fast (ns), derivative           +4.023   +4.024        +4.126
hold, fast (ns), derivative            +0.060   +0.056        +0.056
=====================================  =======  ============  ========

On sign-off's parasitics the flow's timer is within 1 ps of sign-off at slow
in the main configuration, so the 0.146 ns there is the extraction's. The
worst path at slow is the detector's 46-stage carry chain into
``u_detector.product_high[0][34]``. Read off the two slow SPEF files, the
46 nets of that path carry 255.9 fF in the flow's extraction against 240.1
fF in sign-off's, 6.6% more (median by net 9.2%), where all nets together
carry 3.1% more (a one-off reading of s16's files, not a project script). The timer's own difference is
11 ps at slow in the derivative and up to 0.10 ns of setup at fast, where
the slack is over 4 ns; it was not looked into further. Hold at fast agrees
to 1 ps in both.

Sign-off and own checks
-----------------------

c3: ``SIGNOFF PASS`` for both configurations with 28 checks (goals included:
``power_mw`` at most 20.4 mW, and ``die_area_um2`` at most 5,039,800 um2 in
the main configuration), and every own check passed on each.

s15: ``make -j2 signoff`` from a clean clone of ``29c5bde`` with nothing
else running, 48 minutes: ``SIGNOFF PASS`` for both configurations with 29
checks each, goals and the record check (20 of 20) included, and every own
check passed on each. Its synthesized netlists and final DEF files are
byte-equal to c3's, and its main abstract LEF to ``tests/fixtures/
release_3_0.lef``; the GDS files differ from c3's only as the merge's date
records do. ``signoff run --release`` on s15's build: ``SIGNOFF PASS`` for
each configuration, 29 checks each. ``make drc-extra`` on s15's layouts (the
kit's extra rules, without density and with the macros as black boxes):
``drc`` passed, 3 of 3 items, in 63 minutes (main) and 72 minutes
(derivative), side by side with the two release runs.

Excerpt of s15's report for the main configuration::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS impulse_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The CI entry (``.ci/run``) on a clean clone with an empty home folder first
stopped at the cases check, which counted the review cases as stale files of
the main generator; the check now leaves them to their own generator (commit
``97a2b1c``), and the CI result on the final commit is given in the README.

After the build
---------------

The first CI run of the submitted release stopped with write errors (no
space left on the device) in its flow step: the machine's disk held earlier
runs' build folders, and the checks then had under 1 GB. Those folders were
deleted. Run k1, the CI entry on a clean clone of ``a5bf452``, then passed
14 of 14 steps in 19.0 minutes, near the 20-minute aim, of which the clock
gate check's twelve simulations took 400 s one after another and 143 s three
at a time. The CI entry now runs them three at a time and reports the free
space under ``build/``, stopping at once below 3 GB; asked for more than the
disk had, it stopped as meant. Run k2 on ``2057186``: 14 of 14 in 13.8
minutes; the CI steps wrote about 1.5 GB.

Run s16, ``make -j2 signoff`` from a clean clone of ``9b36a3c`` (the
extended correlation report included), took 58.9 minutes: ``SIGNOFF PASS``
for both configurations, 29 checks each with goals and record (20 of 20),
and every own check passed on each. Its synthesized netlists, final DEF and
SPEF files and abstract LEF are byte-equal to s15's.

Not run or not checked: DRC density and the macros' insides, as before; the
three-cycle job wait of R68 rests on reading the RTL; the flow's setup is
0.146 ns more pessimistic than sign-off's, which run x1 puts in the
extraction (above); the timer's own difference of up to 0.10 ns of setup at
fast in the derivative was not looked into.
