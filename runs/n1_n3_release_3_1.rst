Release 3.1: runs g1, n1 to n3, s17 and k4
==========================================

Release 3.1 mends seven functional faults of release 3.0, all in input that
the interface specification allows, and puts the main configuration back on
the outline fixed at RTL freeze (3,448.32 x 1,538.46 um less the notch),
which the locked limits now hold from below as well. Both configurations are
laid out afresh from the same sources. Run n3 is ``make -j2 signoff
SIGNOFF_ARGS=--record`` at the build commit's sources, and s17 the same
without ``--record`` from a clean clone of the build commit.

Runs
----

- g1: release 3.0's RTL through the whole layout flow on the fixed outline,
  to judge the floorplan before the RTL changed: 54.2% of the free core at
  the start, setup +0.717 ns and hold +0.053 ns at the end of the flow (its
  own timer), and global routing 12 tracks over on 12 gcell edges.
- n1: ``make -j2 signoff SIGNOFF_ARGS=--record`` with every functional mend
  in. Three faults of the project, none of the design's function:

  - The design check allows twelve bench runs, and the ten new cases had
    taken the list to 22 (``bench/runs``). The new cases moved to an extra
    bench list in each sign-off configuration, which the coverage and
    mutation checks run, and to the clock gate check, which runs every case
    on the simulator and needs each run's ``BENCH PASS``.
  - The derivative failed the crossing check with 560 unlisted paths from
    ``rst_n``. Synthesis had built its core reset's scan bypass from and-or
    gates with the pin reconverging, where the main configuration got a
    mux cell, and the check no longer saw ``scan_mode`` block the pin. The
    three bypasses are now instantiated kit muxes that synthesis keeps.
  - The derivative's clock tree put six of the sample input's slot
    registers of line 3 on one leaf, which sign-off read at 164 ps at the
    typical corner after the ECO stage's buffer. Its leaves are bounded to
    150 um, as release 3.0's main configuration had.

  Sign-off's workload power read 20.238 and 20.693 mW.
- n2: the same after those fixes. DRC and LVS failed on both
  configurations with 1.2 million shapes of the database missing from the
  GDS: make had not rebuilt the GDS, abstract, netlist and SPEF views after
  the last stage rewrote the final DEF, since the final files' rule had no
  recipe and make did not look at their dates again. The rule got an empty
  recipe (seen to rebuild a dependent in a two-rule test). Workload power
  read 20.414 and 20.660 mW against the release's own goal of 20.4 mW, and
  both misses went into the pending list.
- n3: the same again, layout unchanged (same final DEF as n2), views
  rebuilt: ``SIGNOFF OPEN`` on both configurations, 28 checks passed and
  the goals check open on ``power_mw`` alone, record written.
- s17: ``make -j2 signoff`` from a clean clone of the build commit
  ``a03c42f``, in 59.9 minutes with k4 beside it for its first 20: the same
  verdict as n3 on both configurations (``SIGNOFF OPEN``, goals open on
  ``power_mw`` alone, record passed) and every own check passing on each.
  Synthesized netlists, final DEF and abstract LEF are byte-equal to n3's.
  Its mutation check left the strobe mutant of the replica input alive
  (below).
- k4: the CI entry on a clean clone of ``a03c42f`` with an empty home
  folder, beside s17: 15 of 15 steps, 19.5 minutes of step time.
- m2: ``signoff run --only mutants`` on each configuration after
  ``stall_offered`` moved to line 1: 28 of 30 drawn and 20 of 20 control
  mutants caught in each configuration, the survivors being ``four_valid`` never reset and a clock gate's inverted test enable, answered as in earlier releases.
- k5: the CI entry on a clean clone of ``2433c29``, which holds that case:
  15 of 15 steps in 17.3 minutes of step time, beside m2 for its first steps.

Functional repairs
------------------

Each new case is written by ``model/generate_cases.py`` for both depths and
was run on release 3.0's RTL (commit ``2be27dd``) and on release 3.1's.

=========================  ==================================================  ========================
Case                       Release 3.0's RTL                                    Release 3.1's RTL
=========================  ==================================================  ========================
``closing_storm``          ``LATE`` 0xCF for 0x18F on lines 2 and 3, 192       pass
                           closing messages a line never arrive
``closing_storm_one_line`` ``LATE`` 0xA47 for 0xBB7, 368 never arrive          pass
``closing_storm_waiting``  ``LATE`` 3 for 0xC7, 196 never arrive               pass
``replica_catch_up``       480 errors, messages 15 edges after their sample    pass
``replica_retire_beat``    two messages 16 edges after their sample            pass
``silent_line``            no beat, mark or AXI answer for 50,000 cycles       pass
``replica_first_same_edge`` window 1 dropped, ``WINDOWS`` 1 for 3              pass
``tones_off_severity``     stream with the old severity, 256 errors             pass
``misplaced_pair``         ``MISPLACED`` 0x64 for 0xC8, 0x8002 for 0xFFFF       pass
``floor_step``             2,296 errors, every block flagged from the step      pass
=========================  ==================================================  ========================

The failures are the same at 16 blocks. The review case ``storm`` (design
review R66) also passes now, and every earlier case passes on release 3.1's
RTL in both configurations (n3's bench, clock gate check and k4's review
cases). Each mend on its own was also compared run by run with release
3.0's RTL on the earlier cases of the main configuration: the same cycle
counts, apart from the severity mend, with which ``settings`` and
``axi_reset`` end 2 and 4 cycles later while the marker waits for a
stream's own severity.

Sign-off's mutation check in n3 caught 27 of 30 drawn and 19 of 20 control
mutants in each configuration. Two survivors sit in the new logic: the
replica input's ``fresh_ready`` inverted in the count of accepted samples
for the write stall time-out, and the floors' update term stuck so that
hangover blocks move the floors. The cases ``stall_offered`` and
``floor_hangover`` were added for them after n3, and each fails on a copy of
the RTL with its change at both depths (verification notes, Mutation
check). In s17 ``floor_hangover`` caught its mutant, while the strobe
mutant survived, since sign-off's draw puts it on line 1's lane 0 and the
case then ran on line 0. Moved to line 1, the case fails with sign-off's
own mutated bench of s17 at both depths, and m2 caught the mutant. The other two survivors, ``four_valid`` never reset and a clock
gate's inverted test enable, are the draw's forms of the two that earlier
releases answered.

Results
-------

Sign-off figures of n3, against release 3.0's s15 (main configuration on
release 3.0's narrower outline, derivative on the fixed one).

======================================  ==============  ==============  ==============  ==============
Figure                                  main, 3.0       main, 3.1       derivative 3.0  derivative 3.1
======================================  ==============  ==============  ==============  ==============
die (um2)                               5,029,644       5,305,102       5,305,102       5,305,102
synthesized cells                       54,322          56,000          55,040          57,342
registers                                               9,850                           10,750
setup at slow (ns)                      +1.310          +0.762          +0.761          +0.763
hold at fast (ns)                       +0.048          +0.053          +0.056          +0.050
workload power (mW)                     19.905          20.414          20.060          20.660
clock tree power (mW)                                   3.024                           3.134
static IR drop                          0.060%          0.048%          0.051%          0.071%
coverage, lines and branches                            98.7%, 97.7%                    98.7%, 97.8%
mutants caught                          28 of 30,       27 of 30,       28 of 30,       27 of 30,
                                        20 of 20        19 of 20        20 of 20        19 of 20
global routing overflow (tracks)        17              3               14              6
======================================  ==============  ==============  ==============  ==============

What failed or was not checked
------------------------------

- The goals check is open on both configurations: workload power 20.414
  and 20.660 mW against the release's own goal of 20.4 mW (the locked limit
  of 21.8 mW holds). No power cut was tried.
- ``signoff run --release`` and ``make drc-extra`` were not run on this
  release's layouts.
- s17 ran the earlier form of ``stall_offered``. The build commit's own
  sign-off therefore counts 27 of 30 drawn mutants; m2 counts 28 of 30 with
  the later form, whose layout and every other input are the same.
- The new cases run in sign-off's coverage and mutation checks and in the
  clock gate check, not in the bench check, which takes twelve runs.
