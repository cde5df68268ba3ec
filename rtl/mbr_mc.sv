module mbr_mc
  import mbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  pic_t         pic,
  input  logic         pic_start,

  input  logic         pred_job_valid,
  output logic         pred_job_ready,
  input  pred_job_t    pred_job,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         mc_idle,
  output logic         fill_err,
  output logic [31:0]  fill_err_addr,

  output logic         pb_wr_en,
  output logic [6:0]   pb_wr_addr,
  output logic [63:0]  pb_wr_data,
  output logic         pb_wr_done
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int QUEUE = 80;
  localparam int FILLS = 48;

  // block under address setup, one or two passes
  logic      job_valid;
  pred_job_t job;
  logic      job_bidir;
  logic      job_luma;
  logic      launched_first;
  logic      launched_second;
  logic      launch;
  logic      prep_valid;
  logic      prep_take;
  logic      setup_done;
  logic      job_clk;

  assign pred_job_ready = !job_valid;
  assign job_bidir = job.dir == DIR_BIDIR;
  assign job_luma = !job.blk[2];
  assign launch = job_valid && !prep_valid && (!launched_first || (job_bidir && !launched_second));

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      launched_first <= 1'b0;
      launched_second <= 1'b0;
    end else begin
      if (pred_job_valid && pred_job_ready) begin
        job_valid <= 1'b1;
      end else if (setup_done) begin
        job_valid <= 1'b0;
      end
      if (setup_done) begin
        launched_first <= 1'b0;
        launched_second <= 1'b0;
      end else if (launch) begin
        launched_first <= 1'b1;
        launched_second <= launched_first;
      end
    end
  end

  mbr_clock_gate u_job_gate (
    .clk     (clk),
    .en      (pred_job_valid && pred_job_ready),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= pred_job;
  end

  // window corner, before clamping
  mv_t                vector;
  logic               use_backward;
  logic [1:0]         plane;
  logic [12:0]        origin_x;
  logic [12:0]        origin_y;
  logic               s1_valid;
  logic               s1_pass;
  logic signed [17:0] s1_x;
  logic signed [17:0] s1_y;
  logic signed [17:0] s1_x_max;
  logic signed [17:0] s1_y_max;
  logic [31:0]        s1_base;
  logic [10:0]        s1_stride;
  logic [1:0]         s1_slot;
  logic [1:0]         s1_fx;
  logic [1:0]         s1_fy;
  logic               s1_clk;

  assign vector = (job_bidir && launched_first) ? job.mv_bwd : job.mv_fwd;
  assign use_backward = job.dir == DIR_BACKWARD || (job_bidir && launched_first);
  assign plane = job_luma ? 2'd0 : (job.blk[0] ? 2'd2 : 2'd1);
  assign origin_x = job_luma ? {1'b0, job.mb_x, 4'd0} + {9'd0, job.blk[0], 3'd0} : {2'b0, job.mb_x, 3'd0};
  assign origin_y = job_luma ? {1'b0, job.mb_y, 4'd0} + {9'd0, job.blk[1], 3'd0} : {2'b0, job.mb_y, 3'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= launch;
    end
  end

  mbr_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (launch),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_pass <= launched_first;
    s1_x <= 18'(origin_x) + 18'(vector.x >>> 2) - (job_luma ? 18'sd1 : 18'sd0);
    s1_y <= 18'(origin_y) + 18'(vector.y >>> 2) - (job_luma ? 18'sd1 : 18'sd0);
    s1_x_max <= job_luma ? 18'({pic.width_mb, 4'd0}) + 18'(PAD - 11) : 18'({pic.width_mb, 3'd0}) + 18'(PAD - 9);
    s1_y_max <= job_luma ? 18'({pic.height_mb, 4'd0}) + 18'(PAD - 11) : 18'({pic.height_mb, 3'd0}) + 18'(PAD - 9);
    s1_base <= use_backward ? pic.bwd_base[plane] : pic.fwd_base[plane];
    s1_stride <= job_luma ? pic.luma_stride[15:5] : pic.chroma_stride[15:5];
    s1_slot <= use_backward ? pic.bwd_ref : pic.fwd_ref;
    s1_fx <= vector.x[1:0];
    s1_fy <= vector.y[1:0];
  end

  // clamp into the padded plane
  logic               s2_valid;
  logic               s2_pass;
  logic signed [17:0] s2_x;
  logic signed [13:0] s2_y;
  logic [31:0]        s2_base;
  logic [10:0]        s2_stride;
  logic [1:0]         s2_slot;
  logic [1:0]         s2_fx;
  logic [1:0]         s2_fy;
  logic               s2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  mbr_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_pass <= s1_pass;
    s2_x <= (s1_x < -18'(PAD)) ? -18'(PAD) : (s1_x > s1_x_max) ? s1_x_max : s1_x;
    s2_y <= 14'((s1_y < -18'(PAD)) ? -18'(PAD) : (s1_y > s1_y_max) ? s1_y_max : s1_y);
    s2_base <= s1_base;
    s2_stride <= s1_stride;
    s2_slot <= s1_slot;
    s2_fx <= s1_fx;
    s2_fy <= s1_fy;
  end

  // Row offset in three partial products. Strides are multiples of 32 bytes, so their low five
  // bits are not used.
  logic               s3_valid;
  logic               s3_pass;
  logic signed [18:0] s3_high;
  logic signed [18:0] s3_middle;
  logic signed [17:0] s3_low;
  logic signed [17:0] s3_x;
  logic [31:0]        s3_base;
  logic [1:0]         s3_slot;
  logic [1:0]         s3_fx;
  logic [1:0]         s3_fy;
  logic               s3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  mbr_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_pass <= s2_pass;
    s3_high <= 19'(s2_y * signed'({1'b0, s2_stride[10:7]}));
    s3_middle <= 19'(s2_y * signed'({1'b0, s2_stride[6:3]}));
    s3_low <= 18'(s2_y * signed'({1'b0, s2_stride[2:0]}));
    s3_x <= s2_x;
    s3_base <= s2_base;
    s3_slot <= s2_slot;
    s3_fx <= s2_fx;
    s3_fy <= s2_fy;
  end

  // window address in two additions
  logic               s4_valid;
  logic               s4_pass;
  logic [31:0]        s4_near;
  logic [31:0]        s4_far;
  logic [1:0]         s4_slot;
  logic [1:0]         s4_fx;
  logic [1:0]         s4_fy;
  logic               s4_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  mbr_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_pass <= s3_pass;
    s4_near <= s3_base + (unsigned'(32'(s3_low)) << 5) + unsigned'(32'(s3_x));
    s4_far <= (unsigned'(32'(s3_high)) << 12) + (unsigned'(32'(s3_middle)) << 8);
    s4_slot <= s3_slot;
    s4_fx <= s3_fx;
    s4_fy <= s3_fy;
  end

  // prepared block, waiting for a lane
  logic                  prep_chroma;
  logic                  prep_bidir;
  logic [1:0][31:0]      prep_addr;
  logic [1:0][1:0]       prep_slot;
  logic [1:0][1:0]       prep_fx;
  logic [1:0][1:0]       prep_fy;
  logic                  prep_buffer_slot;
  logic [2:0]            prep_blk;

  assign setup_done = s4_valid && (s4_pass || !job_bidir);

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
    end else if (setup_done) begin
      prep_valid <= 1'b1;
    end else if (prep_take) begin
      prep_valid <= 1'b0;
    end
    if (setup_done) begin
      prep_chroma <= !job_luma;
      prep_bidir <= job_bidir;
      prep_buffer_slot <= job.slot;
      prep_blk <= job.blk;
    end
  end

  // one gate for each pass
  for (genvar p = 0; p < 2; p++) begin : g_prep
    logic        pass_clk;
    logic [31:0] pass_addr;
    logic [1:0]  pass_slot;
    logic [1:0]  pass_fx;
    logic [1:0]  pass_fy;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (s4_valid && s4_pass == 1'(p)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      pass_addr <= s4_near + s4_far;
      pass_slot <= s4_slot;
      pass_fx <= s4_fx;
      pass_fy <= s4_fy;
    end

    assign prep_addr[p] = pass_addr;
    assign prep_slot[p] = pass_slot;
    assign prep_fx[p] = pass_fx;
    assign prep_fy[p] = pass_fy;
  end

  // row issue, one block for each lane, taking turns
  typedef struct packed {
    logic dir;
    logic compute;
    logic last;
  } row_plan_t;

  // Rows of a bidirectional block alternate between the two predictions once both are primed.
  function automatic row_plan_t plan(input logic [4:0] step, input logic chroma, input logic bidir);
    row_plan_t result;
    logic [4:0] prime;
    logic [4:0] rows;
    logic [4:0] rest;
    logic [4:0] row;
    prime = chroma ? 5'd1 : 5'd3;
    rows = chroma ? 5'd9 : 5'd11;
    rest = step - 5'd2 * prime;
    if (!bidir) begin
      result.dir = 1'b0;
      row = step;
    end else if (step < 5'd2 * prime) begin
      result.dir = step >= prime;
      row = result.dir ? step - prime : step;
    end else begin
      result.dir = rest[0];
      row = prime + {1'b0, rest[4:1]};
    end
    result.compute = row >= prime;
    result.last = step == (bidir ? 5'd2 * rows : rows) - 5'd1;
    return result;
  endfunction

  // Each lane has the address and slot of its next row, and those of the other prediction.
  logic [LANES-1:0]  ctx_active;
  logic [LANES-1:0]  ctx_chroma;
  logic [LANES-1:0]  ctx_bidir;
  logic [LANES-1:0]  ctx_first;
  logic [4:0]        ctx_step [LANES];
  row_plan_t         ctx_row [LANES];
  logic [31:0]       ctx_addr [LANES];
  logic [31:0]       ctx_other_addr [LANES];
  logic [1:0]        ctx_slot [LANES];
  logic [1:0]        ctx_other_slot [LANES];
  logic [LANE_W-1:0] turn;
  logic [LANES-1:0]  lane_room;

  logic              lk_valid;
  logic              lk_ready;
  logic              lk_take;
  logic              turn_advance;
  logic [15:0]       turn_stride;
  row_plan_t         turn_row;
  row_plan_t         next_row;
  logic [31:0]       next_addr;
  logic              switch_take;

  assign turn_row = ctx_row[turn];
  assign next_row = plan(ctx_step[turn] + 5'd1, ctx_chroma[turn], ctx_bidir[turn]);
  assign turn_stride = ctx_chroma[turn] ? pic.chroma_stride : pic.luma_stride;
  assign next_addr = ctx_addr[turn] + 32'(turn_stride);

  assign lk_valid = ctx_active[turn];
  assign lk_take = lk_valid && lk_ready;
  assign prep_take = !ctx_active[turn] && prep_valid && lane_room[turn];
  assign turn_advance = lk_take ? (turn_row.compute || turn_row.last) : (!ctx_active[turn] && !prep_take);
  assign switch_take = lk_take && next_row.dir != turn_row.dir;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_active <= '0;
      turn <= '0;
    end else begin
      if (lk_take && turn_row.last) begin
        ctx_active[turn] <= 1'b0;
      end else if (prep_take) begin
        ctx_active[turn] <= 1'b1;
      end
      if (turn_advance) begin
        turn <= (int'(turn) == LANES - 1) ? '0 : turn + 1'b1;
      end
    end
    if (prep_take) begin
      ctx_chroma[turn] <= prep_chroma;
      ctx_bidir[turn] <= prep_bidir;
    end
  end

  // The row fields load on every take of the lane. The other prediction's address and both slots
  // load only on a new block or a direction change, so they have a gate of their own.
  for (genvar i = 0; i < LANES; i++) begin : g_context
    logic        take_clk;
    logic        switch_clk;
    logic [4:0]  lane_step;
    row_plan_t   lane_row;
    logic        lane_first;
    logic [31:0] lane_addr;
    logic [31:0] lane_other_addr;
    logic [1:0]  lane_slot;
    logic [1:0]  lane_other_slot;

    mbr_clock_gate u_take_gate (
      .clk     (clk),
      .en      ((lk_take || prep_take) && turn == LANE_W'(i)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (take_clk)
    );

    mbr_clock_gate u_switch_gate (
      .clk     (clk),
      .en      ((switch_take || prep_take) && turn == LANE_W'(i)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (switch_clk)
    );

    always_ff @(posedge take_clk) begin
      if (lk_take) begin
        lane_step <= lane_step + 5'd1;
        lane_row <= next_row;
        lane_first <= 1'b0;
        lane_addr <= switch_take ? lane_other_addr : next_addr;
      end else begin
        lane_step <= '0;
        lane_row <= plan(5'd0, prep_chroma, prep_bidir);
        lane_first <= 1'b1;
        lane_addr <= prep_addr[0];
      end
    end

    always_ff @(posedge switch_clk) begin
      if (lk_take) begin
        lane_other_addr <= next_addr;
        lane_slot <= lane_other_slot;
        lane_other_slot <= lane_slot;
      end else begin
        lane_other_addr <= prep_addr[1];
        lane_slot <= prep_slot[0];
        lane_other_slot <= prep_slot[1];
      end
    end

    assign ctx_step[i] = lane_step;
    assign ctx_row[i] = lane_row;
    assign ctx_first[i] = lane_first;
    assign ctx_addr[i] = lane_addr;
    assign ctx_other_addr[i] = lane_other_addr;
    assign ctx_slot[i] = lane_slot;
    assign ctx_other_slot[i] = lane_other_slot;
  end

  // reference cache and fetch
  logic              issue_valid;
  logic [LANE_W-1:0] issue_lane;
  logic              issue_compute;
  logic              issue_dir;
  logic              issue_first;
  logic [87:0]       rot_data;
  logic [LANES-1:0]  lane_ready;
  logic              req_valid;
  logic [26:0]       req_line;
  logic              req_pair;
  logic              line_valid;
  logic [255:0]      line_data;
  logic              line_err;
  logic              line_pop;
  logic              cache_idle;
  logic              fetch_idle;

  mbr_refcache #(
    .LANES  (LANES),
    .LANE_W (LANE_W),
    .QUEUE  (QUEUE),
    .FILLS  (FILLS)
  ) u_refcache (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pic_start     (pic_start),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_addr       (ctx_addr[turn]),
    .lk_slot       (ctx_slot[turn]),
    .lk_chroma     (ctx_chroma[turn]),
    .lk_lane       (turn),
    .lk_compute    (turn_row.compute),
    .lk_dir        (turn_row.dir),
    .lk_first      (ctx_first[turn]),
    .row_ready     (lane_ready),
    .issue_valid   (issue_valid),
    .issue_lane    (issue_lane),
    .issue_compute (issue_compute),
    .issue_dir     (issue_dir),
    .issue_first   (issue_first),
    .rot_data      (rot_data),
    .req_valid     (req_valid),
    .req_line      (req_line),
    .req_pair      (req_pair),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_err      (line_err),
    .line_pop      (line_pop),
    .idle          (cache_idle)
  );

  mbr_fetch #(
    .FILLS (FILLS)
  ) u_fetch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_line      (req_line),
    .req_pair      (req_pair),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_err      (line_err),
    .line_pop      (line_pop),
    .fill_err      (fill_err),
    .fill_err_addr (fill_err_addr),
    .idle          (fetch_idle)
  );

  // interpolation lanes
  logic [LANES-1:0]  lane_wr_req;
  logic [6:0]        lane_wr_addr [LANES];
  logic [63:0]       lane_wr_data [LANES];
  logic [LANES-1:0]  lane_wr_done;
  logic [LANES-1:0]  lane_wr_grant;
  logic [LANES-1:0]  lane_idle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mbr_mc_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .rnd         (pic.rnd),
      .job_push    (prep_take && turn == LANE_W'(i)),
      .job_chroma  (prep_chroma),
      .job_bidir   (prep_bidir),
      .job_fx      (prep_fx),
      .job_fy      (prep_fy),
      .job_slot    (prep_buffer_slot),
      .job_blk     (prep_blk),
      .job_room    (lane_room[i]),
      .row_issue   (issue_valid && issue_lane == LANE_W'(i)),
      .row_compute (issue_compute),
      .row_dir     (issue_dir),
      .row_first   (issue_first),
      .row_ready   (lane_ready[i]),
      .row_data    (rot_data),
      .wr_req      (lane_wr_req[i]),
      .wr_addr     (lane_wr_addr[i]),
      .wr_data     (lane_wr_data[i]),
      .wr_done     (lane_wr_done[i]),
      .wr_grant    (lane_wr_grant[i]),
      .idle        (lane_idle[i])
    );
  end

  // prediction buffer writes, round robin, one row a cycle
  logic [LANE_W-1:0] wr_last;
  logic [LANE_W-1:0] wr_pick;
  logic              wr_any;
  logic              pb_wr_clk;

  always_comb begin
    logic [LANE_W:0] index;
    wr_pick = wr_last;
    wr_any = 1'b0;
    for (int k = 1; k <= LANES; k++) begin
      index = (LANE_W+1)'(wr_last) + (LANE_W+1)'(k);
      if (int'(index) >= LANES) begin
        index = index - (LANE_W+1)'(LANES);
      end
      if (!wr_any && lane_wr_req[index[LANE_W-1:0]]) begin
        wr_any = 1'b1;
        wr_pick = index[LANE_W-1:0];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      lane_wr_grant[i] = wr_any && wr_pick == LANE_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pb_wr_en <= 1'b0;
      wr_last <= '0;
    end else begin
      pb_wr_en <= wr_any;
      if (wr_any) begin
        wr_last <= wr_pick;
      end
    end
  end

  mbr_clock_gate u_pb_wr_gate (
    .clk     (clk),
    .en      (wr_any),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pb_wr_clk)
  );

  always_ff @(posedge pb_wr_clk) begin
    pb_wr_addr <= lane_wr_addr[wr_pick];
    pb_wr_data <= lane_wr_data[wr_pick];
    pb_wr_done <= lane_wr_done[wr_pick];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mc_idle <= 1'b0;
    end else begin
      mc_idle <= !job_valid && !prep_valid && ctx_active == '0 && &lane_idle && cache_idle && fetch_idle && !pb_wr_en;
    end
  end

endmodule
