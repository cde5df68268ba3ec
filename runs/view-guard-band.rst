Timing models: guard-band at m_axi_arready
==========================================

The timing models as the layout tool writes them read the setup at ``m_axi_arready`` short of the block,
because the writer leaves out the full adders' arc from ``CON`` to ``SN``, which the worst setup path from
that input takes twice (record "Hand-off views against the routed block"). A top level that reads only the
Liberty would time that input optimistically. ``make handoff`` now raises the two setup tables of that port
(rising and falling data) in each corner's model by a guard-band, keeps the model as written in
``build/mbr/handoff/unguarded/``, and writes a comment at each raised table. The figures below were taken on
the routed database rebuilt from commit 729864b, whose layout and models equal those of the release 1.0
(the models as written are byte-equal to the committed views of a64eb02).

Shortfall across the table
--------------------------

``make guard-band-figures`` times the block's own setup at ``m_axi_arready`` at every clock and data slew of
the model's table and at the midpoints between them (15 by 15 points, both data edges, one corner a
session), and compares it with the table as written::

   corner port             edge  at 0 ps    least     most  most above 0 ps
   ff     m_axi_arready    fall    3.369    3.038    3.476  +0.107 (clock 20 ps, data 239.818 ps)
   ff     m_axi_arready    rise    4.411    4.079    4.497  +0.086 (clock 20 ps, data 239.818 ps)
   ss     m_axi_arready    fall    7.176    6.666    7.265  +0.089 (clock 225.808 ps, data 120 ps)
   ss     m_axi_arready    rise    0.847    0.333    0.920  +0.073 (clock 225.808 ps, data 120 ps)
   tt     m_axi_arready    fall    4.965    4.556    5.054  +0.089 (clock 10 ps, data 239.835 ps)
   tt     m_axi_arready    rise    4.692    4.287    4.799  +0.107 (clock 225.477 ps, data 239.835 ps)

The shortfall is the delay of the two left-out adder arcs, so it hardly moves with the port's slew. At the
constraints' slew (0 ps, no driver) it is the figure that ``make check-views`` reported. Across the table it
rises at most 0.107 ps above that figure, and falls up to 0.51 ps below it, at the midpoints where the
table's linear reading errs on the safe side.

Margin and guard-band
---------------------

The margin is the largest rise, 0.107 ps, rounded up to the next 0.1 ps, so 0.2 ps. The tables hold
values to 0.01 ps, which the rounding also covers. The guard-band of each table is its shortfall at 0 ps plus
the margin, rounded up to 0.01 ps, and it stands in ``mk/backend.mk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising data
     - Falling data
   * - SS
     - +1.05 ps
     - +7.38 ps
   * - TT
     - +4.90 ps
     - +5.17 ps
   * - FF
     - +4.62 ps
     - +3.57 ps

The model is then no more than 0.2 ps pessimistic at the constraints' slew and is not optimistic at any
point of its table that was timed. The SS rising table, 0.85 ps short, was within the 1 ps bound as written
and is raised too, since the bound for a guarded arc allows no optimism. Hold at the same port was within
0.003 ps at every corner and needs no guard-band. The worst optimistic hold of any port is 0.55 ps at
``m_axi_rvalid`` and ``m_axi_rlast`` (FF, falling), within the 1 ps bound, and is not guarded.

Check
-----

``make check-views`` reads the three guarded models and holds each guarded arc to at least the block's
figure and at most the block's figure plus the margin and the 1 ps tolerance. Every other arc keeps the
1 ps bound both ways. On the guarded models::

   ss,setup guarded,m_axi_arready,clk fall,117.150,116.946,+0.204,yes
   ss,setup guarded,m_axi_arready,clk rise,118.160,117.958,+0.202,yes
   tt,setup guarded,m_axi_arready,clk fall,72.350,72.145,+0.205,yes
   tt,setup guarded,m_axi_arready,clk rise,74.460,74.252,+0.208,yes
   ff,setup guarded,m_axi_arready,clk fall,52.990,52.789,+0.201,yes
   ff,setup guarded,m_axi_arready,clk rise,55.390,55.180,+0.210,yes
   check_timing_model: FAIL, ss/tt/ff, 1 faults, first: ss clock to output pix_valid clk fall max:
   model 599.57, design 598.46, off by +1.10

The check was run on bad inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - the three models as written, without the guard-band
     - ``check_timing_model: FAIL, ss/tt/ff, 7 faults, first: ss setup guarded m_axi_arready clk fall: model
       109.77, design 116.95, off by -7.18``, with the SS rising table (-0.85 ps) among the faults
   * - the TT model with +6.20 ps on the rising table in place of +4.90
     - ``check_timing_model: FAIL, tt, 1 faults, first: tt setup guarded m_axi_arready clk rise: model 75.76,
       design 74.25, off by +1.51``
   * - a guard-band for a port that the model lacks
     - ``guard_band: FAIL, 0 pins cmd_nope in the model``, exit 1

Clock to output at pix_valid
----------------------------

The SS model's late clock to output at ``pix_valid`` (falling) stays 1.10 ps above the block. With every
derate removed from the constraints the model and the block still differ by 1.05 ps, and at each load point
of the table (0.62, 5.76 and 46.08 fF) the model is 1.08 ps (falling) and 0.90 ps (rising) above the block's
arrival at the port, while the early arc is exact at the same points (411.87 against 411.872 ps). So the
offset is neither the derate nor the table's interpolation. Ten cells in the shape of that path, with net
loads in place of parasitics and none of the block's constraints, show the same: the late arc is 0.76 to
0.81 ps high at every load and slew and the early arc exact. The case and its output are in ``tools/``. The
offset is a fixed amount for each stage and grows with the internal nets' load. The writer has no option that
changes it, so the miss stays listed in ``signoff/pending`` with a reason that starts with ``tool:``. It errs
on the safe side. Across all 448 late arcs at SS the offset is 0.1 to 1.1 ps, most between 0.4 and 0.7 ps.

Not checked: the setup of the guarded port at slews beyond the table's last point, and the correlation of
each port's offset with its path depth.

Release 1.2
-----------

The layout of release 1.2 (flow of d7bffb7, views of e95fc46) gives other paths from the AXI read inputs. The
guard-band was derived again with ``make guard-band-figures``, run once with both ``m_axi_arready`` and
``m_axi_rlast`` listed in ``VIEW_GUARD_BAND``::

   corner port             edge  at 0 ps    least     most  most above 0 ps
   ff     m_axi_arready    fall   -0.003   -0.211    0.124  +0.127 (clock 234.435 ps, data 15 ps)
   ff     m_axi_arready    rise    0.000   -0.207    0.128  +0.128 (clock 0 ps, data 15 ps)
   ff     m_axi_rlast      fall    0.001   -0.207    0.088  +0.087 (clock 234.435 ps, data 239.681 ps)
   ff     m_axi_rlast      rise    0.000   -0.208    0.049  +0.049 (clock 234.435 ps, data 15 ps)
   ss     m_axi_arready    fall   -0.005   -0.356    0.129  +0.135 (clock 2.5 ps, data 60 ps)
   ss     m_axi_arready    rise   -0.002   -0.364    0.174  +0.176 (clock 2.5 ps, data 239.702 ps)
   ss     m_axi_rlast      fall   -0.120   -0.481   -0.027  +0.093 (clock 2.5 ps, data 120 ps)
   ss     m_axi_rlast      rise   -0.001   -0.362    0.042  +0.043 (clock 2.5 ps, data 15 ps)
   tt     m_axi_arready    fall   -0.004   -0.287    0.137  +0.141 (clock 234.732 ps, data 30 ps)
   tt     m_axi_arready    rise   -0.003   -0.286    0.134  +0.137 (clock 234.732 ps, data 30 ps)
   tt     m_axi_rlast      fall   -0.124   -0.407    0.183  +0.307 (clock 234.732 ps, data 239.694 ps)
   tt     m_axi_rlast      rise    1.032    0.739    1.127  +0.095 (clock 234.732 ps, data 239.694 ps)

The worst setup path from ``m_axi_arready`` no longer passes a full adder's ``CON`` to ``SN`` arc, and its
tables are within 0.005 ps of the block at zero slew, so they carry no guard-band in release 1.2. The rising
table of ``m_axi_rlast`` at TT reads 1.03 ps short. Its worst path runs through the fetch unit's count of
outstanding reads (``u_mc.u_fetch.outstanding[4]``) and takes the left-out arc once (``_141082_/CON`` to
``SN``, 16.7 ps at TT). At SS and FF the worst path from that input avoids the arc, and those tables are within
0.12 ps. That table alone is raised, by its shortfall at zero slew plus the margin of 0.2 ps, to +1.23 ps
(the rounding to the table's 0.01 ps is downward here, and the smallest excess over the block anywhere in the
table is still +0.10 ps). The margin of 0.2 ps covers the table's largest rise above its zero-slew figure,
0.095 ps.

``make check-views`` then passes on all three models, 7,464 figures within 1 ps and 0.01 fF::

   tt,setup guarded,m_axi_rlast,clk rise,84.150,83.953,+0.197,yes
   ss,setup,m_axi_arready,clk fall,102.510,102.506,+0.004,yes
   ss,clock to output,pix_valid,clk fall max,609.936,609.513,+0.423,yes
   check_timing_model: PASS, ss/tt/ff, 7464 figures within 1.0 ps and 0.01 fF, worst setup +0.66 ps
   (ss s_axil_araddr[2]), ...  setup guarded +0.20 ps (tt m_axi_rlast)

The clock-to-output at ``pix_valid``, 1.10 ps above the block in release 1.1, reads +0.31 to +0.54 ps on this
layout at every corner, within the bound, although the writer's fixed offset per stage of a late path
(record "Hand-off views against the routed block") is still there. Its row in the list of open items is
removed.

Not guarded, and within the 1 ps bound: the TT falling table of ``m_axi_rlast``, up to 0.18 ps short at its
slowest slews, and the tables of ``m_axi_arready``, up to 0.17 ps short at some slews. A top level that
times these inputs at slow slews reads them up to 0.18 ps optimistic.
