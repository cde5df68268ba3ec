module mbr_sram_sp256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro's clock pin pulses only in the cycles in which the macro is enabled; a disabled
  // macro holds its read data either way. The test enable opens the gate in scan shift.
  logic macro_clk;

  mbr_clock_gate u_clk_gate (
    .clk     (clk),
    .en      (ce),
    .rst     (1'b0),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
