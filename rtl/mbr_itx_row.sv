module mbr_itx_row (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         iq_valid,
  input  logic [95:0]  iq_data,
  input  logic [2:0]   iq_row,
  input  logic [1:0]   iq_tt,
  output logic         row_valid,
  output logic [127:0] row_data,
  output logic [2:0]   row_index,
  output logic         row_four_high
);

  // pair sums, first-pass rounding folded into the even part
  // slots 8 to 11 serve the 8-point transform only
  logic [11:0][17:0] pair;

  always_comb begin
    logic signed [17:0] d [8];
    for (int k = 0; k < 8; k++) begin
      d[k] = signed'({{6{iq_data[12*k+11]}}, iq_data[12*k +: 12]});
    end
    if (iq_tt[1]) begin
      pair[0] = 18'sd17 * (d[0] + d[2]) + 18'sd4;
      pair[1] = 18'sd17 * (d[0] - d[2]) + 18'sd4;
      pair[2] = 18'sd17 * (d[4] + d[6]) + 18'sd4;
      pair[3] = 18'sd17 * (d[4] - d[6]) + 18'sd4;
      pair[4] = 18'sd22 * d[1] + 18'sd10 * d[3];
      pair[5] = 18'sd10 * d[1] - 18'sd22 * d[3];
      pair[6] = 18'sd22 * d[5] + 18'sd10 * d[7];
      pair[7] = 18'sd10 * d[5] - 18'sd22 * d[7];
    end else begin
      pair[0] = 18'sd12 * (d[0] + d[4]) + 18'sd4;
      pair[1] = 18'sd12 * (d[0] - d[4]) + 18'sd4;
      pair[2] = 18'sd16 * d[2] + 18'sd6 * d[6];
      pair[3] = 18'sd6 * d[2] - 18'sd16 * d[6];
      pair[4] = 18'sd16 * d[1] + 18'sd15 * d[3];
      pair[5] = 18'sd9 * d[5] + 18'sd4 * d[7];
      pair[6] = 18'sd15 * d[1] - 18'sd4 * d[3];
      pair[7] = -18'sd16 * d[5] - 18'sd9 * d[7];
    end
    pair[8] = 18'sd9 * d[1] - 18'sd16 * d[3];
    pair[9] = 18'sd4 * d[5] + 18'sd15 * d[7];
    pair[10] = 18'sd4 * d[1] - 18'sd9 * d[3];
    pair[11] = 18'sd15 * d[5] - 18'sd16 * d[7];
  end

  logic              pair_valid;
  logic [11:0][17:0] pair_value;
  logic [2:0]        pair_row;
  logic              pair_four_wide;
  logic              pair_four_high;
  logic              pair_clk;

  mbr_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (iq_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_value <= pair;
    pair_row <= iq_row;
    pair_four_wide <= iq_tt[1];
    pair_four_high <= iq_tt[0];
  end

  // even and odd halves
  logic [7:0][17:0] half;

  always_comb begin
    logic signed [17:0] p [12];
    for (int k = 0; k < 12; k++) begin
      p[k] = signed'(pair_value[k]);
    end
    if (pair_four_wide) begin
      for (int k = 0; k < 8; k++) begin
        half[k] = p[k];
      end
    end else begin
      half[0] = p[0] + p[2];
      half[1] = p[1] + p[3];
      half[2] = p[1] - p[3];
      half[3] = p[0] - p[2];
      half[4] = p[4] + p[5];
      half[5] = p[6] + p[7];
      half[6] = p[8] + p[9];
      half[7] = p[10] + p[11];
    end
  end

  logic             half_valid;
  logic [7:0][17:0] half_value;
  logic [2:0]       half_row;
  logic             half_four_wide;
  logic             half_four_high;
  logic             half_clk;

  mbr_clock_gate u_half_gate (
    .clk     (clk),
    .en      (pair_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_value <= half;
    half_row <= pair_row;
    half_four_wide <= pair_four_wide;
    half_four_high <= pair_four_high;
  end

  // butterflies and shift by 3
  logic [127:0] result;

  always_comb begin
    logic signed [18:0] plus [4];
    logic signed [18:0] minus [4];
    logic [3:0][15:0]   plus_out;
    logic [3:0][15:0]   minus_out;
    for (int k = 0; k < 4; k++) begin
      plus[k] = 19'(signed'(half_value[k])) + 19'(signed'(half_value[k + 4]));
      minus[k] = 19'(signed'(half_value[k])) - 19'(signed'(half_value[k + 4]));
      plus_out[k] = plus[k][18:3];
      minus_out[k] = minus[k][18:3];
    end
    if (half_four_wide) begin
      result = {minus_out[2], minus_out[3], plus_out[3], plus_out[2], minus_out[0], minus_out[1], plus_out[1], plus_out[0]};
    end else begin
      result = {minus_out[0], minus_out[1], minus_out[2], minus_out[3], plus_out[3], plus_out[2], plus_out[1], plus_out[0]};
    end
  end

  logic row_clk;

  mbr_clock_gate u_row_gate (
    .clk     (clk),
    .en      (half_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= result;
    row_index <= half_row;
    row_four_high <= half_four_high;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      pair_valid <= iq_valid;
      half_valid <= pair_valid;
      row_valid <= half_valid;
    end
  end

endmodule
