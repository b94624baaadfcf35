Release 2.1: runs d1 to d3, m1, v1, v2 and s13
===============================================

Release 2.1 adds the derivative ``impulse_detector_h16``, the block at the
planned history depth of 16 blocks, and leaves the main configuration as
release 2.0 built it. Both come from the same sources. The top level takes the
depth and ``ID[31:8]`` as parameters, and the derivative's top is the main top
under its own name, written by ``make derivative-top``. The derivative uses
the main configuration's flow, settings, floorplan, clock tree settings, power
feed points, outline and pins. Run s13 is ``make signoff`` from a clean clone
of the build commit ``c356fb1``, which builds and signs off both
configurations with every own check on each.

The main configuration is unchanged. Its synthesized netlist and final DEF
at eight threads are byte-equal to release 2.0's (run s12) in runs v1 (after
the RTL took the parameters), v2 (after the ECO stage learned to buffer clock
leaves) and s13, so its sign-off figures, ``power_mw`` and record check stay
at s11's. Its bench prints what it printed in release 2.0, apart from source
line numbers in the simulators' own messages.

What failed on the way
----------------------

The first form of the derivative's top set the depth, ``ID`` and module name
as defines and included the main top. Synthesis, simulation and equivalence
took it, and the first layout (run d1) passed every own check but the
floorplan check and the feed-point check. Sign-off's mutation check then
caught none of its mutants (run m1, 0 of 30 and 0 of 20). The check finds
the top by its module line and renames it before it adds the mutated copy,
and the module line was a define, so the bench ran the unmutated top. The
top is now a plain module, generated from the main one and checked by ``make
ci``, and both netlists came out byte-equal to those of the include form.

The floorplan check held the derivative's placed utilization of 60.4% to
the main band of 50 to 58%. The outline is fixed, so the derivative's band is
50 to 62% (design plan, Derivative at 16 blocks). The feed-point check failed
only on the file's header, which names the grid it was generated from; the
derivative's grid is now checked against the main one's file.

Sign-off on d1's layout (run d2) passed every check but one: three clock
pins of the sample input's slot registers had 174 ps of slew at the typical
corner against 150 ps. The tree builder had left their leaf buffer beside its
parent, 257 um from the three sinks, and sign-off's extraction gives that
leaf 1,275 ohm where the flow's own gives 352 ohm, so the flow saw no
problem. The ECO stage now takes a list of clock leaves, named by one of
their registers, and puts a buffer at the centre of each leaf's sinks. The
derivative lists this one, and the main configuration none. Run d3 routed
that layout with no violation and the same slacks, and ``signoff run
--record`` on it gave ``SIGNOFF PASS``.

The plan's section on the derivative went to a review with only the
requirements, the interface specification and the section. Its six findings
are R45 to R50 in the design review. Two were serious: the floor difference
reaches ``+2**31`` at 16 blocks and needs 33 bits, and warm-up can end before
the first 16-block sum exists. The RTL already did both as the corrected
specification says, and the derivative's settings run now holds both cases.
A model with a 32-bit difference, or one that seeds a floor only on an
unflagged block, fails them.

Before and after
----------------

s12 is release 2.0, whose main configuration s13 rebuilt byte for byte, and
s13 the derivative. Sign-off's figures come from its report, the power runs
from ``make power-ratios`` on the final layout, the trees from ``make
clock-tree-report``, the rest from the flow's and own checks' logs.

=================================================  ==================  ==================
Figure                                             s12 (main)          s13 (derivative)
=================================================  ==================  ==================
synthesized cells                                  53,672              54,567
of which in the energy unit (flip-flops)           6,445 (1,620)       7,486 (2,516)
placed cells / cell area (um2)                     65,655 / 1,161,711  67,482 / 1,211,827
utilization after placement (own check)            57.7%               60.4%
utilization, sign-off (bounding box)               74.74%              75.71%
setup, func, slow / fast (ns)                      +0.254 / +3.991     +0.332 / +3.960
hold, func, slow / fast (ns)                       +0.217 / +0.039     +0.246 / +0.065
hold, shift, fast (ns)                             +0.049              +0.075
sign-off ``power_mw``                              20.955              20.914
sign-off ``workload_ns``                           195,814             195,814
sign-off ``workload_energy_nj``                    4,103.23            4,095.21
sign-off macros / flip-flops / clock / logic (mW)  8.51 / 5.22 /       8.51 / 5.33 /
                                                   3.38 / 3.86         3.06 / 4.02
clk tree buffers (trunk) / gated depth             1,954 (61) / 10     2,192 (72) / 10
clk tree wire (mm)                                 338                 354
clock skew / latency (ns), sign-off                0.322 / 1.937       0.453 / 1.985
clock slew at typical (ps), sign-off               122.9               125.7
static IR drop, worst rail                         0.056%              0.061%
wire length (m)                                    4.837               4.999
global-route overflow (tracks on gcell edges)      2 on 2              4 on 4
largest spare distance (um), bound 210             187.0 (``inv_4``)   183.3 (``nand2_2``)
scan flops, chains, lockup latches                 9,678, 1,209 or     10,574, 1,321 or
                                                   1,210, 40           1,322, 44
core reset tree: buffers, depth                    441, 8              444, 8
core reset spread, slow / fast (ns)                0.321 / 0.169       0.403 / 0.182
core reset recovery / removal, slow (ns)           +8.065 / +1.825     +8.281 / +1.648
core reset recovery / removal, fast (ns)           +9.652 / +0.809     +9.830 / +0.651
erase latency, workload / most (edges)             9 / 12              10 / 12
mutants caught, all / control                      28 of 30, 20 of 20  28 of 30, 20 of 20
lines / branches covered                           97.9% / 96.4%       98.0% / 96.6%
=================================================  ==================  ==================

The power runs by class, standard cells in mW (workload / idle / one line):

================  ========================  ========================
Class             s12 (main)                s13 (derivative)
================  ========================  ========================
clock tree        3.139 / 0.954 / 1.958     2.837 / 0.780 / 1.748
clock gates       0.359 / 0.045 / 0.235     0.357 / 0.045 / 0.236
flip-flops        5.234 / 0.168 / 1.511     5.366 / 0.161 / 1.528
combinational     3.846 / 0.193 / 1.222     4.016 / 0.218 / 1.225
spare cells       0.023 / 0 / 0.004         0.018 / 0 / 0.004
standard cells    12.601 / 1.360 / 4.931    12.594 / 1.205 / 4.741
ratios, random    10.8% / 39.1%             9.6% / 37.6%
ratios, held      9.5% / 38.3%              8.0% / 36.5%
================  ========================  ========================

By unit at workload (main to derivative, mW): energy unit 0.919 to 1.039, of
which flip-flops 0.478 to 0.581, and the clock trunk 0.907 to 0.757. In the
one-line run the energy unit went from 0.207 to 0.253 mW. The derivative's
workload case also differs from the main one's (16 full-scale blocks on line
3 and a factor of 15.9375 before traffic), so its combinational power is not
the main RTL's at the same data. The plan estimated +0.3 mW at full load
from the history alone. The history came in at about +0.12 mW, and the
lighter clock tree at -0.30 mW decided the ratios.

Sign-off and own checks
-----------------------

s13: ``make -j2 signoff`` from a clean clone of ``c356fb1``, 49 minutes.
Both configurations gave ``SIGNOFF PASS`` with 29 checks, goals and record
(20 of 20 figures) included, and the lock check not applicable outside the
project folder (``signoff lock`` in the project folder: ``LOCK PASS``). Every
own check passed on each: scan-sim, xcheck, clock-gate-check (181 gate cells),
power-ratios, power-ratios-held, check-floorplan, check-power-sources,
check-views (62 checks), reset-report, spare-distance, check-outline (against
release 1.1's LEF with the derivative's cell name) and error-unit-check. The
main configuration's synthesized netlist and final DEF equal s12's byte for
byte, and the derivative's final DEF equals d3's.

``signoff run --release`` on s13's build: ``SIGNOFF PASS`` for each configuration, 29 checks each. ``make DESIGN=impulse_detector_h16
drc-extra`` on d3's layout: ``drc`` passed, 3 of 3 items, in 73 minutes,
without density and with the macros as black boxes.

Excerpt of s13's report for the derivative::

    PASS  clocks       13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS impulse_detector_h16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not run or not checked: no sequential equivalence between the two
configurations (they differ by design), DRC density, the macros' insides,
and the bench's coverage of the specification's free windows (R47, R48).
