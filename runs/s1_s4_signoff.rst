Whole sign-off on the frozen RTL (s1 to s4)
===========================================

These runs took the frozen RTL (``db2c019``) from a clean build folder through
synthesis, the layout flow and the hand-off views, then ran the whole
``signoff run`` and the project's own checks. s1 was the first whole run in
which every sign-off check passed. s3 repeats it from a clean checkout of
``f303ce5``, with the supply feed points of the power grid and the bench's
random payloads on ignored inputs, and wrote ``runs/signoff.csv``. s2, a clean
``make signoff`` at ``d22a1dc``, ended with its machine before the verdict, and
none of its reports were kept. s4 is ``make signoff`` at ``4fab9bf``, with the
longer prefetch case, and judged the record as well.

What changed from b7
--------------------

b5's sign-off had failed structure, crossings, rtl and the workload run (see
the record of b0 to b7). Between b7 and s1 these changes went in, with no RTL
change:

- ``[[allow]]`` entries for the 46 lockup latches and the four ignored AXI
  address bits, each with its reason.
- Each reset synchronizer's first stage is stitched right ahead of its second,
  and the reset pins are declared as synchronized levels, so no chain runs
  from a first stage into a lockup latch.
- The scan chain tracer follows the ``scan_mode`` buffer tree, so the
  committed ``scan-sim`` traces the routed netlist.
- The sign-off runs the kit's main DRC rules without the extra ones, as the
  decks allow for a block over 10,000 cells. That cut the DRC check from 78 to
  about 20 minutes.
- Longer classtable and misplaced cases in the bench.

On the frozen RTL the workload run and the rtl check passed in s1, so b5's
failures of both did not recur.

s3 adds the feed points of ``signoff/power_sources.toml`` (607 points where
the chip's TopMetal2 straps are assumed to cross the block's TopMetal1
straps, one a net every 200 um), in place of every supply pin at full supply.

Results
-------

s3, ``signoff run signoff/impulse_detector.toml -j 8 --record`` after ``make
build/impulse_detector/final.gds views`` (6 minutes for the flow, 23 minutes
for the sign-off)::

    PASS  slack        36 of 36 items passed, 198 s
    PASS  gatesim      24 of 24 items passed, 489 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  ir           2 of 2 items passed, 986 s
            note: static, with ideal supplies: VDD at the 314 points of power.sources; VSS at the 293 points of power.sources
    PASS  mutants      2 of 2 items passed, 1093 s
    PASS  lvs          11 of 11 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1160 s
    PASS  rtl          7 of 7 items passed, 1352 s
    SIGNOFF PASS impulse_detector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the file. Items that set
the margins::

    setup/func/slow_1p08V_125C   0.27372 ns, bank0.memory/A_DOUT[8] to bank0.capture[8]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.049173 ns, bank0.address_q[3]$_DFF_P_/Q to bank0.memory/A_ADDR[3]
    hold/shift/fast_1p32V_m40C   0.087205 ns, bank2.write_data_q[49]$_DFF_P_/Q to bank4.write_data_q[5]$_DFF_P_/SCD
    drop/VSS                     0.09525 % (at most 3), 1.14 mV at input209 (1836.68, 33.812)
    total                        24.91 mW on the run test=workload, mode func, corner typ_1p20V_25C
    lines                        97.681 % (at least 90), 1685 of 1725 covered
    branches                     96.319 % (at least 90), 628 of 652 covered
    all                          90 % (at least 85), 27 of 30 caught
    control                      90 % (at least 70), 18 of 20 caught

.. list-table::
   :header-rows: 1

   * - figure
     - s1 (``411ab9c``)
     - s3 (``f303ce5``)
   * - setup slack, func, slow (ns)
     - +0.274
     - +0.274
   * - hold slack, func, fast (ns)
     - +0.049
     - +0.049
   * - static IR drop, worst rail
     - 0.04%, every supply pin fed
     - 0.095%, 607 feed points
   * - power, workload, typical (mW)
     - 23.87
     - 24.91
   * - cells at synthesis
     - 51,716
     - 51,716 (51,710 by the sign-off's count)
   * - standard-cell area (mm2)
     - 1.114
     - 1.114
   * - wire length (m)
     - 4.74
     - 4.74
   * - DRC, LVS
     - clean
     - clean

The layout is the same in both runs. Power rose by 1.04 mW because the bench
now drives random bits into the idle stream lanes, idle AXI payloads and other
fields that the design must ignore, and the input registers toggle with them.

The flow's own timing at the end of ``12_eco`` (s3) reads more slack than the
sign-off, whose extraction and derating are its own::

    scene         setup_wns  setup_tns   hold_wns   hold_tns
    func_slow         0.549      0.000      0.224      0.000
    func_fast         3.947      0.000      0.066      0.000
    shift_slow       18.024      0.000      0.291      0.000
    shift_fast       19.042      0.000      0.092      0.000

Global routing ended 16 tracks over the adjusted capacity on 16 gcell edges,
all with free tracks, and detailed routing left the 45 markers where the
replica pins meet the notch.

Own checks
----------

The power ratios first failed on s3. Since ``b60b4f9`` the bench drives
random bits into every input field that the design ignores, and in the power
runs those toggles reached the data pins of the gated port registers
(``u_sample_in`` port data 0.23 mW, ``u_bist_port`` data and mask 0.23 mW at
idle) and the input nets. The power runs now hold idle payloads, which is the
targets' idle condition (see the verification and integration notes), and the
failing figures are kept below.

On s3's final netlist (``make scan-sim xcheck power-ratios check-floorplan
check-power-sources`` with the final netlist, DEF and SPEF):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-sim``
     - ``SCAN PASS: 8 chains``, 512 bits through each chain of 1,208 positions
   * - ``xcheck``
     - macros in functional mode from cycle 6 (bound 8), 17 control outputs known in all 256 cycles after reset
   * - ``power-ratios``
     - with random payloads on the ignored inputs: ``POWER RATIOS FAIL: idle 17.0% over 15%, one_line 45.3% over 40%``; with held payloads: idle 8.5%, one line 39.5%, ``POWER RATIOS PASS`` (s1 gave the same with the bench of its time, which held them)
   * - ``check-floorplan``
     - utilization 55.1% (1,045,056 um2 of cells over 1,897,571 um2 free), pins, 8 chains of 1,208, layers: all passed
   * - ``check-power-sources``
     - ``signoff/power_sources.toml matches build/impulse_detector/4_pdn.def``

s4 at the final commit
----------------------

s4 reused s3's flow stages, since the layout's inputs had not changed: a
clean build of ``b1a9b31`` gave the same 1_synth.v, DEF, netlist and SPEF as
s3 (the memory wrappers' new assertion bound lies outside synthesis). ``make
signoff`` then ran the sign-off and the own checks in 33 minutes::

    PASS  mutants      2 of 2 items passed, 1094 s
            note: survivor 4 (all): rtl/energy_unit.v:235: u_energy_unit.g_line[1].four_valid is never reset
            note: survivor 9 (all): rtl/clock_gate.v:9: u_delay_line.line_buffer[0].slot[0].slot_gate.test_enable inverted at pin SCE of u_axi_slave.wdata_gate.gate
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` came out as in s3. The longer prefetch
case raised the mutation check from 27 of 30 and 18 of 20 (s3) to 28 of 30
and 20 of 20, and coverage to 97.9% of lines and 96.5% of branches. The own
checks passed: ``SCAN PASS: 8 chains``, ``XCHECK PASS``, ``POWER RATIOS PASS``
(idle 8.5%, one line 39.5%, with held payloads), ``check_floorplan: all
passed`` (55.1%) and the feed points matching the grid.

Open
----

- The one-line ratio has 0.5 points of margin with held payloads, and both
  ratios fail with random payloads on the ignored inputs.
- Hold at the fast corner has 0.049 ns, on a bank's address input. It passes,
  but it is the thinnest margin of the block.
- The 45 router markers at the notch stay in the router's report. The
  sign-off's routing, DRC and LVS checks read none of them as a fault.
- ``rtl`` rests 10 of 30,873 compare points (9 of 30,879 in s4) on 20,000
  random cycles, not a proof (``u_error_unit.error_lane[0].high_low`` bits).
- Survivors of the mutation check: 4 and 9 of the main draw in s4, which no
  legal input shows (see the verification notes).
- The DRC check ran the kit's main rules only, and no density check.
