# design and kit
set design mbr
set kit_dir build/kit
set site asap7sc7p5t
set rc_script $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set tracks_script $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set constraints constraints/mbr_layout.sdc
set corners {ss SS ff FF}

# cells
# The same cells are barred as in synthesis, so that repair brings in no weak cell, no flop
# without a scan twin and no clock gate of its own.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# floorplan: outline
# The die is sized from the synthesized cell area with the scan flops swapped in, plus the
# macros, at the target utilization and aspect. The floorplan reports the core that these give.
set target_utilization 54.0
set target_aspect 1.3
set die_width 212.328
set die_height 164.160
set core_margin_x 1.080
set core_margin_y 1.080

# floorplan: macros
# Rows narrower than 14 um get no tap, so every gap beside a macro is either closed by the
# halos or at least 14 um of rows wide.
set macro_halo 2.0
set least_row_width 14.0
# Stacked macros stand apart by this much, since their M4 edge shapes break spacing when they abut.
set macro_stack_gap 0.48
set cache_channel 19.980
set transpose_channel 30.240
set buffer_inset 20.088

# floorplan: pins
# Each interface takes the stretch of its edge nearest the unit behind it, as shares of the edge.
# A stretch that would reach a macro standing on its edge ends at the macro's halo instead, named
# by the macro's key below.
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5}
set pin_regions {
    left   {0.14 0.36} {cmd_*}
    left   {0.38 0.64} {coef_*}
    right  {0.28 0.72} {pix_*}
    top    {0.02 rc0} {m_axi_*}
    bottom {0.04 tp0} {s_axil_* irq}
    bottom {0.45 0.55} {clk rst_n cfg_clk cfg_rst_n}
    bottom {tp2 0.96} {scan_*}
}
# The command and coefficient pins stand beside the coefficient queue on the west edge, and their
# routes cross its 8.4 um width above M4, as the floorplan has had them since the freeze.
set pin_crossed_macros {cq0 cq1}

# floorplan: routing
# The top level takes every third M7 track over the whole block for its own routes.
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_layer M7
set reserved_every 3

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# M5 and M6 form the lower mesh at the platform's own pitch, M8 and M9 a dense upper one. The M9
# straps are placed by the reserved M7 tracks and the M8 straps by the M6 straps (flow/pdn.tcl),
# so their pitches keep to those. The block's own design target is 1.6% of drop from feed points
# on M9, one for each rail every 50 um, which the estimate in flow/ir.tcl checks.
set rail_width 0.018
# M5 straps stand at half the platform's pitch, so the M1 and M2 rails carry a cell's current
# over 1.35 um at most.
set m5_width 0.120
set m5_pitch 2.700
set m5_offset 0.300
# M6 straps are twice the platform's width. At the worst macro the M6 straps and the stacks from
# M6 to M9 made over two thirds of the drop, and the wider strap halves the first and takes four
# cut rows in each stack, where 0.288 um took two.
set m6_width 0.576
set m6_pitch 5.400
set m6_offset 0.513
set m8_width 0.900
set m8_pitch 5.400
set m9_width 2.200
set m9_pitch 6.528
# The macros' own straps are wider than the core's, since each SRAM draws 3 to 4 mW through its
# M4 bars and was the worst point on both rails.
set macro_m5_width 0.216
set macro_m5_pitch 2.160
set macro_grid_halo 1.0
# The deck wants 45 nm between V6 cuts and 57 nm between V8 cuts, which pdngen's default arrays
# do not keep.
set stack_cut_pitch 0.114
set stack_rows 4

# power grid: drop estimate
# Ohms a square from the platform's wire values and widths, ohms a cut for the vias.
set ir_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
set ir_power_table build/signoff/mbr/power/instances.tsv
set ir_activity 0.1
set ir_supply 0.7
# The sign-off check feeds each point as a square as wide as an M9 strap.
set ir_source_size 2.2
set ir_target_pct 1.6

# scan
# Every flop but the two stages of each reset synchronizer is swapped, since those have an
# asynchronous clear that no scan flop offers.
set scan_enable scan_en
set scan_keep_out {*sync_stage1* *sync_stage2*}
set scan_chains 16
set scan_control_chain 15
# Free flops are stitched in location clusters of one leaf buffer's load, 21 flops on average in
# the routed tree of release 1.3.
set scan_cluster_size 20

# placement
set place_density 0.62

# clock tree
# Clock wires are estimated as M5, where the tree is routed, in place of the platform's lumped
# value of about 51 ohm/um, which overstates insertion delay and so the hold buffers.
set cts_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 40
set cts_max_slew 60
# The SRAM clock gates are sized up after synthesis: the macros' clock pins load 25 fF, which the
# smallest gate drives in about 170 ps at SS and the largest in about 35, as a leaf buffer does.
set cts_macro_gate ICGx8DC_ASAP7_75t_L
set macro_gate_count 18
set cts_fix_buffer BUFx4_ASAP7_75t_L
set cts_least_sinks 10

# clock tree: repair
# Hold is padded past the 8 ps of uncertainty, since a block timed inside the chip reads hold a
# few picoseconds worse than alone.
set setup_margin 10
set hold_margin 10

# routing
# Detailed routing starts only if setup on the global routes is within route_least_wns (ps).
set route_layers M2-M7
set route_adjustment 0.25
set route_least_wns -20
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# eco
# Repairs applied to the routed database: none, setup, hold or both. Extracted wires left hold
# at FF 6.4 ps, under the 10 ps margin, so hold gets a round.
set eco_repair hold
