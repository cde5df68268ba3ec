Fifth whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit e95fc46 with an empty build folder.
It is the first whole run of release 1.2, which puts a clock gate at each of the 18 SRAM clock pins, enabled by
the macro's own enable for that port. It carries the locked limits that add 2.9 mW to each 256x64 and 1.2 mW to
each 1R1W macro for the drop check, the macro clock check as a second bench of the same top, ``make
check-macro-clocks`` among the own checks, and the hand-off models with the guard-band at ``m_axi_rlast``. The run
rebuilt synthesis, layout, GDS and the hand-off views, ran every sign-off group in ``func`` and ``shift`` at SS,
TT and FF, and then the project's own checks. The sign-off took 3,098 s at four jobs, and the whole target
62.0 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  power        4 of 4 items passed, 1341 s
   PASS  slack        45 of 45 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 2062 s
   PASS  drc          3 of 3 items passed, 3013 s
   PASS  mutants      2 of 2 items passed, 3098 s
   SIGNOFF PASS mbr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   own-checks: 10 passed, 0 failed, 0 pending rows out of place

The lock check had nothing to compare in a checkout outside the project's own tree. It passed, 3 of 3 items,
when run alone on the same files (``signoff run signoff/mbr.toml --only lock``), and the release run compares it
in place. Every own check passed, among them ``make check-views`` (7,464 figures within 1 ps and 0.01 fF, the
guarded arc +0.20 ps), ``make check-macro-power`` (every macro at or above its figure) and ``make
check-macro-clocks`` (12 of 12 runs), so ``signoff/pending`` lists nothing.

Power and drop
--------------

.. code-block:: text

   pass total : 68.2 mW on the run +test=workload, mode func, corner TT
   pass drop/VDD : 0.71357 % (at most 2), 4.99 mV at u_transpose.g_bank[2].u_bank.u_macro (129.136, 15.024)
   pass drop/VSS : 0.78971 % (at most 2), 5.53 mV at u_coef_queue.u_cq0.u_macro (5.26, 67.776)

The sign-off figure of 68.20 mW holds the 20.0 mW that the limits add to the macros, so the block's own power at
the workload is 48.20 mW, against the target of at most 52 mW. ``make power-groups`` on this run splits it as the
record "Power by group and unit" shows. The macros' own power fell from 50.00 to 17.99 mW: each bank now draws 1.19
to 1.21 mW and each 1R1W macro 1.875 to 1.892 mW. With the added figures the drop check takes each bank at 4.09 to
4.11 mW and each 1R1W macro at 3.08 to 3.09 mW, at or above the specification's 4 and 3 mW. The worst points are
the macros of release 1.1, and the drop leaves 1.29% of the supply (9.0 mV) on VDD and 1.21% (8.5 mV) on VSS for
the bumps and the chip's metal above M9.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (fourth run, c9b9420)
     - Release 1.2 (fifth run, e95fc46)
   * - own power at the workload, TT
     - 80.07 mW
     - 48.20 mW
   * - sign-off power figure, with what the limits add
     - 84.87 mW (4.8 mW added)
     - 68.20 mW (20.0 mW added)
   * - macros, own
     - 50.00 mW
     - 17.99 mW
   * - flops
     - 16.92 mW
     - 16.91 mW
   * - clock gates
     - 0.12 mW (292)
     - 0.24 mW (310)
   * - clock buffers
     - 7.02 mW (942)
     - 7.08 mW (874)
   * - hold buffers
     - 0.30 mW (8,955)
     - 0.37 mW (8,984)
   * - other standard cells
     - 5.72 mW
     - 5.61 mW
   * - setup slack, func, SS / TT / FF
     - +37.8 / +148.9 / +205.6 ps
     - +27.3 / +144.2 / +205.3 ps
   * - hold slack, func, SS / TT / FF
     - +26.3 / +18.0 / +10.9 ps
     - +26.3 / +18.6 / +11.7 ps
   * - setup slack, shift, SS / TT / FF (at the outputs)
     - +3.43 / +3.61 / +3.70 ns
     - +3.42 / +3.59 / +3.69 ns
   * - hold and removal, shift, SS / TT / FF
     - hold +26.3 / +18.0 / +10.9 ps, removal +39.5 / +21.2 / +13.0 ps
     - hold +26.3 / +18.6 / +11.7 ps, removal +47.0 / +26.2 / +16.5 ps
   * - drop, VDD
     - 1.2164% (8.51 mV) at TP2
     - 0.7136% (4.99 mV) at TP2
   * - drop, VSS
     - 1.2803% (8.96 mV) at CQ0
     - 0.7897% (5.53 mV) at CQ0
   * - clock slew at TT, clock skew, port skew at SS
     - 42.9 ps, 28.8 ps, 18.3 ps
     - 41.9 ps, 31.0 ps, 18.2 ps
   * - cells: synthesized, logic counted by the check, placed
     - 85,580, 85,451, 101,185
     - 85,392, 85,239, 101,155
   * - SLVT share of the routed netlist
     - 5.42%
     - 4.31%
   * - DRC markers beyond the stock blocks' rules, windows drawn
     - 0 (67,455 stock markers), 75 of 374
     - 0 (68,397 stock markers), 75 of 374
   * - LVS
     - clean, metal traced
     - 0 shorts, 0 of 106,770 nets open, 0 of 585 ports unlabelled (metal traced)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cycles per macroblock times lanes
     - 147 x 3 = 441
     - 147 x 3 = 441

The 1.1 power column is ``make power-groups`` on the release run of 1.1, whose power table equals the fourth
run's. The hold buffer counts come from ``make macro-clocks`` on each routed database. The worst setup path at SS
now runs from ``m_axi_rlast`` into the fetch unit's read buffer (+27.3 ps), a port path that follows the clock
tree's arrival at the fetch unit. The setup margin fell by 10.5 ps at SS, and the worst path of release 1.1, from
the cache's rotated read data into a lane, is no longer the worst. Hold is unchanged at SS and slightly better at
TT and FF. The clock skew of the registers rose from 28.8 to 31.0 ps, since the tree was built again around the
moved clock gates. Each macro pin's arrival against its flops, the cache read path (+246.8 ps at SS, against
+223.5 ps) and the paths into the macros are in the record "Clock tree and the SRAM clock pins".

Mutants
-------

The draw changed with the RTL. The survivor from the transpose's reset value is no longer drawn, and a new one
is::

   survivor 27 (all): rtl/mbr_refcache.sv:352: 'q_rd == QW'(i)' stuck at 0 as the condition of
   'if (q_rd == QW'(i)) begin', in the logic of u_mc.u_refcache.head_chroma
   survivor 28 (all): rtl/mbr_mc.sv:511: '&lane_idle' stuck at 1, in the logic of u_mc.mc_idle

Survivor 27 holds the cache's ``head_chroma`` at 0, so a chroma read whose window starts at byte 6 or 7 of a bank
also enables the third bank, as a luma read does. The extra bank reads data that no lane uses, so nothing changes
at the ports. Only the bank's clock gate opens once more than it should, and the macro clock check accepts that
pulse because the bank's enable is high. The mutant costs power alone, and the main testbench cannot see it. The
second bench with the macro clock check ran in this run's mutant check and did not catch it either. The
specification states that only the banks holding window pixels are enabled, and no test held that rule before
this run; it is listed as a weakness of the testbench.

Not run here: DRC on the 299 windows that the deck did not draw, device-level LVS (the kit has no deck), and
timing of the SRAM paths at SS and FF beyond an estimate, since their views are typical only.
