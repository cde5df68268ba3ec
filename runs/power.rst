Power by group and unit
=======================

``make power-groups`` sums the power of every instance of a sign-off run, as the run's power folder gives it
at the workload (``power/instances.tsv``), into groups of cells and into the units of ``mbr``, in mW. To each
macro it adds the figure that the limits file gives its cell under ``[power] macro_mw``, as the sign-off's
power figure and drop check do, so that the tables end in the run's own power figure. ``SIGNOFF_RUN`` names
the run's output folder, by default the last whole run, and ``POWER_LIMITS`` the limits file that the run
was signed off with, by default the current one. The same figures are written to
``build/mbr/power_groups.csv``.

Each instance falls in the first group that fits it:

.. list-table::
   :header-rows: 1

   * - Group
     - Contains
   * - macro
     - a cell that is not one of the kit's standard cells, one row an instance, at its view's own power
   * - clock gates
     - ``ICG*`` cells
   * - flops
     - the other instances that the run's clock listing (``power/clocks.log``) marks as sequential
   * - clock buffers
     - instances with a clock on an output, and the tree builder's ``clkbuf_*`` names
   * - hold buffers
     - instances named ``hold<n>`` at the top of the netlist
   * - rest
     - every other standard cell, fill and taps included

The hold rule comes from the layout. The resizer names each buffer of a hold repair ``hold<n>``, and the
final DEF marks them ``+ SOURCE TIMING``. The release 1.1 layout holds 8,955 of them, BUFx2 to BUFx6f. Its
logs count 9,161 hold buffers inserted at placement, clock tree, global route and ECO, of which 206 were
taken out again by the setup repair at global route (5, 5,409, 7,302 and 8,955 stand in the DEF after those
stages).

A unit is the instance name up to its first dot, or up to its second for ``u_mc``, whose cache, fetch unit
and lanes are rows of their own. Instances whose names have no dot stand in the row "(no unit)": the clock
tree, the repair and port buffers, fill and taps, and every logic cell. Synthesis names each logic cell
``_<n>_`` without its unit, so a unit's standard-cell power is that of its flops and clock gates alone.

The script fails with exit status 1 on a missing file or column, a line that it cannot read, an instance
whose total is not its internal, switching and leakage power together, a clock listing that does not end
in ``SCRIPT FINISHED``, and an instance of the clock listing that the instance table lacks. Where the run's
``report.json`` gives ``power_mw`` and ``macro_power_mw``, the sign-off figure and the macro total must
match them to 0.001 mW, which they do not when the added figures are not the ones the run used.

Release 1.1
-----------

Every macro view charges 1.345 pJ on each edge of each clock pin, whether the macro is enabled or not. At
1 GHz that is 2.69 mW a clock pin. Each 1R1W macro has two clock pins and draws 5.51 to 5.53 mW, and each
256x64 bank draws 2.835 to 2.854 mW, so the clock pins make 48.4 mW of the macros' own 50.0 mW. The
workload uses the macros far less often. In the run's activity (``activity/activity.tcl``), every read and
write enable of a 1R1W macro is high 32.4% of the time, about 48 of the 147 cycles of a macroblock, and
the chip enable of each bank 38.9% to 39.2%, while every macro clock pin makes 2e9 transitions a second.
The macros' own power is 62% of the block's own 80.07 mW, more than all standard cells together. For this
reason release 1.2 gates each SRAM clock pin with its enable, a change to the RTL after its freeze.

The tables come from the release run of 1.1 at db4b070. That run used the limits of its commit, which add
1.2 mW to each fakeram_256x64 and nothing to the 1R1W macros (``macro_mw = { fakeram_256x64 = 1.2 }``), not
the current file::

   git show db4b070:signoff/mbr.limits.toml > build/limits-1.1.toml
   make power-groups SIGNOFF_RUN=<output folder of the run> POWER_LIMITS=build/limits-1.1.toml

.. code-block:: text

   power_groups: <output folder of the run>, added figures from build/limits-1.1.toml [power] macro_mw
   clocks: clk 1.000 ns (22173 registers), cfg_clk 2.000 ns (457 registers)
   sign-off figure                                               590836    30.067    50.003     4.800    84.870

The sign-off figure and the macros' 54.803 mW match the run's report. The report's own split agrees as
well: 16.916 mW sequential (the flops), 7.134 mW clock (clock buffers and gates) and 6.017 mW combinational
(hold buffers and the rest). The instance table and the clock listing are byte-equal to those of the fourth
whole sign-off run (c9b9420).

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Own (mW)
     - Added (mW)
     - Sign-off (mW)
   * - ``u_coef_queue.u_cq0.u_macro`` (fakeregfile_128x64)
     - 1
     - 5.524
     - 0.000
     - 5.524
   * - ``u_coef_queue.u_cq1.u_macro`` (fakeregfile_128x64)
     - 1
     - 5.532
     - 0.000
     - 5.532
   * - ``u_mc.u_refcache.g_bank[0].u_bank.u_macro`` (fakeram_256x64)
     - 1
     - 2.842
     - 1.200
     - 4.042
   * - ``u_mc.u_refcache.g_bank[1].u_bank.u_macro`` (fakeram_256x64)
     - 1
     - 2.835
     - 1.200
     - 4.035
   * - ``u_mc.u_refcache.g_bank[2].u_bank.u_macro`` (fakeram_256x64)
     - 1
     - 2.849
     - 1.200
     - 4.049
   * - ``u_mc.u_refcache.g_bank[3].u_bank.u_macro`` (fakeram_256x64)
     - 1
     - 2.854
     - 1.200
     - 4.054
   * - ``u_pred_buf.u_buffer.u_macro`` (fakeregfile_128x64)
     - 1
     - 5.523
     - 0.000
     - 5.523
   * - ``u_transpose.g_bank[0].u_bank.u_macro`` (fakeregfile_64x64)
     - 1
     - 5.511
     - 0.000
     - 5.511
   * - ``u_transpose.g_bank[1].u_bank.u_macro`` (fakeregfile_64x64)
     - 1
     - 5.511
     - 0.000
     - 5.511
   * - ``u_transpose.g_bank[2].u_bank.u_macro`` (fakeregfile_64x64)
     - 1
     - 5.511
     - 0.000
     - 5.511
   * - ``u_transpose.g_bank[3].u_bank.u_macro`` (fakeregfile_64x64)
     - 1
     - 5.511
     - 0.000
     - 5.511
   * - flops
     - 22,619
     - 16.916
     - 0.000
     - 16.916
   * - clock gates
     - 292
     - 0.119
     - 0.000
     - 0.119
   * - clock buffers
     - 942
     - 7.015
     - 0.000
     - 7.015
   * - hold buffers
     - 8,955
     - 0.298
     - 0.000
     - 0.298
   * - rest
     - 558,017
     - 5.719
     - 0.000
     - 5.719
   * - standard cells
     - 590,825
     - 30.067
     - 0.000
     - 30.067
   * - macros, own
     - 11
     - 50.003
     - 0.000
     - 50.003
   * - added by the limits
     - 4
     - 0.000
     - 4.800
     - 4.800
   * - sign-off figure
     - 590,836
     - 80.070
     - 4.800
     - 84.870
   * - block's own power
     - 590,836
     - 80.070
     - 0.000
     - 80.070

The "(no unit)" row holds the clock tree's 942 buffers (7.015 mW), the 61,791 logic cells with generated names
(3.809 mW), the setup repair's 5,018 buffers (1.499 mW), the hold buffers (0.298 mW), 1,373 port buffers, slew
buffers and cells remapped by the resizer (0.411 mW), and 489,640 fill and tap cells, which draw nothing. The
rest group holds the same cells less the tree and the hold buffers, and the 558,017 instances that it counts
are mostly fill.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Standard cells (mW)
     - Macros, own (mW)
     - Added (mW)
     - Total (mW)
   * - ``u_transpose``
     - 177
     - 0.165
     - 22.044
     - 0.000
     - 22.209
   * - ``u_mc.u_refcache``
     - 9,409
     - 4.506
     - 11.380
     - 4.800
     - 20.686
   * - ``u_coef_queue``
     - 278
     - 0.109
     - 11.055
     - 0.000
     - 11.165
   * - ``u_pred_buf``
     - 81
     - 0.019
     - 5.523
     - 0.000
     - 5.543
   * - ``u_mc.u_fetch``
     - 2,094
     - 2.450
     - 0.000
     - 0.000
     - 2.450
   * - ``u_mc.g_lane[0]``
     - 1,401
     - 1.853
     - 0.000
     - 0.000
     - 1.853
   * - ``u_mc.g_lane[2]``
     - 1,401
     - 1.841
     - 0.000
     - 0.000
     - 1.841
   * - ``u_mc.g_lane[1]``
     - 1,401
     - 1.838
     - 0.000
     - 0.000
     - 1.838
   * - ``u_seq``
     - 980
     - 1.134
     - 0.000
     - 0.000
     - 1.134
   * - ``u_mc``
     - 882
     - 1.066
     - 0.000
     - 0.000
     - 1.066
   * - ``u_recon``
     - 2,895
     - 0.594
     - 0.000
     - 0.000
     - 0.594
   * - ``u_itx_col``
     - 585
     - 0.443
     - 0.000
     - 0.000
     - 0.443
   * - ``u_itx_row``
     - 508
     - 0.372
     - 0.000
     - 0.000
     - 0.372
   * - ``u_iq``
     - 561
     - 0.362
     - 0.000
     - 0.000
     - 0.362
   * - ``u_csr``
     - 453
     - 0.274
     - 0.000
     - 0.000
     - 0.274
   * - ``u_core_reset_sync``
     - 5
     - 0.005
     - 0.000
     - 0.000
     - 0.005
   * - ``u_cfg_reset_sync``
     - 6
     - 0.002
     - 0.000
     - 0.000
     - 0.002
   * - (no unit)
     - 567,719
     - 13.032
     - 0.000
     - 0.000
     - 13.032

Inputs that the script refuses: a copy of the instance table cut off after its first 20,000,000 bytes, part-way
through a line, a power folder without its clock listing, and the current limits against this run::

   power_groups: FAIL, build/power-bad/truncated/power/instances.tsv line 393671 has 4 fields, not 6:
   FILLER_553_389 FILLER_ASAP7_75t_R 0.0 0.
   power_groups: FAIL, no clock listing build/power-bad/no-clocks/power/clocks.log
   power_groups: FAIL, power_mw is 100.070 mW here with the figures of signoff/mbr.limits.toml [power]
   macro_mw, 84.870 mW in the run's report.json; the instance table or the added figures are not those of
   the run

Each ended with exit status 1.

Not checked: how the generated logic cells divide among the units, which would take the netlist's
connections; the power at any corner but TT, or under any workload but the bench's.

Release 1.2
-----------

Release 1.2 gates each SRAM clock pin with its port's enable, so a macro's clock pins charge only in the
cycles that use it. The tables come from the fifth whole sign-off run (commit e95fc46), with the limits of that
commit, which add 2.9 mW to each fakeram_256x64 and 1.2 mW to each 1R1W macro::

   make power-groups SIGNOFF_RUN=<output folder of the run>

.. code-block:: text

   standard cells                                                590703    30.212     0.000     0.000    30.212
   macros, own                                                       11     0.000    17.987     0.000    17.987
   added by the limits                                               11     0.000     0.000    20.000    20.000
   sign-off figure                                               590714    30.212    17.987    20.000    68.200
   block's own power                                             590714    30.212    17.987     0.000    48.200

The sign-off figure and the macro total match the run's report.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, own (mW)
     - Release 1.2, own (mW)
     - Release 1.2, sign-off (mW)
   * - each 1R1W macro (CQ0, CQ1, PB, TP0 to TP3)
     - 5.511 to 5.532
     - 1.875 to 1.892
     - 3.075 to 3.092
   * - each 256x64 bank (RC0 to RC3)
     - 2.835 to 2.854
     - 1.191 to 1.213
     - 4.091 to 4.113
   * - macros together
     - 50.003
     - 17.987
     - 37.987
   * - flops
     - 16.916
     - 16.913
     - 16.913
   * - clock gates
     - 0.119 (292)
     - 0.236 (310)
     - 0.236
   * - clock buffers
     - 7.015 (942)
     - 7.079 (874)
     - 7.079
   * - hold buffers
     - 0.298 (8,955)
     - 0.373 (8,984)
     - 0.373
   * - rest
     - 5.719
     - 5.610
     - 5.610
   * - block's own power
     - 80.070
     - 48.200
     -
   * - sign-off figure
     - 84.870
     - 68.200
     - 68.200

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (mW)
     - Release 1.2 (mW)
   * - ``u_mc.u_refcache``, with its four banks and what the limits add
     - 20.686
     - 20.958
   * - ``u_transpose``
     - 22.209
     - 12.511
   * - ``u_coef_queue``
     - 11.165
     - 6.315
   * - ``u_pred_buf``
     - 5.543
     - 3.119
   * - every other unit and the cells without a unit
     - 25.267
     - 25.297

The unit rows hold what the limits add (4.8 mW in release 1.1, all in the cache; 20.0 mW in release 1.2). The
macros' own power fell by 32.0 mW, as the specification planned (about 18 mW), and the standard cells rose by
0.15 mW, of which 0.12 mW is the 18 new clock gates and 0.08 mW the 29 more hold buffers. The own power, 48.20 mW,
meets the target of at most 52 mW. The activity of each enable is that of release 1.1, since the gates change no
cycle at the ports.
