Releases
========

Release 1.5
-----------

Release 1.5 is commit 719faac (tag ``mbr-1.5``), the commit that carries the record of the clock-tree ECO's whole
sign-off run. ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of it inside the project's tree
with an empty build folder (``build`` a link to a new, empty folder), then ``make handoff`` and ``make
check-views`` in the same checkout. The target rebuilt release 1.4's routed layout, the ECO on it and the
hand-off views, ran the whole sign-off of ``mbr_eco1`` with the release bars at four jobs in 2,279 s, release
1.4's ``slack`` group on its rebuilt layout for ``make check-eco-timing``, and the own checks; it took 4,106 s in
all, with CI running beside it for the first 10 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 226 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 22 changes
   PASS  slack        45 of 45 items passed, 624 s
   PASS  clocks       16 of 16 items passed, 1664 s
   PASS  rtl          7 of 7 items passed, 1778 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbr_eco1: 31 passed; not applicable: antenna, levels, faults
   own-checks: check-views FAILED, listed in signoff/pending
   own-checks: check-address-arcs passed
   clock_leaves: FAIL, 6 of 27 group leaves outside -5 .. +5 ps, worst clkbuf_leaf_153_clk at +10.18 ps
   own-checks: check-clock-leaves FAILED, listed in signoff/pending
   eco_slack: PASS, 6 scenes, no endpoint off the moved flops' paths more than 2 ps below the start
   own-checks: 16 passed, 2 failed, 0 pending rows out of place

The verdict is SIGNOFF PASS with the release bars, lock, frozen and goals: 31 checks passed, the record check
among them (18 of 18 figures within the bars of ``runs/signoff.csv``). Frozen found no change against release
1.4's routed layout but the 22 leaves under ``except``, and counted 22 cells resized, 15 moved, none added or
removed and 28 nets rerouted; goals held the clock skew to 23.4 ps (at most 30) and the port registers' spread to
11.8 ps (at most 20).

Against the record run of 1eb4780, 98 of the report's 100 figures are equal: setup +12.0 / +139.4 / +202.9 ps and
hold +29.4 / +18.9 / +11.3 ps at SS, TT and FF, shift setup +3.35 ns, hold +11.3 ps and removal +32.7 ps, 55.00
mW (35.00 mW own), 0.73857% and 0.82243% of drop, clock skew 23.4 ps, port skew 11.8 ps, clock slew 42.0 ps,
83,108 placed cells, 71,091 logic cells counted by the check, 509.71 mm of wire and 871,264 vias, coverage 100%
of lines and branches, 441 cycles times lanes. The two that differ:

- mutants 28 of 30 (93.3%, at least 85%) against 29 of 30: a release run counts the main testbench alone, and
  besides ``&lane_idle`` it leaves the mutant that holds the cache's ``head_chroma`` at 0, which only the bank
  enable check of the second testbench catches; the same as release 1.4's release run (20 of 20 control mutants
  in both);
- the simulator's time, 7.9 s against 12.0 s.

One item's text differs as well. The ``rtl`` check proved the next state of 22,555 of 22,637 registers equal to the
RTL, and 82 of 69,405 compare points rested on its random runs, where the record run proved 22,153 and left 484 to
the random runs; both pass, with 0 differences in 64 random runs of 20,000 cycles. The netlist and layout were
the same (``final.v`` and ``final.def`` of the ECO byte-equal in both runs), and the proof step's log in the record
run is empty and wrote no file of leftover points, where the release run's ended with its leftover points
written, so in the record run the proof step ended without a result and its points fell to the random runs. Why
it ended so is inside the sign-off command and was not examined. The figure got better, and no input changed. The wall times of all checks were shorter (2,279 s against 3,146 s).

Sixteen of the eighteen own checks passed, and every line they print equals the record run's:
``check-clock-leaves`` failed on the leaf target (six of 27 leaves at +5.3 to +10.2 ps) and ``check-views`` on the
same 24 setup arcs at ``s_axil_araddr[2]`` to ``[5]``, both with their rows in ``signoff/pending``; scan shift
through the 16 chains of the hand-off scan description, the scan description against release 1.4, the footprint,
the paths off the moved flops, the address arcs, the SRAM clock, bank enable, gate pulse and register checks, the
hit latency (3) and the rest passed.

``make handoff`` wrote every view that the release note names, and ``make check-views``, run again after it,
gave the record run's result::

   check_timing_model: FAIL, ss/tt/ff, 24 faults, first: ss setup s_axil_araddr[2] cfg_clk fall: model 412.07,
   design 398.07, off by +14.00
   check_abstract: PASS, 583 signal pins on their edges and layers, 1106 of 3318 M7 tracks free for the top
   level, VDD on M9, VSS on M9
   abstract_footprint: PASS
   check_gds: PASS, top mbr, 11 macros as in the netlist (4 fakeram_256x64, 3 fakeregfile_128x64,
   4 fakeregfile_64x64), no withdrawn shape

The abstract and the three timing models were byte-equal to the committed ``views/``, and the netlist, the three
SPEF files and the scan description byte-equal to the record run's hand-off; the GDS differs from it only in the
date fields of its library and cell headers. Release 1.4's ``final.def``, rebuilt on the way, was byte-equal to
the one of release 1.4's release run again (and its GDS equal but for the dates). ``make guard-band-figures`` in
the same checkout found ``m_axi_arready`` and ``m_axi_rlast`` no more than 0.004 ps short of the block at zero
slew and at most 0.054 ps short over their tables, so no table is raised.

The flow's timing of the views reads its worst hold at FF as +9.5 ps (``coef_data[19]`` into the coefficient
queue's macro CQ0), as in the record run, against release 1.4's +12.5 ps. The cause is in that session, not in
the layout: it reads the constraints before the parasitics, so the register whose clock arrival the ``clk`` port
budgets count from is chosen before the wires' delays are known, and with the parasitics read it lies 26.9 ps
before the sign-off's mean at FF (116.0 against 142.9 ps; release 1.4: 134.1 against 143.1 ps). The sign-off,
which measures the mean on the extracted layout, times the same path above its worst hold of +11.3 ps, and the
models and their check do not use the port budgets. The integration notes give the chip the sign-off figures.

CI (``.ci/run`` with an empty HOME) on a clean clone of 719faac passed its 8 steps in 619 s, while the release
run went on beside it.

The rows of ``signoff/pending`` stay as they were, since the release run gave their figures unchanged.

Also found in this run: the hand-off folder keeps two intermediate files of ``make check-scan-description``
(``mbr_scan.def.body`` and ``mbr_scan.stil.body``) beside the views.

Not checked: DRC on the 299 windows that the deck did not draw; device-level LVS; the top level reading the new
abstract and models.

Release 1.4
-----------

Release 1.4 is commit 0bf6665 (tag ``mbr-1.4``), the commit that carries the seventh whole sign-off run's record.
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of it inside the project's tree with an empty
build folder, then ``make handoff`` and ``make check-views`` in the same checkout. The sign-off took 3,028 s at
four jobs, with CI running beside it for the first 13 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1379 s
   PASS  power        4 of 4 items passed, 1605 s
   PASS  ir           2 of 2 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  mutants      2 of 2 items passed, 3028 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbr: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: check-utilization passed
   own-checks: check-views FAILED, listed in signoff/pending
   own-checks: check-address-arcs passed
   own-checks: check-gate-pulses passed
   own-checks: 13 passed, 1 failed, 0 pending rows out of place

The verdict is SIGNOFF PASS with the release bars. The lock check held the testbench of release 1.3 equal to its
locked copy, and the goals check the die, 34,856 um2 against at most 34,950. Every figure of the report equalled
the seventh whole run's but the simulator's time and the mutant figure: setup +34.0 ps and hold +12.3 ps, 54.98
mW, 0.82214% of drop on VSS (5.755 mV), clock skew 39.2 ps, port skew 28.4 ps, clock slew 42.0 ps, 83,108 placed
cells, 71,091 logic cells counted by the check, 509.7 mm of wire and 871,208 vias, 63,792 stock DRC markers. The
block's own power at the workload is the power figure less the 20.0 mW that the limits add, 34.98 mW. A release
run counts no second testbench, so the mutant check caught 28 of 30 (93.3%, at least 85% needed) and 20 of 20:
besides ``&lane_idle`` it left the mutant that holds the cache's ``head_chroma`` at 0, which only the bank enable
check of the second testbench catches (29 of 30 in the seventh run).

Thirteen of the fourteen own checks passed, as in the seventh run, among them the utilization check, scan shift
through the 16 chains of the hand-off scan description, the gate pulse check (12 of 12 runs), the register test,
the SRAM clock and bank enable checks and the address arc check (72 setup arcs at ``s_axil_araddr`` from +0.03 to
+17.47 ps against the block, none below it by more than 1.0 ps). ``check-views`` failed, with its row in
``signoff/pending``, so the target exits with an error although the sign-off passed.

``make handoff`` wrote every view that the release note names, and ``make check-views``, run again after it,
gave the seventh run's result::

   check_timing_model: FAIL, ss/tt/ff, 24 faults, first: ss setup s_axil_araddr[2] cfg_clk fall: model 412.07,
   design 398.07, off by +14.00
   check_abstract: PASS, 583 signal pins on their edges and layers, 1106 of 3318 M7 tracks free for the top
   level, VDD on M9, VSS on M9
   check_gds: PASS, top mbr, 11 macros as in the netlist (4 fakeram_256x64, 3 fakeregfile_128x64,
   4 fakeregfile_64x64), no withdrawn shape

The abstract and the three timing models were byte-equal to the committed ``views/``.

CI (``.ci/run`` with an empty HOME) on a clean clone of 0bf6665 passed its 8 steps in 791 s, while the release
run went on beside it.

Not checked: DRC on the 299 windows that the deck did not draw; device-level LVS.

Release 1.3
-----------

Release 1.3 is commit 5ec87aa (tag ``mbr-1.3``), the commit that carries the sixth whole sign-off run's record.
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of it inside the project's tree with an empty
build folder, then ``make handoff`` and ``make check-views`` in the same checkout. The sign-off took 3,195 s at
four jobs, with CI running beside it for the first 15 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1393 s
   PASS  power        4 of 4 items passed, 1811 s
   PASS  ir           2 of 2 items passed, 2265 s
   PASS  drc          3 of 3 items passed, 3076 s
   PASS  mutants      2 of 2 items passed, 3195 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbr: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: check-utilization FAILED, listed in signoff/pending
   own-checks: check-views FAILED, listed in signoff/pending
   own-checks: check-gate-pulses passed
   own-checks: 11 passed, 2 failed, 0 pending rows out of place

The verdict is SIGNOFF PASS with the release bars. The lock check held the testbench of release 1.2 equal to its
locked copy. Every figure of the report equalled the sixth whole run's but the simulator's time and the mutant
figure: setup +28.4 ps and hold +9.4 ps, 55.09 mW, 0.69457% and 0.72771% of drop, 88,962 placed cells, 71,091
logic cells counted by the check. The block's own power at the workload is the power figure less the 20.0 mW that
the limits add, 35.09 mW. A release run counts no second testbench, so the mutant check caught 28 of 30 (93.3%,
at least 85% needed) and 20 of 20: besides ``&lane_idle`` it left the mutant that holds the cache's
``head_chroma`` at 0, which only the bank enable check of the second testbench catches (29 of 30 in the sixth
run).

Eleven of the thirteen own checks passed, as in the sixth run, among them the gate pulse check (12 of 12 runs),
the register test, the SRAM clock and bank enable checks and scan shift. ``check-utilization`` (50.5% at the
floorplan of the fixed outline) and ``check-views`` failed, each with its row in ``signoff/pending``, so the
target exits with an error although the sign-off passed.

``make handoff`` wrote every view that the release note names, and ``make check-views``, run again after it,
gave the sixth run's result::

   check_timing_model: FAIL, ss/tt/ff, 32 faults, first: ss setup s_axil_araddr[0] cfg_clk fall: model 324.24,
   design 322.21, off by +2.03
   check_abstract: PASS, 583 signal pins on their edges and layers, 1144 of 3432 M7 tracks free for the top
   level, VDD on M9, VSS on M9
   check_gds: PASS, top mbr, 11 macros as in the netlist (4 fakeram_256x64, 3 fakeregfile_128x64,
   4 fakeregfile_64x64), no withdrawn shape

The abstract and the three timing models were byte-equal to the committed ``views/``.

CI (``.ci/run`` with an empty HOME) on a clean clone of 5ec87aa passed its 8 steps in 818 s, while the release
run went on beside it.

Not checked: DRC on the 299 windows that the deck did not draw; device-level LVS.

Release 1.2
-----------

Release 1.2 is commit c38e2d7 (tag ``mbr-1.2``), the commit that carries the fifth whole sign-off run's record.
``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of it with an empty build folder, then ``make
handoff`` and ``make check-views`` in the same checkout. The sign-off took 3,572 s at four jobs, and the whole
target 72.6 minutes, with CI running beside it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1621 s
   PASS  power        4 of 4 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 3494 s
   PASS  mutants      2 of 2 items passed, 3572 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbr: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: check-macro-clocks passed
   own-checks: 10 passed, 0 failed, 0 pending rows out of place

The verdict is SIGNOFF PASS with the release bars, and every own check passed. The lock check held the
testbench of release 1.1 equal to its locked copy. Every figure of the report equalled the fifth whole run's
but the simulator's time: setup +27.3 ps and hold +11.7 ps, 68.20 mW, 0.71357% and 0.78971% of drop, 101,155
placed cells counted by the check, 566,764 um of wire. The block's own power at the workload is the power figure
less the 20.0 mW that the limits add, 48.20 mW. The mutant check reported the same two survivors as the fifth
run, the cache's ``head_chroma`` and ``&lane_idle``.

``make check-views``, run again after ``make handoff``::

   check_timing_model: PASS, ss/tt/ff, 7464 figures within 1.0 ps and 0.01 fF, worst setup +0.66 ps
   (ss s_axil_araddr[2]), ... setup guarded +0.20 ps (tt m_axi_rlast)
   check_abstract: PASS, 583 signal pins on their edges and layers, 1144 of 3432 M7 tracks free for the top
   level, VDD on M9, VSS on M9
   check_gds: PASS, top mbr, 11 macros as in the netlist (4 fakeram_256x64, 3 fakeregfile_128x64,
   4 fakeregfile_64x64), no withdrawn shape

Every view that the release note names was written, and the abstract and the three timing models were
byte-equal to the committed ``views/``.

CI (``.ci/run`` with an empty HOME) on a clean clone of c38e2d7 passed its 8 steps in 797 s, while the
release run went on beside it.

Not checked: DRC on the 299 windows that the deck did not draw; device-level LVS.

Release 1.1
-----------

Release 1.1 is commit db4b070 (tag ``mbr-1.1``), the commit that carries the fourth whole sign-off run's
record. ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of it with an empty build folder,
then ``make handoff`` and ``make check-views`` in the same checkout. The sign-off took 3,100 s at four jobs,
and the whole target 56.2 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1126 s
   PASS  power        4 of 4 items passed, 1659 s
   PASS  ir           2 of 2 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 2923 s
   PASS  mutants      2 of 2 items passed, 3100 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mbr: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: check-views FAILED, listed in signoff/pending
   own-checks: 8 passed, 1 failed, 0 pending rows out of place

The verdict is SIGNOFF PASS with the release bars. The record check held the release's figures to the bars
of ``runs/signoff.csv`` from the fourth whole run, now with the power among them, and every figure equalled
that run's: setup +37.8 ps and hold +10.9 ps, 84.87 mW, 1.2164% and 1.2803% of drop, 101,185 placed cells
counted by the check, 561,244 um of wire. The row of ``check-views`` in ``signoff/pending`` is the project's
own and did not count against the release.

``make check-views``, run again after ``make handoff``::

   check_timing_model: FAIL, ss/tt/ff, 1 faults, first: ss clock to output pix_valid clk fall max:
   model 599.57, design 598.46, off by +1.10
   check_abstract: PASS, 583 signal pins on their edges and layers, 1144 of 3432 M7 tracks free for the top
   level, VDD on M9, VSS on M9
   check_gds: PASS, top mbr, 11 macros as in the netlist (4 fakeram_256x64, 3 fakeregfile_128x64,
   4 fakeregfile_64x64), no withdrawn shape

Every view that the release note names was written, and the abstract and the three timing models were
byte-equal to the committed ``views/``. The guarded setup at ``m_axi_arready`` read 0.20 to 0.21 ps above
the block at every corner.

CI (``.ci/run`` with an empty HOME) on a clean clone of db4b070 passed its 8 steps in 699 s, while the
release run went on beside it.

Not checked: DRC on the 299 windows that the deck did not draw; device-level LVS.

Release 1.0
-----------

Release 1.0 is commit a64eb02 (tag ``mbr-1.0``). ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean
checkout of it with an empty build folder. It rebuilt synthesis, layout, GDS and the hand-off views, ran every
sign-off group with the release bars, which allow nothing open, and then the project's own checks. The sign-off
took 3,138 s at four jobs.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 1115 s
   ERROR power        0 of 1 items passed, 1626 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
   ERROR ir           0 of 1 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  mutants      2 of 2 items passed, 3138 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mbr (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults
   own-checks: check-macro-power FAILED
   own-checks: 7 passed, 1 failed

The verdict is SIGNOFF FAIL. A release allows no pending row, so the power and drop checks, which the command
stops on the locked limits' 0.0 mW for the 1R1W macros and which stand open in the third whole run, fail here.
Every other check passed, the record among them: the release's figures lie within the bars of
``runs/signoff.csv`` from the third whole run (slack, cells, wire length, area, rate), whose RTL, constraints,
flow and limits the release carries unchanged. The figures themselves were equal to the third run's (setup
+37.8 ps and hold +10.9 ps, 101,185 placed cells counted by the check, 561,244 um of wire).

``make handoff`` then ran in the same checkout and wrote every view that the release note names. The abstract
and the three timing models were byte-equal to the committed ``views/``. ``make check-views`` gave the same
result as on the third run's views: the abstract and GDS checks pass, and the timing model check fails at
``m_axi_arready`` (setup up to 7.18 ps short) and at ``pix_valid`` on SS (1.10 ps high), as the record
"Hand-off views against the routed block" explains.

CI (``.ci/run`` with an empty HOME) on a clean clone of a64eb02 passed its 8 steps in 802 s, while the release
run went on beside it, and in 757 s alone on commit 561798c, which adds only these records and log excerpts, against 1,178 s on
commit 979ac9a before the grid change on an earlier machine. The
wider M6 straps did not lengthen the CI's flow step (65 s to detailed placement).

Not checked: the drop under the locked limits; DRC on the 299 windows that the deck did not draw; device-level
LVS.
