module mbr_refcache_tb;

  import mbr_pkg::*;
  import mbr_model_pkg::*;
  import mbr_bench_pkg::*;

  localparam longint RUN_LIMIT = 200_000;
  localparam int HIT_LATENCY_LIMIT = 3;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  pic_t pic;
  logic pic_start = 1'b0;
  logic pred_job_valid = 1'b0;
  logic pred_job_ready;
  pred_job_t pred_job;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic mc_idle;
  logic fill_err;
  logic [31:0] fill_err_addr;
  logic pb_wr_en;
  logic [6:0] pb_wr_addr;
  logic [63:0] pb_wr_data;
  logic pb_wr_done;

  mbr_mc dut (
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
    .m_axi_rready   (m_axi_rready),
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

  mbr_fetch_slave u_fetch (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // probes: the data-read address register load and each lane's horizontal-filter input load
  logic address_load;
  logic issue_valid;
  logic issue_compute;
  logic [$clog2(LANES > 1 ? LANES : 2) - 1:0] issue_lane;
  logic [LANES - 1:0] input_load;
  logic bank_fill;

  assign address_load = dut.u_refcache.rd_addr_load;
  assign issue_valid = dut.u_refcache.issue_valid;
  assign issue_compute = dut.u_refcache.issue_compute;
  assign issue_lane = dut.u_refcache.issue_lane;
  assign bank_fill = dut.u_refcache.line_pop;
  for (genvar i = 0; i < LANES; i++) begin : g_probe
    assign input_load[i] = dut.g_lane[i].u_lane.hin_load;
  end

  // hit latency: edges from the address register load of an output row to its lane's input load
  longint probe_edge = 0;
  longint load_edge [$];
  longint lane_start [LANES][$];
  int latency_max = 0;
  int latency_rows = 0;
  int latency_late = 0;
  longint bank_reads = 0;
  longint bank_fills = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < LANES; i++) begin
        if (input_load[i]) begin
          if (lane_start[i].size() == 0) begin
            report_error($sformatf("lane %0d loads its horizontal input with no output row issued", i));
          end else begin
            int latency;
            latency = int'(probe_edge - lane_start[i].pop_front());
            latency_rows++;
            if (latency > latency_max) latency_max = latency;
            if (latency > HIT_LATENCY_LIMIT) latency_late++;
          end
        end
      end
      if (load_edge.size() > 0) begin
        if (!issue_valid) report_error("the address register was loaded but holds no read");
        else if (issue_compute) lane_start[issue_lane].push_back(load_edge[0]);
        void'(load_edge.pop_front());
      end
      if (address_load) begin
        load_edge.push_back(probe_edge);
        bank_reads++;
      end
      if (bank_fill) bank_fills++;
    end
    probe_edge++;
  end

  // jobs and expected rows

  mbr_picture picture;
  mbr_macroblock owner [2][6];
  int rows_written = 0;
  int rows_expected = 0;
  int rows_done [2][6];

  function automatic pic_t picture_struct(input mbr_picture source);
    pic_t value;
    value.width_mb = 8'(source.width_mb);
    value.height_mb = 8'(source.height_mb);
    value.luma_stride = 16'(source.luma_stride);
    value.chroma_stride = 16'(source.chroma_stride);
    for (int p = 0; p < 3; p++) begin
      value.fwd_base[p] = source.fwd_base[p];
      value.bwd_base[p] = source.bwd_base[p];
    end
    value.fwd_ref = 2'(source.fwd_ref);
    value.bwd_ref = 2'(source.bwd_ref);
    value.rnd = source.rnd;
    return value;
  endfunction

  task automatic start_picture(input mbr_picture source);
    while (!mc_idle) @(posedge clk);
    @(negedge clk);
    picture = source;
    pic = picture_struct(source);
    pic_start = 1'b1;
    @(negedge clk);
    pic_start = 1'b0;
  endtask

  task automatic push_job(input mbr_macroblock mb, input int slot, input int block);
    pred_job_t job;
    int index;
    index = (block < 4) ? block : 4;
    job.slot = 1'(slot);
    job.blk = 3'(block);
    job.mb_x = 8'(mb.mb_x);
    job.mb_y = 8'(mb.mb_y);
    job.dir = 2'(mb.dir);
    job.mv_fwd.x = 16'(mb.mv_x[0][index]);
    job.mv_fwd.y = 16'(mb.mv_y[0][index]);
    job.mv_bwd.x = 16'(mb.mv_x[1][index]);
    job.mv_bwd.y = 16'(mb.mv_y[1][index]);
    @(negedge clk);
    pred_job = job;
    pred_job_valid = 1'b1;
    @(posedge clk);
    while (!pred_job_ready) @(posedge clk);
    @(negedge clk);
    pred_job_valid = 1'b0;
  endtask

  // a macroblock occupies a slot until all rows of its inter blocks are written
  task automatic send_macroblock(input mbr_macroblock mb, input int slot);
    while (slot_busy(slot)) @(posedge clk);
    mb.compute();
    for (int b = 0; b < 6; b++) begin
      owner[slot][b] = mb;
      rows_done[slot][b] = 0;
    end
    for (int b = 0; b < 6; b++) begin
      if (!mb.block_intra(b)) begin
        rows_expected += 8;
        push_job(mb, slot, b);
      end else begin
        rows_done[slot][b] = 8;
      end
    end
  endtask

  function automatic bit slot_busy(input int slot);
    for (int b = 0; b < 6; b++) begin
      if (owner[slot][b] != null && rows_done[slot][b] < 8) return 1'b1;
    end
    return 1'b0;
  endfunction

  // the model's pixels of an inter block with no residual are its prediction
  always @(posedge clk) begin
    if (!rst && pb_wr_en) begin
      int slot;
      int block;
      int row;
      mbr_macroblock mb;
      logic [63:0] want;
      slot = pb_wr_addr[6];
      block = pb_wr_addr[5:3];
      row = pb_wr_addr[2:0];
      mb = (block < 6) ? owner[slot][block] : null;
      if (mb == null) begin
        report_error($sformatf("prediction row written to slot %0d block %0d with no job", slot, block));
      end else begin
        for (int j = 0; j < 8; j++) want[8 * j +: 8] = 8'(mb.sample[block][8 * row + j]);
        if (pb_wr_data !== want) begin
          report_error($sformatf("slot %0d block %0d row %0d: expected %h, got %h", slot, block, row, want,
                                 pb_wr_data));
        end
        if (pb_wr_done !== (row == 7)) report_error($sformatf("pb_wr_done is %0b with row %0d", pb_wr_done, row));
        rows_done[slot][block]++;
        rows_written++;
      end
    end
  end

  task automatic wait_rows();
    longint start;
    start = cycle;
    while (rows_written < rows_expected || !mc_idle) begin
      @(posedge clk);
      if (cycle - start > 50_000) begin
        report_error($sformatf("%0d of %0d prediction rows written after %0d cycles", rows_written, rows_expected,
                               cycle - start));
        finish_run();
      end
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, error_count, first_error);
      $error("%s failed", run_name);
    end
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT * period_ns);
    report_error($sformatf("watchdog: run still going after %0d cycles", RUN_LIMIT));
    finish_run();
  end

  // frame buffers: one padded plane set per base

  int width_mb = 8;
  int height_mb = 4;
  int luma_stride = 256;
  int chroma_stride = 128;

  function automatic void add_buffer(input int unsigned luma, input int unsigned chroma, output int unsigned base [3]);
    base[0] = luma;
    base[1] = chroma;
    base[2] = chroma + 32'h0001_0000;
    define_plane(base[0], luma_stride, 16 * width_mb, 16 * height_mb);
    define_plane(base[1], chroma_stride, 8 * width_mb, 8 * height_mb);
    define_plane(base[2], chroma_stride, 8 * width_mb, 8 * height_mb);
  endfunction

  function automatic mbr_picture make_picture(input int unsigned forward [3], input int unsigned backward [3],
                                              input int forward_slot, input int backward_slot);
    mbr_picture value;
    value = new;
    value.rnd = 1'b0;
    value.width_mb = width_mb;
    value.height_mb = height_mb;
    value.luma_stride = luma_stride;
    value.chroma_stride = chroma_stride;
    value.fwd_base = forward;
    value.bwd_base = backward;
    value.fwd_ref = forward_slot;
    value.bwd_ref = backward_slot;
    value.write_back = 1'b0;
    return value;
  endfunction

  // the set index, as the cache documents it, used only to build conflicts
  function automatic int set_index(input int unsigned address, input int slot);
    logic [26:0] line;
    logic [4:0] sum;
    line = address[31:5];
    sum = line[12:8] + line[17:13] + line[22:18] + 5'(line[26:23]);
    return int'({line[7:3] ^ sum, line[2:1] ^ 2'(slot), line[0]});
  endfunction

  function automatic mbr_macroblock skip_macroblock(input mbr_picture source, input int dir, input int mb_x,
                                                    input int mb_y, input int x, input int y);
    mbr_macroblock mb;
    mb = new;
    mb.picture = source;
    mb.mb_x = mb_x;
    mb.mb_y = mb_y;
    mb.cbp = '0;
    mb.intra = '0;
    mb.dir = dir;
    mb.mv4 = 1'b0;
    mb.overlap = 1'b0;
    mb.qindex = 1;
    mb.qmode = 0;
    mb.halfqp = 1'b0;
    for (int b = 0; b < 6; b++) mb.tt[b] = 2'd0;
    for (int d = 0; d < 2; d++) begin
      mb.set_luma_vector(d, x, y);
      mb.set_vector(d, 4, x / 2 + 1, y / 2 + 1);
    end
    return mb;
  endfunction

  task automatic reset_unit();
    rst = 1'b1;
    rst_n = 1'b0;
    pic = '0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // hit alone, then hits queued behind misses, all with a nonzero vertical phase
  task automatic run_latency();
    int unsigned buffer [3];
    mbr_macroblock mb;
    int requests;
    int alone;
    int behind;
    int rows;
    add_buffer(32'h0010_0000, 32'h0020_0000, buffer);
    u_fetch.latency_min = 60;
    u_fetch.latency_max = 100;
    reset_unit();
    start_picture(make_picture(buffer, buffer, 0, 0));

    mb = skip_macroblock(picture, 1, 2, 1, 4 * 3 + 1, 4 * 2 + 3);
    send_macroblock(mb, 0);
    wait_rows();

    requests = u_fetch.requests_total;
    latency_max = 0;
    rows = latency_rows;
    send_macroblock(mb.copy(picture), 1);
    wait_rows();
    alone = latency_max;
    if (u_fetch.requests_total != requests) report_error("the repeated macroblock fetched lines");
    if (latency_rows - rows != 48) report_error($sformatf("%0d output rows measured, expected 48", latency_rows - rows));
    $display("hit alone: %0d output rows, address register to horizontal input %0d cycles at most", latency_rows - rows,
             alone);

    // four window rows up: the first rows miss and the rest hit behind them
    latency_max = 0;
    rows = latency_rows;
    requests = u_fetch.requests_total;
    send_macroblock(skip_macroblock(picture, 1, 2, 1, 4 * 3 + 1, 4 * -2 + 3), 0);
    wait_rows();
    behind = latency_max;
    if (u_fetch.requests_total == requests) report_error("the shifted macroblock fetched no lines");
    $display("hit behind a miss: %0d output rows, %0d fills, %0d cycles at most", latency_rows - rows,
             u_fetch.requests_total - requests, behind);

    if (latency_late > 0) report_error($sformatf("%0d output rows took more than %0d cycles", latency_late,
                                                 HIT_LATENCY_LIMIT));
    $display("FIGURE hit_latency %0d", (alone > behind) ? alone : behind);
  endtask

  // the set-conflict sequence of the design review, one slot for both references
  task automatic run_conflict();
    int unsigned forward [3];
    int unsigned backward [3];
    int unsigned line;
    int pages;
    int first_fills;
    mbr_macroblock first;
    mbr_macroblock both;
    add_buffer(32'h0100_0000, 32'h0180_0000, forward);

    // a backward plane whole 8 KB pages away whose window lines fall in the same sets
    pages = 0;
    line = forward[0] + 32'(16 * luma_stride + 32);
    for (int k = 1; k < 1024 && pages == 0; k++) begin
      if (set_index(line + 32'(k * 8192), 0) == set_index(line, 0)
          && set_index(line + 32'(k * 8192) + 32'(12 * luma_stride), 0) == set_index(line + 32'(12 * luma_stride), 0))
        pages = k;
    end
    if (pages == 0) report_error("bench: no conflicting page distance found");
    add_buffer(forward[0] + 32'(pages * 8192), forward[1] + 32'(pages * 8192), backward);
    $display("references %0d x 8 KB apart, one slot", pages);
    u_fetch.latency_min = 40;
    u_fetch.latency_max = 90;
    reset_unit();
    start_picture(make_picture(forward, backward, 0, 0));

    // step 1 fills the forward lines and step 2 reads them again with the backward lines of the same sets between.
    // Steps 3 and 4 read the forward lines once more behind the backward misses.
    first = skip_macroblock(picture, 1, 1, 1, 4 * 1 + 2, 4 * 1 + 1);
    send_macroblock(first, 0);
    wait_rows();
    first_fills = u_fetch.requests_total;
    both = skip_macroblock(picture, 3, 1, 1, 4 * 1 + 2, 4 * 1 + 1);
    send_macroblock(both, 1);
    send_macroblock(first.copy(picture), 0);
    send_macroblock(both.copy(picture), 1);
    send_macroblock(first.copy(picture), 0);
    wait_rows();
    $display("conflict sequence complete: %0d rows, %0d fills", rows_written, u_fetch.requests_total);
    if (u_fetch.requests_total <= 2 * first_fills) begin
      report_error($sformatf("bench: %0d fills, so the backward lines did not evict the forward ones",
                             u_fetch.requests_total));
    end
  endtask

  // bank cycles, reads plus fills, per macroblock of the rate workload
  task automatic run_bank(input int seed);
    int unsigned buffer [3];
    mbr_generator generator;
    mbr_macroblock mb;
    localparam int TOTAL = 48;
    width_mb = 12;
    height_mb = 4;
    luma_stride = 320;
    chroma_stride = 160;
    add_buffer(32'h0030_0000, 32'h0040_0000, buffer);
    generator = new(64'(seed) + 64'hC000);
    generator.fractional = 1'b1;
    generator.vector_spread = 24;
    generator.vector_center_x = 13;
    generator.vector_center_y = -7;
    u_fetch.latency_min = 60;
    u_fetch.latency_max = 100;
    reset_unit();
    start_picture(make_picture(buffer, buffer, 0, 0));
    bank_reads = 0;
    bank_fills = 0;
    for (int n = 0; n < TOTAL; n++) begin
      mb = generator.make(picture, (n % 2 == 0) ? MB_FOUR : MB_FORWARD, n % 12, n / 12);
      mb.dir = 1;
      mb.cbp = '0;
      send_macroblock(mb, n % 2);
    end
    wait_rows();
    $display("bank cycles: %0d reads and %0d fills over %0d macroblocks", bank_reads, bank_fills, TOTAL);
    $display("FIGURE bank_cycles_per_mb %0d", int'((bank_reads + bank_fills + TOTAL - 1) / TOTAL));
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_name = $sformatf("%s seed %0d", test, seed);
    clear_memory(64'(seed));
    for (int s = 0; s < 2; s++) for (int b = 0; b < 6; b++) owner[s][b] = null;
    case (test)
      "latency": run_latency();
      "conflict": run_conflict();
      "bank": run_bank(seed);
      default: report_error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
