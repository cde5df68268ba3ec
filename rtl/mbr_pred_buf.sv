module mbr_pred_buf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pb_wr_en,
  input  logic [6:0]  pb_wr_addr,
  input  logic [63:0] pb_wr_data,
  input  logic        pb_wr_done,
  output logic [15:0] pb_ready,

  input  logic        pb_rd_en,
  input  logic [6:0]  pb_rd_addr,
  output logic [63:0] pb_rd_data,
  input  logic        pb_rel_en,
  input  logic [3:0]  pb_rel_idx
);

  mbr_rf1r1w128x64 u_buffer (
    .clk     (clk),
    .test_en (scan_en),
    .wen   (pb_wr_en),
    .waddr (pb_wr_addr),
    .wdata (pb_wr_data),
    .wmask ({64{1'b1}}),
    .ren   (pb_rd_en),
    .raddr (pb_rd_addr),
    .rdata (pb_rd_data)
  );

  // a block is ready once its last row is written, until reconstruction releases it
  always_ff @(posedge clk) begin
    if (rst) begin
      pb_ready <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (pb_wr_en && pb_wr_done && pb_wr_addr[6:3] == 4'(i)) begin
          pb_ready[i] <= 1'b1;
        end else if (pb_rel_en && pb_rel_idx == 4'(i)) begin
          pb_ready[i] <= 1'b0;
        end
      end
    end
  end

endmodule
