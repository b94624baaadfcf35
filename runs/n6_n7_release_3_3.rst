Release 3.3: runs u1 to u3, n6, a1, n7, s19, x4 and k8
======================================================

Release 3.3 mends two faults that release 3.2's RTL left in input the
interface specification allows. The closing back-pressure's hold time-out
started its count again in every cycle without an offered beat, so a sample
source that lowered ``sample_valid`` now and then while its beat waited
kept the input held for good. The mark port took the lines in plain turns,
so a decision that waited behind its own line's closing messages left 17 to
19 edges after its replica sample while other lines kept the port busy with
closings. Both configurations are laid out afresh from the same sources on
release 3.2's outline and pins. Run n7 is ``make -j2 signoff
SIGNOFF_ARGS=--record`` at the build commit's sources, and s19 the same
without ``--record`` from a clean clone of the build commit.

Runs
----

- u1: the new cases on release 3.2's RTL (``94c2784``), at both depths, on
  the simulator with the clock gate check's bench for
  ``decision_behind_closings`` and on the new wrapper
  ``tb/sample_pause_tb.sv`` for ``closing_hold_paused`` (table below).
- u2: sign-off's lock, design, bench, coverage and mutation checks (``make
  ci-bench``) on the main configuration with the two mends and the two
  cases: every check passed, but the mutation check caught 26 of 30 drawn
  mutants, one more survivor than in release 3.2. It took line 3's count out
  of the hold clock's enable (``hold_counting[3]`` stuck at 0 in
  ``hold_busy``): every hold case ran on line 0, whose own count kept the
  clock running. The case ``closing_hold_line3`` (``closing_hold_waiting``
  on line 3) answers it: on u2's mutated bench with mutant 15 the run stops
  at the watchdog with 4,102 of 4,228 beats taken, and it passes with no
  mutant.
- u3: the same for the derivative with ``closing_hold_line3`` in: every
  check passed, 27 of 30 drawn mutants caught.
- n6: ``make -j2 signoff SIGNOFF_ARGS=--record``. The main configuration's
  antenna check failed on one net: ``net3662`` on Metal4 at
  ``bank3.memory/A_BIST_ADDR[8]``, a cumulative ratio of 201.07 against
  200. The flow's own check read 165.76 on the same pin of the same
  layout, and an open check of the DEF read afresh with the router's tool
  read no violation either; sign-off's reading counts a Metal2 wire of 44.51
  at that pin that the flow's check does not. Every other check that had
  ended passed on both configurations. The run was stopped before its DRC, LVS and mutation
  checks ended, since the layout had to change.
- a1: the timing ECO stage alone on n6's filled database in a scratch
  folder, with a diode beside each memory input over 0.8 of its antenna
  limit in the flow's check: 57 diodes. An open ``check_antennas`` on the
  DEF read afresh found no violation (one on n6's DEF). The rerouted nets
  left one memory output over its capacitance limit (``bank3`` ``A_DOUT[58]``,
  70 fF against 64), so the ECO's second round now checks the electrical
  limits as well and repairs them.
- n7: ``make -j2 signoff SIGNOFF_ARGS=--record`` with a1's ECO stage
  (``df2326b``). The main configuration gave ``SIGNOFF PASS`` (29 checks),
  workload power 20.383 mW. The derivative passed every check but the goals
  check, which failed only because its pending row for the 20.4 mW goal
  had nothing left under it (20.393 mW); the build commit removes the row.
  Every own check passed on both. Record written.
- s19: ``make -j2 signoff`` from a clean clone of the build commit
  ``b6afc3e``, in 49.9 minutes with k8 beside it for its last minutes:
  ``SIGNOFF PASS`` for both configurations (29 checks each; the lock check
  has nothing to compare outside the project folder, N/A) and every own
  check passing on each. Synthesized netlists, final DEF, final netlist and
  abstract LEF are byte-equal to n7's in both configurations. The final
  GDS files have the same length and differ in 1,116 and 1,692 bytes, the
  first of them in the library's date fields.
- x4: ``make drc-extra`` on n7's layouts, both configurations side by side
  with k8 beside them: DRC passed on both with the kit's extra rules (65.0
  and 63.1 minutes of the check), without density and with the macros as
  black boxes.
- k8: the CI entry (``.ci/run``) on a clean clone of ``c3dd735`` with an
  empty home folder, beside x4 and s19's last minutes: 15 of 15 steps in
  18.2 minutes of step time (``ci-bench`` 364 s and 370 s).

Each case is written by ``model/generate_cases.py`` for both depths.

=============================  ======================================================  =================
Case                           Release 3.2's RTL (u1)                                  Release 3.3's RTL
=============================  ======================================================  =================
``closing_hold_paused``        no beat, mark or AXI answer for 50,000 cycles, 4,102    pass
                               of 4,228 input beats taken, 5 closing messages never
                               arrive; the source withdrew its beat in 250 cycles
``decision_behind_closings``   W's block 0 leaves 17 edges after its last replica      pass, latency 9
                               sample (bound 14)
``closing_hold_line3``         not run                                                 pass
=============================  ======================================================  =================

The failures are the same at 16 blocks. ``closing_hold_paused`` passes on
release 3.2's RTL when its beat is never withdrawn (it is then
``closing_hold_waiting``). The wrapper's own checks were seen to fail: run
on ``closing_hold_waiting``, which has no ``pause.hex``, and on a scratch
copy of ``closing_hold_paused`` with a period of 100,000, which never
withdraws a beat, both runs end with an error after the bench's verdict.
Every earlier case passes on release 3.3's RTL in both configurations
(n7's bench, coverage and mutation checks, and the clock gate check over
every list).

The model's estimate of the port (``mark_port``) gives the case's worst
decision 17 edges in plain turns and 9 by rank; its unit tests give 19 and
9 for a line with three closings behind its compared window while three
other lines retire a window every cycle.

Results
-------

From the logs (n6's antenna check on the main configuration, then s19)::

    FAIL  antenna      0 of 1 items passed, 196 s
            fail nets: 1 nets break an antenna rule: net3662 on Metal4 at
            bank3.memory/A_BIST_ADDR[8] (ratio 201.07, at most 200.00)

    PASS  antenna      1 of 1 items passed, 159 s
    PASS  drc          3 of 3 items passed, 1249 s
    PASS  lvs          11 of 11 items passed, 1259 s
    SIGNOFF PASS impulse_detector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS impulse_detector_h16: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

From the flow's ECO stage of n7 (main configuration)::

    ECO: 57 memory input pins over 0.8 of their antenna limit
    ECO: 0 scene checks fail and 1 electrical limits are missed after the first round
    13_eco slack: func_slow         0.109      0.000      0.280      0.000
    13_eco slack: func_fast         4.149      0.000      0.075      0.000

Sign-off figures of n7, against release 3.2's n5.

======================================  ==============  ==============  ==============  ==============
Figure                                  main, 3.2       main, 3.3       derivative 3.2  derivative 3.3
======================================  ==============  ==============  ==============  ==============
synthesized cells                       56,620          56,430          57,949          57,592
registers                               9,902           9,902           10,802          10,802
cells at the start of placement         56.0%           55.9%           59.0%           58.9%
placed cells (check-floorplan)          59.5%           59.5%           62.7%           63.1%
setup at slow (ns)                      +0.549          +0.106          +0.743          +0.754
hold at fast (ns)                       +0.075          +0.069          +0.066          +0.060
workload power (mW)                     20.210          20.383          21.116          20.393
clock tree power (mW)                   2.877           2.968           3.450           2.788
one-line and idle ratios                35.7%, 10.1%    37.2%, 12.1%    37.8%, 12.2%    36.5%, 11.3%
the same with ignored inputs held       34.4%, 8.6%     36.0%, 10.6%    36.4%, 10.4%    35.3%, 9.6%
static IR drop                          0.066%          0.084%          0.075%          0.060%
coverage, lines and branches            98.7%, 97.8%    98.7%, 97.6%    98.7%, 97.9%    98.7%, 97.8%
mutants caught                          27 of 30,       27 of 30,       27 of 30,       27 of 30,
                                        20 of 20        20 of 20        20 of 20        20 of 20
global routing overflow (tracks)        4               1               9               21
largest spare distance (um)             182.8           183.7           186.2           186.1
memory-input diodes of the ECO          0               57              0               50
======================================  ==============  ==============  ==============  ==============

The main configuration's worst setup path is a memory read into its capture
register (``bank0.memory/A_DOUT[13]`` to ``bank0.capture[13]``), whose
capture wire a ``buf_2`` drives at 1.0 ns of slew; in the flow the ECO's
first round left it at +0.045 ns and the second round's timing repair at
+0.109 ns. The flow's ungated clock trunk takes 0.961 mW in the main
configuration against 0.715 mW in release 3.2 (and 0.849 mW in the
derivative), which is most of the rise of the main configuration's idle
ratio. Nothing in the tree settings changed between the releases.

What failed or was not checked
------------------------------

- n6's antenna failure, as above, mended in the ECO stage for n7.
- The rank order keeps every decision of every case within 14 edges, and
  the model's estimate keeps the worst cases tried within 13 (all four
  lines ending a compared window together with five retired windows each),
  but no proof covers every input.
- ``signoff run --release`` was not run, since the mutation bars there
  count the design's own bench alone (83.3% of the drawn mutants), without
  the extra lists that hold the cases of releases 3.1 to 3.3.
