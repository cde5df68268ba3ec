`timescale 1ns/1ps
module mbr_register_tb;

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

  localparam longint RUN_LIMIT = 3_000_000;

  // clocks, resets and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic cmd_ready;
  logic coef_ready;
  logic pix_valid;
  logic [127:0] pix_data;
  logic pix_last;
  logic m_axi_arvalid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_rready;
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
  logic [15:0] scan_out;

  // the core streams stay idle, so the core-side registers keep their reset values
  mbr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       (64'h0),
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      (64'h0),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b1),
    .pix_data       (pix_data),
    .pix_last       (pix_last),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (128'h0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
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

  // register model
  // The expected value of every mapped address, and the bits that a write can change. Unmapped addresses are
  // absent and read as 0 with SLVERR.
  mbr_random rng = new(64'h5EED_0000);
  int writes = 0;
  int reads = 0;

  logic [31:0] model [logic [11:0]];
  logic [31:0] writable [logic [11:0]];
  logic [11:0] mapped [$];
  logic [11:0] read_write [$];
  logic [11:0] read_only [$];
  bit core_in_reset = 1'b0;

  function automatic void reset_model();
    model.delete();
    writable.delete();
    model[REG_ID] = ID_VALUE;
    writable[REG_ID] = 32'h0;
    model[REG_CTRL] = 32'h0;
    writable[REG_CTRL] = 32'h0000_0001;
    model[REG_STATUS] = 32'h0;
    writable[REG_STATUS] = 32'h0;
    model[REG_ERR_ADDR] = 32'h0;
    writable[REG_ERR_ADDR] = 32'h0;
    model[REG_PIC_SIZE] = 32'h0;
    writable[REG_PIC_SIZE] = 32'h0000_FFFF;
    model[REG_STRIDE] = 32'h0;
    writable[REG_STRIDE] = 32'hFFE0_FFE0;
    model[REG_MB_COUNT] = 32'h0;
    writable[REG_MB_COUNT] = 32'h0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int plane = 0; plane < 3; plane++) begin
        model[reference_base(slot, plane)] = 32'h0;
        writable[reference_base(slot, plane)] = 32'hFFFF_FFE0;
      end
    end
    mapped.delete();
    read_write.delete();
    read_only.delete();
    foreach (model[address]) begin
      mapped.push_back(address);
      if (writable[address] != 0) read_write.push_back(address);
      else read_only.push_back(address);
    end
  endfunction

  function automatic logic [11:0] reference_base(input int slot, input int plane);
    return REG_REF_BASE + 12'(16 * slot + 4 * plane);
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_ERR_ADDR: return "ERR_ADDR";
      REG_PIC_SIZE: return "PIC_SIZE";
      REG_STRIDE: return "STRIDE";
      REG_MB_COUNT: return "MB_COUNT";
      default: begin
        if (model.exists(address)) return $sformatf("REF_BASE %0d,%0d", (address - REG_REF_BASE) / 16, address[3:2]);
        return $sformatf("unmapped %h", address);
      end
    endcase
  endfunction

  function automatic logic [31:0] expected_value(input logic [11:0] address);
    if (!model.exists(address)) return 32'h0;
    if (address == REG_STATUS) return {30'd0, core_in_reset, 1'b0};
    return model[address];
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // new data whose every writable byte differs from the register's value, so that a lane that loads or holds
  // wrongly always shows
  function automatic logic [31:0] fresh_data(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] change;
    data = 32'(rng.next());
    if (!model.exists(address)) return data;
    mask = writable[address];
    change = (data ^ model[address]) & mask;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[8 * lane +: 8] != 0 && change[8 * lane +: 8] == 0) begin
        data[8 * lane +: 8] = data[8 * lane +: 8] ^ mask[8 * lane +: 8];
      end
    end
    return data;
  endfunction

  // accesses against the model

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int response;
    int expected_response;
    real accepted;
    logic [31:0] mask;
    expected_response = OKAY;
    if (!model.exists(address)) expected_response = SLVERR;
    if (address == REG_STATUS && strobe[0] && data[0] && core_in_reset) expected_response = SLVERR;
    u_control.write(address, data, strobe, response, accepted);
    writes++;
    if (response != expected_response) begin
      report_error($sformatf("write of %h with strobe %b to %s answered %0d, expected %0d", data, strobe,
                             register_name(address), response, expected_response));
    end
    if (expected_response == OKAY) begin
      mask = writable[address] & byte_mask(strobe);
      model[address] = (model[address] & ~mask) | (data & mask);
    end
  endtask

  task automatic read_register(input logic [11:0] address, input string context_text);
    logic [31:0] value;
    logic [31:0] expected;
    int response;
    int expected_response;
    real accepted;
    string lanes;
    expected = expected_value(address);
    expected_response = model.exists(address) ? OKAY : SLVERR;
    u_control.read(address, value, response, accepted);
    reads++;
    if (response != expected_response) begin
      report_error($sformatf("read of %s %s answered %0d, expected %0d", register_name(address), context_text,
                             response, expected_response));
    end
    if (value !== expected) begin
      lanes = "";
      for (int lane = 3; lane >= 0; lane--) begin
        if (value[8 * lane +: 8] !== expected[8 * lane +: 8]) lanes = {lanes, $sformatf(" %0d", lane)};
      end
      report_error($sformatf("%s reads %h %s, expected %h (byte%s)", register_name(address), value, context_text,
                             expected, lanes));
    end
  endtask

  task automatic check_all(input string context_text);
    foreach (mapped[i]) read_register(mapped[i], context_text);
  endtask

  // every strobe pattern on one register, in an order of its own
  task automatic sweep_strobes(input logic [11:0] address);
    int order [16];
    int pick;
    int swap;
    logic [31:0] data;
    foreach (order[i]) order[i] = i;
    for (int i = 15; i > 0; i--) begin
      pick = rng.range(0, i);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i]) begin
      data = fresh_data(address);
      write_register(address, data, 4'(order[i]));
      check_all($sformatf("after %h with strobe %b to %s", data, 4'(order[i]), register_name(address)));
    end
  endtask

  // irq is IRQ_EN AND RD_ERR, and no read error ever happens here
  bit checking = 1'b0;

  always @(posedge cfg_clk) begin
    if (checking && irq !== 1'b0) report_error($sformatf("irq is %b with RD_ERR clear", irq));
  end

  initial begin
    #(RUN_LIMIT * period_ns);
    report_error($sformatf("watchdog: run still going after %0d cycles, %0d writes and %0d reads", RUN_LIMIT, writes,
                           reads));
    finish_run();
  end

  task automatic finish_run();
    $display("%s: %0d writes, %0d reads", run_name, writes, reads);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, error_count, first_error);
      $error("%s failed", run_name);
    end
    $finish;
  endtask

  task automatic wait_cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  initial begin
    int seed;
    logic [11:0] address;
    logic [3:0] strobe;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    run_name = $sformatf("registers seed %0d", seed);
    rng = new(64'h5EED_0000 + 64'(seed));
    u_control.seed(seed);
    reset_model();

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cfg_cycles(8);
    checking = 1'b1;

    // reset values
    check_all("after reset");

    // byte lanes of every writable register
    foreach (read_write[i]) sweep_strobes(read_write[i]);

    // read-only registers ignore every write
    foreach (read_only[i]) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        write_register(read_only[i], 32'(rng.next()), 4'(pattern));
        check_all($sformatf("after a write with strobe %b to %s", 4'(pattern), register_name(read_only[i])));
      end
    end

    // addresses with bits [1:0] set, on and beside every register
    foreach (mapped[i]) begin
      for (int offset = 1; offset < 4; offset++) begin
        address = mapped[i] + 12'(offset);
        write_register(address, fresh_data(mapped[i]), 4'hF);
        read_register(address, "");
        write_register(address, fresh_data(mapped[i]), 4'(rng.range(1, 14)));
        check_all($sformatf("after writes to %h", address));
      end
    end

    // every other word address answers SLVERR, reads as 0 and ignores writes
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (model.exists(address)) continue;
      write_register(address, 32'(rng.next()), 4'(1 + word % 15));
      read_register(address, "");
      if (word % 16 == 15) check_all($sformatf("after writes to unmapped %h and the 15 words below", address));
    end
    check_all("after the unmapped writes");

    // the same traffic with skewed channels and slow responses
    u_control.skew_max = 3;
    u_control.ready_delay_min = 0;
    u_control.ready_delay_max = 4;
    for (int trial = 0; trial < 300; trial++) begin
      if (rng.chance(80)) address = read_write[rng.range(0, read_write.size() - 1)];
      else if (rng.chance(50)) address = mapped[rng.range(0, mapped.size() - 1)];
      else address = 12'(rng.range(0, 4095));
      strobe = 4'(rng.range(0, 15));
      write_register(address, fresh_data(address), strobe);
      read_register(address, $sformatf("after a write with strobe %b", strobe));
      if (trial % 20 == 19) check_all("in the skewed traffic");
    end
    u_control.skew_max = 0;
    u_control.ready_delay_max = 0;

    // core reset alone: the registers keep their values and only the clear of RD_ERR is refused
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    core_in_reset = 1'b1;
    wait_cfg_cycles(4);
    check_all("in the core reset");
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'b0001);
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'b1110);
    write_register(REG_STATUS, 32'hFFFF_FFFE, 4'b1111);
    foreach (read_write[i]) write_register(read_write[i], fresh_data(read_write[i]), 4'(rng.range(1, 15)));
    check_all("after writes in the core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    core_in_reset = 1'b0;
    wait_cfg_cycles(4);
    check_all("after the core reset");
    write_register(REG_STATUS, 32'h0000_0001, 4'b0001);
    check_all("after a clear of RD_ERR");

    // control reset alone: every register returns to its reset value
    foreach (read_write[i]) write_register(read_write[i], fresh_data(read_write[i]), 4'hF);
    check_all("before the control reset");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    wait_cfg_cycles(6);
    cfg_rst_n = 1'b1;
    wait_cfg_cycles(8);
    reset_model();
    check_all("after the control reset");

    finish_run();
  end

endmodule
