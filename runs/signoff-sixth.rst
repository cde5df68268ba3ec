Sixth whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 7c12178 with an empty build folder. It
is the first whole run of release 1.3, which clocks every register group that loads on an enable through a gate
of its own and removes its hold multiplexer (specification, section Register clock gating). It carries the gate
pulse check in the second testbench of ``mbr_tb``, the register test as a second testbench of its own top, ``make
check-gate-pulses`` and ``make check-registers`` among the own checks, and the hand-off views with no guard-band.
The checkout sat inside the project's tree, so the lock was compared. The sign-off took 3,625 s at four jobs.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        45 of 45 items passed, 1500 s
   PASS  power        4 of 4 items passed, 1903 s
   PASS  ir           2 of 2 items passed, 2706 s
   PASS  drc          3 of 3 items passed, 3501 s
   PASS  mutants      2 of 2 items passed, 3625 s
   SIGNOFF PASS mbr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: check-utilization FAILED, with no row in signoff/pending
   own-checks: check-views FAILED, listed in signoff/pending

Eleven of the thirteen own checks passed, among them the gate pulse check (all 635 register gates in 12 of 12
runs), the register test, the SRAM clock and bank enable checks, scan shift through the 16 chains of the hand-off
scan description, and the macro power. Two failed:

- ``check-utilization``: the floorplan's utilization is 50.5% against the planned 54% (53.5 to 54.5). The
  outline is the one fixed at the RTL freeze, where the synthesized netlist filled it to 54.0%. The register
  gates removed the hold multiplexers, so the cells after scan take 13,783.4 um2 at the floorplan against
  15,046.0 um2 in release 1.2, and the same outline is filled to 50.5%. Release 1.3 keeps the outline, so the
  miss stays, with a row in ``signoff/pending`` added after this run. Placed, the block fills 52.2% of the core
  (55.6% in release 1.2), and the CI layout check, which holds the placed design to its targets, passes.
- ``check-views``: the timing models give 32 setup arcs at ``s_axil_araddr[0]`` to ``[6]`` 1.02 to 22.22 ps
  above the block, on the safe side, past the 1 ps bound, with the ``tool:`` row that was committed before the
  run. The record "Hand-off views against the routed block", section "Release 1.3", gives the cause. The
  abstract and GDS checks passed, and ``[[rebuilt]]`` held every committed view equal to the one rebuilt.

Power and drop
--------------

.. code-block:: text

   pass total : 55.1 mW on the run +test=workload, mode func, corner TT
   pass drop/VDD : 0.69457 % (at most 2), 4.86 mV at u_transpose.g_bank[2].u_bank.u_macro (129.136, 15.024)
   pass drop/VSS : 0.72771 % (at most 2), 5.09 mV at u_coef_queue.u_cq0.u_macro (5.26, 67.776)

The sign-off figure of 55.09 mW holds the 20.0 mW that the limits add to the macros, so the block's own power at
the workload is 35.09 mW, against the target of at most 42 mW and the plan's 40 mW. The flops fell from 16.91 to
7.10 mW and the clock buffers from 7.08 to 4.01 mW, and the macros are unchanged at 17.98 mW. The record "Power by
group and unit", section "Register clocking (release 1.3)", splits the figure by flop class, unit, group and
gate. Every macro stays at or above the specification's figure in the drop check (banks 4.10 to 4.11 mW, 1R1W
macros 3.08 to 3.09 mW).

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (fifth run, e95fc46)
     - Release 1.3 (sixth run, 7c12178)
   * - own power at the workload, TT
     - 48.20 mW
     - 35.09 mW
   * - sign-off power figure, with what the limits add
     - 68.20 mW (20.0 mW added)
     - 55.09 mW (20.0 mW added)
   * - macros, own
     - 17.99 mW
     - 17.98 mW
   * - flops on the ungated tree with a hold multiplexer (by the netlist's rule)
     - 7,851, 8.88 mW (8,220, 9.32 mW by synthesis name)
     - 1,465, 1.72 mW
   * - flops on the ungated tree without one
     - 492, 0.60 mW
     - 215, 0.29 mW
   * - flops behind the lane gates, and behind the other gates
     - 4,200 at 5.52 mW, and 10,076 at 1.91 mW
     - none (the lane gates are gone), and 20,939 at 5.10 mW, of them 4,125 in the lanes at 2.38 mW
   * - flops, all
     - 22,619, 16.91 mW
     - 22,619, 7.10 mW
   * - clock gates, register and SRAM
     - 292 and 18, 0.24 mW
     - 635 and 18, 0.40 mW
   * - clock buffers on the ungated trees, and below the gates
     - 302 at 4.64 mW, and 572 at 2.44 mW
     - 313 at 2.63 mW, and 1,050 at 1.38 mW
   * - hold buffers
     - 8,984, 0.37 mW
     - 11,083, 0.42 mW
   * - other standard cells
     - 5.61 mW
     - 5.18 mW
   * - cells: synthesized, logic counted by the check, placed
     - 85,392, 85,239, 101,155
     - 71,187, 71,091, 88,962
   * - AO32x1 cells of the routed netlist, all flavours
     - 13,845, 1,614.9 um2
     - 6,545, 763.4 um2
   * - standard-cell area, routed
     - 16,488 um2
     - 15,447 um2
   * - setup slack, func, SS / TT / FF
     - +27.3 / +144.2 / +205.3 ps
     - +28.4 / +154.5 / +210.5 ps
   * - hold slack, func, SS / TT / FF
     - +26.3 / +18.6 / +11.7 ps
     - +25.2 / +18.1 / +9.4 ps
   * - setup slack, shift, SS / TT / FF (at the outputs)
     - +3.42 / +3.59 / +3.69 ns
     - +3.48 / +3.64 / +3.72 ns
   * - hold and removal, shift, SS / TT / FF
     - hold +26.3 / +18.6 / +11.7 ps, removal +47.0 / +26.2 / +16.5 ps
     - hold +25.2 / +18.1 / +9.4 ps, removal +40.6 / +20.3 / +11.2 ps
   * - worst register gate enable setup slack, routed, SS / TT / FF (``make gate-timing``)
     - +51.8 / +253.2 / +334.5 ps
     - +74.0 / +280.5 / +357.2 ps
   * - drop, VDD
     - 0.7136% (4.99 mV) at TP2
     - 0.6946% (4.86 mV) at TP2
   * - drop, VSS
     - 0.7897% (5.53 mV) at CQ0
     - 0.7277% (5.09 mV) at CQ0
   * - insertion delay at SS, ``clk`` and ``cfg_clk`` (sign-off's mean arrival)
     - not recorded; 278.3 and 100.3 ps by ``make gate-timing``
     - 265.6 and 139.1 ps; 293.6 and 154.0 ps by ``make gate-timing``
   * - clock slew at TT, clock skew, port skew at SS
     - 41.9 ps, 31.0 ps, 18.2 ps
     - 39.0 ps, 26.0 ps, 14.6 ps
   * - SLVT share of the routed netlist
     - 4.31%
     - 4.27%
   * - DRC markers beyond the stock blocks' rules, windows drawn
     - 0 (68,397 stock markers), 75 of 374
     - 0 (71,488 stock markers), 75 of 374
   * - LVS
     - 0 shorts, 0 of 106,770 nets open, 0 of 585 ports unlabelled (metal traced)
     - 0 shorts, 0 of 94,658 nets open, 0 of 585 ports unlabelled (metal traced)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cycles per macroblock times lanes, hit latency
     - 147 x 3 = 441, 3 cycles
     - 147 x 3 = 441, 3 cycles

The worst setup path at SS is now inside the residual path (``u_transpose.col_data`` to ``u_itx_col.pair_value``,
+28.4 ps), and the fetch port path of release 1.2 (``m_axi_rlast`` into ``buffer_data``, +27.3 ps), whose
multiplexer stays, is no longer the worst. At TT and FF the worst path runs from ``m_axi_rlast`` to the fetch
unit's ``outstanding`` count. Hold at FF fell by 2.3 ps to +9.4 ps, on a coefficient port input into CQ1. The
worst enable at every stage is a tag set gate of the cache that release 1.2 already had; the record "Clock tree
and the SRAM clock pins", section "Register clock gates (release 1.3)", gives the gates at placement and global
route and the arrivals. ``make macro-clocks`` passed on the same layout: each SRAM gate is still reached from its port
through buffers alone, and the pin farthest from the mean arrival of the flops within 30 um is 25.7 ps from it at
SS and 13.7 ps at FF, against 22.7 and 13.0 ps in release 1.2. The hold buffers rose by 2,099, most of them on scan shift paths between neighbours
below different gates.

Mutants
-------

The draw changed with the RTL. One mutant was proved equivalent and replaced, and one survived::

   13,all,equivalent,,"rtl/mbr_seq.sv:317: bit 2 of 'rec_mask[rec_slot]' stuck at 0 in 'if (rec_mask[rec_slot][b]) begin', in the logic of u_seq.rec_found"
   29,all,survived,,"rtl/mbr_mc.sv:640: '&lane_idle' stuck at 1, in the logic of u_mc.mc_idle"

The survivor is the one of the fourth and fifth runs, equivalent at the ports for the reason in the
specification. The mutant check counted both second testbenches, the one with the SRAM clock, bank enable and gate
pulse checks, and the register test; a release run counts neither.

Not run here: DRC on the 299 windows that the deck did not draw, device-level LVS (the kit has no deck), timing
of the SRAM paths at SS and FF beyond an estimate, since their views are typical only, and capture mode in
simulation.
