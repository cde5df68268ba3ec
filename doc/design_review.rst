=============
Design review
=============

Before any design work the plan was checked against the requirements by working concrete cases through it and recomputing its budgets, and only faults that could be shown with a failing case were kept.
The plan was changed for every finding below, and no requirement was eased.
Findings DR21 to DR25 come from a second reading of the plan, made once the RTL was complete, and each was run on the design as it then stood.
Findings DR26 to DR30 concern the clock gates that release 1.2 adds at the SRAM clock pins, a change made after the RTL freeze.
Findings DR31 to DR33 concern the register clock gates of release 1.3, the second change after the freeze.
Findings DR34 to DR38 concern the outline and scan order of release 1.4, which keeps the RTL of release 1.3.
Findings DR39 to DR43 concern the clock-tree ECO on release 1.4's routed layout, release 1.5.
Finding DR44 concerns the reset entry of every port, mended by a functional ECO on release 1.5's routed layout, release 1.6.
The specification and the interface description give the plan as fixed.
In the last column a plain name is a run of the top-level testbench ``mbr_tb``, and the other entries name a run of the cache unit testbench ``mbr_refcache_tb``, a make target or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - With a nonzero vertical phase the address, SRAM and rotate cycles reach only the vertical stage, so the horizontal filter gets its row at cycle 4 or later.
     - Every row passes the vertical stage, with an identity tap at phase 0. The rotate register loads at edge 2 and the horizontal filter's input register at edge 3, for every phase.
     - ``latency`` run of ``mbr_refcache_tb`` (3 cycles, hit alone and behind a miss).
   * - DR2
     - high
     - The column engine emits columns and the prediction buffer holds rows, so adding one column needs 8 prediction reads through one port, 384 cycles a macroblock against 192.
     - Two 8x8 residual buffers at the input of ``mbr_recon`` turn columns into rows, and the residual is saturated to -256..255 at the adder. The entries are 16 bits because signed intra blocks share the buffers.
     - ``workload`` (cycles per macroblock times LANES), ``random``.
   * - DR3
     - high
     - Bidirectional macroblock, equal vectors, references a multiple of 8 KB apart. A hit on line A is queued, a miss on line C in the same set must evict A, a second hit on A is queued behind it and pins A again, so C is never filled and the in-order queue hangs.
     - A miss writes its new tag at lookup, and the fill's bank writes wait only for the reads queued for the old line before the miss, counted per line.
     - ``bidir``, and the ``conflict`` run of ``mbr_refcache_tb``.
   * - DR4
     - high
     - Core reset alone in mid-traffic leaves the entropy decoder and deblocking filter out of step. After 40 of 96 coefficient beats of a macroblock, every later macroblock is 40 beats off.
     - ``rst_n`` is the reset of both ends of the command, coefficient, pixel and fetch links, and ``cfg_rst_n`` of the AXI4-Lite link.
     - ``core_reset``, ``cfg_reset``.
   * - DR5
     - high
     - A port accepts while its logic is in reset. An AXI4-Lite write that starts core action during the core reset gets OKAY and is lost, and a write in the first cycle after the control reset is dropped with no B response.
     - Ready rises only when the logic behind it is out of reset, from the synchronizer output. A write that needs the core while it is in reset answers SLVERR with no effect.
     - ``core_reset``, ``cfg_reset`` (a transfer on every port in the first cycle after release, also with a write data beat held with no address when the control reset came, SLVERR during the core reset); the planted fault ``csr_w_full_reset`` of the sign-off's ``faults`` check.
   * - DR6
     - medium
     - A clock gate that is closed by back-pressure stays closed through the synchronous reset, so a lane keeps its row counter and history and writes an old block into the next macroblock.
     - Every functional clock gate is open while its domain's synchronized reset is asserted.
     - ``core_reset`` (``pix_ready`` held low through the reset). A mutant that drops the reset term of a gate's enable has not been caught: in this RTL no gated register was seen to hold a state that differs from its reset value when the reset arrives with its gate closed, so the run cannot tell the two apart. It is listed as a weakness.
   * - DR7
     - medium
     - A read error leaves a valid line of undefined data that later macroblocks and pictures hit silently.
     - The error fill is delivered to the reads already queued for it, and the line is then left invalid, so the next lookup fetches it again and reports again.
     - ``errors``, ``random``.
   * - DR8
     - high
     - Cell count and outline disagreed (70,000 cells against about 50,000 placed), and the outline took the bottom of the area range, which at 0.125 um2 a cell gives 60% utilization, not 54%.
     - One count, about 50,000 placed cells after scan and repair. The outline is sized from the trial synthesis's measured area with scan flops and fixed at RTL freeze.
     - ``make check-utilization`` (54% at the floorplan, then the placed design), and the run record of the trial synthesis (88,842 cells at four lanes, 80,816 at three). The measured count is above the planned 50,000, and the plan's sizing section corrects it.
   * - DR9
     - medium
     - One 800 ps budget for every stage. The column engine's first multiply stage off the transpose banks, with the un-rotate and channel wire, fails by about 200 ps.
     - Budgets of about 600 ps after a macro and 700 ps before one. Transpose and queue read data are registered after the un-rotate and before any multiply.
     - The run record of the first placement, with the worst slack of each path group (transpose banks to the column engine +426 ps, column engine multiplies +21 ps at SS).
   * - DR10
     - medium
     - With two lanes, bidirectional macroblocks at half rate make an IBBP group average 527 cycles against the 510 that the chip needs.
     - LANES is at least 3.
     - The run record of the trial synthesis (LANES = 3), and ``workload``.
   * - DR11
     - medium
     - The IR feed rested on assumed bumps, and the chip's drop above M9 adds to the block's, so 3 mV more takes a block at the limit to 2.4%.
     - The bump feed is a requirement on the chip, and the block's own drop is designed to 1.6% within the 2% limit.
     - ``make power-sources`` (feed points), ``make ir`` (1.6% design target, estimate) and the sign-off IR check (2% limit).
   * - DR12
     - high
     - One block per lane with three priming rows, each macroblock waiting for the last, takes 181 cycles at 4 lanes (4MV, two-dimensional phases, all hits), leaving 6% for misses.
     - A free lane takes the next block across macroblock boundaries, with at most two open, and its priming rows overlap the current block (about 138 cycles).
     - ``workload``.
   * - DR13
     - high
     - Eight lanes cannot reach 96 cycles a macroblock, since the coefficient port alone needs 96 beats and the cache 105 cycles.
     - LANES is set from 3 to 6. If six lanes fall short of 50,000 cells the planned size is corrected.
     - The run record of the trial synthesis, which sets LANES = 3.
   * - DR14
     - high
     - Fills were not budgeted. Each 128-bit beat took a bank cycle, and both lines of a read were fetched even when one held no window pixel, so 4MV with independent vectors needed 236 cycles against 192.
     - A fill gathers both beats and writes all four banks in one cycle, and only lines with window pixels are fetched (about 126 cycles for the same case).
     - ``workload``, and the ``bank`` run of ``mbr_refcache_tb``.
   * - DR15
     - high
     - Direct-mapped aliasing. Forward and backward references at zero motion share sets, a 2048-byte stride puts rows 4 apart in one set, and a plain XOR fold can put the two lines of one read in one set, so the read waits on itself.
     - The set index folds in the reference slot and higher address bits, and its bit 0 is address bit 5, so the two lines of one read always fall in different sets.
     - ``bidir``.
   * - DR16
     - high
     - Stale lines across pictures. A P picture reads buffer X, an I picture is reconstructed into X, and the next P picture hits lines left from the first.
     - Every tag is invalidated at each picture start, once outstanding fills have drained.
     - ``sequence``.
   * - DR17
     - medium
     - Intra, uncoded and skipped blocks hang a release rule that waits for both residual and prediction, and 4MV macroblocks can mix intra and inter blocks.
     - The command carries the coded block pattern, an intra flag for each block and the direction. Reconstruction uses the intra constant or a zero residual, and the lanes skip intra blocks.
     - ``intra``, ``random``.
   * - DR18
     - high
     - Overlap smoothing works on signed, unclipped intra output. The row (150, 150, -20, -20) smoothed from clipped pixels gives 237, 218, 145, 126 instead of 255, 235, 151, 129.
     - For macroblocks with overlap on, intra blocks are sent as signed 16-bit samples, 8 a beat.
     - ``intra``.
   * - DR19
     - medium
     - Interpolation shortcuts give wrong samples: an 8-bit intermediate (26% of samples), a shift from the vertical phase alone (23%), a rounded chroma vertical pass (16%).
     - The specification gives the shift and rounding for every pair of phases and both values of the rounding control.
     - ``phases``.
   * - DR20
     - low
     - Once lookups run ahead, the start of the hit latency is ambiguous, since a hit queued behind a miss waits for it.
     - The latency is counted from the data-read address register after the lookup queue, and hits return in order behind misses.
     - ``latency`` run of ``mbr_refcache_tb``.
   * - DR21
     - high
     - With overlap smoothing on, an intra sample of 300 beside a block edge is saturated to 255 if every residual passes a 9-bit register, and the smoothing filter then spreads the error into the next block (166 becomes 160).
     - Already so in the design: the residual buffers hold 16 bits, and only the path that adds the prediction or 128 and clips saturates. The specification now says so.
     - ``intra`` (overlapped intra samples beyond -256..255, counted, and the same blocks without overlap).
   * - DR22
     - high
     - The bitstream's coded block pattern clears the bit of an intra block that has only its DC (or only predicted AC), so a decoder that passes it on gets 128 for a bright flat block, or shifts every later block if it still sends the 16 beats.
     - The command's bit means that 16 coefficient beats follow, and the entropy decoder must set it for every block with any nonzero coefficient after prediction, DC included.
     - ``intra`` (DC-only intra blocks with overlap on and off, an uncoded intra block beside them).
   * - DR23
     - medium
     - ``cfg_clk`` reaches its port through a path of its own, so its edge can come 30 ps after that of ``clk``, and a crossing path that closed with zero hold slack at ideal ports fails at the chip.
     - The interface states a port skew of at most 30 ps, either clock first, and the constraints add it to the setup and hold uncertainty between the two clocks in both directions and both modes.
     - sign-off ``slack`` in ``func`` and ``shift``.
   * - DR24
     - high
     - A reset port that falls between edges drops the synchronizer's output at once, so flops of the other domain that sample it (the core-in-reset flag of a register write) or flops reset synchronously from it can see the change between edges.
     - Two ordinary aligning flops follow each synchronizer, and the domain's reset and the core-in-reset flag come from them. Ready outputs and ``pix_valid`` still close at once from the clearing stages.
     - ``core_reset`` (reset port falling just before a ``cfg_clk`` edge with a write that needs the core), ``mbr_reset_tb`` (``make check-reset``), sign-off ``crossings``.
   * - DR25
     - high
     - With the fabric 250 cycles away the rate is lost, because every read waits behind the misses ahead of it in the in-order queue and two open macroblocks cannot cover the latency.
     - The read queue is 80 deep (48 before), which holds the ``workload`` run's motion at 234 cycles (seed 1), and 225 to 247 cycles over 162 draws of picture placement and vectors, against 256 at LANES = 3 and a fixed latency of 250. Wider motion needs more fills and is slower at that latency (specification, section Sizing). The interface states the supported latency and the motion it holds for.
     - ``workload_far``.
   * - DR26
     - high
     - A macro's clock gate hung on the nearest register leaf can land behind another unit's clock gate, which closes while the macro is still in use.
       The prediction buffer then loses its read clock when a lane's gate closes during a cache miss while reconstruction still reads it, and TP0 or TP1, beside the row engine's gated leaves, loses it while the column engine reads.
     - Each gate is clocked from the ungated tree that drove the macro pin in release 1.1.
       The clock tree step takes the gates off the clock port before the tree is built, looks for leaves only along buffers from the port, and stops if a gate is clocked from anything but a clock port.
     - Sign-off ``equiv`` and ``gatesim`` on the routed netlist, whose runs include ``workload_far`` and ``random`` (with read errors), in which the lanes wait through many misses.
       ``make macro-clocks``, which fails when a macro's clock is not reached from its port through buffers alone, and its table of each gate's tree net and buffers to the port in the run record "Clock tree and the SRAM clock pins".
   * - DR27
     - medium
     - A gate hung on a register leaf net, beside the flops, makes the macro pin arrive one gate delay after the flops around it.
       Every path launched by the macro loses that delay, the cache read path with its 218 ps access among them, and hold padding grows on about 850 macro inputs.
     - Each gate stands where a leaf buffer would, one gate delay ahead of the register leaves.
       It is fed by a twin of the buffer above the nearest leaf buffer, placed beside the macro, and is sized up to ICGx8DC_ASAP7_75t_L, which drives the 25 fF clock pin about as fast as a leaf buffer.
     - ``make macro-clocks`` (each macro pin against the flops within 30 um, at SS and FF), and the cache read path and the hold buffers before and after the change, in the run record "Clock tree and the SRAM clock pins".
   * - DR28
     - low
     - The two ports of a 1R1W macro are clocked through separate gates whose outputs can skew, so a read and a write of one word in one cycle has no defined result.
     - No unit reads and writes one word in the same cycle, and each 1R1W wrapper asserts this in every cycle with ``scan_en`` low.
       Both gates of a macro hang side by side on one net (``clknet_macro_*``).
     - The assertion, in every RTL run of ``mbr_tb`` (seven instances).
       Seen failing on a forced collision, in the run record "Own checks on bad inputs", section Macro clock gates.
   * - DR29
     - medium
     - With its clock pins gated, a 256x64 view draws about 1.2 mW and a 1R1W view about 1.9 mW at the workload.
       Adding the specification's full 4 mW and 3 mW to these views takes each macro to about 5.2 mW and 4.9 mW in the drop check, which overstates the drop and leaves the chip a smaller share of the 2% than it really has.
     - The locked limits add 2.9 mW to each 256x64 and 1.2 mW to each 1R1W macro, which brings each just above the specification's figure.
     - ``make check-macro-power`` (each macro at 4 mW or 3 mW or more in the drop check), and sign-off ``ir`` on each rail in the whole run.
   * - DR30
     - medium
     - A gate whose enable is tied high changes nothing at the ports, because the macros' enable pins stay connected.
       Such a mutant survives the testbench while its macro draws the full clock power.
     - The checker ``mbr_macro_clock_check`` is bound to each of the 18 gated pins and fails a run when a pin pulses in a functional cycle whose enable is low, or does not pulse exactly once when it is high.
     - ``make check-macro-clocks`` (all 12 runs on the RTL), and the checker's second testbench in sign-off ``coverage`` and ``mutants``.
       Seen failing with a gate tied open, in the run record "Own checks on bad inputs", section Macro clock gates.
   * - DR31
     - medium
     - Gating by one enable per register breaks where a register loads under two conditions.
       A read queued with one miss has its pending count set by the push, and a gate that opens only on the push loses the fill's decrement, so the read never becomes ready and the in-order queue hangs at the first miss.
       A write with strobe 0001 to a reference base gated as one group would load all four bytes, and the tag valid bits are set one set at a time and cleared together.
     - A group is the set of flops that load under exactly the same condition.
       ``q_pending``, the tag valid bits and the sequencer's block masks keep their hold multiplexers, and each byte lane of a control register has its own gate under its strobe.
     - ``random`` and ``workload_far`` (read errors and many misses), the register test ``mbr_register_tb`` with every strobe pattern on every register (``make check-registers`` and the sign-off's second testbenches), and ``mbr_gate_pulse_check`` (DR33).
   * - DR32
     - medium
     - A gate drives its group through a buffer tree and sees the clock about 80 ps before its flops, and its enable setup is about 40 ps longer than a flop's D setup.
       Release 1.2's worst path, ``m_axi_rlast`` to ``buffer_data`` at +27.3 ps at SS, would lose more than its margin as an enable path.
     - Enables are taken from registers through shallow logic, budgeted at about 140 ps less than a D path.
       Groups whose load condition starts at an input port keep their hold multiplexers, among them ``buffer_data``, ``low_half`` and the sequencer's skid register.
       The control registers' byte lanes, whose write handshake includes ``s_axil_bready``, are gated on the 2 ns ``cfg_clk`` with more than 600 ps of enable slack.
     - ``make gate-timing`` (worst enable slack at SS, TT and FF at placement, global route and on the routed block, gated against ungated arrivals, port register spread, hold buffers) in the run record "Clock tree and the SRAM clock pins", section "Register clock gates (release 1.3)", and sign-off ``slack`` in ``func`` at every corner in the run record "Sixth whole sign-off run".
   * - DR33
     - medium
     - A gate stuck open reloads its group in every cycle, which nothing at the ports shows where the group is read only in the cycle after its load (the error address, the pipeline stages, the lanes' tap and sum stages), and the equivalence check compares the RTL with its own netlist.
     - The checker ``mbr_gate_pulse_check`` holds each register gate's clock to pulse only in functional cycles in which its group's load condition holds, taken from a signal other than the gate's enable (the stage's valid, the push and write pointer, the write strobe).
     - ``make check-gate-pulses`` (all 12 runs on the RTL) and the checker in the second testbench of sign-off ``coverage`` and ``mutants``.
       Seen failing with a gate forced open, in the run record "Own checks on bad inputs".
   * - DR34
     - medium
     - The cache row keeps its place against the east core edge, so on the smaller die RC0 moves 7.2 um west while half the north edge moves only 3.6 um.
       A fetch stretch kept at 0.02 to 0.50 of the edge ends at 106.2 um, past RC0's west side at 104.4 um, and several fetch pins would stand over the macro and its halo.
       The control port stretch (to 0.40 of the south edge) and the scan stretch (from 0.60) reach the transpose columns' halos in the same way, on the old outline too.
     - A stretch may end at a macro's halo, named in the settings by the macro's key and found from its position.
       The fetch stretch runs from 0.02 of the north edge to RC0's halo (4.2 to 102.4 um, 175 pins), the control port stretch ends at TP0's halo and the scan stretch starts at TP2's.
       The floorplan stops when a stretch reaches a macro on its edge or its halo, except the coefficient queue, which the west pins have crossed above M4 since the freeze.
     - The floorplan's own check, seen failing on the stretch 0.02 to 0.50 in the run record "Own checks on bad inputs"; the layout check of every placed pin against the macros on its edge (CI); sign-off ``routing`` and ``drc``.
   * - DR35
     - low
     - Before the tree is built every free flop of a domain hangs on the clock port's net, so stitching by the clock pin's driver alone would put all free flops of a stripe in one group, and the links between them would still cross leaf buffers.
     - The free flops of a stripe are split into location clusters of 20 flops, about one leaf buffer's load (21 on average in release 1.3's routed tree), and each cluster is joined like a gate's group.
       A second ordering after the tree, by leaf buffer, was run and not kept (run record "Outline and scan order (release 1.4)").
     - The scan links on one leaf net and the SI hold buffers at global route and routed, before and after, in that record; ``make check-scan`` on the routed netlist, every chain.
   * - DR36
     - low
     - Equal chain lengths within one flop cannot hold for all 16 chains while the control domain keeps a chain of its own: 22,615 flops would give 1,413 or 1,414 a chain, and the control domain has 455.
     - The 15 core chains keep equal lengths within one flop, and the control chain keeps its own length.
       Both ends of every chain stay low in its stripe, within the reach of the macro stack on the south edge (58.5 um) above its lowest flop.
     - The layout check of the chains in CI (lengths, ends, domains, every scan flop once), seen failing on unequal chains and on a chain that ends at mid height, in the run record "Own checks on bad inputs"; the hand-off scan description's chain lengths; ``make check-scan``.
   * - DR37
     - medium
     - The chip's top level holds the 219.672 x 169.560 um abstract in its slot, so a smaller die with moved pins cannot replace it unchanged.
     - Release 1.4 is a new footprint: abstract, pin positions and slot are new, and the limits carry its die as their goal.
       The integration notes list what changed against release 1.3, which stays buildable from its own commit for the old slot.
       The reserved M7 tracks keep their phase, because the tracks are drawn from the same grid origin.
     - ``make check-views`` (abstract against the pin stretches the floorplan resolved), ``signoff lock`` with the die goal, sign-off ``goals``, and the integration notes' change table.
   * - DR38
     - none
     - The M5 and M6 mesh keeps its pitch and offset from the west core edge while the macros move by different amounts, so a pair of straps could miss a narrow macro's supply pins.
     - No change. Every macro has its own M5 grid at 2.16 um pitch over its whole width, which the core's M6 straps cross along the macro's height, so any position picks up both nets.
     - CI's unconnected-supply check on the placed layout, sign-off ``grid``, and sign-off ``ir`` at every macro in the whole run.
   * - DR39
     - high
     - The first estimate sized the trunk ``clkbuf_5_1_0_clk``, which drives ``clkbuf_6_7__f_clk`` (six leaves) and the twin buffer of the prediction buffer's SRAM gates.
       The twin would gain as much as the late leaves and land 13 ps or more early (BUFx8: from -14.3 to -27.3 ps), off the hold of every path that the macro launches, and could not be slowed back.
     - Only leaf buffers that drive registers alone are resized, and no buffer that drives another buffer.
       Every leaf of the fetch groups and each clock's three latest and earliest leaves are listed before and after.
     - ``make eco-timing`` (leaf table on the start layout, the ECO's global routes and the routed ECO, SS, TT and FF, one corner a session); ``make check-clock-leaves`` on the sign-off's arrivals; sign-off ``clocks`` and ``slack`` at SS and FF. The leaf band is missed below ``clkbuf_6_7__f_clk`` (+8.2 to +10.2 ps), listed in ``signoff/pending``.
   * - DR40
     - medium
     - The abstract's obstructions were drawn from the routing on M1 to M6 (2,823 rectangles on M4 alone) and from the cell implants, so any reroute inside the block changed them, and their gaps invited top-level routes on layers that the integration notes give to the block.
     - The abstract blocks M1 to M6 over the whole die with an opening at each signal pin out to the die edge, blocks the block's own M7 tracks, and leaves the implants out.
       Its outline, pins, pin order, supply pins and free M7 tracks are held to release 1.4's by script.
     - ``make check-footprint`` against ``views/mbr_footprint.txt`` (written from release 1.4's abstract), seen failing on a pin moved by one M5 track; ``make check-abstract``; sign-off ``rebuilt`` on the new abstract.
   * - DR41
     - medium
     - Clocking the fetch flops earlier takes the same from setup on every path into them. ``m_axi_rlast`` to ``buffer_data`` was the block's worst SS path in release 1.2, and brought to the mean it would land below the floor of 34.0 less 5 ps.
     - Late leaves are aimed at 0 to 5 ps after the mean, not earlier, and the paths into and out of the moved flops are timed at every corner before and after. The 2 ps bar applies off those paths, the sign-off's 0 on them.
     - Path table in the run record "Clock-tree ECO (release 1.5)" (start, global route, routed, SS, TT and FF); ``make check-eco-timing`` on every endpoint of both sign-off runs, seen failing on a 3 ps cut off the paths. Worst on the paths +12.0 ps setup (``m_axi_rvalid`` to ``low_half[86]``), +11.3 ps hold at FF.
   * - DR42
     - low
     - ``logic`` alone lets added buffers, inverter pairs and cloned gates pass, and without ``clock_tree`` a sink moved to another leaf or a buffer added on a clock net would pass unseen.
     - The frozen check keeps ``clock_tree`` with the resized leaves under ``except``, and goals bound ``cells_resized`` (22, the table's count), ``cells_added`` (0) and ``cells_removed`` (0).
     - Sign-off ``frozen`` and ``goals`` of ``mbr_eco1``.
   * - DR43
     - low
     - The four latest leaves hold 105 flops, and the fetch groups 640 on 27 leaves, 19 of which arrived more than 5 ps after the mean, so a target resting on the four alone would have been met on a sixth of the groups.
     - Every leaf of both groups is listed with its arrival before sizing, and any leaf more than 15 ps from the mean is treated as well.
     - The leaf table in the run record "Clock-tree ECO (release 1.5)"; ``make check-clock-leaves``.
   * - DR44
     - high
     - The ports closed only their readies and ``pix_valid`` when a reset port fell, and the logic behind them ran on the raw signals for two more edges.
       A short ``rst_n`` pulse with a read waiting on ``m_axi_arready`` let a fabric released early take a read that the core then forgot, and its beats hung the core.
       A ``cfg_rst_n`` fall as a W1C of RD_ERR was offered cleared RD_ERR and raised B and R responses for transfers that the port had refused, and responses already waiting stayed up for a master released early.
     - ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` close at the fall from the clearing stages, and every unit sees valid and ready qualified by its domain's open state, so it takes, carries out and answers only what its port transfers.
     - ``core_reset`` (``rst_n`` pulses of 0.1 ns with a read waiting, the fabric released as the port rises and through two flops), ``cfg_reset`` (the W1C and read offered as ``cfg_rst_n`` falls, the master's valids held two edges, and 0.1 ns pulses with both responses waiting, the master released at once and two edges later), ``mbr_reset_tb`` (``make check-reset``); ``make check-patch-tests`` shows both runs failing on release 1.5's RTL with the messages of these cases.
