module mbr_tb;

  import mbr_pkg::*;
  import mbr_model_pkg::*;
  import mbr_bench_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_ADDR = 12'h00C;
  localparam logic [11:0] REG_PIC_SIZE = 12'h010;
  localparam logic [11:0] REG_STRIDE = 12'h014;
  localparam logic [11:0] REG_MB_COUNT = 12'h018;
  localparam logic [11:0] REG_REF_BASE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4D42_5201;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam longint RUN_LIMIT = 400_000;
  localparam int STALL_LIMIT = 20_000;
  localparam int LEAST_HELD_BEATS = 448;

  // clocks, resets and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic cmd_valid;
  logic cmd_ready;
  logic [63:0] cmd_data;
  logic coef_valid;
  logic coef_ready;
  logic [63:0] coef_data;
  logic pix_valid;
  logic pix_ready;
  logic [127:0] pix_data;
  logic pix_last;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mbr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
    .coef_data      (coef_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mbr_stream_source u_command (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (cmd_valid),
    .ready (cmd_ready),
    .data  (cmd_data)
  );

  mbr_stream_source u_coefficient (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (coef_valid),
    .ready (coef_ready),
    .data  (coef_data)
  );

  mbr_pixel_sink u_pixel (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (pix_valid),
    .ready (pix_ready),
    .data  (pix_data),
    .last  (pix_last)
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

  mbr_axil_master u_control (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  // cfg_clk rises with every second clk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle++;

  // reset rules at the ports
  // Edges are counted from each port change. Readies and pix_valid are low from the fall until the 4th edge with
  // the port high, m_axi_rready one edge longer. The flopped valids and irq are low from the 3rd edge after the
  // fall through the first cycle after the reset, which is sampled at the 5th edge with the port high.
  int core_low_edges = 0;
  int core_high_edges = 0;
  int control_low_edges = 0;
  int control_high_edges = 0;
  bit core_was_reset = 1'b0;
  bit control_was_reset = 1'b0;
  realtime core_reset_start = 0.0;
  realtime control_reset_end = 0.0;
  bit port_checks = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_was_reset = 1'b1;
      if (core_low_edges == 2) core_reset_start = $realtime;
    end else begin
      core_low_edges = 0;
      if (core_was_reset && core_high_edges < 8) core_high_edges++;
    end
    if (port_checks && (!rst_n || (core_was_reset && core_high_edges <= 5))) begin
      if ((!rst_n || core_high_edges <= 4) && (cmd_ready || coef_ready || m_axi_rready || pix_valid)) begin
        report_error($sformatf("a core ready or pix_valid is high in the core reset (cmd %0b coef %0b rready %0b pix %0b)",
                               cmd_ready, coef_ready, m_axi_rready, pix_valid));
      end
      if ((core_low_edges >= 4 || rst_n) && m_axi_arvalid) report_error("m_axi_arvalid is high in the core reset");
      if (rst_n && core_high_edges == 5) begin
        if (m_axi_rready) report_error("m_axi_rready is high in the first cycle after the core reset");
        if (!cmd_ready || !coef_ready) begin
          report_error($sformatf("cmd_ready %0b and coef_ready %0b in the first cycle after the core reset", cmd_ready,
                                 coef_ready));
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      control_low_edges++;
      control_high_edges = 0;
      control_was_reset = 1'b1;
    end else begin
      control_low_edges = 0;
      if (control_was_reset && control_high_edges < 8) control_high_edges++;
      if (control_high_edges == 4) control_reset_end = $realtime;
    end
    if (port_checks && (!cfg_rst_n || (control_was_reset && control_high_edges <= 5))) begin
      if ((!cfg_rst_n || control_high_edges <= 4) && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        report_error("an AXI4-Lite ready is high in the control reset");
      end
      if ((control_low_edges >= 4 || cfg_rst_n) && (s_axil_bvalid || s_axil_rvalid || irq)) begin
        report_error($sformatf("s_axil_bvalid %0b, s_axil_rvalid %0b or irq %0b high in the control reset", s_axil_bvalid,
                               s_axil_rvalid, irq));
      end
      if (cfg_rst_n && control_high_edges == 5 && !(s_axil_awready && s_axil_wready && s_axil_arready)) begin
        report_error("an AXI4-Lite ready is low in the first cycle after the control reset");
      end
    end
  end

  // readies and pix_valid close as the port falls, not at the next edge
  always @(negedge rst_n) begin
    #0.001;
    if (port_checks && !rst_n && (cmd_ready || coef_ready || m_axi_rready || pix_valid)) begin
      report_error("a core ready or pix_valid is still high 1 ps after rst_n fell");
    end
  end

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (port_checks && !cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      report_error("an AXI4-Lite ready is still high 1 ps after cfg_rst_n fell");
    end
  end

  // frames and pictures

  int width_mb;
  int height_mb;
  int luma_stride;
  int chroma_stride;
  int unsigned buffer_base [$][3];
  int slot_buffer [4] = '{0, 0, 0, 0};

  function automatic void set_geometry(input int width, input int height, input int luma, input int chroma);
    width_mb = width;
    height_mb = height;
    luma_stride = luma;
    chroma_stride = chroma;
  endfunction

  // one frame buffer: three padded planes from start on, each plane origin 32-byte aligned
  function automatic int unsigned add_buffer(input int unsigned start);
    int unsigned bases [3];
    int unsigned next;
    int stride;
    int height;
    next = start;
    for (int p = 0; p < 3; p++) begin
      stride = (p == 0) ? luma_stride : chroma_stride;
      height = (p == 0) ? 16 * height_mb : 8 * height_mb;
      bases[p] = next + 32'(PAD * stride + 32);
      define_plane(bases[p], stride, (p == 0) ? 16 * width_mb : 8 * width_mb, height);
      next = (bases[p] + 32'((height + PAD) * stride + 64)) & ~32'd31;
    end
    buffer_base.push_back(bases);
    return next;
  endfunction

  function automatic mbr_picture make_picture(input bit rnd, input int fwd_ref, input int bwd_ref);
    mbr_picture picture;
    picture = new;
    picture.rnd = rnd;
    picture.fwd_ref = fwd_ref;
    picture.bwd_ref = bwd_ref;
    picture.width_mb = width_mb;
    picture.height_mb = height_mb;
    picture.luma_stride = luma_stride;
    picture.chroma_stride = chroma_stride;
    picture.fwd_base = buffer_base[slot_buffer[fwd_ref]];
    picture.bwd_base = buffer_base[slot_buffer[bwd_ref]];
    picture.write_back = 1'b0;
    return picture;
  endfunction

  // control registers

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input int expect_response = OKAY, input logic [3:0] strobe = 4'hF);
    int response;
    real accepted;
    u_control.write(address, value, strobe, response, accepted);
    if (response != expect_response) begin
      report_error($sformatf("write of %h to register %h answered %0d, expected %0d", value, address, response,
                             expect_response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value,
                               input int expect_response = OKAY);
    int response;
    real accepted;
    u_control.read(address, value, response, accepted);
    if (response != expect_response) begin
      report_error($sformatf("read of register %h answered %0d, expected %0d", address, response, expect_response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report_error($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic program_registers();
    write_register(REG_PIC_SIZE, {16'h0, 8'(height_mb), 8'(width_mb)});
    write_register(REG_STRIDE, {16'(chroma_stride), 16'(luma_stride)});
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) write_register(REG_REF_BASE + 12'(16 * s + 4 * p), buffer_base[slot_buffer[s]][p]);
    end
  endtask

  // stimulus and scoreboard

  mbr_macroblock expected [$];
  int beat_position = 0;
  int mb_done = 0;
  int mb_sent = 0;
  int needed [int unsigned];
  longint first_beat_cycle [int];

  function automatic void send_picture(input mbr_picture picture);
    u_command.push(picture.command());
  endfunction

  function automatic void send_macroblock(input mbr_macroblock mb);
    logic [63:0] beats [$];
    mb.lines.delete();
    mb.window_lines(mb.lines);
    foreach (mb.lines[i]) begin
      if (needed.exists(mb.lines[i])) needed[mb.lines[i]]++;
      else needed[mb.lines[i]] = 1;
    end
    expected.push_back(mb);
    mb_sent++;
    mb.command_beats(beats);
    foreach (beats[i]) u_command.push(beats[i]);
    beats.delete();
    mb.coefficient_beats(beats);
    foreach (beats[i]) u_coefficient.push(beats[i]);
  endfunction

  function automatic void send_unknown_command(input mbr_random rng);
    u_command.push({4'(rng.range(2, 15)), 60'(rng.next())});
  endfunction

  function automatic string pixel_difference(input mbr_macroblock mb, input logic [127:0] got);
    int block;
    int index;
    logic [127:0] want;
    block = mb.beat_block[beat_position];
    index = mb.beat_index[beat_position];
    want = mb.beat_data[beat_position];
    if (mb.signed_block[block]) begin
      for (int j = 0; j < 8; j++) begin
        if (want[16 * j +: 16] !== got[16 * j +: 16]) begin
          return $sformatf("first at row %0d column %0d: expected %0d, got %0d", index, j,
                           $signed(want[16 * j +: 16]), $signed(got[16 * j +: 16]));
        end
      end
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (want[8 * j +: 8] !== got[8 * j +: 8]) begin
          return $sformatf("first at row %0d column %0d: expected %0d, got %0d", 2 * index + j / 8, j % 8,
                           want[8 * j +: 8], got[8 * j +: 8]);
        end
      end
    end
    return "pixels equal";
  endfunction

  function automatic void release_lines(input mbr_macroblock mb);
    foreach (mb.lines[i]) begin
      if (needed.exists(mb.lines[i])) begin
        needed[mb.lines[i]]--;
        if (needed[mb.lines[i]] <= 0) needed.delete(mb.lines[i]);
      end
    end
  endfunction

  function automatic void check_beat(input logic [127:0] data, input logic last);
    mbr_macroblock mb;
    if (expected.size() == 0) begin
      report_error($sformatf("pixel beat %h with no macroblock outstanding", data));
      return;
    end
    mb = expected[0];
    if (beat_position == 0) begin
      mb.compute();
      first_beat_cycle[mb_done] = cycle;
    end
    if (data !== mb.beat_data[beat_position] || last !== mb.beat_last[beat_position]) begin
      report_error($sformatf("macroblock %0d (mb %0d,%0d dir %0d mv4 %0d) block %0d beat %0d: expected %h last %0b, got %h last %0b, %s",
                             mb_done, mb.mb_x, mb.mb_y, mb.dir, mb.mv4, mb.beat_block[beat_position],
                             mb.beat_index[beat_position], mb.beat_data[beat_position], mb.beat_last[beat_position],
                             data, last, pixel_difference(mb, data)));
    end
    beat_position++;
    if (beat_position == mb.beat_data.size()) begin
      void'(expected.pop_front());
      beat_position = 0;
      mb_done++;
      release_lines(mb);
      if (mb.picture.write_back) mb.write_back();
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && pix_valid && pix_ready) check_beat(pix_data, pix_last);
  end

  // only lines that hold pixels of an open window may be fetched
  always @(posedge clk) begin
    if (rst_n && m_axi_arvalid && m_axi_arready && !needed.exists(m_axi_araddr)) begin
      report_error($sformatf("fetch of line %h, which holds no pixel of an open macroblock's window", m_axi_araddr));
    end
  end

  // fetches per line while a run counts them
  bit count_fetches = 1'b0;
  int line_fetches [logic [31:0]];

  always @(posedge clk) begin
    if (rst_n && count_fetches && m_axi_arvalid && m_axi_arready) begin
      line_fetches[m_axi_araddr] = line_fetches.exists(m_axi_araddr) ? line_fetches[m_axi_araddr] + 1 : 1;
    end
  end

  // the stimulus side follows the core reset
  function automatic void forget_core_traffic();
    mb_total += mb_done;
    expected.delete();
    needed.delete();
    beat_position = 0;
    mb_done = 0;
    mb_sent = 0;
  endfunction

  // waiting, watchdog and verdict

  int mb_total = 0;

  task automatic finish_run();
    $display("%s: %0d macroblocks checked, %0d line fetches, %0d read errors injected", run_name, mb_total + mb_done,
             u_fetch.requests_total, u_fetch.errors_sent);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, error_count, first_error);
      $error("%s failed", run_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs(input int count);
    int last_done;
    longint last_change;
    last_done = mb_done;
    last_change = cycle;
    while (mb_done < count) begin
      @(posedge clk);
      if (mb_done != last_done) begin
        last_done = mb_done;
        last_change = cycle;
      end
      if (cycle - last_change > STALL_LIMIT) begin
        report_error($sformatf("no macroblock output for %0d cycles, %0d of %0d done, %0d command and %0d coefficient words unsent",
                               STALL_LIMIT, mb_done, count, u_command.size(), u_coefficient.size()));
        finish_run();
      end
    end
  endtask

  task automatic drain();
    wait_outputs(mb_sent);
    wait_cycles(20);
  endtask

  initial begin
    #(RUN_LIMIT * period_ns);
    report_error($sformatf("watchdog: run still going after %0d cycles, %0d of %0d macroblocks out", cycle, mb_done,
                           mb_sent));
    finish_run();
  end

  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(4);
    port_checks = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic check_status_idle();
    check_register(REG_MB_COUNT, 32'(mb_done));
    check_register(REG_STATUS, 32'h0, 32'h7);
  endtask

  task automatic set_traffic(input int level);
    u_command.idle_percent = (level > 0) ? 30 : 0;
    u_coefficient.idle_percent = (level > 0) ? 30 : 0;
    u_pixel.ready_percent = (level > 0) ? 60 : 100;
    u_pixel.burst = (level > 0) ? 8 : 1;
    u_fetch.ready_percent = (level > 0) ? 50 : 100;
    u_fetch.latency_min = (level > 0) ? 10 : 60;
    u_fetch.latency_max = (level > 0) ? 150 : 100;
    u_fetch.gap_percent = (level > 0) ? 25 : 0;
    u_control.skew_max = (level > 0) ? 2 : 0;
    u_control.ready_delay_max = (level > 0) ? 3 : 0;
  endtask

  // sustained workload: all blocks coded, 2-D quarter-pel vectors on every block

  // a fixed latency gives the far-fabric variant, which reports no figures
  task automatic run_workload(input int seed, input int fixed_latency = 0);
    mbr_generator generator;
    mbr_picture picture;
    mbr_macroblock mb;
    localparam int TOTAL = 192;
    localparam int SKIP = 16;
    longint span;
    int measured;
    int cycles_per_mb;
    generator = new(64'(seed) + 64'h1000);
    generator.fractional = 1'b1;
    generator.coded_percent = 100;
    generator.vector_spread = 24;
    generator.vector_center_x = 13;
    generator.vector_center_y = -7;
    set_geometry(16, 12, 320, 160);
    void'(add_buffer(32'h0010_0000));
    slot_buffer = '{0, 0, 0, 0};
    set_traffic(0);
    if (fixed_latency > 0) begin
      u_fetch.latency_min = fixed_latency;
      u_fetch.latency_max = fixed_latency;
    end
    reset_both();
    program_registers();

    picture = make_picture(1'b0, 0, 0);
    send_picture(picture);
    for (int n = 0; n < TOTAL; n++) begin
      mb = generator.make(picture, generator.rng.chance(50) ? MB_FOUR : MB_FORWARD, n % 16, n / 16);
      mb.dir = 1;
      send_macroblock(mb);
    end
    drain();

    measured = TOTAL - 2 * SKIP;
    span = first_beat_cycle[SKIP + measured] - first_beat_cycle[SKIP];
    cycles_per_mb = int'((span + longint'(measured) - 1) / longint'(measured));
    $display("%s: %0d cycles from macroblock %0d to %0d, %0d cycles per macroblock at %0d lanes, %0d against 768",
             (fixed_latency > 0) ? $sformatf("workload at fetch latency %0d", fixed_latency) : "workload", span, SKIP,
             SKIP + measured, cycles_per_mb, LANES, cycles_per_mb * LANES);
    if (fixed_latency == 0) begin
      $display("FIGURE cycles_per_mb %0d", cycles_per_mb);
      $display("FIGURE lanes %0d", LANES);
    end
    if (cycles_per_mb * LANES > 768) begin
      report_error($sformatf("workload rate %0d cycles per macroblock at %0d lanes, over 768 / LANES", cycles_per_mb,
                             LANES));
    end
    check_status_idle();
  endtask

  // rate at a long fetch latency for the motions of the specification's Sizing table
  // Each seed is one draw: the three planes at new 32-byte aligned bases, strides of the padded width plus 0 to 3
  // lines of 32 bytes, and new vectors. Every block is inter and coded at two-dimensional quarter-pel phases, with
  // no back-pressure and the first R beat of every read the given latency after its AR handshake. The motions:
  //   workload         the workload run's draw
  //   wide             the same with every vector within 18 pixels of 0
  //   wide_4mv         every macroblock 4MV with vectors within 18 pixels of 0, the chroma vector from the four luma
  //                    vectors by the 4MV rule (median of four, halved with 3/4 rounded up), drawn again while whole
  //   wide_4mv_free    every macroblock 4MV with vectors within 18 pixels of 0, the chroma vector half a fifth vector
  //                    drawn in the same way, within half a chroma pixel
  //   wide_4mv_chroma  every macroblock 4MV with vectors within 18 pixels of 0, the chroma vector drawn in the same
  //                    way within 18 chroma pixels of 0, apart from the luma vectors
  // The stream is 192 macroblocks over a 16 x 12 picture unless +macroblocks and +height give another, row by row.
  // Prints SIZING with cycles and line fetches per macroblock from macroblock 16 to the macroblock +tail (default
  // 16) before the end of the stream, and the most reads outstanding at once.
  function automatic int unsigned add_buffer_placed(input mbr_random rng);
    int unsigned bases [3];
    int unsigned next;
    int stride;
    int height;
    next = 32'h0010_0000 + 32'(32 * rng.range(0, 4095));
    for (int p = 0; p < 3; p++) begin
      stride = (p == 0) ? luma_stride : chroma_stride;
      height = (p == 0) ? 16 * height_mb : 8 * height_mb;
      bases[p] = next + 32'(PAD * stride + 32);
      define_plane(bases[p], stride, (p == 0) ? 16 * width_mb : 8 * width_mb, height);
      next = ((bases[p] + 32'((height + PAD) * stride + 64)) & ~32'd31) + 32'(32 * rng.range(0, 4095));
    end
    buffer_base.push_back(bases);
    return next;
  endfunction

  function automatic int median4(input int a, input int b, input int c, input int d);
    int values [4] = '{a, b, c, d};
    int low;
    int high;
    low = a;
    high = a;
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      if (values[i] > high) high = values[i];
    end
    return (a + b + c + d - low - high) / 2;
  endfunction

  function automatic int chroma_from_luma(input int value);
    return (value + ((value & 3) == 3 ? 1 : 0)) >>> 1;
  endfunction

  task automatic run_sizing(input int seed);
    mbr_generator generator;
    mbr_random placement;
    mbr_picture picture;
    mbr_macroblock mb;
    string motion;
    int latency;
    localparam int SKIP = 16;
    localparam int WIDTH = 16;
    int total;
    int height;
    int tail;
    longint span;
    int measured;
    int fetches_at [int];
    int outstanding_max;
    int cx;
    int cy;
    if (!$value$plusargs("motion=%s", motion)) motion = "workload";
    if (!$value$plusargs("latency=%d", latency)) latency = 250;
    if (!$value$plusargs("macroblocks=%d", total)) total = 192;
    if (!$value$plusargs("height=%d", height)) height = 12;
    if (!$value$plusargs("tail=%d", tail)) tail = 16;
    if (height < 1 || total > WIDTH * height || tail < 1 || total - tail <= SKIP) begin
      report_error($sformatf("%0d macroblocks, %0d rows and a tail of %0d leave no span to measure", total, height,
                             tail));
      return;
    end
    if (!(motion inside {"workload", "wide", "wide_4mv", "wide_4mv_free", "wide_4mv_chroma"})) begin
      report_error($sformatf("unknown motion %s", motion));
      return;
    end
    generator = new(64'(seed) + 64'h1000);
    generator.fractional = 1'b1;
    generator.coded_percent = 100;
    generator.vector_spread = (motion == "workload") ? 24 : 72;
    generator.vector_center_x = (motion == "workload") ? 13 : 0;
    generator.vector_center_y = (motion == "workload") ? -7 : 0;
    placement = new(64'(seed) + 64'h2000);
    set_geometry(WIDTH, height, 16 * WIDTH + 2 * PAD + 32 * placement.range(0, 3),
                 8 * WIDTH + 2 * PAD + 32 * placement.range(0, 3));
    void'(add_buffer_placed(placement));
    slot_buffer = '{0, 0, 0, 0};
    set_traffic(0);
    u_fetch.latency_min = latency;
    u_fetch.latency_max = latency;
    reset_both();
    program_registers();

    picture = make_picture(1'b0, 0, 0);
    send_picture(picture);
    for (int n = 0; n < total; n++) begin
      if (motion inside {"workload", "wide"}) begin
        mb = generator.make(picture, generator.rng.chance(50) ? MB_FOUR : MB_FORWARD, n % WIDTH, n / WIDTH);
      end else begin
        mb = generator.make(picture, MB_FOUR, n % WIDTH, n / WIDTH);
      end
      mb.dir = 1;
      if (motion == "wide_4mv") begin
        for (int d = 0; d < 2; d++) begin
          do begin
            for (int s = 0; s < 4; s++) begin
              mb.mv_x[d][s] = quarter_pel(generator.rng, 0, 72, 1'b1);
              mb.mv_y[d][s] = quarter_pel(generator.rng, 0, 72, 1'b1);
            end
            cx = chroma_from_luma(median4(mb.mv_x[d][0], mb.mv_x[d][1], mb.mv_x[d][2], mb.mv_x[d][3]));
            cy = chroma_from_luma(median4(mb.mv_y[d][0], mb.mv_y[d][1], mb.mv_y[d][2], mb.mv_y[d][3]));
          end while ((cx & 3) == 0 || (cy & 3) == 0);
          mb.mv_x[d][4] = cx;
          mb.mv_y[d][4] = cy;
        end
      end
      if (motion == "wide_4mv_chroma") begin
        for (int d = 0; d < 2; d++) begin
          mb.mv_x[d][4] = quarter_pel(generator.rng, 0, 72, 1'b1);
          mb.mv_y[d][4] = quarter_pel(generator.rng, 0, 72, 1'b1);
        end
      end
      send_macroblock(mb);
    end
    outstanding_max = 0;
    while (mb_done < total) begin
      @(posedge clk);
      if (!fetches_at.exists(mb_done)) fetches_at[mb_done] = u_fetch.requests_total;
      if (u_fetch.pending.size() > outstanding_max) outstanding_max = u_fetch.pending.size();
    end
    drain();

    measured = total - tail - SKIP;
    span = first_beat_cycle[SKIP + measured] - first_beat_cycle[SKIP];
    $display("SIZING motion %s latency %0d seed %0d lanes %0d macroblocks %0d height %0d from %0d to %0d strides %0d %0d bases %h %h %h cycles_per_mb %0.1f fetches_per_mb %0.1f outstanding_max %0d",
             motion, latency, seed, LANES, total, height, SKIP, SKIP + measured, luma_stride, chroma_stride,
             buffer_base[0][0], buffer_base[0][1], buffer_base[0][2], real'(span) / real'(measured),
             real'(fetches_at[SKIP + measured] - fetches_at[SKIP]) / real'(measured), outstanding_max);
    check_status_idle();
  endtask

  // random streams with back-pressure on every port

  // profile 0 mixes everything, 1 keeps reads queued behind a stalled output while fills return at once, 2 is a
  // slow and bursty fabric
  task automatic random_traffic(input mbr_random rng, input int profile);
    u_command.idle_percent = rng.range(0, 70);
    u_coefficient.idle_percent = rng.range(0, 70);
    u_pixel.ready_percent = rng.range(20, 90);
    u_pixel.burst = rng.range(1, 64);
    u_fetch.ready_percent = rng.range(10, 100);
    u_fetch.latency_min = rng.range(1, 60);
    u_fetch.latency_max = u_fetch.latency_min + rng.range(0, 150);
    u_fetch.gap_percent = rng.range(0, 60);
    if (profile == 1) begin
      u_pixel.ready_percent = 30;
      u_pixel.burst = 32;
      u_fetch.ready_percent = 100;
      u_fetch.latency_min = 1;
      u_fetch.latency_max = 8;
      u_fetch.gap_percent = 0;
    end else if (profile == 2) begin
      u_fetch.ready_percent = 20;
      u_fetch.latency_min = 100;
      u_fetch.latency_max = 250;
      u_fetch.gap_percent = 50;
    end
  endtask

  task automatic run_random(input int seed);
    mbr_generator generator;
    mbr_random rng;
    mbr_picture picture;
    mbr_macroblock mb;
    mb_kind_t kind;
    int pick;
    int width;
    int height;
    int first_of_picture;
    int profile;
    rng = new(64'(seed) * 64'h77 + 64'h5);
    generator = new(64'(seed) + 64'h2000);
    width = rng.range(4, 9);
    height = rng.range(3, 6);
    set_geometry(width, height, 32 * ((16 * width + 32 + 31) / 32 + rng.range(0, 3)),
                 32 * ((8 * width + 32 + 31) / 32 + rng.range(0, 2)));
    for (int b = 0; b < 4; b++) void'(add_buffer(32'h0100_0000 + 32'(b) * 32'h0004_0000 + 32'(rng.range(0, 255) * 32)));
    slot_buffer = '{0, 1, 2, 3};
    set_traffic(1);
    u_command.seed(seed);
    u_coefficient.seed(seed + 1);
    u_pixel.seed(seed + 2);
    u_fetch.seed(seed + 3);
    u_control.seed(seed + 4);
    reset_both();
    program_registers();
    write_register(REG_CTRL, 32'h1);

    for (int p = 0; p < 4; p++) begin
      profile = (p + seed) % 3;
      random_traffic(rng, profile);
      picture = make_picture(rng.chance(50), rng.range(0, 3), rng.range(0, 3));
      send_picture(picture);
      first_of_picture = mb_sent;
      for (int n = 0; n < 16; n++) begin
        pick = rng.range(0, 99);
        if (profile == 1) pick = rng.range(15, 87);
        if (pick < 15) kind = MB_INTRA;
        else if (pick < 35) kind = MB_FORWARD;
        else if (pick < 45) kind = MB_BACKWARD;
        else if (pick < 65) kind = MB_FOUR;
        else if (pick < 88) kind = MB_BIDIR;
        else kind = MB_SKIP;
        pick = rng.range(0, 2);
        generator.style = (pick == 0) ? LEVELS_TYPICAL : ((pick == 1) ? LEVELS_SPARSE : LEVELS_EXTREME);
        generator.vector_spread = rng.chance((profile == 1) ? 60 : 20) ? 600 : 60;
        generator.fractional = rng.chance(50);
        generator.coded_percent = rng.range(0, 100);
        mb = generator.make(picture, kind, rng.range(0, width - 1), rng.range(0, height - 1));
        if (kind == MB_FOUR && rng.chance(40)) mb.intra = 6'(rng.range(1, 62));
        if (kind == MB_BIDIR && rng.chance(15)) mb.mv4 = 1'b1;
        if (kind == MB_INTRA && rng.chance(20)) mb.intra = 6'(rng.range(0, 63));
        mb.overlap = rng.chance(25);
        if (mb.overlap || mb.intra != 0) generator.fill_levels(mb);
        send_macroblock(mb);
        if (rng.chance(5)) send_unknown_command(rng);
        if (rng.chance(10)) u_fetch.error_next = 1;
      end

      // registers written after the picture is latched belong to the next one
      wait_outputs(first_of_picture + 1);
      for (int s = 0; s < 4; s++) slot_buffer[s] = rng.range(0, 3);
      program_registers();
    end
    drain();
    u_fetch.error_next = 0;
    check_register(REG_STATUS, (u_fetch.errors_sent > 0) ? 32'h1 : 32'h0, 32'h7);
    check_register(REG_ERR_ADDR, (u_fetch.errors_sent > 0) ? u_fetch.first_error_address : 32'h0);
    if (irq !== (u_fetch.errors_sent > 0)) report_error($sformatf("irq is %0b after %0d read errors", irq, u_fetch.errors_sent));
    write_register(REG_STATUS, 32'h1);
    check_status_idle();
  endtask

  // Two streams in one run, from seeds N and N + 1, each after a reset of both domains. The second starts at a clk
  // falling edge, so that the reset ports never move at a rising edge.
  task automatic run_random_pair(input int seed);
    run_random(seed);
    forget_core_traffic();
    buffer_base.delete();
    clear_memory(64'(seed + 1));
    u_fetch.errors_sent = 0;
    u_fetch.first_error_address = 0;
    run_name = $sformatf("random seed %0d", seed + 1);
    @(negedge clk);
    run_random(seed + 1);
  endtask

  // every transform type under every quantizer mode

  task automatic run_transform(input int seed);
    mbr_generator generator;
    mbr_picture picture;
    mbr_macroblock mb;
    int qindex_list [10] = '{0, 1, 2, 3, 4, 5, 8, 9, 12, 31};
    int count;
    generator = new(64'(seed) + 64'h3000);
    generator.coded_percent = 100;
    generator.vector_spread = 30;
    set_geometry(4, 3, 128, 64);
    void'(add_buffer(32'h0020_0000));
    slot_buffer = '{0, 0, 0, 0};
    set_traffic(0);
    u_pixel.ready_percent = 80;
    u_pixel.burst = 4;
    reset_both();
    program_registers();

    picture = make_picture(1'b0, 0, 0);
    send_picture(picture);
    count = 0;
    for (int qmode = 0; qmode < 4; qmode++) begin
      for (int halfqp = 0; halfqp < 2; halfqp++) begin
        foreach (qindex_list[i]) begin
          generator.style = (count % 3 == 0) ? LEVELS_EXTREME : ((count % 3 == 1) ? LEVELS_TYPICAL : LEVELS_SPARSE);
          mb = generator.make(picture, (count % 2 == 0) ? MB_INTRA : MB_FORWARD, count % 4, (count / 4) % 3);
          mb.qindex = qindex_list[i];
          mb.qmode = qmode;
          mb.halfqp = 1'(halfqp);
          mb.overlap = (count % 4 == 0);
          for (int b = 0; b < 6; b++) mb.tt[b] = 2'(b + count);
          generator.fill_levels(mb);
          send_macroblock(mb);
          count++;
        end
      end
    end
    drain();
    check_status_idle();
  endtask

  // all 16 phase pairs, luma and chroma, under both rounding controls

  task automatic run_phases(input int seed);
    mbr_generator generator;
    mbr_picture picture;
    mbr_macroblock mb;
    int pair;
    generator = new(64'(seed) + 64'h4000);
    generator.vector_spread = 40;
    set_geometry(6, 4, 160, 96);
    void'(add_buffer(32'h0030_0000));
    void'(add_buffer(32'h0038_0000));
    slot_buffer = '{0, 1, 0, 1};
    set_traffic(0);
    u_fetch.gap_percent = 10;
    reset_both();
    program_registers();

    for (int rnd = 0; rnd < 2; rnd++) begin
      picture = make_picture(1'(rnd), 0, 1);
      send_picture(picture);
      for (int n = 0; n < 16; n++) begin
        mb = generator.make(picture, MB_FOUR, n % 6, n / 6);
        mb.dir = 1 + (n % 2);
        mb.cbp = (n % 4 == 3) ? 6'h3F : 6'h00;
        for (int s = 0; s < 5; s++) begin
          pair = (s == 4) ? (15 - n) : (n + 4 * s) % 16;
          mb.mv_x[0][s] = 4 * (mb.mv_x[0][s] >>> 2) + pair % 4;
          mb.mv_y[0][s] = 4 * (mb.mv_y[0][s] >>> 2) + pair / 4;
        end
        send_macroblock(mb);
      end
      for (int n = 0; n < 8; n++) begin
        mb = generator.make(picture, MB_BIDIR, (n + 2) % 6, (n + 1) % 4);
        mb.cbp = 6'h00;
        for (int d = 0; d < 2; d++) begin
          pair = (2 * n + d) % 16;
          mb.set_luma_vector(d, 4 * (mb.mv_x[d][0] >>> 2) + pair % 4, 4 * (mb.mv_y[d][0] >>> 2) + pair / 4);
          pair = (2 * n + d + 5) % 16;
          mb.set_vector(d, 4, 4 * (mb.mv_x[d][4] >>> 2) + pair % 4, 4 * (mb.mv_y[d][4] >>> 2) + pair / 4);
        end
        send_macroblock(mb);
      end
      wait_outputs(mb_sent);
    end
    drain();
    check_status_idle();
  endtask

  // bidirectional prediction with equal vectors, references a multiple of 8 KB apart, 2048-byte stride

  task automatic run_bidir(input int seed);
    mbr_generator generator;
    mbr_random rng;
    mbr_picture picture;
    mbr_macroblock mb;
    int x;
    int y;
    rng = new(64'(seed) + 64'h5005);
    generator = new(64'(seed) + 64'h5000);
    generator.fractional = 1'b1;
    generator.vector_spread = 32;
    set_geometry(8, 4, 2048, 1024);
    void'(add_buffer(32'h0100_0000));
    void'(add_buffer(32'h0100_0000 + 255 * 8192));
    void'(add_buffer(32'h0100_0000 + 32 * 8192 * 3));
    slot_buffer = '{0, 1, 2, 0};
    set_traffic(0);
    u_pixel.ready_percent = 85;
    u_pixel.burst = 3;
    reset_both();
    program_registers();

    for (int p = 0; p < 2; p++) begin
      picture = make_picture(1'(p), 0, (p == 0) ? 1 : 2);
      send_picture(picture);
      for (int n = 0; n < 18; n++) begin
        mb = generator.make(picture, (n % 6 == 5) ? MB_FORWARD : MB_BIDIR, n % 8, (n / 8 + p) % 4);
        if (n % 6 == 4) mb.dir = 2;
        if (mb.dir == 3 && n % 3 != 2) begin
          x = (n % 4 == 0) ? 0 : mb.mv_x[0][0];
          y = (n % 4 == 0) ? 0 : mb.mv_y[0][0];
          mb.set_luma_vector(0, x, y);
          mb.set_luma_vector(1, x, y);
          mb.set_vector(1, 4, mb.mv_x[0][4], mb.mv_y[0][4]);
        end
        if (mb.dir == 3 && n == 7) mb.mv4 = 1'b1;
        mb.cbp = rng.chance(50) ? 6'h00 : 6'(rng.range(0, 63));
        send_macroblock(mb);
      end
      wait_outputs(mb_sent);
    end
    drain();

    // Slots 0 and 3 name one buffer. The tag holds the slot, so every line of a bidirectional macroblock with
    // equal vectors is fetched once for each slot.
    for (int n = 0; n < 2; n++) begin
      line_fetches.delete();
      count_fetches = 1'b1;
      picture = make_picture(1'(n), 0, 3);
      send_picture(picture);
      mb = generator.make(picture, MB_BIDIR, 3 + n, 1 + n);
      mb.mv4 = 1'b0;
      mb.set_luma_vector(1, mb.mv_x[0][0], mb.mv_y[0][0]);
      mb.set_vector(1, 4, mb.mv_x[0][4], mb.mv_y[0][4]);
      send_macroblock(mb);
      drain();
      count_fetches = 1'b0;
      foreach (line_fetches[line]) begin
        if (line_fetches[line] < 2) begin
          report_error($sformatf("line %h was fetched %0d times for a macroblock that reads it through slots 0 and 3",
                                 line, line_fetches[line]));
          break;
        end
      end
      if (line_fetches.size() == 0) report_error("no line fetched for the macroblock read through slots 0 and 3");
    end
    check_status_idle();
  endtask

  // intra, skipped and partly coded macroblocks, mixed 4MV, then an overlapped intra picture

  task automatic run_intra(input int seed);
    mbr_generator generator;
    mbr_random rng;
    mbr_picture picture;
    mbr_macroblock mb;
    int overshoot = 0;
    rng = new(64'(seed) + 64'h6006);
    generator = new(64'(seed) + 64'h6000);
    set_geometry(5, 3, 128, 64);
    void'(add_buffer(32'h0040_0000));
    slot_buffer = '{0, 0, 0, 0};
    set_traffic(0);
    u_pixel.ready_percent = 70;
    u_pixel.burst = 6;
    reset_both();
    program_registers();

    picture = make_picture(1'b1, 0, 0);
    send_picture(picture);

    mb = generator.make(picture, MB_INTRA, 0, 0);
    mb.cbp = 6'h3F;
    send_macroblock(mb);
    mb = generator.make(picture, MB_INTRA, 1, 0);
    mb.intra = 6'h00;
    mb.cbp = 6'h3F;
    generator.fill_levels(mb);
    send_macroblock(mb);
    mb = generator.make(picture, MB_INTRA, 2, 0);
    mb.cbp = 6'h00;
    send_macroblock(mb);
    mb = generator.make(picture, MB_SKIP, 3, 0);
    send_macroblock(mb);
    mb = generator.make(picture, MB_SKIP, 4, 0);
    mb.mv4 = 1'b1;
    send_macroblock(mb);
    mb = generator.make(picture, MB_FORWARD, 0, 1);
    mb.cbp = 6'b100101;
    send_macroblock(mb);
    mb = generator.make(picture, MB_BIDIR, 1, 1);
    mb.cbp = 6'b010010;
    send_macroblock(mb);

    // one intra luma block in each position, then three
    for (int b = 0; b < 4; b++) begin
      mb = generator.make(picture, MB_FOUR, 2 + b % 3, 1 + b / 3);
      mb.intra = 6'(1 << b);
      mb.cbp = 6'(rng.range(0, 63));
      generator.fill_levels(mb);
      send_macroblock(mb);
    end
    for (int b = 0; b < 4; b++) begin
      mb = generator.make(picture, MB_FOUR, b, 2);
      mb.intra = 6'(4'hF & ~(1 << b));
      mb.cbp = 6'h3F;
      mb.overlap = (b % 2 == 1);
      generator.fill_levels(mb);
      send_macroblock(mb);
    end
    mb = generator.make(picture, MB_FOUR, 4, 2);
    mb.intra = 6'b110000;
    mb.overlap = 1'b1;
    generator.fill_levels(mb);
    send_macroblock(mb);
    mb = generator.make(picture, MB_FORWARD, 4, 1);
    mb.intra = 6'b001000;
    mb.overlap = 1'b1;
    generator.fill_levels(mb);
    send_macroblock(mb);
    wait_outputs(mb_sent);

    // intra picture with overlap on, quantizer index 9 or more, overshooting edges
    picture = make_picture(1'b0, 0, 0);
    send_picture(picture);
    generator.style = LEVELS_EDGE;
    for (int n = 0; n < 15; n++) begin
      mb = generator.make(picture, MB_INTRA, n % 5, n / 5);
      mb.overlap = 1'b1;
      mb.qindex = rng.range(9, 31);
      mb.cbp = (n == 14) ? 6'b101010 : 6'h3F;
      generator.fill_levels(mb);
      mb.compute();
      for (int b = 0; b < 6; b++) begin
        for (int k = 0; k < 64; k++) overshoot += (mb.sample[b][k] < -128 || mb.sample[b][k] > 127) ? 1 : 0;
      end
      send_macroblock(mb);
    end
    if (overshoot == 0) report_error("bench: no overlapped intra sample leaves -128..127");
    step($sformatf("%0d overlapped intra samples outside -128..127", overshoot));
    drain();

    // A full coefficient queue delivers a coded block every 10 cycles, 60 a macroblock. The output is held
    // until the queue is full, and the macroblocks taken from it are then timed.
    begin
      int first;
      int queue_rate;
      int quiet;
      longint held_beats;
      first = mb_done;
      held_beats = u_coefficient.accepted;
      u_pixel.hold_low = 1'b1;
      generator.style = LEVELS_TYPICAL;
      for (int n = 0; n < 8; n++) begin
        mb = generator.make(picture, MB_INTRA, n % 5, n / 5);
        mb.cbp = 6'h3F;
        generator.fill_levels(mb);
        send_macroblock(mb);
      end

      // beats taken with the output held
      quiet = 0;
      for (int n = 0; n < 6000 && quiet < 2000; n++) begin
        @(posedge clk);
        quiet = coef_ready ? 0 : quiet + 1;
      end
      held_beats = u_coefficient.accepted - held_beats;
      step($sformatf("%0d coefficient beats taken with pix_ready low, coef_ready then low for %0d cycles", held_beats,
                     quiet));
      if (quiet < 2000) report_error("coef_ready did not stay low with pix_ready held low");
      if (held_beats < LEAST_HELD_BEATS) begin
        report_error($sformatf("%0d coefficient beats taken with pix_ready held low, fewer than %0d", held_beats,
                               LEAST_HELD_BEATS));
      end
      u_pixel.ready_percent = 100;
      u_pixel.hold_low = 1'b0;
      drain();
      queue_rate = int'((first_beat_cycle[first + 5] - first_beat_cycle[first + 2] + 2) / 3);
      step($sformatf("macroblocks from a full coefficient queue every %0d cycles", queue_rate));
      if (queue_rate > 60) begin
        report_error($sformatf("intra macroblocks from a full coefficient queue every %0d cycles, over 60", queue_rate));
      end
    end

    // A DC alone at the largest step gives about +-288 at every sample of an 8x8 block and more in the smaller
    // transforms. Overlapped blocks must keep these, and the clipped path must give 255 and 0.
    begin
      int dc_level [6] = '{100, -100, 94, -94, 100, -100};
      int beyond;
      int clipped;
      beyond = 0;
      clipped = 0;
      picture = make_picture(1'b0, 0, 0);
      send_picture(picture);
      for (int n = 0; n < 4; n++) begin
        mb = generator.make(picture, MB_INTRA, n, 0);
        mb.qindex = 31;
        mb.qmode = 0;
        mb.halfqp = 1'b0;
        mb.overlap = (n != 2);
        mb.cbp = 6'h3F;
        for (int b = 0; b < 6; b++) begin
          mb.tt[b] = (n == 1) ? 2'(b % 4) : ((n == 3) ? 2'(3 - b % 4) : 2'd0);
          mb.set_dc_only(b, (n == 3) ? -dc_level[b] : dc_level[b]);
        end
        mb.compute();
        for (int b = 0; b < 6; b++) begin
          for (int k = 0; k < 64; k++) begin
            if (mb.overlap) beyond += (mb.sample[b][k] < -256 || mb.sample[b][k] > 255) ? 1 : 0;
            else clipped += (mb.sample[b][k] == ((dc_level[b] > 0) ? 255 : 0)) ? 1 : 0;
          end
        end
        send_macroblock(mb);
      end
      mb = generator.make(picture, MB_FORWARD, 4, 0);
      mb.intra = 6'b100110;
      mb.overlap = 1'b1;
      mb.cbp = 6'h3F;
      mb.qindex = 31;
      mb.qmode = 0;
      for (int b = 0; b < 6; b++) begin
        if (mb.intra[b]) begin
          mb.tt[b] = 2'd0;
          mb.set_dc_only(b, dc_level[b]);
        end
      end
      mb.compute();
      for (int b = 0; b < 6; b++) begin
        for (int k = 0; k < 64; k++) beyond += (mb.intra[b] && (mb.sample[b][k] < -256 || mb.sample[b][k] > 255)) ? 1 : 0;
      end
      send_macroblock(mb);
      step($sformatf("%0d overlapped intra samples outside -256..255, %0d clipped samples at 255 or 0", beyond, clipped));
      if (beyond == 0) report_error("bench: no overlapped intra sample leaves -256..255");
      if (clipped != 384) report_error($sformatf("bench: %0d of 384 samples of the clipped DC block at 255 or 0", clipped));
      drain();
    end

    // DC-only intra blocks with their cbp bits set, each macroblock with one uncoded intra block beside them,
    // in an I and a P picture, then ordinary coded macroblocks to show that the streams stay aligned
    begin
      int uncoded;
      int wrong;
      uncoded = 0;
      wrong = 0;
      generator.style = LEVELS_TYPICAL;
      for (int p = 0; p < 2; p++) begin
        picture = make_picture(1'(p), 0, 0);
        send_picture(picture);
        for (int n = 0; n < 6; n++) begin
          if (p == 0) mb = generator.make(picture, MB_INTRA, n % 5, 1 + n / 5);
          else if (n < 2) mb = generator.make(picture, MB_FORWARD, n, 1);
          else if (n < 4) mb = generator.make(picture, MB_FOUR, n, 1);
          else mb = generator.make(picture, MB_INTRA, n % 5, 2);
          if (p == 1 && n < 2) mb.intra = 6'b110001;
          if (p == 1 && n >= 2 && n < 4) mb.intra = 6'b001011;
          mb.overlap = n % 2;
          mb.cbp = 6'h3F;
          generator.fill_levels(mb);
          for (int b = 0; b < 6; b++) begin
            if (mb.block_intra(b)) mb.set_dc_only(b, rng.range(1, 60) * (rng.chance(50) ? 1 : -1));
          end
          for (int b = 5; b >= 0; b--) begin
            if (mb.block_intra((b + n) % 6)) begin
              mb.cbp[(b + n) % 6] = 1'b0;
              break;
            end
          end
          mb.compute();
          for (int b = 0; b < 6; b++) begin
            if (mb.block_intra(b) && !mb.cbp[b]) begin
              uncoded++;
              for (int k = 0; k < 64; k++) wrong += (mb.sample[b][k] != (mb.overlap ? 0 : 128)) ? 1 : 0;
            end
          end
          send_macroblock(mb);
        end
        for (int n = 0; n < 4; n++) begin
          mb = generator.make(picture, (n % 2 == 0) ? MB_INTRA : ((p == 0) ? MB_INTRA : MB_FOUR), n, 2);
          if (mb.dir != 0 && n == 3) mb.intra = 6'b000100;
          mb.overlap = (n == 2);
          mb.cbp = 6'h3F;
          generator.fill_levels(mb);
          send_macroblock(mb);
        end
        wait_outputs(mb_sent);
      end
      step($sformatf("DC-only intra blocks with %0d uncoded intra blocks beside them", uncoded));
      if (uncoded != 12 || wrong != 0) begin
        report_error($sformatf("bench: %0d uncoded intra blocks, %0d samples not at 128 or 0", uncoded, wrong));
      end
      drain();
    end
    check_status_idle();
  endtask

  // window clamping at every picture edge with large vectors

  task automatic run_edges(input int seed);
    mbr_generator generator;
    mbr_random rng;
    mbr_picture picture;
    mbr_macroblock mb;
    int mb_x;
    int mb_y;
    int reach [8] = '{-32768, -4000, -400, -80, 80, 400, 4000, 32767};
    bit right;
    bit bottom;
    int beyond;
    rng = new(64'(seed) + 64'h7007);
    generator = new(64'(seed) + 64'h7000);
    generator.coded_percent = 30;
    set_geometry(5, 4, 128, 64);
    void'(add_buffer(32'h0050_0000));
    void'(add_buffer(32'h0058_0000));
    slot_buffer = '{0, 1, 0, 0};
    set_traffic(0);
    u_fetch.ready_percent = 70;
    reset_both();
    program_registers();

    picture = make_picture(1'b1, 0, 1);
    send_picture(picture);
    for (int n = 0; n < 32; n++) begin
      case (n % 4)
        0: begin mb_x = 0; mb_y = rng.range(0, 3); end
        1: begin mb_x = 4; mb_y = rng.range(0, 3); end
        2: begin mb_x = rng.range(0, 4); mb_y = 0; end
        default: begin mb_x = rng.range(0, 4); mb_y = 3; end
      endcase
      mb = generator.make(picture, (n % 3 == 0) ? MB_FOUR : ((n % 3 == 1) ? MB_FORWARD : MB_BIDIR), mb_x, mb_y);
      for (int d = 0; d < 2; d++) begin
        for (int s = 0; s < 5; s++) begin
          mb.mv_x[d][s] = saturate(reach[rng.range(0, 7)] + rng.range(-3, 3), -32768, 32767);
          mb.mv_y[d][s] = saturate(reach[rng.range(0, 7)] + rng.range(-3, 3), -32768, 32767);
          if (!mb.mv4 && s > 0 && s < 4) begin
            mb.mv_x[d][s] = mb.mv_x[d][0];
            mb.mv_y[d][s] = mb.mv_y[d][0];
          end
        end
      end
      send_macroblock(mb);
    end

    // windows at the clamp limits and up to two samples beyond
    for (int n = 0; n < 12; n++) begin
      right = n % 2;
      bottom = (n / 2) % 2;
      beyond = n / 4;
      mb = generator.make(picture, MB_FORWARD, right ? 4 : 0, bottom ? 3 : 0);
      mb.cbp = 6'h00;
      mb.set_luma_vector(0, 4 * (right ? 14 + beyond : -15 - beyond) + n % 4,
                         4 * (bottom ? 14 + beyond : -15 - beyond) + (n + 1) % 4);
      mb.set_vector(0, 4, 4 * (right ? 15 + beyond : -16 - beyond) + (n + 2) % 4,
                    4 * (bottom ? 15 + beyond : -16 - beyond) + (n + 3) % 4);
      send_macroblock(mb);
    end
    drain();
    check_status_idle();
  endtask

  // P, I, P through one frame buffer: the second P must see the I picture, not stale lines

  task automatic run_sequence(input int seed);
    mbr_generator generator;
    mbr_picture first;
    mbr_picture intra;
    mbr_picture second;
    mbr_macroblock forward [$];
    mbr_macroblock mb;
    generator = new(64'(seed) + 64'h8000);
    generator.fractional = 1'b1;
    generator.vector_spread = 20;
    generator.coded_percent = 50;
    set_geometry(4, 3, 128, 64);
    void'(add_buffer(32'h0060_0000));
    void'(add_buffer(32'h0068_0000));
    slot_buffer = '{0, 1, 0, 0};
    set_traffic(0);
    u_pixel.ready_percent = 90;
    reset_both();
    program_registers();

    first = make_picture(1'b0, 0, 0);
    send_picture(first);
    for (int n = 0; n < 12; n++) begin
      mb = generator.make(first, (n % 3 == 0) ? MB_FOUR : MB_FORWARD, n % 4, n / 4);
      mb.dir = 1;
      forward.push_back(mb);
      send_macroblock(mb);
    end

    intra = make_picture(1'b0, 1, 1);
    intra.write_back = 1'b1;
    intra.write_base = buffer_base[0];
    send_picture(intra);
    for (int n = 0; n < 12; n++) begin
      mb = generator.make(intra, MB_INTRA, n % 4, n / 4);
      mb.cbp = 6'h3F;
      send_macroblock(mb);
    end

    second = make_picture(1'b0, 0, 0);
    send_picture(second);
    foreach (forward[i]) send_macroblock(forward[i].copy(second));
    drain();
    check_status_idle();
  endtask

  // read errors, refetch, sticky status, ERR_ADDR, irq, and general register access

  task automatic expect_fetches(input string step, input int from, input int unsigned lines [$]);
    int unsigned seen [$];
    int unsigned want [int unsigned];
    for (int i = from; i < u_fetch.requests.size(); i++) seen.push_back(u_fetch.requests[i]);
    foreach (lines[i]) want[lines[i]] = 1;
    if (seen.size() != want.size()) begin
      report_error($sformatf("%s: %0d line fetches, expected %0d", step, seen.size(), want.size()));
    end
    foreach (seen[i]) begin
      if (!want.exists(seen[i])) report_error($sformatf("%s: unexpected fetch of line %h", step, seen[i]));
    end
    foreach (want[line]) begin
      bit found;
      found = 1'b0;
      foreach (seen[i]) if (seen[i] == line) found = 1'b1;
      if (!found) report_error($sformatf("%s: line %h not fetched", step, line));
    end
  endtask

  function automatic void step(input string text);
    $display("%s: %s at cycle %0d", run_name, text, cycle);
  endfunction

  task automatic one_macroblock(input mbr_macroblock mb);
    send_macroblock(mb);
    wait_outputs(mb_sent);
    wait_cycles(12);
  endtask

  task automatic check_irq(input bit level);
    wait_cycles(8);
    if (irq !== level) report_error($sformatf("irq is %0b, expected %0b", irq, level));
  endtask

  // each byte lane alone, then all, then none, against a shadow of the implemented bits
  task automatic strobe_pattern(input logic [11:0] address, input logic [31:0] bits, input logic [31:0] mask);
    logic [31:0] shadow;
    logic [31:0] value;
    logic [3:0] strobe;
    shadow = 32'h0;
    write_register(address, 32'h0);
    for (int trial = 0; trial < 7; trial++) begin
      strobe = (trial < 4) ? 4'(1 << trial) : ((trial == 4) ? 4'hA : ((trial == 5) ? 4'h5 : 4'h0));
      value = {8'(8'h5A + trial * 8'h1F), 8'(8'hC3 ^ trial), 8'(8'h96 + trial), 8'(8'hFF - trial * 8'h11)};
      write_register(address, value, OKAY, strobe);
      for (int i = 0; i < 4; i++) if (strobe[i]) shadow[8 * i +: 8] = value[8 * i +: 8];
      check_register(address, shadow & bits, mask);
    end
    write_register(address, 32'h0);
  endtask

  task automatic register_access();
    logic [31:0] value;
    logic [31:0] previous;
    logic [11:0] unmapped [9] = '{12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    int write_response;
    int read_response;
    real write_time;
    real read_time;

    // reset values
    check_register(REG_ID, ID_VALUE);
    check_register(REG_CTRL, 32'h0);
    check_register(REG_STATUS, 32'h0);
    check_register(REG_ERR_ADDR, 32'h0);
    check_register(REG_PIC_SIZE, 32'h0);
    check_register(REG_STRIDE, 32'h0);
    check_register(REG_MB_COUNT, 32'h0);
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) check_register(REG_REF_BASE + 12'(16 * s + 4 * p), 32'h0);
    end

    // byte strobes on every RW register
    strobe_pattern(REG_CTRL, 32'h0000_0001, 32'h0000_0001);
    strobe_pattern(REG_PIC_SIZE, 32'h0000_FFFF, 32'h0000_FFFF);
    strobe_pattern(REG_STRIDE, 32'hFFE0_FFE0, 32'hFFE0_FFFF);
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) strobe_pattern(REG_REF_BASE + 12'(16 * s + 4 * p), 32'hFFFF_FFE0, 32'hFFFF_FFFF);
    end

    // every RW register, its implemented bits
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    check_register(REG_CTRL, 32'h1);
    write_register(REG_CTRL, 32'h0);
    check_register(REG_CTRL, 32'h0);
    write_register(REG_PIC_SIZE, 32'hFFFF_FFFF);
    check_register(REG_PIC_SIZE, 32'h0000_FFFF);
    write_register(REG_PIC_SIZE, 32'h1234_5A3C);
    check_register(REG_PIC_SIZE, 32'h0000_5A3C);
    write_register(REG_STRIDE, 32'hFFFF_FFFF);
    check_register(REG_STRIDE, 32'hFFE0_FFE0, 32'hFFE0_FFFF);
    write_register(REG_STRIDE, 32'h0A55_F5AF);
    check_register(REG_STRIDE, 32'h0A40_F5A0, 32'hFFE0_FFFF);
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) begin
        write_register(REG_REF_BASE + 12'(16 * s + 4 * p), 32'hA5C3_0F1F ^ 32'(16 * s + 4 * p) << 8);
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) begin
        check_register(REG_REF_BASE + 12'(16 * s + 4 * p), (32'hA5C3_0F1F ^ 32'(16 * s + 4 * p) << 8) & ~32'h1F);
      end
    end

    write_register(REG_REF_BASE, 32'h1122_3344);
    write_register(REG_REF_BASE, 32'hAABB_CCDD, OKAY, 4'b0101);
    check_register(REG_REF_BASE, 32'h11BB_33C0);
    write_register(REG_REF_BASE, 32'h99FF_EEFF, OKAY, 4'b1000);
    check_register(REG_REF_BASE, 32'h99BB_33C0);
    write_register(REG_REF_BASE, 32'hFFFF_FFFF, OKAY, 4'b0000);
    check_register(REG_REF_BASE, 32'h99BB_33C0);
    write_register(REG_PIC_SIZE, 32'h0000_7700, OKAY, 4'b0010);
    check_register(REG_PIC_SIZE, 32'h0000_773C);

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    check_register(REG_ID, ID_VALUE);
    write_register(REG_ERR_ADDR, 32'hFFFF_FFE0);
    check_register(REG_ERR_ADDR, 32'h0);
    write_register(REG_MB_COUNT, 32'h55);
    check_register(REG_MB_COUNT, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFE);
    check_register(REG_STATUS, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      read_register(unmapped[i], value, SLVERR);
      if (value !== 32'h0) report_error($sformatf("unmapped register %h reads %h, expected 0", unmapped[i], value));
    end
    check_register(REG_CTRL, 32'h0);
    check_register(REG_PIC_SIZE, 32'h0000_773C);

    // a second write issued while the first waits for its response
    u_control.ready_delay_min = 12;
    u_control.ready_delay_max = 12;
    fork
      write_register(REG_PIC_SIZE, 32'h0000_1357);
      begin
        wait_cycles(10);
        u_control.ready_delay_min = 0;
        u_control.ready_delay_max = 0;
        write_register(REG_CTRL, 32'h1);
        write_register(REG_STRIDE, 32'h0640_0320);
      end
    join
    check_register(REG_PIC_SIZE, 32'h0000_1357);
    check_register(REG_CTRL, 32'h1);
    check_register(REG_STRIDE, 32'h0640_0320, 32'hFFE0_FFFF);
    write_register(REG_CTRL, 32'h0);
    write_register(REG_PIC_SIZE, 32'h0000_773C);

    // write data ahead of its address, twice in a row
    u_control.write_data_ahead(REG_REF_BASE + 12'h04, 32'h1111_1100, REG_REF_BASE + 12'h08, 32'h2222_2200,
                               write_response, read_response);
    if (write_response != OKAY || read_response != OKAY) report_error("writes with data ahead not answered OKAY");
    check_register(REG_REF_BASE + 12'h04, 32'h1111_1100);
    check_register(REG_REF_BASE + 12'h08, 32'h2222_2200);

    // a read and a write of one register accepted together: the read sees the old value
    for (int trial = 0; trial < 4; trial++) begin
      read_register(REG_REF_BASE + 12'h10, previous);
      fork
        u_control.write(REG_REF_BASE + 12'h10, previous + 32'h20, 4'hF, write_response, write_time);
        u_control.read(REG_REF_BASE + 12'h10, value, read_response, read_time);
      join
      if (write_response != OKAY || read_response != OKAY) report_error("write beside a read was not answered OKAY");
      if (read_time <= write_time && value !== previous) begin
        report_error($sformatf("read accepted with or before a write returned %h, expected the old value %h", value,
                               previous));
      end
      if (trial == 0 && read_time != write_time) $display("note: read and write accepted apart (%0t, %0t)", read_time, write_time);
      check_register(REG_REF_BASE + 12'h10, previous + 32'h20);
    end
  endtask

  task automatic run_errors(input int seed);
    mbr_generator generator;
    mbr_picture picture;
    mbr_macroblock first;
    mbr_macroblock other;
    mbr_macroblock mb;
    int unsigned first_lines [$];
    int unsigned other_lines [$];
    int unsigned no_lines [$];
    int unsigned single_a [$];
    int unsigned single_b [$];
    int unsigned line_a;
    int unsigned line_b;
    int from;
    int errors_before;
    generator = new(64'(seed) + 64'h9000);
    set_geometry(4, 3, 128, 64);
    void'(add_buffer(32'h0020_0000));
    slot_buffer = '{0, 0, 0, 0};
    set_traffic(0);
    reset_both();
    step("register access");
    register_access();

    program_registers();
    write_register(REG_CTRL, 32'h1);
    picture = make_picture(1'b0, 0, 0);
    send_picture(picture);

    // one inter block whose window stays in one 8 KB page, so that its lines cannot evict each other
    first = generator.make(picture, MB_FOUR, 1, 1);
    first.dir = 1;
    first.intra = 6'b111110;
    first.set_vector(0, 0, 5, 6);
    generator.fill_levels(first);
    first.window_lines(first_lines);
    line_a = first_lines[0];
    other = first.copy(picture);
    other.mb_x = 2;
    other.window_lines(other_lines);
    line_b = other_lines[0];
    single_a.push_back(line_a);
    single_b.push_back(line_b);
    foreach (first_lines[i]) begin
      if ((first_lines[i] >> 13) != (line_a >> 13) || (other_lines[i] >> 13) != (line_a >> 13)) begin
        report_error("bench: the error-run windows leave their 8 KB page");
      end
    end

    // the failed fill still delivers, then leaves the line invalid
    step("read error on the first fill");
    from = u_fetch.requests.size();
    u_fetch.error_address[line_a] = 1;
    one_macroblock(first);
    expect_fetches("first read of the error window", from, first_lines);
    check_irq(1'b1);
    check_register(REG_STATUS, 32'h1);
    check_register(REG_ERR_ADDR, line_a);

    write_register(REG_STATUS, 32'h1);
    check_register(REG_STATUS, 32'h0);
    check_irq(1'b0);

    // the refetch reports again
    step("refetch with a second error");
    from = u_fetch.requests.size();
    u_fetch.error_address[line_a] = 0;
    one_macroblock(first.copy(picture));
    expect_fetches("refetch after the error", from, single_a);
    check_irq(1'b1);
    check_register(REG_STATUS, 32'h1);
    check_register(REG_ERR_ADDR, line_a);

    step("good refetch, then hits");
    from = u_fetch.requests.size();
    one_macroblock(first.copy(picture));
    expect_fetches("second refetch", from, single_a);
    from = u_fetch.requests.size();
    one_macroblock(first.copy(picture));
    expect_fetches("hits after a good refetch", from, no_lines);

    // ERR_ADDR keeps the first failure since the last clear
    step("error on another line with RD_ERR set");
    from = u_fetch.requests.size();
    u_fetch.error_address[line_b] = 2;
    one_macroblock(other);
    expect_fetches("second window", from, other_lines);
    check_register(REG_STATUS, 32'h1);
    check_register(REG_ERR_ADDR, line_a);
    write_register(REG_STATUS, 32'h0);
    check_register(REG_STATUS, 32'h1);
    write_register(REG_STATUS, 32'h1);
    check_register(REG_STATUS, 32'h0);
    from = u_fetch.requests.size();
    u_fetch.error_address[line_b] = 1;
    one_macroblock(other.copy(picture));
    expect_fetches("refetch of the second window", from, single_b);
    check_register(REG_STATUS, 32'h1);
    check_register(REG_ERR_ADDR, line_b);

    // irq follows IRQ_EN and RD_ERR
    step("irq enable");
    write_register(REG_CTRL, 32'h0);
    check_irq(1'b0);
    write_register(REG_CTRL, 32'h1);
    check_irq(1'b1);
    write_register(REG_STATUS, 32'h1);
    check_irq(1'b0);

    // a picture command invalidates every line
    step("picture command");
    picture = make_picture(1'b0, 0, 0);
    send_picture(picture);
    from = u_fetch.requests.size();
    one_macroblock(first.copy(picture));
    expect_fetches("first read after a picture command", from, first_lines);

    // errors under back-pressure: the data still arrives
    step("errors under back-pressure");
    errors_before = u_fetch.errors_sent;
    set_traffic(1);
    u_fetch.seed(seed);
    picture = make_picture(1'b1, 0, 0);
    send_picture(picture);
    generator.vector_spread = 200;
    for (int n = 0; n < 10; n++) begin
      mb = generator.make(picture, (n % 2 == 0) ? MB_FOUR : MB_BIDIR, n % 4, n % 3);
      send_macroblock(mb);
      if (n % 3 == 0) u_fetch.error_next = 1;
      wait_cycles(40);
    end
    drain();
    u_fetch.error_next = 0;
    check_register(REG_STATUS, (u_fetch.errors_sent > errors_before) ? 32'h1 : 32'h0, 32'h7);
    write_register(REG_STATUS, 32'h1);
    check_status_idle();
  endtask

  // core reset alone in mid-traffic, pix_ready held low through it

  task automatic run_core_reset(input int seed);
    mbr_generator generator;
    mbr_picture picture;
    mbr_macroblock mb;
    generator = new(64'(seed) + 64'hA000);
    generator.vector_spread = 100;
    set_geometry(5, 4, 128, 96);
    void'(add_buffer(32'h0070_0000));
    void'(add_buffer(32'h0078_0000));
    slot_buffer = '{0, 1, 0, 0};
    set_traffic(1);
    reset_both();
    program_registers();
    write_register(REG_CTRL, 32'h1);

    picture = make_picture(1'b0, 0, 1);
    send_picture(picture);
    u_fetch.error_next = 1;
    for (int n = 0; n < 16; n++) begin
      mb = generator.make(picture, (n % 3 == 0) ? MB_FOUR : ((n % 3 == 1) ? MB_BIDIR : MB_FORWARD), n % 5, n / 5);
      mb.cbp = 6'h3F;
      send_macroblock(mb);
    end
    wait_outputs(3);
    u_pixel.hold_low = 1'b1;
    u_fetch.latency_min = 250;
    u_fetch.latency_max = 400;
    wait_cycles(300);
    check_register(REG_STATUS, 32'h5);
    if (irq !== 1'b1) report_error("irq is low with RD_ERR and IRQ_EN set");

    step($sformatf("core reset with %0d fills, %0d command and %0d coefficient words outstanding",
                   u_fetch.pending.size(), u_command.size(), u_coefficient.size()));
    @(negedge clk);
    rst_n = 1'b0;
    forget_core_traffic();
    wait_cycles(6);
    write_register(REG_STATUS, 32'h1, SLVERR);
    check_register(REG_STATUS, 32'h2);
    check_register(REG_ID, ID_VALUE);
    check_register(REG_STRIDE, {16'(chroma_stride), 16'(luma_stride)});
    check_irq(1'b0);
    wait_cycles(10);

    // every core port is offered a transfer in the first cycle after the reset
    set_traffic(1);
    @(negedge clk);
    u_pixel.hold_low = 1'b0;
    picture = make_picture(1'b1, 1, 0);
    send_picture(picture);
    for (int n = 0; n < 12; n++) begin
      mb = generator.make(picture, (n % 2 == 0) ? MB_FOUR : MB_BIDIR, (n + 1) % 5, n / 5);
      mb.cbp = 6'h3F;
      send_macroblock(mb);
    end
    rst_n = 1'b1;
    step("core reset released");
    repeat (5) @(posedge clk);
    if (!cmd_valid || !coef_valid) begin
      report_error("bench: no command or coefficient beat offered in the first cycle after the reset");
    end
    if (!cmd_ready || !coef_ready) begin
      report_error("a command or coefficient beat offered in the first cycle after the core reset was not taken");
    end
    drain();
    check_status_idle();

    // a second reset while every ready is high
    step("core reset while idle");
    @(negedge clk);
    rst_n = 1'b0;
    forget_core_traffic();
    wait_cycles(5);
    picture = make_picture(1'b0, 0, 1);
    send_picture(picture);
    for (int n = 0; n < 3; n++) send_macroblock(generator.make(picture, MB_FOUR, n, 3));
    @(negedge clk);
    rst_n = 1'b1;
    drain();
    check_status_idle();

    // W1C of RD_ERR in flight while rst_n falls a fraction of a cfg_clk cycle before an edge
    set_traffic(0);
    for (int later = 0; later < 3; later++) begin
      for (int quarter = 1; quarter < 8; quarter += 2) begin
        if (later > 0 || quarter < 4) clear_across_reset(generator, later, 0.25 * quarter * period_ns);
      end
    end
    check_status_idle();
  endtask

  realtime response_raised = 0.0;
  always @(posedge s_axil_bvalid) response_raised = $realtime;

  // The write is taken at a cfg_clk edge, and rst_n falls lead ns before the edge that comes later cycles after it.
  // The core is in reset at a cfg_clk edge once its reset has asserted at an earlier clk edge, and the write must
  // answer SLVERR exactly then. A STATUS read taken at the edge after the fall still finds the core running, and
  // RD_ERR as the write left it, because the reset clears RD_ERR only from the next clk edge on.
  task automatic clear_across_reset(input mbr_generator generator, input int later, input real lead);
    mbr_picture picture;
    realtime offered;
    realtime edge_after;
    realtime fall;
    int response;
    real taken;
    int read_response;
    real read_taken;
    logic [31:0] value;
    bit in_reset;
    bit cleared;

    picture = make_picture(1'b0, 0, 1);
    send_picture(picture);
    u_fetch.error_next = 1;
    send_macroblock(generator.make(picture, MB_FORWARD, 2, 2));
    drain();
    u_fetch.error_next = 0;
    check_register(REG_STATUS, 32'h1, 32'h7);

    @(negedge cfg_clk);
    offered = $realtime;
    edge_after = offered + period_ns + 2.0 * period_ns * later;
    fall = edge_after - lead;
    fork
      u_control.write(REG_STATUS, 32'h1, 4'h1, response, taken);
      begin
        #(fall - offered);
        rst_n = 1'b0;
        forget_core_traffic();
      end
      begin
        repeat (later) @(negedge cfg_clk);
        u_control.read(REG_STATUS, value, read_response, read_taken);
      end
    join
    wait_cycles(4);

    in_reset = core_reset_start < response_raised;
    cleared = response == OKAY && response_raised < edge_after;
    step($sformatf("W1C taken at %0t, rst_n fell %0.2f ns before %0t, core reset from %0t, answer %0d at %0t", taken,
                   lead, edge_after, core_reset_start, response, response_raised));
    if (taken != offered + period_ns) report_error("bench: the W1C was not taken at the first cfg_clk edge");
    if (read_taken != edge_after) report_error("bench: the STATUS read was not taken at the edge after the fall");
    if (response != (in_reset ? SLVERR : OKAY)) begin
      report_error($sformatf("W1C of RD_ERR answered %0d at %0t with the core reset asserted at %0t, expected %0s",
                             response, response_raised, core_reset_start, in_reset ? "SLVERR" : "OKAY"));
    end
    if (read_response != OKAY || value[2:0] !== {2'b00, !cleared}) begin
      report_error($sformatf("STATUS read at %0t, the edge after rst_n fell, gave %h (answer %0d), expected %h", read_taken,
                             value, read_response, {2'b00, !cleared}));
    end
    check_register(REG_STATUS, 32'h2, 32'h7);

    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    check_register(REG_STATUS, 32'h0, 32'h7);
  endtask

  // cfg_rst_n low for 8 clk cycles, falling and rising at a falling clk edge with cfg_clk low
  task automatic control_reset_pulse();
    @(negedge clk);
    while (cfg_clk) @(negedge clk);
    cfg_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    while (cfg_clk) @(negedge clk);
    cfg_rst_n = 1'b1;
  endtask

  // control reset alone in mid-traffic

  task automatic run_cfg_reset(input int seed);
    mbr_generator generator;
    mbr_picture picture;
    mbr_macroblock mb;
    logic [31:0] value;
    int write_response;
    int read_response;
    real write_time;
    real read_time;
    real data_time;
    generator = new(64'(seed) + 64'hB000);
    generator.vector_spread = 80;
    set_geometry(6, 3, 128, 64);
    void'(add_buffer(32'h0080_0000));
    void'(add_buffer(32'h0088_0000));
    slot_buffer = '{1, 0, 0, 0};
    set_traffic(1);
    reset_both();
    program_registers();
    write_register(REG_CTRL, 32'h1);

    picture = make_picture(1'b1, 0, 1);
    send_picture(picture);
    for (int n = 0; n < 24; n++) begin
      mb = generator.make(picture, (n % 4 == 0) ? MB_INTRA : ((n % 4 == 1) ? MB_FOUR : MB_BIDIR), n % 6, n / 6 % 3);
      send_macroblock(mb);
    end
    wait_outputs(4);

    // a write left waiting for its response when the reset comes
    u_control.ready_delay_min = 40;
    u_control.ready_delay_max = 40;
    fork
      write_register(REG_PIC_SIZE, 32'h0000_0101, -1);
    join_none
    wait_cycles(1);
    @(negedge clk);
    while (cfg_clk) @(negedge clk);
    step("control reset");
    cfg_rst_n = 1'b0;
    u_control.ready_delay_min = 0;
    u_control.ready_delay_max = 3;
    wait_cycles(16);
    if (mb_done >= mb_sent) report_error("bench: the picture ended before the control reset");

    // the first cfg_clk cycle after the reset carries a read and a write
    @(negedge clk);
    while (cfg_clk) @(negedge clk);
    cfg_rst_n = 1'b1;
    step("control reset released");
    u_control.skew_max = 0;
    fork
      u_control.write(REG_CTRL, 32'h1, 4'hF, write_response, write_time);
      u_control.read(REG_PIC_SIZE, value, read_response, read_time);
    join
    u_control.skew_max = 2;
    if (write_response != OKAY || read_response != OKAY) report_error("access after the control reset not answered OKAY");
    if (write_time != control_reset_end + 2.0 * period_ns || read_time != control_reset_end + 2.0 * period_ns) begin
      report_error($sformatf("write taken at %0t and read at %0t, expected both at %0t, the end of the first cycle after the control reset",
                             write_time, read_time, control_reset_end + 2.0 * period_ns));
    end
    if (value !== 32'h0) report_error($sformatf("PIC_SIZE reads %h after the control reset, expected 0", value));
    check_register(REG_CTRL, 32'h1);
    check_register(REG_STRIDE, 32'h0);
    check_register(REG_ERR_ADDR, 32'h0);
    check_register(REG_ID, ID_VALUE);
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 3; p++) check_register(REG_REF_BASE + 12'(16 * s + 4 * p), 32'h0);
    end
    check_register(REG_STATUS, 32'h0, 32'h3);

    // the core finishes its picture with the latched parameters
    drain();
    check_status_idle();
    program_registers();
    picture = make_picture(1'b0, 1, 0);
    send_picture(picture);
    for (int n = 0; n < 6; n++) begin
      mb = generator.make(picture, (n % 2 == 0) ? MB_FOUR : MB_BIDIR, n % 6, 2);
      send_macroblock(mb);
    end
    drain();
    check_status_idle();

    // a second control reset while every ready is high, and a read in the first cycle after it
    step("control reset while idle");
    control_reset_pulse();
    check_register(REG_CTRL, 32'h0);
    check_register(REG_MB_COUNT, 32'(mb_done));

    // A write's data taken with no address when the control reset comes: the master, reset with it, drops the
    // write, and a write offered in the first cycle after the reset is taken at once and carries its own data.
    step("control reset with a write's data taken and no address");
    u_control.write_data_only(32'h0000_0505, 4'hF, data_time);
    if (data_time < 0) report_error("bench: the write data offered alone was not taken");
    wait_cycles(4);
    control_reset_pulse();
    u_control.skew_max = 0;
    u_control.write(REG_PIC_SIZE, 32'h0000_0304, 4'hF, write_response, write_time);
    u_control.skew_max = 2;
    if (write_response != OKAY) report_error("write after a control reset that dropped a write's data not answered OKAY");
    if (write_time != control_reset_end + 2.0 * period_ns) begin
      report_error($sformatf("write after a control reset that dropped a write's data taken at %0t, expected %0t, the end of the first cycle after the reset",
                             write_time, control_reset_end + 2.0 * period_ns));
    end
    check_register(REG_PIC_SIZE, 32'h0000_0304);
  endtask

  // run selection

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_name = $sformatf("%s seed %0d", test, seed);
    clear_memory(64'(seed));
    case (test)
      "workload": run_workload(seed);
      "workload_far": run_workload(seed, 250);
      "random": run_random_pair(seed);
      "transform": run_transform(seed);
      "phases": run_phases(seed);
      "bidir": run_bidir(seed);
      "intra": run_intra(seed);
      "edges": run_edges(seed);
      "sequence": run_sequence(seed);
      "errors": run_errors(seed);
      "core_reset": run_core_reset(seed);
      "cfg_reset": run_cfg_reset(seed);
      "sizing": run_sizing(seed);
      default: report_error($sformatf("unknown test %s", test));
    endcase
    if (expected.size() != 0) report_error($sformatf("%0d macroblocks never came out", expected.size()));
    finish_run();
  end

endmodule
