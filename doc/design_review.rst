Design review
=============

The design plan was reviewed before any design work by reviewers who had only
the block implementation specification and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. The plan was then fixed.
Findings R22 to R26 came later from the same kind of review of the plan, and
their fixes are in the interface specification (Interface of the impulse
detector). Findings R27 to R35 come from the same kind of review
of the plan of release 1.2's metal fix (Metal fix of release 1.2), by a
reviewer who had only the requirements, the changed specification, the plan
and its patch table. Findings R36 to R44 come from the same kind of review of
release 2.0's power plan (Power plan of release 2.0), by a reviewer who had
only the requirements, the interface specification and that plan, and who
worked the first sample after a long idle period, each reset with its clocks
gated, scan and BIST with the gates closed, AXI accesses to gated units and
the one-line run through it. Findings R45 to R50 come from the same kind of
review of the design plan's section on the derivative at 16 blocks, with only
the requirements, the interface specification and that section, which worked
full-scale errors for 16 blocks, the first 16 blocks after reset, training
and a settings change, a burst that only the 16-block window sees across a
window boundary, the counters, the erase latency and the one-line run. Findings R51 to R58
come from the same kind of review of the power plan of release 2.2, with only
the requirements, the interface specification, the design plan and that plan,
which worked each new gate's enable at a block's completion, at settings and
training writes, after each reset and in scan, the read capture and erase
decision paths at slow with derates, the tree's new skew limit against the
ungated sinks and the port window, the ratios' arithmetic, hold on the banks'
write data and the energy unit's split history at both depths. Findings R59
to R68 come from the same kind of review of the design plan's section Outline
of release 3.0, with only the requirements, the interface specification and
the design plan, which worked the pin counts against the new edges, each
channel's tracks against its buses, the read capture and erase decision paths
at slow with derates, the clock trunk, the straps over the table on end and
IR, spares, reset trees and chains on the new rows, hold on the banks' write
data, the detector's shared datapaths and the derivative. Where the RTL already did what the finding asks,
the fix is the plan's statement of it. Serious findings break the function or a target. Minor ones are
gaps that the first layout or bench run would have shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a lag of 1,024 samples a factor written mid-window reached the last
       64 blocks of the previous window's replica, and a line enabled
       mid-window had its replica paired with words never written.
     - serious
     - The enable is read at sample 0 and kept in the start table, a replica
       of an unstored window is dropped, and ``DETECT`` is copied at the
       replica's ``first``, block 0's thresholds included.
     - bench run settings
   * - R2
     - A replica starting exactly at the 2,048-sample limit and then pausing
       for 48 cycles lost two words to overwrite and paired them with the
       next window's data.
     - serious
     - A write into a word that a running replica has not read waits, reads
       win on a bank, and ``sample_ready`` falls when a write buffer is full.
     - bench run lag_limit
   * - R3
     - With two prefetched words one line on both replica lanes had no slack,
       so a single lost grant left edge 1 without its delayed sample.
     - serious
     - Four words a line, refill at first use, refills of running replicas
       first, and ``replica_ready`` falling before a buffer runs dry.
     - bench run prefetch
   * - R4
     - A long lag or a misplaced ``first`` at lag 2,000 lost a window start
       and shifted every later window, and a late window never closed its
       list.
     - serious
     - Lateness is decided from the ring position, and a late window is
       retired, counted and closed by a zero-length ``last`` with ``checked``
       low. The start table has four entries a line.
     - bench runs lag_limit and misplaced
   * - R5
     - A class-table read held behind a tone stream survived a 4-cycle
       ``aresetn`` pulse, and its data answered the first read after release.
     - serious
     - A synchronizer per reset pin, hand-offs held as levels, and no AXI
       ready after release until the core side is idle, with the old answer
       dropped.
     - bench run axi_reset
   * - R6
     - About two thirds of BIST entries at full load found a bank enabled at
       the ``A_BIST_EN`` edge, losing writes and refills. BIST also failed
       with the core held in reset.
     - serious
     - A fixed entry and exit sequence that stops and drains the memories
       first, windows in flight retired, ``bist_port`` without reset, and
       wrapper assertions of the datasheet rule.
     - bench run bist, with ``rst_n`` held low in one part
   * - R7
     - With ungated port registers, about 150 clock gates and the AXI domain
       running, idle came to 27 to 33% of full load and one line to 45 to
       50%.
     - serious
     - Two levels of gating, port registers gated by their own valid, bank
       and BIST registers gated, and about 8% of full load for what keeps
       running.
     - placed-design power at the first clock tree, then the three
       final-netlist power runs
   * - R8
     - The ``clk`` tree has 2.1 to 2.7 ns of insertion against 0.5 to 0.7 ns
       at ``axi_slave``. In shift mode a chain end on an ``axi_clk`` register
       missed the port arrival check, and each hop between trees needed 1.5
       to 2 ns of hold padding.
     - serious
     - The ``aclk`` tree is built to the ``clk`` insertion delay, no chain
       starts or ends on an ``axi_clk`` register, and a lockup latch sits at
       each change of tree.
     - timing at slow and fast in func and shift, clock latency after each
       tree build, scan shift simulation
   * - R9
     - Data and mask hold into the macros is 1.05 to 1.21 ns at slow, not
       0.85 ns.
     - minor
     - The banks' ``A_BM`` is tied high, and hold buffers are in the cell
       estimate.
     - hold timing at slow and fast
   * - R10
     - The macros' fast view is at -55 C and the cells' at -40 C.
     - minor
     - The sign-off configuration pairs them by hand.
     - timing corners in sign-off
   * - R11
     - In shift mode the registers driving the macro enables shift random
       data into the macros.
     - minor
     - The wrappers hold ``A_MEN`` and ``A_BIST_MEN`` low while ``scan_en``
       is high.
     - scan shift simulation
   * - R12
     - Bank ``p mod 5`` put four lines running in step on one bank.
     - minor
     - The bank is ``(p + l) mod 5``.
     - bench run workload
   * - R13
     - One shared threshold multiplier queued 12 products when all lines
       closed blocks together.
     - minor
     - One multiplier per window length, with thresholds ready within eight
       cycles.
     - bench run workload, peak phase
   * - R14
     - Quantizing the severity at the decision stage put a division on the
       14-cycle path.
     - minor
     - The severity is computed after the decision.
     - erase latency figure of the workload run
   * - R15
     - The guard's range and its clipping at a window start were open.
     - minor
     - The guard is 0 to 15 blocks and is clipped at the window's sample 0.
     - bench run settings
   * - R16
     - A reset left the floors at zero, so every block was flagged.
     - minor
     - A warm-up seeds the floors and declares no burst.
     - bench runs core_reset and settings
   * - R17
     - A misplaced ``first`` off a word boundary shifted the pairing for a
       window.
     - minor
     - A ``first`` closes the partial word.
     - bench run misplaced
   * - R18
     - A one-cycle pulse on ``core_clk`` can fall between two ``aclk`` edges.
     - minor
     - Hand-offs between the clocks are held levels.
     - bench runs classtable, axi_reset and core_reset
   * - R19
     - A write address accepted before a core reset with its data after it
       had no stated outcome.
     - minor
     - It completes with ``SLVERR`` and has no effect.
     - bench run core_reset
   * - R20
     - The south gap carries about 350 pins in 250 um, and the room above
       ``bank4`` shrinks as the cell area grows.
     - minor
     - The class table stands on end at the east end if either fails.
     - floorplan check script, first global route
   * - R21
     - Sign-off's utilization counts the macros over the bounding box, so it
       is not the planned 53%.
     - minor
     - Utilization is measured by our own script on the L-shaped core.
     - floorplan check script
   * - R22
     - A replica that stops midway blocks the sample stream of all four lines
       until a core reset, since the waiting write has no way out.
     - serious
     - A started window is retired when its line's write has waited 256
       cycles with no replica sample of that line.
     - bench run stall_order
   * - R23
     - Replicas carried no window identity, so a reset or a missing replica
       could shift the pairing for good.
     - serious
     - A 2-bit window number on both streams, kept in the start table. A
       replica pairs only with its own stored window, others are dropped, and
       a skipped window is retired as late.
     - bench runs stall_order and core_reset
   * - R24
     - The BIST control registers had no reset and a gated clock at power-up,
       so the macros could start in BIST mode.
     - serious
     - The sequencing and enable registers of ``bist_port`` are ungated and
       follow ``bist_en`` every cycle, so the macros are in functional mode
       within eight cycles of the clock starting.
     - four-state simulation after power-up, gate-level runs from random
       starts in sign-off
   * - R25
     - A late window's closing message could overtake the last message of the
       previous window, so the decoder would close the wrong list.
     - serious
     - Closing messages of a line leave in window order.
     - bench run stall_order
   * - R26
     - AXI could accept a transfer after the core reset had begun, with no
       stated outcome.
     - serious
     - AXI ready falls at the ``aclk`` edge after the synchronized reset
       request, and the core reset is applied four cycles after the request.
       Transfers accepted before then complete with ``SLVERR``.
     - bench run core_reset
   * - R27
     - The four flops of the fix stay outside the scan chains. After a shift
       their values are unknown, so the tone request sees the pending flag
       ORed with an unknown value, and faults of release 1.1's request logic
       that only the request observes are lost as well as the patch's own.
     - serious
     - Kept outside the chains, which the fix's scope requires. The plan's
       section Scan states the loss, reaching into the request logic, and
       that patterns must clear the flops by core reset to keep it small.
       Release 1.2 is not full scan, and the pending list and integration
       notes carry it. No coverage figure was computed.
     - scan shift simulation on the fix's netlist (chains unchanged); the
       loss itself is listed, not measured
   * - R28
     - The plan said the grid's straps lie on TopMetal1 and TopMetal2, but
       TopMetal2 belongs to the chip.
     - minor
     - Release 1.1's final DEF has no shape on TopMetal2 or TopVia2 (tracks
       only). The plan now says so, and the fix's frozen layers hold them
       empty.
     - sign-off's frozen check of the fix
   * - R29
     - Routing ``tones_off`` into all seven loads of the pending net equals
       the RTL's new term only if synthesis used that net as the pending
       term alone. A load that used it as a flag's hold value would leave a
       flag set for good once the bit is cleared.
     - minor
     - The equivalence check of the edited netlist with the patched RTL,
       synthesized again, decides it, before sign-off and in it. A bench case
       sets the bit, closes a burst window, clears the bit and expects the
       next burst window's stream.
     - equivalence check of the fix's netlist; bench run axi_reset
   * - R30
     - The flops of the fix keep their spare names, so a check that pairs
       registers by name finds four unmatched registers on each side.
     - minor
     - Sign-off's equivalence check pairs registers by function and passed on
       the fix's netlist.
     - sign-off's equiv check of the fix
   * - R31
     - The patch table names nets and cells that synthesis and layout number
       as they go, so a rebuild that numbered differently would make the edit
       stop, or connect the wrong net.
     - minor
     - The fix first holds the rebuilt final database, DEF and netlist to
       release 1.1's sums (``eco/start.sha256``) and stops on a difference.
       The equivalence check catches a wrong tap that gets past that.
     - make eco from a clean clone
   * - R32
     - The switch points section said that "the enable" is read at sample 0
       with a free interval around it, while the tone flags section gives
       bit 1 an exact edge.
     - minor
     - The section now names bit 0 of ``ENABLE`` and gives bit 1's exact
       switch point, whose outcome is never free.
     - bench run core_reset (same-edge case)
   * - R33
     - The specification moved a revision net in Metal1 and Metal2 only,
       while the fix routes each touched net on Metal2 to Metal5.
     - minor
     - The specification now gives the metal layers below TopMetal1.
     - sign-off's frozen check of the fix (held layers unchanged)
   * - R34
     - The plan listed no tests for the new field, so a design that read the
       bit one edge off could pass.
     - minor
     - The plan's section Tests lists them, and the verification notes give
       the run of each.
     - bench runs settings, axi_reset, core_reset and bist
   * - R35
     - The plan counted 12 spare groups where the table takes 11.
     - minor
     - Counts come from the edit's lists of spares and nets.
     - run record of the fix
   * - R36
     - With the AXI slave's control gate closed in idle, its ready outputs
       could not fall for a core reset request or rise after a release, if
       they stood high in idle.
     - minor
     - The readies stand low in idle and rise only in answer to a registered
       valid. The valid port registers stay on the ungated ``aclk`` and open
       the control gate, so a transfer is taken at the same edge as in
       release 1.2. The plan says so.
     - bench runs axi_reset and core_reset (each reset mid-traffic, with an
       access in the first cycle after it), clock gate check
   * - R37
     - A new gate behind an older one loses the load that its enable asks
       for if the gate ahead of it is closed at that edge.
     - serious
     - The clock gate check now also fails when a gate's enable is high at an
       edge of its root clock and its own clock does not rise. The plan
       names each new gate's parent. The check found one such enable, the
       replica input's first-flag gate, whose clear term stood high while the
       port gate was closed. Its enable now repeats the port gate's
       condition.
     - ``make clock-gate-check`` in all twelve bench runs; it failed on a copy
       whose register file control gate closed for settings writes
   * - R38
     - "Below the control gate" could mean the AXI slave's gate on ``aclk``,
       which would move the switch point of ``tones_off`` off edge h+3.
     - serious
     - The settings hang on the register file's control gate, on ``clk``,
       whose enable (a request or the busy bit) is high at every take edge.
       The plan names it.
     - bench runs settings and core_reset (same-edge case), clock gate check
   * - R39
     - The error unit's upper products clear only if the last error was
       large, so a bubble, a negative error or power-up could leave stale
       upper bits.
     - serious
     - The flag is kept a lane, loads with every valid operand and so holds
       across bubbles, compares the magnitude, and is set by reset so that
       the first pair loads the upper products.
     - ``make error-unit-check`` (bubbles, errors of 63, 64, 65 of both signs,
       the ends of the range); it failed on a copy without the last-error
       term
   * - R40
     - Valid bits behind the new read-return and slot gates would never
       clear, so a slot could load twice.
     - serious
     - Only the line and slot fields moved behind the new gates. The tag
       valid bits and the slots' ready bits stay on their stage's and line's
       existing clocks. The plan says so.
     - bench runs prefetch, lag_limit and stall_order, clock gate check
   * - R41
     - The BIST access gate could close before the last read returns.
     - serious
     - The gate's enable is the OR of all seven stages of the enable chain,
       so it stays open for seven cycles after ``bist_en`` falls, past the
       last read's data at x+3.
     - bench run bist
   * - R42
     - The first-flag gate is enabled from the pins, with no stated timing
       and no ready in its enable.
     - minor
     - The path from the pins to the gate's enable is timed with the port's
       input budget, as are release 1.1's input, data and payload gates. The
       copies follow every beat with a first regardless of ready, as the port
       registers always did, and the lane's valid and ready are read with
       them.
     - sign-off's slack check
   * - R43
     - The tree's settings were chosen on the RTL without the new gates.
     - minor
     - The settings were measured again on the gated RTL, and the release's
       run gives the tree, slack and power.
     - run record of release 2.0
   * - R44
     - The plan did not list the replica input's gates, which registers lack
       a reset, or what the gates do on a retirement.
     - minor
     - The plan lists every new gate with its enable and parent. A register
       moved behind a new gate keeps the reset that it had. Late, misplaced
       and timed-out windows retire in the bench runs below, which pass on
       the gated RTL.
     - bench runs misplaced, lag_limit and idle
   * - R45
     - At 16 blocks ``E16`` and ``F16`` reach ``2**31``. A floor seeded at 0
       by a window retired after block 15, followed by ``E16 = 2**31`` in
       warm-up, needs a floor difference of ``+2**31``. A 32-bit signed
       difference wraps ``F16`` to 4,160,749,568 in place of 134,217,728,
       and the hit at the next block is lost. The plan said that nothing
       widens.
     - serious
     - The plan states that sums and floors are unsigned and that the
       difference is formed on 33 bits from zero-extended operands, as the
       detector already does, and the interface specification notes the
       range.
     - derivative's bench run settings (line 2), model test of the
       ``+2**31`` difference
   * - R46
     - Windows retired before block 15 let warm-up end before ``F16`` was
       ever set. The specification did not say whether the first sum sets
       the floor on a flagged block, so one reading flags every later block.
       The main configuration has the same case with four windows retired
       before block 7.
     - serious
     - The specification says that the first sum sets the floor whether or
       not the block is flagged, and that until then the floor is zero, so
       that sum hits with severity 15. The model and the RTL already did so.
     - derivative's bench run settings (line 3), model test at both depths
   * - R47
     - A training write taken within a few cycles of a block's completion
       could clear the floors before or after that block's decision and
       floor update, and the specification gave neither.
     - minor
     - The specification (Settings switch points) leaves the outcome free
       within 32 cycles of a block completion of the line, and a test keeps
       that distance.
     - the model refuses a case whose outcome changes when its writes move
       32 cycles earlier or 96 later, for every case of both configurations
   * - R48
     - A write or read of ``FLAGGED``, ``WINDOWS`` or ``BURSTS`` near a
       decision could see the count before or after it, and the
       specification did not say when a counter counts. At 16 blocks one
       loud block adds up to 16 to ``FLAGGED``.
     - minor
     - The specification (Registers) says that a counter counts between the
       completion of what it counts and the message that reports it, and
       that an access between the two may see either value.
     - the model refuses a counter write during traffic, and the bench reads
       the counters after the traffic
   * - R49
     - The plan argued that the one-line ratio cannot rise because the
       one-line run grows less than the full load. It falls only while the
       one-line growth stays below 0.39 times the full load's, and growth
       common to all runs raises it (0.27 mW in every run reaches 40%).
     - minor
     - The plan states the condition and takes the figures from the
       derivative's own routed design.
     - ``make power-ratios`` and ``make power-ratios-held`` on the
       derivative (run record of release 2.1)
   * - R50
     - The plan gave the history's clock as once every 32 cycles per line,
       the peak rate. At the sustained rate a block takes 40 cycles.
     - minor
     - The plan gives both rates.
     - the derivative's power runs
   * - R51
     - The sample input's branch gates listed no term for BIST entry. At
       entry every stored window retires and every line waits for its next
       ``first``; with the stream quiet and the branch shut, a window left
       waiting would be compared after BIST against overwritten banks.
     - serious
     - The branch enable's line activity holds the functional stop, which
       rises with the BIST enable chain, and the busy bit follows it a cycle
       ahead, so the branch opens for the retirement. The plan now says so.
     - the clock gate check in the bench's BIST run, where every child
       gate's enable must imply its branch's in the same cycle; the locked
       bench's BIST run
   * - R52
     - The accumulator's upper gate seemed to open only on a square of the
       line, so a retirement that clears the accumulator mid-block would
       leave its upper bits for the next window's first block.
     - serious
     - The line's activity that opens it counts a retirement of the line as
       well as a square, so the clear reaches the upper bits whenever they
       are not zero. The plan now says so.
     - ``make energy-unit-check``, which runs the energy unit beside
       release 2.1's cycle for cycle at both depths, with 25 started and 272
       waiting retirements of blocks whose sum had reached 1,024 (no
       mismatch). With the retirement term taken out of the enable the
       check still passes: a retired line's next square is its window's
       sample 0, which never reads the stale upper bits, so that mutant does
       not change the function
   * - R53
     - A skew limit of 0.6 ns does not by itself keep the port registers
       within sign-off's 0.5 ns of their mean arrival: the farthest group
       could sit 0.6 ns from the rest, and the ungated port registers lose
       the delay chains that matched them.
     - serious
     - The plan states that the limit stands only while sign-off's port
       window holds on the layout, and that the limit returns to 0.3 ns
       where it does not. The layouts of release 2.2 use 0.18 ns of the
       window at slow in the main configuration.
     - sign-off's clock check (port skew at each corner) on every layout
   * - R54
     - The plan gave the one-line target in mW at one assumed workload
       figure, which lets a set of cuts pass it at 38.3%. Cuts that follow
       the load raise the ratio, and the error and energy gates alone would
       take release 2.1 to 39.8%.
     - serious
     - The plan states the targets as ratios, with the one-line cut that a
       workload cut dW needs, (L0 - r W0) + r dW, and lands the error and
       energy gates only with the line branches.
     - ``make power-ratios`` and ``make power-ratios-held`` on each
       configuration's final layout, against 38% and 13%
   * - R55
     - The candidates' estimates disagreed with the plan's own tables: the
       tree row exceeded the trunk's delay chains, the memory gate row was
       a thousand times its pins' power, and the error and energy row
       exceeded what those flops can save.
     - minor
     - The rows are derived again from the tables, and each gives what the
       runs measured.
     - the power runs and register activity of runs f1, t3 and l3
   * - R56
     - The error lanes' slot select adds a multiplexer after the result
       registers, on the way to the block accumulate of edge 4, whose slack
       was 0.254 ns in release 2.1.
     - minor
     - None needed: the routed layouts time the path with the extracted
       wires, 5% derates and the new tree.
     - sign-off's setup check at slow (+0.682 ns in the main configuration,
       run l3)
   * - R57
     - The history counter's width was not stated; a counter of log2 of
       the depth would load zero at depth 8 or 16.
     - minor
     - The counter has the width of log2 of the depth plus one, 4 bits at 8
       blocks and 5 at 16, and the plan says so.
     - the locked bench in both configurations (cases workload and h16
       settings, with large blocks followed by small ones)
   * - R58
     - With the delay chains gone the reset synchronizers and the BIST
       chain may launch up to 0.6 ns earlier, and the plan gave no removal
       figure at fast.
     - minor
     - The run record gives recovery and removal at both corners.
     - ``make reset-report`` on each final layout
   * - R59
     - The plan moved the main configuration's outline after RTL freeze but
       gave neither its starting utilization nor its band. The frozen
       netlist's cells take 63.3% of the new free core at the start and
       67.2% after placement, which the floorplan check's band of 50 to 58%
       would fail.
     - serious
     - The plan gives the start (63.3%), the placed figure and the main
       configuration's band of 60 to 70% (``utilization_band`` by
       configuration). The locked bound on the die, 5,305,200 um2, is a
       maximum that the new outline meets.
     - ``make check-floorplan`` on each configuration (67.2% in run o7)
   * - R60
     - At the west channel's worst cut 423 wires ran on Metal5 in release
       2.2, and a TopMetal1 strap's via stacks take about 15% of a gcell
       column's tracks, so the 543 tracks of a 228 um channel leave about
       461 there. The plan took the outline while run o6 still ended 11
       tracks over in such a column.
     - serious
     - The plan states the overflow that is left and where it sits, and
       ``grt_overflow`` in the pending list carries it with the attempts
       made. Detailed routing must still end with no violation.
     - The flow's global route log (run o7: 17 tracks over on 15 edges),
       the router's violation count and sign-off's DRC
   * - R61
     - A band 20 um deep in front of a 784 um pin edge holds 15,690 um2,
       less than a whole wrapper with its share of the delay line's logic
       (about 20,000 um2), and the band alone does not keep a capture
       register near its own pin along the edge.
     - minor
     - Only the 64 capture registers and their clock gate go in the band,
       about 4,100 um2. The plan gives the measured places along the edge.
     - Sign-off's timing check on the capture paths at both corners, and
       the places in run o7 (``bank4``'s captures between x 1,892 and
       2,576 um)
   * - R62
     - The plan spoke of room for a row beside the notch. Such a row, 10 um
       wide between ``bank1``'s keep-out and the notch, would be cut off
       from every strap, so cells there would have no supply.
     - minor
     - The strip is narrower than the 21 um that the floorplan needs for a
       row, so it gets none, and the plan now says that it carries wires
       only.
     - ``make check-floorplan`` and sign-off's grid check (no cell above the
       notch's lower edge beside it in run o7)
   * - R63
     - In the upper east arm, now 1,724 um long, tiles of 215 x 151 um
       give a farthest point of 183 um, and with the groups' spread of
       27 um the plan's bound of 210 um no longer follows from the tiles.
     - minor
     - The measured distance is the gate. The spares stage now builds 62
       groups in five blocks, the farthest tile point is 186 um and every
       group cell ends within 33.6 um of its tile's centre. The record gives
       the block table.
     - ``make spare-distance`` on the final DEF (192.4 um in run o7)
   * - R64
     - The plan and the interface specification said that the derivative
       drops into the main configuration's place with the same outline and
       pin positions, which release 3.0 ends: the notch's inner corner moves
       by 105.12 um west and 34.02 um south.
     - serious
     - The plan, the interface specification and the integration notes say
       that the derivative keeps release 2.2's outline and pins, shares only
       the pin edges, order and grid, and is no longer a drop-in. Each
       configuration's pin positions are in the integration notes.
     - ``make check-outline`` on each configuration against its own
       reference abstract
   * - R65
     - A reader of the plan would take the new area goal of 5,039,800 um2
       for the derivative too, whose die is 5,305,102 um2.
     - minor
     - The goal stands in the main configuration's sign-off file alone, and
       the plan says so. The derivative keeps its own limits.
     - The derivative's sign-off (goals check) in run s15
   * - R66
     - A misplaced ``first`` on every sample of lines 0 and 1 retires two
       stored windows a cycle, each with a closing message, while the mark
       port sends one message a cycle and ``sample_ready`` does not fall.
       The marker counts a line's waiting closings in three bits, which
       wrap: in case ``storm`` 199 windows were retired on each line and 103
       closings sent, 96 never arrived and ``LATE`` read 0x67 for 0xC7.
       Lines 2 and 3 kept their decisions within 10 edges.
     - serious
     - Fixed. Each line counts its open windows, and ``sample_ready`` falls
       while a line has six, so at most nine closings of a line can wait,
       and the closing counts are four bits wide (*Interface of the impulse
       detector*, Closing back-pressure).
     - ``make review-case-storm`` and the cases ``closing_storm``,
       ``closing_storm_one_line`` and ``closing_storm_waiting`` in both
       configurations (each fails on release 3.0's RTL)
   * - R67
     - ``DETECT`` is copied at a replica's ``first``, while the shared job
       pipeline selects a line's settings at every stage, so block 511's
       floor update or block 0's thresholds could take the other window's
       shift or factor when the next ``first`` comes in the same beat or
       1,000 cycles later.
     - minor
     - None needed. The shift is switched only at the new window's block 0
       decision, block 511's job runs before that, and a late ``first``
       raises a recompute of the line's thresholds with the new factor. The
       plan's pipeline section now names the switch point.
     - ``make review-case-same_beat``, ``-later_beat``, ``-later_pause`` and
       their ``_quiet`` forms against the reference model (all pass)
   * - R68
     - The plan's rule that a line's new thresholds are ready eight cycles
       after its block closes did not say how long a job may wait for its
       grant when four lines close blocks within two cycles.
     - minor
     - The grant is round robin over the four lines and serves a line's
       requests at once, so a job waits at most three cycles and writes its
       thresholds four edges after the grant, by edge 13, one edge before
       the line's next decision at two samples a cycle. The plan states the
       deadline and the wait.
     - ``make review-case-last_served`` (passes; the three-cycle wait itself
       rests on the RTL's grant, which no run produced)
