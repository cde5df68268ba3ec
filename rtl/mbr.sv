module mbr
  import mbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [63:0]  coef_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_done;
  logic core_rst_early_done;
  logic core_open;
  logic cfg_rst_done;
  logic cfg_rst_early_done;
  logic cfg_open;
  logic rst;
  logic cfg_rst;

  mbr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode      (scan_mode),
    .rst_early_done (core_rst_early_done),
    .rst_done       (core_rst_done)
  );

  mbr_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode      (scan_mode),
    .rst_early_done (cfg_rst_early_done),
    .rst_done       (cfg_rst_done)
  );

  assign rst = !core_rst_done;
  assign cfg_rst = !cfg_rst_done;

  // ready and valid outputs close at once when a reset port asserts, and open only once the
  // clock-aligned reset has ended
  assign core_open = core_rst_early_done && core_rst_done;
  assign cfg_open = cfg_rst_early_done && cfg_rst_done;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // control registers
  logic [15:0]           csr_pic_size;
  logic [1:0][15:5]      csr_stride;
  logic [3:0][2:0][31:5] csr_ref_base;
  logic                  err_clear;
  logic                  err_clear_ack;
  logic                  rd_err;
  logic [31:0]           err_addr;
  logic                  busy;
  logic [31:0]           mb_count;
  logic                  csr_awready;
  logic                  csr_wready;
  logic                  csr_arready;

  mbr_csr u_csr (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (csr_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (csr_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (csr_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .csr_pic_size   (csr_pic_size),
    .csr_stride     (csr_stride),
    .csr_ref_base   (csr_ref_base),
    .err_clear      (err_clear),
    .err_clear_ack  (err_clear_ack),
    .core_in_reset  (rst),
    .rd_err         (rd_err),
    .err_addr       (err_addr),
    .busy           (busy),
    .mb_count       (mb_count)
  );

  assign s_axil_awready = csr_awready && cfg_open;
  assign s_axil_wready = csr_wready && cfg_open;
  assign s_axil_arready = csr_arready && cfg_open;

  // sequencer
  pic_t      pic;
  logic      pic_start;
  logic      mc_idle;
  logic      seq_cmd_ready;
  logic      res_job_valid;
  logic      res_job_ready;
  res_job_t  res_job;
  logic      rec_job_valid;
  logic      rec_job_ready;
  rec_job_t  rec_job;
  logic      pred_job_valid;
  logic      pred_job_ready;
  pred_job_t pred_job;
  logic      slot_free;
  logic      slot_free_id;
  logic      fill_err;
  logic [31:0] fill_err_addr;

  mbr_seq u_seq (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (seq_cmd_ready),
    .cmd_data       (cmd_data),
    .csr_pic_size   (csr_pic_size),
    .csr_stride     (csr_stride),
    .csr_ref_base   (csr_ref_base),
    .err_clear      (err_clear),
    .err_clear_ack  (err_clear_ack),
    .pic            (pic),
    .pic_start      (pic_start),
    .mc_idle        (mc_idle),
    .res_job_valid  (res_job_valid),
    .res_job_ready  (res_job_ready),
    .res_job        (res_job),
    .rec_job_valid  (rec_job_valid),
    .rec_job_ready  (rec_job_ready),
    .rec_job        (rec_job),
    .pred_job_valid (pred_job_valid),
    .pred_job_ready (pred_job_ready),
    .pred_job       (pred_job),
    .slot_free      (slot_free),
    .slot_free_id   (slot_free_id),
    .fill_err       (fill_err),
    .fill_err_addr  (fill_err_addr),
    .busy           (busy),
    .rd_err         (rd_err),
    .err_addr       (err_addr),
    .mb_count       (mb_count)
  );

  assign cmd_ready = seq_cmd_ready && core_open;

  // residual path
  logic         queue_coef_ready;
  logic         cq_valid;
  logic         cq_ready;
  logic [127:0] cq_data;
  logic         blk_space;
  logic         blk_start;
  logic         iq_valid;
  logic [95:0]  iq_data;
  logic [2:0]   iq_row;
  logic [1:0]   iq_tt;
  logic         row_valid;
  logic [127:0] row_data;
  logic [2:0]   row_index;
  logic         row_four_high;
  logic         res_release;
  logic         col_valid;
  logic [127:0] col_data;
  logic [2:0]   col_index;
  logic         col_four_high;
  logic         res_valid;
  logic [127:0] res_data;
  logic [2:0]   res_index;

  mbr_coef_queue u_coef_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_ready (queue_coef_ready),
    .coef_data  (coef_data),
    .cq_valid   (cq_valid),
    .cq_ready   (cq_ready),
    .cq_data    (cq_data)
  );

  assign coef_ready = queue_coef_ready && core_open;

  mbr_iq u_iq (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_job_valid (res_job_valid),
    .res_job_ready (res_job_ready),
    .res_job       (res_job),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_data       (cq_data),
    .blk_space     (blk_space),
    .blk_start     (blk_start),
    .iq_valid      (iq_valid),
    .iq_data       (iq_data),
    .iq_row        (iq_row),
    .iq_tt         (iq_tt)
  );

  mbr_itx_row u_itx_row (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .iq_valid      (iq_valid),
    .iq_data       (iq_data),
    .iq_row        (iq_row),
    .iq_tt         (iq_tt),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_index     (row_index),
    .row_four_high (row_four_high)
  );

  mbr_transpose u_transpose (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .blk_start     (blk_start),
    .blk_space     (blk_space),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_index     (row_index),
    .row_four_high (row_four_high),
    .res_release   (res_release),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .col_index     (col_index),
    .col_four_high (col_four_high)
  );

  mbr_itx_col u_itx_col (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .col_index     (col_index),
    .col_four_high (col_four_high),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_index     (res_index)
  );

  // prediction path
  logic        mc_rready;
  logic        pb_wr_en;
  logic [6:0]  pb_wr_addr;
  logic [63:0] pb_wr_data;
  logic        pb_wr_done;
  logic [15:0] pb_ready;
  logic        pb_rd_en;
  logic [6:0]  pb_rd_addr;
  logic [63:0] pb_rd_data;
  logic        pb_rel_en;
  logic [3:0]  pb_rel_idx;

  mbr_mc u_mc (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pic            (pic),
    .pic_start      (pic_start),
    .pred_job_valid (pred_job_valid),
    .pred_job_ready (pred_job_ready),
    .pred_job       (pred_job),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (mc_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .mc_idle        (mc_idle),
    .fill_err       (fill_err),
    .fill_err_addr  (fill_err_addr),
    .pb_wr_en       (pb_wr_en),
    .pb_wr_addr     (pb_wr_addr),
    .pb_wr_data     (pb_wr_data),
    .pb_wr_done     (pb_wr_done)
  );

  assign m_axi_rready = mc_rready && core_open;

  mbr_pred_buf u_pred_buf (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pb_wr_en   (pb_wr_en),
    .pb_wr_addr (pb_wr_addr),
    .pb_wr_data (pb_wr_data),
    .pb_wr_done (pb_wr_done),
    .pb_ready   (pb_ready),
    .pb_rd_en   (pb_rd_en),
    .pb_rd_addr (pb_rd_addr),
    .pb_rd_data (pb_rd_data),
    .pb_rel_en  (pb_rel_en),
    .pb_rel_idx (pb_rel_idx)
  );

  // reconstruction and output
  logic recon_pix_valid;

  assign pix_valid = recon_pix_valid && core_open;

  mbr_recon u_recon (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_job_valid (rec_job_valid),
    .rec_job_ready (rec_job_ready),
    .rec_job       (rec_job),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_index     (res_index),
    .res_release   (res_release),
    .pb_ready      (pb_ready),
    .pb_rd_en      (pb_rd_en),
    .pb_rd_addr    (pb_rd_addr),
    .pb_rd_data    (pb_rd_data),
    .pb_rel_en     (pb_rel_en),
    .pb_rel_idx    (pb_rel_idx),
    .pix_valid     (recon_pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .slot_free     (slot_free),
    .slot_free_id  (slot_free_id)
  );

endmodule
