`timescale 1ns/1ps
module mbr_scan_tb;
  import mbr_scan_chains_pkg::*;

  localparam int CELL_CHECKS = 16;

  logic shift_clk = 1'b0;
  logic clk_on = 1'b1;
  logic cfg_clk_on = 1'b1;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [CELLS-1:0] state;
  logic [CELLS-1:0] data;

  bit pattern [CHAINS][$];
  int longest;
  int errors;

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  // held inputs as the description's load_unload states them, every other input at 0
  mbr dut (
    .clk            (shift_clk & clk_on),
    .cfg_clk        (shift_clk & cfg_clk_on),
    .rst_n          (SHIFT_RST_N),
    .cfg_rst_n      (SHIFT_CFG_RST_N),
    .scan_en        (SHIFT_SCAN_EN),
    .scan_mode      (SHIFT_SCAN_MODE),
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

  // each described cell's state and scan input, by name
  mbr_scan_cells cells (.state(state), .data(data));

  function automatic void fail(string message);
    if (errors < 20) $display("SCAN FAIL: %s", message);
    errors++;
  endfunction

  // after edge e, the cell at position k holds bit e - k, and its scan input shows bit e - k + 1
  function automatic void check_cells(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int index;
        bit held;
        bit incoming;
        index = FIRST[chain] + position;
        held = pattern[chain][edge_index - position] ^ PARITY[index];
        incoming = (position == 0 ? pattern[chain][edge_index] : pattern[chain][edge_index - position + 1]) ^ PARITY[index];
        if (state[index] !== held) begin
          fail($sformatf("chain %0d cell %0d after edge %0d holds %b, expected %b", chain, position, edge_index,
                         state[index], held));
        end else if (data[index] !== incoming) begin
          fail($sformatf("chain %0d cell %0d after edge %0d sees %b at its scan input, expected %b", chain, position,
                         edge_index, data[index], incoming));
        end
      end
    end
  endfunction

  // one edge on a single clock port: only the chains of that clock move
  task automatic pulse_alone(bit cfg);
    logic [CELLS-1:0] previous;
    logic [15:0] bits;
    @(negedge shift_clk);
    bits = 16'($urandom);
    scan_in = bits;
    clk_on = !cfg;
    cfg_clk_on = cfg;
    previous = state;
    @(negedge shift_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int index;
        logic expected;
        index = FIRST[chain] + position;
        if (ON_CFG_CLK[chain] != cfg) expected = previous[index];
        else if (position == 0) expected = bits[SCAN_IN[chain]] ^ PARITY[index];
        else expected = previous[index - 1] ^ PARITY[index - 1] ^ PARITY[index];
        if (state[index] !== expected) begin
          fail($sformatf("chain %0d cell %0d after an edge on %s alone holds %b, expected %b", chain, position,
                         cfg ? "cfg_clk" : "clk", state[index], expected));
        end
      end
    end
    clk_on = 1'b1;
    cfg_clk_on = 1'b1;
  endtask

  initial begin
    int first_known [CHAINS];
    bit [15:0] inputs_used;
    bit [15:0] outputs_used;

    errors = 0;
    longest = 0;
    inputs_used = '0;
    outputs_used = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (SCAN_IN[chain] > 15 || SCAN_OUT[chain] > 15 || inputs_used[SCAN_IN[chain]] || outputs_used[SCAN_OUT[chain]])
        fail($sformatf("chain %0d runs from scan_in[%0d] to scan_out[%0d], a port outside the block or of another chain",
                       chain, SCAN_IN[chain], SCAN_OUT[chain]));
      else begin
        inputs_used[SCAN_IN[chain]] = 1'b1;
        outputs_used[SCAN_OUT[chain]] = 1'b1;
      end
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      first_known[chain] = -1;
    end
    if (CHAINS != 16) fail($sformatf("the description has %0d chains for 16 scan ports", CHAINS));
    if (errors) begin
      $error("scan description unusable");
      $display("SCAN FAIL");
      $finish;
    end

    // a random head, then runs of ones and zeros so that a stuck or doubled stage shows
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + CELL_CHECKS + 64; bit_index++) begin
        if (bit_index < longest + CELL_CHECKS) pattern[chain].push_back(1'($urandom));
        else pattern[chain].push_back(bit_index[3]);
      end
    end

    // bit k enters before edge k and leaves the chain after edge k + length - 1
    @(negedge shift_clk);
    for (int edge_index = 0; edge_index < longest + longest + CELL_CHECKS + 64; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[SCAN_IN[chain]] = edge_index < pattern[chain].size() ? pattern[chain][edge_index] : 1'($urandom);
      end
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic out;
        out = scan_out[SCAN_OUT[chain]];
        entered = edge_index - LENGTH[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(out)) first_known[chain] = edge_index;
        if (entered >= 0 && entered < pattern[chain].size() && out !== (pattern[chain][entered] ^ INVERT[chain])) begin
          fail($sformatf("chain %0d after edge %0d gives %b for bit %0d, expected %b", chain, edge_index, out,
                         entered, pattern[chain][entered] ^ INVERT[chain]));
        end
      end
      if (edge_index >= longest - 1 && edge_index < longest - 1 + CELL_CHECKS) check_cells(edge_index);
    end

    pulse_alone(1'b0);
    pulse_alone(1'b1);

    // from an unknown start, the first known bit shows the length of the chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != LENGTH[chain] - 1) begin
        fail($sformatf("chain %0d gives its first known bit after %0d edges, its length is %0d", chain,
                       first_known[chain] + 1, LENGTH[chain]));
      end else begin
        $display("scan: chain %0d shifts %0d flops on %s, scan_in[%0d] to scan_out[%0d]", chain, LENGTH[chain],
                 ON_CFG_CLK[chain] ? "cfg_clk" : "clk", SCAN_IN[chain], SCAN_OUT[chain]);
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
