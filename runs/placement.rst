First placement at 1.0 GHz
==========================

Synthesis at LANES = 3, scan swap, power grid, global placement, scan stitching and detailed placement ran on the
floorplan of the plan, sized from the synthesized area with each flop counted at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 215.568 x 166.320 um (aspect 1.30)
   * - Utilization at the floorplan, after placement
     - 54.0%, 55.7%
   * - Placed cells, cell area
     - 86,183, 14,766.6 um2
   * - Scan flops, chains
     - 21,631 on 16 chains; the four synchronizer flops are off the chains
   * - SLVT share
     - 3.8%
   * - Setup WNS, TNS at SS (placement estimate)
     - +16.8 ps, 0

Worst slack by group, from the detailed placement's report:

.. code-block:: text

   group cache banks read                241.4 ps  g_bank[1].u_bank.u_macro/rd_out[58] -> rot_data[2]
   group cache to lanes                   33.2 ps  rot_data[22] -> g_lane[0].u_lane.hin_sum[2][6]
   group engine into transpose banks     214.6 ps  u_itx_row.row_index[1] -> g_bank[3] wdata_in[45]
   group transpose banks to engine       426.4 ps  g_bank[0] rdata_out[40] -> u_transpose.col_data[24]
   group quantizer multipliers            16.9 ps  u_iq.level_step[0] -> u_iq.product_value[112]
   group column engine multiplies         21.2 ps  u_itx_col.pair_value[44] -> u_itx_col.half_value[87]
   group core ports in                    37.7 ps  m_axi_arready -> u_mc.u_fetch.unsent[6]
   group core ports out                   82.3 ps  u_core_reset_sync.sync_stage2 -> m_axi_rready

Three faults were found and fixed on the way.

Reset bound in synthesis
   The first constraints bounded rst_n and cfg_rst_n with set_max_delay to every endpoint. Synthesis does not
   propagate case analysis through the scan_mode bypass of the synchronizers, so the bound reached the ready outputs
   and every synchronous reset, and the clock read 233 ps missed at cfg_clk (cfg_rst_n to s_axil_arready). The
   bound now ends at the asynchronous pins of registers only, and the estimate came to 50 ps missed.

Power grid without M7 straps
   The grid generator joins only neighbouring layers of one grid, so M6 to M9 stacks were never made with M8 straps
   in the same grid, and it refused every stack next to the reserved-track obstructions. The grid is now one grid
   up to M9 with single-column via stacks whose M9 straps are centred between two free M7 tracks, a second grid
   adds M8 between them, and the obstructions go in after the grid.

Scan ports in the early sign-off
   The early run failed sdc with clocked delays on scan_in and scan_out in functional mode, which has no budget for
   them, and failed constrained without them. Functional mode now bounds them by one core period with a written
   reason, and shift mode times them at 3.0 ns.

Not run at this stage: clock tree, routing, extraction and the fast corner.
