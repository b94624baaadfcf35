Power plan of release 2.0
=========================

Release 2.0 must bring the workload power that sign-off measures to at most
21.8 mW, with the idle and one-line runs' standard-cell power still at most
15% and 40% of the workload's. Release 1.1 reads 23.30 mW at sign-off (runs
s9 and s10). This plan starts from where that power goes, and then takes each
candidate cut with its estimate, its effect on both ratios and what was
measured.

Where the power goes
--------------------

All figures below are from release 1.1's extracted final layout at the
typical corner (run s10, random ignored inputs), as ``make power-ratios``
prints them. Sign-off's own figure for the workload is 23.30 mW, of which
8.51 mW are the memories, 7.01 mW flip-flops, 4.00 mW clock tree and gates and
3.78 mW combinational logic.

================  ========  =======  ========
Class (mW)        workload  idle     one line
================  ========  =======  ========
memories          8.490     0.293    2.880
clock tree        3.841     1.008    2.113
clock gates       0.318     0.051    0.205
flip-flops        7.008     0.240    2.074
combinational     3.792     0.221    1.181
spare cells       0.050     0.000    0.012
standard cells    15.009    1.520    5.584
ratio                       10.1%    37.2%
================  ========  =======  ========

==================  ========  =======  ========
Unit (mW)           workload  idle     one line
==================  ========  =======  ========
``u_sample_in``     4.437     0.054    1.261
``u_delay_line``    2.229     0.007    0.871
``u_error_unit``    2.107     0.006    0.630
``u_detector``      1.144     0.035    0.282
``u_energy_unit``   0.958     0.021    0.223
clock trunk         0.918     0.918    0.918
``u_replica_in``    0.893     0.030    0.332
bank wrappers       1.744     0.068    0.640
top level           0.187     0.121    0.135
``u_bist_port``     0.138     0.139    0.139
other units         0.203     0.130    0.151
spare cells         0.050     0.000    0.012
==================  ========  =======  ========

Three further views of the same run (``make register-activity`` and ``make
clock-tree-report``) show where the standard cells lose it:

- The flip-flops' clock pins take about 5.2 mW at workload, and about 4.3 mW
  of that comes from edges that leave the flop unchanged. The largest groups
  are the sample input's start table (192 flops clocked on 52% of cycles and
  never changed in the window, 0.40 mW), its pack words (0.24 mW), the error
  unit's results and upper partial products (0.34 mW), the energy unit's
  accumulators (0.15 mW) and the delay line's tags (0.17 mW).
- Registers clocked in every cycle without a gate take 0.41 mW at workload
  and 0.33 mW in the one-line and idle runs. Most never change in the window.
- D pins of flops whose clock is off still toggle with a shared bus. The
  delay line's prefetch words see the read data of every refill (0.37 mW),
  the sample input's slot and stage data about 0.28 mW.
- The clk tree has 1,986 buffers over 11 levels and 338 mm of wire. The
  gated leaf levels hold most of it: a leaf buffer drives 8 flops over about
  130 um of wire. The leaves aim at a slew of 104 ps, where sign-off allows
  150 ps at the typical corner. The trunk, the part with no gate between the
  port and the buffer, is 89 buffers and 22 mm and takes 0.92 mW in every
  run, 60% of the idle figure.

The memories are at their floor. Each ring word is written once and read
once, 0.4 writes and 0.4 reads a cycle in the workload's window at 155 pJ and
122 pJ, and a memory whose enable is low takes no energy on its clock pin.

What the cut needs
------------------

Sign-off's figure lies 0.2 mW below ours, so the workload's standard cells
must fall from 15.0 to at most about 13.3 mW, a cut of 1.7 mW. The one-line
run must then stay at most 40% of that, so it must fall by at least

    0.4 x cut - (0.4 x 15.0 - 5.58) = 0.4 x 1.7 - 0.42 = 0.26 mW.

A cut that lowers only the workload raises both ratios, so each candidate
below gives its estimate for all three runs.

Candidates
----------

The estimates were made from the breakdown above before any change. The
last column gives what the runs in the run records measured (release 2.0's
record, runs q, a, b, c and s12).

======================================================  ================  ===========  =======  ================================================
Candidate                                               Estimate (mW),    one line     idle     Judged and measured
                                                        workload
======================================================  ================  ===========  =======  ================================================
Leaf slew aimed at 0.18 ns, not the libraries' 104 ps   0.4 to 0.6        0.2 to 0.3   0.1      taken with the next, q6: 15.21 to 14.59 mW
Skew limit of the tree 0.3 ns, not 0.15 ns              0.2 to 0.4        0.1 to 0.2   0.05     taken (q6), see Clock tree settings
No non-default rule on the tree's upper nets            0.1               small        small    rejected, q2 took 0.10 mW more
Registers placed by their gated clock                   0.3 to 0.6        0.1 to 0.2   small    rejected, nothing beside q6 (q10)
Finer gates on registers loaded without need            1.0 to 1.5        0.2 to 0.3   0        taken, flip-flops 7.01 to 5.22 mW at sign-off
Gates on the registers clocked in every cycle           0.3 to 0.4        0.3          0.3      taken, 88 to 56 such flops (0.35 to 0.23 mW)
Isolation of shared buses ahead of unclocked D pins     0.3 to 0.5        0.1          0        taken for the prefetch words (0.37 to 0.10 mW
                                                                                                of data-pin power); the sample input's slot
                                                                                                data cost more than it saved
Stopping the trunk at idle                              0                 0            0.8      not taken, idle has room
Fewer memory accesses                                   0                 0            0        none left to remove
Operand isolation in the error and energy datapaths     0.1               small        0        rejected, too small
======================================================  ================  ===========  =======  ================================================

Result
------

Release 2.0 (run s12) reads 20.95 mW at sign-off against 23.30 mW, 2.35 mW
less, with the memories unchanged at 8.51 mW. The standard cells of the
bench's runs fell from 15.01 to 12.61 mW at workload, from 5.58 to 4.93 mW
in the one-line run and from 1.52 to 1.36 mW at idle, so the one-line ratio
rose from 37.2% to 39.1% and the idle ratio from 10.1% to 10.8%, as the
section What the cut needs foresaw. With the ignored inputs held the ratios
are 38.3% and 9.5%.

Clock tree settings
-------------------

Each setting was tried on release 2.0's sources before any RTL change, with
the layout flow run to the final design and the three power runs on its
extracted parasitics (runs q0 to q11 in the run records). Standard-cell power
in mW:

======================================================  ========  ========  =====  ==========
Run and setting                                         workload  one line  idle   clock tree
======================================================  ========  ========  =====  ==========
q0, the flow of release 1.1                             15.21     5.73      1.58   3.90
q1, leaf slew 0.135 ns                                  14.61     5.41      1.43   3.51
q2, no non-default rule on upper clock nets             15.31     5.74      1.58   4.04
q3, skew limit 0.3 ns                                   14.50     5.32      1.43   3.38
q4, registers placed by their gated clock               14.49     5.31      1.40   3.38
q6, leaf slew 0.18 ns and skew limit 0.3 ns             14.59     5.27      1.32   3.35
q7, leaf slew 0.24 ns and skew limit 0.3 ns             14.30     5.10      1.20   3.08
q10, q6 with registers placed by their clock            14.61     5.39      1.47   3.47
======================================================  ========  ========  =====  ==========

Every change to the tree, whatever it was, took the tree from 3.90 to
between 3.1 and 3.5 mW, so release 1.1's tree is an unlucky draw as much as
a poor setting, and a few tenths of a milliwatt in these figures are the tree
builder's scatter. The same run at four and eight threads gave the same
tree. We keep q6's settings, since both have a reason of their own. The slew
aim of 0.18 ns reads 126 ps at the typical corner in sign-off's clock check,
against its limit of 150 ps, where q7's 0.24 ns read 162 ps and failed. The
skew limit of 0.3 ns is what the tree builder itself reports room for once
its reserve for routing is counted. Placing registers by their clock gave
nothing beside q6, and the non-default rule stays.

Clock gates added in release 2.0
--------------------------------

Release 1.1 gates every unit at its root and its pipeline stages, line
groups, bank inputs and capture registers below that (design plan, Power).
Release 2.0 keeps that structure and adds gates below it where the register
activity showed edges that load nothing, and moves a few registers that ran
on the ungated root behind a gate. Every new gate is the same kit cell as the
others, opened by ``scan_en`` in scan. A register moved behind a new gate
keeps the reset that it had, so a reset acts whether its clock runs or not.
No gate is more than two deep below the root, and each new gate's enable
implies its parent's in the same cycle, which the clock gate check holds in
every bench run (Verification of the impulse detector, Clock gates).

=====================  ================  ==========================================  ==============================================
Unit and gate          Parent            Registers it clocks                         Open in a cycle where
=====================  ================  ==========================================  ==============================================
sample input, window   unit gate         a line's four start words and its window    a window of the line opens
                                         age order
sample input, sample   unit gate         a line's sample count, window number,       the line has a beat in its port register or
                                         stored flag and packing word                words on their way to the delay line
sample input, write    unit gate         a line's write address, bank and queue      the line's registered write request is up, or
                                         head                                        a stop is pending
sample input, first    root              the first flags and window numbers of the   lane 0 is valid and a first is on the port or
                                         four port copies                            in a copy
error unit, high       unit gate         a lane's two upper byte products            the lane is valid and its error magnitude is
                                                                                     64 or more, or the lane's last valid one was
error unit, result     unit gate         bits 23:5 of a lane's square                the product stage is valid and its error, or
high                                                                                 the lane's last valid one, was 64 or more
delay line, want       unit gate         the replica's fetch requests and the        a request is raised or held, or the
                                         write protection                            protection changes
delay line, wait       unit gate         the four write wait counters and timeouts   a write waits, a window retires or a count is
                                                                                     not yet zero
delay line, fetch      unit gate         a line's fetch target, address, offset,     the line is retargeted or has a read request
                                         bank and window flags
delay line, issue,     unit gate         the line and slot fields of the three read  a read is requested, or a valid tag is in the
first and second                         return stages                               stage before
replica input, state   unit gate         the skid, running and lane-done bits        a stop, a full skid, a done lane, or a beat
                                                                                     that waits
replica input, first   port gate         the port's first flags and window numbers   a first is on the port or in the register
replica input, word    unit gate         a line's word index and window              the line advances or its value changes
register file,         root              the four counter line gates                 a counter counts or is written
statistics
register file,         control gate      the per-line settings (formerly on the      an AXI write reaches a line's settings
settings                                 root)
AXI slave, control     root (``aclk``)   the transfer state, handshakes and          the slave is out of idle, a valid is
                                         responses                                   registered, or a flag of the last transfer is
                                                                                     left to clear
BIST port, access      root              the port registers and read selects; the    any of the seven stages of the enable chain is
                                         request and read-data gates now hang        up
                                         below it
=====================  ================  ==========================================  ==============================================

Three changes of data, not of clocks, go with them. Each prefetch word of the
delay line sees the returning read data only in the cycle that it loads, from
a slot select decoded one stage early, so the other fifteen words' data pins
stay still. The tag valid bits and the slots' ready bits stay on the clocks
that they had, and only the line and slot fields moved. The AXI slave's
readies stand low in idle and rise only in answer to a valid, whose port
registers stay on the ungated ``aclk`` and open the control gate, so a
transfer is taken at the same edge as in release 1.2.

The BIST port's sequencing registers (the enable chain, the stop bit and the
read valids), the reset synchronizers and the core reset's delay, the units'
busy bits, the stream readies, the bank wrappers' request and read-done flops
and the memories' clock pins stay on the ungated root, 48 sinks besides 30
gates. They must follow their inputs from power-up or time the memories. A
BIST chain on a gate opened by a change of its own state passed the RTL
checks but failed the netlist power run, since the cells' flops keep an
unknown value through an unknown clock edge. The trunk that feeds these sinks
and the unit gates runs in every cycle, at idle too. Stopping it would save
about 0.8 mW at idle only, where the ratio has room, and would put the first
sample after an idle period behind a gate enabled from the port, so we leave
it running.

Power plan of release 2.2
=========================

Release 2.2 respins both configurations for power. Sign-off's workload figure
must come to at most 20.4 mW (release 2.1: 20.955 mW in the main
configuration and 20.914 mW in the derivative, run s13), and both light runs
must stay at least two points inside the specification's ratios: the one-line
run at most 38.0% of the workload's standard-cell power and the idle run at
most 13.0%, with random and with held ignored inputs. The 38.0% covers the
tree builder's scatter, which moved the one-line ratio by about 1.5 points
from one netlist to the next in release 2.0 (runs q0 to q11).

Where the light runs spend
--------------------------

The main configuration was rebuilt on a new machine (run b0) and came out
byte-equal to release 2.1 (run s13), so its power runs are release 2.1's.
Standard-cell power in mW, typical corner, random ignored inputs:

================  ========  =====  ========  ====================
Class             workload  idle   one line  one line / workload
================  ========  =====  ========  ====================
clock tree        3.139     0.954  1.958     62%
clock gates       0.359     0.045  0.235     65%
flip-flops        5.234     0.168  1.511     29%
combinational     3.846     0.193  1.222     32%
spare cells       0.023     0     0.004
standard cells    12.601    1.360  4.931     39.1%
================  ========  =====  ========  ====================

==================  ========  =====  ========  ====================
Unit                workload  idle   one line  one line / workload
==================  ========  =====  ========  ====================
``u_sample_in``     3.487     0.055  1.161     33%
``u_error_unit``    1.674     0.006  0.507     30%
``u_delay_line``    1.578     0.014  0.663     42%
``u_detector``      1.134     0.023  0.279     25%
``u_energy_unit``   0.919     0.015  0.207     23%
clock trunk         0.907     0.907  0.907     100%
``u_replica_in``    0.707     0.030  0.267     38%
bank wrappers       1.738     0.063  0.648     37%
top level           0.183     0.075  0.096
``u_bist_port``     0.103     0.102  0.103
other units         0.168     0.070  0.092
==================  ========  =====  ========  ====================

The one-line run carries 0.4 samples a cycle, a quarter to a fifth of the
workload's, so a part that follows the load would spend 20 to 25% of its
workload power there. The flip-flops and the logic do about that, 29% and
32%, and ``make register-activity`` on both runs finds no register group
that is clocked in the one-line run for another line's samples: together the
registers spend 0.48 mW less there than 38% of their workload power. The
excess is in the clock tree, 1.958 mW against 1.19 mW at 38%.
``make clock-tree-report`` with each run's cell powers shows where:

- The trunk, the 61 buffers between the clock port and the first gates,
  takes 0.907 mW in every run (21.4 mm of wire, 3.9 pF with the pins).
  Sixteen of its buffers, at levels 8 to 10, exist only to delay the ungated
  sinks (the memories' clock pins, the bank wrappers' request and read-done
  flops, the BIST enable chain and the busy bits) to the latency of the
  gated registers, 0.27 mW.
- The unit gates of the sample input (45 buffers behind it, 0.349 mW), the
  delay line (0.204 mW), the error unit (0.052 mW) and the replica input
  (0.047 mW) are open in every cycle of both the workload and the one-line
  run, since a stream that runs at all keeps each unit busy. Their subtrees
  reach the line gates of all four lines, so three idle lines' branches
  toggle in the one-line run. The detector's and energy unit's subtrees
  follow the load (0.116 and 0.083 mW at workload, 0.035 and 0.025 mW in the
  one-line run).
- The delay line and the bank wrappers keep 37 to 42% of their workload
  power, about their share of the ratio, so a cut there leaves the ratio
  where it is.

What the cut needs
------------------

Sign-off's workload figure is 8.505 mW of memories and 12.45 mW of standard
cells, 0.15 mW below the bench's 12.60 mW. The memories are at their floor
(release 2.0's plan), so the standard cells must lose at least
20.955 - 20.4 = 0.56 mW at workload.

The ratio bars are ratios, so the cut in the one-line run depends on the cut
at workload. With W0 = 12.60 mW and L0 = 4.93 mW, a workload cut dW keeps the
one-line run at most r of the workload only if the one-line run loses at
least

    dL = (L0 - r x W0) + r x dW,

which is 0.14 + 0.38 dW at the 38% bar and 0.33 + 0.365 dW at 36.5%, where we
aim to leave room for the tree builder's scatter. A cut lowers the ratio
only where dL / dW is above the ratio itself, 0.39. A cut of power that
follows the load raises it, and a cut of power that runs in every cycle
lowers it most. The error and energy gates alone (dL / dW about 0.25) would
take release 2.1 to 39.8%, so they land only with the line branches. The
idle run (1.36 mW) has room under 13% of any workload above 10.5 mW. The held
runs start lower (38.3% and 9.5%) and move the same way.

Candidates
----------

Each estimate is for the workload, idle and one-line runs in mW, from the
tables above, before any change. Power that runs in every cycle is cut
equally in all three runs. The last column gives what the runs measured, each
against the run before it with the same RTL or the same flow.

=============================================  ======================  ==============================================
Candidate                                      Estimate W / I / L      Measured W / I / L and judgement
=============================================  ======================  ==============================================
Flow with sign-off's parasitics (below)        none planned            b0 to f1: -0.51 / -0.19 / -0.33, a different
                                                                       tree; kept for its own sake
Tree skew limit 0.6 ns, the trunk's delay      -0.27 / -0.27 / -0.27   f1 to t3: -0.31 / -0.06 / -0.16 (main), f1 to
chains gone (below)                            at most                 t5: -0.74 / -0.22 / -0.41 (derivative); taken
Tree without latency matching                  -0.4 / -0.4 / -0.4      b0 to t1: -0.32 / -0.38 / -0.50, but 233 port
                                                                       registers outside sign-off's window; dropped
Line branches of the front end (below)         -0.27 / 0 / -0.44       l1, after the tree: -0.30 / -0.07 / -0.46;
                                                                       taken
Error and energy unit gates (below)            -0.4 / 0 / -0.05        e1, the two units: -0.23 / 0 / -0.02; taken
                                                                       with the line branches
Memories' clock pins behind a gate             0.003 / 0.003 / 0.003   not taken: six pins of 3.8 fF
Delay line and bank wrappers                   none                    no cut found that leaves more than their share
Stopping the trunk at idle                     0 / -0.7 / 0            not taken: idle has room, and the first sample
                                                                       after idle would wait behind a gate
=============================================  ======================  ==============================================

Flow and tree
-------------

Release 2.1's flow extracted its parasitics with vias at a tenth of the
technology LEF's resistance and read one nominal extraction at both corners,
where sign-off takes the LEF's 20 ohm a via and scales capacitance by 1.12
and 0.88. The flow now extracts as sign-off does, and its estimates before
routing take the same numbers. On release
2.1's RTL that alone gave a different tree (run f1): 12.09 mW at workload,
1.17 mW idle and 4.60 mW in the one-line run, 38.0%.

The tree builder balances every sink to the latency of the deepest gated
register, so the trunk carries delay chains for the ungated sinks near the
root. Its skew limit of 0.3 ns came from its reserve for routing, not from
a need of the design. Sign-off holds the port registers within 0.5 ns of
their mean arrival, and the memories and the gated registers need nothing
tighter than the timing itself. With a limit of 0.6 ns the main
configuration's trunk went from 84 to 47 buffers:

==============================  =========  ==========  ==========
Run (release 2.1 RTL)           skew (ns)  clock tree  one line
                                           W (mW)      ratio
==============================  =========  ==========  ==========
f1, main                        0.3        2.910       38.0%
t3, main                        0.6        2.674       37.6%
t4, main                        1.0        2.918       38.2%
f1, derivative                  0.3        3.335       38.9%
t5, derivative                  0.6        2.592       37.8%
==============================  =========  ==========  ==========

Sign-off's clock check on t3 read a port skew of 0.14 ns at slow against
its 0.5 ns, setup +0.844 ns and hold +0.042 ns. A limit of 1.0 ns gave no
more, so the flow uses 0.6 ns. A tree without any latency matching (t1)
took the trunk to 0.52 mW, but left 233 port registers over sign-off's
window and raised the logic by 0.38 mW in hold buffers, so it was dropped.

The limit of 0.6 ns does not by itself keep the port registers inside that
window, since the farthest group could sit 0.6 ns from the rest. It stands
only while sign-off's clock check finds the port registers inside the window
on the layout, as it does in every layout of this release, and the limit
goes back to 0.3 ns on a layout where it does not.

Line branches of the front end
------------------------------

In the one-line run three of the four lines carry nothing, yet the unit
gates of the sample input, the delay line and the replica input open in
every cycle of both the full and the light runs, and the tree below each of
them reaches every line's gates. Each line's gates and registers now hang
below a branch gate of their own on the root clock, which the tree builder
places near the line's sinks, so an idle line's whole branch stops. Only the
registers shared by all lines stay on the unit gate.

A branch gate's enable is the unit's busy bit and the line's activity, which
must cover the enable of every gate below it in the same cycle. The clock gate
check holds that in every bench run. In the delay line and the replica input
the line gate that was there already covers its neighbours, so it moves up to
the root and the others hang below it, with no new gate. The sample input's
line gate does not cover its window table, whose gate opens on a compare of
the table's next state with its present one. Its branch gate takes a wider
test from registers instead, which keeps that deep compare off the new enable.
A replica start or cut of a window needs a first at the replica port, which
the pending starts show already, and a write request is up only while a word
is queued, so neither needs a term of its own.

======================  =============  ==========================================  ==============================================
Unit and gate           Parent         Registers it clocks                         Open in a cycle where
======================  =============  ==========================================  ==============================================
sample input, branch    root           through its gates, every register of the    the unit is busy and the line has a beat, a
(one a line)                           line (line, sample, write, window, stage,   staged or queued word or the BIST stop, or its
                                       slot and table gates)                       table holds a retirement, a start not yet seen
                                                                                   or a misplaced count, or the replica side ends a
                                                                                   window of the line, times out on it or holds
                                                                                   a first for it
delay line, line        root (was the  a line's fetch flag, head, reserved count   the unit is busy and the line fetches, pops,
                        unit gate)     and ready bits, and below it the fetch      receives or flushes
                                       and slot gates
replica input, advance  root (was the  a line's sample position, and below it the  the unit is busy and the line compares a
                        unit gate)     word gate                                   sample
======================  =============  ==========================================  ==============================================

The sample input keeps no register on its unit clock, so its unit gate is
gone and the busy bit feeds the four branch gates. The delay line keeps its
tag, issue, want and wait gates and the read requests on the unit gate, and
the replica input its state and skid gates. The BIST stop is part of every
line's activity, and the busy bit follows it a cycle ahead, so at BIST entry
each branch opens for the retirement of its stored windows and for the wait
for the next ``first``. A branch gate sits on the root
clock, so its enable has less of the cycle than a gate one level down. The
deepest enable is the sample input's, whose replica-side terms come through
the replica input's stall logic (about 22 levels from ``u_replica_in.fresh``).
After the clock tree it met the gate's setup with 1.1 ns to spare at the slow
corner (run l1).

Error and energy units
----------------------

Register activity showed the error lanes carrying each pair's line and index
through three stage registers that load on every pair, and the energy unit's
accumulators and history loading upper bits that are almost always zero. The
changes keep each value where it was written and clock the upper bits only
while they can change.

==============================  ============  ===========================================  ==============================================
Unit and gate                   Parent        Registers it clocks                          Open in a cycle where
==============================  ============  ===========================================  ==============================================
error unit, tag slot (three a   unit gate     one slot of the lane's ring of line and      the lane's pair is valid and the write pointer
lane)                                         index, 15 bits                               is at the slot
energy unit, flag               unit gate     the event and sum valids, closed flags and   one of those flags is set, or a line closes a
                                              window starts (formerly on the unit clock)   block, starts a window or retires one
energy unit, accumulator high   unit gate     bits 27:10 of the line's block accumulator   the line has a square or a retirement and the
(one a line)                                                                               accumulator's bits 27:8 are not zero or a
                                                                                           square of the line is 256 or more
energy unit, history high       unit gate     bits 27:8 of every history entry of the      a block closed and its energy is 256 or more,
(one a line)                                  line                                         or a larger one is still in the history
energy unit, block (enable      unit gate     the closing block's number and energy, and   a block closes, a window starts or the line
widened)                                      now the window bookkeeping                   retires one (was a block close only)
==============================  ============  ===========================================  ==============================================

The error lanes write each pair's line and index once, into one of three
slots, and the square stage reads the slot that its pair was written to, so
the outputs change exactly when the old result registers did. The energy
unit's accumulator is split at bit 10. Its upper part can change only once
the running sum or one of the cycle's two squares reaches 256, since three
terms below 256 stay below 1024. The history's upper bits
stop shifting once the last large block has passed through, which a counter
loaded with the depth at each large block tells. The counter also starts at
the depth after reset, so the first blocks flush the unknown entries as the
full shift did. It must hold the depth itself, so it is one bit wider than
log2 of the depth (4 bits at 8 blocks, 5 at 16). A retirement opens the
accumulator's upper gate like a square does, so a window that is cut
mid-block clears the upper bits too. ``make energy-unit-check`` runs the unit
beside release 2.1's, cycle for cycle at both depths, on random squares with
bursts of large ones, split blocks, window ends, retirements and resets. The accumulators, the slot pointers and the counter have a
reset, about 140 flops, because the new enables read them.

A ring for the whole history was rejected: its two read multiplexers a line
(8 to 1 or 16 to 1 on 28 bits) would not fit the utilization bands.

Result
------

Release 2.2 (runs c2 and s14, the same layouts) reads 19.972 mW at sign-off
in the main configuration and 20.060 mW in the derivative, against 20.955
and 20.914 mW in release 2.1 and this release's goal of 20.4 mW. The
memories are unchanged at 8.51 mW. Standard-cell power of the bench's runs,
in mW:

====================  ======================  ======================  ======================
Run                   release 2.1, main       release 2.2, main       release 2.2, derivative
====================  ======================  ======================  ======================
workload              12.601                  11.412                  11.528
idle                  1.360 (10.8%)           1.258 (11.0%)           1.212 (10.5%)
one line              4.931 (39.1%)           4.111 (36.0%)           4.035 (35.1%)
held: idle, one line  9.5%, 38.3%             9.5%, 35.1%             9.0%, 33.8%
====================  ======================  ======================  ======================

The clock tree fell from 3.14 to 2.47 mW at workload and from 1.96 to 1.34
mW in the one-line run, which is where the ratio was won. The line branches
took the sample input's tree in the one-line run from 0.445 to 0.124 mW and
the delay line's from 0.255 to 0.119 mW. The error and energy units fell
from 2.59 to 2.02 mW at workload, of which their flip-flops 0.38 mW. The
trunk gained the twelve gates that now hang on the root, 83 buffers and 0.82
mW against 47 and 0.68 mW in run t3, so the skew limit's saving is partly
spent there. The idle ratio rose slightly in the main configuration because
the idle run lost less than the workload. Every ratio is inside this
release's bars of 13% and 38% with random and with held inputs.
