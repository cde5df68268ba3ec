Second whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 84a2249 (the RTL freeze at cc78038 and
its documents), with ``build`` linked to an empty folder. It rebuilt the design from synthesis to GDS (about 7
minutes), ran the whole sign-off in both modes at SS, TT and FF (87 minutes at ``-j 4``, beside a CI run) and then
the project's own checks. The verdict was SIGNOFF OPEN: 27 checks passed, and the only failing check, IR drop,
stands on the pending list. The own checks passed 7 of 7.

Changes since the first run
   The crossings fault came from the scan bypass of the reset synchronizers. Synthesis had mapped
   ``scan_mode ? rst_n : sync_stage2`` to an OA222 with a consensus term, through which ``rst_n`` stays live even
   with ``scan_mode`` held at 0, so the check saw the raw reset at about 1,500 flops. The bypass now gates
   ``rst_n`` with ``scan_mode`` in a kept AND gate, and the raw reset reaches only the four clearing stages:

   .. code-block:: text

      func  cfg_rst_n  asynchronous  u_cfg_reset_sync.sync_stage1   clk  reset/rst_n
      func  cfg_rst_n  asynchronous  u_cfg_reset_sync.sync_stage2   clk  reset/rst_n
      func  rst_n      asynchronous  u_core_reset_sync.sync_stage1  clk  reset/rst_n
      func  rst_n      asynchronous  u_core_reset_sync.sync_stage2  clk  reset/rst_n

   The removal fault in shift mode and the clock slew at TT were mended by the flow changes recorded under the
   first run (reset ports timed in the layout constraints, a leaf buffer for each SRAM clock pin). The RTL gained
   the reset aligning stages and a read queue of 80, the constraints 30 ps of port skew between the clocks, the
   die grew to 219.672 x 169.560 um, and the IR feed points moved onto the pads' straps.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - bench (16 items), coverage (100% of lines and branches), mutants (28 of 30, 20 of 20 control), gatesim (24 items) pass
   * - logic
     - size (85,580 cells), equiv, rtl (501 of 69,444 points on 20,000 random cycles), structure, crossings (4 crossings, all on clearing stages) pass
   * - layout
     - placement, macros, grid, routing (0 violations), power (117.2 mW, 87.0 of it in the macros) pass; ir open; antenna not applicable (the kit has no antenna rules)
   * - decks
     - drc (0 markers beyond the 53,260 in rules that stock blocks break, on 75 of the die's 374 windows) and lvs (metal and vias traced to the cells' pins, no device extraction, since the kit has no LVS deck) pass
   * - timing
     - corners, parasitics, electrical, sdc, constrained, exceptions, slack (45 items), clocks (16 items) pass
   * - project
     - lock and goals (441 against 768) pass; record wrote 16 figures

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, func, SS / TT / FF
     - +32.8 / +160.1 / +217.9 ps
     - +33.9 / +139.8 / +196.0 ps
   * - Hold slack, func, SS / TT / FF
     - +27.3 / +17.3 / +10.9 ps
     - +24.9 / +18.3 / +10.6 ps
   * - Removal, shift
     - -33.6 ps
     - met (slack 45 of 45)
   * - Clock slew at TT, clock skew
     - 110.6 ps
     - 41.6 ps, skew 27.2 ps
   * - IR drop, VDD / VSS
     - 3.83% / 3.70%
     - 2.55% / 2.68%
   * - Power (workload)
     - 116.1 mW
     - 117.2 mW
   * - Placed and routed cells
     - 97,152
     - 101,519
   * - SLVT share of the routed netlist (own check)
     - 5.5%
     - 4.35%

.. code-block:: text

   OPEN  ir   0 of 2 items passed, 3282 s
         fail drop/VDD: 2.5499 % (at most 2), 17.8 mV at u_transpose.g_bank[2].u_bank.u_macro (129.136, 15.024)
         fail drop/VSS: 2.6817 % (at most 2), 18.8 mV at u_coef_queue.u_cq0.u_macro (5.26, 67.776)
   SIGNOFF OPEN mbr (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The drop is worst at the macros, which the check runs at 8.5 mW (1R1W) and 6.8 mW (256x64): the locked limits'
macro power is added to the macro views' own power, while the requirements take the macros at 3 and 4 mW.
Standard cells alone reach 10.6 mV (1.52%) on VDD and 11.5 mV (1.64%) on VSS. The record "IR drop: the bump feed
and the macro power" has the trials.

Not checked by this run: DRC on the 299 windows that the deck did not draw, device-level LVS, the IR drop at the
requirements' macro power in the sign-off script (the flow's own estimate gives 1.11% and 1.29%), and the 30 ps
port skew in simulation (it is in the constraints only).
