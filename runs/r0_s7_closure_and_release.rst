Closure of the power targets, the router's report and release (r0 to s7)
========================================================================

These runs took the block from run s4 to its release. The power runs now
drive a new random value into every input field that the block ignores, in
every cycle, and on s4's layout that failed both targets. We isolated the
ports and gated the sample input's window table a line at a time (``2fd200a``),
moved each masking gate to its pin (``786e34b``), then cleared the router's 45
notch markers and most of the global-route overflow, and fixed two faults that
sign-off's electrical check found on the way. s6 is the sign-off run that
wrote ``runs/signoff.csv``, and s7 is ``make signoff`` from a clean checkout.

Limits and floorplan check
--------------------------

The locked limits changed before these runs: the erase-latency goal now names
``bench_erase_latency``, the figure of the workload run, and the die's
bounding box became a goal of at most 5,305,200 um2. In s4's report the old
goal on ``bench_max_erase_latency`` was judged, not passed on a missing
figure: sign-off takes that figure as the largest over the runs and gave
``12 (at most 14)``. In s6 the new goals read ``9 (at most 14)`` and
``5.3051e+06 (at most 5.3052e+06)``.

``scripts/check_floorplan.tcl`` divides the placed cells' area by the L-shaped
core polygon less the macros' outlines (1,897,571 um2), not by a bounding box.
On s6's placed design that gives 55.7%; the bounding box less the macros would
give about 43%.

Power runs
----------

r0 repeats s4's power runs on s4's own layout with random ignored fields
(``make power-ratios POWER_PLUSARGS=``). The breakdown by unit that
``scripts/power_units.py`` now prints put the idle floor into three parts: the
input buffers and hold delay cells that the port nets went through before any
mask (0.61 mW), the port and BIST data registers, whose master latches follow
their toggling D pins while the gated clock is low (0.47 mW), and the ungated
clock trunks (0.96 mW). The one-line floor also held the sample input's window
table, 160 flip-flops on the unit clock (0.62 mW), and the unit's clock branch
under them (0.49 mW).

r1 is the first RTL fix: every ignored field masked ahead of its register and
the window table clocked a line at a time, each line only in a cycle where one
of its 43 bits changes. The input buffers still toggled ahead of the masks, so
r2 puts the masks in one kept gate a pin and moves each gate to its pin. r3 is
r2 after the notch was fixed at its size from RTL freeze (``9e34bee``), since
the larger netlist had moved it by 7.56 um.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - full load (mW)
     - one line (mW)
     - one line
     - idle
   * - r0, held fields (s4)
     - ``4fab9bf``
     - 15.61
     - 6.16
     - 39.5%
     - 8.5%
   * - r0, random fields
     - ``4fab9bf``
     - 16.61
     - 7.52
     - 45.3%
     - 17.0%
   * - r1
     - working tree
     - 14.91
     - 5.77
     - 38.7%
     - 12.5%
   * - r2
     - ``786e34b``
     - 14.41
     - 5.32
     - 36.9%
     - 9.0%
   * - r3
     - ``9e34bee``
     - 14.91
     - 5.51
     - 37.0%
     - 9.8%
   * - s6 and s7
     - ``6714f3d``, ``eb9917c``
     - 14.81
     - 5.48
     - 37.0%
     - 10.0%

The figures are standard-cell power at the typical corner on each run's
extracted final layout, random fields unless marked. r1 to r3 were flows at
four threads in the working tree, not clean builds.

Router markers and overflow
---------------------------

The router treated the notch as an obstruction, so every replica pin drawn up
to the notch edge was a short on a 0.002 um sliver (45 markers, 22 on Metal3,
12 on Metal2, 11 on Metal4). A pin drawn half a spacing short still left a
spacing marker, and one a full spacing (0.21 um) short of the edge leaves
none. The abstract's cut-outs reach the edge, so the chip still joins the pins
from the notch.

All the hot gcell edges of global routing sat at the mouth of the south pin
gap, at the pin-edge corners of ``bank3`` and ``bank4``, where about 730 nets
turn into the gap. A soft placement blockage over the mouth took the overflow
from 16 tracks to 1 or 2 and kept global routing on the tracks. Partial
blockages, pin-side keep-outs, layer adjustments that the placer reads, more
router passes, and a region adjustment over the mouth (which the router takes
as a further cut, 539 tracks) did not help. The last track stays in
``signoff/pending``.

Faults found by sign-off on the way
-----------------------------------

s5, ``signoff run --record`` at ``d726a8e`` on the layout with the masking
gates driven straight from their pins, failed only the electrical check::

    FAIL  electrical   18 of 19 items passed, 153 s
            fail port_buffers: 288 ports meet logic with no buffer or pad between: axi_araddr[10], ...

The port buffers came back ahead of the masking gates (``86e0837``), with the
buffer and both its nets kept from repairs, so the hold delays still go behind
the masks. That layout then failed slew at the scan-out gates: a ``buf_1`` of
the ``scan_mode`` tree drove them across 1.5 mm (3.05 ns against 2.507 ns),
because repairs leave that constant net alone. Making its eight buffers the
control buffer was not enough, since later repairs sized them back, so they
are now also kept (``6714f3d``).

Results
-------

s6, ``signoff run signoff/impulse_detector.toml --record -j 8`` at
``6714f3d`` after ``make route gds`` (19 minutes for the sign-off)::

    PASS  electrical   19 of 19 items passed, 158 s
    PASS  slack        36 of 36 items passed, 162 s
    PASS  power        4 of 4 items passed, 621 s
    PASS  routing      6 of 6 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 919 s
    PASS  ir           2 of 2 items passed, 931 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  lvs          11 of 11 items passed, 1118 s
    PASS  rtl          7 of 7 items passed, 1142 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS impulse_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same layout all passed: ``scan-sim`` (8 chains of
1,208), ``xcheck``, ``clock-gate-check`` (twelve runs, 150 gates),
``power-ratios`` (random fields, 37.0% and 10.0%), ``power-ratios-held``
(36.2% and 8.8%), ``check-floorplan`` (55.7% after detailed placement),
``check-power-sources`` and ``check-views`` (39 checks).

Standard-cell power of s6 by unit, random fields, in mW (clock tree, clock
gates, sequential, combinational)::

    Standard-cell power by class, mW
    class              workload       idle   one_line
    clock tree            3.538      0.985      1.963
    clock gates           0.319      0.051      0.205
    sequential            7.008      0.239      2.073
    combinational         3.897      0.204      1.235
    total                14.761      1.478      5.477
    
    Standard-cell power by unit, mW (clock tree, gates, sequential, combinational)
    u_sample_in         4.361 (0.962 0.106 2.290 1.003)    0.067 (0.000 0.009 0.011 0.046)    1.261 (0.390 0.069 0.507 0.295)
    u_delay_line        2.209 (0.511 0.050 1.279 0.368)    0.014 (0.000 0.001 0.006 0.007)    0.858 (0.276 0.040 0.444 0.097)
    u_error_unit        1.994 (0.273 0.028 1.032 0.662)    0.016 (0.000 0.001 0.005 0.009)    0.585 (0.097 0.023 0.287 0.179)
    u_detector          1.178 (0.295 0.024 0.506 0.353)    0.014 (0.001 0.001 0.003 0.009)    0.275 (0.080 0.008 0.123 0.064)
    u_energy_unit       0.919 (0.210 0.038 0.477 0.194)    0.004 (0.000 0.001 0.002 0.001)    0.194 (0.042 0.012 0.097 0.043)
    clock trunk         0.914 (0.914 0.000 0.000 0.000)    0.914 (0.914 0.000 0.000 0.000)    0.914 (0.914 0.000 0.000 0.000)
    u_replica_in        0.868 (0.123 0.028 0.444 0.272)    0.030 (0.000 0.004 0.008 0.017)    0.301 (0.050 0.019 0.140 0.092)
    bank3               0.497 (0.030 0.005 0.147 0.316)    0.011 (0.000 0.003 0.008 0.000)    0.177 (0.007 0.003 0.058 0.108)
    bank4               0.389 (0.033 0.005 0.175 0.176)    0.011 (0.000 0.003 0.008 0.000)    0.151 (0.008 0.003 0.066 0.073)
    bank0               0.304 (0.033 0.005 0.146 0.120)    0.011 (0.000 0.003 0.008 0.000)    0.118 (0.008 0.003 0.059 0.048)
    bank2               0.299 (0.031 0.005 0.146 0.118)    0.011 (0.000 0.003 0.008 0.000)    0.113 (0.008 0.003 0.057 0.045)
    bank1               0.284 (0.027 0.005 0.147 0.105)    0.011 (0.000 0.003 0.008 0.000)    0.113 (0.007 0.003 0.058 0.045)
    top level           0.193 (0.068 0.000 0.030 0.094)    0.099 (0.068 0.000 0.030 0.000)    0.130 (0.068 0.000 0.030 0.032)
    u_bist_port         0.145 (0.000 0.003 0.075 0.067)    0.145 (0.000 0.003 0.075 0.067)    0.145 (0.000 0.003 0.075 0.067)
    u_marker            0.089 (0.026 0.004 0.048 0.010)    0.011 (0.000 0.001 0.001 0.008)    0.030 (0.006 0.002 0.012 0.009)
    u_axi_slave         0.079 (0.000 0.003 0.039 0.037)    0.079 (0.000 0.003 0.039 0.037)    0.079 (0.000 0.003 0.039 0.037)
    u_registers         0.016 (0.001 0.008 0.006 0.002)    0.009 (0.000 0.008 0.000 0.000)    0.010 (0.000 0.008 0.001 0.001)
    class_table         0.011 (0.000 0.003 0.008 0.000)    0.011 (0.000 0.003 0.008 0.000)    0.011 (0.000 0.003 0.008 0.000)
    core_reset_sync     0.008 (0.000 0.000 0.008 0.000)    0.008 (0.000 0.000 0.008 0.000)    0.008 (0.000 0.000 0.008 0.000)
    axi_reset_sync      0.004 (0.000 0.000 0.004 0.000)    0.004 (0.000 0.000 0.004 0.000)    0.004 (0.000 0.000 0.004 0.000)

s7, ``make signoff`` from a clean clone of ``eb9917c`` with an empty build
folder (35 minutes in all on eight threads). Its synthesized netlist, final
DEF and SPEF are byte for byte those of s6, so the sign-off's figures equal
the recorded ones::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    Own checks passed: scan-sim xcheck clock-gate-check power-ratios power-ratios-held check-floorplan check-power-sources check-views

The kit's extra DRC rules ran once on s6's layout, which is s7's, with ``make
drc-extra`` (62 minutes, four jobs). All 862 rules passed, against 590 in the
main rules alone. Density was not checked, and the macros were read as black
boxes::

    PASS  drc          3 of 3 items passed, 3729 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
            note: density was not checked

Release
-------

``signoff run signoff/impulse_detector.toml --release -j 8`` on s7's build
(21 minutes)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command on s6's build at ``6714f3d`` also passed. Release 1.0 is
signed off by s7 and this run. Its build commit is ``eb9917c`` and its
record commit ``d029837``, which differs from it only in ``runs/``,
``README.md`` and ``doc/``. The global-route overflow of one track is the
flow's own item, not a sign-off check, and stays in the pending list with
its figure. An earlier text of this record said that the open item kept the
block from being signed off, and named a tag for the release; the release
table in the README names releases by commit only.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - s4 (``4fab9bf``)
     - s6 (``6714f3d``)
   * - setup slack, func slow
     - +0.274 ns
     - +0.212 ns
   * - hold slack, fast
     - +0.049 ns
     - +0.064 ns
   * - static IR drop, VDD / VSS
     - 0.084% / 0.095%
     - 0.054% / 0.048%
   * - cells after synthesis
     - 51,716
     - 52,879
   * - cell area (sign-off)
     - 1.114 mm2
     - 1.135 mm2
   * - power, sign-off workload
     - 24.91 mW
     - 23.09 mW
   * - full load, cells / total
     - 16.61 / 25.10 mW
     - 14.81 / 23.30 mW
   * - one line, cells / total
     - 7.52 / 10.40 mW
     - 5.48 / 8.36 mW
   * - idle, cells / total
     - 2.82 / 3.11 mW
     - 1.48 / 1.77 mW
   * - one line, random / held
     - 45.3% / 39.5%
     - 37.0% / 36.2%
   * - idle, random / held
     - 17.0% / 8.5%
     - 10.0% / 8.8%
   * - router markers
     - 45
     - 0
   * - global-route overflow
     - 16 tracks
     - 1 track

The s4 power rows with random fields are r0, on s4's layout.

Not run or not met
------------------

- Global routing still ends 1 track over on one edge (pending row
  ``grt_overflow``).
- The rtl check rests 10 of 30,879 compare points on random simulation.
- Mutant 9 survives sign-off's mutation check; only our own clock gate check
  catches it.
