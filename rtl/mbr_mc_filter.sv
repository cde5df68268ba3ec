module mbr_mc_filter #(
  parameter int IN_W = 9,
  parameter int OUT_W = 16,
  parameter int BILINEAR_TAP = 2
) (
  input  logic signed [IN_W-1:0] tap0,
  input  logic signed [IN_W-1:0] tap1,
  input  logic signed [IN_W-1:0] tap2,
  input  logic signed [IN_W-1:0] tap3,
  input  logic                   identity,
  input  logic                   quarter,
  input  logic                   half,
  input  logic                   three_quarter,
  input  logic [3:0]             bilinear,
  input  logic [6:0]             bias,
  output logic [OUT_W-1:0]       sum,
  output logic [OUT_W-1:0]       carry
);

  typedef struct packed {
    logic [OUT_W-1:0] sum;
    logic [OUT_W-1:0] carry;
  } pair_t;

  function automatic pair_t compress(input logic [OUT_W-1:0] x, input logic [OUT_W-1:0] y, input logic [OUT_W-1:0] z);
    pair_t result;
    result.sum = x ^ y ^ z;
    result.carry = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  function automatic logic [OUT_W-1:0] pick(input logic select, input logic [OUT_W-1:0] value);
    return select ? value : '0;
  endfunction

  logic [OUT_W-1:0] x0;
  logic [OUT_W-1:0] x1;
  logic [OUT_W-1:0] x2;
  logic [OUT_W-1:0] x3;
  logic [OUT_W-1:0] term [9];
  logic [OUT_W-1:0] constant;

  assign x0 = OUT_W'(tap0);
  assign x1 = OUT_W'(tap1);
  assign x2 = OUT_W'(tap2);
  assign x3 = OUT_W'(tap3);

  // The selects are one-hot, bilinear by phase. Every shape shares one carry-save tree of shifted
  // terms. A negative term is the inverted magnitude, and its missing one is added with the bias.
  // quarter {-4, 53, 18, -3}, half {-1, 9, 9, -1}, three quarter {-3, 18, 53, -4},
  // bilinear {4 - phase, phase} on taps 2 and 3, or on taps 0 and 1
  logic [OUT_W-1:0] near;
  logic [OUT_W-1:0] far;

  assign near = (BILINEAR_TAP == 0) ? x0 : x2;
  assign far = (BILINEAR_TAP == 0) ? x1 : x3;
  assign term[0] = pick(quarter, ~(x0 << 2)) | pick(three_quarter, ~(x3 << 2)) | pick(half, ~x0);
  assign term[1] = pick(quarter, x1 << 5) | pick(three_quarter, x2 << 5) | pick(half, x1 << 3);
  assign term[2] = pick(quarter, x1 << 4) | pick(three_quarter, x2 << 4);
  assign term[3] = pick(quarter, x1 << 2) | pick(three_quarter, x2 << 2);
  assign term[4] = pick(quarter || half || identity, x1) | pick(three_quarter, x2);
  assign term[5] = pick(quarter, x2 << 4) | pick(three_quarter, x1 << 4) | pick(half, x2 << 3)
                 | pick(bilinear[0], near << 2) | pick(bilinear[1] || bilinear[2], near << 1) | pick(bilinear[3], near);
  assign term[6] = pick(quarter, x2 << 1) | pick(three_quarter, x1 << 1) | pick(half, x2) | pick(bilinear[1], near);
  assign term[7] = pick(quarter, ~(x3 << 1)) | pick(three_quarter, ~(x0 << 1)) | pick(half, ~x3)
                 | pick(bilinear[1], far) | pick(bilinear[2] || bilinear[3], far << 1);
  assign term[8] = pick(quarter, ~x3) | pick(three_quarter, ~x0) | pick(bilinear[3], far);
  assign constant = OUT_W'(bias) + OUT_W'({quarter || three_quarter || half, quarter || three_quarter});

  // ten operands to two in five levels, the constant last
  pair_t level1 [3];
  pair_t level2 [2];
  pair_t level3;
  pair_t level4;
  pair_t level5;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1[k] = compress(term[3*k], term[3*k + 1], term[3*k + 2]);
    end
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3 = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level4 = compress(level3.sum, level3.carry, level2[1].carry);
    level5 = compress(level4.sum, level4.carry, constant);
  end

  assign sum = level5.sum;
  assign carry = level5.carry;

endmodule
