Clock-tree ECO (release 1.5)
============================

Release 1.4 signed off with a clock skew of 39.2 ps and a spread of the port registers about their mean of
28.4 ps at SS (release 1.3: 26.0 and 14.8 ps). The ECO resizes late leaf buffers on release 1.4's routed layout,
which ``make`` rebuilds byte for byte from a clean checkout (``final.def`` equal to the one of release 1.4's
release run), and keeps its outline, pins, scan chains and every other cell. It is the stage script
``flow/eco_clock.tcl`` with the table ``flow/eco1_cells.tsv``, run by ``make`` into ``build/mbr_eco1`` and signed
off under ``signoff/mbr_eco1.toml``. There is no RTL or testbench change, so ``eco/`` holds no patch for it.

The clock targets of the sign-off are met: skew 23.4 ps (at most 30) and port spread 11.8 ps (at most 20), with
setup and hold positive in both modes at every corner and no path off the moved flops more than 2 ps below
release 1.4. The leaf target is missed. Five leaves below ``clkbuf_6_7__f_clk`` stay 8.2 to 10.2 ps after the
mean and ``clkbuf_leaf_166_clk`` 5.3 ps, against -5 to +5 ps, after the three sizing attempts below. The miss
stands in ``signoff/pending`` under ``check-clock-leaves``. When this record was written release 1.4 stayed the
latest release; the layout was then released as 1.5 with the miss listed (run record "Releases", section "Release
1.5").

Figures at SS are from the sign-off's own arrivals (``scripts/clock_leaves.py`` on ``timing/func/SS/sta.tsv``),
where each register's arrival lies halfway between its early and late arrival. The flow's figures (``make
eco-timing``, one corner a session) take the same measure on the flow's extraction and read up to 1.2 ps later
on these leaves.

Cause
-----

The fetch buffer's data flops (``buffer_data``, 512, and ``low_half``, 128) load from the read data port and keep
their hold multiplexers, so they hang on the free tree. They sit on 27 leaves. Before the change 19 of them
arrived more than 5 ps after the mean at SS, from +5.2 to +27.4 ps.

The four latest leaves and ``clkbuf_leaf_152_clk`` hang with ``clkbuf_leaf_151_clk`` (four flops of the cache's
rotate register and one of a lane) on ``clkbuf_6_7__f_clk``, a BUFx12f. That buffer is driven by the trunk ``clkbuf_5_1_0_clk``, a
BUFx4 whose only other load is the twin buffer of the prediction buffer's SRAM clock gates. On the ECO's layout
the trunk's input sees the clock 97.0 ps before the mean, ``clkbuf_6_7__f_clk``'s input 50.4 ps before, and
the leaves' inputs 16.6 ps before, so the leaf stage has 21.6 ps to reach the band's upper edge and a BUFx6f or
BUFx12f leaf with 26 flops takes about 27 ps. The other 14 late leaves hang on four other parents and are late
by their own BUFx4 stage, and all but ``clkbuf_leaf_166_clk`` (+5.3 ps) reach the band.

Sizing
------

``make eco-sizes`` reads the start layout with the sign-off's own parasitics of it (``make start-timing``, the
sign-off's ``slack`` group under ``signoff/mbr.toml``) and the functional constraints, so that its arrivals equal
the sign-off's within 0.1 ps. A candidate is a leaf of the fetch groups more than 5 ps after the mean or any leaf
more than 15 ps from it (22 leaves, among them ``clkbuf_leaf_151_clk`` at +17.0 ps and the two leaves below the
reconstruction job gate at +15.7 and +15.5 ps), and only a buffer that drives registers alone is tried. Each
candidate in turn tries every buffer of the ladder and keeps the one that brings its parent net's candidates
nearest the band, with ten times the worst miss of -5 to +5 ps plus the sum of the misses of 0 to 5 ps as the
cost, until no candidate changes. Three attempts were made.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells offered
     - Leaves below ``clkbuf_6_7__f_clk`` (computed)
     - Result
   * - 1, ``make eco-sizes ECO_FLAVOURS=L``
     - the tree's own flavour (LVT), BUFx4 to BUFx24
     - +12.3 to +15.3 ps (151 at +14.3)
     - all other fetch leaves at -1.7 to +7.7 ps, the gate's two leaves left at +15.8 ps
   * - 2, one size for all five fetch leaves
     - BUFx6f to BUFx16f, LVT and SLVT
     - at best +6.9 to +10.7 ps (BUFx12f SLVT)
     - ``clkbuf_leaf_151_clk`` pushed to +23.3 ps, past 15 ps, by the heavier net
   * - 3, ``make eco-sizes`` (kept)
     - LVT, and SLVT where it gains more than 0.5 ps of the group's miss
     - +7.8 to +10.1 ps (151 at +9.4)
     - the other fetch leaves at -1.6 to +4.9 ps, the gate's two leaves at +11.7 and +11.6 ps

A larger leaf loads the same parent net and delays its siblings. A BUFx12f in place of ``clkbuf_leaf_155_clk``
alone brings that leaf to about +5 ps on the flow's extraction, but with its four siblings sized the same all
five stay at +11.3 to +15.4 ps in LVT. A larger ``clkbuf_6_7__f_clk`` makes the six later still (BUFx16f with
BUFx12f leaves: +12.6 to +23.9 ps against +11.3 to +22.9), because its BUFx4 driver then slows more than it
gains. The trunk alone would move the six into the band (BUFx8: -3.5 to -5.5 ps), but it
takes the prediction buffer's SRAM gates 13 ps earlier with them (its twin from -14.3 to -27.3 ps), which the
plan rules out (DR39), and it was not applied. Attempt 2 was a probe of the same session's commands outside the
flow and is not kept as a script.

The faster flavour is taken only at leaves: 13 of the 22 cells are SLVT. SLVT cells stay 3.8% of the block's
cells. Across corners the SLVT leaves keep less of their gain at FF, where the fetch leaves land +0.9 to +10.4 ps
after the mean on the flow's figures (release 1.4: +1.3 to +16.0).

The ECO table
-------------

``flow/eco_clock.tcl`` stops before it changes anything if a named instance is missing or is not of its old
cell, seen on two bad tables (the run record "Own checks on bad inputs", section "Clock-tree ECO").

.. code-block:: text

   clkbuf_leaf_155_clk     BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_SL   +27.4 ps   +9.9 ps
   clkbuf_leaf_154_clk     BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_SL   +26.9      +9.4
   clkbuf_leaf_153_clk     BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_SL   +26.8     +10.2
   clkbuf_leaf_156_clk     BUFx4_ASAP7_75t_L   BUFx6f_ASAP7_75t_SL   +26.0      +8.6
   clkbuf_leaf_152_clk     BUFx8_ASAP7_75t_L   BUFx12f_ASAP7_75t_SL  +20.4      +8.2
   clkbuf_leaf_151_clk     BUFx8_ASAP7_75t_L   BUFx6f_ASAP7_75t_SL   +17.0      +9.0   (not a fetch leaf)
   clkbuf_leaf_0__023473_  BUFx4_ASAP7_75t_L   BUFx4_ASAP7_75t_SL    +15.7     +11.6   (reconstruction job gate)
   clkbuf_leaf_1__023473_  BUFx4_ASAP7_75t_L   BUFx4_ASAP7_75t_SL    +15.5     +11.5   (reconstruction job gate)
   clkbuf_leaf_163_clk     BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_SL   +14.6      +1.5
   clkbuf_leaf_160_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_SL    +14.0      +3.6
   clkbuf_leaf_165_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_SL    +13.3      +4.4
   clkbuf_leaf_162_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_SL    +12.3      +2.4
   clkbuf_leaf_161_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_SL    +12.2      +2.3
   clkbuf_leaf_166_clk     BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_L    +11.6      +5.3
   clkbuf_leaf_158_clk     BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_L     +9.3      +2.1
   clkbuf_leaf_159_clk     BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_L     +8.4      +1.1
   clkbuf_leaf_157_clk     BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_L     +8.2      +1.1
   clkbuf_leaf_164_clk     BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_L     +7.6      +1.9
   clkbuf_leaf_142_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_L      +6.4      +0.3
   clkbuf_leaf_143_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_L      +6.2      +0.2
   clkbuf_leaf_144_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_L      +5.4      -0.6
   clkbuf_leaf_167_clk     BUFx4_ASAP7_75t_L   BUFx5_ASAP7_75t_L      +5.2      -0.9

The last two columns are the leaf's mean offset at SS before and after, signed off. ``clkbuf_leaf_166_clk`` was
computed at +4.9 ps on the start's wires and lands at +5.3 ps once its nets are routed again. No path into or
out of the moved flops needed a cell sized or a hold buffer, so the table holds the leaves alone.

Placement and routing
---------------------

The fillers are taken out, the cells are swapped, and every other instance is locked while the detailed placer
legalizes the resized ones. Seven kept their origin. Fifteen did not fit, since the tree's leaves sit between
packed cells, and moved to the nearest free site, 0.05 to 2.5 um (``clkbuf_leaf_165_clk``). They are under the
frozen table's ``except`` with that reason. The 28 nets on the resized cells' pins (the leaf nets, their five
parent nets and the gate's net) lose their wires and are routed again, incrementally, without
``-allow_congestion``, so an overflow would have stopped the stage. Detailed routing ended with 0 violations and
0 antenna violations, and the fillers went back.

.. code-block:: text

   figure eco_changes                  22
   figure eco_cells_moved              15
   figure eco_nets_rerouted            28
   figure router_violations            0
   figure antenna_violations           0

Judged at global route
----------------------

The change was judged on the ECO's global routes before detailed routing, with the rerouted nets on their
global routes and every other net on the start layout's extraction (``make eco-timing``). Flow figures, in ps:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Release 1.4
     - ECO, global route
     - ECO, routed
   * - fetch leaves from the mean, latest / earliest
     - +28.1 / -1.4
     - +11.8 / -0.1
     - +10.5 / -0.9
   * - clk leaves from the mean, latest / earliest
     - +28.1 / -11.3
     - +13.7 / -11.1
     - +13.1 / -11.1
   * - leaves more than 15 ps from the mean
     - 9
     - 0
     - 0
   * - port registers' spread
     - 22.2
     - 16.2
     - 15.5
   * - setup / hold, worst of the block
     - +29.8 / +29.4
     - +11.3 / +29.4
     - +10.4 / +29.4

The fetch paths at every corner, setup and hold slack in ps (flow figures):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.4, SS / TT / FF
     - ECO global route, SS / TT / FF
     - ECO routed, SS / TT / FF
   * - ``m_axi_rdata`` into the fetch flops, setup
     - +62.2 / +185.0 / +237.0
     - +48.0 / +178.4 / +249.5
     - +46.2 / +177.3 / +248.6
   * - ``m_axi_rlast`` into the fetch flops, setup
     - +38.4 / +153.1 / +202.2
     - +24.2 / +146.8 / +214.6
     - +23.2 / +146.4 / +214.4
   * - any path into the fetch flops, setup
     - +34.6 / +153.1 / +202.2
     - +11.3 / +139.8 / +210.2
     - +10.4 / +139.4 / +209.9
   * - any path into the fetch flops, hold
     - +40.2 / +24.5 / +13.2
     - +41.3 / +25.1 / +13.7
     - +39.9 / +23.6 / +12.0
   * - fetch flops into the cache banks, setup
     - +419.1 / +591.7 / +689.6
     - +418.6 / +591.3 / +689.3
     - +419.1 / +591.7 / +689.6
   * - fetch flops into the cache banks, hold
     - +106.6 / +52.8 / +22.0
     - +94.4 / +44.8 / +15.7
     - +92.9 / +43.9 / +15.4

The worst path into the fetch flops is ``m_axi_rvalid`` to ``low_half[86]`` through the fill control, whose leaf
(``clkbuf_leaf_163_clk``) moved 13 ps earlier. Its setup stays positive at every corner, so no cell on it was
sized. The worst hold is a scan link from ``buffer_data[1][109]`` to ``low_half[109]``, at +12.0 ps at FF. Global
route and the routed layout agree within 2.1 ps on every figure, so detailed routing went ahead.

Signed off
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit ``1eb4780`` inside the project's tree with
an empty build folder. It rebuilt release 1.4's routed layout, the ECO and the hand-off views, ran the whole
sign-off of ``mbr_eco1`` at four jobs in 3,146 s, and then the own checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 396 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 22 changes
   PASS  slack        45 of 45 items passed, 1135 s
   PASS  clocks       16 of 16 items passed, 2334 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mbr_eco1: 30 passed; not applicable: antenna, levels, faults, record
   goals cells_resized 22 (at most 22), cells_removed 0 (at most 0), cells_added 0 (at most 0)
   goals clock_skew_ns 0.023373 (at most 0.03), port_skew_ns 0.011777 (at most 0.02)
   port_skew/func/SS/clk 0.011777 ns, u_mc.u_fetch.buffer_data[0][243]$_DFFE_PP_/CLK at 0.2576, mean 0.2458
   clock_leaves: FAIL, 6 of 27 group leaves outside -5 .. +5 ps, worst clkbuf_leaf_153_clk at +10.18 ps

The frozen check found no change in ports, pins, pin order, outline, logic, placement or clock tree beyond the 22
leaves named under ``except``, and counted 22 cells resized, 15 moved, none added or removed and 28 nets
rerouted. ``[[rebuilt]]`` held the committed abstract and timing models equal to the ECO's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4 (release run, 0bf6665)
     - ECO (1eb4780)
   * - clock skew, port registers' spread, SS
     - 39.2, 28.4 ps
     - 23.4, 11.8 ps
   * - fetch leaves from the mean, SS
     - -1.2 to +27.4 ps, 19 of 27 above +5
     - -0.9 to +10.2 ps, 6 of 27 above +5
   * - clock insertion (mean), slew at TT
     - 246.1 ps, 42.0 ps
     - 245.8 ps, 42.0 ps
   * - setup slack, func, SS / TT / FF
     - +34.0 / +147.9 / +202.8 ps
     - +12.0 / +139.4 / +202.9 ps
   * - hold slack, func, SS / TT / FF
     - +29.4 / +18.9 / +12.3 ps
     - +29.4 / +18.9 / +11.3 ps
   * - shift setup, hold, removal at SS / FF
     - +3.35 ns, +12.3 ps, +79.8 / +32.7 ps
     - +3.35 ns, +11.3 ps, +79.3 / +32.7 ps
   * - power at the workload, own / sign-off figure
     - 34.98 / 54.98 mW (clock 4.41 mW)
     - 35.00 / 55.00 mW (clock 4.43 mW)
   * - drop VDD, VSS
     - 0.7386%, 0.8221%
     - 0.7386%, 0.8224%
   * - cell area, routed wire, vias
     - 15,018.3 um2, 509.69 mm, 871,208
     - 15,018.8 um2, 509.71 mm, 871,264
   * - DRC, LVS, coverage, mutants
     - 0 beyond stock, clean, 100/100%, 29 of 30 and 20 of 20 (seventh run)
     - the same
   * - SLVT share (own check)
     - 3.77%
     - 3.79%

The worst setup at SS and TT and the worst hold at FF now lie on the moved flops' paths: ``m_axi_rvalid`` to
``low_half[86]`` (+12.0 ps, release 1.4 +35.3 ps) and the scan link from ``buffer_data[1][109]`` to
``low_half[109]`` (+11.3 ps at FF). Off those paths ``make check-eco-timing`` found no endpoint more than 2 ps
below release 1.4, and the block's worst hold off them stays +12.3 ps at FF (``u_iq.iq_data[12]``).

Own checks: 16 of 18 passed. ``check-clock-leaves`` failed on the leaf target and ``check-views`` on the same 24
setup arcs at ``s_axil_araddr[2]`` to ``[5]`` as release 1.4 (6.98 to 17.47 ps above the block, the model
writer's joint-input rule), both listed in ``signoff/pending``. The abstract, footprint, scan description, scan
shift, GDS, address arcs and every testbench check passed.

Not run
-------

The top level has not read the new abstract or timing models. The SLVT leaves were not checked against the kit's
variation data, which the kit does not provide. Attempt 2 has no script in the project. Release 1.4's own
configuration ran only its ``slack`` group on the rebuilt layout this time (``make start-timing``, the reference of
``make check-eco-timing``), and its whole run is the release run of 1.4. No release run was made for this record,
since the leaf target is missed; the release run of 719faac followed, with the miss listed (run record "Releases",
section "Release 1.5").
