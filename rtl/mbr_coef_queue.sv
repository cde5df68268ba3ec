module mbr_coef_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [63:0]  coef_data,
  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [127:0] cq_data
);

  // write pointer counts beats {wrap, block, row, half}, read pointer rows {wrap, block, row}
  logic [8:0]  write_beat;
  logic [7:0]  write_row;
  logic [7:0]  read_row;
  logic        write_en;
  logic        read_en;
  logic        macro_valid;
  logic        macro_take;
  logic [63:0] left_data;
  logic [63:0] right_data;
  logic        out_clk;

  assign write_row = write_beat[8:1];
  assign coef_ready = (write_row[7] == read_row[7]) || (write_row[6:0] != read_row[6:0]);
  assign write_en = coef_valid && coef_ready;

  // the macro output is a pipeline stage of its own, because read data holds until the next read
  assign macro_take = macro_valid && (!cq_valid || cq_ready);
  assign read_en = (write_row != read_row) && (!macro_valid || macro_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_beat <= '0;
      read_row <= '0;
      macro_valid <= 1'b0;
      cq_valid <= 1'b0;
    end else begin
      if (write_en) begin
        write_beat <= write_beat + 9'd1;
      end
      if (read_en) begin
        read_row <= read_row + 8'd1;
      end
      if (read_en) begin
        macro_valid <= 1'b1;
      end else if (macro_take) begin
        macro_valid <= 1'b0;
      end
      if (macro_take) begin
        cq_valid <= 1'b1;
      end else if (cq_ready) begin
        cq_valid <= 1'b0;
      end
    end
  end

  // columns 0..3 of a row
  mbr_rf1r1w128x64 u_cq0 (
    .clk     (clk),
    .test_en (scan_en),
    .wen   (write_en && !write_beat[0]),
    .waddr (write_beat[7:1]),
    .wdata (coef_data),
    .wmask ({64{1'b1}}),
    .ren   (read_en),
    .raddr (read_row[6:0]),
    .rdata (left_data)
  );

  // columns 4..7 of a row
  mbr_rf1r1w128x64 u_cq1 (
    .clk     (clk),
    .test_en (scan_en),
    .wen   (write_en && write_beat[0]),
    .waddr (write_beat[7:1]),
    .wdata (coef_data),
    .wmask ({64{1'b1}}),
    .ren   (read_en),
    .raddr (read_row[6:0]),
    .rdata (right_data)
  );

  // output register
  mbr_clock_gate u_out_gate (
    .clk     (clk),
    .en      (macro_take),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cq_data <= {right_data, left_data};
  end

endmodule
