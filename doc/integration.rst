===============================
Chilcotin-MBR integration notes
===============================

The block ``mbr`` is placed in the decoder chip as one hard macro of 212.328 x 164.160 um (release 1.4) that contains its eleven SRAM macros.
Its command and coefficient ports face the entropy decoder on the west edge, the pixel port faces the deblocking filter on the east edge, the AXI4 read master faces the frame-memory fabric on the north edge, and the AXI4-Lite slave, clocks, resets and scan ports are on the south edge.
The chip carries two slices.
Port behaviour, registers and formats are given in the interface description.

Release 1.2 puts a clock gate at each SRAM clock pin, enabled by the macro's own enable, and release 1.3 a clock gate on each register group that loads on an enable, which change nothing at the ports and lower the block's power (sections Power, Supply and Scan).
Release 1.4 keeps the RTL of release 1.3 in a smaller outline, sized again at 54% for the gated netlist, with the scan chains stitched by clock gate (section Release 1.4 footprint).
Release 1.5 is a clock-tree ECO on release 1.4's routed layout that resizes 22 clock leaf buffers and takes release 1.4's slot unchanged (section Release 1.5 in release 1.4's slot).
The release 1.6 candidate is a functional ECO on release 1.5's routed layout that closes every port's handshake at the fall of its reset port, and takes the same slot unchanged (section Release 1.6 in release 1.5's slot); it is signed off by its record run, and release 1.5 stays the latest release until a release run of it is made.
The sign-off command passes the block: the record run of the release 1.6 candidate (commit 80d8bad) ended in SIGNOFF PASS with lock, frozen and goals, as the release run of release 1.5 (commit 719faac) did with the release bars, with the macros at the specification's power in the drop check, and sixteen of the eighteen own checks passed, the leaf check failing on the fetch buffer's leaves and the view check on pessimistic setup arcs at ``s_axil_araddr`` (section Hand-off views).
The release note gives the release, its open items and what was not checked.

Release 1.6 in release 1.5's slot
=================================

The release 1.6 candidate adds 15 gates to release 1.5's routed layout (table ``flow/eco2_gates.tsv``) and keeps every other cell, the outline, the pins, the scan chains and the clock tree.
At the ports it changes only the reset entry: ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` now fall with the readies when their domain's reset port falls, and nothing that a port refuses in the two edges before the domain's reset asserts has any effect (section Resets).
The top level reads the new timing models, GDS, SPEF and netlist in place of release 1.5's; the abstract is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 1.5
   * - outline, pins, pin order, supply pins, free M7 tracks, abstract
     - equal (``make check-footprint``; the abstract is byte-equal)
   * - scan description (DEF and STIL)
     - equal but for the line that names the source netlist, held by ``make check-scan-description``
   * - timing models at SS
     - The setup arcs of the gated inputs grow by the gate (``cmd_valid``, ``coef_valid``, ``pix_ready`` 29 to 33 ps, ``m_axi_arready`` 15 to 17 ps, the five AXI4-Lite valid and ready inputs 32 to 37 ps) and their hold arcs shrink by about as much.
       The clock-to-output arcs of the three valid outputs now include the path from the reset synchronizer's stages: ``m_axi_arvalid`` +111 to +126 ps (506.2 ps rising), ``s_axil_bvalid`` and ``s_axil_rvalid`` +189 to +226 ps (495.0 ps rising).
       The ready outputs are 11 to 17 ps (core) and 24 to 34 ps (control) later, since their open-state nets carry the new gates, and the model's ``cfg_clk`` minimum period reads 864.5 ps (675.1).
       Every other arc is within 1 ps. TT and FF move in proportion (FF: inputs 9 to 18 ps, ``m_axi_arvalid`` +60 ps, ``s_axil_bvalid`` +107 ps).
   * - parasitics, GDS, netlist
     - new, with the gates
   * - clock insertion
     - within 0.1 ps of release 1.5's
   * - constraints
     - equal

The block is signed off against the same port budgets, so a top level that keeps to them still meets them; a top that took the margin of release 1.5's models at these ports must time them again with the new models.

Release 1.5 in release 1.4's slot
=================================

Release 1.5 is a clock-tree ECO on release 1.4's routed layout: it resizes 22 clock leaf buffers, 13 of them to SLVT, and keeps every other cell, the outline, the pins and the scan chains.
The release 1.6 candidate keeps all of this.
It lowers the clock skew at SS from 39.2 to 23.4 ps and the port registers' spread about their mean from 28.4 to 11.8 ps.
It takes release 1.4's slot unchanged, and the top level reads its new abstract, timing models, GDS, SPEF and netlist in place of release 1.4's; nothing else at the top changes.
Its own target for the fetch buffer's leaves is missed, six of 27 leaves at +5.3 to +10.2 ps against -5 to +5 ps (run record "Clock-tree ECO (release 1.5)"), which the port registers' spread of 11.8 ps already contains.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 1.4
   * - outline, pins, pin order, supply pins, free M7 tracks
     - equal, held by ``make check-footprint`` against release 1.4's abstract
   * - abstract obstructions
     - M1 to M6 blocked over the whole die, with an opening from each signal pin to the die edge, where release 1.4 blocked its routing shapes and cell implants; M7 to M9 as before
   * - scan description (DEF and STIL)
     - equal but for the line that names the source netlist, held by ``make check-scan-description``
   * - timing models, parasitics, GDS, netlist
     - new; at SS the setup arcs of ``m_axi_rdata``, ``m_axi_rlast`` and ``m_axi_rvalid`` grow by up to 23.9 ps and their hold arcs shrink by up to 27.2 ps, because the fetch flops are clocked up to 17.5 ps earlier, and the clock's longest insertion is 7.8 to 10.9 ps shorter; every other arc is within 0.5 ps
   * - constraints
     - equal

The fetch inputs' arcs move because their registers are now clocked earlier: against release 1.4's models a top has up to 27.2 ps more hold margin and up to 23.9 ps less setup margin at ``m_axi_rdata``, ``m_axi_rlast`` and ``m_axi_rvalid``. A top that keeps to those ports' budget of 550 ps still meets them, since the block is signed off against it (setup +12.0 ps at SS on ``m_axi_rvalid`` to ``low_half[86]``).
The new obstructions leave the top level no gap on M1 to M6 over the block; section Routing over the block gives what that means.
Because the obstructions now follow the footprint and not the routing, a later ECO inside the block leaves the abstract unchanged.

Release 1.4 footprint
=====================

Release 1.4 is a new footprint for the chip's top level.
Its die, pin positions and abstract differ from release 1.3's, so it needs a slot of its own and cannot replace release 1.3 unchanged.
Release 1.3 stays buildable from its own commit (5ec87aa) for the old slot, and both releases have the same ports, behaviour, registers, clocks and constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3
     - Release 1.4
   * - die
     - 219.672 x 169.560 um (37,247.6 um2)
     - 212.328 x 164.160 um (34,855.8 um2)
   * - fetch pins, north edge, M5
     - 4.4 to 109.8 um (0.02 to 0.50)
     - 4.2 to 102.4 um (0.02 to RC0's halo)
   * - control port and ``irq`` pins, south edge, M5
     - 8.8 to 87.9 um (0.04 to 0.40)
     - 8.5 to 80.7 um (0.04 to TP0's halo)
   * - clock and reset pins, south edge
     - 98.9 to 120.8 um
     - 95.5 to 116.8 um
   * - scan pins, south edge
     - 131.8 to 210.9 um (0.60 to 0.96)
     - 131.6 to 203.8 um (TP2's halo to 0.96)
   * - command, coefficient and pixel pins
     - same shares of the west and east edges
     - same shares of the shorter edges
   * - M7 tracks, of them reserved for the top level
     - 3,432, 1,144
     - 3,318, 1,106, same phase from the same grid origin
   * - M9 supply straps
     - 33 VDD and 34 VSS, y = 1.071 to 168.489 um
     - 32 VDD and 33 VSS, y = 1.071 to 163.089 um
   * - bumps over the block
     - 15 VDD, 16 VSS
     - 15 VDD, 16 VSS
   * - ``clk`` insertion delay at SS, min to max
     - 224.0 to 281.1 ps
     - 200.4 to 262.2 ps
   * - hold slack at FF, sign-off
     - +9.4 ps
     - +12.3 ps
   * - hold buffers
     - 11,083
     - 5,758
   * - scan chain order
     - by location in each stripe
     - by clock gate in each stripe, same lengths
   * - own power at the workload
     - 35.09 mW
     - 34.98 mW
   * - block's drop, VDD and VSS
     - 0.69%, 0.73%
     - 0.74%, 0.82%

The top level must take the new abstract, pin positions and timing models together, since the models' insertion delays and the pins' places moved with the outline.


Hand-off views
==============

``make handoff`` writes the views from the routed database into ``build/mbr_eco2/handoff/`` (``build/mbr_eco1/handoff/`` and ``build/mbr/handoff/`` for the layouts of releases 1.5 and 1.4 with ``ECO=eco1`` and ``ECO=``).

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - Files
     - Contents
   * - layout
     - ``mbr.gds``
     - routed block, merged with the standard cells.
       The SRAM cells are empty, because the kit's macro views have no layout, so the chip's merge must supply them.
   * - abstract
     - ``mbr.lef``
     - outline, signal pins on M4, M5 and M6, supply pins on M9, and obstructions that block M1 to M6 over the die except an opening at each signal pin and leave the top level's M7 tracks open (release 1.4's abstract blocked the routing shapes and implants instead)
   * - timing models
     - ``mbr_ss.lib``, ``mbr_tt.lib``, ``mbr_ff.lib``
     - one Liberty model a corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), written under the functional constraints without their ``set_driving_cell`` lines, so that no arc contains the port driver
   * - parasitics
     - ``mbr_ss.spef``, ``mbr_tt.spef``, ``mbr_ff.spef``
     - extracted wires of the routed block, one file a corner
   * - netlist
     - ``mbr.v``
     - routed netlist with the scan chains, the clock tree and the repair buffers
   * - constraints
     - ``mbr_func.sdc``, ``mbr_shift.sdc``
     - the block's constraints of the functional and the scan shift mode
   * - scan description
     - ``mbr_scan.def``, ``mbr_scan.stil``
     - the chain order as a DEF SCANCHAINS section, and a STIL protocol with each chain's ports, length, cells, polarity and clock, the shift timing and the values held in shift and capture

The abstract and the three timing models are also committed under ``views/``, copied there by ``make views``, and the sign-off holds each committed copy equal to the view just built, with Liberty figures within 1%.
``make check-views`` checks the views as the top level reads them: each timing model against the block's own timing with its SPEF, one corner a session, the abstract's pins, M7 tracks and supply pins, and the GDS's top cell and macros.
The scan shift simulation of ``make check-scan`` reads its chains from the scan description.

The layout tool's model writer leaves out every path through the arc from ``CON`` to ``SN`` inside a full adder, so a model as written can give the setup of an input whose worst path uses that arc too small.
``make handoff`` raises such a table by its shortfall plus a margin of 0.2 ps, so the margin is in the model and the chip adds nothing at that input.
In releases 1.3 to 1.5 no table needs it: ``m_axi_arready`` and ``m_axi_rlast``, whose paths pass that arc, are within 0.005 ps of the block at zero slew at every corner in releases 1.3 and 1.4 and, in release 1.5 (``make guard-band-figures`` in the release run's checkout), no more than 0.004 ps below it at zero slew and at most 0.054 ps below it over their tables (SS, ``m_axi_rlast`` falling), against a margin of 0.2 ps.
Release 1.2 raised the TT setup at ``m_axi_rlast`` by 1.23 ps, and release 1.1 the setup at ``m_axi_arready`` (+1.05 to +7.38 ps).

The writer also times the inputs of a gate that carry one signal as switching together, which the block's own timing does not.
With ``scan_en`` held low, the control port's read multiplexer takes side inputs from the reference base, picture size and stride registers, which load from one data net, and the writer counts them so.
The models give the setup at ``s_axil_araddr[2]`` to ``[5]`` 6.98 to 17.47 ps above the block (SS ``s_axil_araddr[2]``, rising: 441.21 ps in the model, 423.74 ps in the block), which is on the safe side and fails the 1 ps bound of ``make check-views``; in release 1.3 the arcs at ``[0]`` to ``[6]`` read up to 22.22 ps above.
The hold arcs agree within 0.01 ps.
The writer's rule can be turned off, but the models then read up to 20.5 ps below the block at other ports, so it is left on, and ``make check-address-arcs`` holds these arcs to the safe side.
A chip that needs the margin may time these inputs from the block's netlist and parasitics instead.
Every other arc of the three models is within 1 ps of the block.

The SRAM views of the kit are typical only.
The constraints derate the macros' cell delays by a further 10% (0.90 early, 1.10 late) on top of the 5% on every cell and wire, and every figure that rests on macro timing at SS or FF is an estimate.
This covers the sign-off slack at SS and FF, the arcs of the SS and FF models that pass through a macro, and the macro share of the workload power and of the IR drop.
The figures in this document come from the hand-off views built in the record run of the release 1.6 candidate (commit 80d8bad), unless a run is named; where a section gives release 1.5's run, the candidate's run gave the same figure within 0.8 ps, 0.01 mW and 0.001 points of drop.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source at the chip
   * - ``clk``
     - 1.000 ns
     - core clock root
   * - ``cfg_clk``
     - 2.000 ns
     - ``clk`` divided by two, rising with every second ``clk`` edge
   * - both, in ``shift``
     - 10 ns
     - the shift clock on both ports, in phase

The two clocks are edge-aligned, and paths between them are timed as single-cycle paths with no synchronizer.
The chip must keep the edges of ``clk`` and ``cfg_clk`` within 30 ps of each other at the two ports, either one first, at SS, TT and FF, in both modes.
The block's constraints add these 30 ps to the uncertainty of every path between the clocks (60 ps for setup, 38 ps for hold), so the block closes against any port skew within the bound.
A chip that cannot hold the bound must time the block again with its own figure.

The port budgets count from the mean arrival of each clock at the block's registers, so the chip balances the registers at the far end of each interface against the insertion delay of that interface's clock port.
The timing models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock pin.
The values below are those of release 1.5's models for a rising edge with a 20 ps transition at the port (``scripts/insertion_delays.py`` reads them from the models), and the models tabulate transitions from 0 to about 300 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``cfg_clk`` min (ps)
     - ``cfg_clk`` max (ps)
   * - SS
     - 200.4
     - 254.4
     - 111.3
     - 134.5
   * - TT
     - 151.8
     - 191.6
     - 82.8
     - 99.1
   * - FF
     - 122.2
     - 155.8
     - 66.2
     - 79.2

Release 1.4 gave the same figures but the longest ``clk`` insertion, 262.2, 195.7 and 157.6 ps at SS, TT and FF, which the resized leaves of release 1.5 shorten by 7.8, 4.1 and 1.8 ps.
Release 1.3 gave 224.0 to 281.1 ps for ``clk`` and 114.7 to 137.3 ps for ``cfg_clk`` at SS; the smaller die of release 1.4 shortens the ``clk`` tree by about 20 ps.
Note that ``cfg_clk`` reaches the block's registers 66 to 143 ps before ``clk`` at SS (66 to 151 ps in release 1.4), about 50 ps later than in release 1.2 because each control register byte lane has had a clock gate with a tree of its own since release 1.3.
That difference is timed inside the block.
The chip must not balance the two ports against each other by these figures, because the 30 ps bound applies at the ports.

Resets
======

``rst_n`` resets the core domain (``clk``) and ``cfg_rst_n`` the control domain (``cfg_clk``).
Either port may fall at any time and is released through the block's own synchronizer, so the chip needs no synchronizer for them.
Every flop but the four clearing stages of the synchronizers resets synchronously, so the clock of a domain must run while its reset is applied.
The domain's reset asserts at the second rising edge after its port falls and ends at the fourth rising edge at which the port is high.
Every ready and valid output drops as soon as the port falls, and from then on no port takes or answers a transfer.
A far end reset by either port may leave reset at any time after the port rises and must be in reset before the block's reset ends.
The interface description, section Reset, gives the timing at every port.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - The block during the reset
     - Requirement on the chip
   * - ``rst_n``
     - Every queue, slot and job is emptied, the cache tags are invalidated, RD_ERR, ERR_ADDR and MB_COUNT are cleared and fills in flight are abandoned.
       The control registers keep their values, STATUS.CORE_RESET reads 1, and an AXI4-Lite write that needs the core answers SLVERR.
       After the reset the core needs a picture command before any macroblock.
     - The same port resets the far ends of the command, coefficient, pixel and fetch links, that is the entropy decoder's outputs, the deblocking filter's input and the fabric port, because the streams carry no macroblock marker.
   * - ``cfg_rst_n``
     - Every register returns to its reset value, ``irq`` is low and AXI4-Lite transactions in progress are dropped.
       The core goes on with the picture it latched.
       The registers must be written again before the next picture command.
     - The same port resets the AXI4-Lite master.

In ``func`` each reset port is timed only to the clearing stages of its synchronizer, bounded by 1.0 ns with no hold check.
In scan mode the synchronizers are bypassed and the reset ports act on the flops directly, so both ports are held high while the chains shift.

Port budgets
============

The budgets are those of the functional constraints and the timing section of the locked limits.
Input and output delays count from the mean arrival of the named clock at the block's registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 20 14

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``cmd_*``, ``coef_*``, ``pix_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - BUFx4_ASAP7_75t_R
     - 5 fF
   * - ``m_axi_*``
     - ``clk``
     - 550 ps
     - 550 ps
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - ``s_axil_*``, ``irq``
     - ``cfg_clk``
     - 1.0 ns
     - 1.0 ns
     - BUFx4_ASAP7_75t_R
     - 10 fF
   * - every port in ``shift``
     - shift clock
     - 3.0 ns
     - 3.0 ns
     - BUFx4_ASAP7_75t_R
     - 10 fF

The delays are the share of the cycle outside the block, so the chip's driving register, logic and wire on each port must fit in them.
The block is timed with 30 ps of setup and 8 ps of hold uncertainty and a 5% derate on cells and wires.
The clock, reset and test inputs are driven by the same buffer, and ``scan_out`` drives 10 fF.
In ``func`` the reset ports are timed only to the synchronizers' clearing stages and the scan ports only inside the block, each bounded by a maximum delay of 1.0 ns, and neither the reset ports nor ``scan_in`` has a hold check.

Reference fetch and throughput
==============================

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Figure
     - Value
     - Source
   * - fetch latency supported at LANES = 3 with the ``workload`` run's motion, AR handshake to the first R beat
     - up to 250 cycles
     - specification, section Sizing
   * - reads outstanding
     - up to 48
     - specification, section Reference cache
   * - read queue
     - 80 entries
     - specification, section Reference cache
   * - ARLEN
     - always 1
     - two 16-byte beats (ARSIZE 4, INCR) for each 32-byte line
   * - cycles per macroblock at LANES = 3, fetch latency 60 to 100 cycles
     - 147 (147 x 3 = 441, limit 768)
     - ``workload`` run, fifth whole sign-off run, commit e95fc46
   * - cycles per macroblock at LANES = 3, fetch latency fixed at 250 cycles
     - 234 (234 x 3 = 702) for seed 1; 225 to 247 over 162 draws of picture placement and vectors
     - run record "Fetch latency and the read queue", seed 1; specification, section Sizing
   * - cycles per macroblock at LANES = 3, fetch latency fixed at 250 cycles, all 4MV with vectors within 18 pixels and chroma vectors apart from them within 18 chroma pixels
     - about 255 to 300 (limit 256)
     - specification, section Sizing

The fabric must return the two beats of each read in order, with ``m_axi_rlast`` on the second, and uses one ID.
The figures at 250 cycles take the first R beat of every read 250 cycles after its AR handshake, or as soon after that as the in-order R channel is free.
They hold for the motion of the ``workload`` run, whose macroblocks are forward and fully coded, half of them 4MV, with every vector within 6 pixels of (3.25, -1.75) at two-dimensional quarter-pel phases and each chroma vector within half a chroma pixel of half a luma vector (specification, section Verification).
Wider motion needs more fills and is slower at that latency, and with the latency fixed at 100 cycles, the top of the ``workload`` run's range, every motion measured stays within 256 cycles (at most 160.3).
At LANES = 6 the block does not reach its 128 cycles at any latency.
A fetch latency above 250 cycles lowers the rate, since the read queue no longer covers it.
Each sign-off run checks the rate at 250 cycles with the ``workload_far`` run.
``m_axi_arlen`` is driven from tie cells in the netlist (bit 0 high, bits 1 to 7 low).
The two slices must average 510 cycles per macroblock each for eight 1080p60 streams, and bidirectional macroblocks run at half the rate of the workload.

Routing over the block
======================

Signals inside the block use M1 to M7 (M1 for the cell pins, routed wires on M2 to M7), clock nets use M4 to M7, and M8 and M9 carry the power grid.
West and east pins are on M4 and M6, north and south pins on M5, and the stretch of each interface is given in the specification, section Pins.

The top level owns every third M7 track over the block for its own routes, and every other track and layer over the block belongs to the block.
M7 is vertical, with tracks at x = 0.016 + 0.064 n um, and the reserved tracks are those with n a multiple of 3 (x = 0.016 + 0.192 k um), free over the whole die height.
The abstract of the hand-off views blocks the other 2,212 M7 tracks and leaves the 1,106 reserved tracks open (2,288 and 1,144 on the wider die of release 1.3).
From release 1.5 on, the abstract also blocks M1 to M6 over the whole die, with an opening from each signal pin to the die edge on the pin's layer, and M8 and M9 keep the power grid's shapes as obstructions.
For the top level's router this means:

* over the block it may use only the 1,106 reserved M7 tracks, with no via down into the block; release 1.4's abstract blocked only the block's routing shapes and cell implants, so a router could find apparent gaps on M2 to M6 that the block's own wiring needs for a later change, and those are now closed;
* each signal pin is reached from outside the die along its own layer, so pin access is unchanged and the top routes to the pins as it did for release 1.4;
* a later ECO inside the block, which may rewire any layer up to M7 except the reserved tracks, leaves the abstract unchanged, so the top need not be routed again for it.


Power
=====

The chip should budget the block's own power at the workload, 35.01 mW at TT, of which the eleven macros draw 17.98 mW and the flops 7.09 mW (record run of the release 1.6 candidate, commit 80d8bad; release 1.5 drew 35.00 mW, 0.02 mW more than release 1.4, from the larger clock leaves).
On the 34,856 um2 die of releases 1.4 and 1.5 that is 1.00 mW per 1,000 um2 of die (0.94 in release 1.3), and the sign-off figure 1.58 mW per 1,000 um2 (1.48).
The sign-off figure of the same check, 55.00 mW, is not a draw.
It holds a further 20.0 mW that the locked limits add to the macros (2.9 mW to each 256x64 and 1.2 mW to each 1R1W macro) so that the drop check takes each at the specification's power, and no workload draws them.

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Figure
     - Release 1.5 (release run, commit 719faac)
     - Release 1.4 (seventh whole run, commit dde35d2)
     - Release 1.3 (sixth whole run, commit 7c12178)
     - Release 1.2 (fifth whole run, commit e95fc46)
     - Release 1.1 (release run)
   * - own power at the workload, TT
     - 35.00 mW
     - 34.98 mW
     - 35.09 mW
     - 48.20 mW
     - 80.07 mW
   * - of it in the macros
     - 17.98 mW
     - 17.98 mW
     - 17.98 mW
     - 17.99 mW
     - 50.00 mW
   * - sign-off figure, not a draw
     - 55.00 mW
     - 54.98 mW
     - 55.09 mW
     - 68.20 mW
     - 84.87 mW
   * - of it added by the limits
     - 20.0 mW
     - 20.0 mW
     - 20.0 mW
     - 20.0 mW
     - 4.8 mW

The register groups draw clock power only in the cycles in which they load, so the flops' share follows the workload as the macros' does.
At the workload the register gates are open from below 1% (queue and line list entries) to 88% (the lanes' filter input columns) of the time, as the specification's gate table gives, and a workload that keeps the lanes and the cache busier draws more.
With every gate open in every cycle the flops and the tree below the gates would draw about the 24 mW of release 1.2.

The macros draw clock power only in the cycles in which their ports are enabled, so their share follows the workload.
The ``workload`` run enables each port 32% to 39% of the time (activity of the release run of 1.1, which the gates leave unchanged).
A workload that keeps the macros busier draws more, and with every enable high in every cycle the macros alone would draw about the 50 mW that release 1.1 drew with ungated clocks.
The macro share rests on the typical-only SRAM views and is an estimate.

Supply
======

The block's supply pins are its M9 straps, 2.2 um wide and running from y = 1.071 to 163.089 um.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Net
     - Straps
     - Pitch
     - Centres
   * - VDD
     - 32
     - 6.528 um
     - x = 5.488 to 207.856 um
   * - VSS
     - 33
     - 6.528 um
     - x = 2.224 to 211.120 um

The chip must feed the straps as the IR analysis assumes.
Each rail has one bump every 50 um, on a grid centred on the die, with the VSS grid half a pitch (25 um) off in both directions.
Each bump has a 16 um square pad over the block's M9 straps, and every M9 strap of its net under the pad is fed.
This puts VDD bumps at x = 6.164 + 50 i um (i = 0 to 4) and y = 32.080 + 50 j um (j = 0 to 2), and VSS bumps at x = 31.164 + 50 i um (i = 0 to 3) and y = 7.080 + 50 j um (j = 0 to 3), with each pad covering two or three straps of its net (release 1.3, on its larger die: x = 9.836 and 34.836, y = 34.780 and 9.780 for the first bumps).
The IR figures take each 256x64 macro at 4 mW or more and each 1R1W macro at 3 mW or more.

The limit is 2% of the supply on each rail, judged at the 0.7 V typical supply, and it is shared with the chip because the drops of the block and of the chip above M9 add.
The block's own drop from the pads was designed to 1.6% (11.2 mV), which would leave 0.4% (2.8 mV) for the bumps and the chip's metal above M9.
In releases 1.4 and 1.5 the sign-off's drop check takes each 256x64 macro at 4.10 to 4.12 mW and each 1R1W macro at 3.08 to 3.09 mW, that is its view's own power at the workload plus the 2.9 mW or 1.2 mW of the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Figure
     - Release 1.5 (release run, commit 719faac)
     - Release 1.4 (seventh whole sign-off run, commit dde35d2)
     - Release 1.3 (sixth whole sign-off run, commit 7c12178)
     - Release 1.2 (fifth whole sign-off run, commit e95fc46)
     - Release 1.1 (fourth whole sign-off run, commit c9b9420)
   * - block's drop, VDD
     - 0.74% (5.17 mV) at the transpose bank TP2
     - 0.74% (5.17 mV) at the transpose bank TP2
     - 0.69% (4.86 mV) at the transpose bank TP2
     - 0.71% (4.99 mV) at the transpose bank TP2
     - 1.22% (8.51 mV) at the transpose bank TP2
   * - block's drop, VSS
     - 0.82% (5.76 mV) at the cache bank RC3
     - 0.82% (5.75 mV) at the cache bank RC3
     - 0.73% (5.09 mV) at the coefficient queue bank CQ0
     - 0.79% (5.53 mV) at the coefficient queue bank CQ0
     - 1.28% (8.96 mV) at the coefficient queue bank CQ0
   * - left for the bumps and the chip above M9, of 2%
     - 1.26% (8.8 mV) on VDD, 1.18% (8.2 mV) on VSS
     - 1.26% (8.8 mV) on VDD, 1.18% (8.2 mV) on VSS
     - 1.31% (9.1 mV) on VDD, 1.27% (8.9 mV) on VSS
     - 1.29% (9.0 mV) on VDD, 1.21% (8.5 mV) on VSS
     - 0.78% (5.5 mV) on VDD, 0.72% (5.0 mV) on VSS
   * - sign-off power figure in the drop check
     - 55.00 mW
     - 54.98 mW
     - 55.09 mW
     - 68.20 mW
     - 84.87 mW

The block's drop is under half its 1.6% design target, and the chip has 1.18% of the supply (8.2 mV) for its own share on the worse rail in release 1.5, as in release 1.4, where 0.4% was planned.

Hold margin
===========

Hold inside the block is signed off with 8 ps of uncertainty, and the layout pads hold by a further 10 ps margin.
Hold at a top level can read a few picoseconds worse in flat timing than in the block's own sign-off, because the top's clock tree and parasitics replace the ideal port.
The top must therefore rely on no more than the sign-off slack less 6 ps, the largest such loss seen on this kit.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Sign-off hold slack, ``func`` (release run of release 1.5, commit 719faac)
     - Flow's timing of the hand-off views
     - Left for timing inside the chip
   * - SS
     - +29.4 ps
     - +29.4 ps
     - +23.4 ps
   * - TT
     - +18.9 ps
     - +19.5 ps
     - +12.9 ps
   * - FF
     - +11.3 ps
     - +9.5 ps
     - +5.3 ps

Release 1.4 left the chip +23.4, +12.9 and +6.3 ps, and release 1.3 +18.5, +12.1 and +2.7 ps.
The worst hold at FF is now a scan link between two fetch flops (``buffer_data[1][109]`` to ``low_half[109]``), whose leaf the ECO moved earlier; the worst at TT is a scan shift path inside the inverse quantizer, timed in ``func`` as well.

The flow's timing of the views reads +9.5 ps at FF on ``coef_data[19]`` into the coefficient queue's macro CQ0, which the sign-off times above +11.3 ps.
That session reads the constraints before the parasitics, so the register whose clock arrival the ``clk`` port budgets count from is chosen before the wires' delays are known; once the parasitics are read it lies 26.9 ps before the sign-off's mean at FF in release 1.5 (116.0 against 142.9 ps) and 9.0 ps before it in release 1.4 (134.1 against 143.1 ps).
Its ``clk`` input paths therefore read up to 26.9 ps less hold slack and more setup slack than the sign-off gives them, and its output paths the reverse.
Only that session's port figures are affected: the timing models' arcs count from the clock pin and carry no port budget, and ``make check-views`` holds them to the block's own timing in the same way.
The chip should take the sign-off figures.

The FF figure is an estimate, because it rests on the typical-only SRAM views.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 24 38

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``rst_n``, ``cfg_rst_n``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional
     - ``clk`` at 1.0 ns, ``cfg_clk`` at 2.0 ns
   * - ``shift``
     - 1
     - 1
     - held at 1
     - the 10 ns shift clock on both ports, in phase
   * - capture (test protocol only)
     - 0
     - 1
     - held at 1
     - one pulse of the shift clock on both ports

The block is full scan, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks.
The STIL protocol of the hand-off holds every other input at 0 during shift and takes the functional inputs from the pattern in capture, with inputs changed at 0 ns, outputs strobed at 6 ns and the clocks pulsed from 8 to 9 ns of each 10 ns cycle.
The lengths below are traced from the hand-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Flops
     - Polarity from ``scan_in`` to ``scan_out``
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - ``clk``
     - 1,477 each
     - inverted
   * - 2, 5, 8, 11, 14
     - ``clk``
     - 1,478 each
     - same
   * - 15
     - ``cfg_clk``
     - 455
     - inverted

The chains hold 22,615 scan flops.
From release 1.4 the flops of each chain are ordered by clock gate, so the order of the cells inside a chain differs from release 1.3 while every chain keeps its flops' count, clock and ends on the south edge; the hand-off scan description gives the new order.
Data is inverted at every flop, because the scan flop has only an inverted output, so a chain of odd length inverts.
The four clearing stages of the reset synchronizers have an asynchronous clear and stay off the chains, and no chain ends on a synchronizer stage.
Clock gates are transparent while ``scan_en`` is high, the 18 gates at the SRAM clock pins included.
In shift every macro clock pin therefore runs at the 100 MHz shift clock, and each macro reads or writes with whatever enables, addresses and data the chains leave at its pins.
The macros are on no chain and their contents are lost in shift, as in release 1.1, so no SRAM content survives a scan load.
In capture, with ``scan_en`` low, the gates follow the macros' enables.
Each ``scan_out`` is buffered from the last flop of its chain, so in the netlist it follows that flop in ``func`` as well.
Shift mode met setup at the outputs by +3.34 ns, hold by +11.3 ps and removal by +32.7 ps in the record run of the release 1.6 candidate (commit 80d8bad; release 1.5: +3.35 ns and the same hold and removal; release 1.4: hold +12.3 ps).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Macro
     - Instances
     - Count
     - Use
   * - ``fakeram_256x64``
     - RC0 to RC3
     - 4
     - reference cache banks
   * - ``fakeregfile_64x64``
     - TP0 to TP3
     - 4
     - transpose memory
   * - ``fakeregfile_128x64``
     - CQ0, CQ1, PB
     - 3
     - coefficient queue and prediction buffer

Each macro clock pin is gated inside the block by the enable of its port (18 gates), and the macros' ports behave as with an ungated clock.
The 256x128 single-port shape ``fakeram_256x128`` is withdrawn by the memory release and must never be used.
The synthesized and the hand-off netlists contain none, and neither do the abstract and the timing models.

Not measured
============

The following has not been checked, and the chip must cover it where it matters:

* current density, which the kit does not limit
* power at any corner but TT, or under any workload but the testbench's
* the 30 ps port skew in simulation, which is in the constraints only
* the block timed flat inside the chip
* timing models of the shift mode, a hold arc at ``scan_in`` and any arc at ``scan_en`` or ``scan_mode``, since the views are written from the functional constraints alone
* a capture mode, which has no constraints of its own
* device-level LVS, and DRC on the 299 windows that the deck did not draw
