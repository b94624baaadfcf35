Integration notes
=================

``impulse_detector`` is a flat hard block with six SRAM macros. Each instance
serves four lines, so the chip places two of them. The outline is L-shaped, and
the transform engine sits in the notch at the north-east quarter, next to the
replica pins. What the block does at its ports and registers is specified in
*Interface of the impulse detector*, and its floorplan and clocking in
*Design plan of the impulse detector*. These notes cover what the chip must
provide and what it gets.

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
(``12_eco`` clock report, run s3) they are:

======  ================  ================
Clock   slow corner (ns)  fast corner (ns)
======  ================  ================
clk     1.956             0.883
aclk    1.897             0.810
======  ================  ================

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
applied four edges later. ``rst_n`` must therefore stay low for at least six
``clk`` edges. ``aresetn`` must stay low for at least two ``aclk`` edges.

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
comes is retired as late once the line's ring comes round to it, which
closes its list with ``mark_erase_checked`` low and counts it in ``LATE``.

The replica must start within 2,048 samples of its window's end. If it stops
midway while the line's input waits for its words, the window is retired
after 256 cycles so that the other lines can go on.

The ``mark_erase_*`` and ``mark_tone_*`` ports have no ready. The decoder must
take a message on each in every cycle.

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
                retired, tone streams stopped
``n+6``         memories in BIST mode, ``STATUS`` bit 0 set
``n+8``         earliest first request
``m``, ``m+4``  read request, its data on ``bist_dout``
``x``           ``bist_en`` falls, no earlier than the cycle after the last
                request
``x+6``         memories leave BIST mode
``x+8``         functional operation resumes, each line waits for its next
                ``first``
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
clock. The eight chains are stitched after placement, so their lengths come
with the netlist.

Pins
----

The pin edges follow the data flow. The layers below are planned and are set
by the floorplan script.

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

Port budgets are those of the block implementation specification (Targets).
Every port is registered at the boundary, inputs expect a ``sg13g2_buf_4``
class driver and outputs drive up to 20 fF.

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
every TopMetal1 strap at each crossing (607 points). A chip grid at this
pitch or finer, with a TopVia2 array at every crossing, gives the block the
drop that its sign-off measured; a coarser grid needs a new analysis. The
drop in the chip's grid down to the crossings adds to the block's, so the
chip's own share is the limit less the block's measured drop. The feed points
are written by ``make power-sources`` from the power grid and held against it
by ``make check-power-sources``.

Idle power
----------

The power targets (idle at most 15% and one line at most 40% of full-load
standard-cell power) assume that a source holds its payload while it has
nothing to send: the fields of an idle stream lane, the AXI payload of a
channel whose valid is low, the BIST inputs outside a request and
``scan_in``. The block ignores these fields, but their toggles still reach the
data inputs of the port registers and the input nets. On the final netlist
(run s3) idle came to 8.5% and one line to 39.5% with held payloads, and to
17.0% and 45.3% with a new random value on every ignored field in every
cycle. The chip should keep these buses quiet when idle, for example by
leaving the last beat on them.

Hand-off views
--------------

``make views`` writes every view from the final routed database into
``build/impulse_detector/views/``.

=================================  ==================================================
File                               Contents
=================================  ==================================================
``impulse_detector.gds``           the merged layout, macros and cells included
``impulse_detector.lef``           the abstract: outline, pins, obstructions
``impulse_detector.v``             the routed netlist
``impulse_detector.sdc``           the functional constraints that go with it
``impulse_detector.spef``          the extracted parasitics
``impulse_detector_slow.lib``      timing model at the slow corner
``impulse_detector_fast.lib``      timing model at the fast corner
=================================  ==================================================

Each Liberty model is written in a session of its own, which loads only its
corner, from the functional constraints without the lines that name the
driving cells of the slow library.

=============  ============================================================
View           Contents
=============  ============================================================
GDS            the block's layout, merged with the macros' layout
LEF            outline, pins and obstructions, Metal1 to TopMetal1
Liberty slow   ``slow_1p08V_125C``, with the port timing and clock
               insertion delays
Liberty fast   ``fast_1p32V_m40C`` cells with the macros' -55 C view
netlist        final Verilog netlist, scan inserted
SDC            ``func`` and ``shift`` modes, port budgets and exceptions
SPEF           parasitics of the routed block at the slow and fast corners
=============  ============================================================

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
platform's technology LEF, each Liberty model in OpenSTA inside a
one-instance wrapper, the netlist with the SDC and SPEF in OpenSTA at both corners, and the GDS in
KLayout. It checks that every port of the netlist is a pin on its planned
edge and layer, that the outline has the notch, that the obstructions follow
the L and leave every pin open to its edge, and that nothing lies on
TopMetal2. In the timing views, every check that the netlist makes at a port
must have its arc, and each fast clock-to-output arc must be below 0.8 of its
slow one, which catches a fast model written with slow values. The netlist
must link without a missing cell, the SDC must read without a message, and
the SPEF must annotate every driver. In the GDS, the top cell must hold the
six macros and every standard cell of the netlist with their layouts, and no
TopMetal2 shape.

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
