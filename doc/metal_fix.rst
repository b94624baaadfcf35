Metal fix of release 1.2
========================

Release 1.2 adds one field to the block in metal alone: bit 1 of each line's
``ENABLE``, ``tones_off``, which stops that line's tone streams (Interface of
the impulse detector, sections Tone flags and Fields of ``ENABLE``). The same
fix sets the revision in ``ID`` to ``0x32``. It is made on release 1.1's
routed design, from its spare cells and the revision ties, and every base
layer stays as it is. This document is the plan of that fix and of how it is
made, so that the next metal fix can follow it.

The RTL, the interface specification, the model and the testbench of release
1.2 are a patch in ``eco/tones_off.patch``, which make applies to a copy of
the repository's files. The files that build release 1.1 stay unchanged, so
make still rebuilds release 1.1's database, and the fix starts from it. The
patch table names nets and cells of that database, which synthesis and
layout number as they go, so the fix first holds the rebuilt final database,
DEF and netlist to the sums of release 1.1's in ``eco/start.sha256`` and
stops on any difference.

The change in logic
-------------------

In the RTL the register file gets four flops, ``tones_off_q[3:0]``, in the
same always block as ``enable_q``. A write to ``ENABLE`` with ``wstrb`` bit 0
loads bit 1 of the data into the addressed line's flop, and a read returns it
as bit 1. The marker's tone request gains one term::

    request_tone = picked_burst_end & ~tone_pending[pick_line] & ~tones_off[pick_line];

Nothing else in the marker changes, so a request that was taken before the bit
was set still leads to its stream, and the intervals, closing messages,
severities and counters do not see the bit.

The gates
---------

Release 1.1's netlist already computes every select that the new logic
needs, so the patch taps existing nets instead of decoding again. The taps
were found in the final netlist of release 1.1 and are named in the patch
table, ``eco/tones_off.tsv``.

- Write. Bit 0 of line ``l`` is loaded through an ``o21ai`` whose select net
  is low exactly when a write to that line's ``ENABLE`` with ``wstrb`` bit 0
  is taken (for line 0 the net at ``_067720_/Y``). Each new flop takes bit 1
  of the write data where that select is low and holds otherwise, through a
  ``mux2``. The flops sit on the same clock gate as ``enable_q``
  (``u_registers.settings_gate``), so they load only when a register write is
  taken, as in the RTL.
- Read. Bit 0 of the read data ORs in the addressed line's enable under a
  select that is high for a read of ``ENABLE``. This select is the NOR of the
  two other inputs of ``_062210_``. Three ``mux2`` pick the addressed line's
  ``tones_off`` by address bits 6 and 7, an ``a21oi`` ANDs it with the
  select and ORs in the net that bit 1 of the read data already ORs
  (``_077370_/Y``), and an inverter restores its polarity for the pin that
  read that net (``_080001_/A2``).
- Tone request. The net at ``_080069_/Y`` is the synthesized
  ``tone_pending[pick_line]`` and feeds every gate of the request logic. Three ``mux2`` pick
  ``tones_off[pick_line]`` by the picked line's bits (the nets at
  ``_061805_/Y`` and ``fanout6785/X``, which also load ``mark_erase_line``),
  and a ``nor2`` and an inverter OR it into that net's seven loads. A
  blocked line then looks as if its stream were already pending, which is
  the RTL's new term as long as synthesis used that net only as the pending
  term of the request. The equivalence check of the edited netlist with the
  patched RTL, synthesized again, is what shows this. It passed on the
  netlists of runs e1 and e5, and sign-off's
  equivalence check compares them again, matching the renamed flops by
  function.
- Revision. Bit 0's load moves to its tie-low cell and bit 1's to its
  tie-high cell, as the interface specification describes.

The patch takes 22 spare cells from 11 groups (run e5). Each row of the table
takes the unused spare of its type nearest to a named cell, so the choice
below follows from the table and release 1.1's placement.

==============  ==========  ==========================  ==================================
Patch cell      Type        Spare (run e5)              Job
==============  ==========  ==========================  ==================================
``clock_leaf``  inv_4       ``spare_26_inv_4_0``        new leaf of the settings clock
``reset_leaf``  buf_4       ``spare_26_buf_4_0``        new leaf of the core reset tree
``off_0``       sdfrbp_1    ``spare_26_sdfrbp_1_0``     ``tones_off_q[0]``
``off_1``       sdfrbp_1    ``spare_42_sdfrbp_1_0``     ``tones_off_q[1]``
``off_2``       sdfrbp_1    ``spare_25_sdfrbp_1_0``     ``tones_off_q[2]``
``off_3``       sdfrbp_1    ``spare_27_sdfrbp_1_0``     ``tones_off_q[3]``
``write_data``  buf_4       ``spare_1_buf_4_0``         write data bit 1, beside its flop
``write_0..3``  mux2_1      groups 26, 42, 25, 27       load or hold of each flop
``read_low``    mux2_1      ``spare_51_mux2_1_0``       lines 0 and 1 by address bit 6
``read_high``   mux2_1      ``spare_43_mux2_1_0``       lines 2 and 3 by address bit 6
``read_line``   mux2_1      ``spare_41_mux2_1_0``       by address bit 7
``read_select`` nor2_1      ``spare_26_nor2_1_0``       read of ``ENABLE``
``read_term``   a21oi_1     ``spare_27_a21oi_1_0``      bit 1 of the read data, inverted
``read_bit1``   inv_1       ``spare_26_inv_1_0``        bit 1 of the read data
``pick_low``    mux2_1      ``spare_12_mux2_1_0``       lines 0 and 1 by the picked line
``pick_high``   mux2_1      ``spare_28_mux2_1_0``       lines 2 and 3 by the picked line
``pick_line``   mux2_1      ``spare_8_mux2_1_0``        the picked line's bit
``pick_any_n``  nor2_1      ``spare_12_nor2_1_0``       pending or blocked, inverted
``pick_any``    inv_1       ``spare_12_inv_1_0``        pending or blocked
==============  ==========  ==========================  ==================================

The nets whose pins change are, in run e5, 65 in all: the 22 new nets of the
patch, the 13 signal nets that it reads or whose loads it moves, the two
tree nets that drive the new leaves, the four revision nets, the four clock
nets that the spare flops leave and the 20 tie nets of the spares taken.

Clock and reset pins
--------------------

A spare flop of release 1.1 sits on the gated branch of ``core_clk`` nearest
to its group, so the four flops taken are on the wrong branches for this
field:

======================  ====================================================  ====================================================
Flop                    Branch in release 1.1 (gate, enable)                  Branch in release 1.2
======================  ====================================================  ====================================================
``spare_26_sdfrbp_1_0``  ``u_registers.control_gate``, a request or busy       ``u_registers.settings_gate``, a register write
``spare_42_sdfrbp_1_0``  line 0's ``counter_gate``, a count or clear           taken in a line's block (``register_write &
``spare_25_sdfrbp_1_0``  ``line_buffer[2].slot[3].slot_gate``, a slot write    line_space``), as for ``enable_q``
``spare_27_sdfrbp_1_0``  ``u_registers.control_gate``, a request or busy
======================  ====================================================  ====================================================

The settings branch has eleven leaves, of which only two had room for a load
under Liberty's fanout bound of 8, and both lie 250 um and more from the
spare flops. Tried first, that put three flops with long wires on one leaf,
made its eight registers' clock later and cut the fast corner's hold slack
from 0.087 to 0.006 ns (run e4, the layout tool's timing). The fix therefore
makes a new leaf: the spare ``inv_4`` of group 26 is driven from the level
above ``enable_q[0]``'s leaf (``clknet_3_0__f__000463_``, an inverting level,
so the new leaf has the leaves' polarity) and drives only the four new flops.
No register of release 1.1 changes branch.

The reset pins were tied high. The core reset tree is full at its leaves (377
of its 378 leaves drive eight loads), so the spare ``buf_4`` of group 26
makes a new leaf from a level-2 net with a load to spare
(``reset_046362_level2_1253``), at the same depth of nine as every other
register of the tree.

Scan
----

The new flops stay outside the eight chains, with ``SCE`` and ``SCD`` tied low
as they were, so the chains and their lengths are those of release 1.1. In
shift mode their clock gate is open and they load their functional input each
cycle, which disturbs no chain. After a shift their values are unknown to
test generation, unless core reset clears them before the capture. The cost
is test coverage, and it reaches into release 1.1's logic:

- The four flops can be neither loaded nor read by the chains. Faults on the
  patch cells are found only where a capture carries them into a chain flop
  (``read_data_q[1]``, ``tone_pending``, ``order_line``, ``order_count``).
- With a flop unknown, the tone request sees ``tone_pending[pick_line]``
  ORed with an unknown value, so faults of the request logic and of the
  pending flags that only the request observes are lost too, unless the
  patterns clear the flops by core reset first.

So release 1.2 is no longer full scan: four functional flops are outside the
chains. No pattern count or coverage figure was computed. The integration
notes list the loss, and the pending list carries it.

Timing
------

Every new path is a register-to-register path of ``core_clk`` or from
``axi_clk`` into ``core_clk``, with a whole ``core_clk`` period of 11.322 ns
less uncertainty. The fix meets timing with the spares and wire alone: no
cell is sized, and no hold path needed a delay cell. The slacks of the worst
path through each patch stage, from the layout tool's timing of run e5 with
extracted parasitics, were:

=====================================  ==============  ==============  ==============  ==============
Path through                           setup, slow     setup, fast     hold, slow      hold, fast
=====================================  ==============  ==============  ==============  ==============
write data buffer (from AXI)           9.32 ns         10.28 ns        0.72 ns         0.26 ns
write ``mux2`` to a new flop           5.65 ns         8.83 ns         0.73 ns         0.27 ns
new flop's ``Q`` (to the marker)       6.01 ns         8.97 ns         1.38 ns         0.52 ns
read ``mux2`` to ``read_data_q[1]``    5.42 ns         8.80 ns         2.86 ns         1.04 ns
read term to ``read_data_q[1]``        2.26 ns         7.44 ns         1.36 ns         0.47 ns
pick ``mux2`` to the request logic     4.47 ns         8.33 ns         2.21 ns         0.82 ns
pick term to the request logic         2.20 ns         7.38 ns         1.49 ns         0.56 ns
new reset leaf (recovery, removal)     8.31 ns         9.83 ns         2.06 ns         0.85 ns
=====================================  ==============  ==============  ==============  ==============

The block's worst setup and hold slacks stay on paths of release 1.1: the
bank0 read path (``bank0.memory/A_DOUT[0]`` to ``bank0.capture[0]/D``) is
not touched, and none of its nets changes. Sign-off's timing of the fix is
in its run record.

Layers
------

The fix may change Metal1 (pin access only), Metal2 to Metal5 and Via1 to
Via4. TopMetal1, TopMetal2, TopVia1 and TopVia2 are held, and with them the
power grid, whose straps lie on TopMetal1 (and Metal5 over the memories) and
whose special nets are never routed. TopMetal2 and TopVia2 carry no shape of
the block, and the check keeps them empty. The base layers, the cells, the fill and the pins are
held, which sign-off's ``[frozen]`` table checks against release 1.1's final
DEF.

Routing
-------

The detailed router, left to itself, moves neighbouring wires to make room,
even wires under ``dont_touch``, and routes anew every net with wire above
its top layer. A first trial moved 24 untouched nets, two of them with
TopMetal1 wire (run e1), and ``dont_touch`` on every other net still left 19
moved (run e2). The fix therefore routes in a scratch design:

1. The edit (``flow/metal_eco.tcl``) reads release 1.1's final database,
   makes the table's connections and removes the wires of every net whose
   pins changed. It writes the design as DEF, with the lists of touched nets,
   changed pins and the flags that DEF does not hold.
2. The scratch route (``flow/metal_eco_route.tcl``) reads that DEF and turns
   every other wire into fixed special wiring, except the wires that cross a
   changed pin (these stay movable, so that the router can reach the pin) and
   have no shape on a held layer. It routes the touched nets on Metal2 to
   Metal5.
3. ``scripts/splice_routes.py`` puts the routed nets' wires, and those of the
   movable nets that the router changed, into the edit's DEF. Everything
   else in the DEF stays byte for byte as it was.
4. The final step (``flow/metal_eco_final.tcl``) reads the spliced DEF, sets
   the flags again, checks the routing and the antennas, and writes the
   database, netlist and parasitics.

Without movable wires two spare pins could not be reached (the router found
no access point, run e3). In run e5 the router moved four of the 113 movable
nets, so 69 nets were routed again. The sign-off configuration bounds
``nets_rerouted`` at 80: the touched nets and at most 15 wires moved aside at
the changed pins.

Tests
-----

The patched testbench, written from the changed specification, adds these
cases to its runs (the verification notes give the run of each):

1. A write to ``ENABLE`` taken one edge before, at and one edge after the
   edge that loads the line's closing message, setting and clearing the bit.
2. The bit set while a stream is asked for, queued or running, which is then
   sent in full.
3. The bit set on a line, a burst window closed, the bit cleared, and the
   next burst window streamed.
4. The bit set and cleared on each line, with the counters unchanged.
5. Core reset alone in mid-stream with the bit set, and AXI reset alone, each
   with an access in the first cycle after it ends.
6. BIST with a stream queued and the bit set on another line.
7. Read-back of bits 1 and 0 on every line, a write with ``wstrb`` bit 0
   clear, and bits 31:2 reading zero.
8. ``ID`` reading ``0x494D4432``.

The workload run's output is that of release 1.1, byte for byte, since its
bits 1 stay at 0.

Sign-off
--------

``signoff/impulse_detector_eco.toml`` signs the fix off with the locked limits
of release 1.1 unchanged. Its ``[frozen]`` table starts from release 1.1's
final DEF and keeps the base layers, the pins, their order and the outline,
with the held layers above. ``files.synth`` is the patched RTL synthesized
again, so sign-off's equivalence check compares the fixed layout with it.
Its goals hold cells added, removed, moved and resized at zero.
