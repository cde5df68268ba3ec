module mbr_fetch #(
  parameter int FILLS = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic [26:0]  req_line,
  input  logic         req_pair,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         line_valid,
  output logic [255:0] line_data,
  output logic         line_err,
  input  logic         line_pop,

  output logic         fill_err,
  output logic [31:0]  fill_err_addr,
  output logic         idle
);

  localparam int FW = $clog2(FILLS);

  function automatic logic [FW-1:0] step(input logic [FW-1:0] position);
    return (int'(position) == FILLS - 1) ? '0 : position + 1'b1;
  endfunction

  // requested lines in order, each entry one line or a pair of adjacent lines
  logic [26:0]      lines [FILLS];
  logic [FILLS-1:0] pairs;
  logic [FW-1:0]    claim_ptr;
  logic [FW-1:0]    send_ptr;
  logic [FW-1:0]    return_ptr;
  logic             send_second;
  logic             return_second;
  logic [FW:0]      unsent;
  logic [FW:0]      outstanding;
  logic             send_take;
  logic             address_held;
  logic             send_last;
  logic             beat_take;
  logic             line_done;
  logic             return_last;
  logic [1:0]       claimed;

  // entries at the two read pointers, selected by comparing every position
  logic [26:0] send_line;
  logic        send_pair;
  logic [26:0] return_line;
  logic        return_pair;

  always_comb begin
    send_line = '0;
    send_pair = 1'b0;
    return_line = '0;
    return_pair = 1'b0;
    for (int i = 0; i < FILLS; i++) begin
      if (send_ptr == FW'(i)) begin
        send_line = send_line | lines[i];
        send_pair = send_pair | pairs[i];
      end
      if (return_ptr == FW'(i)) begin
        return_line = return_line | lines[i];
        return_pair = return_pair | pairs[i];
      end
    end
  end

  assign claimed = req_valid ? (req_pair ? 2'd2 : 2'd1) : 2'd0;
  assign send_take = unsent != '0 && (!address_held || m_axi_arready);
  assign send_last = !send_pair || send_second;
  assign return_last = !return_pair || return_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_ptr <= '0;
      unsent <= '0;
      outstanding <= '0;
    end else begin
      if (req_valid) begin
        claim_ptr <= step(claim_ptr);
      end
      unsent <= unsent + (FW+1)'(claimed) - (FW+1)'(send_take);
      outstanding <= outstanding + (FW+1)'(claimed) - (FW+1)'(line_done);
    end
  end

  // one gate for each entry, opened by the push at the claim pointer
  for (genvar i = 0; i < FILLS; i++) begin : g_line
    logic        line_clk;
    logic [26:0] line_stored;
    logic        pair_stored;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (req_valid && claim_ptr == FW'(i)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_stored <= req_line;
      pair_stored <= req_pair;
    end

    assign lines[i] = line_stored;
    assign pairs[i] = pair_stored;
  end

  // Address channel. The valid port and the send logic take two equal flops, as the data ready does.
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      address_held <= 1'b0;
      send_ptr <= '0;
      send_second <= 1'b0;
    end else if (send_take) begin
      m_axi_arvalid <= 1'b1;
      address_held <= 1'b1;
      send_second <= !send_last;
      if (send_last) begin
        send_ptr <= step(send_ptr);
      end
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
      address_held <= 1'b0;
    end
    if (send_take) begin
      m_axi_araddr <= {send_line + 27'(send_second), 5'd0};
    end
  end

  assign m_axi_arlen = 8'd1;

  // data channel, with beat 0 held until the last beat completes the line
  logic [127:0] low_half;
  logic         low_err;
  logic [255:0] buffer_data [2];
  logic         buffer_err [2];
  logic [1:0]   buffer_count;
  logic         buffer_head;
  logic         buffer_tail;
  logic         beat_err;

  logic data_ready;

  assign beat_take = m_axi_rvalid && data_ready;
  assign line_done = beat_take && m_axi_rlast;
  assign beat_err = m_axi_rresp != 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_err <= 1'b0;
    end else if (beat_take) begin
      low_err <= m_axi_rlast ? 1'b0 : beat_err;
    end
    if (beat_take && !m_axi_rlast) begin
      low_half <= m_axi_rdata;
    end
  end

  // The port and the data registers take ready from two equal flops, so that the port's far
  // budget sees no fan-out.
  logic [1:0] buffer_next;

  assign buffer_next = buffer_count + (line_done ? 2'd1 : 2'd0) - (line_pop ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      data_ready <= 1'b0;
    end else begin
      m_axi_rready <= buffer_next != 2'd2;
      data_ready <= buffer_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      return_ptr <= '0;
      return_second <= 1'b0;
    end else begin
      buffer_count <= buffer_next;
      if (line_done) begin
        buffer_tail <= !buffer_tail;
        return_second <= !return_last;
        if (return_last) begin
          return_ptr <= step(return_ptr);
        end
      end
      if (line_pop) begin
        buffer_head <= !buffer_head;
      end
    end
    if (line_done) begin
      buffer_data[buffer_tail] <= {m_axi_rdata, low_half};
      buffer_err[buffer_tail] <= low_err || beat_err;
    end
  end

  assign line_valid = buffer_count != 2'd0;
  assign line_data = buffer_data[buffer_head];
  assign line_err = buffer_err[buffer_head];

  // error report, with the line address of the failed fill
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_err <= 1'b0;
    end else begin
      fill_err <= line_done && (low_err || beat_err);
    end
    if (line_done) begin
      fill_err_addr <= {return_line + 27'(return_second), 5'd0};
    end
  end

  assign idle = outstanding == '0 && buffer_count == 2'd0;

endmodule
