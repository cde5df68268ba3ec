Outline and scan order (release 1.4)
====================================

Release 1.4 keeps the RTL, macros, constraints and clock structure of release 1.3 and changes two things in the
layout: the outline is sized again at 54% for the gated netlist, and the scan chains are stitched so that the
flops below one clock gate stay together. Both were judged at placement and global route before detailed
routing, against the databases of release 1.3's release run (commit 5ec87aa). Figures of the flow are from the
logs of each stage and from ``make gate-timing`` (one corner a session). The sign-off figures of the same layout
are in the record "Seventh whole sign-off run".

Outline
-------

The cells after scan of release 1.3 (13,783.4 um2) and the eleven macros (4,588.0 um2) need a core of 34,021 um2
at 54.0%. At 1.3:1 that is 210.3 x 161.8 um, and with the 1.08 um margins and the width in steps of four sites
(0.216 um) and the height in steps of four rows (1.08 um), the die is 212.328 x 164.160 um (1.293:1, 34,855.8
um2). The core is 210.168 x 162.000 um (34,047.2 um2), so the floorplan reads 54.0%.

The macros are placed by the same rules from the new core edges. The cache row moves 7.3 um west with the east
core edge (RC0 at x = 104.4 um), the transpose block 3.7 um with the centre, and the coefficient queue and the
prediction buffer by half the height. With the old stretch of 0.02 to 0.50 the fetch pins would have reached
106.2 um, past RC0's west side, so that stretch now ends at RC0's halo (102.4 um). The floorplan's new check on
stretches also found the control port stretch (to 0.40 of the south edge) and the scan stretch (from 0.60)
reaching the halos of the transpose columns TP0 and TP2, on the old outline as well, so they end and start at
those halos.

.. code-block:: text

   figure pins_top_m_axi_*             4.247-102.408 um, 175 pins
   figure pins_bottom_s_axil_*         8.493-80.684 um, 107 pins
   figure pins_bottom_scan_*           131.644-203.835 um, 34 pins
   figure die_um                       212.328 x 164.160
   figure core_area_um2                34047.2
   figure utilization_pct              54.0
   figure reserved_tracks              1106 of 3318 M7 tracks
   figure m9_offset_um                 1.144

The M9 straps take their offset from the new core, the feed grid gives 15 VDD bumps (108 points on the straps
under their pads) and 16 VSS bumps (120 points), and ``make power-sources`` wrote them into the sign-off
configuration. The tap rule and the other floorplan checks held without a change of the spacing settings.

Scan order
----------

In release 1.3 the chains were stitched by location after global placement: each of the 15 core chains takes a
vertical stripe of flops, climbs its west half and comes down its east half. Neighbours on a chain then often hang
below different clock gates, and after the tree below different leaf buffers. Only 5,913 of the 22,599 links
joined two flops on one leaf net, and the shift paths that cross two subtrees took most of the hold buffers.

The stripes are kept, and inside each stripe the flops are now grouped by the driver of their clock pin at
stitching time, a register gate or the clock port. The free flops of a stripe are split into location clusters
of 20 flops by halving the longer side, about one leaf buffer's load (21 flops a leaf in release 1.3's routed
tree). Groups are split between the two halves of the stripe by their centres, joined up the west half and
down the east half by their lowest flops, and each group is walked from the flop nearest the end of the chain so
far, each time to the nearest flop left. The last group is walked back from its lowest flop, where the chain
ends.

Four orders were run on the new outline to global route, then the chosen one to the routed block. The first
variant cut the stripes by the groups' centres instead of by location. That spread the groups of wide
registers over narrow stripes, gave 175.1 mm of scan links at stitching, and placement ended 66.7 ps short at
SS, so it was stopped there. Stitching again after the tree by leaf buffer (the alternative that the plan
allows) gave the fewest links across leaf nets but no fewer hold buffers, and was not kept, since the chains
that the CI layout check holds at placement would then not be the chains that are handed off.

.. list-table::
   :header-rows: 1

   * - Order (new outline but the first row)
     - Links on one leaf
     - Link length (mm)
     - Setup SS placed / GR (ps)
     - Hold buffers after the tree (SI)
     - Hold buffers at global route (SI)
     - Hold buffers routed (SI)
   * - release 1.3, location order, old outline
     - 5,913
     - 49.6
     - +20.7 / +21.1
     - 7,146 (3,267)
     - 9,424 (4,943)
     - 11,083 (6,472)
   * - location order
     - 6,075
     - 49.5
     - +11.9 / +41.0
     - 5,872 (2,954)
     - 8,137 (4,904)
     -
   * - by gate, groups in stripe order by centre, flops by height
     - 18,441
     - 81.4
     - -38.1 / +20.7
     - 3,483 (175)
     - 5,054 (389)
     -
   * - the same, stitched again after the tree by leaf buffer
     - 20,616
     - 74.1
     - -38.1 / +27.4
     - 3,420 (161)
     - 5,017 (404)
     -
   * - by gate, joined by lowest flops, flops by height
     - 18,445
     - 82.0
     - -33.8 / +24.0
     - 2,655 (202)
     - 4,179 (502)
     - 4,982 (850)
   * - by gate, joined by lowest flops, nearest flop first (kept)
     - 19,652
     - 54.0
     - +21.4 / +23.4
     - 3,046 (306)
     - 4,558 (605)
     - 5,758 (1,273)

A hold buffer is counted on SI when every path through it and the hold buffers after it ends at a scan flop's
SI pin, and as functional otherwise. Setup is the flow's worst at SS after detailed placement and after the
repair at global route. The runs of the second to the fourth row were made at four threads and the others at
eight; the kept order gives the same figures at both.

Walking the groups in height order put every flop of a tall group in a zigzag across its stripe and made the
links 66% longer than the location order, and the long scan nets on the flops' outputs slowed placement by
45 ps at SS before repair. Walking each group nearest flop first brought the links to 54.0 mm, 9% above release
1.3, and placement back to +21.4 ps. Routed, it carries 5,758 hold buffers against 11,083 in release 1.3 and
8,984 in release 1.2, 1,273 of them on SI paths against 6,472. The order without the nearest-flop walk routed
with 776 fewer hold buffers, but its 28 mm more of scan links load the flops' outputs in functional mode as well
and cost 55 ps at placement, so the nearest-flop walk was kept. Both routed at +29.8 ps at SS. The 15 core chains hold 1,477 or 1,478 flops and the control chain 455, as
before, and both ends of every chain lie within 58.5 um (the transpose stack's reach from the south edge) of the
chain's lowest flop.

Judged before detailed routing
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - utilization at the floorplan
     - 50.5%
     - 54.0%
   * - utilization placed (cells, taps and macros)
     - 52.2%
     - 55.7%
   * - setup WNS placed, SS / hold FF (ps, before the tree)
     - +20.7 / -22.0
     - +21.4 / -22.0
   * - setup WNS at global route after repair, SS / hold FF (ps)
     - +21.1 / +10.0
     - +23.4 / +11.0
   * - cache banks through the rotate into the lanes, setup SS at global route (ps)
     - +275.3
     - +298.7
   * - engines into the transpose macros, setup SS / hold FF at global route (ps)
     - +110.0 / +10.5
     - +119.8 / +16.3
   * - transpose macros into the engines, setup SS at global route (ps)
     - +402.5
     - +444.5
   * - worst register gate enable, setup SS at global route (ps)
     - +48.3
     - +49.8
   * - global route overflow
     - 0
     - 0
   * - router's demand against derated capacity, all layers (M3, M4)
     - 21.4% (26.8%, 33.1%)
     - 22.4% (30.4%, 31.4%)
   * - router's tightest area
     - 99%, (125.4, 161.9) um, over RC0
     - 98%, (118.6, 156.2) um, over RC0
   * - global route wire length (mm)
     - 698.5
     - 679.4
   * - cells at global route
     - 87,303
     - 81,908

The router's congestion tables were taken by a global route with ``-verbose`` from each release's clock tree
database, with the flow's layer adjustment (the flow's own stage now prints them). The tightest area of both
lies over the west cache bank RC0 near the north edge, where the fetch wires cross the bank above M4, at 98% of
what detailed routing can fill, and no area is above 100%. The incremental route after the repair at global route
first left an overflow of 85 tracks, which its own reroute cleared. At global route every long path of the floorplan
has more slack on the smaller die. Detailed routing then ended with no violation and no antenna, and the routed block is timed
at +29.8 ps setup at SS and +12.5 ps hold at FF by the flow after the ECO round.

.. code-block:: text

   gate-timing global_route ss: enable_setup_ps 49.8  setup_wns_ps 23.4  cache_read_setup_ps 298.7
       transpose_write_setup_ps 119.8  hold_buffers 4558  hold_buffers_scan 605  scan_links_on_one_leaf 19652
       scan_link_length_um 54038

The layout picture of the new outline is ``doc/layout.png``.

Not checked
-----------

The congestion was read from the router's tables and its tightest area, not from a picture of each cell's use.
The second and third orders of the table were not taken to detailed routing.
