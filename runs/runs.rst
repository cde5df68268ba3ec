Runs
====

One row for each run that reached a new stage or decided something, in order. Slack is the worst at SS for setup
and the worst of SS and FF for hold, in ps, from the flow's own reports unless the stage says sign-off. Area is
standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synthesis, LANES = 4
     - synthesis
     - -31 (estimate)
     -
     -
     -
     -
     - 88,842
     - 13,835
     - Trial synthesis and the lane count
   * - synthesis, LANES = 3
     - synthesis
     - -39 (estimate)
     -
     -
     -
     -
     - 80,816
     - 12,748
     - Trial synthesis and the lane count
   * - placement
     - detailed placement
     - +16.8
     - 0
     -
     -
     -
     - 86,183
     - 14,767
     - First placement at 1.0 GHz
   * - clock tree, SRAM pins on far leaves
     - clock tree
     - -11.0
     -
     - -247
     -
     -
     - 91,510
     -
     - Clock tree and the SRAM clock pins
   * - clock tree, SRAM pins on near leaves
     - clock tree
     - +6.9
     - 0
     - +10.0
     -
     -
     - 93,562
     - 15,522
     - Clock tree and the SRAM clock pins
   * - route, macros off the M4 pitch
     - detailed route (stopped)
     -
     -
     -
     - 0
     - no pin access
     -
     -
     - Routing to a clean database
   * - route, abutted banks and side pins
     - detailed route
     -
     -
     -
     - 0
     - 15
     -
     -
     - Routing to a clean database
   * - route and ECO hold round
     - final database, GDS
     - +26.2
     - 0
     - +11.0
     - 0
     - 0
     - 95,596
     - 15,691
     - Routing to a clean database
   * - whole sign-off on the routed database
     - sign-off, SIGNOFF FAIL
     - +32.8
     - 0
     - -33.6 (removal, shift)
     - 0
     - 0
     - 97,152
     - 15,813
     - First whole sign-off run
   * - reset timing, SRAM leaf buffers, denser M5 (trial build)
     - final database
     - +28.8
     - 0
     - +10.5
     - 0
     - 0
     -
     -
     - First whole sign-off run
   * - IR-only sign-off, feed points on the pads' straps (trial database)
     - sign-off, ir only
     -
     -
     -
     -
     -
     -
     -
     - IR drop: the bump feed and the macro power
   * - workload at fetch latencies of 150 to 300 cycles, read queue 48 to 96 (simulation)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     -
     - Fetch latency and the read queue
   * - read queue 80, reset aligning stages, old outline
     - detailed route
     - +27.2
     - 0
     - +2.1 (before the ECO round)
     - 0
     - 0
     -
     -
     - Fetch latency and the read queue
   * - outline 219.672 x 169.560 um (54.0% at the floorplan)
     - final database, GDS
     - +25.0
     - 0
     - +11.6
     - 0
     - 0
     - 99,855
     - 16,374
     - Second whole sign-off run
   * - whole sign-off from a clean checkout (make signoff)
     - sign-off, SIGNOFF OPEN (ir)
     - +33.9
     - 0
     - +10.6
     - 0
     - 0
     - 101,519
     - 16,501
     - Second whole sign-off run
   * - power and drop sign-off checks under the new locked limits (routed database of 5b33bb0)
     - sign-off, power and ir only, SIGNOFF FAIL
     -
     -
     -
     -
     -
     -
     -
     - IR drop: where it is made, the estimate and the M6 grid
   * - stand-in drop run, grid as it was (routed database of 5b33bb0)
     - sign-off, power and ir only
     -
     -
     -
     -
     -
     - 101,519
     -
     - IR drop: where it is made, the estimate and the M6 grid
   * - grid trial, M6 0.576 um with four cut rows (scratch copy)
     - detailed route
     - +29.3
     - 0
     - +7.7
     - 0
     -
     - 99,532
     - 16,358
     - IR drop: where it is made, the estimate and the M6 grid
   * - grid trial, as above with M8 1.6 um (scratch copy)
     - detailed route
     - +30.1
     - 0
     - +7.4
     - 0
     -
     - 99,532
     - 16,358
     - IR drop: where it is made, the estimate and the M6 grid
   * - grid trial, as above with macro M5 straps at 1.08 um (scratch copy)
     - detailed route
     - +40.6
     - 0
     - +7.8
     - 0
     -
     - 100,173
     - 16,431
     - IR drop: where it is made, the estimate and the M6 grid
   * - wider M6 grid (2b4852a), stand-in drop run
     - sign-off, power and ir only
     - +29.3
     - 0
     - +11.0
     - 0
     -
     - 101,196
     -
     - IR drop: where it is made, the estimate and the M6 grid
   * - whole sign-off from a clean checkout of 7b438af (make signoff)
     - sign-off, SIGNOFF OPEN (power, ir)
     - +37.8
     - 0
     - +10.9
     - 0
     - 0
     - 101,196
     - 16,485
     - Third whole sign-off run
   * - hand-off views of 7b438af checked as the top level reads them (make check-views)
     - views
     -
     -
     -
     -
     -
     -
     -
     - Hand-off views against the routed block
   * - release run from a clean checkout of a64eb02 (make signoff SIGNOFF_FLAGS=--release)
     - sign-off, SIGNOFF FAIL (power, ir)
     - +37.8
     - 0
     - +10.9
     - 0
     - 0
     - 101,196
     - 16,485
     - Release 1.0
   * - power and drop sign-off checks under the changed locked limits (layout rebuilt from 729864b)
     - sign-off, power and ir only, both passed
     -
     -
     -
     -
     -
     - 101,196
     -
     - IR drop: where it is made, the estimate and the M6 grid
   * - timing models with the guard-band at m_axi_arready (make guard-band-figures, make check-views)
     - views
     -
     -
     -
     -
     -
     -
     -
     - Timing models: guard-band at m_axi_arready
   * - whole sign-off from a clean checkout of c9b9420 (make signoff SIGNOFF_FLAGS=--record)
     - sign-off, SIGNOFF PASS; own checks 8 of 9 (check-views at pix_valid)
     - +37.8
     - 0
     - +10.9
     - 0
     - 0
     - 101,196
     - 16,485
     - Fourth whole sign-off run
   * - release run from a clean checkout of db4b070, mbr-1.1 (make signoff SIGNOFF_FLAGS=--release, make handoff, make check-views)
     - sign-off, SIGNOFF PASS with the release bars; own checks 8 of 9 (check-views at pix_valid)
     - +37.8
     - 0
     - +10.9
     - 0
     - 0
     - 101,196
     - 16,485
     - Release 1.1
   * - SRAM clock gates on the feed net of the nearest leaf buffer (first attempt)
     - global route
     - +42.6
     - 0
     - +10.1
     - 0
     -
     - 100,392
     - 16,418
     - Clock tree and the SRAM clock pins
   * - SRAM clock gates fed by a twin of the leaf's feed buffer, to GDS
     - GDS
     - +23.0
     - 0
     - +11.9
     - 0
     - 0 (router)
     - 101,155
     - 16,488
     - Clock tree and the SRAM clock pins
   * - timing models of release 1.2, guard-band at m_axi_rlast (make guard-band-figures, make check-views)
     - views
     -
     -
     -
     -
     -
     -
     -
     - Timing models: guard-band at m_axi_arready
   * - whole sign-off from a clean checkout of e95fc46 (make signoff SIGNOFF_FLAGS=--record)
     - sign-off, SIGNOFF PASS; own checks 10 of 10
     - +27.3
     - 0
     - +11.7
     - 0
     - 0
     - 101,155
     - 16,488
     - Fifth whole sign-off run
   * - release run from a clean checkout of c38e2d7, mbr-1.2 (make signoff SIGNOFF_FLAGS=--release, make handoff, make check-views)
     - sign-off, SIGNOFF PASS with the release bars; own checks 10 of 10
     - +27.3
     - 0
     - +11.7
     - 0
     - 0
     - 101,155
     - 16,488
     - Releases
   * - sign-off run of release 1.2 from a clean checkout of c38e2d7 with the current lock (make signoff), for the power table by clocking class
     - sign-off, SIGNOFF FAIL on the lock alone (a testbench file added after c38e2d7)
     - +27.3
     - 0
     - +11.7
     - 0
     - 0
     - 101,155
     - 16,488
     - Power by group and unit, section "Register clocking (release 1.2)"
   * - flow of the gated RTL, 8acd5be (make build/mbr/final.gds, make gate-timing, make macro-clocks)
     - GDS
     - +23.8
     - 0
     - +10.9
     - 0
     - 0
     - 88,962
     - 15,447
     - Clock tree and the SRAM clock pins, section "Register clock gates (release 1.3)"
   * - whole sign-off from a clean checkout of 7c12178 (make signoff SIGNOFF_FLAGS=--record)
     - sign-off, SIGNOFF PASS; own checks 11 of 13
     - +28.4
     - 0
     - +9.4
     - 0
     - 0
     - 88,962
     - 15,447
     - Sixth whole sign-off run
   * - release run from a clean checkout of 5ec87aa, mbr-1.3 (make signoff SIGNOFF_FLAGS=--release, make handoff, make check-views)
     - sign-off, SIGNOFF PASS with the release bars; own checks 11 of 13
     - +28.4
     - 0
     - +9.4
     - 0
     - 0
     - 88,962
     - 15,447
     - Releases
   * - outline of release 1.4 with the chains of release 1.3 (location order), scratch run at four threads
     - global route
     - +41.0
     - 0
     - +10.1
     - 0
     -
     - 85,564
     - 15,167
     - Outline and scan order (release 1.4)
   * - chains by gate, stripes cut by the groups' centres, scratch run at four threads
     - detailed placement, stopped
     - -66.7
     - -91.8
     -
     -
     -
     - 76,341
     - 14,218
     - Outline and scan order (release 1.4)
   * - chains by gate in location stripes, groups by centre, flops by height, scratch run at four threads
     - global route
     - +20.7
     - 0
     - +10.7
     - 0
     -
     - 82,481
     - 14,938
     - Outline and scan order (release 1.4)
   * - the same, stitched again after the tree by leaf buffer, scratch run at four threads
     - global route
     - +27.4
     - 0
     - +11.1
     - 0
     -
     - 82,404
     - 14,934
     - Outline and scan order (release 1.4)
   * - chains by gate, groups by their lowest flops, flops by height (make build/mbr/final.gds)
     - GDS
     - +29.8
     - 0
     - +12.5
     - 0
     - 0
     - 81,661 at global route
     - 14,877 at global route
     - Outline and scan order (release 1.4)
   * - chains by gate, groups by their lowest flops, nearest flop first, dda549a (make build/mbr/final.gds, make gate-timing, make macro-clocks)
     - GDS
     - +29.8
     - 0
     - +12.5
     - 0
     - 0
     - 83,108
     - 15,018
     - Outline and scan order (release 1.4)
   * - sign-off groups slack, clocks, electrical, placement, grid, routing, power, ir and goals on that build (signoff run --only)
     - sign-off, SIGNOFF FAIL on ir (feed points of the old die) and goals (no bench run)
     - +34.0
     - 0
     - +12.3
     - 0
     -
     - 83,108
     - 15,018
     - Seventh whole sign-off run
   * - sign-off ir alone on the same build, with the feed points of the new die (signoff run --only ir)
     - sign-off ir, PASS
     -
     -
     -
     -
     -
     -
     -
     - Seventh whole sign-off run
   * - whole sign-off from a clean checkout of dde35d2 (make signoff SIGNOFF_FLAGS=--record)
     - sign-off, SIGNOFF PASS; own checks 13 of 14
     - +34.0
     - 0
     - +12.3
     - 0
     - 0
     - 83,108
     - 15,018
     - Seventh whole sign-off run
   * - release run from a clean checkout of 0bf6665, mbr-1.4 (make signoff SIGNOFF_FLAGS=--release, make handoff, make check-views)
     - sign-off, SIGNOFF PASS with the release bars; own checks 13 of 14
     - +34.0
     - 0
     - +12.3
     - 0
     - 0
     - 83,108
     - 15,018
     - Releases
   * - release 1.4 rebuilt from a clean checkout (make build/mbr/final.gds); final.def byte-equal to the release run's
     - GDS
     - +29.8
     - 0
     - +12.5
     - 0
     - 0
     - 83,108
     - 15,018
     - Clock-tree ECO (release 1.5)
   * - leaf sizes on release 1.4's arrivals, tree flavour only and with SLVT (make eco-sizes ECO_FLAVOURS=L, make eco-sizes)
     - sizes computed, fetch leaves at best +15.3 and +10.1 ps
     -
     -
     -
     -
     -
     -
     -
     - Clock-tree ECO (release 1.5)
   * - ECO of 22 leaves on release 1.4's routed layout, 1eb4780 (make build/mbr_eco1/final.gds, make eco-timing)
     - GDS
     - +10.4
     - 0
     - +12.0
     - 0
     - 0
     - 83,108
     - 15,019
     - Clock-tree ECO (release 1.5)
   * - sign-off frozen, slack and clocks on that ECO (signoff run --only)
     - sign-off, SIGNOFF PARTIAL, 3 passed
     - +12.0
     - 0
     - +11.3
     -
     -
     -
     -
     - Clock-tree ECO (release 1.5)
   * - whole sign-off of the ECO from a clean checkout of 1eb4780 (make signoff SIGNOFF_FLAGS=--record)
     - sign-off, SIGNOFF PASS of mbr_eco1; own checks 16 of 18
     - +12.0
     - 0
     - +11.3
     - 0
     - 0
     - 83,108
     - 15,019
     - Clock-tree ECO (release 1.5)
   * - release run of release 1.5 from a clean checkout of 719faac (make signoff SIGNOFF_FLAGS=--release, make handoff, make check-views)
     - sign-off, SIGNOFF PASS of mbr_eco1 with the release bars; own checks 16 of 18
     - +12.0
     - 0
     - +11.3
     - 0
     - 0
     - 83,108
     - 15,019
     - Releases
   * - functional ECO 2 on release 1.5's routed layout (``make build/mbr_eco2/final.odb``, 80d8bad)
     - ECO, routed
     - +11.0
     - 0
     - +12.0
     - 0
     - 0
     - 83,123
     - 15,020
     - Functional ECO: reset entry (release 1.6)
   * - whole sign-off of ECO 2 from a clean checkout of 80d8bad (make signoff SIGNOFF_FLAGS=--record)
     - sign-off, SIGNOFF PASS of mbr_eco2; own checks 16 of 18
     - +12.4
     - 0
     - +11.3
     - 0
     - 0
     - 83,123
     - 15,020
     - Functional ECO: reset entry (release 1.6)
   * - 162 draws of picture placement and vectors for each motion of the Sizing table, at 250 and 100 cycles (simulation, ``make sizing``, eb2278a)
     - RTL simulation
     -
     -
     -
     -
     -
     -
     -
     - Fetch latency and the read queue
   * - planted fault ``csr_w_full_reset`` against the testbenches of ``mbr`` and ``mbr_eco2`` at de73369, and of ``mbr`` at d55a68e (``signoff run --only faults``)
     - RTL simulation; caught, caught, not caught
     -
     -
     -
     -
     -
     -
     -
     - Planted faults
