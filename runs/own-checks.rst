Own checks on bad inputs
========================

Each of the project's own checks was run once on a broken copy of its input, outside the committed tree, and
failed as it should. The copies of the first runs lay in a build folder of their own (``OUT`` pointed there); the
reset check ran on a copy of the RTL with one line changed.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Check
     - Broken input
     - Result
   * - check-scan
     - placed netlist with ``.SE(1'b0)`` on flop 700 of chain 3
     - ``SCAN FAIL: chain 3 after edge 1413 gives 0 for bit 2, expected 1`` (21 lines), exit 2
   * - scan-description
     - the same netlist with that flop's SI tied to 0
     - ``712 of 21631 scan flops are on no chain``, ``scan_chains: FAIL (2)``, exit 1
   * - check-xprop
     - placed netlist with the output buffer of ``cmd_ready`` fed from an undriven net
     - ``XCHECK FAIL: after power-up reset at 15.0 ns: cmd_ready x ...``, exit 2
   * - check-vt
     - placed netlist with every second RVT cell renamed SLVT, and no netlist at all
     - ``check_vt: FAIL, SLVT is 46.65% of cells, limit 35%``, and ``check_vt: FAIL, no netlist``, exit 2 and 1
   * - check-latency
     - ``mbr_mc_lane`` with the horizontal filter's input loaded one register later
     - ``FIGURE hit_latency 4 BENCH FAIL latency seed 1: 1 errors, first: 144 output rows took more than 3 cycles``, exit 2
   * - check-reset
     - ``mbr_reset_sync`` with ``rst_done`` taken from the second clearing stage
     - ``BENCH FAIL reset offsets: 320 errors, first: core reset probe: rst_done went to 0 at 22450, between clk edges (last at 21500)``
   * - check-netlists
     - synthesized netlist with one ``fakeram_256x64`` renamed ``fakeram_256x128``
     - ``... is a fakeram_256x128, a shape withdrawn by the memory release``, ``check_macros: FAIL (1)``, exit 2
   * - check-utilization
     - floorplan log with ``utilization_pct 61.2``, and no placed layout
     - ``floorplan utilization 61.2%, planned 54%``, and ``check-utilization: no placed layout``, exit 2

The directed tests added for the second review were also seen to fail on scratch copies of the RTL: with the
core-in-reset flag taken from the clearing stage, the W1C step of ``core_reset`` failed 14 times ("W1C of RD_ERR
answered 2 ... with the core reset asserted ..., expected OKAY"), and with the reset timing of the first run the
port rules failed ``workload``, ``core_reset`` and ``cfg_reset``. Each intra step counts the cases that it exists
for (samples beyond -256..255, uncoded intra blocks) and fails when it finds none.

Not run on a bad input: the IR estimate of the flow (``make ir``), which reports a figure and judges nothing.

Macro power
-----------

``make check-macro-power`` was run on the power table of the first stand-in drop run (record "IR drop: where
it is made, the estimate and the M6 grid") and on broken copies of it, with the stand-in limits unless named.
The first row's limits were the locked ones of that time. The locked limits now add 1.2 mW, the stand-in's
figure, and the check passes on them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - the locked limits (1.1 mW added to each 256x64 macro)
     - ``check_macro_power: FAIL, 4 macros draw less than the figure: u_mc.u_refcache.g_bank[0].u_bank.u_macro, ...``
   * - 1.16 mW added to each 256x64 macro
     - ``check_macro_power: FAIL, 1 macros draw less than the figure: u_mc.u_refcache.g_bank[1].u_bank.u_macro``
   * - one transpose bank at 2.5 mW
     - ``check_macro_power: FAIL, 2 macros draw less than the figure: ..., u_transpose.g_bank[1].u_bank.u_macro``
   * - no fakeregfile_128x64 in the table
     - ``check_macro_power: FAIL, no instance of fakeregfile_128x64 in ...``
   * - a line without its tabs
     - ``check_macro_power: FAIL, ... line 5 has 1 fields``
   * - no table
     - ``check_macro_power: FAIL, no instance table ...``

Scan description
----------------

``make check-scan`` now reads its chains from the hand-off DEF and STIL, and was run on broken copies of them
beside the routed netlist of commit 5b33bb0, with ``OUT`` pointed at a scratch folder.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Broken description
     - Result
   * - chain 3 with cells 700 and 701 swapped, in both files
     - ``SCAN FAIL: chain 3 cell 700 after edge 1477 sees 0 at its scan input, expected 1``, 22 mismatches, exit 2
   * - chain 5 one cell short, length and polarity adjusted
     - ``SCAN FAIL: chain 5 after edge 1476 gives x for bit 0, expected 1``, exit 2
   * - chain 15 with one inversion mark removed
     - ``SCAN FAIL: chain 15 after edge 454 gives 1 for bit 0, expected 0``, exit 2
   * - chain 15 described on ``clk``
     - ``SCAN FAIL: chain 15 cell 2 after an edge on clk alone holds 1, expected 0``, exit 2
   * - cells swapped in the STIL only
     - ``scan_bench: FAIL, chain_3: DEF and STIL differ from cell 700 on``, exit 2
   * - netlist with one flop's scan input tied to 0 (the generator)
     - ``777 of 22615 scan flops are on no chain``, ``scan_chains: FAIL (2)``, exit 1

Pending rows of the own checks
------------------------------

``make own-checks`` holds every failing own check to a row of ``signoff/pending`` under its own name, and every
passing one to none. It was run with ``OWN_CHECKS="check-views check-vt"`` on the views of commit df0c915,
where ``check-views`` fails at ``pix_valid``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Pending list
     - Result
   * - a row for ``check-views``
     - ``check-views FAILED, listed in signoff/pending``, ``1 passed, 1 failed, 0 pending rows out of place``
   * - that row and a row for ``check-vt``
     - ``check-vt passed, but its row in signoff/pending must be removed``, ``1 pending rows out of place``
   * - no rows
     - ``check-views FAILED, with no row in signoff/pending``, ``1 pending rows out of place``, exit 2

The guard-band check of the timing models was run on bad inputs too (record "Timing models: guard-band at
m_axi_arready").

Macro clock gates
-----------------

Release 1.2 gates the 18 macro clock pins with their enables: ``clk`` of each ``fakeram_256x64`` with ``ce_in``,
and ``wclk`` and ``rclk`` of each register file with ``wen_in`` and ``ren_in``. A gate held open changes nothing at
the ports, so ``tb/mbr_macro_clock_check.sv`` binds a checker to each of these pins (design review DR30). The
checker takes the enable as the gate's latch does, while ``clk`` is low, and counts the pin's rising edges from one
falling edge of ``clk`` to the next. With ``scan_en`` low, a cycle whose enable is high must give exactly one edge
and every other cycle none. A miss is counted among the bench's errors and raised as an ``$error`` that names the
macro, the pin and the time.

The sign-off does not accept the checker in its main bench. Its design check counts each ``bind`` as a place where
the bench reaches inside the design (``bench/inside``), so ``scripts/design_json.py`` keeps files with a ``bind``
out of the bench's file list. The checker runs instead in a second bench of the same top (``[[extra_bench]]`` in
``signoff/mbr.toml``, the workload and random runs), which the sign-off's coverage and mutant checks run and its
design check accepts, though a release run does not count it. ``make check-macro-clocks``, one of the own checks,
builds the main bench with the checker and runs all 12 of its tests on the RTL. The first runs below were made on
scratch copies of the tree whose ``design.json`` adds the checker to the main bench's file list. Unless stated,
they ran ``signoff run signoff/mbr.toml --only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL or netlist
     - Result
   * - release 1.2 as it stands
     - the design check fails with ``bench/inside: 5 places where the bench reaches inside the design``, and 12 of
       12 runs give ``BENCH PASS``
   * - the synthesized netlist and the last routed layout, both with the macro gates, ``--only gatesim``
     - ``PASS gatesim 24 of 24 items passed``, 96 runs with the 18 checkers bound to the netlists' macros
   * - ``mbr_rf1r1w64x64`` with the read gate's enable tied to ``1'b1``
     - 12 of 12 runs fail at the first checked cycle: ``Assertion failed in
       mbr_tb.dut.u_transpose.g_bank[0].u_bank.u_macro.u_read_clock_check.miss: macro clock
       mbr_tb.dut.u_transpose.g_bank[0].u_bank.u_macro: rising edge on rclk at t=1.500 ns with ren_in low``
   * - the gate of ``mbr_sram_sp256x64`` and the write gate of ``mbr_rf1r1w128x64`` tied open, ``+test=workload``
       alone, with ``+verilator+error+limit+20``
     - all 192 macroblocks correct at the ports, then ``BENCH FAIL workload seed 1: 126954 errors, first:
       mbr_tb.dut.u_coef_queue.u_cq0.u_macro: rising edge on wclk at t=1.500 ns with wen_in low``
   * - the read gate of ``mbr_rf1r1w128x64`` on ``wen``, ``+test=workload`` alone, error limit raised
     - ``BENCH FAIL workload seed 1: 37370 errors``, among them ``mbr_tb.dut.u_coef_queue.u_cq1.u_macro: no rising
       edge on rclk at the clk edge at t=106.500 ns with ren_in high``

The last two rows were built with Verilator as the sign-off builds its bench, without the sign-off. Verilator stops
a run at its first ``$error`` unless its error limit is raised. The checker adds about 0.8 s to the 12 RTL runs
(6.16 s against 5.33 s of ``rtl_simulation_s``).

Each 1R1W wrapper also asserts that a functional cycle never reads and writes one word (design review DR28). The
assertion is compiled into the sign-off's bench, seven instances, and fired in none of the 12 runs on the RTL as it
stands. A scratch bench around one ``mbr_rf1r1w64x64`` writes word 9 and reads word 9 in one cycle with
``test_en`` low. Built with Verilator in the same way, it fails with exit 1:
``[3000] %Error: mbr_rf1r1w64x64.sv:51: Assertion failed in collision_tb.u_rf: 'assert' failed.`` The
assertion carries no message, so the line gives only its file, line and instance. The netlists carry no
assertions, so the gate-level runs do not check it.

Not run: the mutant run, with or without the checker, and a forced collision inside the whole bench.

Cache bank enables
------------------

A read of the reference cache enables only the banks that hold window pixels, which is two banks for a chroma row
of 9 pixels and two or three for a luma row of 11 (specification, section "Reference cache"). An extra bank
changes nothing at the ports, so the fifth whole sign-off run left the mutant that holds ``head_chroma`` at 0 as
survivor 27 (record "Fifth whole sign-off run", section Mutants). ``tb/mbr_bank_enable_check.sv`` binds a checker
to each ``fakeram_256x64``, the four cache banks, and runs in the second bench beside the macro clock check. It
follows the AXI read port at the bench's top. Each accepted AR request outside the core reset is queued with its
line, which is luma or chroma by the padded planes of the bench's frame buffers, and each fill (``we_in`` high)
takes the oldest entry, so the checker knows the line in every set of every bank. A read may enable at most three
banks, and at most two when every enabled bank holds a chroma line. Pins are sampled at the falling edge of
``clk``. The queue is emptied while ``rst_n`` is low. A line written after that, from the fetch buffer before the
core's own reset asserts, leaves its set unknown, as does a line outside every plane, and an unknown set is never
held to the chroma rule.

The runs were built with Verilator as the sign-off builds its bench, with both checkers bound, and the mutant
run was a scratch copy of the RTL with ``!head_chroma`` in ``head_ce`` replaced by ``!1'b0``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL and runs
     - Result
   * - as it stands, all 12 tests of the main bench
     - 12 of 12 ``BENCH PASS``
   * - ``head_chroma`` held at 0, ``+test=workload``
     - ``ERROR workload seed 1 t=585000: chroma read at t=584.500 ns enables 3 banks: bank 1 set 71 line 00112320
       bank 2 set 71 line 00112320 bank 3 set 71 line 00112320``, exit 1
   * - ``head_chroma`` held at 0, ``+test=random +seed=1``
     - fails in the same way at 369.5 ns (``bank 1 set de line 010c3d00`` and banks 2 and 3), exit 1

``signoff run signoff/mbr.toml --only mutants -j 4`` then ran with the new file in the second bench's list, on
the same draw as the fifth whole run. It reported ``PASS  mutants      2 of 2 items passed, 494 s``, and survivor
27 was caught by the second bench's random run::

   ERROR random seed 1 t=388000: chroma read at t=387.500 ns enables 3 banks: bank 1 set c6 line 010c3e00 ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant check
     - Fifth whole run
     - With the bank enable check
   * - all, caught
     - 28 of 30
     - 29 of 30
   * - control, caught
     - 20 of 20
     - 20 of 20
   * - survivors
     - 27, 28
     - 28 (``&lane_idle`` stuck at 1)

A release run does not count the second bench, and by the main bench alone the figure stays at 28 of 30
(93.3%). ``--only design,coverage`` accepted the new list: design 14 of 14 items, coverage 1536 of 1536 lines and
660 of 660 branches, and both runs of the second bench gave ``BENCH PASS``.

Luma reads are held only to three banks, because a bank's contents do not show where the window starts, and a
chroma read whose extra bank reads the set of an unneeded second line (window at byte 22 or 23) is not held to
the rule. ``make check-bank-enables``, one of the own checks, builds the main bench with this checker and runs all 12 of
its tests on the RTL: 12 of 12 pass. Not run: the new checker at gate level and in the rest of the sign-off. The four-state simulator was not used, since it does not compile the
bench as it stands (``PAD`` is imported into ``tb/mbr_tb.sv`` from two packages).

Register clock gates and control registers
------------------------------------------

Release 1.3 adds two own checks, each also a second testbench of the sign-off's coverage and mutant runs.

``make check-gate-pulses`` builds the main bench with ``mbr_gate_pulse_check`` bound into the units and runs all
12 tests. For each of the 635 register gates it counts the gate's rising edges in every functional cycle and
compares them with the group's load condition, taken from the signals around the group. On a scratch copy of the
RTL with the enable of ``u_mc.u_s2_gate`` tied high, every run failed at once::

   test=workload  FAIL  ... gate pulse: mbr_tb.dut.u_mc.u_s2_gate pulsed at the edge at t=16.500 ns (clk cycle 17) without its load condition
   macro_clock_bench: FAIL, 12 of 12 runs

On the RTL all 12 runs pass and each log reports ``gate pulse: 635 register gates, 635 checked``. Every gate
loaded at least once within the sign-off's two runs of that bench (workload and random, seed 1).

``make check-registers`` runs ``mbr_register_tb`` for seeds 1 and 2 (1,757 writes and 9,874 reads each, about
1 s). On a scratch copy in which byte 2 of the reference base registers loads on strobe bit 1, it failed::

   check-registers seed 1: ... BENCH FAIL registers seed 1: 3142 errors, first: REF_BASE 0,0 reads 5b695a60
   after 26695a6a with strobe 0011 to REF_BASE 0,0, expected 5b005a60 (byte 2)

Weaknesses: a load condition taken from a stage valid moves with that valid, so a fault upstream of both is left
to the functional runs; the gate pulse check stops at the first faulty gate of a run; scan is never raised in
either bench; and the register test leaves the core idle, so the error status, interrupt and macroblock count are
seen only at zero there and are covered by the main bench's ``errors`` and ``sequence`` runs.

Pin stretches, chains and the models' address arcs (release 1.4)
----------------------------------------------------------------

The floorplan now stops when a pin stretch reaches a macro on its edge or the macro's halo. In a scratch copy
of the settings with the fetch stretch at the old 0.02 to 0.50 of the north edge, the new outline's floorplan
stopped::

   Error: floorplan.tcl, 212 floorplan: the top stretch 4.247-106.164 of m_axi_* reaches rc0
   (u_mc.u_refcache.g_bank\[0\].u_bank.u_macro) or its halo at 104.408-121.128

The same check in the layout check holds every placed pin to it, and found no pin over a macro on the layout of
release 1.4 (the coefficient queue, which the west pins cross above M4, is named in the settings).

The layout check now also holds the 15 core chains within one flop of each other and both ends of every chain
within the south macro stack's reach (58.5 um) of the chain's lowest flop. In a scratch copy of the stitch in
which chain 0 takes three flops of chain 1 and chain 2 is rotated to end at mid height, it failed::

   FAIL chain 2 has its first flop 144.2 um above its lowest flop, past 58.5 um
   FAIL chain 2 has its last flop 143.1 um above its lowest flop, past 58.5 um
   FAIL core chains hold 1474 to 1480 flops, more than one apart

``make check-address-arcs`` holds every setup arc of the timing models at ``s_axil_araddr`` to the safe side of
the block, where ``make check-views`` fails on those arcs for the model writer's joint-input rule (Tools, section Notes).
Given the comparison of models written with that rule turned off, and given a missing report, it failed::

   check_safe_side: FAIL, 15 of 72 setup arcs at s_axil_araddr read below the block by more than 1.0 ps, first
   -11.95 ps (ss s_axil_araddr[0] cfg_clk rise)
   check_safe_side: FAIL, [Errno 2] No such file or directory: '/nonexist'

Weakness: the stand-in bounds those arcs from below only, so it passes however pessimistic the writer is there,
and the top level then reads up to 17.5 ps less setup margin at those inputs than the block has.

Clock-tree ECO
--------------

The ECO stage reads its table before it changes anything. With ``clkbuf_leaf_153_clk`` given as BUFx8 in a
copy of the table, and with ``clkbuf_leaf_155_clk`` renamed to ``clkbuf_leaf_955_clk`` in another, it stopped
and wrote no database::

   Error: eco_clock.tcl, 34 eco: clkbuf_leaf_153_clk is BUFx4_ASAP7_75t_L in the start layout, not BUFx8_ASAP7_75t_L
   Error: eco_clock.tcl, 34 eco: clkbuf_leaf_955_clk is not in the start layout

``make check-footprint`` holds the abstract's outline, pins, pin order, supply pins and free M7 tracks to
``views/mbr_footprint.txt``, written from release 1.4's abstract. Given a copy of the new abstract with
``cfg_clk`` moved by one M5 track, it failed, and moved past its neighbour the pin also broke the south edge's
order::

     pin cfg_clk: expected INPUT SIGNAL M5 95.616 0 95.64 0.084, found INPUT SIGNAL M5 95.664 0 95.688 0.084
   abstract_footprint: FAIL, 1 difference

``make check-scan-description`` compares the ECO's scan DEF and STIL with the start layout's. With two flops of
``low_half`` swapped in the ECO's DEF it failed::

   check-scan-description: def differs from the start layout's
   check-scan-description: stil equal to the start layout's

``make check-clock-leaves`` takes the sign-off's own arrivals at SS. On release 1.4's run it failed with 19 of
the 27 fetch leaves outside -5 to +5 ps (``clkbuf_leaf_155_clk`` at +27.37 ps), and on a copy of that run with
the arrivals of those 19 leaves' registers set to the mean of the others it passed. It also failed on a missing,
empty or cut-short timing file, a sink that is not in the netlist, a group with no registers, a row of the wrong
width, and a mean that does not match the sign-off's reference row.

``make check-eco-timing`` compares every endpoint's worst slack in the ECO's sign-off run with the start
layout's. Run on release 1.4 against itself it passed; on a copy with one endpoint off the moved flops' paths
(``u_recon.g_buffer[0].g_column[2].column_value[112]``, setup at SS) 3 ps lower it failed::

   eco_slack: FAIL, off the moved flops' paths, endpoints more than 2 ps below the start: 1, worst ... in func/SS
   max setup at -3.000 ps

The same cut on a moved flop (``buffer_data[0][101]``) was excluded and passed, and a cut of exactly 2 ps passed.
It also failed on a missing mode or corner, a cut-short file, an unreadable slack, 40 dropped endpoints, an
empty or unknown table and an old cell that disagrees with the start run.

Weakness: the slack comparison sees each endpoint's worst path only, so a path off the moved flops that ends at
an endpoint whose worst path starts at a moved flop is not compared.

Functional ECO (release 1.6)
----------------------------

``make check-patch-tests`` builds the patched testbench with the patched RTL and with the RTL it is held against,
and needs each changed run to pass on the first and to fail on the second with the expected messages. Given the
patched design as the base as well, it failed::

     test=core_reset          patched RTL pass, RTL without the patch passes
     test=cfg_reset           patched RTL pass, RTL without the patch passes
   patch_tests: FAIL, 2 of 2 runs

The ECO stage (``flow/eco_logic.tcl``) stopped before any change on a table whose ``eco2_pix_ready_gate`` row
named ``_099920_/B`` for ``_099921_/B``::

   Error: eco_logic.tcl, 62 eco: _099920_ has no pin B

``scripts/eco_netlist.py``, which makes the same change in the synthesized netlist, stopped and wrote nothing on a
table that gave ``_114704_/A1`` on ``m_axi_rvalid``::

   eco_netlist: FAIL, _114704_/A1 is on m_axi_arvalid, not m_axi_rvalid
