=====================
Chilcotin-MBR release
=====================

Release 1.6 candidate
=====================

The release 1.6 candidate of ``mbr`` is commit ``80d8bad``, signed off by its record run; no release run has been made of it, so release 1.5 stays the latest release.
It mends the reset entry of every port: ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` close at the fall of their domain's reset port, as the readies and ``pix_valid`` already did, and every unit sees valid and ready qualified by the domain's open state, so a transfer that the port refuses is never taken, carried out, counted or answered (interface description, section Reset).
In release 1.5 a ``rst_n`` pulse shorter than a cycle with a read waiting let a fabric released early take a read that the core forgot, which hung the core, a control reset as a W1C of RD_ERR was offered cleared RD_ERR, and B and R responses stayed up for two edges after ``cfg_rst_n`` fell.
The mend and its tests are ``eco/mbr_eco2.patch``, applied by ``make`` to a copy of ``rtl/`` and ``tb/``, and 15 gates put it into release 1.5's routed layout (table ``flow/eco2_gates.tsv``); every other cell, the outline, the pins, the pin order, the scan chains and the clock tree are release 1.5's, and the abstract is byte-equal.
It takes release 1.5's slot unchanged (integration notes, section "Release 1.6 in release 1.5's slot").
The sign-off command passes the block with lock, frozen and goals, and sixteen of the eighteen own checks pass: the fetch leaves and the view check fail for release 1.5's reasons (open items below).
So the candidate is not fully signed off by the own checks, and release 1.2 remains the last release with every own check passing.

Changes against release 1.5
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - behaviour at the ports
     - Only at the fall of a reset port: the three flopped valid outputs close at once, and nothing offered after the fall has any effect. Every other cycle is as in release 1.5, and release 1.5's testbench runs pass unchanged on the patched RTL.
   * - RTL and testbench
     - ``rtl/mbr.sv`` gates every port's valid and ready with the domain's open state (``eco/mbr_eco2.patch``); the ``core_reset`` and ``cfg_reset`` runs add the three cases, and ``mbr_reset_tb`` adds control pulses with both responses waiting.
   * - layout
     - 15 gates added (11 AND2, 2 NOR2, an inverter and a buffer; one SLVT, one LVT), 33 nets rerouted, no cell removed, resized or moved.
   * - timing models and parasitics
     - new: the gated inputs' setup arcs grow by 15 to 37 ps at SS, the clock-to-output of ``m_axi_arvalid`` by up to 126 ps and of ``s_axil_bvalid`` and ``s_axil_rvalid`` by up to 226 ps, the readies' by 11 to 34 ps; every other arc within 1 ps
   * - GDS and netlist
     - new, with the gates
   * - abstract, scan description, constraints
     - equal (the scan description but for the line that names its source netlist)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``80d8bad`` inside the project's tree, with an empty build folder, rebuilt synthesis, release 1.4's routed layout, release 1.5's ECO on it, this ECO, the patched copy, the equivalence reference, the GDS and the hand-off views, ran the whole sign-off of ``mbr_eco2`` at four jobs in 5,981 s (with CI beside it for its first 35 minutes), and then the project's own checks.
The verdict was SIGNOFF PASS: 30 checks passed, among them lock, frozen (no change of ports, pins, pin order, outline, placement or clock tree against release 1.5's routed layout; 15 cells added, none removed, resized or moved, 34 nets changed), equiv (6 of 6 against release 1.4's synthesized netlist with the same change), rtl (7 of 7 against the patched RTL, 480 of 69,405 points on random runs) and goals, and antenna, levels, faults and record had nothing to judge; the run wrote the ECO's rows of ``runs/signoff.csv``.
Setup slack in ``func`` was +12.4, +139.1 and +203.7 ps and hold slack +29.4, +18.9 and +11.3 ps at SS, TT and FF (release 1.5: +12.0, +139.4, +202.9 and the same hold).
The new output path from the core's reset synchronizer to ``m_axi_arvalid`` has +96.4 ps at SS.
Shift mode met setup by +3.34 ns, hold by +11.3 ps and removal by +32.7 ps.
DRC found nothing beyond the stock blocks' markers on the 75 windows drawn, LVS was clean, coverage was 100% of lines and branches, 29 of 30 mutants (one more proved equivalent) and 20 of 20 control mutants were caught, and the rate was 441 cycles times lanes with a hit latency of 3.
Sixteen of the eighteen own checks passed, among them ``make check-patch-tests``, and ``check-clock-leaves`` and ``check-views`` failed as in release 1.5, each with its row in ``signoff/pending``.
The run record "Functional ECO: reset entry (release 1.6)" gives the report's lines and the comparison with release 1.5.

Power is given as two figures.
The block's own power at the workload is 35.01 mW, 17.98 mW of it in the macros and 7.09 mW in the flops, and the chip budgets this figure.
The sign-off figure, 55.01 mW, adds the 20.0 mW that the locked limits put on the macros so that the drop check takes each macro at the specification's power, and no workload draws it.
The drop was 0.74% (5.17 mV, at the transpose macro TP2) on VDD and 0.82% (5.76 mV, at the cache bank RC3) on VSS against 2%, as in release 1.5.
The SLVT share is 3.79% of the routed netlist.

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract, a timing model and a SPEF for each of SS, TT and FF, the routed netlist, the functional and shift constraints and the scan description into ``build/mbr_eco2/handoff/``, and ``views/`` holds the abstract and the three timing models of the release 1.6 candidate, byte-equal to those of its record run.
No timing model carries a guard-band.
The setup at ``s_axil_araddr[2]`` to ``[5]`` reads 6.98 to 17.47 ps above the block in the models, on the safe side, as in release 1.5, and ``make check-address-arcs`` holds those arcs to that side.
Every other arc is within 1 ps of the block.
The top level reads the new timing models, GDS, SPEF and netlist together; it keeps release 1.5's slot, abstract, pin positions and scan description.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - fetch leaves (``check-clock-leaves``)
     - As in release 1.5: the five leaves below ``clkbuf_6_7__f_clk`` land 8.2 to 10.2 ps after the ``clk`` mean at SS and ``clkbuf_leaf_166_clk`` 5.3 ps, against -5 to +5 ps, after three sizing attempts. The row in ``signoff/pending`` gives the figures.
   * - ``check-views``
     - As in release 1.5: 24 setup arcs at ``s_axil_araddr[2]`` to ``[5]`` 6.98 to 17.47 ps above the block, from the layout tool's model writer. Tried again on this layout, with the same result. ``make check-address-arcs`` stands in, and the row in ``signoff/pending`` starts with ``tool:``.
   * - mended RTL and its equivalence reference
     - The mended RTL is ``rtl/`` with ``eco/mbr_eco2.patch`` applied. The sign-off's equivalence reference is release 1.4's synthesized netlist with the same change made by ``scripts/eco_netlist.py``, because a new synthesis fills an RTL don't-care (``u_mc.pb_wr_done``) differently; the proof against the patched RTL leaves 83 points to random runs, and the project's own equivalence run ended undecided and is not kept.
   * - reach of the new tests
     - One seed and one fall offset; no fill in flight at the ``rst_n`` pulses; the testbench's older port rules and the bound bank enable check do not see a pulse between edges; the master model ends its reset at a clock edge as well, round a simulator fault (``tools/``).
   * - ECO timing comparison
     - ``make check-eco-timing`` belongs to release 1.5's clock-tree ECO and was not carried over to this one, whose gates change port paths; the sign-off's timing and the flow's per-gate paths (run record "Functional ECO: reset entry (release 1.6)") stand for it.
   * - unchanged from release 1.5
     - The fetch path's setup of +12 ps at SS and the hold of +11.3 ps at FF on the moved flops' paths, 13 SLVT leaves, the views session's port reference, the hand-off folder's intermediate files, the scan links, the port-fed groups, the second testbenches not counted at a release, the equivalent mutant ``&lane_idle``, the flow's drop estimate, the size above 50,000 cells, the two-state simulator's queue fault, the repeated code, the route and fill code written again in each ECO stage, the reset testbench outside the sign-off bench, DRC on 75 of 374 windows, LVS by metal trace, and capture mode not simulated.

Not checked
-----------

The top level has not read the new timing models, and the block was not timed flat inside a chip.
The new tests ran for one seed, and the far ends' reset timing was tried only at the release edges given in the run record.
DRC ran on 75 of the die's 374 windows, and LVS traced metal and vias to the cells' pins, since the kit has no device-level deck.
The timing models are written from the functional constraints alone, so they have no hold arc at ``scan_in`` and no arc at ``scan_en`` or ``scan_mode``, and the shift mode has no model.
Capture has no constraints of its own and was not simulated.
Timing, power and drop that rest on the SRAM macros are estimates, because their views are typical only, and power was judged at TT under the testbench's workload only.

Release 1.5
===========

Release 1.5 of ``mbr`` is commit ``719faac`` (tag ``mbr-1.5``), the commit that carries the record of the clock-tree ECO's whole sign-off run.
It is a clock-tree ECO on the routed layout of release 1.4: 22 leaf buffers of the clock tree over the fetch buffer's data flops are resized (table ``flow/eco1_cells.tsv``), 13 of them to SLVT buffers, and every other cell, the outline, the pins, the pin order, the scan chains, the RTL and the constraints are release 1.4's.
It lowers the clock skew at SS from 39.2 to 23.4 ps and the port registers' spread about their mean from 28.4 to 11.8 ps, which the chip's interface timing sees.
Release 1.5 takes release 1.4's slot unchanged: outline, pins, pin order, supply pins, free M7 tracks and scan description are equal (integration notes, section "Release 1.5 in release 1.4's slot").
The sign-off command passes the block with the release bars, lock, frozen and goals, and sixteen of the eighteen own checks pass: the ECO misses its own target for the fetch buffer's leaves, and the view check keeps its ``tool:`` row (open items below).
So release 1.5 is not fully signed off by the own checks, and release 1.2 remains the last release with every own check passing.
A target that three well-founded attempts missed stands listed with its best figure and cause, and the hand-off goes on from the best routed database, which this layout is.

Changes against release 1.4
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - clock tree
     - 22 leaf buffers resized: 19 over the fetch buffer's data flops, ``clkbuf_leaf_151_clk`` and the two leaves of the reconstruction job gate; 13 of them SLVT, in a tree that used no SLVT before. 15 of the 22 moved by 0.05 to 2.5 um to the nearest free site, 28 nets rerouted, no cell added or removed.
   * - abstract
     - M1 to M6 blocked over the whole die, with an opening from each signal pin to the die edge on the pin's layer, where release 1.4's abstract blocked its routing shapes and the cells' implants; M7 to M9 as before. Outline, pins, pin order, supply pins and free M7 tracks equal release 1.4's (``make check-footprint``).
   * - timing models and parasitics
     - new: at SS the setup arcs of ``m_axi_rdata``, ``m_axi_rlast`` and ``m_axi_rvalid`` grow by up to 23.9 ps and their hold arcs shrink by up to 27.2 ps, because the fetch flops are clocked up to 17.5 ps earlier, and the longest ``clk`` insertion at a 20 ps port transition is 7.8 ps shorter at SS (4.1 at TT, 1.8 at FF); every other arc is within 0.5 ps
   * - GDS and netlist
     - new, with the resized leaves
   * - scan description, constraints
     - equal (the scan description but for the line that names its source netlist)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``719faac`` inside the project's tree, with an empty build folder, rebuilt synthesis, release 1.4's routed layout (its ``final.def`` byte-equal to release 1.4's release run's), the ECO on it, the GDS and the hand-off views, ran the sign-off of ``mbr_eco1`` with the release bars, and then the project's own checks.
``make handoff`` and ``make check-views`` ran afterwards in the same checkout.
The verdict was SIGNOFF PASS: 31 checks passed, among them lock, frozen (no change against release 1.4's routed layout but the 22 leaves; 22 resized, 15 moved, none added or removed, 28 nets rerouted), goals (clock skew 23.4 ps against at most 30, port registers' spread 11.8 ps against at most 20, the die, the rate, slack) and record (18 of 18 figures within the bars of ``runs/signoff.csv``), and antenna, levels and faults had nothing to judge.
Every figure of the report equalled the record run's but the mutant check, which at a release counts the main testbench alone and caught 28 of 30 mutants and 20 of 20 control mutants, and the simulator's time; the RTL proof left fewer points to its random runs (82 against 484), with the same netlist.
Sixteen of the eighteen own checks passed, as in the record run, and ``check-clock-leaves`` and ``check-views`` failed, each with its row in ``signoff/pending``.
``make handoff`` wrote every view, ``make check-views`` gave the same 24 pessimistic arcs at ``s_axil_araddr`` and passed the abstract, footprint and GDS, and the abstract and the three timing models were byte-equal to ``views/``.
CI passed on the release commit in 619 s, with the release run going on beside it.
The run record "Releases", section "Release 1.5", gives the report's lines and the comparison.

The figures of the block come from the record run of the ECO, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``1eb4780`` with an empty build folder, which the release run matched (run record "Clock-tree ECO (release 1.5)").
Setup slack in ``func`` was +12.0, +139.4 and +202.9 ps and hold slack +29.4, +18.9 and +11.3 ps at SS, TT and FF (release 1.4: +34.0, +147.9, +202.8 and +29.4, +18.9, +12.3 ps), the worst setup and hold on paths of the moved flops; off them no endpoint is more than 2 ps below release 1.4 (``make check-eco-timing``).
Shift mode met setup by +3.35 ns, hold by +11.3 ps and removal by +32.7 ps.
DRC found nothing beyond the stock blocks' markers on the 75 windows drawn, LVS was clean, coverage was 100% of lines and branches, and the rate was 441 cycles times lanes with a hit latency of 3.

Power is given as two figures.
The block's own power at the workload is 35.00 mW, 0.02 mW above release 1.4 with the larger leaves, 17.98 mW of it in the macros and 7.09 mW in the flops, and the chip budgets this figure.
The sign-off figure, 55.00 mW, adds the 20.0 mW that the locked limits put on the macros so that the drop check takes each macro at the specification's power, and no workload draws it.
The drop was 0.74% (5.17 mV, at the transpose macro TP2) on VDD and 0.82% (5.76 mV, at the cache bank RC3) on VSS against 2%.
The SLVT share is 3.79% of the routed netlist (release 1.4: 3.77%).

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract, a timing model and a SPEF for each of SS, TT and FF, the routed netlist, the functional and shift constraints and the scan description into ``build/mbr_eco1/handoff/``, and ``views/`` holds the abstract and the three timing models of release 1.5.
No timing model carries a guard-band.
The setup at ``s_axil_araddr[2]`` to ``[5]`` reads 6.98 to 17.47 ps above the block in the models, on the safe side, as in release 1.4, and ``make check-address-arcs`` holds those arcs to that side.
Every other arc is within 1 ps of the block.
The top level reads the new abstract, timing models, GDS, SPEF and netlist together; it keeps release 1.4's slot, pin positions and scan description.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - fetch leaves (``check-clock-leaves``)
     - The five leaves below ``clkbuf_6_7__f_clk`` land 8.2 to 10.2 ps after the ``clk`` mean at SS and ``clkbuf_leaf_166_clk`` 5.3 ps, against the target of -5 to +5 ps (release 1.4: up to +27.4 ps, 19 of 27 leaves above +5). Their parent is fed late by the trunk buffer ``clkbuf_5_1_0_clk``, a BUFx4 that also clocks the prediction buffer's SRAM gates and which the ECO may not resize, and every larger leaf loads that parent's net. Three sizing attempts (the tree's own flavour, one size for all five, joint sizing with SLVT) reached +15.3, +10.7 and +10.2 ps at best. The row in ``signoff/pending`` gives the figures.
   * - ``check-views``
     - The timing models give 24 setup arcs at ``s_axil_araddr[2]`` to ``[5]`` 6.98 to 17.47 ps above the block, from the layout tool's model writer, which times the inputs of a gate that carry one signal as switching together. Tried again on this layout and on the 111-cell case in ``tools/``, with the same result. ``make check-address-arcs`` stands in, and the row in ``signoff/pending`` starts with ``tool:``.
   * - fetch path setup
     - The ECO takes the setup of the paths into the fetch flops from +34.0 to +12.0 ps at SS (``m_axi_rvalid`` to ``low_half[86]``, whose leaf moved 13 ps earlier), now the block's worst; the worst hold at FF falls from +12.3 to +11.3 ps, a scan link between two fetch flops. Off the moved flops' paths no endpoint is more than 2 ps below release 1.4 (``make check-eco-timing``, which compares each endpoint's worst path only).
   * - SLVT leaves
     - 13 SLVT leaf buffers in an LVT tree: power +0.02 mW, SLVT share +0.02 points.
   * - scan links
     - 54.0 mm against 49.6 mm in release 1.3, and 1,273 hold buffers on shift paths, as in release 1.4.
   * - port-fed groups
     - The groups whose load starts at an input port keep their hold multiplexers (804 flops, about 0.8 mW), and the control registers' byte lanes are gated although their write handshake includes ``s_axil_bready``.
   * - second testbenches
     - The gate pulse, SRAM clock, bank enable and register checks run as second testbenches and as own checks, and a release run does not count a second testbench; by the main testbench alone the mutant that holds the cache's ``head_chroma`` at 0 survives.
   * - flow's timing of the views
     - The session that writes the views reads the constraints before the parasitics, so its ``clk`` port budgets count from a register chosen before the wires' delays are known, 26.9 ps before the sign-off's mean at FF; its own worst hold at FF reads +9.5 ps on ``coef_data[19]`` (release 1.4: +12.5 ps, 9.0 ps off). The models and ``make check-views`` do not use the budgets, and the integration notes give the sign-off figures.
   * - hand-off folder
     - ``make check-scan-description`` leaves two intermediate files (``mbr_scan.def.body``, ``mbr_scan.stil.body``) beside the views.
   * - unchanged from release 1.4
     - The equivalent mutant ``&lane_idle``, the flow's drop estimate against the sign-off at the register-file macros, the size above the planned 50,000 cells, the two-state simulator's queue fault, the repeated butterfly, 1R1W gate and register group gate code, the route and fill code written again in the ECO stage, the reset testbench outside the sign-off bench, DRC on 75 of 374 windows, LVS by metal trace, and capture mode not simulated.

Not checked
-----------

The top level has not read the new abstract or timing models, and the block was not timed flat inside a chip.
The SLVT leaves were not checked against variation data, which the kit does not provide.
Release 1.4's own configuration ran only its ``slack`` group on the rebuilt layout of 1.4 (the reference of ``make check-eco-timing``); its whole run is release 1.4's release run.
DRC ran on 75 of the die's 374 windows, and LVS traced metal and vias to the cells' pins, since the kit has no device-level deck.
The timing models are written from the functional constraints alone, so they have no hold arc at ``scan_in`` and no arc at ``scan_en`` or ``scan_mode``, and the shift mode has no model.
Capture has no constraints of its own and was not simulated.
Timing, power and drop that rest on the SRAM macros are estimates, because their views are typical only, and power was judged at TT under the testbench's workload only.

Release 1.4
===========

Release 1.4 of ``mbr`` is commit ``0bf6665`` (tag ``mbr-1.4``), the commit that carries the seventh whole sign-off run's record.
It keeps the RTL, lane count, macros, constraints, clock structure and port budgets of release 1.3 in an outline of its own, 212.328 x 164.160 um (34,856 um2, 1.293:1), sized again at 54.0% at the floorplan for the gated netlist, 6.4% less die than the outline fixed at the RTL freeze.
The scan chains are stitched by clock gate, which brings the hold buffers from 11,083 to 5,758, below release 1.2's 8,984.
The ports see the same cycles and data as in release 1.3, and the testbench of release 1.3 passes unchanged.
Release 1.4 is a new footprint for the chip's top level: its die, pin positions, abstract and timing models differ from release 1.3's (integration notes, section "Release 1.4 footprint"), and release 1.3 stays buildable from ``5ec87aa`` for the old slot.
The sign-off command passes the block with the release bars, and thirteen of the fourteen own checks pass (open items below), so release 1.2 remains the last release with every own check passing.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``0bf6665`` inside the project's tree, with an empty build folder, rebuilt synthesis, layout, GDS and the hand-off views, ran the sign-off with the release bars, and then the project's own checks.
``make handoff`` and ``make check-views`` ran afterwards in the same checkout.
The verdict was SIGNOFF PASS: 30 checks passed, among them lock (the testbench of release 1.3 equal to its locked copy), goals (the die, 34,856 um2 against at most 34,950) and record (18 of 18 figures within the bars of ``runs/signoff.csv``), and frozen, antenna, levels and faults had nothing to judge.
Every figure of the report equalled the seventh whole run's, but the mutant check, which at a release counts the main testbench alone and caught 28 of 30 mutants and 20 of 20 control mutants.
Thirteen of the fourteen own checks passed, as in the seventh run, among them the utilization check (54.0% at the floorplan, 55.7% placed), and ``check-views`` failed, with its row in ``signoff/pending``.
``make handoff`` wrote every view, ``make check-views`` gave the same 24 pessimistic arcs at ``s_axil_araddr`` and passed the abstract and GDS, and the abstract and the three timing models were byte-equal to ``views/``.
CI passed on the release commit in 791 s, with the release run going on beside it.
The run record "Releases", section "Release 1.4", gives the report's lines.

The figures of the block come from the seventh whole sign-off run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``dde35d2`` with an empty build folder, which the release run matched.
Its verdict was SIGNOFF PASS: 29 checks passed, among them lock and the die goal (34,856 um2 against at most 34,950), and frozen, antenna, levels, faults and record had nothing to judge.
Setup slack in ``func`` was +34.0, +147.9 and +202.8 ps and hold slack +29.4, +18.9 and +12.3 ps at SS, TT and FF, DRC found nothing beyond the stock blocks' markers on the 75 windows drawn, LVS was clean, coverage was 100% of lines and branches, and 29 of 30 mutants and 20 of 20 control mutants were caught.
The run record "Seventh whole sign-off run" gives the figures against release 1.3, and the record "Outline and scan order (release 1.4)" the outline's derivation and the judgement at placement and global route.

Power is given as two figures.
The block's own power at the workload is 34.98 mW, 17.98 mW of it in the macros and 7.09 mW in the flops, and the chip budgets this figure.
The sign-off figure, 54.98 mW, adds the 20.0 mW that the locked limits put on the macros so that the drop check takes each macro at the specification's power, and no workload draws it.
The drop was 0.74% (5.17 mV, at the transpose macro TP2) on VDD and 0.82% (5.75 mV, at the cache bank RC3) on VSS against 2%.

Hand-off views
--------------

The views are those of release 1.3, written from the layout of release 1.4: the abstract gives the new outline and pin positions, and the 50 um bump grid over the block has 15 VDD and 16 VSS bumps, as before.
No timing model carries a guard-band, since no table passes the arc that the model writer leaves out.
The setup at ``s_axil_araddr[2]`` to ``[5]`` reads 6.98 to 17.47 ps above the block in the models, on the safe side, and ``make check-address-arcs`` holds those arcs to that side; the integration notes give the chip the choice of timing these inputs from the block's netlist and parasitics.
Every other arc is within 1 ps of the block.
The hand-off scan description gives the new order of the flops in each chain; the chains keep their counts, clocks and ends on the south edge.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - ``check-views``
     - The timing models give 24 setup arcs at ``s_axil_araddr[2]`` to ``[5]`` 6.98 to 17.47 ps above the block. The layout tool's model writer times the inputs of a gate that carry one signal as switching together, which the analysis does not; with ``scan_en`` held, the read multiplexer's side inputs from the reference base, picture size and stride registers, loaded from one data net, count as such. Turning that rule off in the writer puts 99 other arcs up to 20.5 ps below the block, so it is not used. A 111-cell case in ``tools/`` shows the same pessimism, ``make check-address-arcs`` stands in, and the row in ``signoff/pending`` starts with ``tool:``.
   * - clock skew
     - The clock skew rose from 26.0 to 39.2 ps and the port registers' spread about their mean arrival from 14.8 to 28.4 ps (limit 50 ps), with the ungated flops 5.6 ps after the gated ones on average. Traced after the release run: the latest registers are the fetch buffer's data flops, a port-fed group on the free tree, whose branch in the smaller die ends in four leaves of the smallest buffer driving 26 or 27 flops each below a smallest trunk buffer, 27 ps after the mean (run record "Seventh whole sign-off run"). Sizing that branch up after the tree is not done.
   * - scan links
     - The scan links are 54.0 mm against 49.6 mm in release 1.3, and 1,273 hold buffers remain on shift paths.
   * - port-fed groups
     - Unchanged from release 1.3: the groups whose load starts at an input port keep their hold multiplexers (804 flops, about 0.8 mW), and the control registers' byte lanes are gated although their write handshake includes ``s_axil_bready``.
   * - second testbenches
     - The gate pulse, SRAM clock, bank enable and register checks run as second testbenches and as own checks, and a release run does not count a second testbench; by the main testbench alone the mutant that holds the cache's ``head_chroma`` at 0 survives.
   * - unchanged from release 1.3
     - The equivalent mutant ``&lane_idle``, the flow's drop estimate against the sign-off at the register-file macros, the size above the planned 50,000 cells, the two-state simulator's queue fault, the repeated butterfly, 1R1W gate and register group gate code, the reset testbench outside the sign-off bench, DRC on 75 of 374 windows, LVS by metal trace, and capture mode not simulated.

Release 1.3
===========

Release 1.3 of ``mbr`` is commit ``5ec87aa`` (tag ``mbr-1.3``), the commit that carries the sixth whole sign-off run's record.
It clocks every register group that loads on an enable through a clock gate of its own, removes the group's hold multiplexer, and replaces the three lane gates by gates on the groups inside each lane, which brings the block's own power at the workload from 48.20 mW to 35.09 mW against a target of at most 42 mW.
The ports see the same cycles and data as in release 1.2, and the testbench of release 1.2 passes unchanged.
The outline, floorplan, power grid, constraints, lane count and SRAM clock gates are those of release 1.2, which stays buildable from ``c38e2d7``.
The sign-off command passes the block with the release bars, and eleven of the thirteen own checks pass (open items below), so release 1.2 remains the last release with every own check passing.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``5ec87aa`` inside the project's tree, with an empty build folder, rebuilt synthesis, layout, GDS and the hand-off views, ran the sign-off with the release bars, and then the project's own checks.
``make handoff`` and ``make check-views`` ran afterwards in the same checkout.
The verdict was SIGNOFF PASS: 30 checks passed, among them lock (the testbench of release 1.2 equal to its locked copy) and record (18 of 18 figures within the bars of ``runs/signoff.csv``), and frozen, antenna, levels and faults had nothing to judge.
Every figure of the report equalled the sixth whole run's, but the mutant check, which at a release counts the main testbench alone and caught 28 of 30 mutants and 20 of 20 control mutants.
Eleven of the thirteen own checks passed, as in the sixth run, and ``check-utilization`` and ``check-views`` failed, each with its row in ``signoff/pending``.
``make handoff`` wrote every view, ``make check-views`` gave the same 32 pessimistic arcs at ``s_axil_araddr`` and passed the abstract and GDS, and the abstract and the three timing models were byte-equal to ``views/``.
CI passed on the release commit in 818 s, with the release run going on beside it.
The run record "Releases", section "Release 1.3", gives the report's lines.

The figures of the block come from the sixth whole sign-off run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``7c12178`` with an empty build folder, which the release run matched.
Its verdict was SIGNOFF PASS: 29 checks passed, among them lock, and frozen, antenna, levels, faults and record had nothing to judge.
Setup slack in ``func`` was +28.4, +154.5 and +210.5 ps and hold slack +25.2, +18.1 and +9.4 ps at SS, TT and FF, DRC found nothing beyond the stock blocks' markers on the 75 windows drawn, LVS was clean, coverage was 100% of lines and branches, and 29 of 30 mutants and 20 of 20 control mutants were caught.
The run record "Sixth whole sign-off run" gives the figures against release 1.2.

Power is given as two figures.
The block's own power at the workload is 35.09 mW, 17.98 mW of it in the macros and 7.10 mW in the flops, and the chip budgets this figure.
The sign-off figure, 55.09 mW, adds the 20.0 mW that the locked limits put on the macros so that the drop check takes each macro at the specification's power, and no workload draws it.
The drop was 0.69% (4.86 mV) on VDD and 0.73% (5.09 mV) on VSS against 2%.

Hand-off views
--------------

The views are those of release 1.2 (below), written from the layout of release 1.3.
No timing model carries a guard-band, since no table passes the arc that the model writer leaves out.
The setup at ``s_axil_araddr[0]`` to ``[6]`` reads up to 22.22 ps above the block in the models, on the safe side, and the integration notes give the chip the choice of timing these inputs from the block's netlist and parasitics.
Every other arc is within 1 ps of the block.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - ``check-views``
     - The timing models give 32 setup arcs at ``s_axil_araddr`` 1.02 to 22.22 ps above the block. The layout tool's model writer times slow the port paths whose cells take side inputs from flops behind a clock gate, here the reference base byte lanes in the control port's read multiplexer; with those lanes on hold multiplexers the arcs agree within 0.09 ps. The row in ``signoff/pending`` starts with ``tool:``.
   * - ``check-utilization``
     - The outline fixed at the RTL freeze is filled to 50.5% at the floorplan against the planned 54%, because the register gates removed the hold multiplexers. The outline is kept, as the release requires.
   * - port-fed groups
     - The groups whose load starts at an input port keep their hold multiplexers (804 flops, about 0.8 mW); a register stage on the read data channel, one cycle more on every fill, would let the fetch groups be gated and is not built. The control registers' byte lanes are gated although their write handshake includes ``s_axil_bready``.
   * - hold buffers
     - 11,083 against 8,984 in release 1.2, most of them on scan shift paths between neighbours below different gates. Hold at FF is +9.4 ps in the sign-off, and the integration notes leave the chip 2.7 ps of it.
   * - second testbenches
     - The gate pulse, SRAM clock, bank enable and register checks run as second testbenches and as own checks, and a release run does not count a second testbench. By the main testbench alone the release run's mutant check leaves the mutant that holds the cache's ``head_chroma`` at 0 (power alone), which the bank enable check catches in the second testbench.
   * - unchanged from release 1.2
     - The equivalent mutant ``&lane_idle``, the flow's drop estimate against the sign-off at the register-file macros, the size above the planned 50,000 cells, the two-state simulator's queue fault, the repeated butterfly and 1R1W gate code, the reset testbench outside the sign-off bench, DRC on 75 of 374 windows, LVS by metal trace, and capture mode not simulated.

Release 1.2
===========

Release 1.2 of ``mbr`` is commit ``c38e2d7`` (tag ``mbr-1.2``), the commit that carries the fifth whole sign-off run's record.
It puts a clock gate at each of the 18 SRAM clock pins, enabled by the macro's own enable for that port, which brings the block's own power at the workload from 80.07 mW to 48.20 mW against a target of at most 52 mW.
The ports see the same cycles and data as in release 1.1, and the testbench of release 1.1 passes unchanged.
The outline, floorplan, power grid, constraints and lane count are those of release 1.1, which stays buildable from ``db4b070``.
The sign-off command passes the block with the release bars, and every own check passes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``c38e2d7`` with an empty build folder rebuilt synthesis, layout, GDS and the hand-off views, ran the sign-off with the release bars, and then the project's own checks.
``make handoff`` and ``make check-views`` ran afterwards in the same checkout.

The verdict was SIGNOFF PASS: 30 checks passed, among them lock (the testbench of release 1.1 equal to its locked copy) and record (18 of 18 figures within the bars of ``runs/signoff.csv``), and frozen, antenna, levels and faults had nothing to judge.
Every figure of the report equalled the fifth whole run's.
Setup slack in ``func`` was +27.3, +144.2 and +205.3 ps and hold slack +26.3, +18.6 and +11.7 ps at SS, TT and FF, DRC found nothing beyond the stock blocks' markers on the 75 windows drawn, LVS was clean, coverage was 100% of lines and branches, and 28 of 30 mutants and 20 of 20 control mutants were caught.

All ten own checks passed, among them the SRAM clock pins in all 12 runs of the testbench and the macro power, and ``signoff/pending`` lists nothing.
``make check-views`` passed after ``make handoff``: 7,464 figures within 1 ps and 0.01 fF, and the guarded setup at ``m_axi_rlast`` 0.20 ps above the block.
The abstract and the three timing models were byte-equal to ``views/``.
CI passed on the release commit in 797 s, with the release run going on beside it.
The run record "Releases", section "Release 1.2", gives the report's lines.

Power is given as two figures.
The block's own power at the workload is 48.20 mW, 17.99 mW of it in the macros, and the chip budgets this figure.
The sign-off figure, 68.20 mW, adds the 20.0 mW that the locked limits put on the macros (2.9 mW to each 256x64 and 1.2 mW to each 1R1W macro) so that the drop check takes each macro at the specification's power, and no workload draws it.
The drop was 0.71% (4.99 mV) on VDD and 0.79% (5.53 mV) on VSS against 2%.

The figures of the block are those of the fifth whole sign-off run (commit ``e95fc46``, ``make signoff SIGNOFF_FLAGS=--record``), which the release run matched.
The README's targets table and the run record "Fifth whole sign-off run" give them, and the run record "Power by group and unit" splits the power.

Hand-off views
--------------

``make handoff`` writes these into ``build/mbr/handoff/`` from the routed database, and ``make views`` copies the abstract and the timing models into ``views/``, where they are committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - layout
     - ``mbr.gds``
   * - abstract
     - ``mbr.lef`` (also ``views/mbr.lef``)
   * - timing models
     - ``mbr_ss.lib``, ``mbr_tt.lib``, ``mbr_ff.lib`` (also in ``views/``), with the guard-band on the TT setup at ``m_axi_rlast`` (rising data); the models as written stay in ``unguarded/``
   * - parasitics
     - ``mbr_ss.spef``, ``mbr_tt.spef``, ``mbr_ff.spef``
   * - netlist
     - ``mbr.v``
   * - constraints
     - ``mbr_func.sdc``, ``mbr_shift.sdc``
   * - scan description
     - ``mbr_scan.def`` (DEF SCANCHAINS), ``mbr_scan.stil`` (STIL protocol)

The integration notes give what the chip must provide for these views to hold: the clock port skew, the bump feed, the resets of the links' far ends, the fetch latency and the hold margin, and the power to budget.
In shift, the macros' clock gates are open and the macros are clocked at 100 MHz with whatever the chains leave at their pins.
The margin at ``m_axi_rlast`` is in the models, and the chip adds nothing there.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - mutant in the cache's ``head_chroma``
     - The fifth whole run left a mutant that holds ``head_chroma`` at 0, which enables an unused third bank on some chroma reads and costs power alone. No test of the release held the bank-enable rule. A bank enable check added after the release catches it in the second testbench (29 of 30), which a release run does not count.
   * - macro clock check outside the main testbench
     - The sign-off's design check refuses a ``bind`` in the main testbench, so the check of the 18 gated pins runs as a second testbench in the coverage and mutant checks and as an own check, and a release run does not count the second testbench.
   * - timing models
     - The model writer leaves out a full adder's ``CON`` to ``SN`` arc, so the TT setup at ``m_axi_rlast`` carries a guard-band of +1.23 ps, and the unguarded tables of ``m_axi_arready`` and ``m_axi_rlast`` read up to 0.18 ps below the block at their slowest slews, within the 1 ps bound.
   * - drop estimate
     - The flow's estimate read 0.05 (VDD) and 0.23 (VSS) points over the sign-off check on release 1.1's layout, at the register-file macros. It was not measured again on this layout.
   * - size
     - 85,239 logic cells and 101,155 routed cells against about 50,000 planned, at the lowest allowed lane count.
   * - mutants
     - 28 of 30 caught. The other survivor (``&lane_idle`` stuck at 1) is equivalent at the ports, for the reason in the specification.
   * - prediction-path unit bench
     - Runs in the four-state simulator only, because Verilator 5.046 loses queues held in an array of three (a short case is kept in ``tools/``).

Not checked
-----------

DRC ran on 75 of the die's 374 windows, and LVS traced metal and vias to the cells' pins, since the kit has no device-level deck.
Current density is not limited by the kit.
The SRAM clock gates' enable paths were timed at global route and in the sign-off, and the macro pins' arrival against the flops at SS and FF only, not at TT.
The guarded setup was timed at the model's table points and the midpoints between them, not beyond its last slew.
The shift mode has no timing model, capture has no constraints of its own and was not simulated, and the block was not timed flat inside a chip.
Timing, power and drop that rest on the SRAM macros are estimates, because their views are typical only, and power was judged at TT under the testbench's workload only.

Release 1.1
===========

Release 1.1 of ``mbr`` is commit ``db4b070`` (tag ``mbr-1.1``).
It carries the RTL frozen at commit ``cc78038``, the layout of release 1.0, the locked limits that bring each 256x64 macro to the specification's 4 mW in the drop check, timing models with a guard-band at ``m_axi_arready``, and the hand-off views and their checks.
The sign-off command passes the block with the release bars, and one own check, on the hand-off timing models, fails on a listed miss, so the block is signed off by the command but not yet by every own check.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``db4b070`` with an empty build folder rebuilt synthesis, layout, GDS and the hand-off views, ran the sign-off with the release bars, and then the project's own checks.
``make handoff`` and ``make check-views`` ran afterwards in the same checkout.

The verdict was SIGNOFF PASS: 30 checks passed, the record check among them (18 of 18 figures within the bars of ``runs/signoff.csv``), and frozen, antenna, levels and faults had nothing to judge.
Power and IR drop ran at the specification's macro power: 84.87 mW, and 1.2164% (8.51 mV) on VDD and 1.2803% (8.96 mV) on VSS against 2%.
Setup slack in ``func`` was +37.8, +148.9 and +205.6 ps and hold slack +26.3, +18.0 and +10.9 ps at SS, TT and FF, DRC found nothing beyond the stock blocks' markers on the 75 windows drawn, LVS was clean, coverage was 100% of lines and branches, and 28 of 30 mutants and 20 of 20 control mutants were caught.

The own checks passed 8 of 9.
``make check-views`` failed on the one row that ``signoff/pending`` lists for it: the SS timing model's late clock to output at ``pix_valid`` is 1.10 ps above the block, past the 1 ps bound on the safe side, because the layout tool's model writer adds a fixed amount to each stage of such a path.
The guarded setup at ``m_axi_arready`` was 0.20 to 0.21 ps above the block at every corner, the abstract and GDS checks passed, and the abstract and the three timing models rebuilt byte-equal to ``views/``.
CI passed on the release commit in 699 s.
The run record "Releases", section "Release 1.1", gives the report's lines.

The figures of the block are those of the fourth whole sign-off run (commit ``c9b9420``, ``make signoff SIGNOFF_FLAGS=--record``), which the release run matched.
The README's targets table and the run record "Fourth whole sign-off run" give them.

Hand-off views
--------------

``make handoff`` writes these into ``build/mbr/handoff/`` from the routed database, and ``make views`` copies the abstract and the timing models into ``views/``, where they are committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - layout
     - ``mbr.gds``
   * - abstract
     - ``mbr.lef`` (also ``views/mbr.lef``)
   * - timing models
     - ``mbr_ss.lib``, ``mbr_tt.lib``, ``mbr_ff.lib`` (also in ``views/``), with the guard-band at ``m_axi_arready``; the models as written stay in ``unguarded/``
   * - parasitics
     - ``mbr_ss.spef``, ``mbr_tt.spef``, ``mbr_ff.spef``
   * - netlist
     - ``mbr.v``
   * - constraints
     - ``mbr_func.sdc``, ``mbr_shift.sdc``
   * - scan description
     - ``mbr_scan.def`` (DEF SCANCHAINS), ``mbr_scan.stil`` (STIL protocol)

The integration notes give what the chip must provide for these views to hold: the clock port skew, the bump feed, the resets of the links' far ends, the fetch latency and the hold margin.
The margin at ``m_axi_arready`` is in the models, and the chip adds nothing there.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - timing model at ``pix_valid``
     - ``make check-views`` fails: the SS model's late clock to output at ``pix_valid`` is 1.10 ps above the block (bound 1 ps), on the safe side. The model writer adds a fixed amount to each stage of a late clock-to-output path, shown by a short case in ``tools/``. Listed in ``signoff/pending`` with a ``tool:`` reason.
   * - drop estimate
     - The flow's estimate reads 0.05 (VDD) and 0.23 (VSS) points over the sign-off check on the same layout, at the register-file macros, where the layout tool models the supply pins differently.
   * - size
     - 85,451 logic cells and 101,196 routed cells against about 50,000 planned, at the lowest allowed lane count.
   * - mutants
     - 28 of 30 caught. Both survivors are equivalent at the ports, for the reasons in the specification.
   * - prediction-path unit bench
     - Runs in the four-state simulator only, because Verilator 5.046 loses queues held in an array of three (a short case is kept in ``tools/``).

Not checked
-----------

DRC ran on 75 of the die's 374 windows, and LVS traced metal and vias to the cells' pins, since the kit has no device-level deck.
Current density is not limited by the kit.
The guarded setup was timed at the model's table points and the midpoints between them, not beyond its last slew.
The shift mode has no timing model, capture has no constraints of its own and was not simulated, and the block was not timed flat inside a chip.
Timing, power and drop that rest on the SRAM macros are estimates, because their views are typical only.

Release 1.0
===========

Release 1.0 of ``mbr`` is commit ``a64eb02`` (tag ``mbr-1.0``).
It carries the RTL frozen at commit ``cc78038``, the power grid with 0.576 um M6 straps, the hand-off views and their checks, and the integration notes.
The block is not signed off, because the sign-off command stops its power and drop checks on the locked limits, as set out below.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``a64eb02`` with an empty build folder rebuilt synthesis, layout, GDS and the hand-off views, ran the sign-off with the release bars, and then the project's own checks.

The verdict was SIGNOFF FAIL: 28 checks passed, and the power and drop checks failed, because the command stops them on the locked limits' 0.0 mW for the 1R1W macros and a release allows no pending row.
The figures matched ``runs/signoff.csv`` (record check passed), the abstract and timing models rebuilt byte-equal to ``views/``, and the own checks passed 7 of 8, the macro power check failing on the locked 1.1 mW for the 256x64 macros.
``make handoff`` in the same checkout wrote every view listed below, and CI passed on the release commit.
The run record "Release 1.0" gives the report's lines.

The figures of the block are those of the third whole sign-off run (commit ``7b438af``, ``make signoff SIGNOFF_FLAGS=--record``), whose RTL, constraints, layout flow and limits the release carries unchanged, and which the release run compares with ``runs/signoff.csv``.
The README's targets table and the run record "Third whole sign-off run" give them.

Hand-off views
--------------

``make handoff`` writes these into ``build/mbr/handoff/`` from the routed database, and ``make views`` copies the abstract and the timing models into ``views/``, where they are committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - layout
     - ``mbr.gds``
   * - abstract
     - ``mbr.lef`` (also ``views/mbr.lef``)
   * - timing models
     - ``mbr_ss.lib``, ``mbr_tt.lib``, ``mbr_ff.lib`` (also in ``views/``)
   * - parasitics
     - ``mbr_ss.spef``, ``mbr_tt.spef``, ``mbr_ff.spef``
   * - netlist
     - ``mbr.v``
   * - constraints
     - ``mbr_func.sdc``, ``mbr_shift.sdc``
   * - scan description
     - ``mbr_scan.def`` (DEF SCANCHAINS), ``mbr_scan.stil`` (STIL protocol)

The integration notes give what the chip must provide for these views to hold: the clock port skew, the bump feed, the resets of the links' far ends, the fetch latency, the hold margin and the setup to add at ``m_axi_arready``.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - power and static IR drop under the locked limits
     - Not run. The sign-off command stops both checks on the locked limits, which add 0.0 mW to each 1R1W macro where it accepts only a figure above zero, so both stand in ``signoff/pending`` with a ``tool:`` reason.
       The same checks at the specification's macro power (``make ir-standin``) pass with 1.22% (8.52 mV) on VDD and 1.28% (8.96 mV) on VSS at 84.9 mW, within the block's 1.6% design target.
   * - macro power in the locked limits
     - ``make check-macro-power`` fails: the locked 1.1 mW brings each 256x64 macro to 3.94 mW at the workload, under the specification's 4 mW.
   * - timing models at ``m_axi_arready`` and ``pix_valid``
     - ``make check-views`` fails: the layout tool's model writer leaves out the arc from ``CON`` to ``SN`` inside the full adders, so the models read the setup at ``m_axi_arready`` up to 7.18 ps short (SS), and the SS model's clock to output at ``pix_valid`` is 1.10 ps high. The integration notes give the figures to add.
   * - drop estimate
     - The flow's estimate reads 0.05 (VDD) and 0.23 (VSS) points over the sign-off check on the same database, at the register-file macros, where the layout tool models the supply pins differently.
   * - size
     - 85,451 logic cells and 101,196 routed cells against about 50,000 planned, at the lowest allowed lane count.
   * - mutants
     - 28 of 30 caught. Both survivors are equivalent at the ports, for the reasons in the specification.
   * - prediction-path unit bench
     - Runs in the four-state simulator only, because Verilator 5.046 loses queues held in an array of three (a short case is kept in ``tools/``).

Not checked
-----------

DRC ran on 75 of the die's 374 windows, and LVS traced metal and vias to the cells' pins, since the kit has no device-level deck.
The drop was not run under the locked limits, and current density is not limited by the kit.
The shift mode has no timing model, capture has no constraints of its own and was not simulated, and the block was not timed flat inside a chip.
Timing, power and drop that rest on the SRAM macros are estimates, because their views are typical only.
