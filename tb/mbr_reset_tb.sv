`timescale 1ns/1ps
module mbr_reset_tb;

  import mbr_bench_pkg::*;

  localparam int PULSES = 20;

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
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;
  logic [15:0] scan_out;

  // the streams and registers stay idle, only the reset ports move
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
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'h0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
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

  // edges since each port last fell or rose
  int core_low_edges = 0;
  int core_high_edges = 0;
  int control_low_edges = 0;
  int control_high_edges = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 8) core_high_edges++;
    end
    if (checking && (!rst_n || core_high_edges <= 4) && (cmd_ready || coef_ready || m_axi_rready || pix_valid)) begin
      report_error("a core ready or pix_valid is high in the core reset");
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      control_low_edges++;
      control_high_edges = 0;
    end else begin
      control_low_edges = 0;
      if (control_high_edges < 8) control_high_edges++;
    end
    if (checking && (!cfg_rst_n || control_high_edges <= 4) && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      report_error("an AXI4-Lite ready is high in the control reset");
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (checking && !rst_n && (cmd_ready || coef_ready || m_axi_rready || pix_valid)) begin
      report_error("a core ready or pix_valid is still high 1 ps after rst_n fell");
    end
  end

  always @(negedge cfg_rst_n) begin
    #0.001;
    if (checking && !cfg_rst_n && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      report_error("an AXI4-Lite ready is still high 1 ps after cfg_rst_n fell");
    end
  end

  // reset probes into the design
  // Each domain's synchronized reset must change only at a rising edge of its own clock, in the same time step,
  // and assert at the 2nd edge after its port falls and end at the 4th at which the port is high.
  realtime core_edge_time = -1.0;
  realtime control_edge_time = -1.0;

  always @(posedge clk) core_edge_time = $realtime;
  always @(posedge cfg_clk) control_edge_time = $realtime;

  always @(dut.u_core_reset_sync.rst_done) begin : core_reset_alignment_probe
    if ($realtime > 0.0 && $realtime != core_edge_time) begin
      report_error($sformatf("core reset probe: rst_done went to %0b at %0t, between clk edges (last at %0t)",
                             dut.u_core_reset_sync.rst_done, $realtime, core_edge_time));
    end else if (checking && !dut.u_core_reset_sync.rst_done && core_low_edges != 2) begin
      report_error($sformatf("core reset probe: reset asserted at clk edge %0d after rst_n fell, not the 2nd",
                             core_low_edges));
    end else if (checking && dut.u_core_reset_sync.rst_done && core_high_edges != 4) begin
      report_error($sformatf("core reset probe: reset ended at clk edge %0d with rst_n high, not the 4th",
                             core_high_edges));
    end
  end

  always @(dut.u_cfg_reset_sync.rst_done) begin : control_reset_alignment_probe
    if ($realtime > 0.0 && $realtime != control_edge_time) begin
      report_error($sformatf("control reset probe: rst_done went to %0b at %0t, between cfg_clk edges (last at %0t)",
                             dut.u_cfg_reset_sync.rst_done, $realtime, control_edge_time));
    end else if (checking && !dut.u_cfg_reset_sync.rst_done && control_low_edges != 2) begin
      report_error($sformatf("control reset probe: reset asserted at cfg_clk edge %0d after cfg_rst_n fell, not the 2nd",
                             control_low_edges));
    end else if (checking && dut.u_cfg_reset_sync.rst_done && control_high_edges != 4) begin
      report_error($sformatf("control reset probe: reset ended at cfg_clk edge %0d with cfg_rst_n high, not the 4th",
                             control_high_edges));
    end
  end

  // Each port moves the given lead before a cfg_clk edge, and a negative lead leaves it alone. A lead is never a
  // whole number of clk periods, so no port moves at a clock edge.
  task automatic pulse(input real core_fall, input real core_rise, input real control_fall, input real control_rise);
    @(posedge cfg_clk);
    fork
      if (core_fall >= 0.0) begin
        #(2.0 * period_ns - core_fall);
        rst_n = 1'b0;
      end
      if (control_fall >= 0.0) begin
        #(2.0 * period_ns - control_fall);
        cfg_rst_n = 1'b0;
      end
    join
    repeat (6) @(posedge cfg_clk);
    fork
      if (core_rise >= 0.0) begin
        #(2.0 * period_ns - core_rise);
        rst_n = 1'b1;
      end
      if (control_rise >= 0.0) begin
        #(2.0 * period_ns - control_rise);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge cfg_clk);
  endtask

  int reset_changes = 0;
  always @(dut.u_core_reset_sync.rst_done or dut.u_cfg_reset_sync.rst_done) reset_changes++;

  initial begin
    real first;
    real second;
    run_name = "reset offsets";
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    checking = 1'b1;

    // leads from 0.05 to 1.95 ns in steps of 0.1 ns, each port alone and both together
    for (int i = 0; i < PULSES; i++) begin
      first = (0.05 + 0.1 * i) * period_ns;
      second = (0.05 + 0.1 * ((7 * i + 3) % PULSES)) * period_ns;
      pulse(first, second, -1.0, -1.0);
      pulse(-1.0, -1.0, second, first);
      pulse(first, second, second, first);
    end

    $display("%s: %0d pulses, %0d changes of the synchronized resets", run_name, 3 * PULSES, reset_changes);
    if (reset_changes < 8 * PULSES) report_error($sformatf("bench: only %0d changes of the synchronized resets", reset_changes));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", run_name, error_count, first_error);
      $error("%s failed", run_name);
    end
    $finish;
  end

endmodule
