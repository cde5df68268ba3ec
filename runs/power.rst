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

Register clocking (release 1.2)
-------------------------------

Release 1.2 draws 16.913 mW in its 22,619 flops and 7.079 mW in the clock tree's 874 buffers, about half of the
block's own 48.20 mW. ``make power-groups`` now also traces the clock of each flop in the netlist of the run's
layout (``POWER_NETLIST``, by default ``build/mbr/final.v``). The trace starts at the flop's clock pin and goes up
through buffers and inverters to ``clk`` or ``cfg_clk``, or to the output of a clock gate and from the gate's own
clock pin on to its port. Each flop then falls in one of three classes: on the ungated tree with a hold
multiplexer, on the ungated tree without one, or behind a gate. The clock buffers are traced from their inputs in
the same way. The tables go to ``build/mbr/power_clocking.csv`` as well (``CLOCKING_CSV``), with one row for each
class, domain, unit, gate and register group. A register group is a flop's instance name without its bit
indices, and for a gated flop the gate as well.

A flop has a hold multiplexer when the first cell of two or more inputs behind its D pin, past buffers, takes
the flop's own output on one of its inputs. That input may be the output net itself or a copy of it through
buffers and at most one inverter. The scan flops are SDFH, whose only output is QN, so the multiplexer takes
either QN through an inverter (an AO32x1 with the reset folded in, in most cases) or QN directly in an inverting
cell. The same rule is applied behind the gates, where it finds the lanes' inner enables. The synthesis name of
an enable flop (``$_DFFE_PP_``) is counted beside the rule, but it does not decide the class.

An enable flop on the ungated tree draws its full clock power whether it loads or not, because its clock pin
toggles in every cycle and only the multiplexer in front of D keeps the value. The 7,851 such flops that the
rule finds draw 8.879 mW, 1.13 uW each, as much as a flop that loads in every cycle. A flop behind one of the
unit or tag gates draws 0.19 uW. The lane gates stay open. Their enables are high 99.4% of the time at the
workload, so the 4,200 lane flops draw 1.32 uW each, and the 97 buffers below the three lane gates draw 2.014 mW
of the 2.437 mW drawn below all gates.

This is the reason for the change after the freeze that release 1.3 makes: every register group that loads on an
enable gets a clock gate of its own, and the lane gates give way to gates on the groups inside each lane.

The tables come from a whole sign-off run of release 1.2 at c38e2d7 and its layout. Its sign-off figure
(68.200 mW) and macro total (37.987 mW) match the run's report. That run's instance table, clock listing and
activity are byte-equal to those of an earlier power run of the same layout, and its routed netlist to the one
traced before, so every figure below is the same for both. The run ends in SIGNOFF FAIL on the lock check
alone, because the lock names ``tb/mbr_bank_enable_check.sv``, which was added after that commit. Its power check
passed. The scripts of this commit were run on that run's output folder and routed netlist, with ``SIGNOFF_RUN``
and ``POWER_NETLIST`` naming them::

   make power-groups SIGNOFF_RUN=... POWER_NETLIST=...
   make gate-table SIGNOFF_RUN=... POWER_NETLIST=... GATE_RUN_NAME="of release 1.2 (c38e2d7)"

.. code-block:: text

   power_groups: clocking of the flops traced in build/mbr/final.v

   flops by clocking class (hold mux: by the netlist's rule; enable: named as enable flops by synthesis)
                                                                flops       mW  uW each hold mux  enable
   ungated, hold multiplexer                                     7851    8.879    1.131     7851    7851
   ungated, no hold multiplexer                                   492    0.604    1.227        0     369
   behind a gate                                                14276    7.430    0.520     3741    4185
   flops                                                        22619   16.913    0.748    11592   12405

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Power (mW)
     - Each (uW)
     - Named as enable flops
     - Specification
   * - on the ungated tree, with a hold multiplexer
     - 7,851
     - 8.879
     - 1.13
     - 7,851
     - 8,220, 9.32 mW
   * - on the ungated tree, without one
     - 492
     - 0.604
     - 1.23
     - 369
     - 123, 0.17 mW
   * - behind the three lane gates
     - 4,200
     - 5.524
     - 1.32
     - 4,185
     - 4,200, 5.52 mW
   * - behind the other gates
     - 10,076
     - 1.907
     - 0.19
     - 0
     - 10,076, 1.91 mW
   * - flops
     - 22,619
     - 16.913
     - 0.75
     - 12,405
     - 22,619, 16.91 mW

The rule finds 369 fewer hold multiplexers on the ungated tree than the specification counts. Each of those
369 flops is named as an enable flop, but synthesis built its hold term in two cells. The flop's QN and the
enable meet in a NOR2x1, which feeds the C input of an AO331x1 that drives D (``u_seq.head_data[59]`` and
``u_mc.u_refcache.f_set[27][5]``, for example), so the output reaches the D cell through a gate and not an
inverter. Most of them are in the cache's ``f_set`` (90 of its 384 flops) and ``q_pending`` (69 of 160), the
sequencer's ``pred_job`` (43) and ``head_data`` (36), and ``u_mc.ctx_other_addr`` (20). No flop without the
enable name has a hold multiplexer by the rule. Counted by the name, the split is the specification's: 8,220
flops at 9.318 mW and 123 at 0.164 mW, which the specification gives as 0.17 mW. Behind the lane gates, the rule
finds 3,741 of the 4,185 flops with an inner enable for the same reason.

.. list-table::
   :header-rows: 1

   * - Domain and class
     - Flops
     - Power (mW)
     - Each (uW)
   * - ``clk``, ungated, hold multiplexer
     - 7,400
     - 8.607
     - 1.16
   * - ``clk``, ungated, no hold multiplexer
     - 486
     - 0.600
     - 1.23
   * - ``clk``, behind a gate
     - 14,276
     - 7.430
     - 0.52
   * - ``cfg_clk``, ungated, hold multiplexer
     - 451
     - 0.273
     - 0.61
   * - ``cfg_clk``, ungated, no hold multiplexer
     - 6
     - 0.004
     - 0.61

.. list-table::
   :header-rows: 1

   * - Unit
     - Hold multiplexer, flops
     - mW
     - No hold multiplexer, flops
     - mW
     - Behind gates, flops
     - mW
   * - ``u_mc.u_refcache``
     - 3,541
     - 4.067
     - 232
     - 0.288
     - 5,376
     - 0.064
   * - ``u_mc.u_fetch``
     - 2,068
     - 2.415
     - 26
     - 0.034
     - 0
     - 0.000
   * - ``u_mc.g_lane[0]``
     - 0
     - 0.000
     - 0
     - 0.000
     - 1,400
     - 1.844
   * - ``u_mc.g_lane[1]``
     - 0
     - 0.000
     - 0
     - 0.000
     - 1,400
     - 1.836
   * - ``u_mc.g_lane[2]``
     - 0
     - 0.000
     - 0
     - 0.000
     - 1,400
     - 1.844
   * - ``u_seq``
     - 878
     - 1.013
     - 102
     - 0.121
     - 0
     - 0.000
   * - ``u_mc``
     - 827
     - 1.000
     - 55
     - 0.069
     - 0
     - 0.000
   * - ``u_recon``
     - 19
     - 0.025
     - 26
     - 0.035
     - 2,828
     - 0.527
   * - ``u_itx_col``
     - 0
     - 0.000
     - 3
     - 0.004
     - 579
     - 0.439
   * - ``u_itx_row``
     - 0
     - 0.000
     - 3
     - 0.003
     - 502
     - 0.358
   * - ``u_iq``
     - 23
     - 0.027
     - 4
     - 0.005
     - 531
     - 0.325
   * - ``u_csr``
     - 451
     - 0.273
     - 2
     - 0.001
     - 0
     - 0.000
   * - ``u_transpose``
     - 19
     - 0.026
     - 21
     - 0.024
     - 132
     - 0.111
   * - ``u_coef_queue``
     - 18
     - 0.025
     - 1
     - 0.001
     - 128
     - 0.082
   * - ``u_pred_buf``
     - 7
     - 0.008
     - 9
     - 0.011
     - 0
     - 0.000
   * - ``u_core_reset_sync``
     - 0
     - 0.000
     - 4
     - 0.005
     - 0
     - 0.000
   * - ``u_cfg_reset_sync``
     - 0
     - 0.000
     - 4
     - 0.002
     - 0
     - 0.000

The register groups on the ungated tree that draw most are these. The CSV holds all 795 groups.

.. list-table::
   :header-rows: 1

   * - Register group
     - Clock
     - Hold multiplexer
     - Flops
     - Power (mW)
   * - ``u_mc.u_fetch.lines``
     - ``clk``
     - yes
     - 1,296
     - 1.504
   * - ``u_mc.u_refcache.q_set0``
     - ``clk``
     - yes
     - 640
     - 0.706
   * - ``u_mc.u_refcache.q_set1``
     - ``clk``
     - yes
     - 560
     - 0.618
   * - ``u_mc.u_fetch.buffer_data``
     - ``clk``
     - yes
     - 512
     - 0.594
   * - ``u_mc.u_refcache.q_rot``
     - ``clk``
     - yes
     - 400
     - 0.441
   * - ``u_mc.u_refcache.f_miss``
     - ``clk``
     - yes
     - 336
     - 0.372
   * - ``u_seq.desc_vector``
     - ``clk``
     - yes
     - 320
     - 0.356
   * - ``u_mc.u_refcache.f_set``
     - ``clk``
     - yes
     - 294
     - 0.324
   * - ``u_csr.csr_ref_base``
     - ``cfg_clk``
     - yes
     - 324
     - 0.196
   * - ``u_mc.u_refcache.q_lane``
     - ``clk``
     - yes
     - 160
     - 0.178
   * - ``u_mc.u_fetch.low_half``
     - ``clk``
     - yes
     - 128
     - 0.157
   * - ``u_mc.u_refcache.even_valid``
     - ``clk``
     - yes
     - 125
     - 0.149
   * - ``u_mc.u_refcache.odd_valid``
     - ``clk``
     - yes
     - 123
     - 0.147
   * - ``u_mc.u_refcache.rot_data``
     - ``clk``
     - yes
     - 84
     - 0.121
   * - ``u_mc.ctx_addr``
     - ``clk``
     - yes
     - 96
     - 0.114
   * - ``u_mc.u_refcache.q_pending``
     - ``clk``
     - yes
     - 91
     - 0.105
   * - ``u_mc.job``
     - ``clk``
     - yes
     - 86
     - 0.101
   * - ``u_mc.u_refcache.f_set``
     - ``clk``
     - no
     - 90
     - 0.099
   * - ``u_seq.pic_bwd_base``
     - ``clk``
     - yes
     - 81
     - 0.098
   * - ``u_seq.pic_fwd_base``
     - ``clk``
     - yes
     - 81
     - 0.098

The gates with flops behind them, generate loops together, and the clock buffers below them. The 18 SRAM
clock gates drive macro pins alone and have no buffer below them.

.. list-table::
   :header-rows: 1

   * - Gate
     - Gates
     - Flops
     - Power (mW)
     - Each (uW)
     - Hold multiplexer
     - Buffers below
     - Buffers (mW)
   * - ``u_mc.g_lane[*].u_lane.u_gate``
     - 3
     - 4,200
     - 5.524
     - 1.32
     - 3,741
     - 97
     - 2.014
   * - ``u_recon.g_buffer[*].g_column[*].u_gate``
     - 16
     - 2,048
     - 0.243
     - 0.12
     - 0
     - 106
     - 0.034
   * - ``u_itx_col.u_pair_gate``
     - 1
     - 268
     - 0.199
     - 0.74
     - 0
     - 9
     - 0.043
   * - ``u_iq.u_level_gate``
     - 1
     - 273
     - 0.163
     - 0.60
     - 0
     - 9
     - 0.048
   * - ``u_itx_row.u_pair_gate``
     - 1
     - 221
     - 0.154
     - 0.70
     - 0
     - 8
     - 0.041
   * - ``u_recon.u_add_gate``
     - 1
     - 196
     - 0.147
     - 0.75
     - 0
     - 7
     - 0.037
   * - ``u_itx_col.u_half_gate``
     - 1
     - 180
     - 0.139
     - 0.77
     - 0
     - 7
     - 0.028
   * - ``u_itx_row.u_half_gate``
     - 1
     - 149
     - 0.114
     - 0.76
     - 0
     - 7
     - 0.024
   * - ``u_transpose.u_col_gate``
     - 1
     - 132
     - 0.111
     - 0.84
     - 0
     - 7
     - 0.023
   * - ``u_itx_col.u_row_gate``
     - 1
     - 131
     - 0.101
     - 0.77
     - 0
     - 6
     - 0.021
   * - ``u_iq.u_product_gate``
     - 1
     - 157
     - 0.093
     - 0.59
     - 0
     - 7
     - 0.029
   * - ``u_itx_row.u_row_gate``
     - 1
     - 132
     - 0.091
     - 0.69
     - 0
     - 6
     - 0.021
   * - ``u_coef_queue.u_out_gate``
     - 1
     - 128
     - 0.082
     - 0.64
     - 0
     - 6
     - 0.022
   * - ``u_iq.u_output_gate``
     - 1
     - 101
     - 0.070
     - 0.69
     - 0
     - 6
     - 0.019
   * - ``u_recon.g_entry[*].u_gate``
     - 3
     - 390
     - 0.062
     - 0.16
     - 0
     - 21
     - 0.012
   * - ``u_recon.u_out_gate``
     - 1
     - 130
     - 0.050
     - 0.39
     - 0
     - 6
     - 0.011
   * - ``u_mc.u_refcache.g_set[*].u_even_gate``
     - 128
     - 2,688
     - 0.032
     - 0.01
     - 0
     - 128
     - 0.004
   * - ``u_mc.u_refcache.g_set[*].u_odd_gate``
     - 128
     - 2,688
     - 0.032
     - 0.01
     - 0
     - 128
     - 0.004
   * - ``u_recon.u_low_gate``
     - 1
     - 64
     - 0.025
     - 0.38
     - 0
     - 1
     - 0.005

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Buffers
     - Power (mW)
   * - ungated ``clk`` tree, the SRAM gates' feed buffers included
     - 291
     - 4.528
   * - ungated ``cfg_clk`` tree
     - 11
     - 0.113
   * - below the three lane gates
     - 97
     - 2.014
   * - below the other gates
     - 475
     - 0.424

The routed netlist holds 13,845 AO32x1 cells of 0.117 um2 each in the kit's LEF, 1,614.9 um2 together, which is
9.8% of the 16,487.8 um2 of standard cells less fill and taps. The specification's 13,250 cells (1,545 um2, 8.6%)
are the RVT AO32x1 of the synthesized netlist alone, against its cell area of 17,892 um2. The layout remapped
part of them to LVT and SLVT, and synthesis gave 14,080 in all three flavours. Of the 11,592 hold multiplexers
that the rule finds, 8,558 are AO32x1, 1,054 AO21x1, 794 OAI22x1, 512 OAI21x1 and 385 AO332x1.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
     - Hold multiplexers
   * - ``AO32x1_ASAP7_75t_R``
     - 12,723
     - 1,484.0
     - 8,154
   * - ``AO32x1_ASAP7_75t_L``
     - 1,056
     - 123.2
     - 401
   * - ``AO32x1_ASAP7_75t_SL``
     - 66
     - 7.7
     - 3

``make gate-table`` writes the clock gate table ``doc/clock_gates.rst`` from the list ``doc/clock_gates.tsv``
(``GATE_LIST``), the netlist and the run's ``activity/activity.tcl``. The list names each gate's wrapper instance,
with ``[*]`` for every index of a generate loop, and gives the number of gates that the row matches, the register
group, the flops behind each gate, the load condition, the own check that holds the gate's clock and the release
that added it. Every gate of the netlist must fall in exactly one row, each row must match its number of gates,
and each gate must drive exactly the row's number of flops, traced as above. The enable duty is that of each
gate's ``ENA`` pin, which is the load condition or the domain's reset. The 28 rows of release 1.2 cover its 310
gates: the SRAM gates' enables are high 32.4% (1R1W ports) and 38.9% to 39.2% (cache banks) of the time, the tag
gates' 0.08% to 0.16%, the pipeline stage gates' 32.5%, the residual column gates' 2.1%, and the lane gates'
99.4%.

Inputs that the scripts refuse, each with exit status 1 (make ends with 2). The power runs used the run above,
and the broken netlist is a copy of ``final.v`` in which the clock pin of ``u_csr.irq`` is connected to the
flop's own D net::

   make power-groups POWER_NETLIST=build/mbr/place_detail.v
   power_groups: FAIL, build/mbr/place_detail.v does not match the power table: 797 instances
   of the netlist are not in the power table, first _091917_; 495380 instances of the power table are not in the
   netlist, first FILLER_0_10

   make power-groups POWER_NETLIST=build/power-bad/clock/final.v
   power_groups: FAIL, the clock of u_csr.irq$_DFF_P_ cannot be traced: net _058727_ is driven by _124201_
   (AND3x1_ASAP7_75t_R) pin Y, not by a buffer, an inverter, a clock gate or a clock port

   make power-groups POWER_NETLIST=build/power-bad/none/final.v
   power_groups: FAIL, no netlist build/power-bad/none/final.v

   make gate-table ... GATE_LIST=build/power-bad/entries.tsv      (128 tag gates listed as 127)
   gate_table: FAIL, u_mc.u_refcache.g_set[*].u_even_gate (line 11) matches 128 gates in
   build/mbr/final.v, the list says 127

   make gate-table ... GATE_LIST=build/power-bad/flops.tsv        (1,401 flops for each lane gate)
   gate_table: FAIL, u_mc.g_lane[0].u_lane.u_gate.icg drives 1400 flops, line 13 of build/power-bad/flops.tsv
   says 1401 (3 gates of the row differ)

   make gate-table SIGNOFF_RUN=build/power-bad/no-activity ...
   gate_table: FAIL, no activity file build/power-bad/no-activity/activity/activity.tcl

The script now also fails on a netlist that it cannot read, a cell of the netlist that no LEF file of the kit
holds, an instance whose cell differs between the netlist and the power table, a flop count that differs from the
clock listing's, and a clock that passes two gates. A failing clocking check stops the script before it prints
or writes anything.

Not checked: hold terms that synthesis built over two or more cells, which the rule misses (the 369 flops above
and 444 in the lanes); whether the cell that the rule finds really holds the value in some cycle, since a
counter bit would pass it as well, though every flop that it finds is an enable flop by name; the power of the
hold multiplexers themselves, which stands in the rest group; and the activity at any workload but the bench's.

Register clocking (release 1.3)
-------------------------------

The same tables for release 1.3 come from the sixth whole sign-off run (commit 7c12178) and its routed netlist,
with ``make power-groups`` as above. The block's own power at the workload fell from 48.20 to 35.09 mW, the flops
from 16.91 to 7.10 mW and the clock buffers from 7.08 to 4.01 mW.

.. code-block:: text

   flops by clocking class (hold mux: by the netlist's rule; enable: named as enable flops by synthesis)
                                                                flops       mW  uW each hold mux  enable
   ungated, hold multiplexer                                     1465    1.715    1.170     1465    1464
   ungated, no hold multiplexer                                   215    0.285    1.325        0      78
   behind a gate                                                20939    5.103    0.244      819     792
   flops                                                        22619    7.102    0.314     2284    2334

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - own power at the workload, TT
     - 48.20 mW
     - 35.09 mW
   * - sign-off figure, with the 20.0 mW that the limits add
     - 68.20 mW
     - 55.09 mW
   * - macros, own
     - 17.99 mW
     - 17.98 mW
   * - flops, all
     - 22,619, 16.91 mW
     - 22,619, 7.10 mW
   * - flops on the ungated tree with a hold multiplexer (rule)
     - 7,851, 8.88 mW
     - 1,465, 1.72 mW
   * - flops on the ungated tree without one
     - 492, 0.60 mW
     - 215, 0.29 mW
   * - flops behind a gate
     - 14,276, 7.43 mW (4,200 of them behind the lane gates at 5.52 mW)
     - 20,939, 5.10 mW
   * - clock gates
     - 310, 0.24 mW
     - 653, 0.40 mW
   * - clock buffers on the ungated ``clk`` and ``cfg_clk`` trees
     - 302, 4.64 mW
     - 313, 2.63 mW
   * - clock buffers below the gates
     - 572, 2.44 mW
     - 1,050, 1.38 mW
   * - hold buffers
     - 8,984, 0.37 mW
     - 11,083, 0.42 mW
   * - other standard cells
     - 5.61 mW
     - 5.18 mW
   * - AO32x1 cells of the routed netlist, all flavours
     - 13,845, 1,614.9 um2 (9.8% of the cell area)
     - 6,545, 763.4 um2 (4.9%)

The flops that keep a hold multiplexer on the ungated tree are the groups whose load starts at an input port
(``buffer_data`` 512, ``low_half`` 128, ``m_axi_araddr`` 32, ``fill_err_addr`` 31, the sequencer's skid register
64, the control port's read data), the flops with two load conditions (``q_pending``, the tag valid bits, the
block masks) and the groups of fewer than eight flops. They draw 1.72 mW, 0.60 mW of it in ``buffer_data``. The
819 flops that the rule finds behind gates are not hold multiplexers: the lanes' near bank selects between the
far bank and its own next row (776), and the macroblock count and the context steps add to their own value. The
largest gated groups now draw by their load rate: the lanes' filter input columns, which shift in most cycles of a
busy lane, draw 1.29 mW below their three gates, and the lane gates' 5.52 mW of release 1.2 became 2.38 mW over
90 gates. The 1,050 buffers below the gates draw 1.38 mW against 2.44 mW for 572 below the 292 gates of
release 1.2, because the lane trees now run only with their groups.
