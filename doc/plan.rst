Design plan of the impulse detector
===================================

The impulse detector finds bursts of impulse noise on four VDSL2 lines and
tells the decoder which samples and tones to erase. It keeps every received
sample in a delay line until the transform engine returns the remodulated
replica of it, squares the difference and sums that error energy in blocks of
16 samples. Sliding sums over 1, 4 and 8 blocks are compared with a noise
floor that each line tracks, and every block above its threshold becomes an
erased interval at the ``mark_erase_*`` port. After a window with a burst the
block also streams per-tone erasure flags, read from a table of tone
sensitivity classes. The chip carries two instances, each serving four lines.

The block is one flat level, ``impulse_detector``. Its ports and registers
are specified in *Interface of the impulse detector*, and this plan says how
it is built.

Data flow
---------

Samples arrive two a cycle on two lanes, each lane with its own line tag.
``sample_in`` packs four samples of one line into a 64-bit word and keeps it
in the line's write buffer of two words until ``delay_line`` writes it to the
line's next ring word. The start table in ``sample_in`` records where each
window begins. ``delay_line`` prefetches the words of the window whose replica
is due into a buffer of four words per line.

The replica comes back on two lanes of its own, at most 2,048 samples after
the window's end. ``replica_in`` matches a replica to its stored window by the
2-bit window number and pairs every replica sample with the head of its
line's prefetch buffer. ``error_unit`` subtracts, saturates and squares in two
lanes. ``energy_unit`` adds the squares into block sums and sliding sums,
``detector`` compares them with thresholds made from the floors, and
``marker`` turns each decision into an erasure message and sends the tone
flags.

As an example, take a line at its average 0.4 samples a cycle whose replica
starts 1,000 samples after the window's end. Each sample then waits 9,192
samples of its line in the delay line, about 23,000 cycles, and its erasure
decision leaves at most 14 edges after the replica sample that completes its
block.

Rates and sizes
---------------

=====================  ==========================  =====================================
Quantity               Value                       Derivation
=====================  ==========================  =====================================
core clock             88.32 MHz, 11.322 ns        2.5 times 35.328 MS/s
AXI clock              44.16 MHz, 22.644 ns        core clock divided by two
sustained input        1.6 samples a cycle         4 x 35.328 MS/s / 88.32 MHz
peak input             2 samples a cycle           two lanes
one line, average      0.4 samples a cycle         35.328 / 88.32
window                 8,192 samples               2,048 words, 512 blocks
replica lag            up to 2,048 samples         512 words
ring per line          2,560 words                 window plus lag, 10,240 samples
delay line             10,240 words of 64 bits     4 x 2,560 = 5 banks x 2,048, no spare
bank accesses, peak    1 a cycle over 5 banks      0.5 writes plus 0.5 reads
class table            1,024 words of 64 bits      4 lines x 4,096 tones x 4 bits
square of the error    31 bits, 24 kept            16-bit error, 32,768 squared is 2^30
block sum              28 bits                     16 x 2^23 = 2^27
sum over 8 blocks      31 bits                     8 x 2^27 = 2^30
block rate, one line   one every 8 cycles          16 samples at 2 a cycle
tone stream            256 cycles a window         1,024 rows / 4 lines
=====================  ==========================  =====================================

``HISTORY_DEPTH`` is the number of block sums that each line keeps, and the
longest sliding window equals it. The block implementation specification
plans 16 and accepts 8 to 16. The first synthesis came to about 64,000 cells,
twice the estimate of 30,000, so the depth is set to 8, the nearest the
accepted range comes to the estimate (run p1 in the run records). On otherwise
equal RTL the smaller depth saves 1,307 cells, 56,321 at ``c5a6bd4`` against
55,014 at ``fc8430d``, 1,114 of them in the energy unit. Most of the excess
therefore lies elsewhere (see Size below).

Units
-----

=======================  =========================================================
Module                   Job
=======================  =========================================================
``impulse_detector``     top level, wiring, reset synchronizers, memory instances
``sample_in``            sample lanes, packing, window counting, start table
``delay_line``           bank scheduler, prefetch buffers, write protection,
                         lateness, stalled-replica timeout, retirements
``replica_in``           replica lanes, window matching, pairing (edges 0 and 1)
``error_unit``           two lanes of subtract, saturate and square (edges 1 to 3)
``energy_unit``          block sums, history, sliding sums (edges 4 and 5)
``detector``             floors, thresholds, decision, hangover, guard, severity
``marker``               message queue, closing messages, tone flags, class table
``axi_slave``            AXI4-Lite slave on ``aclk``, one transfer at a time
``registers``            settings, counters, ``ID``, ``STATUS``, reset request
``bist_port``            shared SRAM BIST port, entry and exit sequence
``sram_2048x64``         wrapper of ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
``sram_1024x64``         wrapper of ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
``clock_gate``           wrapper of ``sg13g2_slgcp_1``, test enable from ``scan_en``
``reset_sync``           two-stage reset synchronizer, bypassed in scan mode
=======================  =========================================================

Size
----

The block implementation specification estimates about 30,000 standard
cells, which the plan takes as 0.68 mm2 of cells (see Floorplan). The locked
limits set the planned size to 60,000 cells, twice the estimate, as a ceiling,
and sign-off's size check allows up to 1.5 times that. Synthesis of the RTL
frozen at ``db2c019`` gave 51,710 standard cells and the six macros, 51,716 in
all (run s4). The port isolation and the window table's gating added 1,163
cells, for 52,873 standard cells (run s5). That is 1.8 times the estimate and
well inside the ceiling. The cells take 0.873 mm2, only 28% more than the
estimate, because the average cell is 16.5 um2 against the 22.7 um2 that the
estimate implies. The 9,664 flip-flops alone take 0.473 mm2.

The table gives each unit at the first synthesis of the whole RTL (commit
``5ea8e68``, ``HISTORY_DEPTH`` 16) and at the last RTL (commit ``2fd200a``,
which isolated the input ports and gates the window table a line at a time,
and whose netlist is that of run s5). ``make unit-size`` prints it from the
synthesized netlists named in ``UNIT_NETLISTS``. Synthesis keeps unit names
only on registers and clock gates, so every other gate is counted with the
units of the cells that it drives, and shared evenly where it drives several.
The bank rows therefore also hold the delay line's address and write-data
selection for that bank, about 600 cells each, beside the wrapper's own 142
flip-flops and two clock gates. Run p1 recorded 64,108 cells for the RTL of
``910d407``, which synthesis now maps to 62,792 cells, and it split the units
another way, so its figures by unit differ from these.

.. list-table::
   :header-rows: 1

   * - unit
     - 5ea8e68 cells
     - 5ea8e68 flip-flops
     - 5ea8e68 area (um2)
     - 2fd200a cells
     - 2fd200a flip-flops
     - 2fd200a area (um2)
   * - u_detector
     - 16,249
     - 1,562
     - 209,098
     - 15,514
     - 1,691
     - 207,581
   * - u_energy_unit
     - 12,910
     - 2,516
     - 214,236
     - 6,456
     - 1,620
     - 125,576
   * - u_sample_in
     - 10,087
     - 1,602
     - 155,166
     - 9,925
     - 2,332
     - 183,757
   * - u_delay_line
     - 7,172
     - 1,357
     - 121,162
     - 5,619
     - 1,378
     - 107,708
   * - u_error_unit
     - 5,044
     - 256
     - 59,239
     - 4,142
     - 257
     - 49,841
   * - u_registers
     - 3,226
     - 585
     - 53,668
     - 3,241
     - 585
     - 53,835
   * - u_marker
     - 1,653
     - 334
     - 27,916
     - 1,611
     - 334
     - 27,730
   * - u_replica_in
     - 1,525
     - 158
     - 20,503
     - 1,088
     - 159
     - 16,352
   * - bank1
     - 1,005
     - 142
     - 15,184
     - 742
     - 142
     - 12,518
   * - bank4
     - 928
     - 142
     - 14,423
     - 761
     - 142
     - 12,700
   * - bank3
     - 922
     - 142
     - 14,296
     - 754
     - 142
     - 12,630
   * - bank2
     - 900
     - 142
     - 14,056
     - 751
     - 142
     - 12,619
   * - bank0
     - 869
     - 142
     - 13,843
     - 725
     - 142
     - 12,371
   * - u_bist_port
     - 553
     - 225
     - 14,471
     - 717
     - 225
     - 15,954
   * - u_axi_slave
     - 498
     - 160
     - 10,805
     - 566
     - 160
     - 11,375
   * - class_table
     - 242
     - 205
     - 10,392
     - 243
     - 205
     - 10,399
   * - axi_reset_sync
     - 2
     - 2
     - 98
     - 2
     - 2
     - 98
   * - core_reset_sync
     - 2
     - 2
     - 98
     - 2
     - 2
     - 98
   * - top level
     - 15
     - 4
     - 273
     - 14
     - 4
     - 275
   * - standard cells
     - 63,802
     - 9,678
     - 968,926
     - 52,873
     - 9,664
     - 873,417
   * - macros, not in the total
     - 6
     -
     -
     - 6
     -
     -

The plan carries the estimate as a total only, so each large unit is compared
here with what it holds.

``detector`` (15,514 cells, 1,691 flip-flops) is the largest unit. Each line
keeps three 32-bit floors and three 33-bit thresholds, 780 flip-flops for the
four lines, and the decision stage compares the line's three sums with its
thresholds, which takes twelve 33-bit comparators. The job pipeline behind the
decision has one datapath per window length, each with a 33-bit difference, a
shift by 0 to 15 places, a 32-bit add, two leading-one encoders, two 32 x 4
multipliers and a shifted compare for the severity. Every stage also selects
its line's sums, floors and thresholds out of four. None of this depends on
``HISTORY_DEPTH``.

``sample_in`` (9,925 cells, 2,332 flip-flops) holds per line a queue of four
64-bit words, a 64-bit stage word and a 48-bit packing word, where the plan
counted a write buffer of two words. With the start table's 12-bit start words
and the per-line copies of the 32-bit port register, that is 1,792 flip-flops
of data. The front end's re-pipelining for timing added 730 flip-flops to the
1,602 of the first synthesis, and the port isolation and the window table's
line gates about 700 cells.

``energy_unit`` (6,456 cells, 1,620 flip-flops) keeps ``HISTORY_DEPTH`` block
sums of 28 bits per line, 896 flip-flops at a depth of 8, and the block
accumulators and the 1-, 4- and 8-block sums with their adders. At the first
synthesis it had twice the history and a hold multiplexer in front of its
history and sum registers, 12,910 cells in all. Clock gates matched to the
writes (``00ad833``) removed the multiplexers, and the depth of 8 took 1,114
cells and 896 flip-flops off the unit.

``delay_line`` (5,619 cells and 1,378 flip-flops, with about 3,000 cells more
in the bank rows) holds the prefetch buffer of four 64-bit words per line,
1,024 flip-flops. It fills the buffers from the read data of five banks and
picks each bank's address and write word out of four lines.

``error_unit`` (4,142 cells) squares two 16-bit differences a cycle, in two
halves over two edges. ``registers`` (3,241 cells) holds twenty saturating
16-bit counters, the 80 bits of ``DETECT`` and the class table's 128-bit write
staging.

Memories
--------

================  ====================================  ===============  ============
Instance          Macro                                 Size (um)        Use
================  ====================================  ===============  ============
``bank0..bank4``  ``RM_IHPSG13_1P_2048x64_c2_bm_bist``  784.48 x 626.70  delay line
``class_table``   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  784.48 x 336.46  tone classes
================  ====================================  ===============  ============

Word ``p`` of line ``l`` is held in bank ``(p + l) mod 5`` at row
``512*l + p div 5``. Consecutive words of a line rotate over the five banks,
so a line at two samples a cycle visits each bank once in ten cycles, and four
lines that run in step use four different banks. For example, ring word 1,234
of line 2 is in bank 1 at row 1,270. The same word of lines 0, 1 and 3 is in
banks 4, 0 and 2 (rows 246, 758 and 1,782).

Row ``256*l + g`` of the class table holds tones ``16*g`` to ``16*g+15`` of
line ``l``, four bits a tone. Tone 1,000 of line 3 is tone 8 of group 62, so
it sits in bits 35:32 of row 830, which AXI reaches at bits 3:0 of
``0x39F4``.

Both macros have all pins on one long edge and block Metal1 to Metal4. At the
slow corner the 2048x64 macro takes 9.05 ns from clock to data. With 5% OCV
and 0.34 ns of uncertainty that is about 9.84 ns of the 11.322 ns period, so
the read data goes straight into a capture register at the pin edge, with no
logic in between. A request presented in cycle ``c`` is in the wrapper's input
registers at edge ``c+1``, reaches the macro at edge ``c+2`` and is captured at
edge ``c+3``. The input registers also sit at the pin edge. The macros need
0.85 ns of hold on the address and 1.05 to 1.21 ns on data and mask at the
slow corner, and the hold buffers for that are part of the cell estimate.
``A_BM`` of the banks and ``A_DLY`` are tied high, and ``A_BIST_CLK`` takes
``clk``. While ``scan_en`` is high the wrappers hold ``A_MEN`` and
``A_BIST_MEN`` low. The kit characterizes the macros' fast view at -55 C and
the cells' at -40 C, so the sign-off configuration pairs them by hand.

Delay line
----------

The scheduler grants one access per bank per cycle and at most one read per
line. Refills of a running replica come first, then the first words of each
line's next stored window, then writes. At peak the five banks see one access
a cycle between them, so a lost grant is rare.

A refill is requested when the replica starts using a word, and the word is in
the prefetch buffer four edges after its grant. At two replica samples a cycle
one line uses a word every two cycles. Two words would give exactly the four
cycles that a refill takes, with no room for a lost grant, so we keep four
words, which leaves four cycles of slack. ``replica_ready`` is a register, so
it falls ahead of time, when a running replica could run short of readable
words for the beats that may still come, and every replica sample that is
accepted is then paired without waiting (only a replica ``first`` can wait).
A replica that runs close behind its window's input therefore lowers the
ready for every line, and one that keeps it low for 256 cycles is retired,
so that a line whose input stops cannot hold the others. A replica ``first``
that waits for its window's first word counts the same way, and its window is
retired with the line's running replica.

The ring has no spare words. Word ``p`` of window ``N`` is overwritten by
samples 2,048 to 2,051 of window ``N+1``, so a write into a word that a running
replica has not read yet waits, and ``sample_ready`` falls while any line's
write buffer is full. Both streams carry the same average rate, so this
back-pressure is short. A replica that stops midway would hold it forever, so
a started window is retired when its line's write has waited 256 cycles with
no replica sample of that line. That is far longer than a pause of a healthy
replica stream. The closing back-pressure can hold the input before any
write waits, behind a window whose replica has stopped or never came, and
then nothing would make that window late or stall its write. So the sample
input also counts the cycles in which a beat is offered while a line has six
open windows and no replica sample of that line comes, and after 256 of them
it retires the line's oldest window that is not yet retired.

The start table keeps four entries per line, indexed by the window number,
each with the start word, whether the window is stored (the enable at its
start) and its state. A stored window is late when the input accepts the
sample that opens the ring word of the window's sample 0 again. The ring holds
512 words beyond one window, so with contiguous windows that is sample
4 x 512 = 2,048 of the next window. A late window is retired, counted and
closed by a zero-length message with ``mark_erase_checked`` low. A replica
pairs only with its own stored window, so a missing or extra replica costs one
window and never shifts the pairing. Closing messages of a line leave in
window order.

Pipeline and latency
--------------------

The block implementation specification (Known risks) bounds the erasure
decision to 14 cycles after the edge that accepts the replica sample completing
its block. Edges are counted from that acceptance.

========  ========================================================  ==============================
Edge      Stage                                                     Unit
========  ========================================================  ==============================
0         replica input register                                    ``replica_in``
1         pair with the prefetched sample, subtract, saturate       ``replica_in``, ``error_unit``
2         square, first half, operands isolated when idle           ``error_unit``
3         square, second half, drop 7 bits                          ``error_unit``
4         block accumulate, both lanes of a line in one cycle       ``energy_unit``
5         sliding sums, running sums plus new block less old block  ``energy_unit``
6         compare with thresholds, decide, hangover                 ``detector``
7         interval with the look-back guard                         ``detector``
8         ``mark_erase_*`` output register, no queueing             ``marker``
9 to 11   queueing behind other lines' messages, worst case         ``marker``
12 to 14  margin
========  ========================================================  ==============================

The two lanes can close blocks of two lines in one cycle, and all four lines
within two cycles. The next block of any of them is then at least eight cycles
away, and the port sends one message a cycle, so the fourth decision leaves
at edge 10. A closing message of a retired window in the same queue can add
one edge, which gives edge 11 and three edges of margin. A long run of
misplaced ``first`` samples retires windows faster than the port sends their
closing messages, so the input is held while a line has six open windows
(*Interface of the impulse detector*, Closing back-pressure).

Closing messages of a line's earlier windows must leave before its next
decision, and other lines can keep the port busy with closings of their
own. Plain turns over the four lines would give each of those messages a
full turn of the port, three edges or more each. The port therefore takes
lines by rank
(*Interface of the impulse detector*, Erasure intervals, Port order): a line
with a decision queued first, then a line whose replica runs, then lines
with closings alone. A line's closings then leave one a cycle from the
start of its next replica, at least eight cycles before that replica's
first decision, unless other lines of the same rank share the port. The
model's estimate of the port (``mark_port``) gives at most edge 13 where all
four lines end a compared window together with five retired windows each,
the most that the open-window limit allows when several lines start
windows, and edge 9 for one line with seven. It is an estimate by
transaction, not a proof over all input.

The floor update, the threshold multiply and the severity run after the
decision and stay off this path. New thresholds must be ready eight cycles
after a block closes, even when all four lines close blocks together, so
there is one multiplier per window length, shared by the lines. The job
grant is round robin over the lines and serves all of a line's requests at
once, so a job waits at most three cycles and its thresholds are written four
edges after the grant, by edge 13, one edge before that line's next decision
at two samples a cycle. A block
boundary can fall between lane 0 and lane 1 of one line. The accumulator then
closes block ``k`` with lane 0's square and opens block ``k+1`` with lane 1's.

Settings switch points
----------------------

The two streams reach a window's start up to 10,240 samples apart, so every
setting has one switch point. The enable is read at the window's sample 0 on
the sample stream and kept in the start table, and the replica of a window
that was not stored is dropped. ``DETECT`` is copied at the fifth edge after
the edge that accepts the replica's ``first``, later by as many edges as the
``first`` is held (*Interface of the impulse detector*, Write back-pressure),
and holds for that whole window, including the thresholds of its block 0. The
detector takes the copy at the energy unit's window start, which comes with
the window's first square. The floor shift switches only at the new window's
block 0 decision, so the old window's block 511 still updates with its own
shift, and a ``first`` that comes after block 511 raises a recompute of the
line's thresholds with the new factor. After reset, and after a write that sets ``ENABLE`` from 0 to 1, a
warm-up seeds the floors and declares no burst.

Clocks, resets and modes
------------------------

===============  ==================  ===========  ======
SDC clock        Source              Period (ns)  Mode
===============  ==================  ===========  ======
``core_clk``     port ``clk``        11.322       func
``axi_clk``      port ``aclk``       22.644       func
``scan_clk``     ``clk``, ``aclk``   40.0         shift
===============  ==================  ===========  ======

``core_clk`` and ``axi_clk`` are synchronous with aligned rising edges and are
timed together, with 340 ps of setup and 50 ps of hold uncertainty and 5% OCV.
Setup is closed at the slow corner and hold at slow and fast. Only
``axi_slave`` runs on ``axi_clk``. It hands each request to ``registers`` as a
level held until acknowledged, because a one-cycle pulse on ``core_clk`` can
fall between two ``aclk`` edges, and every crossing has a full core period.
The ``clk`` tree reaches about 2.5 mm from its root at the south gap while
``axi_slave`` sits at the root, so the ``aclk`` tree is built to the ``clk``
tree's insertion delay, and both latencies are reported after every tree
build.

Each reset pin has a two-stage synchronizer on its own clock, so each domain
enters and leaves reset at its own edges. A core reset is announced before it
is applied. The synchronized request stops ``registers`` taking new AXI
requests, the AXI ready outputs fall at the next ``aclk`` edge, and the core
reset is applied four cycles after the request. Transfers accepted before
then complete with ``SLVERR``. An AXI reset alone returns ``axi_slave`` to
idle while the core runs on.

Each reset reaches its registers' ``RESET_B`` pins through a buffer tree of
its own, built in placement before the electrical repair. The registers are
cut into groups of at most eight by place, a buffer goes to the centre of
each group, and the buffers are grouped again in the same way up to a single
buffer at the top. A chain of repeaters, one every 600 um, carries the reset
from beside its driver to the top of the tree. Each level of a tree is one
buffer size, the smallest that keeps the slew at its loads under 0.3 ns at
the slow corner and drives no more wire than its size allows, because a long
and weakly held reset wire can be flipped by a neighbour's edge. Later
repairs leave the trees alone, so every register of a reset sits at the same
depth:

=================  =================================  =========  =======  =====
Reset              Driver                             Registers  Buffers  Depth
=================  =================================  =========  =======  =====
``core_rst_n``     scan bypass multiplexer            3,023      443      9
``axi_reset_n``    scan bypass multiplexer            20         5        3
``reset_release``  gate of the request and scan mode  4          2        2
=================  =================================  =========  =======  =====

In run s9 the core reset's release reaches each register 2.06 to 2.50 ns
after its clock at the slow corner, a spread of 0.44 ns, and recovery has
8.05 ns of slack (``make reset-report``). In run s7,
where repair had strung the same reset along chains of up to 19 buffers,
mostly ``sg13g2_buf_1``, the spread was 3.53 ns and the recovery slack
5.04 ns.

Port budgets
------------

The budgets are the specification's, against the mean clock arrival at the
port registers. Every port is registered at the boundary. The last column is
what is left inside the block before OCV (period less budget less 0.34 ns).

=========================  ============  ==============  ===============  ===========
Ports                      Clock         Input (ns)      Output (ns)      Inside (ns)
=========================  ============  ==============  ===============  ===========
``sample_*``               ``core_clk``  4.5             4.5 (ready)      6.48
``replica_*``              ``core_clk``  4.0             4.0 (ready)      6.98
``mark_*``                 ``core_clk``                  6.2              4.78
``bist_*``                 ``core_clk``  4.5             4.5              6.48
``axi_*``                  ``axi_clk``   10.0            10.0             12.30
``scan_in``, ``scan_out``  ``scan_clk``  10.0            10.0             29.66
=========================  ============  ==============  ===============  ===========

The marks have the least room, so the ``mark_*`` output registers sit at the
east edge. Inputs are driven by ``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``)
and every output drives 20 fF.

Power
-----

An estimate from the kit's Liberty tables puts full-load standard-cell power
at 6 to 7 mW. Idle (lines trained, no samples) may use 15% of that and one
active line 40%. We hold what keeps running at idle (the clock tree root, the
clock gates and the few ungated registers) to about 8% of full load, about
0.5 mW or 6 pJ a cycle, which leaves the rest of the idle budget for leakage
and estimate error. One line then costs about 8% plus a quarter of the
remaining 92%, so about 31% against its 40%.

Every register sits behind a ``clock_gate`` in two levels. A coarse gate per
unit near the root, enabled by a registered busy bit, stops whole subtrees at
idle. Below it, fine gates serve line groups, pipeline stages (enabled by the
previous stage's valid), bank input registers (by a grant) and capture
registers (by the read one edge earlier). Port input registers are gated by
their own valid. The sample input's window table is gated a line at a time,
each line's 43 bits only in a cycle where one of them changes, which a
compare of the next state with the present one tells. In ``bist_port`` only
the sequencing and enable registers run ungated, because they must follow
``bist_en`` from power-up. The squarers and threshold multipliers get operands
masked to zero when idle. Inside the units, every other enable and mask comes
from a registered valid one stage ahead, since those valid bits sit on the
critical paths.

Every input field that the block ignores is isolated at its pin: a stream
lane's fields are masked by the lane's valid and its window number also by
``first``, the AXI payloads by their channel's valid, and the BIST fields
outside a request. The mask is one AND gate a pin, kept as a net of its own
in synthesis, which placement puts in the nearest row to the pin in place of
the port buffer. Repairs may not touch the net from the pin to the gate, so
hold delays go behind the mask. An idle bus then toggles only the gates'
input pins, whatever the source leaves on it.

Power is measured on the final netlist with the bench's workload, one_line and
idle runs, with a new random value on every ignored field in every cycle. The
breakdown by class and unit is kept with the run records.

Release 2.0 adds gates below these where registers were clocked without
loading anything, moves a few root registers behind gates, and builds the
clock tree for a leaf slew of 0.18 ns and a skew limit of 0.3 ns. The power
plan of release 2.0 gives the measured breakdown, the candidates and every
new gate.

Release 2.2 gives each line of the sample input, the delay line and the
replica input a branch gate of its own on the root clock, so that an idle
line's part of the tree stops, and clocks the error and energy units' upper
bits and stage copies only when they can change. The tree is built to a skew
limit of 0.6 ns, which spares the trunk the delay chains that matched the
ungated sinks to the gated registers. The layout flow estimates and extracts
with the numbers that sign-off extracts with (the extraction rules, the
technology LEF's via resistances, capacitance scaled by corner) and times
with the cells' Liberty that sign-off reads. The power plan of release 2.2
gives the breakdown, the candidates and the new gates.

Floorplan
---------

The outline is L-shaped with the transform engine in a notch at the
north-east quarter. This section gives the outline fixed at RTL freeze,
which both configurations use. The narrower outline that release 3.0 gave
the main configuration is described in Outline of release 3.0, and is not
used, since the outline is fixed at RTL freeze.

Utilization here is the cell area of the scan-inserted netlist over the core
area that the macros leave free, measured by our own script on the L-shaped
core. The floorplan check divides the placed cells' area, fill and decap
aside, by the L-shaped core polygon less the macros' outlines, and the keep-
outs count as free. On the placed design of the clean build behind run s4 that
is 1,045,056 um2 over 4,619,686 - 2,722,114 = 1,897,571 um2, or 55.1%, where
the bounding box less the macros would give 42.2%. The figures below are
planned from a cell estimate, before snapping to rows and sites, and will be
replaced from the first synthesis, whose run record gives the measured area.
The outline is fixed at RTL freeze.

======================  ========================  ==========================================
Item                    Planned figure            Derivation
======================  ========================  ==========================================
bank macro              0.4916 mm2                784.48 x 626.70 um
five banks              2.4582 mm2
class table macro       0.2639 mm2                784.48 x 336.46 um
all macros              2.7221 mm2
standard cells          0.68 mm2                  estimate, about 30,000 cells
free area at 53%        1.2830 mm2                0.68 / 0.53
L-shaped core           4.0051 mm2                macros plus free area
half of the south row   1,589 um                  2 x 784.48 + 2 x 10 keep-out
core width              3,428 um                  two halves plus the 250 um pin gap
core height             1,513 um                  2 x 626.70 + 260 um channel
bounding box            5.1878 mm2, 2.27:1        3,428 x 1,513 um
notch                   1,714 x 690 um            (5.1878 - 4.0051) mm2 over half the width
room above ``bank4``    197 um                    1,513 - 690 - 626.70
south pin gap           250 um, 342 pins          171 a layer, 164 um at two tracks a pin
======================  ========================  ==========================================

::

   y = 1,513 +------------------------------+
             | bank0 (R0)     bank1 (R0)    |
             |   pins face south            |          notch
             |                              |    (transform engine)
             |  channel:        error lanes |
   west      |  sample_in,      at the      +-----------------------------+
   samples   |  delay_line      inner corner   replica pins on the notch  |  east
             |                                 energy_unit, detector,     |  marks
             |   pins face north               marker                     |
             | bank2 (MX)     bank3 (MX)  gap  bank4 (MX)  class_table (MX) |
   y = 0     +-----------------------------+---+----------------------------+
             x = 0                    south pins                    x = 3,428

Four macros and the pin gap set the width, two rows of banks and the channel
set the height, and the notch takes what the area leaves. The west arm holds
two rows of two banks with their pin edges facing across the channel. In the
east arm ``bank4`` and the class table stand on the south edge with pins
facing north. The error lanes sit at the inner corner, where the replica
enters and where read data arrives from both sides of the channel. The energy
unit, detector and marker run east above the class table towards the marks.
The packer sits at the west edge. Keep-outs are 10 um on the macros' blind
sides and 4 um on the pin side, where the input and capture registers and
their hold buffers are placed. Placement is scripted by query from these rules
and the synthesized area.

The gap between ``bank3`` and ``bank4`` carries the AXI (110), BIST (210),
scan (18), clock and reset (4) pins on Metal2 and Metal4. Both layers have a
0.48 um pitch, so at two tracks a pin the 171 pins of each layer need 164 um,
and at three tracks 246 um. If the first synthesis leaves less than 120 um
above ``bank4``, or the gap cannot carry its pins and nets, the class table
stands on end at the east end with its pins towards the marker. The core then
narrows by 448 um to about 2,980 um (2:1) and the notch becomes about
1,266 x 399 um, which leaves the table's 784 um of height room in the east
arm.

A soft placement blockage covers the mouth of the gap. It reaches 40 um past
the gap's sides and below the tops of ``bank3`` and ``bank4``, and 60 um
above them. The channel's read buses, the BIST nets and the nets of the pin
logic all turn into the gap there, past the pin-edge corners of the two banks.
With cells packed into the mouth, global routing found too few tracks at those
corners and routed the upper layers off their tracks. Global placement keeps
out of the blockage, while legalization and repair may still put cells in it.

The 45 replica pins sit on the notch's two inner edges, starting 20 um from
the inner corner: 22 on Metal3 along the vertical edge and 23 on Metal2 and
Metal4 in turn along the horizontal edge, each on its track. The router treats
the notch as an obstruction, so a pin that touches the notch's edge counts as
a short. Each replica pin therefore ends one minimum spacing of its layer
(0.21 um) short of the edge. No metal of the block can lie in that strip, so
a chip-level wire that runs along the pin's track from the notch reaches the
pin by crossing 0.21 um of the block's outline.

Fixed outline
~~~~~~~~~~~~~

The RTL was frozen at commit ``db2c019``, and the outline with it.
Synthesis of the frozen RTL at ``HISTORY_DEPTH`` 8 gave 51,716 cells
(51,710 standard cells and the six macros), 0.862 mm2 of cells and 1.003 mm2
after the scan swap, so the notch shrank from the planned figure to
leave the cells 53% of the free core at the start. The class table stays on
the south edge, since the room above ``bank4`` exceeds 120 um. Two later RTL
changes followed: ``ba962f0`` starts the memory wrappers' simulation
assertions at the eighth ``clk`` edge and leaves the synthesized logic as it
was, and ``2fd200a`` isolates the ignored input fields and gates the window
table a line at a time, for the power targets (52,879 cells). The notch keeps
its size from the freeze (``notch_size`` in ``flow/settings.tcl``), so the
cells took 53.4% of the free core at the start. With release 3.1's
functional repairs (56,000 cells) they took 55.5% and with release 3.2's
time-outs (56,620 cells) 56.0%. With release 3.3's mends (56,430 cells) they
take 55.9% at the start (run n7). The derivative's 57,592 cells take 58.9%
of the same core. The figures below are computed from the die polygon and the
rows of the final DEF. Note that sign-off's ``die_area_um2`` and
``core_area_um2`` measure the bounding boxes, and that the locked limits hold
the die's bounding box to 5,305,200 um2.

======================  ==========================================
Item                    Fixed figure
======================  ==========================================
die, bounding box       3,448.32 x 1,538.46 um, 5.3051 mm2
notch (die)             1,714.08 x 336.42 um, x from 1,734.24 um, y from 1,202.04 um
die area (L-shaped)     4.7285 mm2, the bounding box less the notch
core, bounding box      3,428.16 x 1,515.78 um, 5.1963 mm2
core notch              1,714.08 x 336.42 um, corner at (1,724.16, 1,190.70) um
core area (L-shaped)    4.6197 mm2
macros                  2.7221 mm2
free L-shaped core      1.8976 mm2, the L-shaped core less the macros
utilization             59.5% of the free L-shaped core after detailed placement (run n7; 56.6% in s9), 63.1% in the derivative
======================  ==========================================

Outline of release 3.0
----------------------

This outline moved the main configuration off the outline fixed at RTL
freeze, which the requirements keep for every later release. The locked
limits hold ``die_area_um2`` from below at the fixed outline's bounding
box, so the main configuration uses the fixed outline again. The
floorplan scripts still build the narrower outline (``table_place east_end``
with the capture bands and the leaf span bound in ``flow/settings.tcl``, as
set at commit ``29c5bde``), and the study below stays as the area plan for a
chip that reopens the outline.

The chip carries two instances of the block and wants area back from each.
Release 3.0 puts the main configuration on an outline whose bounding box is
at most 5,039,800 um2, 5.0% under release 2.2's 5,305,102 um2, which
sign-off holds as a goal on ``die_area_um2`` in the main configuration's
file. The notch keeps its size (1,714.08 x 336.42 um) at the north-east
corner, every interface keeps its edge and its pin order, and the function,
clocks, modes and the power grid's layers, widths and pitches stay as they
were. The derivative ``impulse_detector_h16`` keeps release 2.2's outline,
pins and grid, with its own limits and no area goal, so from this release on
it no longer drops into the main configuration's place on the chip.

Where the free core goes
~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.2 (run s14) the six macros take 2.722 mm2 of the 4.620 mm2
L-shaped core, and all the area that can come back lies in three channels.
The placed cells take 1.095 mm2 after detailed placement, 57.7% of the free
core, and 1.150 mm2 once the tree and repairs are in.

=====================================  ===============  ====================
Channel (release 2.2)                  Size (um)        Area (mm2)
=====================================  ===============  ====================
west channel, between the bank rows    1,589 x 262      0.416
south pin gap, ``bank3`` to ``bank4``  250 x 1,516      0.379, 0.084 of it beside the notch
east channel, above ``bank4`` and the  1,589 x 553      0.878
class table, below the notch
=====================================  ===============  ====================

``make unit-places`` (``scripts/unit_places.py``) splits the final
netlist's cells over the units as ``make unit-size`` does and reads their
places from the final DEF. The east arm holds the detector, energy unit,
register file and marker. The sample input and the bank wrappers fill the
west channel. Note that ``bank4``'s wrapper, whose capture registers should
sit at ``bank4``'s pins, has more than half of its area in the west arm.

==================  ======  ============  ======  ======  ======  ==================================
Unit (s14)          Cells   Area (um2)    West    Gap     East    80% of the area within (um)
==================  ======  ============  ======  ======  ======  ==================================
``u_detector``      16,876  246,439       0%      0%      100%    x 2,622 to 3,304, y 469 to 900
``u_sample_in``     11,718  235,934       72%     28%     0%      x 210 to 1,701, y 510 to 1,051
``u_energy_unit``   7,600   160,273       0%      0%      100%    x 2,699 to 3,376, y 877 to 1,149
``u_delay_line``    7,713   147,125       7%      33%     60%     x 1,632 to 2,128, y 699 to 1,134
``u_registers``     3,673   67,368        0%      4%      96%     x 2,246 to 2,903, y 382 to 919
``u_error_unit``    4,264   54,896        1%      3%      97%     x 1,956 to 2,506, y 934 to 1,164
``u_marker``        1,816   34,629        0%      0%      100%    x 2,463 to 2,772, y 510 to 983
``u_bist_port``     1,290   24,855        0%      89%     11%     x 1,704 to 1,873, y 34 to 669
``class_table``     1,001   21,756        0%      6%      94%     x 2,659 to 3,310, y 359 to 461
``u_replica_in``    1,285   20,940        2%      44%     54%     x 1,760 to 2,207, y 983 to 1,179
``bank0`` to 3      4,979   80,248        77%     20%     2%      the west channel
``bank4``           1,288   19,888        53%     14%     34%     x 361 to 2,201, y 650 to 790
others              2,410   36,280                                the pin gap and the east arm
==================  ======  ============  ======  ======  ======  ==================================

Routing demand
~~~~~~~~~~~~~~

Each memory has 352 signal pins on its pin edge: data in, bit mask and data
out of 64 bits each, the address and four controls, and the BIST port's own
data in, mask, address and controls. The wrapper registers the address and
write data and captures the read data, so about 140 nets a bank leave the
wrapper towards the delay line in the middle of the block, and the BIST
port's 143 nets are shared by banks 0 to 3. At the east end of the west
channel that makes about 700 nets along the channel, before the sample
input's own wiring.

``make channel-demand`` (``scripts/channel_demand.py``) counts the routed
wires that cross a line across each channel, on each layer, beside the
tracks that the line offers (Metal3 and Metal5 at 0.42 um, Metal2 and
Metal4 at 0.48 um, TopMetal1 at 2.28 um). In s14:

=============================  ====================  ====================  ==================
Cut (s14)                      Metal3 or Metal2      Metal5 or Metal4      Nets by class
=============================  ====================  ====================  ==================
west channel, bank 1/3 column  368 of 624 (59%)      423 of 624 (68%)      113 memory, 631 logic
west channel, east end         391 of 624 (63%)      391 of 624 (63%)      58 memory, 686 logic
pin gap, at the mouth          265 of 520 (51%)      341 of 520 (66%)      42 memory, 553 logic
pin gap, near the pins         131 of 520 (25%)      256 of 520 (49%)      15 port, 359 logic
east channel, west end         533 of 1,342 (40%)    443 of 1,342 (33%)
east channel, bank 4 middle    306 of 1,342 (23%)    197 of 1,342 (15%)
=============================  ====================  ====================  ==================

``make congestion-map`` reruns the flow's first global route on the clock
tree's database and draws each layer's gcell usage (pictures in
``doc/congestion``, 50% and below in blue, green to red up to 100%, white
over capacity, grey over a macro). In s14 the west channel runs at 80 to
100% on Metal3 and Metal5 along its whole length, and the pin gap at 80 to
100% on Metal4 above ``bank3``'s corner. The east channel stays mostly under
half. The flow's own global route of s14 ended 2 tracks over on 2 gcell
edges, the tightest above ``bank4``'s north edge at (2,333, 605) um, and
the derivative 14 over at (1,829, 706) um, where the gap meets the
horizontal channel.

So the west channel is about as narrow as its buses allow, while the east
channel is half empty and the height of the west arm sets it.

Candidates
~~~~~~~~~~

Every candidate below keeps the notch, the interfaces' edges and the six
macros. Utilization is the placed cells of s14 (1.095 mm2) over the free
L-shaped core.

===========================================  =============  ======  ========================================
Candidate                                    Die (mm2)      Util.   Judged by
===========================================  =============  ======  ========================================
release 2.2                                  5.305          57.7%
west channel 260 to 183 um, height only      5.031          67.3%   435 tracks a layer against about 790
                                                                    wires at the channel's worst cut (91%)
pin gap 250 to 230 um, west channel 191 um   5.028          67.2%   453 tracks a layer (87%), and 342 pins
                                                                    in 170 um leave 0.50 um a pin
class table on end at the east end, notch    5.030          67.2%   543 tracks a layer (73%), pins and gap
20 um from the west half, channel 228 um                            unchanged (chosen)
same with the notch 30 um clear, 225 um      5.032          67.3%   run o2: 8 tracks over in the channel
no keep-outs between banks of a row          -0.029         -1.7%   the banks' abutment rules are not
(20 um of width)                                                    known here, so not taken
``bank4`` on end, pins into the gap          5.030          67.2%   puts 352 more pins into the gap, whose
                                                                    Metal4 already runs at 66% (not taken)
20 fewer spare groups                        0              -0.3%   69 groups at 243 um2; the 210 um bound
                                                                    sets the tiles, so not taken
detector shares one datapath for the three   0              not     see below
window lengths                                              known
===========================================  =============  ======  ========================================

A narrower core needs the class table off the south edge. The notch is
1,714 um wide and the west half 1,589 um, so with ``bank0`` and ``bank1`` on
the north edge the core cannot be narrower than 3,303 um plus the room that
the replica pins need beside the notch. Release 2.2's core is 3,428 um wide
because ``bank4`` and the class table stand side by side east of the pin
gap. Stood on end (R270) at the east end of the south edge, the table is
336 um wide, and the east arm then holds ``bank4``, a pocket of 363 um and
the table. The table's pins face west into the pocket, towards the marker.
The width that comes back, 105 um, is spent on a west channel of 228 um,
which keeps the channel's buses at 73% of its tracks. The table's Metal4
supply bars then run east-west, parallel to the macro grid's Metal5 straps,
so the block's TopMetal1 straps join them by via stacks instead.

The detector was the largest unit, at 15,551 cells, 1,691 flip-flops and
0.208 mm2 in release 2.2's synthesis. Its floor updates, thresholds and
severities already run in one shared job pipeline with one datapath per
window length. Putting the three window lengths on one datapath would take
three issue slots a block where one is taken now, and a line at the peak
rate closes a block every 8 cycles, so the pipeline's promise that a line's
new thresholds are ready before its next block is decided would need a new
proof. The gain would be two of the three datapaths, which we have not
synthesized on their own. The unit's logic outside its registers is about
0.12 mm2 in all. The outline meets its bar without it, so release 3.0
changes no RTL, and the sharing stays a candidate for a later release.

Derivation
~~~~~~~~~~

======================  ===============================  ==========================================
Item                    Release 3.0                      Derivation
======================  ===============================  ==========================================
half of the west arm    1,588.96 um                      2 x 784.48 + 20 um between the banks
notch clearance         20 um                            wires only: narrower than the 21 um that a
                                                         row needs, the strip beside the notch gets
                                                         no rows, and its 41 tracks a vertical layer
                                                         take the replica pins' wires south
core width              3,323.04 um                      1,588.96 + 20 + 1,714.08
die width               3,343.20 um                      core plus 10.08 um margins
largest die height      1,507.5 um                       5,039,800 um2 over the die width
core height             1,481.76 um (392 rows)           the largest height less 22.68 um of
                                                         margins, on the 3.78 um row grid
west channel            228.36 um                        1,481.76 - 2 x 626.70
west channel tracks     543 a layer                      228.36 um at 0.42 um, Metal3 and Metal5
east channel            518.64 um above ``bank4``,       1,481.76 - 336.42 - 626.70, and less the
                        361 um above the table           table's 784.48 um
pin gap                 250 um                           unchanged: 342 pins in 190 um, 0.556 um
                                                         a pin on Metal2 and Metal4 (0.48 needed)
pocket                  363.14 um                        between ``bank4`` and the table on end
die                     3,343.20 x 1,504.44 um,          5.2% under release 2.2, 2.22:1
                        5,029,646 um2
free L-shaped core      1.6252 mm2                       4.3473 mm2 of core less 2.7221 mm2 of
                                                         macros
utilization             63.3% at the start, 67.2%        the floorplan check holds the main
                        after detailed placement         configuration to 60 to 70%, the derivative
                                                         to 50 to 62%; the placer sees 70.5% with
                                                         the keep-outs and bands taken out
======================  ===============================  ==========================================

Pins keep their edges, order and layers. The 45 sample pins spread over the
west channel's 188 um (4.18 um a pin), the 54 mark pins over the 315 um
between the table's top and the notch (5.94 um a pin), and the 342 south pins
keep their places in the pin gap. The 45 replica pins keep their spacing from
the notch's inner corner, which moves to (1,629.12, 1,168.02) um.

On the routed layout of run o7 the cuts read as below, and the congestion
maps in ``doc/congestion`` show the west channel at 80 to 100% on Metal3 and
Metal5 as before, the gap at 80 to 100% on Metal4, and the pocket and the
east channel mostly under half.

=============================  ====================  ====================
Cut (o7)                       Metal3 or Metal2      Metal5 or Metal4
=============================  ====================  ====================
west channel, bank 1/3 column  342 of 543 (63%)      380 of 543 (70%)
west channel, east end         381 of 543 (70%)      365 of 543 (67%)
pin gap, at the mouth          332 of 520 (64%)      401 of 520 (77%)
east channel, west end         506 of 1,261 (40%)    469 of 1,261 (37%)
pocket, half the table up      196 of 756 (26%)      330 of 756 (44%)
=============================  ====================  ====================

Two more settings come with the outline, each from a failure on the way
(run records ``o1`` to ``o7``):

- Each memory's 64 capture registers and their clock gate are placed in a
  20 um band in front of its pin edge, past the keep-out, about 4,100 um2
  in 15,690 um2. The read data arrives 9.5 ns after the clock at the slow
  corner, and in run o4 the placer drew ``bank2``'s capture registers 900 um
  away, which left 0.057 ns of setup. In run o7 every capture register ends
  within 30 um of its memory's edge (``bank4``'s between x 1,892 and
  2,576 um). Banding the wrappers' input registers too (run o5) crowded the
  gap's mouth, 41 tracks over.
- The tree builder groups no sinks more than 150 um apart on one leaf. In
  run o2 it put sample input registers 700 um apart on one leaf, with slews
  of 0.19 ns at the typical corner against sign-off's 0.15 ns.

The power grid stays as it was. The TopMetal1 straps' via stacks down to the
rails take about 15% of the tracks across their gcell column, and the
overflow left sits in such columns. Straps at twice the pitch (run o6) took
the overflow from 41 to 11 tracks and setup from +0.613 to +0.967 ns, but
they change the grid that the chip joins, and sign-off of that layout read
20.531 mW of workload power against the 20.4 mW bar (run w1). Run o7, with
release 2.2's grid and bands of capture registers alone, ends its global
route 17 tracks over on 15 gcell edges, mostly on Metal4 in the strap
columns of the gap below its mouth, routes with no violation, and reads
19.905 mW (run p7). The overflow stays in the pending list.

The derivative keeps release 2.2's settings for all of these, and the
release's scripts build its layout byte for byte as in release 2.2 (run c3
against s14's final DEF).

Power grid
----------

The block's supply pins are vertical TopMetal1 straps, which the chip's
horizontal TopMetal2 straps cross. Horizontal Metal5 straps cross the macros'
Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to
``VSS``) and carry the supply to the cell area, where Metal1 rails feed the
rows. Static drop must stay within 3% on each rail, which is 36 mV at
1.2 V. Signals and clocks stay on Metal1 to TopMetal1, and TopMetal2 and metal
fill belong to the chip.

Scan
----

In ``shift`` mode ``scan_mode`` and ``scan_en`` are high and the tester drives
``clk`` and ``aclk`` with one 25 MHz clock. Full scan uses eight chains of
about equal length, stitched by location after global placement. No chain
starts or ends on an ``axi_clk`` register or a synchronizer stage, and a
lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from one clock
tree to the other. The clock gates open on ``scan_en``, the reset
synchronizers are bypassed, and ``scan_out`` is low in functional mode. A
shift simulation through all eight chains on the netlist checks the stitching.

Spare cells
-----------

Release 1.0 has no spare cells, so its smallest functional fix would need new
base layers. From release 1.1 on, the block carries groups of unused cells
spread over the rows, so that a later fix can be made in metal alone. The
layout adds them in the spares stage, after scan stitching and before
detailed placement, and names every cell of a group ``spare_<group>_<cell>``.

Group
~~~~~

A group holds the gates that small fixes need most, at the drive strengths
of the netlist's own small gates, with a stronger inverter and buffer for a
wire that crosses a tile and one register.

===================  =====  ==============  ====================================
Cell                 Count  Area (um2)      Use in a fix
===================  =====  ==============  ====================================
``sg13g2_inv_1``     2      10.89           inversion, local
``sg13g2_inv_4``     1      10.89           inversion driving a long wire
``sg13g2_nand2_1``   2      14.52           gating, decode
``sg13g2_nand2_2``   1      10.89           gating with more load
``sg13g2_nor2_1``    2      14.52           gating, decode
``sg13g2_nor2_2``    1      10.89           gating with more load
``sg13g2_a21oi_1``   1      9.07            AND-OR with inversion
``sg13g2_o21ai_1``   1      9.07            OR-AND with inversion
``sg13g2_mux2_1``    1      18.14           select, hold of a register
``sg13g2_xor2_1``    1      14.52           compare, parity, polarity
``sg13g2_buf_4``     1      14.52           repeater across a tile
``sg13g2_sdfrbp_1``  1      68.95           register with reset, Q and Q_N
``sg13g2_tielo``     4      29.03           ties of the inputs
``sg13g2_tiehi``     1      7.26            tie of the flop's reset
group                20     243.13
===================  =====  ==============  ====================================

The flop is the scan flop of the netlist's registers with an inverted output
as well, which saves an inverter in many fixes. The kit has ``a21oi`` and
``o21ai`` at these strengths only.

Every input is tied low, four inputs of the flop included (``D``, ``SCD``
and ``SCE``), and the flop's ``RESET_B`` is tied high, so that the reset is
inactive. A tie cell drives at most 8 pins, the cells' fanout limit, which the
SDC also sets, so a group has four ``sg13g2_tielo`` cells for its 30 low pins
and one ``sg13g2_tiehi``. Outputs are left open. A fix lifts an input off its
tie and wires the cell in.

Each spare flop takes ``core_clk`` from the clock tree. It joins the gated
clock net of the register nearest to its group before the tree is built, so
the tree builder takes it as a sink and balances it with that branch, and a
fix finds a register with its clock in place and needs no clock wiring. A
gated branch was chosen over the ungated root because of power. On the root,
the 69 spare flops and the trunk out to them took 0.55 mW at idle, which
raised the idle ratio from 10.0% to 13.0% and one line's from 37.0% to 39.0%
(build of commit ``dabfade`` against run s7), too close to the 15% and 40%
limits. On gated branches they toggle only with their branch, and the spare
cells took 0.050 mW at full load, 0.012 mW for one line and none at idle
(run s9). A fix that needs another clock moves the
flop's clock pin to a nearby leaf of that clock in metal. Tying the clock pin
instead would save that power, but the timer reports a register whose clock
a tie cell holds as an unclocked register pin, and sign-off's constrained
check wants none.

Scan stitching runs before the spares are added, so the spare flops are on no
chain. The chain trace and the floorplan check leave out every cell named
``spare_*`` when they count scan flops.

Groups and pitch
~~~~~~~~~~~~~~~~

The rows fall into five blocks, each a run of rows of the same extent. Each
block is cut into equal tiles no larger than 220 um along the rows and 160 um
across them, and a group stands at the centre of every tile. In a tile of
``w`` by ``h`` no point is farther than ``(w + h) / 2`` from the centre along
the wires. The groups thus stand only where the logic is, in the west channel,
the east arm and the column beside the notch, and none over the macros. The
logic fills four of the blocks at 60 to 67% of their area and the narrow
column north of the gap at 39% (run s7), so one pitch serves them all. A
narrow block gets tiles of its own width, which makes the groups denser there
than elsewhere.

====================================  =====================  ======  ===========  ======  ==============
Block                                 Rows (um)              Tiles   Tile (um)    Groups  Farthest (um)
====================================  =====================  ======  ===========  ======  ==============
south gap, between ``bank3`` and 4    1,609 to 1,839 x 11    2 x 4   115 x 160    8       137
                                      to 650
above the class table                 2,644 to 3,438 x 359   4 x 2   199 x 146    8       172
                                      to 650
west channel and lower east arm       10 to 3,438 x 650      16 x 2  214 x 119    32      167
                                      to 888
upper east arm                        1,609 to 3,438 x 888   9 x 2   203 x 151    18      177
                                      to 1,191
column beside the notch               1,609 to 1,724 x       1 x 3   115 x 112    3       113
                                      1,191 to 1,527
all                                   1.786 mm2                                   69
====================================  =====================  ======  ===========  ======  ==============

The pitch follows from the area share and the distance. At 243 um2 a group,
1.5% of about 1.13 mm2 of standard cells allows about 70 groups, or one for
every 25,500 um2 of rows, a square of about 160 um. Tiles of 220 x 160 um
give 69 groups and a farthest point of 177 um. Tiles of 200 x 160 um would
give 75 groups for 172 um, and 240 x 160 um 61 groups for 195 um.

A group starts in three rows at its tile's centre, the flop in the middle
row. The spares stage then legalizes the spares together with the cells
within 30 um of a group's centre, which make way for it, and holds every
other cell where global placement left it. Repair and detailed placement so
start from nearly the same placement as without spares. Legalizing the whole
design in this stage instead changed what the later repairs did, and
sign-off's electrical check then failed on the slew of a ``scan_en`` net and
the load of a bank's data output. With a smaller clearing, one group was
spread over 162 um. The spares now end within 27.2 um of their tiles'
centres.

Once legal, every spare and tie cell is set ``FIRM``, which later detailed
placement keeps, and ``dont_touch``, which keeps repairs from resizing,
buffering or removing it. The flops get ``dont_touch`` right after the clock
tree is built, since the tree builder stops at a ``dont_touch`` sink. No
logic cell may then be farther than 210 um from a spare of each type, which
is the largest tile's farthest point (177 um) plus the 30 um within which
the cells of a group end. ``make spare-distance`` holds the final DEF to that
bound.

Share of the area
~~~~~~~~~~~~~~~~~

The 69 groups hold 1,035 spare cells and 345 tie cells, 16,776 um2. The
final layout has 1,146,855 um2 of standard cells, so the spares take 1.46% of
it (run s9).

Using a spare
~~~~~~~~~~~~~

A fix takes the nearest group to the logic it changes and uses its cells in
metal: lift the needed inputs off their tie cell, connect them and the output,
and leave the rest tied. For a register, ``D`` takes the new data, ``SCE``
stays low, and ``RESET_B`` moves to the local reset net where the register
needs a reset. The clock is already there. The wires of a fix run at most
about 210 um to a group.

Revision ties
~~~~~~~~~~~~~

The 16 tie cells of ``ID``'s revision field are placed in the same stage,
found by name. The stage stops unless it finds exactly 16. They stand in one
block of two rows in the middle of ``u_registers``' cells, the tie-high cells
in the lower row and the tie-low cells above them, one bit a column in bit
order, so that a metal fix moves a bit's wire to the cell right beside it.
The block is set ``FIRM`` and ``dont_touch``, with the nets of the used cells,
before the spares are legalized round it.

Derivative at 16 blocks
-----------------------

The block implementation specification plans a history depth of 16 blocks,
and the main configuration sets 8, the depth nearest the cell estimate. A
chip that wants the longer window takes the derivative
``impulse_detector_h16``, which sets ``HISTORY_DEPTH`` to 16. Up to
release 2.2 it dropped into the main configuration's place: same outline,
pins and pin order, power grid, clocks, modes and port budgets. Release 3.0
narrows the main configuration's outline and keeps the derivative on release
2.2's, so the two now share pin edges, pin order, grid, clocks, modes and
port budgets but not the outline or the pin positions (Outline of release
3.0). Its limits are its own, equal to release 2.2's, and the interface
specification (Derivative at 16 blocks) gives what software sees.

What differs
~~~~~~~~~~~~

The top level takes the depth and ``ID[31:8]`` as parameters. The
derivative's top ``rtl/h16/impulse_detector_h16.v`` is the main top under its
own name with 16 and ``0x494D48`` as their defaults, written by ``make
derivative-top`` and checked against the main top by ``make ci``. Both
configurations therefore share every line of RTL and all instance names, so
the flow, its settings and the floorplan find the same cells. Nothing but the
energy unit depends on the depth:

=========================  ========================  ===========================
Item                       Main (8 blocks)           Derivative (16 blocks)
=========================  ========================  ===========================
history per line           8 x 28 bits               16 x 28 bits
longest sum                ``E8``, at most 2**30     ``E16``, at most 2**31
longest sum register       32 bits                   32 bits
``ID``                     ``0x494D4432``            ``0x494D4832``
cell name                  ``impulse_detector``      ``impulse_detector_h16``
=========================  ========================  ===========================

The long sum and the floors were already 32 bits wide and unsigned at 8
blocks, since the plan sized them for 16. At 16 blocks a sum or floor
reaches ``2**31``, which sets bit 31 for the first time. Three places must
take that bit as a magnitude. The floor update forms ``E16 - F16`` on 33 bits
from zero-extended operands, since the difference spans ``-2**31`` to
``+2**31``, and shifts it arithmetically. The threshold product ``F16 *
factor`` reaches 39 bits before the shift, and the detector forms it on 36
bits after the shift and saturates it to 33, which is the same comparison as
the full value, because no sum reaches ``2**32``. The comparators take the
sums zero-extended to 33 bits. The erase latency therefore
keeps its pipeline, and the longer history only delays when ``E16`` first
exists (block 15 of each window). Warm-up lasts 32 compared blocks, so the
16-block floor is seeded inside it, as the 8-block one is.

Size
~~~~

Synthesis of both tops at ``94571c7`` by the same script, counted by ``make
unit-size`` (flip-flops in brackets):

====================  =================  =================  ==========
Unit                  Main               Derivative         Change
====================  =================  =================  ==========
``u_detector``        15,289 (1,691)     15,198 (1,691)     -91
``u_sample_in``       9,754 (2,332)      9,712 (2,332)      -42
``u_delay_line``      6,843 (1,384)      6,876 (1,384)      +33
``u_energy_unit``     6,445 (1,620)      7,486 (2,516)      +1,041
``u_error_unit``      4,104 (261)        4,073 (261)        -31
``u_registers``       3,290 (589)        3,232 (589)        -58
``u_marker``          1,607 (334)        1,617 (334)        +10
``u_replica_in``      1,048 (159)        1,063 (159)        +15
bank rows (5)         3,744 (710)        3,761 (710)        +17
others                1,548 (598)        1,549 (598)        +1
standard cells        53,672 (9,678)     54,567 (10,574)    +895
cell area             0.882 mm2          0.926 mm2          +0.044
====================  =================  =================  ==========

The energy unit gains the 896 history flip-flops and little else, and the
other units move by synthesis noise. The derivative stays under the 60,000
cells of the limits.

Utilization on the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, macro places, channels and pin gap are the main
configuration's, so the extra cells raise utilization. At the start the cells
take 56.9% of the free L-shaped core (main 53.9%), and after detailed
placement 60.4% (main 57.7%), both in the first layout of the derivative on
the same flow. The floorplan check then held the derivative to a band of 50
to 62% in place of the main one's 50 to 58%, and release 3.1 widened the
bands to 64% and 60%. That first layout routed with no
violation and 4 tracks of global-route overflow (main 2), setup +0.483 ns and
hold +0.071 ns.

Power
~~~~~

The history shifts once per closed block of its line, behind its own clock
gate (``u_closed_gate``), so the new flip-flops are clocked once every 32
cycles per line in the full-load power run (two samples a cycle), every 40
at the sustained rate, and never at idle. From release 2.0's power
runs (energy unit 0.919 mW at full load, 0.207 mW at one line, 0.015 mW idle,
with 896 of its 1,620 flip-flops in the history), the estimate was about
+0.3 mW at full load, +0.08 mW at one line and +0.01 mW idle. That gives
about 12.9, 5.0 and 1.37 mW of standard-cell power, 38.8% and 10.6%, and a
sign-off figure near 21.3 mW against the 21.8 mW limit. The one-line ratio
falls only while the one-line run grows by less than 0.39 times the full
load's growth, and any growth common to all three runs (leakage, a different
clock tree at the higher utilization) raises it: 0.27 mW more in every run
would take the estimate to 40%. The estimate is therefore only a guide, and
the figures that count are those measured on the derivative's own routed
design, under Results below.

Results
~~~~~~~

Run s13 built both configurations from a clean clone and signed both off.
The derivative's figures beside the main configuration's:

==================================  ================  ================
Figure                              Main              Derivative
==================================  ================  ================
synthesized cells                   53,672            54,567
placed cells, cell area             65,655, 1.162     67,482, 1.212
                                    mm2               mm2
utilization after placement         57.7%             60.4%
setup, slow / hold, fast (ns)       +0.254 / +0.039   +0.332 / +0.065
sign-off workload power             20.955 mW         20.914 mW
full load / one line / idle (mW)    12.61 / 4.93 /    12.61 / 4.74 /
                                    1.36              1.21
one-line and idle ratios            39.1%, 10.8%      37.6%, 9.6%
the same, inputs held               38.3%, 9.5%       36.5%, 8.0%
clk tree buffers (trunk)            1,954 (61)        2,192 (72)
==================================  ================  ================

The energy unit takes 1.039 mW at full load against 0.919 mW, close to the
estimate, but the tree builder gave the derivative's netlist a clock tree
0.30 mW lighter at full load, with a trunk of 0.757 mW against 0.907 mW. The
one-line ratio therefore fell to 37.6%. That gain is the tree builder's
scatter, not a property of the derivative, and a later netlist can lose it
again. One leaf of the derivative's tree needed a buffer from the ECO stage
for its clock slew (see the run record of release 2.1).
