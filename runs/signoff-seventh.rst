Seventh whole sign-off run
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit dde35d2 with an empty build folder. It
is the first whole run of release 1.4, which keeps the RTL of release 1.3 in an outline sized again at 54% and
stitches the scan chains by clock gate (run record "Outline and scan order (release 1.4)"). It carries the new
die goal of the locked limits, the feed points of the new die, the views rebuilt on the new layout, and the own
check ``make check-address-arcs``. The checkout sat inside the project's tree, so the lock was compared. The
sign-off took 3,089 s at four jobs.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        45 of 45 items passed, 1737 s
   PASS  power        4 of 4 items passed, 1782 s
   PASS  ir           2 of 2 items passed, 2163 s
   PASS  clocks       16 of 16 items passed, 2606 s
   PASS  drc          3 of 3 items passed, 2986 s
   PASS  mutants      2 of 2 items passed, 3089 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mbr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   goals die_area_um2 34856 (at most 34950)

Thirteen of the fourteen own checks passed, among them the utilization check (54.0% at the floorplan, 55.7%
placed), scan shift through the 16 chains of the hand-off scan description, the gate pulse, register, SRAM clock
and bank enable checks, the macro power and the new address arc check. ``check-views`` failed on 24 setup arcs at
``s_axil_araddr[2]`` to ``[5]``, 6.98 to 17.47 ps above the block on the safe side, with its ``tool:`` row in
``signoff/pending``; the record "Hand-off views against the routed block", section "Release 1.4", gives the
cause. The abstract and GDS checks passed, and ``[[rebuilt]]`` held every committed view equal to the one rebuilt.

Power and drop
--------------

.. code-block:: text

   pass total : 54.98 mW on the run +test=workload, mode func, corner TT
   pass drop/VDD : 0.73857 % (at most 2), 5.17 mV at u_transpose.g_bank[2].u_bank.u_macro (125.464, 15.024)
   pass drop/VSS : 0.82214 % (at most 2), 5.75 mV at u_mc.u_refcache.g_bank[3].u_bank.u_macro (202.888, 141.84)

The block's own power at the workload is 34.98 mW against 42 mW, 0.11 mW below release 1.3, with the macros
unchanged and the hold buffers halved. The same power on 6.4% less area raised the drop by 0.04 points on VDD and
0.09 points on VSS, where the worst point moved from the coefficient queue bank CQ0 to the cache bank RC3 at the
north-east corner, the farthest macro from the VSS bumps of the new grid. Both rails stay under half the 1.6%
design target.

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (sixth run, 7c12178)
     - Release 1.4 (seventh run, dde35d2)
   * - die
     - 219.672 x 169.560 um (37,247.6 um2)
     - 212.328 x 164.160 um (34,855.8 um2)
   * - core
     - 217.512 x 167.400 um (36,411.5 um2)
     - 210.168 x 162.000 um (34,047.2 um2)
   * - utilization at the floorplan, placed with taps, routed (sign-off)
     - 50.5%, 52.2%, 55.4%
     - 54.0%, 55.7%, 58.0%
   * - global route overflow
     - 0
     - 0
   * - routed wire length, vias
     - 524.8 mm, 910,124
     - 509.7 mm, 871,208
   * - setup slack, func, SS / TT / FF
     - +28.4 / +154.5 / +210.5 ps
     - +34.0 / +147.9 / +202.8 ps
   * - hold slack, func, SS / TT / FF
     - +25.2 / +18.1 / +9.4 ps
     - +29.4 / +18.9 / +12.3 ps
   * - setup slack, shift, SS / TT / FF (at the outputs)
     - +3.48 / +3.64 / +3.72 ns
     - +3.35 / +3.54 / +3.65 ns
   * - hold and removal, shift, SS / TT / FF
     - hold +25.2 / +18.1 / +9.4 ps, removal +40.6 / +20.3 / +11.2 ps
     - hold +29.4 / +18.9 / +12.3 ps, removal +79.8 / +50.1 / +32.7 ps
   * - worst register gate enable setup slack, routed, SS / TT / FF (``make gate-timing``)
     - +74.0 / +280.5 / +357.2 ps
     - +72.5 / +284.9 / +348.8 ps
   * - hold buffers, routed: on SI paths, functional
     - 11,083: 6,472, 4,611
     - 5,758: 1,273, 4,485
   * - cells: synthesized, logic counted by the check, placed
     - 71,187, 71,091, 88,962
     - 71,187, 71,091, 83,108
   * - standard-cell area, routed
     - 15,447 um2
     - 15,018 um2
   * - own power at the workload, TT, and the sign-off figure
     - 35.09 mW, 55.09 mW
     - 34.98 mW, 54.98 mW
   * - drop, VDD
     - 0.6946% (4.86 mV) at TP2
     - 0.7386% (5.17 mV) at TP2
   * - drop, VSS
     - 0.7277% (5.09 mV) at CQ0
     - 0.8221% (5.75 mV) at RC3
   * - insertion delay at SS, ``clk`` and ``cfg_clk`` (sign-off's mean arrival)
     - 265.6 and 139.1 ps; 293.6 and 154.0 ps by ``make gate-timing``
     - 246.1 and 137.9 ps; 271.6 and 153.1 ps by ``make gate-timing``
   * - clock slew at TT, clock skew, port skew at SS
     - 39.0 ps, 26.0 ps, 14.8 ps
     - 42.0 ps, 39.2 ps, 28.4 ps (at most 60 ps slew, 50 ps port skew)
   * - scan chains
     - 15 of 1,477 or 1,478 flops and 455 on ``cfg_clk``, by location
     - the same lengths, by clock gate; 54.0 mm of links against 49.6 mm
   * - SLVT share of the routed netlist
     - 4.27%
     - 3.77%
   * - DRC markers beyond the stock blocks' rules, windows drawn
     - 0 (71,488 stock markers), 75 of 374
     - 0 (63,792 stock markers), 75 of 374
   * - LVS
     - 0 shorts, 0 of 94,658 nets open, 0 of 585 ports unlabelled (metal traced)
     - 0 shorts, 0 of 88,823 nets open, 0 of 585 ports unlabelled (metal traced)
   * - coverage, lines and branches
     - 100%, 100%
     - 100% of 1,526 lines, 100% of 566 branches
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cycles per macroblock times lanes, hit latency
     - 147 x 3 = 441, 3 cycles
     - 147 x 3 = 441, 3 cycles

The worst setup path at SS is still inside the residual path (``u_transpose.col_data`` to
``u_itx_col.pair_value``, +34.0 ps), and at TT and FF it runs from ``m_axi_rlast`` to the fetch unit's
``outstanding`` count, as in release 1.3. The worst hold at TT and FF is now a scan shift path inside the inverse
quantizer's coefficient store (``u_iq.iq_data[36]`` to the SI pin of ``u_iq.iq_data[12]``, +12.3 ps at FF), timed
in both modes because the multiplexer of a scan flop passes it whatever ``scan_en`` holds. Hold at FF rose by 2.9
ps, since far fewer shift paths cross two branches of the tree.

The clock skew rose from 26.0 to 39.2 ps and the port registers' spread about their mean arrival from 14.8 to
28.4 ps, both inside their limits. The latest port register is a fetch buffer data bit (``buffer_data[1][100]``,
28.3 ps after the mean at SS), and ``make gate-timing`` puts the ungated flops 5.6 ps after the gated ones on
average, where release 1.3 had them within 0.2 ps. The tree is built from the same settings, so the spread follows
the new placement, which the smaller die and the new stitch both changed: the flow's spread between the earliest
and latest register after the tree was 40.5 ps in release 1.3, 46.8 ps on the new outline with the chains of
release 1.3 and 50.8 ps with the new chains (record "Outline and scan order (release 1.4)").

The late branch was traced after the release run with ``make gate-timing GATE_STAGES=final GATE_CORNERS=ss``,
which now lists each clock's three latest leaves with their path from the port, on the routed database of the
release run of 0bf6665 and on a rebuild of 5ec87aa's layout to the routed database (the same figures as the sixth
run: insertion 293.6 ps, port registers' spread 11.3 ps). On the smaller die the tree builder reaches most
registers one buffer sooner: the gated registers' mean arrival fell by 22.4 ps (293.6 to 271.2 ps) and the
ungated ones' by 16.6 ps (293.4 to 276.8 ps). The latest registers are now the fetch buffer's data flops, a
port-fed group on hold multiplexers and so on the free tree, below the cache row in the north centre::

   clk latest leaf clkbuf_leaf_155_clk: 26 registers, arrival mean 298.7 ps, 296.8 to 299.9 ps; path from the port:
       clkbuf_leaf_155_clk BUFx4_ASAP7_75t_L, fanout 26, input at 245.8 ps, at (133.8, 143.4)
       clkbuf_6_7__f_clk BUFx12f_ASAP7_75t_L, fanout 6, input at 212.6 ps, at (138.0, 136.9)
       clkbuf_5_1_0_clk BUFx4_ASAP7_75t_L, fanout 2, input at 162.1 ps, at (138.1, 138.2)
       clkbuf_leaf_4_clk BUFx12f_ASAP7_75t_L, fanout 5, input at 129.7 ps, at (136.1, 133.9)
       clkbuf_3_3__f_clk BUFx12f_ASAP7_75t_L, fanout 5, input at 83.0 ps, at (91.2, 114.5)
       clkbuf_0_clk BUFx16f_ASAP7_75t_L, fanout 7, input at 28.1 ps, at (91.7, 68.3)

Four such leaves (``clkbuf_leaf_153_clk`` to ``_156``), each the smallest buffer of the tree's list driving 26 or
27 flops, take 53 ps from their input to their flops, and their trunk passes a smallest buffer that drives two
large ones (``clkbuf_5_1_0_clk``, 50.5 ps to the next input). They arrive 298.4 to 298.7 ps on average, 27 ps
after the mean, where release 1.3 clocked the same 512 flops one level deeper at 297.1 ps on average, 3.5 ps after
its mean, and its latest leaves (305.4 to 305.8 ps, 12.2 ps after the mean) lay on three different branches. So
the rise in skew and port spread comes from the tree builder's buffer choice on the free branch over the fetch
buffer, not from the scan order. Sizing that branch's trunk buffer and leaves up after the tree would bring those
flops towards the mean; it is not done in release 1.4, whose figures stand as recorded.

``make macro-clocks`` passed on the same layout: each SRAM gate is still reached from its port through buffers
alone, and the pin farthest from the mean arrival of the flops within 30 um is 23.0 ps from it at SS and 17.0 ps
at FF, against 25.7 and 13.7 ps in release 1.3.

Mutants
-------

The draw is that of the sixth run, and the one survivor is the same::

   29,all,survived,,"rtl/mbr_mc.sv:640: '&lane_idle' stuck at 1, in the logic of u_mc.mc_idle"

It is equivalent at the ports for the reason in the specification. The mutant check counted both second
testbenches; by the main testbench alone it caught 28 of 30, as a release run counts.

Not run here: DRC on the 299 windows that the deck did not draw, device-level LVS (the kit has no deck), timing
of the SRAM paths at SS and FF beyond an estimate, since their views are typical only, capture mode in
simulation, and the cause of the wider clock skew.
