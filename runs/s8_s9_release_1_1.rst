Release 1.1: spare cells, revision ties, reset trees (s8, s9)
=============================================================

Release 1.1 makes the block ready for late fixes in metal. Four changes went
in on top of release 1.0 (build ``eb9917c``):

- 69 groups of spare cells, inserted by the new spares stage ``7_spares``
  after scan stitching (design plan, section Spare cells).
- ``ID`` bits 7:0 now come from eight pairs of kept tie cells, one pair a
  bit, so that a metal fix can set the revision. The block reads
  ``0x494D4431`` (``2992a1e``, ``99e6db5``, ``20849fc``). The pairs stand in
  one block of two rows beside the register file.
- Each reset now reaches its registers through a buffer tree placed with them
  (``e26efa6``). In s7 repair had strung the core reset along chains of up to
  19 buffers, mostly ``sg13g2_buf_1``.
- The hand-off views carry the ``shift`` mode's constraints as well
  (``impulse_detector_shift.sdc``), and ``make check-views`` reads both modes.

s8 is ``make signoff`` from a clean clone of ``7283ed7``. s9 is the same from
a clean clone of ``9dae49c``, the build commit of release 1.1. Their
synthesized netlists, final DEF, netlist and SPEF are byte for byte the same,
so the release run on s8's build stands for s9 too.

s8
--

Sign-off passed every check, but one own check failed::

    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL func slow: SPEF annotates every net (64,915 nets in the SPEF, 64,931 in the netlist, unannotated drivers 1112+0)
    Own checks failed: check-views

The 1,112 drivers are the open outputs of the spares (1,035 cells and the
flops' second output) and the unused cell of each revision pair. They drive
no load, so the router leaves their nets without wire and the SPEF without a
section. ``make check-views`` now counts only drivers with a load
(``a69b408``). Run on the same views with one loaded net cut from the SPEF,
it still fails::

    FAIL func slow: SPEF annotates every net with a load (64,914 nets in the SPEF, 64,931 in the netlist, unannotated drivers with loads 1 ...

s9 and the release
------------------

``make signoff`` from a clean clone of ``9dae49c``, eight threads, 38
minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    Own checks passed: scan-sim xcheck clock-gate-check power-ratios power-ratios-held check-floorplan check-power-sources check-views reset-report spare-distance

``signoff run signoff/impulse_detector.toml --release -j 6`` on s8's build,
24 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs' power ratios are the same to the last digit, as their netlists are.

``signoff run signoff/impulse_detector.toml --record -j 8`` on s9's build then
renewed ``runs/signoff.csv`` (23 minutes)::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS impulse_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Some lines of the report::

    PASS  structure    7 of 7 items passed
            note: latches that are listed: 52
            note: unread inputs that are listed: 4
    PASS  mutants      2 of 2 items passed
            note: survivor 4 (all): rtl/energy_unit.v:235: u_energy_unit.g_line[1].four_valid is never reset
            note: survivor 9 (all): rtl/clock_gate.v:9: ... test_enable inverted at pin SCE of u_axi_slave.wdata_gate.gate
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 10 of 30879 compare points rest on 20000 random cycles (u_error_unit.error_lane[0].high_low[10], ...

``make drc-extra`` on s8's layout, which is s9's, took 67 minutes on four
jobs and passed all 862 rules. Density was not checked, and the macros were
read as black boxes::

    PASS  drc          3 of 3 items passed, 4003 s
            note: density was not checked

Spare cells
-----------

The spares stage prints::

    Revision ties: 16 in two rows at (2506.56, 676.62) um
    Spares: every cell within 27.2 um of its tile's centre
    Spares: 69 groups, 1035 cells (69 flops) and 345 tie cells, 16776 um2, 1.69% of the other cells' 991974 um2

The 1.69% is taken against the cells at that stage. Against the final
standard-cell area (1,146,855 um2 in s9) the spares take 1.46%. All 1,380
spare and spare tie cells stand in s9's final DEF at the place, orientation
and size that they had after detailed placement.

The spares' constant outputs were to be listed in the configuration's allow
list, but sign-off's structure check reports no constant output or unread
input among them, and an ``[[allow]]`` entry whose names match no finding fails the
check. The configuration therefore has a comment in place of an entry.

``make spare-distance`` on s9's final DEF (63,877 logic cells, bound
210 um)::

    type               spares  largest um
    sg13g2_inv_1          138       174.5
    sg13g2_inv_4           69       187.6
    sg13g2_nand2_1        138       173.1
    sg13g2_nand2_2         69       179.5
    sg13g2_nor2_1         138       171.9
    sg13g2_nor2_2          69       178.0
    sg13g2_a21oi_1         69       177.8
    sg13g2_o21ai_1         69       180.4
    sg13g2_mux2_1          69       183.7
    sg13g2_xor2_1          69       187.4
    sg13g2_buf_4           69       179.8
    sg13g2_sdfrbp_1        69       178.4
    SPARE DISTANCE PASS

On s7's final DEF, which has no spares, the same check fails on every type.

The spare flops first sat on ``core_clk``'s ungated root. There they and the
trunk out to them took 0.55 mW at idle and the ratios read 13.0% and 39.0%,
too close to the limits. On the gated branch of the nearest register they
take 0.050 mW at full load, 0.012 mW for one line and nothing at idle.

Reset trees
-----------

``make reset-report`` on s9 (the s7 column is the same report on s7's final
database):

.. list-table::
   :header-rows: 1

   * - ``core_rst_n``, 3,023 registers
     - s7
     - s9
   * - buffers
     - 539
     - 443
   * - depth, least / most
     - 8 / 19
     - 9 / 9
   * - slow: release after the register's clock
     - 1.894 to 5.420 ns
     - 2.062 to 2.503 ns
   * - slow: spread
     - 3.526 ns
     - 0.441 ns
   * - slow: recovery / removal slack
     - +5.040 / +1.663 ns
     - +8.045 / +1.784 ns
   * - fast: release after the register's clock
     - 0.808 to 2.313 ns
     - 0.868 to 1.099 ns
   * - fast: spread
     - 1.505 ns
     - 0.231 ns
   * - fast: recovery / removal slack
     - +8.460 / +0.651 ns
     - +9.705 / +0.693 ns
   * - largest slew in the tree
     - 0.420 ns
     - 0.183 ns

The AXI reset (20 registers) has a tree of 5 buffers, depth 3, a spread of
0.014 ns at slow and 0.007 ns at fast, and removal slack of +1.206 and
+0.459 ns. The release of the reset delay registers (4 registers) has 2
buffers, depth 2 and removal slack of +1.093 and +0.415 ns. The report
compares every tree of the final database with its listing from placement
and fails on a changed cell, so later repairs are seen to leave the trees
alone.

The report keys a tree by its root cell's name, which the new synthesis
renamed. Run on s9 with ``RESET_BEFORE`` set to s7's build, it therefore
stops on 96 missing figures. The s7 column above comes from the same report
run with s7's build as the earlier one beside the layout of ``e26efa6``,
which still had s7's synthesis and names.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - s7 (``eb9917c``)
     - s9 (``9dae49c``)
   * - standard cells after synthesis
     - 52,873
     - 52,726
   * - cells in the final layout, all / without spares
     - 64,245 / 64,245
     - 65,257 / 63,877
   * - spare and spare tie cells
     - none
     - 1,035 and 345, 16,776 um2
   * - cell area (sign-off)
     - 1.135 mm2
     - 1.147 mm2
   * - utilization at the floorplan / after placement
     - 53.4% / 55.7%
     - 53.3% / 56.6%
   * - setup slack, func slow
     - +0.212 ns
     - +0.078 ns
   * - hold slack, fast
     - +0.064 ns
     - +0.059 ns
   * - static IR drop, VDD / VSS
     - 0.054% / 0.048%
     - 0.056% / 0.080%
   * - full load, total / macros / cells / clock tree
     - 23.30 / 8.49 / 14.81 / 3.86 mW
     - 23.50 / 8.49 / 15.01 / 4.16 mW
   * - one line, total / cells
     - 8.36 / 5.48 mW
     - 8.47 / 5.59 mW
   * - idle, total / cells
     - 1.77 / 1.48 mW
     - 1.81 / 1.52 mW
   * - one line, random / held
     - 37.0% / 36.2%
     - 37.2% / 36.3%
   * - idle, random / held
     - 10.0% / 8.8%
     - 10.1% / 8.8%
   * - router markers
     - 0
     - 0
   * - global-route overflow
     - 1 track
     - 1 track
   * - largest distance to a spare
     - no spares
     - 187.6 um (``sg13g2_inv_4``)
   * - core reset depth / spread at slow
     - 8 to 19 / 3.526 ns
     - 9 / 0.441 ns

The clock tree holds the clock buffers and gates, as the power runs split
it. The spare flops added sinks to the gated branches, and the tree grew by
0.30 mW at full load and 0.02 mW at idle. The ratios keep 2.8 and
4.9 points of margin with random ignored inputs. Setup lost 0.13 ns on the
same memory read path as in s7 (``bank0.memory/A_DOUT[0]`` to
``bank0.capture[0]/D``), through a different buffer and clock branch. The
reset tree alone, on s7's RTL, gave +0.086 ns on that path.

Not run or not met
------------------

- Global routing still ends 1 track over on one gcell edge (pending row
  ``grt_overflow``). This is the flow's own item; detailed routing ends with
  no violation.
- The spares have no ``[[allow]]`` entry, for the reason above.
- The rtl check rests 10 of 30,879 compare points on random simulation.
- Mutant 9 survives sign-off's mutation check; only our own clock gate check
  catches it. Mutant 4 is argued unreachable.
- The reset report cannot compare across a renaming synthesis by itself.
- No metal fix was tried on the spares or the revision ties in the layout. A
  moved revision wire was tried on a copy of the placed netlist only, where
  the equivalence checker reported the change at ``axi_rdata[0]``.
