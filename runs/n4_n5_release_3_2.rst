Release 3.2: runs t1 to t3, n4, n5, s18, k6, k7 and x3
======================================================

Release 3.2 mends two hangs that release 3.1's RTL left in input the
interface specification allows: a replica ``first`` held by a line whose
input stops inside its window's first word, and the closing back-pressure
behind a window that waits for its replica or whose replica has stopped.
Both configurations are laid out afresh from the same sources on release
3.1's outline and pins. Run n5 is ``make -j2 signoff SIGNOFF_ARGS=--record``
at the build commit's sources, and s18 the same without ``--record`` from a
clean clone of the build commit.

Runs
----

- t1: both configurations through the layout flow with the two mends in.
  The main configuration's timing ECO buffered one clock leaf (three slot
  registers of line 0's sample input at 204 ps of slew) and ended with hold
  at -0.010 ns at the fast corner on a scan data pin, since the stage
  repaired timing only when it failed before the ECO. Setup fell from
  +0.842 to +0.499 ns with the leaf buffer (the flow's own timer).
- t2: the ECO stage checks timing again on a new extraction after its
  first round and repairs in a second round. At the stages' hold margin of
  0.1 ns that round inserted 2,677 hold buffers, for every endpoint under
  0.1 ns.
- t3: the second round at a hold margin of 0.03 ns: 117 buffers, hold
  +0.081 ns at fast in the flow.
- n4: ``make -j2 signoff SIGNOFF_ARGS=--record`` on t3's flow. Every check
  passed on both configurations but two:

  - The mutation check caught 25 of 30 drawn mutants (85 needed) in each
    configuration. Three survivors sat in the new logic: the hold counted
    from four open windows, the oldest stored window chosen past an older
    entry of the line that had closed, and the retirement of a waiting
    ``first``'s window without its test that the window has not started.
    A control mutant also survived, the window of a waiting ``first``
    looked up wrongly on line 3. The cases ``closing_hold_short``,
    ``closing_hold_order`` and ``replica_first_silent_last`` answer the
    first two and the control mutant. Each fails on sign-off's own mutated
    bench of n4 in both configurations, found by running that bench with
    the mutant's number. The third cannot be aimed at (below).
  - The main configuration's workload power was 20.210 mW, so its pending
    row for the 20.4 mW goal had to go. The derivative's read 21.116 mW.
- n5: the same with the three cases in and the pending list updated, the
  layout unchanged: ``SIGNOFF PASS`` for the main configuration (29
  checks) and ``SIGNOFF OPEN`` for the derivative (28 checks passed, the
  goals check open on ``power_mw``), every own check passing on each,
  record written.
- s18: ``make -j2 signoff`` from a clean clone of the build commit
  ``6377882``, with k6 and x3 beside it. The main configuration gave
  ``SIGNOFF PASS`` with every own check passing, in 66.9 minutes. The
  derivative's sign-off process was killed by the kernel for lack of memory
  (8.7 GB resident, with both x3 runs beside it), so ``make
  signoff-impulse_detector_h16`` ran again in the same clone: ``SIGNOFF
  OPEN``, open on ``power_mw`` alone as in n5, every own check passing, in
  31.6 minutes. Synthesized netlists, final DEF, final netlist and abstract
  LEF are byte-equal to n5's in both configurations. The final GDS files
  have the same length and differ in 1,674 bytes, the first of them in the
  library's date fields. Outside the project folder sign-off's lock check
  has nothing to compare (N/A); ``signoff lock`` in the project folder
  passed.
- k6: the CI entry on a clean clone of the build commit with an empty home
  folder, beside s18 and x3: 15 of 15 steps, 24.9 minutes of step time.
- k7: the same on a clean clone of ``9f9ee05`` (documents only after the
  build commit) with nothing else running: 15 of 15 steps in 19.9 minutes
  of step time, the two bench, coverage and mutation steps taking 6.1 and
  7.0 minutes.
- x3: ``make drc-extra`` on n5's layouts, both configurations side by
  side: the DRC check passed on each with the kit's 862 rules and no
  marker (85.7 and 84.4 minutes), without density and with the macros as
  black boxes.

New cases
---------

Each case is written by ``model/generate_cases.py`` for both depths and was
run on release 3.1's RTL (``b73bdf7``) and on release 3.2's.

=============================  ======================================================  =================
Case                           Release 3.1's RTL                                       Release 3.2's RTL
=============================  ======================================================  =================
``replica_first_silent``       no beat, mark or AXI answer for 50,000 cycles, 2 of     pass
                               12,388 replica beats taken
``closing_hold_waiting``       no beat for 50,000 cycles, 4,102 of 4,228 input         pass
                               beats taken, 5 closing messages never arrive
``closing_hold_stalled``       as ``closing_hold_waiting``, 50 replica beats taken     pass
``replica_first_silent_last``  no beat for 50,000 cycles                               pass
``closing_hold_order``         no beat for 50,000 cycles, 5 closing messages never     pass
                               arrive
``closing_hold_short``         pass                                                    pass
=============================  ======================================================  =================

The failures are the same at 16 blocks. The first three are the cases of
the two hangs, and the first also fails on release 3.1 with the line
stopping after one or three samples (scratch cases, not kept). The last
three were written for the mutants of n4. Every earlier case passes on
release 3.2's RTL in both configurations (n5's bench, coverage and clock
gate check, and the review cases).

The surviving mutant removes ``!started_copy[entry]`` from the retirement
of a waiting ``first``'s window. A ``first`` that waits is never of a
started window, so the test matters only when the window's first word
arrives at the very edge at which the time-out fires, and the first then
starts the window while the retirement is decided. The model refuses a
case with input that near a time-out (``AmbiguousCase``), so no generated
case can aim at that edge.

Results
-------

Sign-off figures of n5, against release 3.1's n3.

======================================  ==============  ==============  ==============  ==============
Figure                                  main, 3.1       main, 3.2       derivative 3.1  derivative 3.2
======================================  ==============  ==============  ==============  ==============
synthesized cells                       56,000          56,620          57,342          57,949
registers                               9,850           9,902           10,750          10,802
cells at the start of placement         55.5%           56.0%           58.7%           59.0%
placed cells (check-floorplan)          59.0%           59.5%           62.2%           62.7%
setup at slow (ns)                      +0.762          +0.549          +0.763          +0.743
hold at fast (ns)                       +0.053          +0.075          +0.050          +0.066
workload power (mW)                     20.414          20.210          20.660          21.116
clock tree power (mW)                   3.024           2.877           3.134           3.450
one-line and idle ratios                36.4%, 11.3%    35.7%, 10.1%    36.0%, 11.5%    37.8%, 12.2%
static IR drop                          0.048%          0.066%          0.071%          0.075%
coverage, lines and branches            98.7%, 97.7%    98.7%, 97.8%    98.7%, 97.8%    98.7%, 97.9%
mutants caught                          27 of 30,       27 of 30,       27 of 30,       27 of 30,
                                        19 of 20        20 of 20        19 of 20        20 of 20
global routing overflow (tracks)        3               4               6               9
largest spare distance (um)             186.1           182.8           189.0           186.2
======================================  ==============  ==============  ==============  ==============

The main configuration's setup slack is smaller because the ECO's leaf
buffer delays the clock of three slot registers (t1). The derivative's
clock tree came out with more of the largest buffers (66 ``buf_16`` and 659
``buf_8`` against 52 and 466 in release 3.1), which is most of its rise in
power. The main configuration's fell the other way. Nothing in the flow's
tree settings changed between the releases.

What failed or was not checked
------------------------------

- The derivative's goals check is open: workload power 21.116 mW against
  the release's own goal of 20.4 mW (the locked limit of 21.8 mW holds). No
  power cut was tried.
- One drawn mutant survives in each configuration in the new logic, as
  above.
- ``signoff run --release`` was not run, since the mutation bars there
  count the design's own bench alone, without the extra lists that hold
  the cases of releases 3.1 and 3.2.
