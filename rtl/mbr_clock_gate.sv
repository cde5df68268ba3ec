module mbr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R icg (
    .GCLK (gclk),
    .ENA  (en | rst),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
