Fourth whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit c9b9420 with an empty build folder.
It carries the locked limits that add 1.2 mW to each 256x64 macro and list no 1R1W macro, the hand-off models
with the guard-band at ``m_axi_arready``, and ``make check-views`` among the own checks. It rebuilt synthesis,
layout, GDS and the hand-off views, ran every sign-off group in ``func`` and ``shift`` at SS, TT and FF, and
then the project's own checks. The sign-off took 3,408 s at four jobs, and the whole target 61.8 minutes. It
added the power at the workload to ``runs/signoff.csv``, which the earlier runs could not record.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1684 s
   PASS  power        4 of 4 items passed, 1886 s
   PASS  ir           2 of 2 items passed, 2463 s
   PASS  drc          3 of 3 items passed, 3203 s
   PASS  mutants      2 of 2 items passed, 3408 s
   SIGNOFF PASS mbr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: check-macro-power passed
   own-checks: check-views FAILED, listed in signoff/pending
   own-checks: 8 passed, 1 failed, 0 pending rows out of place

The sign-off command passed every check. Of the own checks, eight passed and ``check-views`` failed on the
one row that ``signoff/pending`` lists for it::

   check_timing_model: FAIL, ss/tt/ff, 1 faults, first: ss clock to output pix_valid clk fall max:
   model 599.57, design 598.46, off by +1.10
   check_abstract: PASS, 583 signal pins on their edges and layers, 1144 of 3432 M7 tracks free for the top
   level, VDD on M9, VSS on M9
   check_gds: PASS, top mbr, 11 macros as in the netlist (4 fakeram_256x64, 3 fakeregfile_128x64,
   4 fakeregfile_64x64), no withdrawn shape

The model is 1.10 ps pessimistic there, past the 1 ps bound, because the model writer adds a fixed amount to
each stage of a late clock-to-output path (record "Timing models: guard-band at m_axi_arready", with the short
case in ``tools/``). The guarded setup at ``m_axi_arready`` read 0.20 to 0.21 ps above the block at every
corner. The abstract and the three models rebuilt byte-equal to ``views/``.

Power and drop
--------------

.. code-block:: text

   pass total : 84.87 mW on the run +test=workload, mode func, corner TT
   pass drop/VDD : 1.2164 % (at most 2), 8.51 mV at u_transpose.g_bank[2].u_bank.u_macro (129.136, 15.024)
   pass drop/VSS : 1.2803 % (at most 2), 8.96 mV at u_coef_queue.u_cq0.u_macro (5.26, 67.776)

The macros draw 54.80 mW of the 84.87 mW: each 256x64 macro its view's 2.835 to 2.854 mW plus the limits'
1.2 mW, and each 1R1W macro its view's 5.51 to 5.53 mW. ``make check-macro-power`` passed on this run's
table, with every macro at or above the specification's 4 mW and 3 mW. The drop equals that of the stand-in
run on the same layout to within 0.0002 points, and leaves 0.72% of the supply (5.0 mV) on VSS and 0.78%
(5.5 mV) on VDD for the bumps and the chip's metal above M9.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (7b438af)
     - Fourth run (c9b9420)
   * - setup slack, func, SS / TT / FF
     - +37.8 / +148.9 / +205.6 ps
     - +37.8 / +148.9 / +205.6 ps
   * - hold slack, func, SS / TT / FF
     - +26.3 / +18.0 / +10.9 ps
     - +26.3 / +18.0 / +10.9 ps
   * - setup slack, shift, SS / TT / FF (at the outputs)
     - +3.43 ns at SS
     - +3.43 / +3.61 / +3.70 ns
   * - hold and removal, shift, SS / TT / FF
     - removal +39.5 / +21.2 / +13.0 ps
     - hold +26.3 / +18.0 / +10.9 ps, removal +39.5 / +21.2 / +13.0 ps
   * - clock slew at TT, clock skew, port skew at SS
     - 42.9 ps, 28.8 ps, 18.3 ps
     - 42.9 ps, 28.8 ps, 18.3 ps
   * - power at the workload
     - not run
     - 84.87 mW (54.80 mW in the macros)
   * - IR drop, VDD / VSS
     - not run
     - 1.22% / 1.28%
   * - DRC markers beyond the stock blocks' rules, windows drawn
     - 0, 75 of 374
     - 0 (67,455 markers in 15 stock rules), 75 of 374
   * - LVS
     - clean
     - 0 shorts, 0 of 106,773 nets open, 0 of 585 ports unlabelled (metal traced)
   * - router violations, opens, shorts
     - 0, 0 of 106,771 nets, 0
     - 0, 0 of 106,771 nets, 0
   * - cells: synthesized, logic counted by the check, placed with the tree and repair buffers
     - 85,580, 85,451, 101,185
     - 85,580, 85,451, 101,185 (and 11 macros)
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (1,530), 100% (656)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The layout is the one of the third run: the RTL, constraints and layout flow are unchanged, and every
figure that both runs give is equal. The worst setup path at SS still runs from the cache's rotated read data
into a lane's horizontal filter, and the worst hold path at every corner ends at a scan input of the cache's
fill set. The two surviving mutants are the ones the specification explains (``&lane_idle`` stuck at 1, and
the reset value of bit 0 of the transpose's ``allocated``).

Not run here: DRC on the 299 windows that the deck did not draw, device-level LVS (the kit has no deck), and
timing of the SRAM paths at SS and FF beyond an estimate, since their views are typical only.
