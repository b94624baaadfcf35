Release 1.2: tones_off in metal alone (e1 to e6, s10)
=====================================================

Release 1.2 adds bit 1 of each line's ``ENABLE`` (``tones_off``), which stops
that line's tone streams, and sets the revision to ``0x32``. It is made in
metal alone on release 1.1's routed layout (Metal fix of release 1.2). The
sources of release 1.1 stay as they are, so make rebuilds its layout byte for
byte, and the fix's RTL, specification, model and testbench are the patch
``eco/tones_off.patch`` on a copy of them.

The e runs developed the fix by hand on s9's final database, in scratch
folders. s10 is ``make signoff`` from a clean clone of ``6eba3db``, which builds
release 1.1, signs it off with its own checks, then builds the fix and signs
it off with ``signoff/impulse_detector_eco.toml`` and every own check again.

The start
---------

s10 rebuilt release 1.1 from the same sources as s9, and the fix's start is
byte for byte s9's final layout. The fix holds it to these sums
(``eco/start.sha256``) before it edits anything::

    5de45638f5f0dc46eabf56bbff76859fd18d05d244f30a4005b86fc76e59f5f5  build/impulse_detector/final.def
    88545ea9e8e3e71f6cae7c7c79f0112ed31721c15c5180d4415ddc6f6779ea38  build/impulse_detector/final.v
    1f625ccddc5ea71e3879e2227248fc4a8a2969cd7a9113d13d30b1e72f5277ec  build/impulse_detector/final.odb

These are s9's sums, and s10's release 1.1 gave them again, with its SPEF
(``664c2149...``) and synthesized netlist (``78dfaba4...``) the same as well.

The patch table
---------------

The equivalence check of the edited netlist with the patched RTL,
synthesized again, passed on the first trial's netlist (e1)::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The same check of release 1.1's netlist against the patched RTL did not pass
(``INCONCLUSIVE (exit 2): budget-exhausted``, with one output difference
found and not completed), so the check sees the change.

Taps that the table names by pin were found in release 1.1's netlist. The
select of each line's bit 0 write, for example, is the ``nand2`` at
``_067720_`` (line 0), whose output is low exactly for a taken write of that
line's ``ENABLE`` with ``wstrb`` bit 0. The pending flag of the picked line is
the net at ``_080069_/Y``, which feeds all seven gates of the tone request,
and the picked line's two bits are the nets that also load
``mark_erase_line``.

What failed on the way
----------------------

- e1: the router alone, from the database with the touched nets' wires
  removed. A first try with Metal5 as the router's top layer began with
  15,692 markers and was stopped: the router takes every untouched wire on
  TopMetal1 for a violation and routes it again. With the whole range the
  route ended clean, but 24 untouched nets had moved, two of them on
  TopMetal1, and the write data's buffered net (``net3274``), which the patch
  touched, lost its TopMetal1 wire.
- e2: ``dont_touch`` on every untouched net still left 19 of them moved. The
  router moves neighbours aside whatever their flags.
- e3: the scratch route with every other wire fixed could not reach two spare
  pins (``No access point for spare_12_mux2_1_0/X``). Wires that cross a
  changed pin now stay movable unless they have a shape on a held layer or
  belong to a clock. With room of 1.5, 1.0 and 0.5 um around the cells or
  pins, 7 to 8 nets moved. Room of 0 around the pins moved 4 to 6.
- The first trial sign-off of e3 failed the electrical check: the write data
  bit taken straight from ``u_axi_slave.write_data_q[1]`` loaded its flop
  with 349 fF (limit 300), and the clock and reset leaves of ``enable_q``
  reached 12 loads (limit 8). The table now buffers the data bit with a
  spare ``buf_4`` beside its flop and picks tree nets by a query with a
  fanout bound.
- e4: every leaf of the settings branch near the flops was full but two, and
  the core reset tree is full at its leaves. Three flops with long wires on
  one settings leaf cut the fast corner's hold slack from 0.087 to 0.006 ns
  (the layout tool's timing). e5 makes a new leaf of each tree from a spare
  ``inv_4`` and ``buf_4``, and the slack is 0.087 ns again.
- The trial sign-off's frozen check first failed with the changed layers
  listed: its ``layers`` are the layers held, not those the fix may change.
- e6 names the four flops' outputs as the RTL's registers
  (``u_registers.tones_off_q[i]``), so that sign-off's RTL check pairs them.
- The patched testbench first failed in ``core_reset``: a write taken one edge
  before the closing message read the old bit. The specification's register
  access timing counted the handshake edge as the first of three, while the
  design takes a write at the third edge after it. The specification was
  made exact (``h+3``), the bench followed it, and all seven same-edge runs
  then passed.

s10
---

``make signoff`` from a clean clone of ``6eba3db``, eight threads, 70
minutes (38 for release 1.1, 32 for the fix)::

    SIGNOFF PASS impulse_detector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    Own checks passed: scan-sim xcheck clock-gate-check power-ratios power-ratios-held check-floorplan check-power-sources check-views reset-report spare-distance
    ECO: 22 spares used, 65 nets routed again
    ECO: reset trees of 454 nets, 2 of them changed by the patch
    splice: 69 nets take new wires (65 touched, 4 moved aside), 0 vias added
    ECO final: router marker report of 0 bytes, 0 wiring faults
    PASS  frozen       8 of 8 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 1147 s
            note: not a full proof: 10 of 30891 compare points rest on 20000 random cycles (u_error_unit.error_lane[0].high_low[10], ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector_eco: 31 passed; not applicable: rebuilt, levels, faults
    SPARE DISTANCE FAIL: sg13g2_inv_4 at 216.8 um, sg13g2_a21oi_1 at 221.6 um, sg13g2_mux2_1 at 479.0 um, sg13g2_buf_4 at 257.4 um, sg13g2_sdfrbp_1 at 376.4 um
    ECO own checks failed: spare-distance

The fix's record check held it to the figures that ``signoff run --record``
had written from the fix built at ``4b21fd7`` (committed in ``dbde4ba``),
and s10 matched them. Every own check passed on the fix but the spare distance, which the
pending list carries: the fix took ten of the 69 ``mux2_1`` and four of the
69 flops from neighbouring groups, and the bound of 210 um is the design
plan's figure for the full set of spares. The scan shift ran through the
eight chains, whose lengths the fix does not change, and the reset report
held the trees to the listing that the edit wrote (3,027 reset pins, 444
buffers, depth 9 everywhere). The mutation check caught 28 of 30 drawn and 20
of 20 control mutants, with the same two survivors as release 1.1, and none
of its mutants lies in the new logic.

The release
-----------

``signoff run signoff/impulse_detector_eco.toml --release -j 6`` on s10's
build, 25 minutes::

    PASS  frozen       8 of 8 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS impulse_detector_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff run signoff/impulse_detector_eco.toml --record -j 6`` on the same
build then renewed the fix's rows of ``runs/signoff.csv`` (24 minutes; the rows came out the same as those written from ``4b21fd7``)::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS impulse_detector_eco: 30 passed; not applicable: rebuilt, levels, faults, record

A dry run of the test command as CI runs it (``.ci/run`` in a clean clone of
``90f213c`` with an empty ``HOME``) passed 11 of 11 steps in 12 minutes, the
fix's patched copy, model tests, bench and mutants included.

The picture was redrawn from the fix's final DEF with ``make ECO=1
layout-picture``. Its rule, which outlines the used spares, came in
``a3c7f63`` after the build commit and changes no file that the layout or
sign-off reads.

The views
---------

Every view of release 1.2 differs from release 1.1's file, and for these
reasons:

==============================  ======================================================
View                            Difference
==============================  ======================================================
GDS, netlist, SPEF              the fix's wiring and connections
LEF                             the same lines, with the supply pins first, since the
                                fix's database is read from its DEF
SDC of both modes               the same constraints; port delays name another
                                register as their reference pin, since the new clock
                                leaf moves the registers' mean arrival
Liberty slow and fast           values in the fourth or fifth digit
==============================  ======================================================

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - s9 (release 1.1)
     - s10 (release 1.2)
   * - setup slack, slow, ``func``
     - +0.078 ns
     - +0.080 ns
   * - hold slack, fast, ``func``
     - +0.059 ns
     - +0.059 ns
   * - clock skew (sign-off)
     - 0.336 ns
     - 0.492 ns
   * - power, workload / one line / idle, random ignored inputs
     - 23.50 / 8.47 / 1.81 mW
     - 23.50 / 8.47 / 1.81 mW
   * - ratios, random ignored inputs
     - 37.2% / 10.1%
     - 37.2% / 10.1%
   * - ratios, held ignored inputs
     - 36.3% / 8.8%
     - 36.3% / 8.8%
   * - sign-off power, workload
     - 23.297 mW
     - 23.299 mW
   * - static IR drop, VDD / VSS
     - 0.056% / 0.080%
     - 0.056% / 0.080%
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - spares used
     - none
     - 22: ``mux2_1`` 10, ``sdfrbp_1`` 4, ``buf_4`` 2, ``inv_1`` 2, ``nor2_1`` 2, ``inv_4`` 1, ``a21oi_1`` 1, from 11 groups
   * - nets routed again
     - 
     - 69 (65 touched, 4 moved aside at changed pins)
   * - layers changed
     - 
     - Metal1 (pin access), Metal2 to Metal5, Via1 to Via4; TopMetal1 and above unchanged
   * - wire length, all / TopMetal1
     - 4,776,786 / 72,065 um
     - 4,786,893 / 72,065 um
   * - registers (sign-off)
     - 9,664
     - 9,668
   * - reset pins and buffers of the core reset tree
     - 3,023 and 443
     - 3,027 and 444
   * - largest spare distance
     - 187.6 um (``inv_4``)
     - 479.0 um (``mux2_1``), over the 210 um bound for five types
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The clock skew that sign-off reports grew because the four new flops sit on
a leaf of their own, driven by a spare ``inv_4`` over wires of up to 450 um.
Setup and hold slack did not move, and every new path has over 2 ns of setup
and 0.26 ns of hold at its worst corner (plan, section Timing).

The bank0 read path
-------------------

The worst setup path is still the read of ``bank0`` into its capture
register, whose cells and nets the fix leaves alone. Its slack fell from
+0.212 ns in s7 to +0.078 ns in s9, and sign-off's path reports of the two
builds show where the 0.134 ns went:

==================================  =========  =========  ==========
Part of the path                    s7         s9         change
==================================  =========  =========  ==========
endpoint                            bit 0      bit 6
macro clock to ``A_DOUT``           9.520 ns   9.520 ns   0.000
driver of the read bit              buf_16     inv_4 and  +0.024
                                    0.148 ns   inv_8,
                                               0.172 ns
wire to the capture pin             0.418 ns   0.477 ns   +0.059
setup time (slew 0.79 / 0.92 ns)    0.524 ns   0.544 ns   +0.021
clock reconvergence credit          0.095 ns   0.062 ns   +0.034
launch against capture clock        -0.255 ns  -0.253 ns  -0.003
==================================  =========  =========  ==========

The read bit's wire to its capture register (430 to 450 fF) is as long in
both builds. In s9 repair drove it with an inverter pair in place of a
``buf_16``, which made the data 0.08 ns later and its slew at the pin worse,
which cost 0.02 ns of setup time. The launch and capture clocks also share
less of the tree in s9 (they part after ``clkbuf_1_0_0_clk`` instead of
``clkbuf_3_0_0_clk``), so 0.03 ns less pessimism is taken back. Both changes
come from the new placement and repair of release 1.1 (spares, reset trees),
not from the macro or the clock period.

What was not run
----------------

The kit's extra DRC rules were not run on the fix's layout (they ran on
release 1.1's), density was not checked, and the macros were black boxes in
DRC and LVS. No test coverage figure was computed for the four flops outside
the chains. The fix's equivalence with the patched RTL rests, as release
1.1's, on 10 of 30,891 points checked by random simulation.

