Third whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 7b438af with an empty build folder.
It rebuilt synthesis, layout, GDS and the hand-off views with the wider M6 grid, ran every sign-off group in
``func`` and ``shift`` at SS, TT and FF, and then the project's own checks. The sign-off took 3,184 s at four
jobs and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1201 s
   PASS  bench        16 of 16 items passed, 1582 s
   OPEN  power        0 of 1 items passed, 2276 s
   OPEN  ir           0 of 1 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 3011 s
   PASS  mutants      2 of 2 items passed, 3184 s
   SIGNOFF OPEN mbr (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record
   own-checks: check-macro-power FAILED
   own-checks: 7 passed, 1 failed

Open items
----------

The power and drop checks stopped on the locked limits' macro power::

   run error power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

Both stand in ``signoff/pending`` with a reason that starts with ``tool:``. The drop on the same database,
from the command's own power and drop checks at the specification's macro power (``make ir-standin``), is
1.22% on VDD and 1.28% on VSS at 84.9 mW (record "IR drop: where it is made, the estimate and the M6 grid").

``make check-macro-power`` failed on the locked limits, which bring each 256x64 macro to 3.94 to 3.95 mW
(view 2.835 to 2.854 mW plus 1.1 mW), under the specification's 4 mW::

   check_macro_power: FAIL, 4 macros draw less than the figure: u_mc.u_refcache.g_bank[0].u_bank.u_macro, ...

The other seven own checks passed: scan shift through the 16 chains of the hand-off scan description, no
unknown control output after reset on the RTL and the routed netlist, SLVT 5.42% of the routed netlist, hit
latency 3, reset alignment, no withdrawn shape, and 54.0% utilization at the floorplan.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (84a2249)
     - Third run (7b438af)
   * - setup slack, func, SS / TT / FF
     - +33.9 / +139.8 / +196.0 ps
     - +37.8 / +148.9 / +205.6 ps
   * - hold slack, func, SS / TT / FF
     - +24.9 / +18.3 / +10.6 ps
     - +26.3 / +18.0 / +10.9 ps
   * - setup slack at the outputs, shift, SS
     - +3.53 ns
     - +3.43 ns
   * - removal, shift, SS / FF
     - met
     - +39.5 / +13.0 ps
   * - clock slew at TT, clock skew, port skew
     - 41.6 ps, 27.2 ps
     - 42.9 ps, 28.8 ps, 18.3 ps
   * - clock arrival at the registers, ``clk`` / ``cfg_clk``, SS
     -
     - 258.7 / 85.1 ps
   * - crossings
     - 4
     - 4
   * - DRC markers beyond the stock blocks' rules, windows drawn
     - 0, 75 of 374
     - 0 (67,455 markers in 15 stock rules), 75 of 374
   * - router violations, opens, shorts
     - 0
     - 0, 0 of 106,771 nets, 0
   * - signal wire, vias
     - 561,397 um
     - 561,244 um, 1,027,728 vias
   * - cells: synthesized, logic counted by the check, placed, routed
     - 85,580, 85,451, 91,167, 101,519
     - 85,580, 85,451, 91,146, 101,196 (with 11 macros)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - power at the workload
     - 117.2 mW (macros at 8.5 and 6.8 mW)
     - not run; 84.9 mW in ``make ir-standin``
   * - IR drop, VDD / VSS
     - 2.55% / 2.68%
     - not run; 1.22% / 1.28% in ``make ir-standin``

The worst setup path at SS runs from the cache's rotated read data into a lane's horizontal filter
(``u_mc.u_refcache.rot_data[42]`` to ``u_mc.g_lane[0].u_lane.hin_sum[5][3]``), and the worst hold path at
every corner ends at a scan input of the cache's fill set (``u_mc.u_refcache.f_set[30][3]``). The wider M6
straps cost no slack: setup at SS is 3.9 ps better than in the second run.

``make handoff`` and ``make check-views`` ran afterwards in the same checkout (record "Hand-off views against
the routed block"). Not run here: the drop under the locked limits, which the command refuses; DRC on the 299
windows that the deck did not draw; device-level LVS, for which the kit has no deck.
