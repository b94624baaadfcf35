Verification of the impulse detector
====================================

Every mark of the design is checked against a bit-exact reference model. The
model, ``model/impulse_model.py``, is written from the interface specification
alone and works at the level of transactions: it takes the beats accepted on
the two streams and the register writes in order, and produces each line's
erasure messages, tone messages and counters. The testbench drives the design
from case files that ``model/generate_cases.py`` writes together with the
model's expectations, and compares what comes out of the ``mark_*`` ports and
the counters with them.

Reference model
---------------

The model keeps, for each line, the ring of 2,560 words with the positions at
which windows start, the four start-table entries indexed by window number, the
running replica and its read position, and the detector state (block history,
floors, warm-up count, hangover counter and the settings copied at the
replica's ``first``). It follows the specification's rules one by one, so the
code can be read next to it. Sums, floors and thresholds are Python integers,
and the arithmetic of the specification (clamp, ``(e * e) >> 7``, the
``(F * factor) >> 4`` threshold, the arithmetic shift of the floor update) is
written out exactly.

Closing messages are queued per line in window order, so a late window that is
retired while the previous window's replica still runs closes behind that
window's ``last`` message. A replica that starts a window retires the older
windows of its line that still wait for their replica before its first
sample is compared, so their closing messages come first. Tone streams are
produced when a window closes with ``checked`` high and at least one flagged
block, unless the line's ``tones_off`` (``ENABLE`` bit 1) is set as the closing
message leaves. The bit changes nothing else: intervals, closing message,
severity and counters are those of a clear bit. Only bit 0 rising clears the
floors and starts the warm-up, and ``ENABLE`` reads back bits 1:0. Only the
order of tone streams within a line is modelled.

Cycles matter to the model in six places. A stored window turns late when the
input accepts the sample that opens its first word again, and a replica
``first`` accepted in the same cycle is in time. A write into a word of the
running replica that is not yet in its prefetch buffer waits, so the input is
held. The model takes the buffer as full (the word of the next replica sample
and the three after it) and compares against its own copy of those words.
After 256 cycles of waiting with no replica sample of that line, dropped ones
included, the running replica is retired. A replica beat waits while one of
its samples has no stored sample yet, and once the stream has waited 256
cycles on one line, that line's running replica is retired and the beat is
taken, its sample dropped. The model starts a replica at its ``first``, so a
``first`` that the design holds until its window's first word is complete
shows in the model as a replica waiting for sample 1, 2 or 3, and the same
timeout retires its window when the line's input stops inside that word. A
replica ``first`` whose window is not stored yet waits for the input beat of
the same cycle when that beat opens a ring word of its line or carries
``first``, so a window started by that beat is started by the ``first`` too.
Once the closing limit (see below) has held the input for 256 cycles in
which a beat is offered, in a row or not, while a line has six open windows,
with no replica sample of that line, dropped ones included, the line's
oldest open window that is not yet retired is retired. A cycle in which no
beat is offered keeps the count as it is. It closes as late if it still waits for its replica and as stalled
if its replica runs, and the closing messages behind it then leave. The
design's write buffers and prefetch shift these points by a few cycles that
the model does not see, so the model refuses a case (``AmbiguousCase``) where
the outcome could depend on them:

- a replica sample of a stalled line arrives between 156 and 256 cycles into
  the stall, or within 100 cycles after the timeout,
- a replica beat that waits for a sample is taken 156 cycles or more into
  its wait, the input writes a word 156 cycles or more after the previous one
  while the line's replica is within 64 samples of it, or the supply timeout
  retires a replica while the end of a block lies within the last 8 samples
  before the last whole word that the input has sent (the design's ready
  falls a few samples ahead),
- a register write that changes ``ENABLE`` or ``DETECT`` lies within 32 cycles
  of a switch point of its line (window start or replica ``first``, and for a
  write that changes ``tones_off`` the closing message of a window with
  ``checked`` high and a flagged block), where a
  write is taken to last 64 cycles, or the outcome changes when every write
  issued during traffic is moved 32 cycles earlier or 96 cycles later (this
  covers the floors cleared by setting ``ENABLE``),
- a replica sample of a line that holds the input by its open windows
  arrives between 156 and 256 cycles into the hold or within 100 cycles after
  the hold timeout, or the line falls below six open windows between 156 and
  256 cycles into the hold,
- two tone requests of one line come within 1,088 cycles of each other, or a
  class-table write comes near a tone stream,
- a window number is reused while its window still waits for its replica or
  is being compared.

The model also holds the input while a line has six open windows (interface
specification, Closing back-pressure). It takes every mark message to leave
nine cycles after its block or retirement, one a cycle, which is close to the
design's timing but not exact. A case that reaches the limit therefore keeps
every outcome independent of when the input is held: the storming lines get
no replica, and the other lines' windows are stored in full before the storm.
In ``closing_hold_waiting`` and ``closing_hold_stalled`` only the hold timeout
ends the hold, and the line gets nothing else while it runs, so its exact
length changes no message either.

The model's outcome does not depend on the order in which the port takes the
lines' messages, only on each line's own order. The order itself (interface
specification, Port order) is in the model as ``mark_port``: it takes each
message as joining its line's queue nine edges after its block or
retirement, sends one a cycle by rank and in turn within a rank, and gives
the edge at which each leaves. ``decision_latencies`` turns that into an
estimate of each decision's latency, which the generator of
``decision_behind_closings`` holds to at most 14 edges by rank and over 14
in plain turns (9 and 17 in that case). The estimate is not cycle-exact; the
bench measures the design's latency in every case.

``HISTORY_DEPTH`` and the identifier in ``ID[31:8]`` are constructor
arguments. They default to the main configuration's 8 blocks and
``0x494D44``, so the longest sum is ``E8``. The derivative
``impulse_detector_h16`` is modelled with 16 blocks and ``0x494D48``, which
gives ``E16`` and ``F16`` in place of ``E8`` and ``F8`` and an ``ID`` of
``0x494D4832``. The model's own tests are run with::

    python3 -m unittest discover -s model

Every test in which the depth matters runs at both depths: the sums and the
block at which the longest floor is seeded, the warm-up of 32 blocks, an
impulse that ``FLAGGED`` counts once for each block of the longest sum, the
hangover and guard at a window boundary, sums and floors at full scale,
``ID``, and a warm-up that ends before the longest sum first exists. Three
tests cover the burst that only ``E16`` flags (see Cases below): it is
flagged at 16 blocks, not at 8, and in mid-window at neither.

Warm-up counts compared blocks across windows, so windows whose replicas are
cut short can end it before the longest floor is seeded. In the test, each
cut window gives one block fewer than the longest sum needs (7 blocks in
each of four windows at 8 blocks, 15 in each of two at 16), and the warm-up
ends at block 3 or block 1 of the next window. The floor is still zero
there, so the first longest sum hits against a threshold of 0 at severity
15, and it sets the floor although its block is flagged. The next block
then sees a normal threshold. A copy of the model that seeded a floor only
on a block that is neither flagged nor a hangover block failed this test at
both depths, with every later block of the window flagged.

At full scale a block holds ``2**27``, so ``E16`` reaches ``2**31`` and still
fits its 32 bits. A seeded ``F16`` of ``2**31`` times the largest factor
(15.9375) is a 39-bit product, and the threshold ``(F16 * factor) >> 4``
has 35 bits. The model keeps every value whole, and its test saturates a
block after the warm-up whose thresholds need more than 32 bits. A model
that cut either the product or the threshold to 32 bits failed that test.

The floor update needs a 33-bit signed difference at 16 blocks. With
``F16`` at 0 and ``E16`` at ``2**31``, ``E16 - F16`` is ``+2**31``, one more
than a 32-bit signed value holds. A test at 16 blocks builds that state from
a window without error, cut after block 15, and 16 full-scale blocks at the
end of the warm-up. ``F16`` must become ``2**27``, ``T16`` is then
``2**29``, and blocks 16 to 26 are flagged, the window at severity 1.
Copies of the model that took the difference in 32 signed bits, or took bit
31 of ``E16`` as a sign, left ``F16`` at 4,160,749,568 (``0xF8000000``) and
failed the test. A copy that sign-extended both ``E16`` and ``F16`` failed
it too, and also failed the full-scale test, whose floor is seeded at
``2**31``.

Case files
----------

Each case is a folder under ``tests/cases``, and the derivative's cases are
folders of the same names under ``tests/cases/h16``. Every file is
``$readmemh`` text with one hexadecimal word a line.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - file
     - bits
     - contents
   * - ``input.hex``
     - 96
     - sample stream, one beat a line
   * - ``replica.hex``
     - 96
     - replica stream, one beat a line
   * - ``regs.hex``
     - 72
     - register writes in issue order
   * - ``expect_erase.hex``
     - 32
     - erasure messages, each line's in order
   * - ``expect_tone.hex``
     - 32
     - number of tone messages, then the messages, each line's in order
   * - ``expect_count.hex``
     - 16
     - ``WINDOWS``, ``BURSTS``, ``FLAGGED``, ``LATE``, ``MISPLACED`` of line 0,
       then lines 1 to 3
   * - ``info.hex``
     - 32
     - number of erasure messages in bits 15:0
   * - ``phases.hex``
     - 32
     - beats that mark phases of the run (below)

A stream beat holds one cycle's offer:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 95:72
     - ``after``: the beat waits for the other stream's beat ``after - 1`` to be
       accepted (0 for none); acceptance in the same cycle is enough
   * - 71:56
     - ``gap``: idle cycles before the beat, counted once both the previous
       beat and ``after`` allow it
   * - 55:54
     - ``valid``
   * - 53:52
     - ``first``
   * - 51:48
     - ``line``, lane 1 in bits 51:50
   * - 47:44
     - ``window``, lane 1 in bits 47:46
   * - 31:0
     - ``data``, lane 1 in bits 31:16

A beat is therefore first offered in cycle ``max(A + 1, C) + gap``, where ``A``
is the cycle in which the previous beat of its stream was accepted and ``C`` the
cycle in which the other stream accepted beat ``after - 1``. It is held until
ready is high. Both streams start in the same cycle, once every write with
``after`` 0 has been answered, and the first beat of each stream has ``A + 1``
equal to that cycle. A beat with ``valid`` 00 drives nothing and counts as
accepted in the cycle in which it is offered, which lets a case end with a
stretch of idle cycles.

A register write is 72 bits: ``after`` in bits 71:48, the byte address in
47:32 and the data in 31:0. A write with ``after`` 0 is issued before any
traffic, and any other write once the input stream has accepted ``after``
beats. The class table is loaded this way for every case that flags a burst.

An erasure message is ``line`` in bits 31:30, ``start`` in 29:17, ``length``
in 16:8, ``last`` in bit 7 and ``checked`` in bit 6. A tone message is ``line``
in bits 31:30, ``group`` in 29:22 and ``flags`` in 15:0. The bench compares
each line's messages in order and lets lines interleave. The number of erasure
messages is in ``info.hex``, and the number of tone messages is the first word
of ``expect_tone.hex``. An empty erasure list is a file with the single word 0.

``phases.hex`` holds four input beat numbers ``S``, ``E``, ``P`` and ``Q``. The
power window runs from the acceptance of beat ``S`` to the acceptance of beat
``E``. Beats ``P`` to ``Q - 1`` form the phase in which the source offers two
samples every cycle, over which the accepted rate is measured. Every case has
the file, and where a case has no such phase, ``P`` equals ``Q``.

Up to eight pairs of replica beat numbers ``R`` and ``U`` may follow. Each of
the replica beats ``R`` to ``U - 1`` must be taken in the cycle in which it is
first offered, and the bench fails the run at the first one that waits for
``replica_ready``. A case marks such a span only where the specification
gives the ready no reason to fall: the replica of one line runs alone, on a
window stored in full well before its ``first``, so the window's first words
are already in the prefetch buffer and its refills come first on every bank.
The design also holds a replica ``first`` for one cycle when its line's input
opens a ring word in that cycle, and ``replica_ready`` then falls. The
specification does not list this as a reason, so a case lets its input pause
for a few cycles around the ``first`` of every span.

The bench holds a waiting beat's ``sample_valid`` high until it is taken. A
case with a ``pause.hex`` (``closing_hold_paused``) runs instead on
``tb/sample_pause_tb.sv``, which wraps the same bench in a sample source
that withdraws its beat: the file holds a period ``N``, and while a sample
beat waits with ``sample_ready`` low, the wrapper lowers ``sample_valid``
just after the bench drives it in every ``N``-th cycle of the wait. The
bench drives the beat again at the next falling edge, and since nothing is
transferred in a cycle with the ready low, its own account of the streams
stays right. The wrapper fails a run without the file, and one in which it
never withdrew a beat. Sign-off runs it as a third extra bench list. The
clock gate check runs every case on its own bench, which has no such
source, so there ``closing_hold_paused`` runs without withdrawals.

The bench drives random bits into every field that the design must ignore:
the fields of a lane whose valid is low, the window number of a lane without
``first``, the payload of an AXI channel whose valid is low, the BIST inputs
outside a request and ``scan_in``. With ``+hold_idle_payloads`` these fields
keep their values instead, which gives the power runs' second figure. A run
fails when no beat is accepted and no mark, AXI answer or BIST request is seen
for 50,000 cycles, and when it outlasts its overall watchdog.

Each memory wrapper asserts the datasheet's BIST rule, which allows no access
in the cycle before and the cycle after ``A_BIST_EN`` changes. The BIST
registers may power up in any state and must put the macros in functional
mode within eight edges of ``clk``, so the assertions hold from the eighth
edge on. Before that bound was added, a bench built with random initial
values (``+verilator+rand+reset+2``) stopped on ``bist_entry_after`` at 6 ns
in every run tried, a power-up change that the specification allows. The
assertions sit outside synthesis (``ifndef SYNTHESIS``).

The bench itself looks only at the ports. Sign-off's design check fails a
bench that binds anything into the design (``bench/inside``), so the check of
the clock gates (section Clock gates below) is added to the bench only by our
own runs.

The model accepts every beat in the first cycle allowed, except where it holds
the input for a protected word or holds a replica beat for a sample that has
not arrived. Where the design's ready falls elsewhere, the ``after`` fields keep
the order of the two streams that the expectations depend on. Every replica
sample waits for its window's lag on the input, and the input waits, 64 samples
before a window could turn late, until that window's replica has started. A case
at an exact limit pins both sides to the same beat. The generator refuses a
pair of ``after`` fields that could hold both streams at once.

The expected files can be recomputed from the stream and register files alone::

    python3 model/impulse_model.py tests/cases/workload
    python3 model/impulse_model.py --history-depth 16 tests/cases/h16/workload

``python3 model/generate_cases.py`` writes both trees, or one with
``--history-depth 8`` or ``16``, building the cases in parallel. With
``--check`` it regenerates both trees in a scratch folder and fails if a
committed file differs, is missing or is not generated. A one-byte change of
``tests/cases/h16/settings/info.hex``, a removed ``phases.hex`` and an added
file were each reported.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - case
     - what it covers
   * - ``workload``
     - All four lines enabled, three windows each, replica lags of 940 to 1,060
       samples. The first window trains the lines (warm-up and floors). The
       input offers 1.6 samples a cycle in bursts of two up to the third
       windows, then two samples every cycle. Strong and near-threshold
       impulses, a few saturated samples, random class table, tone streams on
       every line.
   * - ``one_line``
     - Line 0 alone at its own rate of 0.4 samples a cycle on both streams (two
       samples a beat, then four idle cycles), lines 1 to 3 enabled with no
       samples. Two windows, the first of them training.
   * - ``idle``
     - One quiet window a line trains all four lines, then a beat with
       ``valid`` 00 waits for the replica's end and adds 20,000 idle cycles.
       No burst, so no class table.
   * - ``settings``
     - Lag 1,024 on lines 0 and 1, with a constant error so that every quiet
       block holds 32. Line 0 is disabled inside window 1 (still compared, its
       ``last`` kept) and enabled again inside window 2 (not stored, its
       replica dropped, floors cleared while window 1's replica runs). The
       write that enables it again also sets ``tones_off``, so window 1,
       which has bursts and closes inside window 3, sends no tone stream; a
       write of bit 1 alone clears it inside window 3, whose stream is sent.
       Line 1 gets factor 2.0 inside window 0. Window 0 keeps factor 4.0 for
       its blocks 500 and 505 at 96, and block 0 of window 1 at 96 is flagged
       only with the new factor.
   * - ``lag_limit``
     - Line 0 on both lanes at two a cycle. Window 0's replica ``first`` is
       offered with the beat that reopens the window's first word and the
       replica comes in bursts of 32 samples with 48 idle cycles, so the input
       waits on it. Window 1's replica starts one beat after its limit and is
       late, closing behind window 0's ``last``. Window 2 follows at a lag of
       500. Then line 2 runs one sample behind on both lanes, so that lane 1
       opens each of its words. Its window 2 gets no replica and turns late at
       sample 2,048 of window 3, which is still open when the case ends. No
       later replica ``first`` or reuse of the number is there to retire
       window 2 in its place.
   * - ``prefetch``
     - Line 0's replica takes both lanes for a whole window while line 1's
       window ends and becomes due, with the input at two a cycle (line 0 on
       lane 0, line 1 on lane 1). Line 1's replica follows at a lag of about
       1,490. Then lines 2 and 3 run in turn, each alone on both lanes of
       both streams, with five windows at a lag of 200. Every replica but the
       last stops four samples short and is cut by the next window's
       ``first``, when the buffer holds the cut window's last word and the
       next window's first words. Four cuts in a row leave that last word in
       each of the four buffer slots. Line 2 starts with window 1 and line 3
       with window 3, and window 0 follows the third cut on both. The
       replicas of lines 0 and 1 and the first replica of lines 2 and 3 are
       spans that must never wait for ``replica_ready``.
   * - ``misplaced``
     - Line 0's window 1 is cut by a misplaced ``first`` at sample 1,001 while
       window 0's replica is due at a lag of 2,000. Window 1 is retired at
       once but closes only after window 0's ``last``. A short replica of
       window 1 is dropped, and windows 2 and 3 keep their numbers and pairing
       (a constant error shows any misplaced word). Then all four lines run
       together at 1.6 samples a cycle. Each line skips a window: the replica
       of the next one, with an even number, starts once 1,500 of its samples
       are in, while the skipped window is the one prefetched. Four groups
       follow, each a full window and a window cut after 400 samples, whose
       retirement must wait behind the full window's replica at a lag of 600.
       The numbers pair off within two halves of the four numbers, split
       differently on each line, and every line has the cut window 3 behind
       window 1. The last group has two cut windows, so two retirements land
       while a block of the full window is open. Where a window follows a
       full one with the next number, it starts without ``first``.
   * - ``classtable``
     - All four lines in step at two samples a cycle on both streams, so they
       close blocks together. Window 1 of every line has bursts in blocks 0,
       100 and 300 to 302 with a guard of 4, at four strengths, so the tone
       streams of the four lines differ. Windows 2 to 5 start without
       ``first`` (numbers 2, 3, 0 and 1) and have their strongest block at
       block 0 and a weaker one at block 200, so the window severity must
       include block 0. Over the four lines they reach every severity from 0
       to 15. Line 3 has a floor of 512 and a factor of 1.9375, and its block
       of severity 14 has ``E1`` just above ``2**24`` against a threshold of
       992, where a leading-one estimate is one too high. The class table
       holds a pattern with classes 0 to 15 on every line.
   * - ``stall_order``
     - All four lines at 1.6 samples a cycle. Line 0's replica of window 0 stops
       at sample 3,000 and the input runs into its unread words until the
       replica times out. Line 1's window 0 replica starts at its limit and
       window 1 gets none, so window 1 turns late as window 0 ends and closes
       behind it. Line 2 gets a replica ``first`` for window number 3, which
       was never stored, between two replicas. Its window 1 gets no replica
       either, but window 2's replica starts once 1,500 samples of its window
       are in, so window 1 is skipped and closes before any message of
       window 2. Line 3 repeats line 0's stall 4,000 samples later, and its
       window 2 is still open when the case ends.
   * - ``replica_catch_up``
     - All four lines at two samples a cycle, one window each, every block
       after the warm-up flagged (``DETECT`` ``0x00004``) and ``tones_off``
       set, so every block's message is timed. Line 0's replica starts after
       its window's first word and offers each sample as soon as the input has
       accepted the word that holds it. Lines 1 to 3 follow at lags of 0, 500
       and 1,000 samples. A design that accepts a replica sample before its
       word can be read sends line 0's messages late.
   * - ``replica_retire_beat``
     - Line 1's replica runs with every block flagged while line 0's replica
       ``first`` has to wait. At block 40 the ``first`` of window 1 shares the
       beat that completes the block, skipping window 0. At block 59 the
       ``first`` of window 2 comes a beat before the completing sample and
       cuts window 1's replica, whose words fill the buffer. Line 1's
       messages must keep the latency bound while line 0 waits.
   * - ``silent_line``
     - Line 0 stops after sample 999 of its window, and its replica, 100
       samples behind, offers sample 1,000 ahead of the replicas of lines 1
       to 3. The replica waits until the 256-cycle supply timeout retires
       line 0's window (``LATE`` 1, 30 blocks flagged before), and the other
       lines' windows are then compared in full.
   * - ``replica_first_silent``
     - Lines 1 to 3 each store window 1 with every block after the warm-up
       flagged. Line 0 then sends samples 0 and 1 of its window 1 in one beat
       and stops, so the window's word 0 is never complete. Line 0's replica
       ``first`` is accepted 6 cycles later, and samples 1 to 99 follow one a
       beat, ahead of the replicas of lines 1 to 3 at two samples a beat. The
       ``first`` waits for word 0, and the wait counts towards the 256-cycle
       supply timeout, which retires line 0's window (``LATE`` 1). The other
       lines' windows are then compared in full. Release 3.1's RTL takes 2
       of the 12,388 replica beats and its ``replica_ready`` then stays low.
   * - ``replica_first_silent_last``
     - As ``replica_first_silent`` with line 3 silent in window 0 and lines
       0 to 2 stored, so that the supply timeout of a waiting ``first`` is
       also seen on the last line and an even window number.
       A line 0 that stops after one or three samples fails there too.
   * - ``stall_offered``
     - Line 1 alone, two windows with every block after the warm-up flagged.
       Window 0's replica starts 1,900 samples after its window, and from
       sample 400 on it sends 32 samples one a beat, each 120 idle cycles
       after the one before. The input runs into the replica's unread words
       and waits about 480 cycles for each word, but every accepted replica
       sample starts the 256-cycle write stall count again, so both windows
       are compared in full. A design that counts only beats offered while
       ``replica_ready`` is low retires window 0 during the wait.
   * - ``replica_first_same_edge``
     - Line 0 alone on both lanes, three windows with every block after the
       warm-up flagged. The replica ``first`` of window 1 is accepted at the
       edge that accepts window 1's sample 0, which carries ``first``, and that
       of window 2 with window 2's sample 0, which follows sample 8,191
       without it. Each replica runs 100 cycles behind its input, and all
       three windows are compared in full.
   * - ``tones_off_severity``
     - Line 0 alone on both lanes of both streams with factor 4.0, shift 4,
       no hangover or guard, and a constant error of 300, so that a quiet
       block holds 11,248. Window 1 closes with ``tones_off`` set, and its
       block 100, saturated, is flagged at severity 11. The input of window 2
       waits for window 1's replica to end, and ``tones_off`` is cleared 200
       beats later. Block 100 of window 2, at an error of 700, is flagged at
       severity 0, and its stream must flag only the tones of class 0.
   * - ``misplaced_pair``
     - Lines 1 and 2, not enabled, get beats whose two lanes both carry a
       ``first`` of the line, so each beat brings two misplaced flags. Line 1
       has 100 such beats and ends at 200. Line 2 has 32,769, which take
       ``MISPLACED`` to ``0xFFFE`` and then past it, and a last beat of one,
       and must read ``0xFFFF``. Line 0 is enabled and gets such a pair in
       four of its windows, each retiring the window that it cuts and the
       one-sample window started on lane 0. Line 3 gets a ``first`` on lane 1
       beside a sample of line 0 in two beats, and only the second is
       misplaced.
   * - ``closing_storm``
     - Lines 2 and 3 on one lane each, 400 beats back to back, every sample
       with ``first``. Each one-sample window is retired by the next, two
       closing messages a beat, and 399 close on each line with ``LATE`` and
       ``MISPLACED`` at 399.
   * - ``closing_storm_one_line``
     - Lines 0 to 2 each store a window and are compared two samples a beat in
       turn, with a factor of 0, so every block after the warm-up sends an
       interval, and tone streams off. From block 50 of the replicas line 3
       alone takes the input with 3,000 one-sample windows, so its 2,999
       closing messages and the other lines' intervals together need more
       than one message a cycle.
   * - ``closing_storm_waiting``
     - Line 0 stores a full window and then takes the input with 200
       one-sample windows numbered 1, 2 and 3 in turn. The full window's
       replica starts after the fifth of them, so their retirements wait
       behind it while window number 1 is used again, and every later one
       closes after the full window's ``last`` message.
   * - ``closing_hold_waiting``
     - Line 0 stores a whole window W (number 0), two samples a beat, that
       gets no replica. Four one-sample windows numbered 1, 2, 3 and 1
       follow, each retired by the next ``first``, and the ``first`` of
       window X (number 2) retires the last of them. Line 0 then has six
       open windows and the input is held behind W. After 256 cycles the
       hold timeout retires W as late, the five closing messages leave in
       order and the 256 samples of X are taken. X stops well before the
       sample that opens W's first word again, so W cannot turn late
       instead. Release 3.1's RTL takes 4,102 of the 4,228 input beats and
       then holds the input for good.
   * - ``closing_hold_stalled``
     - As ``closing_hold_waiting``, but W's replica starts after the window
       and stops for good after 100 samples, and the one-sample windows wait
       for its last beat. The hold timeout retires W as a stalled window.
       Release 3.1's RTL holds the input after the same 4,102 beats.
   * - ``closing_hold_order``
     - Line 0 stores window V (number 0), which is compared in full, and
       then W (number 3), which gets no replica. Once V has closed, four
       one-sample windows numbered 1, 2, 1 and 2 and 256 samples of X
       (number 1) follow, and the input is held behind W. The hold timeout
       must retire W, the oldest window still stored, although V's entry
       is older.
   * - ``closing_hold_short``
     - Line 1 stores W (number 0), then three one-sample windows numbered
       1, 2 and 3 and 1,600 samples of X (number 1). Five open windows do not
       hold the input, so nothing times out, and W's replica, which starts
       after 600 beats of X, is compared in full.
   * - ``closing_hold_paused``
     - The input of ``closing_hold_waiting``, run on the bench with a
       sample source that withdraws its waiting beat (``pause.hex`` holds
       200): while the input is held, ``sample_valid`` is low in every
       200th cycle of the wait. The hold timeout must still retire W as
       late, and the five closing messages and X follow as in
       ``closing_hold_waiting``.
   * - ``closing_hold_line3``
     - ``closing_hold_waiting`` on line 3, so that the hold timeout of a
       line other than line 0 must run by its own count and clock enable.
   * - ``decision_behind_closings``
     - All four lines enabled. Line 0, with ``DETECT`` ``0x00004`` (factor 0,
       so every block after the warm-up sends its own interval) and tone
       streams off, stores window P (number 0), three one-sample windows
       numbered 1, 2 and 3 and window W (number 1), whose ``first`` retires
       the third. P's replica starts once 1,000 samples of W are in. When 24
       of its beats are left, lines 1 to 3 take 300 input beats of
       one-sample windows on both lanes (lane 0 of beat ``i`` on line
       ``1 + i mod 3``, lane 1 on ``1 + (i + 1) mod 3``), whose closing
       messages keep the port busy, and W's replica follows P's at once.
       P's last interval and the three closings must leave ahead of W's
       block 0, and that decision within 14 edges.
   * - ``floor_hangover``
     - Line 0 alone on both lanes of both streams with hangover 15
       (``DETECT`` ``0x1F404``), ``tones_off`` set and a constant error of
       100, so that a quiet block holds 1,248 and the floors are trained to
       it before block 64. Block 64 holds 124,798 and is flagged for as long
       as the longest sum holds it. Every later block up to the probe holds
       4,677, below all three thresholds, so the 15 blocks after the flagged
       ones are hangover blocks and leave the floors alone. The probe, block
       87 at 8 blocks and 95 at 16, holds 8,191 against a ``T1`` of 4,992 and
       is flagged. Floors updated on the hangover blocks would give a ``T1``
       of 13,480 there, and ``T4`` and the longest threshold would also stay
       above their sums, so the probe would pass unflagged. The generator
       reads the floors at block 64 from the model, replays the hangover
       blocks, and stops if the probe is flagged with both floors or with
       neither.

The cycle counts of the model's schedule, without the register writes before
traffic, are below. The bench adds the class-table load (512 writes a line).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - case
     - cycles
     - erase
     - tone
     - size
   * - ``workload``
     - 76,238
     - 511
     - 3,072
     - 2.5 MB
   * - ``one_line``
     - 63,940
     - 70
     - 512
     - 0.4 MB
   * - ``idle``
     - 52,766
     - 4
     - 0
     - 0.8 MB
   * - ``settings``
     - 44,027
     - 39
     - 512
     - 1.5 MB
   * - ``lag_limit``
     - 29,675
     - 27
     - 512
     - 0.7 MB
   * - ``prefetch``
     - 59,269
     - 269
     - 512
     - 2.6 MB
   * - ``misplaced``
     - 160,149
     - 59
     - 256
     - 5.1 MB
   * - ``classtable``
     - 114,814
     - 383
     - 5,120
     - 4.8 MB
   * - ``stall_order``
     - 73,845
     - 220
     - 1,792
     - 2.1 MB
   * - ``replica_catch_up``
     - 28,672
     - 1,920
     - 0
     - 0.8 MB
   * - ``replica_retire_beat``
     - 15,962
     - 482
     - 0
     - 0.4 MB
   * - ``silent_line``
     - 25,331
     - 1,471
     - 0
     - 0.6 MB
   * - ``replica_first_silent``
     - 24,938
     - 1,441
     - 0
     - 0.6 MB
   * - ``replica_first_silent_last``
     - 24,938
     - 1,441
     - 0
     - 0.6 MB
   * - ``stall_offered``
     - 17,094
     - 992
     - 0
     - 0.4 MB
   * - ``replica_first_same_edge``
     - 12,626
     - 1,504
     - 0
     - 0.6 MB
   * - ``tones_off_severity``
     - 17,509
     - 12
     - 256
     - 0.6 MB
   * - ``misplaced_pair``
     - 33,172
     - 11
     - 0
     - 0.8 MB
   * - ``closing_storm``
     - 877
     - 798
     - 0
     - 48 kB
   * - ``closing_storm_one_line``
     - 24,575
     - 4,439
     - 0
     - 0.7 MB
   * - ``closing_storm_waiting``
     - 8,590
     - 200
     - 0
     - 0.2 MB
   * - ``closing_hold_waiting``
     - 4,494
     - 5
     - 0
     - 106 kB
   * - ``closing_hold_stalled``
     - 4,542
     - 5
     - 0
     - 107 kB
   * - ``closing_hold_order``
     - 8,688
     - 6
     - 0
     - 0.3 MB
   * - ``closing_hold_short``
     - 8,794
     - 4
     - 0
     - 0.2 MB
   * - ``closing_hold_paused``
     - 4,495
     - 5
     - 0
     - 106 kB
   * - ``closing_hold_line3``
     - 4,494
     - 5
     - 0
     - 106 kB
   * - ``decision_behind_closings``
     - 12,790
     - 1,592
     - 0
     - 0.4 MB
   * - ``floor_hangover``
     - 4,196
     - 40
     - 0
     - 0.2 MB

Cases of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's cases in ``tests/cases/h16`` are the thirty cases above with
the expectations of the model at 16 blocks. The runs ``core_reset``,
``axi_reset`` and ``bist`` are directed runs with their expectations in the
bench, so they have no folder at either depth. The stimulus is that of the
main configuration except for four additions, placed so that both power runs
of one line and of no traffic keep their character. ``one_line`` and
``idle`` are unchanged, and in ``workload`` only sample values and two
register writes are new, so its traffic and rate are kept. Lines 0 and 1 of
``settings`` send the same messages as before lines 2 and 3 were added.

Rising noise at a window start (``settings``, line 1, window 2). The error
of line 1 rises over blocks 0 to 15 so that block ``k`` holds ``48 + 3k``
instead of 32, and falls back to 32 from block 16. The line runs with factor
2.0, shift 4, hangover 2 and guard 1, and its floors are 32, 128 and 512 as
the window starts. At block 15, ``E16`` is 1,128 against a threshold of
1,024, while ``E4`` is 354 against 418 and ``E1`` 93 against 108. ``E16``
stays over its threshold up to block 19, so the window sends an interval
from sample 224 (one guard block) and one for each of blocks 16 to 21, of
which 20 and 21 are hangover blocks, and ``FLAGGED`` of line 1 ends at 6
instead of 1. Over the window, ``E1`` and ``E4`` reach at most 90% and 87%
of their thresholds (block 8). At a depth of 8 the same stimulus flags
nothing, and ``E8`` comes closest at block 9 with 516 against 564. The
generator runs the case again at 8 blocks and stops if that changes.

Such a burst must sit at a window start. A floor follows its own sum, and
``E16`` is four consecutive ``E4`` added, so where the floors have followed
the noise for a while ``T16`` is about the sum of the four ``T4`` of those
sums. A burst over ``T16`` is then over ``T4`` in at least one of them, and
at a depth of 8 over ``T8`` in one of two. The same rise in mid-window is
flagged at neither depth. At a window start ``F16`` lags instead, because no
16-block sum exists before block 15, while ``F1`` and ``F4`` have followed
the rising noise from blocks 0 and 3.

Full scale (``workload``, line 3). Every error of blocks 0 to 15 of window 0
is saturated at -32768, so each block holds ``2**27`` and ``E16`` reaches
``2**31`` at block 15. These blocks fall in the warm-up, where no hit counts
and every floor is updated, so the floors are seeded at ``2**27``,
``2**29`` and ``2**31``. ``DETECT`` of line 3 is written before traffic with
the largest factor (``0x12FF4``), which makes the product ``F16 * factor``
39 bits wide and the threshold of block 16 ``0x7F8000000``, and is set back
to its reset value at sample 4,000 of window 1, between the replica
``first`` of windows 0 and 1. ``T16`` stays above ``2**32`` up to block 60.
Block 40 is saturated again, with ``E1`` at ``2**27`` against 454,507,760 and
``E16`` at 134,218,563 against 12,328,997,326, and is not flagged. A model
that cut the threshold or its product to 32 bits, the seeded floor to 31
bits or the sums to 31 bits changed the expectations of this case. In window
2, on the trained line, blocks 200 to 215 are saturated as well. All three
sums hit at severity 15 there, ``E16`` with ``2**31`` against 3,968 at block
215, and blocks 219 to 230 are flagged by ``E16`` alone.

Floor update with a difference of ``2**31`` (``settings``, line 2, windows 0
and 1). Once the input of lines 0 and 1 is in, lines 2 and 3 follow at two
samples a cycle, line 2 on lane 0 and line 3 on lane 1, and line 3 on both
lanes once line 2 has ended. Both are enabled before traffic and keep
``DETECT`` at its reset value (factor 4.0, shift 4, hangover 2, guard 1),
and both have their class-table rows loaded. Window 0
of line 2 has no error. Its replica starts 100 samples after the window and
stops after block 15, and window 1's replica ``first``, which comes once
1,500 samples of window 1 are in, cuts it. Window 0 closes with ``checked``
low after 16 compared blocks, which seeded ``F1``, ``F4`` and ``F16`` at 0.
Blocks 0 to 15 of window 1 are at full scale and the rest has no error.
Block 15 is the 32nd compared block and still in the warm-up, so it is not
flagged, and ``E16`` of ``2**31`` updates ``F16`` from 0 to ``2**27``
(134,217,728). ``T16`` is then ``2**29`` (536,870,912) for blocks 16 to 29,
since flagged and hangover blocks leave the floor alone. ``E16`` is
``15 * 2**27`` at block 16 and falls by ``2**27`` a block, so it hits up to
block 26 (severity 1 to block 22, then 0) and equals ``T16`` at block 27,
where it does not hit. ``E1`` and ``E4`` hit nowhere (at block 16, ``E4`` is
402,653,184 against 1,219,465,512). The window sends an interval from
sample 240 (one guard block) and one for each of blocks 17 to 28, of which
27 and 28 are hangover blocks, and a tone stream for severity 1.
``FLAGGED`` of line 2 ends at 11 and ``LATE`` at 1.

Warm-up that ends before the first ``E16`` (``settings``, line 3, windows 0
to 2). Line 3 has a constant error, so every block holds 32. The replicas of
windows 0 and 1 stop after block 14, and each is cut by the next replica
``first`` in the same way as on line 2. Each window gives 15 compared blocks
and no 16-block sum, so the warm-up ends at block 1 of window 2 (15 + 15 +
2 = 32), with ``F1`` at 32, ``F4`` at 128 and ``F16`` still zero. The first
``E16``, 512 at block 15, hits against a threshold of 0 at severity 15 and
sets ``F16`` to 512 although the block is flagged. ``T16`` is then 2,048, so
blocks 16 and 17 are hangover blocks and nothing else is flagged. The window
sends intervals from sample 224 and for blocks 16 and 17, and its tone
stream flags every tone. ``FLAGGED`` of line 3 ends at 1 and ``LATE`` at 2.
The generator stops if window 1 of line 2 is not flagged from block 16 at
severity 1, or if line 3 has any hit but that of block 15.

Both stimuli were checked against faulty copies of the model in a scratch
folder, from which the derivative's cases were written again with the
generator's own check of these two lines turned off. Only the expected files
of ``settings`` changed. With a 32-bit signed difference, or with bit 31 of
``E16`` taken as a sign, line 2 flagged nothing, and the case had 78 erase
and 1,024 tone messages instead of 91 and 1,280. With a floor seeded only on
a block that is neither flagged nor a hangover block, line 3 flagged blocks
15 to 511 (``FLAGGED`` 497, 584 erase messages). The derivative's bench, run
on its RTL with these expected files, failed ``settings`` with 272 and 3
errors. Against the nine cases as they were before lines 2 and 3 were added,
neither fault changed any expected file. A difference with both operands
sign-extended already changed ``workload``, whose ``F16`` is seeded at
``2**31``.

The schedule is the same as at 8 blocks, apart from the bench's one more
write before traffic in ``workload`` and lines 2 and 3 of ``settings``. The
model takes 57,069 cycles for ``settings`` instead of 44,027, and in
sign-off's bench the run grew from 64,564 to 96,074 cycles (0.8 s of
simulation before, 1.1 and 1.2 s in two runs after), of which 18,468 are the
writes before traffic that load the class-table rows of the two lines. The messages differ, mostly because an
impulse stays in ``E16`` for 16 blocks. The windows of ``classtable`` keep
their severities, so every severity from 0 to 15 is reached at 16 blocks too.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - case
     - erase
     - tone
     - ``FLAGGED`` of lines 0 to 3
   * - ``workload``
     - 755
     - 3,072
     - 175, 156, 155, 167
   * - ``one_line``
     - 107
     - 512
     - 94, 0, 0, 0
   * - ``idle``
     - 4
     - 0
     - 0, 0, 0, 0
   * - ``settings``
     - 91
     - 1,280
     - 48, 6, 11, 1
   * - ``lag_limit``
     - 43
     - 512
     - 35, 0, 0, 0
   * - ``prefetch``
     - 397
     - 512
     - 41, 39, 131, 120
   * - ``misplaced``
     - 67
     - 256
     - 17, 0, 0, 0
   * - ``classtable``
     - 505
     - 5,120
     - 67, 81, 84, 97
   * - ``stall_order``
     - 329
     - 1,792
     - 76, 78, 86, 36
   * - ``replica_catch_up``
     - 1,920
     - 0
     - 480, 480, 480, 480
   * - ``replica_retire_beat``
     - 482
     - 0
     - 0, 480, 0, 0
   * - ``silent_line``
     - 1,471
     - 0
     - 30, 480, 480, 480
   * - ``replica_first_silent``
     - 1,441
     - 0
     - 0, 480, 480, 480
   * - ``replica_first_silent_last``
     - 1,441
     - 0
     - 480, 480, 480, 0
   * - ``stall_offered``
     - 992
     - 0
     - 992, 0, 0, 0
   * - ``replica_first_same_edge``
     - 1,504
     - 0
     - 1,504, 0, 0, 0

Tone flags off
--------------

Release 1.2 adds ``tones_off``, bit 1 of ``ENABLE``. Besides the ``settings``
case, three directed runs check it, with their expectations written by hand
from the impulse pattern of the directed traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``axi_reset``
     - Three windows on all four lines. Before traffic each line's ``ENABLE``
       goes from 0 to 1, lines 0 and 2 through 2 and line 3 through 3, mostly
       written with ones in bits 31:2, and every write of ``ENABLE`` in the
       run is read back, bits 31:2 zero. On the way, four writes with
       ``wstrb`` bit 0 clear (strobes 0000, 0010 and 1110) try to set, clear
       and swap the two bits, and both read back as they were.
       Lines 0 and 1 set the bit alone at block 8 of window 0, inside the
       warm-up, and send no stream for window 0; their impulses at blocks 36
       and 37 are flagged as usual, so the warm-up was not started again.
       Lines 2 and 3 set it once window 0 has closed, while one of their
       streams runs and the other waits, and both streams go out in full.
       Lines 0 and 1 clear it at the same time with bit 0 kept, ``STATUS``
       shows no warm-up, and window 1's impulses at blocks 24 to 27, inside
       what a new warm-up would be, are flagged on every line. The AXI reset
       then cuts the class-table read held behind the streams. ``ENABLE``
       reads 1, 1, 3 and 3 after it, and in window 1 lines 2 and 3 send no
       stream while lines 0 and 1 send theirs again. Lines 2 and 3 clear the
       bit once window 1 has closed, and every line sends its stream of
       window 2. ``WINDOWS``, ``BURSTS`` and ``FLAGGED`` end at 3, 3 and 24 on
       every line (48 at 16 blocks of history).
   * - ``core_reset``
     - Every line sets the bit with bit 0 kept once window 0 has closed, while
       the streams of window 0 run or wait (they go out in full), and reads
       back 3. The core reset in mid-traffic clears it: ``ENABLE`` reads 0 on
       every line right after the read in the first cycle after the release.
       The run ends with the same-edge runs below.
   * - ``bist``
     - Lines 0 to 2 have a burst in window 3, and line 1 sets the bit
       before that window starts. The second BIST session starts 100
       messages into the first stream of window 3 while the other stream
       waits. Neither stream is resumed after BIST, and line 1 sends none.
       ``ENABLE`` of line 1 still reads 3 after BIST, and once the bit is
       cleared no stream of line 1 follows.

The bit is read at the edge that loads the window's closing message. With
the later of a write's AW and W handshakes at the ``aclk`` edge ``h``, the
register file takes the write at the ``clk`` edge ``h+3`` (interface
specification, sections Tone flags and Register access timing). The bench
records the handshake edges of its own writes (``axi_write_timed``) and the
edge that loads each closing message with ``checked`` high. Line 2 runs one
window alone, two samples a cycle on both streams with the replica 1,024
samples behind, from a core reset each time, since the class table stays
through it. A first run with no write during traffic finds the closing edge,
4,618 edges after the start of the streams. Six more runs write ``ENABLE``
from 1 to 3 and from 3 to 1 so that the register file takes the write one edge
before that edge, at it and one edge after it. The edges from an AXI point to
the later handshake are measured on a write before traffic, and the streams
start in a cycle that puts the handshake, three edges before the target edge,
on a rising edge of ``aclk``. A run fails when its closing edge moves or its
write is taken elsewhere. The closing message must read the new bit only
when the write is taken before it: a set bit sends no stream, a cleared one
sends it. Each run also reads ``ENABLE`` back and checks the counters. The
mismatch is reported once a run (``line 2 sent 256 tone messages, so its
closing message read tones_off as it was before the write``) rather than
message by message.

The bench first took the write at ``h+2``, from an earlier wording of the
specification. Both runs with the write one edge before the closing edge then
failed, because the write was in fact taken at the closing edge itself. With
``h+3`` all seven runs pass on the release 1.2 RTL. With the closing message
loaded 4,618 edges after the start of the streams, a write that sets the bit
and is taken 4,617 edges after the start stops the stream, and one taken at
4,618 or 4,619 does not.

Against release 1.1 the ``axi_reset`` run grew from 98,390 to 119,960 cycles
and ``core_reset`` from 140,964 to 179,654 cycles. The ``bist`` run takes
176,465 cycles, 68 more than without its checks of the bit.

Each check of the bit is held by the runs below.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - check
     - run
   * - a write taken one edge before, at and one edge after the closing
       edge, setting and clearing the bit
     - ``core_reset``
   * - the bit set while a stream is asked for, queued or running, and the
       stream sent in full
     - ``axi_reset`` (queued and running), ``core_reset`` (asked for, with
       the write taken one edge after the closing edge)
   * - the bit set, the burst window closed, the bit cleared, and the next
       burst window streams
     - ``axi_reset``
   * - the bit set and cleared on each line with the counters unchanged
     - ``axi_reset``
   * - core reset alone in mid-traffic with the bit set, with an access in
       the first cycle after it
     - ``core_reset``
   * - AXI reset alone with the bit set, with an access in the first cycle
       after it
     - ``axi_reset``
   * - BIST with a stream queued and the bit set on another line
     - ``bist``
   * - bits 1:0 read back on every line, writes with ``wstrb`` bit 0 clear,
       bits 31:2 read as zero
     - ``axi_reset``
   * - ``ID`` reads ``0x494D4432``, or ``0x494D4832`` in the derivative
     - ``core_reset`` and ``axi_reset``

History depth
-------------

The bench is built for the main configuration, with 8 blocks of history,
unless ``IMPULSE_DETECTOR_H16`` is defined, as ``design_h16.json`` does for
the derivative. With the define it instantiates ``impulse_detector_h16`` as
``dut``, takes a depth of 16 blocks, expects ``ID`` to read ``0x494D4832``
and reads its cases from ``tests/cases/h16``. ``+cases=`` still names another
folder. The depth, the ID and the folder are set together at the top of the
bench, and every expectation that depends on the depth is derived from
``HISTORY_DEPTH`` there. ``tb/reset_xcheck_tb.sv`` and ``tb/scan_shift_tb.sv``
follow the same define, so they run the derivative's RTL and netlists. The
derivative's top includes the main one, so the simulator also needs ``rtl``
as an include folder.

The case runs take everything they expect from the case files, which the
model writes at the folder's depth. Only the three directed runs use the
bench's own depth. In their impulse pattern the longest sum with the impulse
is 16 times the depth plus 1,000, against a threshold of 64 times the depth,
so it hits for every depth up to 20. An impulse in block ``b`` therefore flags
blocks ``b`` to ``b + HISTORY_DEPTH - 1``, the window sends
``HISTORY_DEPTH + 2`` intervals with the two hangover blocks, and ``FLAGGED``
grows by ``HISTORY_DEPTH``. The warm-up lasts 32 blocks at either depth, and
every impulse of the directed traffic is at block 24 or later, where the
longest sum exists at 16 blocks too.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - erasure messages at 8 blocks
     - erasure messages at 16 blocks
   * - ``core_reset``
     - 205
     - 357
   * - ``axi_reset``
     - 132
     - 228
   * - ``bist``
     - 126
     - 214

With the define all twelve runs pass on the derivative's RTL and cases, in
sign-off's bench (15.7 s of simulation for the twelve runs) and in the
simulator's four states with the clock gate check. The main configuration's
runs print what they printed before the define was added, apart from source
line numbers in the simulators' own messages. A wrong depth fails. A copy of
the bench with its depth set to 8 under the define failed ``core_reset``,
``axi_reset`` and ``bist`` on the derivative's RTL (218, 192 and 147 errors)
and passed the nine case runs, which do not read the bench's depth. The main
bench failed eight of the nine case runs on ``tests/cases/h16``, and the
derivative's bench failed the same eight on the main cases. ``idle`` has no
burst, so it reads the same at either depth.

Mutation check
--------------

Sign-off's mutation check builds the bench on a netlist that holds every
drawn mutant and runs the twelve runs on each mutant until one fails. Each
mutant that survives gets a better test, and the design is never changed to
remove one. The mutants are drawn from the design, so a change of the RTL
gives a new draw.

The run of ``signoff run signoff/impulse_detector.toml --only mutants`` in run
s4 (commit ``4fab9bf``) caught 28 of the 30 mutants drawn from the whole
design and all 20 control mutants. The run before the prefetch case was
extended caught 27 of 30 and 18 of 20. A repeat at commit ``3262ad0``
(``--only lock,design,bench,coverage,mutants``), which adds the clock gate
check to our own runs only, gave the same counts and the same two survivors.

Since commit ``2fd200a`` the sample input's window table is clocked a line at
a time, and the draw on that RTL left mutant 26 as a new survivor. The
``lag_limit`` case was extended for it. Both runs below are ``--only
lock,design,bench,coverage,mutants`` on four jobs, with the same RTL and the
same draw. In each, control mutant 100, which touches only the scan input of
a bank's BIST enable, was set aside by rule and redrawn.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 16 24

   * - commit
     - cases
     - drawn mutants caught
     - control mutants caught
     - survivors
   * - ``fab2061``
     - as in run s4
     - 27 of 30
     - 20 of 20
     - 4, 9, 26
   * - ``3b4d731``
     - ``lag_limit`` extended
     - 28 of 30
     - 20 of 20
     - 4, 9

Mutants 22, 92 and 95 of this draw are mutants 22, 92 and 96 of run s4, and
at ``3b4d731`` they fail with the same messages as there. The whole sign-off
of run s6 (commit ``6714f3d``, eight jobs) drew the same mutants and caught
28 of 30 and 20 of 20, with survivors 4 and 9, and so did the sign-off of
run s9 (release 1.1). Mutant 9 is caught by our own
clock gate check (``make clock-gate-check``, see Clock gates), which sign-off's
bench cannot carry, so sign-off still counts it as a survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - answer
   * - 22
     - line 2's idle prefetch takes bit 0 of an odd due window as 0
     - Caught by ``prefetch``. The line retargets its fetch every cycle and
       never holds the first words of window 1, so ``replica_ready`` falls
       for eight cycles at its ``first`` (``replica_ready low for beat 8194
       of line 2, whose window's words are prefetched``).
   * - 92
     - line 3's window tag of buffer slot 1 stays 0
     - Caught by ``prefetch``. The third cut on line 3 is a ``first`` of
       window 0 while slot 1 holds the cut window's last word, which the
       new window is then paired with (``line 3: erase message 70 is (start
       0 length 16 ...), expected (start 2416 length 32 ...)``).
   * - 95 (96 in run s4)
     - line 2's window tag of buffer slot 2 follows the fetch target
     - Caught by ``prefetch``. At the second cut on line 2 the fetch has
       already moved to the next window, so the old word in slot 2 is taken
       as the new window's first word (``line 2: erase message 57 is (start
       0 length 16 ...), expected (start 6224 length 32 ...)``).
   * - 26
     - line 2's late check on lane 1 takes window 2 as started, so lane 1
       opening that window's first word again does not retire it
     - Caught by ``lag_limit`` since ``3b4d731``. Sign-off names the logic
       of ``line_table[0].following``, the first register that the forced
       net reaches, but the net is line 2's for lane 1. Before, no run had
       a window 2 of line 2 turn late. The late windows were line 0's window
       1 in ``lag_limit``, whose first word lane 0 opens again, and line 1's
       window 1 in ``stall_order``. Now window 2 of line 2 turns late on lane
       1, and the mutant never closes it (``LATE of line 2 (019c) reads
       00000000, expected 00000001`` and ``line 2: 1 expected erase messages
       never arrived``). A later replica ``first`` of the line or a new
       window 2 would retire it with the same closing message, so the case
       has neither. With line 2's words opened on lane 0, or the same windows
       on line 0, the mutant passed.
   * - 4
     - ``four_valid`` of line 1 in the energy unit is not reset
     - No legal input shows it. The register is loaded from the block number
       by the line's closed-block clock, at the same edge that raises the
       line's ``sum_closed`` strobe. The detector reads it only in the
       decision under that strobe and in the floor job that the strobe
       starts, and a reset clears both the strobe and the pending jobs. After
       any reset the line's first closed block therefore loads it before it
       is read.
   * - 9
     - the test enable of the AXI write data gate is inverted, so
       ``wdata_q`` loads at every ``aclk`` edge
     - Caught by our clock gate check, which sign-off's bench cannot carry,
       so it still survives there (runs at ``3262ad0`` and ``3b4d731``). On
       a copy of the RTL with this change the ``workload`` run of ``make
       clock-gate-check`` fails at 28.305 ns (``u_axi_slave.wdata_gate.gate.quiet_check: gated
       clock rose at 28.305 ns with its enable and scan_en low``). At the
       ports no AXI master that keeps to the protocol shows it.
       ``axi_wready`` rises at the edge ``u`` after ``wvalid_q`` held a high
       ``WVALID`` sampled at ``u - 1``, and it is low in the cycle before
       ``u``, so no handshake has taken place and ``WVALID`` and ``WDATA``
       are unchanged at ``u``. Both designs therefore load the beat into
       ``wdata_q`` at ``u``, and ``write_data_q`` takes it at ``u + 1``, the
       handshake edge. The extra loads at edges with ``WVALID`` low are
       always replaced before they are used.

On the release 1.2 change the draw is the same as at run s9. With the bench
taking writes at ``h+3`` (section Tone flags off), every run passes with no
mutant on, and ``--only lock,design,bench,coverage,mutants`` on four jobs
caught 28 of 30 drawn and 20 of 20 control mutants, survivors 4 and 9, with
control mutant 100 set aside and redrawn as before. Coverage reached 97.9% of
the lines and 96.5% of the branches, and the twelve runs took 13.9 s of
simulation. No mutant of this draw is in the new logic, so the mutation check
says nothing of it. The new tests were instead run once against release 1.1's
RTL, which has no ``tones_off``, and the runs settings, axi_reset and
core_reset failed there.

The derivative at 16 blocks draws over its own RTL, which differs from the
main one only in the top's name and parameter defaults, and the draw came out
the same. ``signoff run signoff/impulse_detector_h16.toml --only
lock,design,bench,coverage,mutants`` caught 28 of 30 drawn and 20 of 20
control mutants, survivors 4 and 10 as in the main configuration, with
control mutants 99 and 108 set aside by rule and redrawn (run s13 repeats
it). The first form of the derivative's top, which named itself through a
define and included the main top, let every mutant survive, because the check
renames the top by its module line and the bench then ran the unmutated copy.
The top is now a plain module written by ``make derivative-top``.

Release 2.2's RTL gives a new draw. Sign-off's run in c2 and s14 caught 28 of
30 drawn and 20 of 20 control mutants in each configuration, with survivors 4
(``four_valid`` never reset) and 10 (a clock gate's test enable inverted) as
before and control mutants 99 and 108 set aside. No drawn mutant changes a
new gate's enable; the clock gate check and the energy unit check carry
those. Line coverage is 97.9% and 98.0%, branch coverage 96.5% and
96.6%.

With the floors following long runs, sign-off's draw left a survivor in both
configurations, ``~decision_hangover[stage1_line]`` stuck at 1 in the logic of
``u_detector.stage1_follow``, which updates the floors on hangover blocks.
Every run of both bench lists passed with it, so we added ``floor_hangover``
to the extra bench list. It passes on the RTL at both depths, in the bench
(6,042 cycles, 1.2 to 1.7 s a run) and under the clock gate check. On a copy
of the RTL with the change it fails at both depths, at 8 blocks with::

    ERROR at 48243.0 ns (cycle 4261): line 0: erase message 24 is (start 0
    length 0 last 1 checked 1), expected (start 1392 length 16 last 0 checked 1)
    ERROR at 405259.7 ns (cycle 35794): FLAGGED of line 0 (0118) reads
    00000008, expected 00000009 under mask ffffffff

and at 16 blocks on erase message 32 (start 1520 expected) and ``FLAGGED``
16 instead of 17. Both also report 16 expected erase messages that never
arrived.

A later draw left one mutant of the replica input alive in both
configurations. It inverts ``fresh_ready`` in ``fresh && fresh_ready`` on line
230 of ``rtl/replica_in.v`` for line 1 on lane 0, in the condition that sets
``replica_accepted`` for the write stall time-out in the delay line. The port
register loads only on an accepted beat, so with the change a line counts as
served when a beat was offered while ``replica_ready`` was low and the last
accepted beat carried that line, and an accepted beat no longer restarts the
count. The earlier cases do not tell the two apart, so we added
``stall_offered``, in which a write of line 1 waits longer than the time-out
while its replica samples, on lane 0, are still accepted. It passes on the
RTL at both depths (18,940 cycles in the bench). With sign-off's own mutated
bench of run s17 and this mutant selected it fails at both depths, the first
error being window 0's early closing message at cycle 5,650 (``line 1: erase
message 1 is (start 0 length 0 last 1 checked 0), expected (start 512 length
16 last 0 checked 1)``). The case's first form ran the same traffic on line
0, which a copy of the RTL with the change on every line failed, but the
drawn mutant did not.

Release 3.2's time-outs gave a new draw, which left three drawn mutants and
one control mutant of the new logic alive in both configurations (run n4).
We answered three of them with cases, each seen to fail on sign-off's own
mutated bench of n4 with that mutant selected, at both depths:

- ``closing_hold_short`` for the hold counted from four open windows
  instead of six (``OPEN_LIMIT`` with bit 1 inverted): W's closing message
  arrives with ``checked`` low at cycle 4,406, since the hold time-out
  retires W before its replica starts.
- ``closing_hold_order`` for the oldest stored window chosen without the
  test that the other entry is stored (line 0, entry 3 against entry 0):
  no entry is oldest, and the input stays held until the watchdog.
- ``replica_first_silent_last`` for the control mutant that looks up the
  waiting ``first``'s window with bit 1 of its number stuck at 1 on line 3:
  the first is never counted, and ``replica_ready`` stays low until the
  watchdog.

The fourth drops ``!started_copy[entry]`` from the retirement of a waiting
``first``'s window. A waiting ``first`` is never of a started window, so the
change shows only when the window's first word arrives at the very edge at
which the time-out fires. The model refuses cases with input that near a
time-out, so it stays a survivor.

Release 3.3's hold count added one survivor in the main configuration's
draw: ``hold_counting[3]`` stuck at 0 in the enable of the hold clock
(``hold_busy``). Every hold case ran on line 0, whose own count kept that
clock running. ``closing_hold_line3`` runs ``closing_hold_waiting`` on line
3, and on sign-off's own mutated bench with this mutant selected it stops
at the watchdog after 4,102 of the 4,228 input beats. With it, run n7
caught 27 of 30 drawn and 20 of 20 control mutants in each configuration,
the survivors being ``four_valid`` never reset, a clock gate's inverted
test enable and the ``!started_copy[entry]`` mutant above.

Netlist and power-up checks
---------------------------

Six checks of our own cover what sign-off does not measure: the scan chains,
unknown outputs after power-up, the power of the idle and one-line runs
against full load, the clock gates, the reset trees and the reach of the
spare cells. Each is a make target and fails with a non-zero exit.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - target
     - design
     - passes when
   * - ``make scan-sim``
     - placed netlist
     - every chain gives back the shifted pattern after exactly its length
   * - ``make xcheck``
     - RTL
     - every control output is known after reset, and the macros are out of
       BIST mode by cycle 8
   * - ``make power-ratios``
     - placed netlist
     - idle and one-line standard-cell power stay within 15% and 40% of full
       load
   * - ``make clock-gate-check``
     - RTL
     - in all twelve bench runs, no gated clock rises while its enable and
       ``scan_en`` are low
   * - ``make reset-report``
     - final database and parasitics
     - every reset tree is as placement built it, within the cells' slew,
       capacitance and fanout limits, and every figure of the report is found
   * - ``make spare-distance``
     - final DEF
     - every group is whole, and no logic cell is farther than 210 um from a
       spare of each type

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` traces each chain backwards through the netlist,
from ``scan_out[i]`` through its output gate, buffers, lockup latches and the
scan inputs of the flops, to ``scan_in[i]``. It prints the length and the
lockup latches of each chain, and fails when a chain does not reach its scan
input or inverts, or when a scan flop is on no chain. The lengths go to
``tb/scan_shift_tb.sv`` as plusargs, so no length is typed anywhere.

The testbench holds ``scan_mode`` and ``scan_en`` high and both resets
inactive, and drives ``clk`` and ``aclk`` from one 25 MHz clock, as the tester
does. It shifts a pseudo-random sequence into every chain and compares 512 bits
at each ``scan_out[i]`` with the sequence delayed by that chain's length. A
chain one flop longer or shorter gets about half of them wrong. The lockup
latches are open while their launching clock is low, so they add no cycle.

The netlist starts from unknown state and runs with the kit's cell models.
``SCAN_NETLIST`` names it, the placed netlist by default. Once the design is
routed, point it at the final netlist::

    make scan-sim SCAN_NETLIST=build/impulse_detector/<final netlist>.v

Reset trees
~~~~~~~~~~~

Placement lists each net of every reset tree with its driver, the driver's
cell and its loads (``8_dpl_reset_trees.txt`` in the build folder).
``flow/reset_report.tcl`` reads the final database with its extracted
parasitics, traces each net that reaches a ``RESET_B`` pin back through
buffers to its driver and lists the trees again. It fails if a net was added,
lost or changed, or if one of them drives more than eight pins or breaks a
slew, capacitance or fanout limit in any scene. It then writes each tree's
figures for the report: registers, buffers, the least and the most buffers
on the way to a register, and at each corner in ``func`` mode the release at
each ``RESET_B`` after that register's own clock pin (late rise against late
rise), their spread, and the worst recovery and removal slack. A figure that
cannot be found, such as a tree without a recovery path, stops the report.
``RESET_BEFORE`` names the result folder of an earlier build for a column of
its own, which has no listing to be held against::

    make reset-report RESET_BEFORE=<earlier build>/impulse_detector

The check was seen to fail on four bad inputs: a listing with one buffer
size changed (``reset trees changed since placement``), a slew limit of
0.05 ns (``reset nets over the cells' limits``), a false path to every
``RESET_B`` pin (``no recovery path``), and a figures file without the slow
removal slack, which the table refuses.

Spare distance
~~~~~~~~~~~~~~

``scripts/spare_distance.py`` reads the spare group and the bound
(``spare_group`` and ``spare_reach``) from the flow settings and the placed
cells from a DEF. For each type of the group it prints the largest distance
along the wires, centre to centre, from a logic cell to the nearest spare of
that type, and the cell that is that far. Fill, antenna diodes, spares and
macros are not logic. It fails when a type is missing, when a type has fewer
or more cells than the groups hold (a spare removed or resized by a repair),
or when a distance exceeds the bound. ``SPARE_DEF`` names the DEF, the final
one by default. On run s7's final DEF, which has no spares, it failed with::

    SPARE DISTANCE FAIL: no sg13g2_inv_1, no sg13g2_inv_4, no sg13g2_nand2_1, ...

With eight groups of the channel taken out of a copy of a final DEF and one
inverter swapped for ``sg13g2_inv_2``, it failed on the short type and on
every distance, the largest 295.4 um.

Power-up
~~~~~~~~

``tb/reset_xcheck_tb.sv`` runs the RTL in four states with every register and
memory unknown at power-up. Both resets are low from the start and rise
together after 16 cycles of ``clk``, and every other input is idle and known.
The check fails if any of these outputs is unknown at a falling edge of
``clk`` in the 256 cycles after the release: ``sample_ready``,
``replica_ready``, ``mark_erase_valid``, ``mark_tone_valid``, the AXI valid
and ready outputs, and ``scan_out``. Data outputs such as ``bist_dout`` may
stay unknown. It also reads ``A_BIST_EN`` at the six macros, which must be
known and low from the eighth edge of ``clk`` on (interface specification,
section BIST). The log gives the cycle from which they are.

An unknown condition of an ``if`` takes the else branch in RTL simulation, so
this check is optimistic where a register is loaded under an unknown enable.
Sign-off's gate-level runs from random starts cover that side. To try a
changed file, give the file list in ``RTL_FILES``.

Power ratios
~~~~~~~~~~~~

The bench's ``workload``, ``one_line`` and ``idle`` runs go on the netlist
with the kit's cell models, each under ``tb/power_window.sv``, which holds the
bench as it is, with a new random value on every ignored field in every
cycle. ``make power-ratios-held`` repeats the three runs with
``+hold_idle_payloads`` into ``build/verify/power_held`` for the second
figure. Before the ports were isolated, random bits on the ignored fields
reached the data pins of the port registers, whose clocks are gated, and the
input buffers and their nets: on s3's final netlist they raised idle from
8.5% to 17.0% and one line from 39.5% to 45.3% of full load. Each run first
goes through whole and must pass. Its
``FIGURE power_from_ns`` and ``power_to_ns`` lines give the power window, which
the case's ``phases.hex`` sets. The run is then repeated and stopped at the
window's end, and the simulator writes the activity of ``dut`` from the
window's start as SAIF. That file holds nets only, so ``scripts/saif_pins.py``
copies each net's activity onto the cell pins on it.

The idle window as the bench prints it also holds the last replica of the
case, about 16,000 cycles of comparisons. For ``idle`` (``POWER_QUIET_RUNS``)
the activity therefore starts at the last beat accepted on either stream,
which ``tb/power_window.sv`` prints, and covers the case's 20,000 idle cycles.

``scripts/power.tcl`` reads the placed design from its DEF with the typical
corner's Liberty (``typ_1p20V_25C``) for cells and macros, estimates the
wires from placement or reads ``POWER_SPEF`` when it is given, and reports
power with the activity. Standard-cell power is the total less the macros'.
``scripts/power_ratios.py`` divides the idle and one-line figures by full
load, and fails when a ratio is over its limit or when more than 5% of the
pins have no activity. It also prints each ratio against the release's own
bar (``POWER_MARGINS``, 13% and 38% in release 2.2) as met or missed, which
never fails the check. The timer also writes every cell's power into
``RUN.cells``, and ``scripts/power_units.py`` sums it by class (clock tree,
clock gates, sequential, combinational) and by unit into ``units.txt``. A
clock buffer counts with the unit of the clock gate at the root of its
branch, or with the trunk, and a gate that synthesis named counts with the
unit of the first named cell that it drives. The script stops on a line that
it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - variable
     - meaning
   * - ``POWER_NETLIST``
     - netlist that is simulated, ``8_dpl.v`` by default
   * - ``POWER_DEF``
     - the same design placed or routed, ``8_dpl.def`` by default
   * - ``POWER_SPEF``
     - extracted parasitics of that DEF, empty until the design is routed
   * - ``POWER_LIMITS``
     - runs and their limits in percent of full load

Once the design is routed, the three variables name the final netlist, its
DEF and its SPEF::

    make power-ratios POWER_NETLIST=build/impulse_detector/final.v \
        POWER_DEF=build/impulse_detector/final.def \
        POWER_SPEF=build/impulse_detector/final.spef

The gate-level runs take about 10 seconds each and 40 with activity, and the
whole target about six minutes. Results stay in ``build/verify/power/``. A
ratio over its limit stays in ``signoff/pending`` under the key
``power_idle_ratio`` or ``power_one_line_ratio`` with its figure, and the
figures of each measured netlist are kept in ``runs/``.

Clock gates
~~~~~~~~~~~

Every register sits behind a kit clock gate (``sg13g2_slgcp_1``) whose test
enable must be the block's ``scan_en``. A gate with a wrong test enable, or a
cell that has lost its enable, only costs power. The registers behind it load
at extra edges, and what they load is replaced before it is used, so the bench
passes (mutant 9 of the mutation check is such a case).

``tb/clock_gate_check.sv`` therefore watches the gates themselves. It binds a
checker to every instance of the gate cell, which a flattened netlist still
has, and to every ``clock_gate`` wrapper where the wrapper still exists. The
checker fails the run with ``$error``, naming the instance and the time, when
a gated clock rises although the enable was low at the end of the clock's low
phase and ``scan_en`` is low. It takes ``scan_en`` from the bench, through a
second bind into the bench, since a gate's own test pin is what may be wrong.
The wrapper's checker also catches a cell whose ``GATE`` no longer follows the
wrapper's enable. Each instance prints its first failure and counts the rest.
At the first rising edge of ``clk`` the run prints how many gates it watches,
and it fails when that finds no gate cell.

The gate's latch powers up in any state and follows the enable only while its
clock is low. A gate is therefore checked only after its clock has fallen once
from a known high, and a gate behind a parent gate that is still unknown
waits for the parent. The enable is taken as it stood before the time step of
the rising edge, because registers on the same edge can change it within that
step.

The file is in ``POWER_BENCH``, so every power run on the netlist carries the
check. ``make clock-gate-check`` runs the twelve bench runs on the RTL
(``RTL_FILES``) under ``tb/power_window.sv`` and stops at the first run that
fails. Both use the simulator's four states, with every register unknown at
the start. In Verilator the check also passed from zeros and from random
values (``axi_reset``, ``core_reset`` and ``bist``) and from all ones
(``workload``). Sign-off's bench, coverage and mutation runs go without it,
for the reason given in the bench's description above.

The runs at commit ``3262ad0`` gave the results below. The routed netlist is
the one then current in the main build (``final.v``, sha256 ``9775849c...``),
which has four more gates than the RTL at that commit. In both runs on a bad
RTL the bench itself still printed ``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 34 20 16 30

   * - design
     - runs
     - gates watched
     - result
   * - RTL
     - all twelve (``make clock-gate-check``)
     - 146 cells, 146 wrappers
     - pass
   * - RTL, test enable of ``u_axi_slave.wdata_gate`` inverted (mutant 9)
     - ``workload``
     - 146 cells, 146 wrappers
     - fails at 28.305 ns, the second rising edge of ``aclk``, at the cell
       and the wrapper
   * - RTL, ``GATE`` of that gate's cell tied high
     - ``workload``
     - 146 cells, 146 wrappers
     - fails at 28.305 ns at the wrapper
   * - routed netlist
     - ``idle``, ``workload``, ``one_line`` power benches
     - 150 cells
     - pass
   * - routed netlist, ``SCE`` of ``u_axi_slave.wdata_gate.gate`` tied high
     - ``idle`` power bench
     - 150 cells
     - fails at 28.305 ns

The message of the inverted test enable was::

    power_window.bench.dut.u_axi_slave.wdata_gate.gate.quiet_check: gated clock
    rose at 28.305 ns with its enable and scan_en low

Release 2.0 hangs more gates behind other gates, and a gate behind a closed
gate loses the load that its enable asks for without any edge that the check
above would see. The checker therefore also fails when a gate's enable is high
at an edge of its root clock, ``scan_en`` is low and its own clock, known low,
does not rise in that time step. The root is ``clk``, or ``aclk`` for a gate
whose every edge so far has come with an ``aclk`` edge, which is checked on
those edges only. On the gated RTL of release 2.0 (175 cells and 175
wrappers) all twelve runs pass. A copy whose register file control gate closed
for settings writes failed the ``settings`` run at the first such write, at
the settings gate's cell and wrapper.

Error unit
~~~~~~~~~~

Release 2.0 gives the error unit's upper byte products and the upper bits of
its square gates of their own, which open only for an error of 64 or more or
to clear the last one. The bench does not reach every combination of large
and small errors with bubbles between them, so ``tb/error_unit_tb.sv`` drives
the unit alone (``make error-unit-check``). For 200,000 cycles each lane
carries a pair with a probability of 0.6, with the errors drawn from the edge
values (0, 1, 63, 64 and 65 of both signs, 181, 255, 256 and the ends of the
range) and from small and random ones. Each square, line and index is checked
three edges later against the saturated difference squared and shifted by
seven. It passes on release 2.0's and release 1.2's RTL (239,838 squares), and
a copy whose upper result gate forgot the last large error failed 91,618 of
them. It is one of ``make signoff``'s own checks and a step of ``make ci``.

Energy unit
~~~~~~~~~~~

Release 2.2 clocks the energy unit's upper accumulator bits and upper history
bits only while they can change, and moves its window bookkeeping and flags
behind gates of their own. ``tb/energy_unit_compare_tb.sv`` runs the unit
beside release 2.1's (``tb/energy_unit_reference.v``, written from that
release's source by ``make energy-unit-reference``) on the same stimulus and
compares every output bit in every cycle after the first reset, at 8 and 16
blocks (``make energy-unit-check``). The squares are mostly below 256, with
bursts of large and full-scale ones. Both lanes carry one line or two, blocks
split between the lanes, windows start and end, lines retire with and
without a square in the cycle, and the reset falls six times, five of them
during traffic. The bench counts each of these corners and fails when one
of them never happens. Each depth takes 800,037 cycles, 8,000,250 output
compares and about 7 seconds. A copy whose upper history gate forgot a large
block failed at cycle 900. A copy whose upper accumulator gate forgot
retirements still passes, because a retired line's next square is its
window's sample 0, which never reads the stale bits. It is one of ``make
signoff``'s own checks and a step of ``make ci``.

Parasitics against sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow extracts as sign-off does, and ``make
parasitics-correlation`` shows how close the two stay on the final layout.
It times the functional mode at slow and fast on the flow's own SPEF files
and the worst register clock-pin slew at the typical corner, then the same
figures with the flow's timer on sign-off's SPEF files, prints both beside
sign-off's figures from its report, so that a difference splits into the
extraction's part and the timer's, and compares the two extractions
net by net at each corner (total and median ratio of resistance and
capacitance, and the ten nets whose resistance differs most, with their
layers and vias). It builds nothing and runs after sign-off in ``make
signoff``. A missing or truncated SPEF, a report without a figure, a
corner without a sign-off SPEF or a loaded net without parasitics stops it
(a corner left out of the sign-off files and a missing figures file were
each seen to stop it).

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

``make check-outline`` holds the abstract LEF of either configuration to
release 1.1's (``tests/fixtures``), the outline fixed at RTL freeze, the
cell name aside. It compares the size,
the outline, each pin's shapes and the pins' order along each edge, the
notch's two inner edges counted as edges of their own. With ``--order`` it
holds only the pins, their edges and their order, which is how release 3.0's
abstract was held to release 2.2's (run w1); two swapped sample pins fail it.
``make check-floorplan`` holds each configuration to its own settings: the
class table's place (MX on the south edge or R270 at the east end), the
channels, the notch's clearance from the west half, the utilization band and
the pins' edges. On release 3.0's main layout with the derivative's
settings it failed on the table's place, the west channel and the band, and
on release 3.1's layouts (run n3) it failed on the bands of 58% and 62%
before they were widened to 60% and 64%.

Review cases
~~~~~~~~~~~~

``make review-cases`` runs eight directed cases from the review of release
3.0's plan (``tests/cases/review``, written from the reference model by
``generate_review_cases.py`` there) on the top-level testbench with the RTL,
as a step of ``make ci``. They show that a window's ``DETECT`` settings and
the shared job pipeline's deadline hold at window boundaries and under four
lines closing blocks together (design review R67 and R68), and ``storm``, a
long run of misplaced ``first`` samples on two lines, that no closing message
is lost (R66).

Supply feed points
~~~~~~~~~~~~~~~~~~

Sign-off's IR-drop analysis reads its feed points from
``signoff/power_sources.toml`` (``power_sources_h16.toml`` for the
derivative, whose outline and grid differ from release 3.0 on), which
``scripts/power_sources.py`` writes from each configuration's power grid DEF
(``make power-sources``): one point on every TopMetal1
strap where the chip's TopMetal2 straps are taken to cross it (integration
guide, section Power). ``make check-power-sources`` writes the file again in
memory from ``4_pdn.def`` and fails when the committed file differs, so a
changed grid cannot leave the analysis fed at points off its wires. It runs in
``make ci`` and ``make signoff``. Given a header name other than the DEF's
path (``--name``), the check failed with ``differs from what ... gives``.
