`timescale 1ns/1ps
module mbr_xcheck_tb;

  localparam int WATCH_CYCLES = 32;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic cmd_ready;
  logic coef_ready;
  logic pix_valid;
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
  logic [1:0] s_axil_rresp;
  logic irq;
  int errors = 0;

  // cfg_clk rises with every second clk edge
  always #0.5 clk = ~clk;
  always @(posedge clk) cfg_clk <= ~cfg_clk;

  // valids low, far-end readies high, data unknown
  mbr dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('x),
    .scan_out       (),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_data       ('x),
    .coef_valid     (1'b0),
    .coef_ready     (coef_ready),
    .coef_data      ('x),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b1),
    .pix_data       (),
    .pix_last       (pix_last),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    ('x),
    .m_axi_rresp    ('x),
    .m_axi_rlast    (1'bx),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  ('x),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  ('x),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq)
  );

  task automatic check_core(string phase);
    // the address is payload, qualified by arvalid
    if ($isunknown({cmd_ready, coef_ready, pix_valid, pix_last, m_axi_arvalid, m_axi_arlen, m_axi_rready}) ||
        (m_axi_arvalid === 1'b1 && $isunknown(m_axi_araddr))) begin
      if (errors < 20) begin
        $display("XCHECK FAIL: %s at %0.1f ns: cmd_ready %b coef_ready %b pix_valid %b pix_last %b arvalid %b araddr %h arlen %h rready %b",
                 phase, $realtime, cmd_ready, coef_ready, pix_valid, pix_last, m_axi_arvalid, m_axi_araddr, m_axi_arlen,
                 m_axi_rready);
      end
      errors++;
    end
  endtask

  task automatic check_control(string phase);
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
                    s_axil_rresp, irq})) begin
      if (errors < 20) begin
        $display("XCHECK FAIL: %s at %0.1f ns: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b",
                 phase, $realtime, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                 s_axil_rvalid, s_axil_rresp, irq);
      end
      errors++;
    end
  endtask

  task automatic watch(string phase, bit core, bit control);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if (core) check_core(phase);
      if (control && cfg_clk) check_control(phase);
    end
  endtask

  initial begin
    // both resets from power-up
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    watch("after power-up reset", 1, 1);

    // core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    watch("after core reset", 1, 1);

    // control reset alone
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
    watch("after control reset", 1, 1);

    if (errors) begin
      $error("%0d cycles with an unknown control output", errors);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
