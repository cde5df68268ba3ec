package mbr_model_pkg;

  // transform matrices and column constants
  localparam int T8 [8][8] = '{
    '{12, 12, 12, 12, 12, 12, 12, 12},
    '{16, 15, 9, 4, -4, -9, -15, -16},
    '{16, 6, -6, -16, -16, -6, 6, 16},
    '{15, -4, -16, -9, 9, 16, 4, -15},
    '{12, -12, -12, 12, 12, -12, -12, 12},
    '{9, -16, 4, 15, -15, -4, 16, -9},
    '{6, -16, 16, -6, -6, 16, -16, 6},
    '{4, -9, 15, -16, 16, -15, 9, -4}
  };
  localparam int T4 [4][4] = '{
    '{17, 17, 17, 17},
    '{22, 10, -10, -22},
    '{17, -17, -17, 17},
    '{10, -22, 22, -10}
  };
  localparam int C8 [8] = '{0, 0, 0, 0, 1, 1, 1, 1};

  // implicit non-uniform quantizer map
  localparam int NU_TABLE [32] = '{
    0, 0, 0, 0, 0, 0, 0, 0,
    0, 6, 7, 8, 9, 10, 11, 12,
    13, 14, 15, 16, 17, 18, 19, 20,
    21, 22, 23, 24, 25, 27, 29, 31
  };

  // bicubic taps by phase, and the shift weight of each phase
  localparam int TAPS [4][4] = '{
    '{0, 64, 0, 0},
    '{-4, 53, 18, -3},
    '{-1, 9, 9, -1},
    '{-3, 18, 53, -4}
  };
  localparam int SHIFT_WEIGHT [4] = '{0, 5, 1, 5};

  localparam int PAD = 16;
  localparam int LUMA_WINDOW = 11;
  localparam int CHROMA_WINDOW = 9;

  function automatic int clip8(input int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // inverse quantizer

  function automatic int mquant(input int qindex, input int qmode);
    if (qmode == 2 && qindex >= 9) return NU_TABLE[qindex];
    return qindex;
  endfunction

  function automatic bit nonuniform(input int qindex, input int qmode);
    if (qmode == 1) return 1'b1;
    if (qmode == 2 && qindex >= 9) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int dc_step(input int quant);
    if (quant == 0) return 0;
    if (quant <= 2) return 2 * quant;
    if (quant <= 4) return 8;
    return quant / 2 + 6;
  endfunction

  function automatic int dequantize(input int level, input bit intra_dc, input int quant, input bit nonuni,
                                    input bit halfqp);
    longint value;
    int sign;
    sign = (level > 0) ? 1 : ((level < 0) ? -1 : 0);
    if (intra_dc) begin
      value = longint'(level) * dc_step(quant);
    end else begin
      value = longint'(level) * (2 * quant + int'(halfqp));
      if (nonuni) value += sign * quant;
    end
    if (value < -2048) value = -2048;
    if (value > 2047) value = 2047;
    return int'(value);
  endfunction

  function automatic void dequantize_block(input int level [64], input bit intra, input int qindex, input int qmode,
                                           input bit halfqp, output int coef [64]);
    int quant;
    bit nonuni;
    quant = mquant(qindex, qmode);
    nonuni = nonuniform(qindex, qmode);
    for (int k = 0; k < 64; k++) begin
      coef[k] = dequantize(level[k], intra && k == 0, quant, nonuni, halfqp);
    end
  endfunction

  // inverse transform, blocks in raster order (8 * row + column)

  function automatic void inverse_transform(input int coef [64], input int tt, output int residual [64]);
    int row [64];
    int sum;
    bit wide;
    bit tall;
    wide = (tt == 0 || tt == 1);
    tall = (tt == 0 || tt == 2);

    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 8; j++) begin
        sum = 0;
        if (wide) begin
          for (int k = 0; k < 8; k++) sum += coef[8 * r + k] * T8[k][j];
        end else begin
          for (int k = 0; k < 4; k++) sum += coef[8 * r + 4 * (j / 4) + k] * T4[k][j % 4];
        end
        row[8 * r + j] = (sum + 4) >>> 3;
      end
    end

    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 8; i++) begin
        sum = 0;
        if (tall) begin
          for (int k = 0; k < 8; k++) sum += row[8 * k + c] * T8[k][i];
          sum += C8[i];
        end else begin
          for (int k = 0; k < 4; k++) sum += row[8 * (4 * (i / 4) + k) + c] * T4[k][i % 4];
        end
        residual[8 * i + c] = (sum + 64) >>> 7;
      end
    end
  endfunction

  // window clamping: the corner of the region read, kept inside the padded plane

  function automatic int clamp_corner(input int corner, input int size, input int plane);
    return saturate(corner, -PAD, plane + PAD - size);
  endfunction

  // luma corner is one sample up and left of the integer position
  function automatic void luma_window_corner(input int origin_x, input int origin_y, input int mv_x, input int mv_y,
                                             input int width, input int height, output int wx, output int wy);
    wx = clamp_corner(origin_x + (mv_x >>> 2) - 1, LUMA_WINDOW, width);
    wy = clamp_corner(origin_y + (mv_y >>> 2) - 1, LUMA_WINDOW, height);
  endfunction

  function automatic void chroma_window_corner(input int origin_x, input int origin_y, input int mv_x, input int mv_y,
                                               input int width, input int height, output int wx, output int wy);
    wx = clamp_corner(origin_x + (mv_x >>> 2), CHROMA_WINDOW, width);
    wy = clamp_corner(origin_y + (mv_y >>> 2), CHROMA_WINDOW, height);
  endfunction

  // bicubic luma on an 11x11 window
  function automatic void interpolate_luma(input int window [11][11], input int fx, input int fy, input bit rnd,
                                           output int pred [64]);
    int sum;
    int shift;
    int column [4];
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (fx == 0 && fy == 0) begin
          pred[8 * i + j] = window[i + 1][j + 1];
        end else if (fx == 0) begin
          sum = 0;
          for (int t = 0; t < 4; t++) sum += TAPS[fy][t] * window[i + t][j + 1];
          if (fy == 2) pred[8 * i + j] = clip8((sum + 8 - 1 + int'(rnd)) >>> 4);
          else pred[8 * i + j] = clip8((sum + 32 - 1 + int'(rnd)) >>> 6);
        end else if (fy == 0) begin
          sum = 0;
          for (int t = 0; t < 4; t++) sum += TAPS[fx][t] * window[i + 1][j + t];
          if (fx == 2) pred[8 * i + j] = clip8((sum + 8 - int'(rnd)) >>> 4);
          else pred[8 * i + j] = clip8((sum + 32 - int'(rnd)) >>> 6);
        end else begin
          shift = (SHIFT_WEIGHT[fx] + SHIFT_WEIGHT[fy]) >> 1;
          for (int c = 0; c < 4; c++) begin
            sum = 0;
            for (int t = 0; t < 4; t++) sum += TAPS[fy][t] * window[i + t][j + c];
            column[c] = (sum + (1 << (shift - 1)) + int'(rnd) - 1) >>> shift;
          end
          sum = 0;
          for (int t = 0; t < 4; t++) sum += TAPS[fx][t] * column[t];
          pred[8 * i + j] = clip8((sum + 64 - int'(rnd)) >>> 7);
        end
      end
    end
  endfunction

  // bilinear chroma on a 9x9 window, one rounding at the end
  function automatic void interpolate_chroma(input int window [9][9], input int fx, input int fy, input bit rnd,
                                             output int pred [64]);
    int sum;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        sum = (4 - fx) * (4 - fy) * window[i][j] + fx * (4 - fy) * window[i][j + 1]
            + (4 - fx) * fy * window[i + 1][j] + fx * fy * window[i + 1][j + 1];
        pred[8 * i + j] = (sum + 8 - int'(rnd)) >>> 4;
      end
    end
  endfunction

  function automatic void average(input int forward [64], input int backward [64], output int pred [64]);
    for (int k = 0; k < 64; k++) pred[k] = (forward[k] + backward[k] + 1) >>> 1;
  endfunction

  // reconstruction: clipped pixels, or signed samples for overlapped intra blocks
  function automatic void reconstruct(input int pred [64], input int residual [64], input bit intra,
                                      input bit signed_out, output int sample [64]);
    for (int k = 0; k < 64; k++) begin
      if (intra && signed_out) sample[k] = residual[k];
      else if (intra) sample[k] = clip8(128 + saturate(residual[k], -256, 255));
      else sample[k] = clip8(pred[k] + saturate(residual[k], -256, 255));
    end
  endfunction

  // output packing: 4 beats of two 8-bit rows, or 8 beats of one 16-bit row
  function automatic int pack_block(input int sample [64], input bit signed_out, output logic [127:0] beat [8]);
    for (int k = 0; k < 8; k++) beat[k] = '0;
    if (signed_out) begin
      for (int r = 0; r < 8; r++) begin
        for (int j = 0; j < 8; j++) beat[r][16 * j +: 16] = 16'(sample[8 * r + j]);
      end
      return 8;
    end
    for (int r = 0; r < 8; r++) begin
      for (int j = 0; j < 8; j++) beat[r / 2][64 * (r % 2) + 8 * j +: 8] = 8'(sample[8 * r + j]);
    end
    return 4;
  endfunction

endpackage
