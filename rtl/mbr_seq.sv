module mbr_seq
  import mbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,

  input  logic [15:0]           csr_pic_size,
  input  logic [1:0][15:5]      csr_stride,
  input  logic [3:0][2:0][31:5] csr_ref_base,
  input  logic                  err_clear,
  output logic                  err_clear_ack,

  output pic_t                  pic,
  output logic                  pic_start,
  input  logic                  mc_idle,

  output logic                  res_job_valid,
  input  logic                  res_job_ready,
  output res_job_t              res_job,

  output logic                  rec_job_valid,
  input  logic                  rec_job_ready,
  output rec_job_t              rec_job,

  output logic                  pred_job_valid,
  input  logic                  pred_job_ready,
  output pred_job_t             pred_job,

  input  logic                  slot_free,
  input  logic                  slot_free_id,

  input  logic                  fill_err,
  input  logic [31:0]           fill_err_addr,

  output logic                  busy,
  output logic                  rd_err,
  output logic [31:0]           err_addr,
  output logic [31:0]           mb_count
);

  // command skid buffer
  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        cmd_take;
  logic        pop;
  logic        head_clk;

  assign cmd_ready = !skid_valid;
  assign cmd_take = cmd_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= skid_valid || cmd_take;
      skid_valid <= 1'b0;
    end else if (cmd_take) begin
      skid_valid <= 1'b1;
    end
  end

  mbr_clock_gate u_head_gate (
    .clk     (clk),
    .en      (!head_valid || pop),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
    end else begin
      head_data <= cmd_data;
    end
  end

  // The skid register loads on cmd_valid, which arrives late from its port, so it keeps its hold
  // multiplexer rather than a gate.
  always_ff @(posedge clk) begin
    if (cmd_take && head_valid && !pop) begin
      skid_data <= cmd_data;
    end
  end

  // header fields
  logic [3:0] kind;
  logic [1:0] head_dir;
  logic       head_mv4;
  logic [5:0] head_cbp;
  logic [5:0] head_intra;
  logic [1:0] head_vectors;

  assign kind = head_data[63:60];
  assign head_cbp = head_data[21:16];
  assign head_dir = head_data[49:48];
  assign head_mv4 = head_data[50];

  // with no prediction every block is intra
  assign head_intra = head_data[27:22] | {6{head_dir == DIR_NONE}};

  always_comb begin
    if (head_dir == DIR_NONE) begin
      head_vectors = 2'd0;
    end else if (head_dir == DIR_BIDIR) begin
      head_vectors = 2'd2;
    end else if (head_mv4) begin
      head_vectors = 2'd3;
    end else begin
      head_vectors = 2'd1;
    end
  end

  // decode
  logic       in_vectors;
  logic [1:0] vectors_left;
  logic [1:0] vector_beat;
  logic       fill_slot;
  logic [1:0] slot_open;
  logic       slot_tail;
  logic       slot_head;
  logic       take_pic;
  logic       take_mb;
  logic       take_vector;
  logic       take_other;

  always_comb begin
    take_pic = 1'b0;
    take_mb = 1'b0;
    take_vector = 1'b0;
    take_other = 1'b0;
    if (head_valid) begin
      if (in_vectors) begin
        take_vector = 1'b1;
      end else if (kind == CMD_PICTURE) begin
        take_pic = slot_open == 2'b00 && mc_idle;
      end else if (kind == CMD_MACROBLOCK) begin
        take_mb = !slot_open[slot_tail];
      end else begin
        take_other = 1'b1;
      end
    end
  end

  assign pop = take_pic || take_mb || take_vector || take_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_vectors <= 1'b0;
      vectors_left <= 2'd0;
      vector_beat <= 2'd0;
      fill_slot <= 1'b0;
    end else if (take_mb) begin
      in_vectors <= head_vectors != 2'd0;
      vectors_left <= head_vectors;
      vector_beat <= 2'd0;
      fill_slot <= slot_tail;
    end else if (take_vector) begin
      in_vectors <= vectors_left != 2'd1;
      vectors_left <= vectors_left - 2'd1;
      vector_beat <= vector_beat + 2'd1;
    end
  end

  // slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= 2'b00;
      slot_tail <= 1'b0;
      slot_head <= 1'b0;
    end else begin
      if (take_mb) begin
        slot_open[slot_tail] <= 1'b1;
        slot_tail <= !slot_tail;
      end
      if (slot_free) begin
        slot_open[slot_free_id] <= 1'b0;
        slot_head <= !slot_free_id;
      end
    end
  end

  assign busy = |slot_open;

  // macroblock descriptors, one per slot
  logic [1:0][7:0]       desc_mb_x;
  logic [1:0][7:0]       desc_mb_y;
  logic [1:0][5:0]       desc_coded;
  logic [1:0][5:0]       desc_intra;
  logic [1:0][5:0][1:0]  desc_tt;
  logic [1:0][4:0]       desc_qindex;
  logic [1:0][1:0]       desc_qmode;
  logic [1:0]            desc_halfqp;
  logic [1:0][1:0]       desc_dir;
  logic [1:0]            desc_mv4;
  logic [1:0]            desc_overlap;
  logic [1:0][4:0][31:0] desc_vector;

  for (genvar s = 0; s < 2; s++) begin : g_descriptor
    logic        header_clk;
    logic [7:0]  slot_mb_x;
    logic [7:0]  slot_mb_y;
    logic [5:0]  slot_coded;
    logic [5:0]  slot_intra;
    logic [11:0] slot_tt;
    logic [4:0]  slot_qindex;
    logic [1:0]  slot_qmode;
    logic        slot_halfqp;
    logic [1:0]  slot_dir;
    logic        slot_mv4;
    logic        slot_overlap;

    // header fields
    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (take_mb && slot_tail == 1'(s)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk) begin
      slot_mb_x <= head_data[7:0];
      slot_mb_y <= head_data[15:8];
      slot_coded <= head_cbp;
      slot_intra <= head_intra;
      slot_tt <= head_data[39:28];
      slot_qindex <= head_data[44:40];
      slot_qmode <= head_data[46:45];
      slot_halfqp <= head_data[47];
      slot_dir <= head_dir;
      slot_mv4 <= head_mv4;
      slot_overlap <= head_data[51];
    end

    assign desc_mb_x[s] = slot_mb_x;
    assign desc_mb_y[s] = slot_mb_y;
    assign desc_coded[s] = slot_coded;
    assign desc_intra[s] = slot_intra;
    assign desc_tt[s] = slot_tt;
    assign desc_qindex[s] = slot_qindex;
    assign desc_qmode[s] = slot_qmode;
    assign desc_halfqp[s] = slot_halfqp;
    assign desc_dir[s] = slot_dir;
    assign desc_mv4[s] = slot_mv4;
    assign desc_overlap[s] = slot_overlap;

    // vector words, two for each beat and one in the third
    for (genvar k = 0; k < 3; k++) begin : g_beat
      localparam int WORDS = (k == 2) ? 1 : 2;

      logic                   beat_clk;
      logic [WORDS-1:0][31:0] beat_words;

      mbr_clock_gate u_gate (
        .clk     (clk),
        .en      (take_vector && fill_slot == 1'(s) && ((k == 2) ? vector_beat[1] : vector_beat == 2'(k))),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_words <= head_data[32*WORDS-1:0];
      end

      for (genvar w = 0; w < WORDS; w++) begin : g_word
        assign desc_vector[s][2*k + w] = beat_words[w];
      end
    end
  end

  // blocks still to issue, per stream and slot
  logic [1:0][5:0] res_mask;
  logic [1:0][5:0] rec_mask;
  logic [1:0][5:0] pred_mask;

  logic       res_slot;
  logic [2:0] res_blk;
  logic       res_found;
  logic       res_load;
  logic       rec_slot;
  logic [2:0] rec_blk;
  logic       rec_found;
  logic       rec_load;
  logic       pred_slot;
  logic [2:0] pred_blk;
  logic       pred_found;
  logic       pred_load;

  // a stream serves the older slot until its mask is empty, which keeps
  // order because the newer slot only opens after the older command is complete
  assign res_slot = (|res_mask[slot_head]) ? slot_head : !slot_head;
  assign rec_slot = (|rec_mask[slot_head]) ? slot_head : !slot_head;
  assign pred_slot = (|pred_mask[slot_head]) ? slot_head : !slot_head;

  always_comb begin
    res_found = 1'b0;
    res_blk = 3'd0;
    rec_found = 1'b0;
    rec_blk = 3'd0;
    pred_found = 1'b0;
    pred_blk = 3'd0;
    for (int b = 5; b >= 0; b--) begin
      if (res_mask[res_slot][b]) begin
        res_found = 1'b1;
        res_blk = 3'(b);
      end
      if (rec_mask[rec_slot][b]) begin
        rec_found = 1'b1;
        rec_blk = 3'(b);
      end
      if (pred_mask[pred_slot][b]) begin
        pred_found = 1'b1;
        pred_blk = 3'(b);
      end
    end
  end

  assign res_load = res_found && (!res_job_valid || res_job_ready);
  assign rec_load = rec_found && (!rec_job_valid || rec_job_ready);
  assign pred_load = pred_found && (!pred_job_valid || pred_job_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_mask <= '0;
      rec_mask <= '0;
      pred_mask <= '0;
    end else begin
      if (res_load) begin
        res_mask[res_slot][res_blk] <= 1'b0;
      end
      if (rec_load) begin
        rec_mask[rec_slot][rec_blk] <= 1'b0;
      end
      if (pred_load) begin
        pred_mask[pred_slot][pred_blk] <= 1'b0;
      end
      if (take_mb) begin
        res_mask[slot_tail] <= head_cbp;
        rec_mask[slot_tail] <= 6'h3f;
      end

      // prediction waits for the last vector beat
      if (take_vector && vectors_left == 2'd1) begin
        pred_mask[fill_slot] <= ~desc_intra[fill_slot];
      end
    end
  end

  // residual jobs
  logic res_job_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_job_valid <= 1'b0;
    end else if (res_load) begin
      res_job_valid <= 1'b1;
    end else if (res_job_ready) begin
      res_job_valid <= 1'b0;
    end
  end

  mbr_clock_gate u_res_job_gate (
    .clk     (clk),
    .en      (res_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (res_job_clk)
  );

  always_ff @(posedge res_job_clk) begin
    res_job.intra <= desc_intra[res_slot][res_blk];
    res_job.tt <= desc_tt[res_slot][res_blk];
    res_job.qindex <= desc_qindex[res_slot];
    res_job.qmode <= desc_qmode[res_slot];
    res_job.halfqp <= desc_halfqp[res_slot];
  end

  // reconstruction jobs
  logic rec_job_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_job_valid <= 1'b0;
    end else if (rec_load) begin
      rec_job_valid <= 1'b1;
    end else if (rec_job_ready) begin
      rec_job_valid <= 1'b0;
    end
  end

  mbr_clock_gate u_rec_job_gate (
    .clk     (clk),
    .en      (rec_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (rec_job_clk)
  );

  always_ff @(posedge rec_job_clk) begin
    rec_job.slot <= rec_slot;
    rec_job.blk <= rec_blk;
    rec_job.coded <= desc_coded[rec_slot][rec_blk];
    rec_job.intra <= desc_intra[rec_slot][rec_blk];
    rec_job.signed_out <= desc_intra[rec_slot][rec_blk] && desc_overlap[rec_slot];
    rec_job.last <= rec_blk == 3'd5;
  end

  // prediction jobs
  logic       pred_luma;
  logic       pred_four;
  logic       pred_bidir;
  logic [2:0] pred_fwd_index;
  logic [2:0] pred_bwd_index;
  logic       pred_job_clk;

  assign pred_luma = !pred_blk[2];
  assign pred_bidir = desc_dir[pred_slot] == DIR_BIDIR;
  assign pred_four = desc_mv4[pred_slot] && !pred_bidir;

  always_comb begin
    if (pred_luma) begin
      pred_fwd_index = pred_four ? {1'b0, pred_blk[1:0]} : 3'd0;
      pred_bwd_index = 3'd2;
    end else begin
      pred_fwd_index = pred_four ? 3'd4 : 3'd1;
      pred_bwd_index = 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_job_valid <= 1'b0;
    end else if (pred_load) begin
      pred_job_valid <= 1'b1;
    end else if (pred_job_ready) begin
      pred_job_valid <= 1'b0;
    end
  end

  // zero the backward vector unless bidirectional, because its descriptor
  // word was not written by this command
  mbr_clock_gate u_pred_job_gate (
    .clk     (clk),
    .en      (pred_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pred_job_clk)
  );

  always_ff @(posedge pred_job_clk) begin
    pred_job.slot <= pred_slot;
    pred_job.blk <= pred_blk;
    pred_job.mb_x <= desc_mb_x[pred_slot];
    pred_job.mb_y <= desc_mb_y[pred_slot];
    pred_job.dir <= desc_dir[pred_slot];
    pred_job.mv_fwd <= desc_vector[pred_slot][pred_fwd_index];
    pred_job.mv_bwd <= pred_bidir ? desc_vector[pred_slot][pred_bwd_index] : '0;
  end

  // picture parameters
  logic [7:0]       pic_width;
  logic [7:0]       pic_height;
  logic [15:5]      pic_luma_stride;
  logic [15:5]      pic_chroma_stride;
  logic [2:0][31:5] pic_fwd_base;
  logic [2:0][31:5] pic_bwd_base;
  logic [1:0]       pic_fwd_ref;
  logic [1:0]       pic_bwd_ref;
  logic             pic_rnd;
  logic [1:0]       head_fwd_ref;
  logic [1:0]       head_bwd_ref;
  logic             pic_clk;

  assign head_fwd_ref = head_data[2:1];
  assign head_bwd_ref = head_data[4:3];

  mbr_clock_gate u_pic_gate (
    .clk     (clk),
    .en      (take_pic),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pic_clk)
  );

  always_ff @(posedge pic_clk) begin
    if (rst) begin
      pic_width <= '0;
      pic_height <= '0;
      pic_luma_stride <= '0;
      pic_chroma_stride <= '0;
      pic_fwd_base <= '0;
      pic_bwd_base <= '0;
      pic_fwd_ref <= '0;
      pic_bwd_ref <= '0;
      pic_rnd <= 1'b0;
    end else begin
      pic_width <= csr_pic_size[7:0];
      pic_height <= csr_pic_size[15:8];
      pic_luma_stride <= csr_stride[0];
      pic_chroma_stride <= csr_stride[1];
      for (int p = 0; p < 3; p++) begin
        pic_fwd_base[p] <= csr_ref_base[head_fwd_ref][p];
        pic_bwd_base[p] <= csr_ref_base[head_bwd_ref][p];
      end
      pic_fwd_ref <= head_fwd_ref;
      pic_bwd_ref <= head_bwd_ref;
      pic_rnd <= head_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_start <= 1'b0;
    end else begin
      pic_start <= take_pic;
    end
  end

  always_comb begin
    pic.width_mb = pic_width;
    pic.height_mb = pic_height;
    pic.luma_stride = {pic_luma_stride, 5'd0};
    pic.chroma_stride = {pic_chroma_stride, 5'd0};
    for (int p = 0; p < 3; p++) begin
      pic.fwd_base[p] = {pic_fwd_base[p], 5'd0};
      pic.bwd_base[p] = {pic_bwd_base[p], 5'd0};
    end
    pic.fwd_ref = pic_fwd_ref;
    pic.bwd_ref = pic_bwd_ref;
    pic.rnd = pic_rnd;
  end

  // read error status
  logic clear_take;
  logic err_addr_clk;

  assign clear_take = err_clear != err_clear_ack;

  // the acknowledge follows the request in and out of reset, so each toggle
  // is taken once and a reset on either side raises no request
  always_ff @(posedge clk) begin
    err_clear_ack <= err_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_err <= 1'b0;
    end else if (fill_err) begin
      rd_err <= 1'b1;
    end else if (clear_take) begin
      rd_err <= 1'b0;
    end
  end

  // an error in the cycle of a clear counts as the first after it
  mbr_clock_gate u_err_addr_gate (
    .clk     (clk),
    .en      (fill_err && (!rd_err || clear_take)),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (err_addr_clk)
  );

  always_ff @(posedge err_addr_clk) begin
    if (rst) begin
      err_addr <= '0;
    end else begin
      err_addr <= fill_err_addr;
    end
  end

  // macroblocks out
  logic mb_count_clk;

  mbr_clock_gate u_mb_count_gate (
    .clk     (clk),
    .en      (slot_free),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (mb_count_clk)
  );

  always_ff @(posedge mb_count_clk) begin
    if (rst) begin
      mb_count <= '0;
    end else begin
      mb_count <= mb_count + 32'd1;
    end
  end

endmodule
