Integration notes
=================

``impulse_detector`` is a flat hard block with six SRAM macros. Each instance
serves four lines, so the chip places two of them. The outline is L-shaped, and
the transform engine sits in the notch at the north-east quarter, next to the
replica pins. What the block does at its ports and registers is specified in
*Interface of the impulse detector*, and its floorplan and clocking in
*Design plan of the impulse detector*. These notes cover what the chip must
provide and what it gets.

Outline
-------

Coordinates are in um from the die's lower-left corner. Both configurations
have the outline fixed at RTL freeze: a die of 3,448.32 x 1,538.46 um less a
notch of 1,714.08 x 336.42 um at the north-east corner, 4.7285 mm2 against
5.3051 mm2 for the bounding box. The die polygon runs (0, 0), (3,448.32, 0),
(3,448.32, 1,202.04), (1,734.24, 1,202.04), (1,734.24, 1,538.46),
(0, 1,538.46). The core lies 10.08 um inside the west and east edges and
11.34 um inside the south and north edges, with the notch's inner corner at
(1,724.16, 1,190.70). The two configurations share the outline and the pin
places, so either drops into the same place on the chip.

Clocks
------

The block has two functional clocks, both synchronous.

=========  ==========  ================  ========================================================
Pin        Frequency   Driver            Notes
=========  ==========  ================  ========================================================
``clk``    88.32 MHz   ``sg13g2_buf_8``  core clock, tree root at the south gap
``aclk``   44.16 MHz   ``sg13g2_buf_8``  ``clk`` divided by two, rising edges aligned at the pins
=========  ==========  ================  ========================================================

The chip must derive ``aclk`` from the same source as ``clk`` and deliver the
two to the block's pins with their rising edges aligned, because every path
between the two domains is timed with one core period and any skew at the
pins adds to it. Inside the block the ``aclk`` tree is built to the
insertion delay of the ``clk`` tree, so the two pins look alike to the chip's
clock tree. The Liberty models give both insertion delays as clock tree paths
against the input slew. At the routed design's mean register arrival
(``13_eco`` clock report, run n7) they are:

======  ================  ================
Clock   slow corner (ns)  fast corner (ns)
======  ================  ================
clk     2.140             0.914
aclk    2.024             0.841
======  ================  ================

The chip's clock tree must balance the two pins to these delays, as it would
two sinks of those depths. The macros' clock pins arrive at 1.568 ns (slow)
and 0.683 ns (fast) on the mean.

There is no asynchronous clock and no data synchronizer in the block.

In shift mode the tester drives ``clk`` and ``aclk`` with one 25 MHz clock.

Resets
------

``rst_n`` resets the core and ``aresetn`` resets the AXI slave. Both are
active low and asynchronous at the pin. Each passes a two-stage synchronizer
on its own clock, and both edges are synchronous, so a reset only takes effect
while its clock runs. Either reset may be used alone, and the interface
specification (Resets) gives what each does and when the ports become ready
again.

The core reset is announced before it is applied. Two ``clk`` edges after
``rst_n`` falls, the AXI side stops taking transfers, and the core reset is
applied four edges later. ``rst_n`` must stay low for at least seven ``clk``
edges, so that the synchronizer sees it low at five at least, since the first
and the last edge can be lost at an asynchronous pin. Seen low at four edges,
the core reset would be applied at the same edge at which the release clears
it, and the core reset tree would get a pulse as short as a race. Seen low at
three or fewer, the AXI side answers ``SLVERR`` but the core is not reset at
all. ``aresetn`` must stay low for at least three ``aclk`` edges, so that the
synchronizer sees it low at one at least.

At power-up the macros are in functional mode within eight ``clk`` cycles of
the clock starting, whatever state the BIST registers come up in, and
``bist_en`` must be low unless the BIST controller runs. In scan mode the
synchronizers are bypassed, so the tester must hold both resets high while it
shifts.

Streams and window numbers
--------------------------

Both streams carry a 2-bit window number per lane (``sample_window``
and ``replica_window``, lane 0 in bits 1:0 and lane 1 in bits 3:2), read only
together with ``first``. The front end counts each line's windows modulo 4,
and the transform engine must return every replica with the number that its
window carried. A replica pairs only with its own stored window. Replica
samples of any other window are dropped, and a window whose replica never
comes is retired as late once the line's ring comes round to it, or once the
input has been held for 256 cycles while its closing and those behind it
wait, which closes its list with ``mark_erase_checked`` low and counts it in
``LATE``.

The replica must start within 2,048 samples of its window's end, and may
start earlier. If it stops midway while the line's input waits for its words,
or if the input stops while the replica or its ``first`` waits for its
samples, the window is retired after 256 cycles so that the other lines can
go on. The input is also held (``sample_ready`` low) while a line has six
windows whose closing messages have not left, which only a run of very short
windows reaches. Once the input has been offered a beat in 256 cycles of
that hold, in a row or not, with no replica sample of the line, the line's
oldest window that is still waiting or being compared is retired, so the
hold always ends, whatever the sender does with ``sample_valid`` while its
beat waits.

The ``mark_erase_*`` and ``mark_tone_*`` ports have no ready. The decoder must
take a message on each in every cycle. Erasure decisions go before closing
messages of other lines that only retire windows, so a storm of short
windows on some lines does not delay the decisions of the others.

BIST controller
---------------

The BIST port has no ready, so the chip's controller must keep to fixed
timing. Cycle ``n`` is the cycle in which ``bist_en`` rises and cycle ``x``
the one in which it falls. All ``bist_*`` pins are on ``clk``.

==============  ===============================================================
Cycle           Event
==============  ===============================================================
``n``           ``bist_en`` rises
``n+2``         ``sample_ready`` and ``replica_ready`` low, every stored window
                retired, no new memory access
``n+3``         tone streams stopped, no tone message from this cycle on
``n+6``         memories in BIST mode, ``STATUS`` bit 0 set
``n+8``         earliest first request
``m``, ``m+4``  read request, its data on ``bist_dout``
``x``           ``bist_en`` falls, no earlier than the cycle after the last
                request
``x+6``         memories leave BIST mode
``x+8``         functional operation resumes, each line waits for its next
                ``first``
``x+9``         ``sample_ready`` and ``replica_ready`` high
==============  ===============================================================

``bist_sel`` picks the memory (0 to 4 for ``bank0`` to ``bank4``, 5 for the
class table, which uses address bits 9:0). BIST works with the core held in
reset. After a BIST run the class table must be loaded again over AXI before a
line is enabled.

Scan
----

=============  ======  ===============================================================
Port           Width   Use
=============  ======  ===============================================================
``scan_mode``  1       test mode, clock gates open under ``scan_en``, reset
                       synchronizers bypassed
``scan_en``    1       shift enable
``scan_in``    8       chain inputs
``scan_out``   8       chain outputs, low in functional mode
=============  ======  ===============================================================

In functional mode both controls are low. In shift mode both are high, and
``scan_in`` and ``scan_out`` have 10 ns budgets against the 25 MHz shift
clock. The eight chains are stitched by location after placement. In the
main configuration's final netlist (run n7) the chains hold 1,237 or 1,238
flip-flops, 9,902 in all, and 46 lockup latches (``sg13g2_dllrq_1``) sit where
a chain passes from one clock tree to the other. ``scan_out`` is gated by ``scan_mode`` and stays low in
functional mode. ``make scan-sim`` shifts a pseudo-random sequence through
every chain of the routed netlist.

Pins
----

The pin edges follow the data flow. The layers below are planned and are set
by the floorplan script. Both configurations have the pins of release 1.1 on
each edge (pin centres in um), which ``make check-outline`` holds.

==================================  =====================================
Edge, pins                          place
==================================  =====================================
west, 45 ``sample_*``, Metal3       x = 0, y 660.66 to 877.80, 4.94 apart
east, 54 ``mark_*``, Metal3         x = 3,448.32, y 662.76 to 1,165.92,
                                    9.49 apart
notch, vertical inner edge, 22      x = 1,733.53, y 1,222.62 to 1,244.04
``replica_*``, Metal3
notch, horizontal inner edge, 23    y = 1,201.33, x 1,754.88 to 1,776.48
``replica_*``, Metal2 and Metal4
south, 342, Metal2 and Metal4       y = 0, x 1,629.12 to 1,818.72
==================================  =====================================

==================================  ===========================  =====  =====================
Ports                               Edge                         Pins   Layers
==================================  ===========================  =====  =====================
``sample_*``                        west, between the bank rows  45     Metal3
``replica_*``                       notch, both inner edges      45     Metal3, Metal2/Metal4
                                    from the inner corner
``mark_erase_*``, ``mark_tone_*``   east, above ``class_table``  54     Metal3
``axi_*``, ``bist_*``, ``scan_*``,  south, in the 250 um gap     342    Metal2, Metal4
clocks and resets                   between ``bank3`` and
                                    ``bank4``
==================================  ===========================  =====  =====================

The replica pins on the notch's inner edges stop 0.21 um, one spacing of
their layer, short of the edge, because the router treats the notch as an
obstruction. The abstract's pin cut-outs reach the edge, so the chip's wires
join them from the notch.

Port budgets are those of the block implementation specification (Targets).
Every port is registered at the boundary, inputs expect a ``sg13g2_buf_4``
class driver and outputs drive up to 20 fF. Every input field that the block
ignores passes a port buffer and then an AND gate at its pin that masks it
with its valid, so an idle bus toggles nothing further inside.

The main arcs of the timing models (run n7, ``make view-arcs``) are below.
Setup and hold are the worst over each interface's inputs, and clock to output
is the range over the outputs.

.. list-table::
   :header-rows: 1

   * - arc
     - ports
     - clock
     - slow (ns)
     - fast (ns)
     - worst port, slow
   * - setup
     - ``sample_*`` inputs
     - ``clk``
     - 3.312
     - 1.093
     - ``sample_valid[1]``
   * - setup
     - ``replica_*`` inputs
     - ``clk``
     - 1.281
     - 0.361
     - ``replica_valid[0]``
   * - setup
     - ``axi_*`` inputs
     - ``aclk``
     - 0.046
     - -0.044
     - ``axi_bready``
   * - setup
     - ``bist_*`` inputs
     - ``clk``
     - 0.523
     - 0.124
     - ``bist_men``
   * - hold
     - ``sample_*`` inputs
     - ``clk``
     - 1.584
     - 0.674
     - ``sample_data[1]``
   * - hold
     - ``replica_*`` inputs
     - ``clk``
     - 1.526
     - 0.677
     - ``replica_line[3]``
   * - hold
     - ``axi_*`` inputs
     - ``aclk``
     - 1.564
     - 0.642
     - ``axi_awaddr[11]``
   * - hold
     - ``bist_*`` inputs
     - ``clk``
     - 1.523
     - 0.674
     - ``bist_sel[2]``
   * - clock to output
     - ``mark_*``
     - ``clk``
     - 2.675 to 3.612
     - 1.128 to 1.444
     - ``mark_tone_flags[4]``
   * - clock to output
     - ``sample_ready``
     - ``clk``
     - 5.296 to 5.540
     - 2.054 to 2.130
     - ``sample_ready``
   * - clock to output
     - ``replica_ready``
     - ``clk``
     - 3.127 to 3.203
     - 1.293 to 1.321
     - ``replica_ready``
   * - clock to output
     - ``axi_*`` outputs
     - ``aclk``
     - 3.142 to 3.345
     - 1.280 to 1.373
     - ``axi_rdata[19]``


Power
-----

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps across the
whole block, macros included. The chip's horizontal TopMetal2 straps should
cross every one of them and connect with TopVia2 at the crossings. The block
has no signal, clock or supply wire on TopMetal2, so the chip may route over
it on that layer. Metal fill is left to the chip.

Static IR drop is limited to 3% per rail at the block's level. The block's
analysis feeds each rail only where the chip's straps are taken to cross its
TopMetal1 pins: one strap of each net every 200 um, ``VDD`` at
y = 100 + 200k um and ``VSS`` at y = 200 + 200k um, with one feed point on
every TopMetal1 strap at each crossing (607 points in either configuration). A chip grid at this
pitch or finer, with a TopVia2 array at every crossing, gives the block the
drop that its sign-off measured; a coarser grid needs a new analysis. The
drop in the chip's grid down to the crossings adds to the block's, so the
chip's own share is the limit less the block's measured drop. The feed points
are written by ``make power-sources`` from the power grid and held against it
by ``make check-power-sources``. The block's own drop at these points is
0.084% in the main configuration and 0.060% in the derivative (run n7).

Power figures
-------------

The table gives the bench's three power runs on the main configuration's
extracted final layout of run n7 at the typical corner (``typ_1p20V_25C`` for cells and macros), with a
new random value on every input field that the block ignores in every cycle.
The clock tree column holds the clock buffers and clock gates, which are part
of the standard cells. ``make power-ratios`` writes these figures and
``make power-ratios-held`` the second set.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - total (mW)
     - macros (mW)
     - standard cells (mW)
     - clock tree (mW)
     - of full load
   * - workload (full load)
     - 687,806 to 883,620
     - 20.30
     - 8.49
     - 11.81
     - 3.02
     -
   * - one_line
     - 371,130 to 568,981
     - 7.27
     - 2.88
     - 4.39
     - 1.68
     - 37.2% (limit 40%)
   * - idle
     - 371,911 to 598,351
     - 1.72
     - 0.29
     - 1.43
     - 1.07
     - 12.1% (limit 15%)

With the ignored fields held instead (a source that keeps its bus), the same
layout gives 11.71 mW of standard cells at full load, 36.0% for one line and
10.6% at idle. The ratios therefore assume nothing of the sources. The idle
floor is mostly the ungated clock trunk (0.96 mW), which runs from ``clk`` to
46 clock gates (the unit gates and, from release 2.2, the front end's line
branches), the reset synchronizers, the BIST enable chain, the units' busy
bits and the twelve macro clock pins, and the macros' own clock power (0.29
mW). Sign-off's power check gives 20.38 mW for the workload run (run n7),
against 20.21 mW in release 3.2, 20.41 mW in release 3.1, 19.91 mW in release 3.0, 19.97 mW in release 2.2, 20.95 mW in releases 2.0 and 2.1 and 23.30 mW
in release 1.1 and 1.2. Figures by unit are kept with
the run records.

Revision
--------

Bits 7:0 of the ``ID`` register hold the block's revision, ``0x31`` in
release 1.1 and ``0x32`` in release 1.2 and 2.0 (*Interface of the impulse
detector*, Identifier and revision). Release 2.0 has release 1.2's function,
so it keeps ``0x32``, now from the sources.
Each bit has its own pair of tie cells, ``sg13g2_tiehi`` and ``sg13g2_tielo``,
named ``u_registers.revision_bits[i].tie_pair.tie_high`` and ``tie_low`` in the
netlist. Both cells of every pair stay in the layout, and the bit's net reaches
only one of them. A metal fix sets the revision by moving each changed bit's net
to the other cell of its pair in the metal layers below TopMetal1 and their
vias, with the base layers untouched, so that software can tell a metal-only
fix from the release before it. Release 1.2 moved bits 0 and 1 so. In the layout the pairs stand side by side in one block of
two rows, bit 0 at the west end and each tie-high cell below its tie-low
cell, with the block's lower-left corner at (2,506.56, 676.62) um (run s9;
the revision block is placed there in release 2.0 too).

Spare cells
-----------

Each configuration carries 69 groups of spare cells for fixes in metal
alone, named
``spare_<group>_<cell>``. Each group holds 14 unused gates and one flop with
their inputs tied and outputs open, spread over the rows at one group a tile
of at most 220 x 160 um (design plan, section Spare cells). The cells are
fixed in place and kept from repairs. The spare flops sit on gated branches of
the ``clk`` tree, so they add no power at idle.

The table gives, for each type of the group, the largest distance along the
wires from any logic cell to the nearest spare of that type in the main
configuration, measured by ``make spare-distance`` on the final DEF of run n7.
Fill, antenna diodes, spares and macros are not logic. The check fails over
210 um.

===================  ======  ============  ========================
Type                 Spares  Largest (um)  Farthest logic cell (um)
===================  ======  ============  ========================
``sg13g2_inv_1``     138     174.6         (2,645, 361)
``sg13g2_inv_4``     69      179.9         (2,005, 1,185)
``sg13g2_nand2_1``   138     171.0         (2,645, 361)
``sg13g2_nand2_2``   69      182.2         (1,819, 1,189)
``sg13g2_nor2_1``    138     172.9         (2,645, 361)
``sg13g2_nor2_2``    69      178.1         (2,626, 1,045)
``sg13g2_a21oi_1``   69      183.7         (2,839, 1,181)
``sg13g2_o21ai_1``   69      179.7         (2,645, 361)
``sg13g2_mux2_1``    69      183.1         (3,437, 1,026)
``sg13g2_xor2_1``    69      183.6         (3,437, 1,041)
``sg13g2_buf_4``     69      180.4         (3,233, 361)
``sg13g2_sdfrbp_1``  69      176.9         (3,034, 361)
===================  ======  ============  ========================

Most of the farthest cells lie along the notch's lower edge and the east
edge, and along the edges of the memory rows. The derivative's largest
distance is 186.1 um (``sg13g2_mux2_1``, run n7). On run s7's
final DEF, which has no spares, the check fails on every type.

Derivative at 16 blocks
-----------------------

``impulse_detector_h16`` is the block at the planned history depth of 16
blocks (*Interface of the impulse detector*, Derivative at 16 blocks), built
from the same sources by ``make DESIGN=impulse_detector_h16``. Up to release
2.2 it took the place of ``impulse_detector`` on the chip without any change
around it, and from release 3.1 it does so again, since both configurations
have the outline fixed at RTL freeze and the same pins (Outline, Pins).

What stays the same:

- the outline, the pins' places, shapes and order along each edge, which
  ``make check-outline`` holds in both configurations to release 1.1's
  abstract, the cell name aside;
- the clocks, modes, port budgets and both SDC files apart from the design
  name, and the power grid with its 607 feed points;
- the registers, the scan ports with eight chains, the BIST port and the
  reset rules.

What differs for the chip:

- the cell name in every view (``impulse_detector_h16.gds``, ``.lef``,
  ``.v``, ``.sdc``, ``_shift.sdc``, ``.spef``, ``_slow.lib``, ``_fast.lib``,
  in ``build/impulse_detector_h16/views/``);
- ``ID`` reads ``0x494D4832``, so software can tell the two apart;
- the longest window is 16 blocks, and a burst may flag up to twice as many
  blocks and send up to twice as many intervals;
- the clock insertion delays and power figures, in the table below.

The derivative's clock insertion delays at the mean register arrival
(``13_eco`` clock report, run n7) are:

======  ================  ================
Clock   slow corner (ns)  fast corner (ns)
======  ================  ================
clk     2.242             0.943
aclk    2.217             0.917
======  ================  ================

The macros' clock pins arrive at 1.718 ns (slow) and 0.718 ns (fast) on the
mean. The chip's tree balances the two pins to these figures when it places
the derivative. Its 900 more history flip-flops are all on the scan chains,
which hold 10,802 flip-flops in eight chains of 1,350 or 1,351 flip-flops,
with 36 lockup latches. The block's own IR drop at the same feed points is
0.060% (run n7).

The derivative's power runs on its extracted final layout (run n7, typical
corner, random ignored inputs) and sign-off's workload figure, beside the
main configuration's:

==================================  =====================  =====================
Figure                              ``impulse_detector``   ``impulse_detector_h16``
==================================  =====================  =====================
sign-off workload power             20.383 mW              20.393 mW
full load, standard cells           11.81 mW               11.81 mW
one line, standard cells            4.39 mW (37.2%)        4.31 mW (36.5%)
idle, standard cells                1.43 mW (12.1%)        1.34 mW (11.3%)
one line and idle, inputs held      36.0% and 10.6%        35.3% and 9.6%
macros at full load                 8.49 mW                8.49 mW
==================================  =====================  =====================

At full load the derivative's standard cells take as much as the main
configuration's. Its energy unit with the longer history takes 0.11 mW more,
and its clock tree 0.17 mW less (0.11 mW of it in the trunk).

Release 3.3
-----------

Release 3.3 mends two faults of release 3.2 in input that the interface
always allowed, and both configurations are laid out again. What changes
for the chip:

- Function. The hold time-out of the closing back-pressure counts the held
  cycles in which a beat is offered, in a row or not, so a sample source
  may lower ``sample_valid`` while its beat waits (Streams and window
  numbers above). The ``mark_erase_*`` port takes the lines by rank, so
  erasure decisions go ahead of other lines' closing messages (*Interface
  of the impulse detector*, Erasure intervals, Port order). The order of each line's own
  messages is unchanged. Register and flip-flop counts are release 3.2's.
- Every hand-off view of both configurations is new. In the main
  configuration the mean register arrival of ``clk`` is 0.058 ns later at
  slow (0.018 ns at fast), ``aclk`` within 0.010 ns of release 3.2, and
  the macros' clock pins 0.031 ns later. In the derivative ``aclk`` arrives
  0.099 ns later at slow and its macros 0.022 ns earlier. The chip's tree
  must balance to the new figures (Clocks, Derivative at 16 blocks).
- The ``sample_ready`` output now leaves up to 5.540 ns after ``clk`` at
  slow (3.811 ns in release 3.2), since synthesis drives it from an inverter
  pair and a buffer that also feed the unit's own logic. The ``sample_*``
  inputs need 3.312 ns of setup at slow (2.949 ns). Every path to and from a
  port still meets the port budgets at sign-off.
- At sign-off the main configuration has +0.106 ns of setup (slow) and
  +0.069 ns of hold (fast), and the derivative +0.754 and +0.060 ns, against
  +0.549 and +0.075 ns and +0.743 and +0.066 ns in release 3.2. The main
  configuration's worst path is a memory read into its capture register.
- Sign-off's workload power is 20.383 mW in the main configuration and
  20.393 mW in the derivative, both within the project's 20.4 mW goal.
- The timing ECO places a diode beside 57 memory inputs in the main
  configuration and 50 in the derivative, on nets near the antenna limit.

What stays the same: ``ID``, the registers and their addresses, the pins,
pin places and outline (``make check-outline``), the power grid and its
607 feed points, the clocks, modes and port budgets, and the reset rules.

Release 3.2
-----------

Release 3.2 mends two hangs of release 3.1 in input that the interface always
allowed, and both configurations are laid out again. What changes for the
chip:

- Function (*Interface of the impulse detector*): a replica ``first`` whose
  line stops inside its window's first word, and a line that holds the input
  behind a waiting or stalled window, now time out after 256 cycles (Streams
  and window numbers). In release 3.1 the first held the replicas of every
  line, and the second held ``sample_ready`` low for good. The time-outs add
  52 flip-flops to the scan chains of each configuration.
- Every hand-off view of both configurations is new. In the main
  configuration the mean register arrival is 0.218 ns earlier for ``clk``
  and 0.224 ns earlier for ``aclk`` at slow (0.095 and 0.109 ns at fast),
  and the macros' clock pins 0.265 ns earlier. In the derivative ``clk``
  arrives 0.039 ns and ``aclk`` 0.101 ns earlier at slow, and its macros
  0.041 ns later. The chip's tree must balance to the new figures (Clocks,
  Derivative at 16 blocks).
- The main arcs moved with the earlier clock. The inputs need 0.08 to
  0.43 ns more setup at slow (``sample_*`` the most, to 2.949 ns), and the
  AXI inputs' setup went from -0.028 to +0.136 ns. Hold at the inputs fell
  by 0.13 to 0.36 ns, and the latest output of each group leaves 0.23 to
  0.58 ns sooner (``sample_ready`` at most 3.811 ns after ``clk``). Every
  path to and from a port meets the port budgets at sign-off.
- At sign-off the main configuration has +0.549 ns of setup (slow) and
  +0.075 ns of hold (fast), and the derivative +0.743 and +0.066 ns, against
  +0.762 and +0.053 ns and +0.763 and +0.050 ns in release 3.1. In the main
  configuration the timing ECO's first round had left hold at -0.010 ns
  (fast), and its second round repaired that with 117 hold buffers.
- Sign-off's workload power is 20.210 mW in the main configuration (20.414
  mW in release 3.1), which meets the project's 20.4 mW goal, and 21.116 mW
  in the derivative (20.660 mW), which does not.

What stays the same: ``ID`` (``0x494D4432`` and ``0x494D4832``), so software
cannot tell release 3.2 from release 3.1 by the register, the registers and
their addresses, the pins, pin places and outline, which ``make
check-outline`` holds to release 1.1's abstract in both configurations, the
power grid and its 607 feed points, the clocks, modes and port budgets. The
rule that ``aresetn`` must stay low for at least three ``aclk`` edges
(Resets) is new in these notes with this release, but the reset
synchronizers are release 3.1's. A chip whose reset sequence was written to
the former two-edge rule should be checked against it.

Release 3.1
-----------

Release 3.1 mends seven functional faults of release 3.0 and puts the main
configuration back on the outline fixed at RTL freeze. What changes for the
chip:

- Function, in input that the interface always allowed (*Interface of the
  impulse detector*): every closing message of a retired window arrives,
  also in storms of short windows, for which ``sample_ready`` falls while a
  line has six open windows (Closing back-pressure). ``replica_ready`` falls
  ahead of time wherever a replica sample could otherwise wait after its
  acceptance, so every decision leaves within 14 edges, and a replica that
  waits 256 cycles for its window's samples is retired, so a line whose
  input stops no longer holds the other lines' replicas. A replica
  ``first`` accepted at the same edge as its window's sample 0 starts that
  window a cycle later. A window that sends no tone stream leaves no
  severity for the line's next stream. ``MISPLACED`` counts both misplaced
  ``first`` samples of a beat. The floors follow a flagged run of 128
  blocks (Detection).
- The main configuration's outline, pins and pin places are release 2.2's
  again, equal to the derivative's (Outline, Pins), so the two
  configurations drop into the same place on the chip. ``make
  check-outline`` holds both to release 1.1's abstract.
- Every hand-off view of both configurations is new. Releases 3.2 and 3.3
  replaced them again, and the arcs and insertion delays above are release
  3.3's (run n7).

What stays the same: ``ID`` (``0x494D4432`` and ``0x494D4832``), so software
cannot tell release 3.1 from release 3.0 by the register, the registers and
their addresses, the pin names, edges and order, the power grid, the clocks,
modes and port budgets.

Release 3.0
-----------

Release 3.0 gives back area for the chip's next floorplan (design plan,
Outline of release 3.0). What changes for the chip:

- The main configuration's outline. The die is 3,343.20 x 1,504.44 um with
  the same 1,714.08 x 336.42 um notch at the north-east corner (bounding box
  5.0296 mm2, 5.2% under release 2.2's 5.3051 mm2; L-shaped 4.4530 mm2), and
  the core 3,323.04 x 1,481.76 um less the notch (4.3473 mm2). The polygon is
  in Outline above, the pins' places by edge in Pins. The abstract LEF
  (``build/impulse_detector/views/impulse_detector.lef``) is new, and ``make
  check-outline`` now holds later builds to it.
- Inside, the class table stands on end at the east end of the south edge and
  the channel between the bank rows is 228 um. The supply straps keep their
  layer, width and pitch, and their places follow the outline (542 feed
  points at the assumed chip grid, 0.060% of drop).
- Every hand-off view of the main configuration is new. The clock insertion
  delays are 1.989 ns (``clk``) and 1.989 ns (``aclk``) at slow, 0.839 and
  0.791 ns at fast, and the macros' clock pins 1.408 ns, against 2.039,
  1.964 and 1.448 ns in release 2.2. Against release 2.2's arcs, the
  ``replica_*`` inputs need 1.14 ns more setup at slow, the AXI inputs
  0.70 ns more and the ``sample_*`` inputs 0.21 ns less, and
  ``sample_ready`` leaves up to 4.71 ns after ``clk`` at slow, 0.95 ns later.
  Every arc stays inside the port budgets of the interface specification,
  which sign-off checks.
- Sign-off's workload power is 19.905 mW (19.972 mW in release 2.2), and the
  light runs' ratios 36.3% and 11.0%.

What stays the same: the function, ``ID`` (``0x494D4432`` and
``0x494D4832``), the registers, the pin names, their edges and their order
along each edge, the power grid's layers, widths and pitches, the clocks,
modes and port budgets, and every view of the derivative, whose layout
release 3.0 rebuilds byte for byte from release 2.2's. The derivative no
longer shares the main configuration's outline and pin positions, so the two
are not interchangeable on the chip without moving the transform engine and
the nets to the moved pins.

Release 2.2
-----------

Release 2.2 is an all-layer respin of both configurations for power (Power
plan of release 2.2). For the chip:

- The function, ``ID`` (``0x494D4432`` and ``0x494D4832``), registers,
  ports, pin shapes, pin order, outline, power grid, feed points, clocks,
  modes and port budgets are release 2.1's. ``make check-outline`` holds
  both abstracts to release 1.1's.
- Every hand-off view is new. Sign-off's workload power falls from 20.955 to
  19.972 mW (main) and from 20.914 to 20.060 mW (derivative), and the light
  runs' ratios to 36.0% and 11.0% (main) and 35.1% and 10.5% (derivative).
- The clock trees are built to a skew limit of 0.6 ns, so the mean register
  arrival is later and the macros' clock pins earlier than in release 2.1:
  ``clk`` 2.039 ns at slow in place of 1.874 ns (derivative 2.202 ns), and
  the macros 1.448 ns in place of 1.688 ns. The chip's tree must balance to
  the new figures above.
- The models' arcs moved with the tree. Against release 2.1, the
  ``sample_*`` inputs need 0.60 ns less setup and the ``replica_*`` inputs
  0.32 ns more, the AXI inputs' setup went from 0.474 to 0.047 ns, hold at
  every input rose by 0.2 to 0.35 ns at slow, and clock to output grew by
  0.2 to 0.4 ns (``sample_ready`` 3.76 ns at slow). Every arc stays inside
  the port budgets of the interface specification, which sign-off checks.
  The derivative's ``axi_*`` inputs show a setup of -0.204 ns at slow: their
  data may arrive up to 0.204 ns after the ``aclk`` edge at the pin, because
  the registers' clock arrives that much later than the pin's.
- The block's own IR drop at the same feed points is 0.048% (main) and
  0.051% (derivative).

Release 2.0
-----------

Release 2.0 is an all-layer respin with release 1.2's function in the
sources (Power plan of release 2.0). For the chip:

- ``ID`` reads ``0x494D4432``, as in release 1.2, and the registers and their
  behaviour are release 1.2's.
- The ports, pin shapes, pin order and outline are release 1.1's, which
  ``make check-outline`` holds the abstract LEF to.
- Every hand-off view is new: the GDS, netlist, SPEF, both Liberty models and
  both SDC files come from a new layout. The clock insertion delays above
  are shorter by 0.05 ns (``clk``) and 0.03 ns (``aclk``) at the slow corner,
  and the chip's tree must balance to the new figures.
- Full-load power falls from 23.30 to 20.95 mW at sign-off, and the block's
  own IR drop at the same feed points from 0.080% to 0.056%.
- The block is full scan again: the four flops of ``tones_off`` are on the
  chains, which now hold 9,678 flip-flops.
- All 69 spare groups and the revision ties are unused, so a metal fix on
  release 2.0 starts from the full set (see below).

Release 1.2
-----------

Release 1.2 is a fix made in metal alone on release 1.1's routed layout
(*Metal fix of release 1.2*). For the chip:

- ``ID`` reads ``0x494D4432``.
- Bit 1 of each line's ``ENABLE`` (``tones_off``) turns that line's tone
  streams off (*Interface of the impulse detector*, Tone flags and Fields of
  ``ENABLE``). It resets to 0, so software that never writes it sees release
  1.1's behaviour, and the workload's output is unchanged.
- The ports, pins, outline and base layers are those of release 1.1. The
  fix changes Metal1 to Metal5 and Via1 to Via4 only, on the nets listed in
  its run record. TopMetal1, TopMetal2 and their vias, the power grid, the
  cells and the fill are unchanged, which sign-off's frozen check holds.
- Four functional flops (``tones_off_q``, in the spare flops of groups 25,
  26, 27 and 42) are outside the scan chains, so the block is no longer full
  scan. Their values are unknown after a shift unless core reset clears them,
  and patterns lose the faults that only they, or the tone request behind
  them, would show. The chains and their lengths are unchanged.
- The new flops hang on a new leaf of the settings branch of ``clk`` and a new
  leaf of the core reset tree, each made from a spare cell.

The hand-off views of release 1.2 are written by the same rules from the
fix's final layout, in ``build/impulse_detector_eco/views``, and every file
differs from release 1.1's (run s10). The GDS, the netlist and the SPEF carry
the fix. The LEF holds the same pins and shapes, with the supply pins listed
first. Both SDC files hold the same constraints, but their port delays name
another register clock pin as reference, since the new clock leaf moved the
registers' mean arrival. The Liberty models differ in the fourth or fifth
digit. The chip should take all of them again.

The fix took 22 spares from 11 groups, so the distance from a logic cell to
an unused spare of a type grew where it took them: up to 479.0 um for
``mux2_1`` and 376.4 um for ``sdfrbp_1`` around the register file and the
marker (run s10, over the 210 um bound for five types).

From release 2.0 on, release 1.2's function is in the sources, and release
1.2's patch, patch table, start sums and configuration have left the
repository. Release 1.2 is rebuilt from its build commit ``6eba3db`` with
``make signoff`` in a clean clone of that commit.

A metal fix on release 2.0 starts from release 2.0's final layout and uses
the same steps, which stay in ``flow/metal_eco*.tcl``,
``scripts/splice_routes.py`` and the Makefile's ECO level:

1. Write the change of the sources as a patch in ``eco/`` and the patch as
   gates in a table ``eco/NAME.tsv`` in the form of release 1.2's
   (``eco/tones_off.tsv`` at ``6eba3db``): one row a spare cell with its
   type, a cell it should lie near and its pins' nets, and rows that move
   pins or loads. Nets are named as in the final netlist, by a pin, or by a
   query of a clock or reset tree. Spares that a fix used drive nets, so the
   edit never takes them again.
2. Hold the start to sums of release 2.0's final database, DEF and netlist
   in ``eco/start.sha256``, since the table names cells and nets of that
   build.
3. ``make eco`` runs the four steps of the fix (edit, scratch route, splice,
   final) and writes the layout and the views. The settings of the fix, the
   held layers included, are in ``flow/eco_settings.tcl``. A revision bit is
   moved from one cell of its tie pair to the other by a table row, as
   release 1.2 did for bits 0 and 1.
4. Sign it off with ``signoff/impulse_detector_eco.toml`` in the form of
   release 1.2's, whose ``[frozen]`` table starts from release 2.0's final
   DEF, and add ``signoff-eco`` and the ECO's model and bench steps to
   ``make signoff`` and ``make ci`` again.

Hand-off views
--------------

``make views`` writes every view from the final routed database into
``build/impulse_detector/views/``, and ``make DESIGN=impulse_detector_h16
views`` the derivative's, named after its cell, into
``build/impulse_detector_h16/views/``.

=================================  ==================================================
File                               Contents
=================================  ==================================================
``impulse_detector.gds``           the merged layout, macros and cells included
``impulse_detector.lef``           the abstract: outline, pins, obstructions
``impulse_detector.v``             the routed netlist
``impulse_detector.sdc``           constraints of the ``func`` mode
``impulse_detector_shift.sdc``     constraints of the ``shift`` mode
``impulse_detector.spef``          the extracted parasitics
``impulse_detector_slow.lib``      ``func`` mode timing model, slow corner
``impulse_detector_fast.lib``      ``func`` mode timing model, fast corner
=================================  ==================================================

Each Liberty model is written in a session of its own, which loads only its
corner, from the functional constraints without the lines that name the
driving cells of the slow library. With both corners in one session the fast
model would carry the slow corner's clock-to-output times, which hides hold
misses at the chip.

=============  ============================================================
View           Contents
=============  ============================================================
GDS            the block's layout, merged with the macros' layout
LEF            outline, pins and obstructions, Metal1 to TopMetal1
Liberty slow   ``slow_1p08V_125C``, with the port timing and clock
               insertion delays
Liberty fast   ``fast_1p32V_m40C`` cells with the macros' -55 C view
netlist        final Verilog netlist, scan inserted
SDC            ``func`` mode (``impulse_detector.sdc``) and ``shift`` mode
               (``impulse_detector_shift.sdc``), clocks, case analysis, port
               budgets and exceptions
SPEF           parasitics of the routed block at the slow and fast corners
=============  ============================================================

Constraints of the two modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two SDC files hold the constraints of the block's two modes, which
sign-off times separately. They differ in their clocks and in what is held by
case analysis.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - clocks
     - held by case analysis
   * - ``impulse_detector.sdc``
     - ``func``
     - ``core_clk`` on ``clk`` (11.322 ns), ``axi_clk`` on ``aclk``
       (22.644 ns)
     - ``scan_mode``, ``scan_en`` and ``scan_in`` at 0
   * - ``impulse_detector_shift.sdc``
     - ``shift``
     - ``scan_clk`` on ``clk`` and ``aclk`` (40 ns)
     - ``scan_mode``, ``scan_en``, ``rst_n`` and ``aresetn`` at 1

In the block's flow the port budgets count from the mean clock arrival at the
registers, which sign-off's procedure ``at_mean_arrival`` works out once the
clock tree is built. The hand-off files have this resolved. Each is read in a
session of the routed block at the slow corner, with the clocks propagated,
and written out again, so every ``set_input_delay`` and ``set_output_delay``
names the register clock pin nearest that mean as its ``-reference_pin``. The
pin was chosen at the slow corner. The files hold plain SDC commands only and
need nothing from the sign-off setup. Neither sets a driving cell, since the
chip brings its own drivers, and both put 20 fF on every output.

The chip should use them as follows:

- Each file belongs to a mode of its own. Both create clocks on ``clk`` and
  ``aclk``, so they must never be read into one mode, where the second file's
  clocks would replace the first's.
- In the chip's functional mode the block is timed from the Liberty models.
  ``impulse_detector.sdc`` goes with the netlist and SPEF to time the block
  on its own, and its port budgets are what the block assumes of the chip's
  paths to and from it.
- The Liberty models cover the functional mode only, where the scan ports
  have no arcs. In shift mode the block is timed from the netlist and SPEF
  with ``impulse_detector_shift.sdc``. There every port, the functional ones
  included, has a budget of 10 ns in and out against the 25 MHz
  ``scan_clk``, and the chip's scan paths to and from the block must keep
  within it. The tester holds both resets high while it shifts.

The abstract is written from the router's abstract and the final DEF. Its
``SIZE`` is the bounding box, and the L-shaped die is given as a polygon on
the ``OVERLAP`` layer, so the chip can place the transform engine in the
notch. Metal1 to TopMetal1 are obstructed over the whole L except at the pins.
Each signal pin is cut out of the obstruction on its layer and the cut is
drawn out to the nearest die edge, so a pin that stops short of the edge can
still be reached from outside. The supply straps are cut out as drawn. The
abstract has no shape on TopMetal2.

``make check-views`` reads every view back in fresh sessions, as the chip
would, and fails on any miss. It reads the LEF in OpenROAD with the flow
platform's technology LEF, each Liberty model in OpenSTA inside a one-instance
wrapper, the netlist with each mode's SDC and the SPEF in OpenSTA, each mode
at each corner in a session of its own, and the GDS in KLayout. It fails at
once if a view is missing or empty. It checks that every port of the netlist
is a pin on its planned edge and layer, that the outline has the notch, that
the obstructions follow the L and leave every pin open to its edge, and that
nothing lies on TopMetal2. In the timing views, every check that the netlist
makes at a port must have its arc, and each fast clock-to-output arc must be
below 0.8 of its slow one, which catches a fast model written with slow
values. The netlist must link without a missing cell, and the SPEF must
annotate every driver that has a load or a port. The open outputs of the spare
cells and of the unused revision tie cells drive no wire and are left out. In
the GDS, the top cell must hold the six macros and
every standard cell of the netlist with their layouts, and no TopMetal2 shape.

Each SDC must consist of plain SDC commands that the timer reads without a
message, so a line it can't parse, a Tcl file that is still sourced or a
constraint that matches nothing fails. Every port delay must name its
reference pin, ``scan_mode`` and ``scan_en`` must be held at 0 in the ``func``
file and at 1 in the ``shift`` file, and ``check_setup`` must find no
unclocked or unconstrained endpoint and no input without a budget. The only
exceptions are the reset pins and the first stages of their synchronizers,
whose paths all end in a ``set_max_delay``.

Some ports have no full set of arcs in the Liberty models, because the
functional constraints leave them untimed. The check takes each reason from
the netlist's own timing.

========================================  ==============  =============================================
Ports                                     Arcs            Reason
========================================  ==============  =============================================
``clk``, ``aclk``                         clock pin only  clocks
``scan_mode``, ``scan_en``, ``scan_in``   none            held at 0 by case analysis in functional mode
``scan_out``                              none            constant 0 in functional mode
``rst_n``, ``aresetn``                    setup only      asynchronous, hold left out at the pin
``axi_araddr[1:0]``, ``axi_awaddr[1:0]``  none            unloaded, since the AXI slave ignores them
========================================  ==============  =============================================

``make view-arcs`` prints the main arcs of both models as a table: setup and
hold, worst over the sample, replica, AXI and BIST inputs, and the range of
clock to output at the marks, the stream readies and the AXI outputs. The
values are timed with the drivers given under Clocks and Pins and a 20 fF
load on every output.
