`timescale 1ns/1ps
module mbr_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic shift_clk = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int longest;
  int errors;

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  // functional inputs held quiet, resets released
  mbr dut (
    .clk            (shift_clk),
    .cfg_clk        (shift_clk),
    .rst_n          (1'b1),
    .cfg_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       ('0),
    .coef_valid     (1'b0),
    .coef_ready     (),
    .coef_data      ('0),
    .pix_valid      (),
    .pix_ready      (1'b0),
    .pix_data       (),
    .pix_last       (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            ()
  );

  initial begin
    int first_known [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int chain_invert;
      string length_arg;
      string invert_arg;
      length_arg = $sformatf("length%0d=%%d", chain);
      invert_arg = $sformatf("invert%0d=%%d", chain);
      chain_length = 0;
      chain_invert = 0;
      if (!$value$plusargs(length_arg, chain_length) || !$value$plusargs(invert_arg, chain_invert) ||
          chain_length < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $error("scan description incomplete");
        $finish;
      end
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
    end

    // a random head, then runs of ones and zeros so that a stuck or doubled stage shows
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + 64; bit_index++) begin
        if (bit_index < longest) pattern[chain].push_back(1'($urandom));
        else pattern[chain].push_back(bit_index[3]);
      end
    end

    // bit k enters before edge k and leaves the chain after edge k + length - 1
    errors = 0;
    @(negedge shift_clk);
    for (int edge_index = 0; edge_index < longest + longest + 64; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = edge_index < pattern[chain].size() ? pattern[chain][edge_index] : 1'b0;
      end
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = edge_index - length[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_index;
        if (entered >= 0 && entered < pattern[chain].size()) begin
          if (scan_out[chain] !== (pattern[chain][entered] ^ invert[chain])) begin
            if (errors < 20) begin
              $display("SCAN FAIL: chain %0d after edge %0d gives %b for bit %0d, expected %b", chain, edge_index,
                       scan_out[chain], entered, pattern[chain][entered] ^ invert[chain]);
            end
            errors++;
          end
        end
      end
    end

    // from an unknown start, the first known bit shows the length of the chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain] - 1) begin
        $display("SCAN FAIL: chain %0d gives its first known bit after %0d edges, its length is %0d",
                 chain, first_known[chain] + 1, length[chain]);
        errors++;
      end else begin
        $display("scan: chain %0d shifts %0d flops", chain, length[chain]);
      end
    end

    if (errors) begin
      $error("scan shift: %0d mismatches", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
