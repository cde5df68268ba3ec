First whole sign-off run
========================

The whole sign-off ran on the routed database of the run "Routing to a clean database" (flow commit of the layout
flow, LANES = 3), in both modes at SS, TT and FF, with power from the workload run and the IR feed points of the
sign-off configuration. It took about 87 minutes beside other work. The verdict was SIGNOFF FAIL on four checks, and
every failing item stands in the pending list.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - bench, coverage (100% lines, 99.85% branches), mutants (28 of 30, 20 of 20 control), gatesim pass
   * - logic
     - size (80,676 logic cells), equiv, rtl (478 of 66,492 points on 20,000 random cycles), structure pass; crossings fail
   * - layout
     - placement, macros, grid, routing (0 violations), power (116.1 mW, 87.0 of it in the macros) pass; ir fails; antenna not applicable (the kit has no antenna rules)
   * - decks
     - drc (0 markers beyond the stock blocks' 35,367) and lvs pass
   * - timing
     - corners, parasitics, electrical, sdc, constrained, exceptions pass; slack and clocks fail
   * - project
     - lock and goals (441 against 768) pass

.. code-block:: text

   crossings unlisted/func  792 crossings with no [[crossing]] entry: u_csr.csr_pic_size[7] (cfg_clk)
                            to u_seq.pic_width[7] (clk) ...
   crossings reset/rst_n    cfg_rst_n to u_csr.aw_full: stage 1 of 2 (u_csr.aw_full) must feed one
                            flip-flop of its own clock and nothing else ...
   ir drop/VDD              3.8286 % (at most 2), 26.8 mV at u_transpose.g_bank[0].u_bank.u_macro
   ir drop/VSS              3.6981 % (at most 2), 25.9 mV at u_coef_queue.u_cq1.u_macro
   slack removal/shift/SS   -0.033624 ns, cfg_rst_n to u_cfg_reset_sync.sync_stage2/RESETN
   clocks slew/func/TT      110.62 ps (at most 60), u_transpose.read_column[1]/CLK; 379 of 21635 pins over

Slack in the functional mode met at every corner: setup +32.8 ps at SS, +160.1 ps at TT and +217.9 ps at FF, hold
+27.3 ps, +17.3 ps and +10.9 ps. Shift mode met setup by 3.5 ns and hold on every register path; only removal at
the reset synchronizers failed.

Diagnosis, item by item:

Crossings between the two clocks
   The clocks are synchronous by the specification (cfg_clk is clk divided by two with aligned rising edges), and
   the constraints time them together, but the configuration did not state their fixed phase. It now does.

Reset crossing
   The check takes cfg_rst_n as reaching the control registers as a first synchronizer stage. The only such path is
   the scan_mode bypass of the reset synchronizer, which case analysis holds off in the functional mode. Not yet
   explained further.

IR drop
   The worst points sit on the transpose and coefficient-queue macros, whose 3 mW each is drawn through the M4
   supply pins from a sparse M5/M6 mesh. The drop of the rails between straps adds to it.

Removal at the reset synchronizers in shift mode
   The layout constraints bounded the reset ports without a hold check, so hold repair never padded the short
   path from the port to the synchronizer clears, which shift mode times against the clock.

Clock slew
   The SRAM clock pins hung on register leaves load those leaves, and 379 flops on them see slow edges at TT.

These figures are in the run record file that the sign-off command writes (runs/signoff.csv).

After the run
-------------

Three changes went into the flow and were built in a scratch copy of the database, which routed clean. They are not
yet signed off.

* The layout constraints time the reset ports against their clocks, so hold repair pads the short path to the
  synchronizer clears. A sign-off run of the slack check alone on a build with this change passed all 45 items.
* Each SRAM gets a clock leaf buffer of its own, fed from the net of its nearest leaf buffer. Clock slew at the
  registers came to 38.6 ps in the trial build.
* The M5 straps stand at half the pitch and the macro straps are wider. The drop only fell to 3.57% (VDD) and 3.52%
  (VSS), so the rails are not its main cause. Cells 5 um from a feed point already lose 7.5 mV, which points at the
  single-point feeds on the thin M9, where each bump is taken as one point rather than the straps under its pad.

.. list-table::
   :header-rows: 1

   * - Stage of the trial build
     - Setup WNS SS
     - Hold SS
     - Hold FF
     - Router DRC
     - Clock skew (clk)
   * - clock tree
     - +21.1 ps
     - +16.3 ps
     - +10.0 ps
     -
     - 24.5 ps
   * - final, after the ECO hold round
     - +28.8 ps
     - +28.5 ps
     - +10.5 ps
     - 0
     - 30.9 ps

CI passed on a clean clone with these changes (8 of 8 steps, about 18 minutes).
