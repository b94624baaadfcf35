Interface of the impulse detector
=================================

The impulse detector compares each received sample of four VDSL2 lines with the
transform engine's replica of it, and tells the decoder which samples to erase.
This document gives everything that can be seen at the block's ports and
registers, fully enough to build a reference model and a testbench from it.
Sizes, pipeline and floorplan are in the design plan.

All times are in cycles of ``clk`` (88.32 MHz) unless a port says otherwise.
An edge is a rising edge of ``clk``. A transfer on a valid/ready stream happens
at an edge at which both valid and ready are high.

Ports
-----

Every input is sampled by a register at the boundary, and every output is driven
by a register, with no logic between the pin and the register. The exceptions
are ``axi_bready`` and ``axi_rready``, which pass one gate on their way to the
valid registers, because a valid must fall at the edge after its handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 88.32 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous at the pin
   * - ``sample_valid``
     - in
     - 2
     - clk
     - one bit a lane; lane 1 is valid only together with lane 0
   * - ``sample_ready``
     - out
     - 1
     - clk
     - ready for both lanes
   * - ``sample_data``
     - in
     - 32
     - clk
     - lane 0 in bits 15:0, lane 1 in bits 31:16, two's complement
   * - ``sample_line``
     - in
     - 4
     - clk
     - line of lane 0 in bits 1:0, lane 1 in bits 3:2
   * - ``sample_first``
     - in
     - 2
     - clk
     - the lane carries sample 0 of a window
   * - ``sample_window``
     - in
     - 4
     - clk
     - window number (two bits a lane), read only with ``sample_first``
   * - ``replica_valid`` ... ``replica_window``
     - 
     - as samples
     - clk
     - replica stream, same fields as the sample stream
   * - ``mark_erase_valid``
     - out
     - 1
     - clk
     - an erasure message is presented; there is no ready
   * - ``mark_erase_line``
     - out
     - 2
     - clk
     - line
   * - ``mark_erase_start``
     - out
     - 13
     - clk
     - first erased sample, as the index in the window
   * - ``mark_erase_length``
     - out
     - 9
     - clk
     - number of erased samples, 0 to 256
   * - ``mark_erase_last``
     - out
     - 1
     - clk
     - the window's list is closed by this message
   * - ``mark_erase_checked``
     - out
     - 1
     - clk
     - low only on the closing message of a retired window
   * - ``mark_tone_valid``
     - out
     - 1
     - clk
     - a tone flag message is presented; there is no ready
   * - ``mark_tone_line``
     - out
     - 2
     - clk
     - line
   * - ``mark_tone_group``
     - out
     - 8
     - clk
     - tones ``16*group`` to ``16*group+15``
   * - ``mark_tone_flags``
     - out
     - 16
     - clk
     - bit ``i`` flags tone ``16*group+i``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - aclk
     - AXI4-Lite slave: 14-bit byte address, 32-bit data, ``wstrb``, ``bresp``
       and ``rresp``; no ``prot``
   * - ``bist_en``
     - in
     - 1
     - clk
     - the chip's BIST controller takes the six memories
   * - ``bist_sel``
     - in
     - 3
     - clk
     - memory: 0 to 4 for delay-line banks 0 to 4, 5 for the class table
   * - ``bist_addr``, ``bist_din``, ``bist_bm``
     - in
     - 11, 64, 64
     - clk
     - address, write data and bit mask; the class table uses address bits 9:0
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - clk
     - memory enable, write enable, read enable
   * - ``bist_dout``
     - out
     - 64
     - clk
     - read data
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode: clock gates open under ``scan_en``, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - 
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - eight scan chains; ``scan_out`` is low in functional mode

In functional operation ``scan_mode`` and ``scan_en`` are low.

Windows and the delay line
--------------------------

Each line sends windows of 8,192 samples, numbered 0 to 8,191. Sample 0 carries
``first`` and the window number, which counts windows of the line modulo 4. Both
streams carry the same windows. The replica of a window carries the same window
number and starts at most 2,048 samples of that line after the window's last
sample. It may start earlier (see Replica side).

When both lanes are valid in one cycle, lane 0 comes before lane 1. Both lanes
may carry the same line, and then lane 1 holds the next sample of that line.

Each line has a ring of 2,560 words of four samples in the delay line. The
samples of a stored window are packed into consecutive words in arrival order,
with sample ``4j`` in bits 15:0 of the window's word ``j``. A window starts on a
new word, the one after the last word of the line's previous stored window.
After reset a line's first stored window starts at word 0. BIST keeps the
position, so the line's first stored window after BIST starts on the first
word that its input had not completed.
Word ``p`` of line ``l`` is held in bank ``(p + l) mod 5`` at row
``512*l + p div 5``. A window whose samples are not stored uses no words.

Input side
~~~~~~~~~~

After reset, and after BIST, a line ignores its samples until one with
``first`` arrives. From then on the line counts its samples:

- A sample with ``first`` starts a window with the number that it carries. If it
  does not fall on sample 0 (the line's previous window had fewer than 8,192
  samples), it is a misplaced ``first``. The line's ``MISPLACED`` counter
  counts it, whether or not the shortened window is stored, and a stored
  shortened window is retired (see below). Its last partial
  word is written with zeros in the missing samples. When both lanes of a
  beat carry a misplaced ``first`` of the same line, the counter counts
  both.
- After sample 8,191 the next sample starts the next window even without
  ``first``. Its window number is the previous one plus 1, modulo 4.

The line's enable (register ``ENABLE``) is read when a window starts. A window
that starts with the enable set is stored. Samples of a window that starts with
the enable clear are accepted and dropped, and its replica is dropped too.

Replica side
~~~~~~~~~~~~

A replica sample with ``first`` and window number ``w`` starts the replica of
window ``w`` of its line, if that window is stored and has not been retired.
The replica then runs for 8,192 samples, and each replica sample ``k`` is
compared with sample ``k`` of that window. Every other replica sample is
dropped: samples of a window that is not stored, was retired or has already
been compared, samples that follow sample 8,191 of a replica, and samples of a
line before its first replica ``first``. A replica ``first`` that arrives while
the line's previous replica is still running retires that window, which then
closes with ``checked`` low, whether or not the new ``first`` matches a stored
window. A replica that starts window ``w`` also retires every older stored
window of the line that is still waiting for its replica, since the engine has
skipped it. Their closing messages come before any message of ``w``.

A sender never starts a window with the number of one of the line's windows
that is still waiting or running. The outcome of that is not defined.

A replica may start before its window's last sample has arrived. Its samples
then wait for the words that they need, with ``replica_ready`` low, and the
wait is bounded (see Write back-pressure). A replica ``first`` may also be
accepted at the same edge as its window's sample 0 on the sample stream, with
or without ``first`` there, and it then starts that window.

The two lanes of a replica beat go on independently. A lane that has to wait
holds only the later samples of its own line, so a sample of another line in
the same beat or in the beat accepted after it is paired without waiting.
Only a replica ``first`` ever waits after it has been accepted, and with it
at most samples 1 to 3 of its own window.

Late and retired windows
~~~~~~~~~~~~~~~~~~~~~~~~

A stored window is late if its replica has not started when the input accepts
the sample that opens the ring word holding the window's sample 0 again. With
contiguous windows that is sample 2,048 of the next stored window. A replica
``first`` accepted at the same edge counts as in time.

A window is retired when it is late, when a misplaced ``first`` shortens it,
when a replica ``first`` cuts its replica short, when its replica stalls or
waits too long for the window's samples (Write back-pressure), when a
replica ``first`` waits too long for the window's first samples (Write
back-pressure), when the closing back-pressure has held the input too long
behind it (Closing back-pressure), and when BIST starts. A retired window sends no further intervals.
Its list is closed by a message with ``last`` high, ``checked`` low, and
``start`` and ``length`` zero, and its ``LATE`` counter counts it. Any
replica samples of it that come later are dropped up to the next ``first``.
Replica samples accepted up to and including the edge that retires their
window are compared, and the blocks that they complete are decided and sent
before its closing message. At BIST the outcome for replica samples accepted up to the edge that begins
cycle ``n+2`` is free (see BIST).

Every window's closing message comes after all other messages of that window
and after the closing message of the line's previous window. A late window
that is retired while the previous window's decisions are still in the
pipeline therefore closes after that window.

Closing back-pressure
~~~~~~~~~~~~~~~~~~~~~

The ``mark_erase_*`` port sends one message a cycle, but a run of short
windows can retire two windows in every beat, each with a closing message. So
that no closing message is lost, each line counts its open windows: stored
windows that have started and whose closing message has not yet been sent. A
window counts from the edge after the one that accepts its sample 0 and stops
counting at the edge after the one that loads its closing message onto the
outputs.

``sample_ready`` is low after every edge after which a line has 6 or more open
windows, and high again after the first edge after which every line has fewer
than 6, unless another rule holds it. With full windows and replicas within
their lag a line has at most four open windows (one being written, one
waiting for its replica, one being compared and one whose closing message is
on its way), so the rule holds the input only while windows are retired
faster than the port sends their closing messages, or while retired
windows wait behind an older window of their line that is still waiting
for its replica or being compared.

A window that waits for its replica, or whose replica has stopped, closes
only by lateness or by the write time-out, and both need input that this
rule may hold. So each line with 6 or more open windows counts the cycles in
which the input is held, ``sample_valid`` not zero and ``sample_ready`` low.
A cycle in which ``sample_valid`` is zero neither counts nor ends the count:
the sender may lower ``sample_valid`` while its beat waits and offer the beat
again later. The count starts again from zero when a replica sample of the
line is accepted (dropped samples count too), when the line has fewer than 6
open windows, and at BIST. When 256 cycles are counted, that line's oldest
open window that is not yet retired is retired: as a late window if its
replica has not started, and as a stalled one if its replica runs. Its
closing message and those of the retired windows behind it then leave in
order, and the input goes on. The hold therefore ends after 256 cycles in
which a beat was offered, in a row or not. A replica sample of the line
accepted near the end of the count may or may not come in time to prevent
it.

A beat's windows are counted at the edge after the one that accepts it, and
``sample_ready`` falls one edge later, so one more beat is accepted after the
beat that takes a count from 5 or less to 6 or more. Each lane can start a
window, so at two samples a cycle the counts can reach these values:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - lines with a window start in every lane
     - open windows of one line
     - open windows of all lines
   * - one line, on both lanes
     - 9
     - 9
   * - two lines, one lane each
     - 7
     - 14
   * - four lines
     - 7
     - 24

A line therefore never has more than 9 closing messages waiting, and the
port never more than 24. In a storm on one line the input then starts windows
at the port's rate of one a cycle, and the erasure decisions of the other
lines leave ahead of its closing messages (Erasure intervals, Port order).

Write back-pressure
~~~~~~~~~~~~~~~~~~~

A running replica protects the words of its window that it has not yet read
into its prefetch buffer. A write into such a word waits, and ``sample_ready``
falls once two words of any line are waiting to be written. If a line's write has
waited 256 cycles in a row with no replica sample of that line accepted
(dropped samples count too), the line's running replica is retired and its
words are released.

Reads of the delay line are prefetched up to four words ahead of each line's
replica. A refill is requested when the replica starts using a word, and the
word is in the line's buffer four edges after the bank grants it. Refills of a
running replica come first on a bank, then the first words of the next stored
window of each line, then writes.

``replica_ready`` is a register, so it cannot see the beat that is offered in
the same cycle, and one more beat can be accepted after the condition that
lowers it arises. The ready therefore falls ahead of time, at the edge after any of the
following is seen:

- a running replica, or one that starts in that cycle, could run short of
  words. The words still needed are those of every sample of its line that
  the block holds, of a beat that the present ready may accept and of a
  further beat with two samples of the line, and each must be in the
  buffer or on its way there within two edges. A replica that waits for its
  window's samples keeps the ready low this way.
- a lane waits, or the block holds a second beat behind the first,
- reset and BIST.

In a stream of two samples a cycle on one line whose window is stored well
ahead, the buffer always covers the next two beats, so the ready stays high.
A replica that runs a few words behind its window's input lowers the ready
for every line, since the next beat may carry any line.

If one line keeps the ready low for 256 cycles in a row, because its running
replica could run short of words or because a replica ``first`` of the line
waits for its window's first words, the line's running replica and the
window of each such waiting ``first`` are retired as a stalled replica is:
each closes with ``checked`` low, ``LATE`` counts it, and the later replica
samples of the line are dropped up to the next ``first``. The waiting
``first`` then leaves without starting a window. The other lines' replicas
then go on. The
ready falls a few samples before the replica reaches the last whole word
that the input has sent, so when the input stops, a block that ends within
the last eight samples of that word and the ones before it may or may not
be decided before the retirement. A test keeps such a line's input either moving, with a word at
least every 150 cycles, or stopped for good.

A replica ``first`` waits one cycle when the input accepts, in the same cycle,
a sample of that line that opens a ring word, carries ``first`` or skips a
stored window, because both sides would change the line's table of stored
windows at the same edge. This holds whether or not its window is stored
yet, so a ``first`` accepted at the same edge as its window's sample 0 starts
that window a cycle later. A ``first`` also waits while its window is being
chosen over skipped or retired windows of its line and until the window's
first words are in the buffer. While a ``first`` waits the ready is low,
and a wait for the window's first words counts towards the time-out above,
so a line whose input stops before its window's first word is complete
does not hold the other lines' replicas.

Detection
---------

For each compared replica sample ``k`` of line ``l`` (all values integers):

1. ``e = clamp(d - r, -32768, 32767)``, where ``d`` is the stored sample and
   ``r`` the replica sample, both signed 16 bits.
2. ``s = (e * e) >> 7``, 24 bits.
3. Block ``b = k >> 4`` (0 to 511). Its energy ``B[b]`` is the sum of ``s``
   over its 16 samples, 28 bits.
4. At block ``b`` the window sums are ``E1 = B[b]``,
   ``E4 = B[b-3] + ... + B[b]`` and ``E8 = B[b-7] + ... + B[b]`` (32 bits).
   Sums use only blocks of the current window, so ``E4`` exists from block 3
   and ``E8`` from block 7. The longest window is ``HISTORY_DEPTH`` blocks,
   which the design allows from 8 to 16 and sets to 8. The derivative
   ``impulse_detector_h16`` sets 16 (see Derivative at 16 blocks).

Each line keeps a floor ``F1``, ``F4`` and ``F8`` for each window length, 32
bits unsigned, across windows. Reset and a write that sets ``ENABLE`` from 0
to 1 clear the floors and start the line's warm-up. BIST keeps the floors, the
warm-up and the settings.

For each length ``L`` whose sum exists at block ``b``:

- The threshold is ``T_L = (F_L * factor) >> 4``, with the floor as it was
  before this block and ``factor`` the U4.4 value of the line's ``DETECT``
  register.
- ``E_L`` hits when ``E_L > T_L``. A hit counts only after warm-up, which
  lasts for the line's first 32 compared blocks after its floors were cleared.
- Its severity is the largest ``q`` from 0 to 15 with ``E_L > T_L * 2**q``.

Block ``b`` is flagged when any length hits. The line's hangover counter is then
set to ``hangover``. A block that is not flagged while the counter is above zero
is a hangover block, and the counter is decreased by one. The counter is zero at
the start of every window.

After the decision each floor whose sum exists is updated. The first sum of a
length after the floors were cleared sets the floor (``F_L = E_L``), whether
or not the block is flagged. Later, when the block is neither flagged nor a
hangover block, ``F_L = F_L + ((E_L - F_L) >>> shift)``, with the difference
signed and the shift arithmetic (rounding towards minus infinity). Flagged and
hangover blocks leave the floors alone, so that a burst does not raise them,
unless they belong to a long run.

A run is a line's flagged and hangover blocks in a row, counted over window
boundaries. A block that is neither flagged nor a hangover block ends it, and
so do reset and a write that sets ``ENABLE`` from 0 to 1. The 128th block of a
run and every later one update the floors by the rule above, as if they were
neither flagged nor hangover blocks. Without this a floor that is zero, or
that has fallen behind a steady rise of the noise, has every block flagged,
and no block is ever left to correct it.

The limit of 128 blocks (2,048 samples, a quarter of a window) is the same at
both depths. A burst of ``n`` blocks is flagged for at most ``n + L - 1``
blocks, since the longest sum still holds it ``L - 1`` blocks after its end,
and up to 15 hangover blocks follow. A burst as long as the longest sum thus
makes a run of at most 30 blocks at a depth of 8 and 46 at 16, and any burst
of up to ``128 - L - hangover`` blocks leaves the floors as they were: 118
blocks at 8 and 110 at 16 with the reset ``DETECT``, and 105 and 97 with a
hangover of 15. A rise of the noise that lasts longer is taken as the new
level.

For example, take the reset ``DETECT`` (shift 4, factor 4.0, hangover 2) on a
line whose blocks hold 1,248 (an error of 100), so that ``F1`` is 1,248. At a
window start the error steps to 1,000, and every block then holds 124,992.
Blocks 0 to 126 are flagged and leave the floors alone. Blocks 127 to 131 are
flagged and update them, which takes ``F1`` to 35,375, so block 132 sees a
threshold of 141,500 and is a hangover block, as is block 133. ``F4`` and
``F8`` follow in the same proportion, and from block 134 on the line is quiet.
A line whose floors were seeded at 0 and whose blocks then hold 1,248 is
flagged over the same blocks, with ``F1`` at 78, 151, 219, 283 and 343 after
blocks 127 to 131. Both lines flag 132 blocks of that window and none of the
next.

Until its first sum a floor is zero. Warm-up counts compared blocks, so when
windows are retired before a length's first sum exists (before block 7 for
``E8``), warm-up can end first. That sum then hits with severity 15, since
its threshold is zero, and sets the floor as above.

Erasure intervals
~~~~~~~~~~~~~~~~~

Every flagged or hangover block sends one interval. A flagged block that
follows a block that was neither flagged nor a hangover block (or that is
block 0) is the onset of a burst. Its interval starts ``guard`` blocks earlier,
but not before sample 0 of the window nor before the end of the window's last
interval, and ends with the block. Every other interval covers its own 16
samples. For example, with a guard of 4 a burst at block 2 sends
``start = 0, length = 48``, and at block 20 ``start = 256, length = 80``.

The message of block 511 has ``last`` high. If block 511 sends no interval, it
is a message with ``start`` and ``length`` zero. Every interval has
``checked`` high, and only the closing message of a retired window has it low.

Each erasure decision is at the ``mark_erase_*`` outputs at most 14 edges
after the edge that accepts the replica sample completing its block. Messages
of one line keep their order. Messages of different lines leave in any order.

Port order
^^^^^^^^^^

The port sends one message a cycle. The messages of each line wait in the
line's order, and in each cycle the port takes the next message of one line,
chosen by rank:

1. lines with an erasure decision waiting: an interval, or the message of
   block 511, whether it is next or behind closing messages of the line's
   earlier windows;
2. lines whose replica runs, whose next decisions are therefore on their way;
3. every other line with a message waiting: closing messages of retired
   windows only.

Lines of the same rank take turns, in the order of the line numbers from the
line after the one last served. So a storm of closing messages on some lines
never holds back the decisions of a line whose replica runs, nor the closing
messages of its earlier windows that its next decisions must follow.

Tone flags
~~~~~~~~~~

A window closed with ``checked`` high that has at least one flagged block has
a severity, the largest
severity of its hits. After its closing message the marker reads the line's 256
class-table rows in order and sends one ``mark_tone_*`` message a row, in
consecutive cycles: group ``g``, with flag ``i`` set when the class of tone
``16*g + i`` is at or below that window's severity. Streams of different lines
follow each other in the order of their windows' closing messages. The first
message of a stream leaves at most 16 cycles after the later of its window's
closing message and the last message of the stream before it. A line whose
stream has not started when its next request comes keeps the first request and
drops the second. A window that sends no stream, because its request was
dropped or because of ``tones_off`` (below), has no effect on the line's later
streams. A stream that BIST interrupts is not resumed.

Bit 1 of a line's ``ENABLE`` (``tones_off``) turns the line's tone streams
off. A window whose closing message leaves while the bit is set sends no
stream, and asks for none. Everything else stays as it is with the bit clear:
the window's intervals, its closing message, its severity and the counters
``WINDOWS``, ``BURSTS`` and ``FLAGGED``. A stream that has already been asked
for, queued or started when the bit is set is sent in full. With the bit
clear on every line the block behaves exactly as with no such bit.

The bit is read at the ``clk`` edge that loads the window's closing message
onto the ``mark_erase_*`` outputs, the edge after which ``mark_erase_valid``,
``mark_erase_last`` and ``mark_erase_checked`` are high for that window. A
write to ``ENABLE`` sets the bit's new value at the ``clk`` edge at which the
register file takes the write (see Register access timing). A closing message
loaded at that same edge still reads the value from before the write; one
loaded at a later edge reads the new value.

Registers
---------

The AXI4-Lite port reaches the registers in the lower 8 KB and the class table
in the upper 8 KB. Address bits 1:0 are ignored. Reads of an unused register
address return zero, writes to one are ignored, and both answer ``OKAY``.
Writes to ``ID`` and ``STATUS`` are ignored and answer ``OKAY`` as well.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - address
     - name
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - ``0x494D4432``
     - bits 31:8: identifier ``0x494D44``; bits 7:0: revision; read only
   * - ``0x0004``
     - ``STATUS``
     - ``0xF0``
     - bit 0: the memories are in BIST mode; bits 7:4: line ``l``'s warm-up
       is running (bit ``4+l``); read only
   * - ``0x0100 + 0x40*l``
     - ``ENABLE``
     - 0
     - bit 0: line ``l`` is enabled; bit 1 (``tones_off``): line ``l``
       sends no tone streams (see Tone flags)
   * - ``0x0104 + 0x40*l``
     - ``DETECT``
     - ``0x12404``
     - bits 3:0 ``shift`` (floor leak ``2**-shift``), bits 11:4 ``factor``
       (U4.4), bits 15:12 ``hangover`` (blocks), bits 19:16 ``guard``
       (blocks)
   * - ``0x0110 + 0x40*l``
     - ``WINDOWS``
     - 0
     - windows closed with ``checked`` high
   * - ``0x0114 + 0x40*l``
     - ``BURSTS``
     - 0
     - of these, windows with a flagged block
   * - ``0x0118 + 0x40*l``
     - ``FLAGGED``
     - 0
     - flagged blocks, counted as they are decided, also in windows that are
       retired later (hangover blocks not counted)
   * - ``0x011C + 0x40*l``
     - ``LATE``
     - 0
     - windows closed with ``checked`` low
   * - ``0x0120 + 0x40*l``
     - ``MISPLACED``
     - 0
     - misplaced ``first`` flags on the sample stream
   * - ``0x2000 + 8*row``
     - class table
     - none
     - row ``row`` (0 to 1,023) bits 31:0; ``+4`` gives bits 63:32

The counters are 16 bits wide, stop at ``0xFFFF`` and are cleared by any write.
``MISPLACED`` can count two in one beat (see Input side), and then stops at
``0xFFFF`` as well, so ``0xFFFE`` plus two reads ``0xFFFF``.
A counter counts at an edge between the completion of what it counts (the
replica sample that completes a flagged block, or a window's closing) and the
edge after the message that reports it. A write or read of the counter taken
between the two may see the count before or after it. ``MISPLACED`` counts at
the second edge after the edge that accepts the sample.
Row ``256*l + g`` of the class table holds tones ``16*g`` to ``16*g+15`` of line
``l``, four bits a tone, with tone ``16*g`` in bits 3:0. Writes to ``DETECT``
and to the table use ``wstrb`` as a byte mask. The table is not reset, and
must be loaded before a line is enabled and again after every BIST run.

Identifier and revision
~~~~~~~~~~~~~~~~~~~~~~~

Bits 31:8 of ``ID`` are the fixed identifier ``0x494D44`` ("IMD" in ASCII).
Bits 7:0 are the block's revision, which is ``0x32`` for release 1.2, so the
register reads ``0x494D4432`` ("IMD2"). Release 1.1 read ``0x494D4431``
("IMD1"). Release 1.0 had no revision field and read ``0x494D4430``.

The revision is not held in a register. Each of its bits is driven by a tie
cell of its own, and every bit has a tie-high and a tie-low cell in the layout,
of which the bit's net reaches one. A metal fix sets the revision by moving the
net of each bit that changes from one cell of its pair to the other, in the
metal layers below TopMetal1 and their vias. The base layers stay as they are,
so a fix made in
metal alone can still be told apart by software. For example, a fix that makes
the revision ``0x32`` moves bit 0 to its tie-low cell and bit 1 to its tie-high
cell, and ``ID`` then reads ``0x494D4432``. Release 1.2 is that fix.

Fields of ``ENABLE``
~~~~~~~~~~~~~~~~~~~~

Bits 0 and 1 of ``ENABLE`` are separate fields. A write with ``wstrb`` bit 0
set writes both, and one with ``wstrb`` bit 0 clear leaves both as they are. Bits 31:2 read as zero and ignore writes. A write that
keeps bit 0 at 1 leaves the line enabled and clears nothing; only a write that
sets bit 0 from 0 to 1 clears the floors and starts the warm-up (see
Detection). A write of bit 1 alone therefore changes neither the line's enable
nor its floors or warm-up. Core reset clears both bits. AXI reset alone leaves
both as they are, like every other setting.

Register access timing
~~~~~~~~~~~~~~~~~~~~~~

While the register file is idle and no core reset is requested, it takes a
write at the third ``clk`` edge after the ``aclk`` edge that completes the
write's later handshake on AW or W. That ``aclk`` edge is also a ``clk`` edge
and is not counted: with the handshake at edge ``h``, the write is taken at
edge ``h+3``, and the written value holds from that edge on. A register read
samples the register at the same edge after its AR handshake.

Settings switch points
~~~~~~~~~~~~~~~~~~~~~~

Bit 0 of ``ENABLE`` is read at each window's sample 0 on the sample stream
and is kept with the window. ``DETECT`` is copied at the fifth edge after the
edge that accepts the replica's ``first``, later by as many edges as the
``first`` is held (see Write back-pressure), and holds for that whole window,
including the thresholds of its block 0. A write whose response has been sent
is seen by every later switch point, and a write whose address has not yet
been accepted by none. Between the two the outcome is free, so a test keeps
writes at least 32 cycles away from a switch point of the line that they
change.

A write that sets bit 0 of ``ENABLE`` from 0 to 1 clears the line's floors and
starts its warm-up at the edge at which the register file takes it. A block of
that line whose completing replica sample is accepted within 32 cycles of that
edge may be decided and may update the floors either before or after the
clear, so a test keeps such writes at least 32 cycles away from the line's
block completions.

Bit 1 of ``ENABLE`` has an exact switch point instead: the edge that loads the
window's closing message (see Tone flags), against the edge at which the
register file takes the write (see Register access timing). Its outcome is
never free.

AXI transfers
~~~~~~~~~~~~~

The slave serves one transfer at a time. It accepts a write's address and data
in either order or together, and then answers on the B channel. A read is
accepted on AR and answered on R. When a read and a complete write wait at the
same time the write goes first. Accesses to the class table wait while the
marker reads the table, since the marker comes first, so an access can wait for
up to four tone streams (1,024 cycles). From cycle ``n+2`` until cycle ``x+8``
of a BIST run (see BIST) a class-table access that has not reached the table
answers ``SLVERR`` at once and has no effect.

Resets
------

Each reset pin passes through a two-stage synchronizer on its own clock, so
each domain enters and leaves reset at its own clock edges. In scan mode the
synchronizers are bypassed.

Core reset alone. Two edges after ``rst_n`` falls the core's reset request is
raised. From then on the registers accept no new AXI request, and every AXI
transfer not yet answered when the request is raised, including a write whose
address came before and whose data came after, completes with ``SLVERR``. A
write that the registers took before the request has had its effect, which
the core reset then clears. A class-table write that reached the memory before
the request stays written, since the table is not reset. The AXI ready outputs
fall at the next ``aclk`` edge. Four edges after the request the core reset is
applied. It clears all core state: the delay line's pointers and
buffers, accumulators, history, floors, detector and marker state, settings and
counters, but not the memories' contents. While it lasts ``sample_ready``,
``replica_ready`` and the AXI ready outputs are low and no mark is sent. When
``rst_n`` rises the core leaves reset two edges later, and every line waits for
its next ``first`` on both streams. The AXI ready outputs stay low until
their valid is offered, and once the core has left reset an offered request is
accepted within four ``aclk`` cycles.

AXI reset alone. ``axi_slave`` returns to idle and drops any transfer in
progress without answering it. The core keeps running with its settings. A
transfer whose handshake (a write's later one) completed before ``aresetn``
fell is finished by the registers, and its answer is dropped. One whose
handshake completes at the second ``aclk`` edge after the fall or later is
dropped with no effect. At the first edge after the fall either can happen,
since the pin is asynchronous. After release the slave raises no ready until
the core side is idle, so the first transfer after a release gets its own
answer.

BIST
----

The BIST port has no ready, so its timing is fixed. Cycle ``n`` is the cycle in
which ``bist_en`` rises.

- From cycle ``n+2`` on, ``sample_ready`` and ``replica_ready`` are low, no
  new memory access starts, and every stored window is retired (each line
  closes its open lists). Tone streams stop from cycle ``n+3``, and queued
  tone streams that have not started are dropped. A window whose closing
  message is on the ``mark_erase_*`` outputs in any cycle from ``n+2`` to
  ``x+8`` asks for no tone stream.
- The memories enter BIST mode in cycle ``n+6``, and ``STATUS`` bit 0 is set.
- The controller presents its first request in cycle ``n+8`` or later. A
  request is one cycle with ``bist_men`` high and ``bist_wen`` or ``bist_ren``
  high, with ``bist_sel``, ``bist_addr``, ``bist_din`` and ``bist_bm``.
  A bit is written where ``bist_bm`` is 1.
- A read presented in cycle ``m`` has its data on ``bist_dout`` in cycle
  ``m+4``, where it stays until the next read's data replaces it.
- The controller lowers ``bist_en`` no earlier than the cycle after its last
  request. Cycle ``x`` is the cycle in which it falls. The memories leave BIST
  mode in cycle ``x+6``, and functional operation resumes in cycle ``x+8``,
  with ``sample_ready`` and ``replica_ready`` high from cycle ``x+9``.
  Every line then waits for its next ``first``, and the class table must be
  loaded again.

BIST works with the core held in reset. Outside BIST, the memories are in
functional mode within eight cycles of ``clk`` starting, whatever the state of
the BIST registers at power-up.

Scan
----

With ``scan_mode`` and ``scan_en`` high the tester drives ``clk`` and ``aclk``
with one 25 MHz clock. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``.
Every clock gate is open, the reset synchronizers are bypassed, and no memory
is enabled while ``scan_en`` is high.

Derivative at 16 blocks
-----------------------

``impulse_detector_h16`` is the same block with a history depth of 16 blocks,
the depth that the block implementation specification plans. It has the same
ports, pin edges and pin order, clocks, modes, port timing, registers and
behaviour as ``impulse_detector``, and everything above holds for it with these
changes. From release 3.0 on the two have different outlines and pin positions,
which the integration notes give.

=======================  ==========================  ===================================
Item                     ``impulse_detector``        ``impulse_detector_h16``
=======================  ==========================  ===================================
``HISTORY_DEPTH``        8                           16
longest window sum       ``E8``, from block 7        ``E16 = B[b-15] + ... + B[b]``,
                                                     from block 15
its largest value        8 x 2**27 = 2**30           16 x 2**27 = 2**31
longest floor            ``F8``                      ``F16``
``ID``                   ``0x494D4432`` ("IMD2")     ``0x494D4832`` ("IMH2")
cell name in all views   ``impulse_detector``        ``impulse_detector_h16``
=======================  ==========================  ===================================

A square is at most ``(32768 * 32768) >> 7 = 2**23``, so a block's energy is
at most ``2**27`` and ``E16`` at most ``2**31``, which still fits the 32-bit
unsigned sums and floors. Note that the difference ``E16 - F16`` of the floor
update then spans ``-2**31`` to ``+2**31`` and needs 33 bits. The threshold
``T16 = (F16 * factor) >> 4`` can exceed 32 bits (up to ``2**31 * 255 / 16``),
as ``T8`` can. The comparisons take it at its full value, so a sum never hits
a threshold of ``2**32`` or more. A first sum ``E16`` exists only from block
15, so the case above of warm-up ending before the first long sum needs
windows retired before block 15.

Software tells the two apart by ``ID[31:8]``, ``0x494D44`` or ``0x494D48``.
Bits 7:0 are the revision in both, set by the same tie cells. With a longer
window a single loud block keeps ``E16`` above its threshold for up to 16
blocks, so ``FLAGGED`` can count up to twice as many blocks for the same
burst, and the burst sends up to twice as many intervals. The latency bound,
the rates and the register timing are those of the main configuration.
