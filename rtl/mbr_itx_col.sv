module mbr_itx_col (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         col_valid,
  input  logic [127:0] col_data,
  input  logic [2:0]   col_index,
  input  logic         col_four_high,
  output logic         res_valid,
  output logic [127:0] res_data,
  output logic [2:0]   res_index
);

  // pair sums, second-pass rounding folded into the even part
  // slots 8 to 11 serve the 8-point transform only
  logic [11:0][21:0] pair;

  always_comb begin
    logic signed [21:0] e [8];
    for (int k = 0; k < 8; k++) begin
      e[k] = signed'({{6{col_data[16*k+15]}}, col_data[16*k +: 16]});
    end
    if (col_four_high) begin
      pair[0] = 22'sd17 * (e[0] + e[2]) + 22'sd64;
      pair[1] = 22'sd17 * (e[0] - e[2]) + 22'sd64;
      pair[2] = 22'sd17 * (e[4] + e[6]) + 22'sd64;
      pair[3] = 22'sd17 * (e[4] - e[6]) + 22'sd64;
      pair[4] = 22'sd22 * e[1] + 22'sd10 * e[3];
      pair[5] = 22'sd10 * e[1] - 22'sd22 * e[3];
      pair[6] = 22'sd22 * e[5] + 22'sd10 * e[7];
      pair[7] = 22'sd10 * e[5] - 22'sd22 * e[7];
    end else begin
      pair[0] = 22'sd12 * (e[0] + e[4]) + 22'sd64;
      pair[1] = 22'sd12 * (e[0] - e[4]) + 22'sd64;
      pair[2] = 22'sd16 * e[2] + 22'sd6 * e[6];
      pair[3] = 22'sd6 * e[2] - 22'sd16 * e[6];
      pair[4] = 22'sd16 * e[1] + 22'sd15 * e[3];
      pair[5] = 22'sd9 * e[5] + 22'sd4 * e[7];
      pair[6] = 22'sd15 * e[1] - 22'sd4 * e[3];
      pair[7] = -22'sd16 * e[5] - 22'sd9 * e[7];
    end
    pair[8] = 22'sd9 * e[1] - 22'sd16 * e[3];
    pair[9] = 22'sd4 * e[5] + 22'sd15 * e[7];
    pair[10] = 22'sd4 * e[1] - 22'sd9 * e[3];
    pair[11] = 22'sd15 * e[5] - 22'sd16 * e[7];
  end

  logic              pair_valid;
  logic [11:0][21:0] pair_value;
  logic [2:0]        pair_index;
  logic              pair_four_high;
  logic              pair_clk;

  mbr_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (col_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_value <= pair;
    pair_index <= col_index;
    pair_four_high <= col_four_high;
  end

  // even and odd halves
  logic [7:0][21:0] half;

  always_comb begin
    logic signed [21:0] p [12];
    for (int k = 0; k < 12; k++) begin
      p[k] = signed'(pair_value[k]);
    end
    if (pair_four_high) begin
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
  logic [7:0][21:0] half_value;
  logic [2:0]       half_index;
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
    half_index <= pair_index;
    half_four_high <= pair_four_high;
  end

  // butterflies and shift by 7
  logic [127:0] result;

  always_comb begin
    logic signed [22:0] plus [4];
    logic signed [22:0] minus [4];
    logic [3:0][15:0]   plus_out;
    logic [3:0][15:0]   minus_out;
    for (int k = 0; k < 4; k++) begin
      plus[k] = 23'(signed'(half_value[k])) + 23'(signed'(half_value[k + 4]));
      // setting bit 0 of the 8-point even half, which is always even, adds the +1 of rows 4 to 7
      minus[k] = 23'(signed'({half_value[k][21:1], half_value[k][0] | !half_four_high})) - 23'(signed'(half_value[k + 4]));
      plus_out[k] = plus[k][22:7];
      minus_out[k] = minus[k][22:7];
    end
    if (half_four_high) begin
      result = {minus_out[2], minus_out[3], plus_out[3], plus_out[2], minus_out[0], minus_out[1], plus_out[1], plus_out[0]};
    end else begin
      result = {minus_out[0], minus_out[1], minus_out[2], minus_out[3], plus_out[3], plus_out[2], plus_out[1], plus_out[0]};
    end
  end

  logic res_clk;

  mbr_clock_gate u_row_gate (
    .clk     (clk),
    .en      (half_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data <= result;
    res_index <= half_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      pair_valid <= col_valid;
      half_valid <= pair_valid;
      res_valid <= half_valid;
    end
  end

endmodule
