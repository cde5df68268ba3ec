rtl/mbr_pkg.sv
rtl/mbr_clock_gate.sv
rtl/mbr_reset_sync.sv
rtl/mbr_rf1r1w64x64.sv
rtl/mbr_rf1r1w128x64.sv
rtl/mbr_sram_sp256x64.sv
rtl/mbr_coef_queue.sv
rtl/mbr_iq.sv
rtl/mbr_itx_row.sv
rtl/mbr_transpose.sv
rtl/mbr_itx_col.sv
rtl/mbr_recon.sv
rtl/mbr_refcache.sv
rtl/mbr_fetch.sv
rtl/mbr_mc_filter.sv
rtl/mbr_mc_lane.sv
rtl/mbr_mc.sv
rtl/mbr_pred_buf.sv
rtl/mbr_seq.sv
rtl/mbr_csr.sv
rtl/mbr.sv
