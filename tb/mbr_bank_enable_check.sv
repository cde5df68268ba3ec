package mbr_bank_enable_pkg;

  import mbr_model_pkg::PAD;
  import mbr_bench_pkg::*;

  typedef enum {LINE_UNKNOWN, LINE_LUMA, LINE_CHROMA} line_kind_t;

  typedef struct {
    int unsigned address;
    line_kind_t kind;
  } line_t;

  // The bench adds every frame buffer as three planes in a row (Y, Cb, Cr), so plane i is luma when i % 3 is
  // 0. A line is placed by the padded extent of each plane, and one that touches none, or planes of both
  // kinds, is left unknown and never held to the chroma rule.
  function automatic line_kind_t line_kind(input int unsigned address);
    longint low;
    longint high;
    bit luma;
    bit chroma;
    luma = 1'b0;
    chroma = 1'b0;
    foreach (planes[i]) begin
      low = longint'(planes[i].base) - longint'(PAD) * planes[i].stride - PAD;
      high = longint'(planes[i].base) + longint'(planes[i].height + PAD - 1) * planes[i].stride + planes[i].width
             + PAD;
      if (longint'(address) + 32 > low && longint'(address) < high) begin
        if (i % 3 == 0) luma = 1'b1;
        else chroma = 1'b1;
      end
    end
    if (chroma && !luma) return LINE_CHROMA;
    if (luma && !chroma) return LINE_LUMA;
    return LINE_UNKNOWN;
  endfunction

  // lines requested and not yet written, in request order
  line_t requested [$];

  // line held in each set of each bank
  line_t held [4][256];

  // pins sampled at the falling edge, used at the next rising edge
  int banks = 0;
  bit enabled [4];
  bit writing [4];
  logic [7:0] set [4];
  bit request_taken = 1'b0;
  int unsigned request_address = 0;
  bit in_reset = 1'b1;
  bit shifting = 1'b0;

  int unsigned faults = 0;

  function automatic int join_bank();
    return banks++;
  endfunction

  function automatic void fault(input string message);
    report_error(message);
    if (faults == 0) $error("bank enables %s", message);
    faults++;
  endfunction

  function automatic void clock_edge(input realtime now);
    line_t line;
    bit fill;
    int count;
    bit chroma_only;
    string reads;

    if (!shifting) begin
      fill = 1'b0;
      for (int b = 0; b < 4; b++) fill |= enabled[b] && writing[b];

      // fill from the oldest request
      if (fill) begin
        line = '{0, LINE_UNKNOWN};
        if (requested.size() > 0) line = requested.pop_front();
        for (int b = 0; b < 4; b++) begin
          if (enabled[b] && writing[b]) held[b][set[b]] = line;
        end

      // read, at most two banks on chroma lines and three on any
      end else begin
        count = 0;
        chroma_only = 1'b1;
        reads = "";
        for (int b = 0; b < 4; b++) begin
          if (enabled[b]) begin
            count++;
            if (held[b][set[b]].kind != LINE_CHROMA) chroma_only = 1'b0;
            reads = {reads, $sformatf(" bank %0d set %h line %h", b, set[b], held[b][set[b]].address)};
          end
        end
        if (count > 3) begin
          fault($sformatf("read at t=%0.3f ns enables %0d banks:%s", now, count, reads));
        end else if (count > 2 && chroma_only) begin
          fault($sformatf("chroma read at t=%0.3f ns enables %0d banks:%s", now, count, reads));
        end
      end
    end

    if (request_taken) requested.push_back('{request_address, line_kind(request_address)});

    // The slave drops every outstanding fill with the core reset, and the design's own reset takes two
    // more edges, so a buffered line can still be written after this. Such a fill finds the list empty
    // and leaves its set unknown.
    if (in_reset) requested.delete();
  endfunction

endpackage

module mbr_bank_enable_check (
  input logic        core_clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        arvalid,
  input logic        arready,
  input logic [31:0] araddr,
  input logic        ce,
  input logic        we,
  input logic [7:0]  addr
);

  import mbr_bank_enable_pkg::*;

  int bank = -1;

  initial bank = join_bank();

  // The bank pins are flop outputs that settle in the time step of the rising edge, so they are sampled at
  // the falling edge before it.
  always @(negedge core_clk) begin
    if (bank >= 0 && bank < 4) begin
      enabled[bank] = ce === 1'b1;
      writing[bank] = we === 1'b1;
      set[bank] = addr;
    end
    if (bank == 0) begin
      request_taken = rst_n === 1'b1 && arvalid === 1'b1 && arready === 1'b1;
      request_address = araddr;
      in_reset = rst_n !== 1'b1;
      shifting = scan_en === 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (bank == 0) clock_edge($realtime);
  end

endmodule

// the four cache banks
bind fakeram_256x64 mbr_bank_enable_check u_enable_check (
  .core_clk (mbr_tb.clk),
  .rst_n    (mbr_tb.rst_n),
  .scan_en  (mbr_tb.scan_en),
  .arvalid  (mbr_tb.m_axi_arvalid),
  .arready  (mbr_tb.m_axi_arready),
  .araddr   (mbr_tb.m_axi_araddr),
  .ce       (ce_in),
  .we       (we_in),
  .addr     (addr_in)
);
