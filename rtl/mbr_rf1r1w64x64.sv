module mbr_rf1r1w64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Each port's clock pin pulses only in the cycles in which that port is enabled; a disabled
  // read port holds its data either way. The test enable opens both gates in scan shift.
  logic write_clk;
  logic read_clk;

  mbr_clock_gate u_wclk_gate (
    .clk     (clk),
    .en      (wen),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  mbr_clock_gate u_rclk_gate (
    .clk     (clk),
    .en      (ren),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

  // The two ports' clock pins are gated apart and may skew, so a read and a write of one word
  // in one cycle would have no defined order. No structure of the block does that in a
  // functional cycle; in scan shift the contents are lost anyway.
  always_ff @(posedge clk) begin
    if (!test_en && wen && ren) begin
      assert (waddr != raddr);
    end
  end

endmodule
