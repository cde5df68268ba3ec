package mbr_bench_pkg;

  import mbr_model_pkg::*;

  // error log

  string run_name = "";
  int unsigned error_count = 0;
  string first_error = "";

  function automatic void report_error(input string message);
    if (error_count == 0) first_error = message;
    if (error_count < 50) $display("ERROR %s t=%0t: %s", run_name, $time, message);
    error_count++;
  endfunction

  // pseudo-random numbers (splitmix64), one generator per stimulus source

  class mbr_random;
    bit [63:0] state;

    function new(input bit [63:0] seed);
      state = seed;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state += 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // frame memory: a plane is its pixels plus PAD pixels of edge replication, all else is noise

  typedef struct {
    int unsigned base;
    int stride;
    int width;
    int height;
  } plane_t;

  plane_t planes [$];
  byte unsigned written [int unsigned];
  bit [63:0] memory_seed = 64'h1;

  function automatic byte unsigned noise(input int unsigned address);
    bit [63:0] z;
    z = {32'h0, address} * 64'hD6E8FEB86659FD93 ^ memory_seed;
    z = (z ^ (z >> 32)) * 64'hD6E8FEB86659FD93;
    z = z ^ (z >> 29);
    return z[7:0];
  endfunction

  function automatic int lattice(input int unsigned base, input int gx, input int gy);
    return int'(noise(base ^ (32'(gx) * 32'h9E37_79B1) ^ (32'(gy) * 32'h85EB_CA77)));
  endfunction

  // smooth picture content: value noise on an 8-pixel lattice with a little grain, and one cell in eight of
  // plain noise so that the filters also meet steep edges
  function automatic byte unsigned texture(input int unsigned base, input int x, input int y,
                                           input int unsigned address);
    int gx;
    int gy;
    int fx;
    int fy;
    int value;
    gx = x >>> 3;
    gy = y >>> 3;
    fx = x & 7;
    fy = y & 7;
    if (lattice(base + 32'h55, gx, gy) < 32) return noise(address);
    value = lattice(base, gx, gy) * (8 - fx) * (8 - fy) + lattice(base, gx + 1, gy) * fx * (8 - fy)
          + lattice(base, gx, gy + 1) * (8 - fx) * fy + lattice(base, gx + 1, gy + 1) * fx * fy;
    value = value / 64 + int'(noise(address) % 8'd17) - 8;
    return 8'(clip8(value));
  endfunction

  function automatic void clear_memory(input bit [63:0] seed);
    planes.delete();
    written.delete();
    memory_seed = seed * 64'h2545F4914F6CDD1D + 64'h1234567;
  endfunction

  function automatic void define_plane(input int unsigned base, input int stride, input int width, input int height);
    plane_t plane;
    plane.base = base;
    plane.stride = stride;
    plane.width = width;
    plane.height = height;
    planes.push_back(plane);
  endfunction

  function automatic int unsigned sample_address(input int unsigned base, input int stride, input int x, input int y);
    return 32'(longint'(base) + longint'(y) * longint'(stride) + longint'(x));
  endfunction

  function automatic byte unsigned frame_byte(input int unsigned address);
    longint offset;
    longint row;
    longint column;
    int unsigned source;
    foreach (planes[i]) begin
      offset = longint'(address) - longint'(planes[i].base) + PAD;
      if (offset >= 0) row = offset / planes[i].stride;
      else row = -((-offset + planes[i].stride - 1) / planes[i].stride);
      column = offset - row * planes[i].stride - PAD;
      if (column >= -PAD && column < planes[i].width + PAD && row >= -PAD && row < planes[i].height + PAD) begin
        column = saturate(int'(column), 0, planes[i].width - 1);
        row = saturate(int'(row), 0, planes[i].height - 1);
        source = sample_address(planes[i].base, planes[i].stride, int'(column), int'(row));
        if (written.exists(source)) return written[source];
        return texture(planes[i].base, int'(column), int'(row), source);
      end
    end
    return noise(address);
  endfunction

  // picture parameters as latched by a picture command

  class mbr_picture;
    bit rnd;
    int fwd_ref;
    int bwd_ref;
    int width_mb;
    int height_mb;
    int luma_stride;
    int chroma_stride;
    int unsigned fwd_base [3];
    int unsigned bwd_base [3];
    bit write_back;
    int unsigned write_base [3];

    function logic [63:0] command();
      return {4'h0, 55'h0, 2'(bwd_ref), 2'(fwd_ref), rnd};
    endfunction

    function int plane_width(input int plane);
      return (plane == 0) ? 16 * width_mb : 8 * width_mb;
    endfunction

    function int plane_height(input int plane);
      return (plane == 0) ? 16 * height_mb : 8 * height_mb;
    endfunction

    function int stride(input int plane);
      return (plane == 0) ? luma_stride : chroma_stride;
    endfunction
  endclass

  // one macroblock command, its coefficients and, once computed, its output beats

  class mbr_macroblock;
    mbr_picture picture;
    int number;
    int mb_x;
    int mb_y;
    bit [5:0] cbp;
    bit [5:0] intra;
    bit [1:0] tt [6];
    int qindex;
    int qmode;
    bit halfqp;
    int dir;
    bit mv4;
    bit overlap;
    int mv_x [2][5];
    int mv_y [2][5];
    int unsigned spare_vector;
    int level [6][64];
    int unsigned lines [$];

    int sample [6][64];
    bit signed_block [6];
    logic [127:0] beat_data [$];
    bit beat_last [$];
    int beat_block [$];
    int beat_index [$];

    function mbr_macroblock copy(input mbr_picture target);
      mbr_macroblock twin;
      twin = new;
      twin.picture = target;
      twin.number = number;
      twin.mb_x = mb_x;
      twin.mb_y = mb_y;
      twin.cbp = cbp;
      twin.intra = intra;
      twin.tt = tt;
      twin.qindex = qindex;
      twin.qmode = qmode;
      twin.halfqp = halfqp;
      twin.dir = dir;
      twin.mv4 = mv4;
      twin.overlap = overlap;
      twin.mv_x = mv_x;
      twin.mv_y = mv_y;
      twin.spare_vector = spare_vector;
      twin.level = level;
      return twin;
    endfunction

    function void set_vector(input int direction, input int slot, input int x, input int y);
      mv_x[direction][slot] = x;
      mv_y[direction][slot] = y;
    endfunction

    function void set_luma_vector(input int direction, input int x, input int y);
      for (int s = 0; s < 4; s++) set_vector(direction, s, x, y);
    endfunction

    function void set_dc_only(input int block, input int value);
      for (int k = 0; k < 64; k++) level[block][k] = 0;
      level[block][0] = value;
    endfunction

    function bit block_intra(input int block);
      return dir == 0 || intra[block];
    endfunction

    function logic [63:0] header();
      logic [63:0] word;
      word = '0;
      word[63:60] = 4'h1;
      word[7:0] = 8'(mb_x);
      word[15:8] = 8'(mb_y);
      word[21:16] = cbp;
      word[27:22] = intra;
      for (int b = 0; b < 6; b++) word[28 + 2 * b +: 2] = tt[b];
      word[44:40] = 5'(qindex);
      word[46:45] = 2'(qmode);
      word[47] = halfqp;
      word[49:48] = 2'(dir);
      word[50] = mv4;
      word[51] = overlap;
      return word;
    endfunction

    function logic [31:0] vector(input int direction, input int slot);
      return {16'(mv_y[direction][slot]), 16'(mv_x[direction][slot])};
    endfunction

    function void command_beats(ref logic [63:0] beats [$]);
      beats.push_back(header());
      if (dir == 3) begin
        beats.push_back({vector(0, 4), vector(0, 0)});
        beats.push_back({vector(1, 4), vector(1, 0)});
      end else if (dir != 0 && mv4) begin
        beats.push_back({vector(0, 1), vector(0, 0)});
        beats.push_back({vector(0, 3), vector(0, 2)});
        beats.push_back({spare_vector, vector(0, 4)});
      end else if (dir != 0) begin
        beats.push_back({vector(0, 4), vector(0, 0)});
      end
    endfunction

    function void coefficient_beats(ref logic [63:0] beats [$]);
      logic [63:0] word;
      for (int b = 0; b < 6; b++) begin
        if (cbp[b]) begin
          for (int k = 0; k < 16; k++) begin
            for (int c = 0; c < 4; c++) word[16 * c +: 16] = 16'(level[b][8 * (k / 2) + 4 * (k % 2) + c]);
            beats.push_back(word);
          end
        end
      end
    endfunction

    // every 32-byte line that holds a window pixel, once per window row
    function void window_lines(ref int unsigned lines [$]);
      int directions;
      int unsigned base;
      int wx;
      int wy;
      int size;
      int plane;
      int unsigned first;
      int unsigned last;
      if (dir == 0) return;
      directions = (dir == 3) ? 2 : 1;
      for (int b = 0; b < 6; b++) begin
        if (block_intra(b)) continue;
        plane = (b < 4) ? 0 : b - 3;
        for (int d = 0; d < directions; d++) begin
          base = (dir == 2 || d == 1) ? picture.bwd_base[plane] : picture.fwd_base[plane];
          window_corner(b, d, wx, wy);
          size = (b < 4) ? LUMA_WINDOW : CHROMA_WINDOW;
          for (int r = 0; r < size; r++) begin
            first = sample_address(base, picture.stride(plane), wx, wy + r) & ~32'd31;
            last = sample_address(base, picture.stride(plane), wx + size - 1, wy + r) & ~32'd31;
            lines.push_back(first);
            if (last != first) lines.push_back(last);
          end
        end
      end
    endfunction

    function void window_corner(input int block, input int direction, output int wx, output int wy);
      int slot;
      int plane;
      slot = (block < 4) ? block : 4;
      plane = (block < 4) ? 0 : block - 3;
      if (block < 4) begin
        luma_window_corner(16 * mb_x + 8 * (block % 2), 16 * mb_y + 8 * (block / 2), mv_x[direction][slot],
                           mv_y[direction][slot], picture.plane_width(plane), picture.plane_height(plane), wx, wy);
      end else begin
        chroma_window_corner(8 * mb_x, 8 * mb_y, mv_x[direction][slot], mv_y[direction][slot],
                             picture.plane_width(plane), picture.plane_height(plane), wx, wy);
      end
    endfunction

    virtual function void predict(input int block, input int direction, output int pred [64]);
      int luma_window [11][11];
      int chroma_window [9][9];
      int unsigned base;
      int wx;
      int wy;
      int plane;
      int slot;
      plane = (block < 4) ? 0 : block - 3;
      slot = (block < 4) ? block : 4;
      base = (dir == 2 || direction == 1) ? picture.bwd_base[plane] : picture.fwd_base[plane];
      window_corner(block, direction, wx, wy);
      if (block < 4) begin
        for (int r = 0; r < 11; r++) begin
          for (int c = 0; c < 11; c++) begin
            luma_window[r][c] = frame_byte(sample_address(base, picture.luma_stride, wx + c, wy + r));
          end
        end
        interpolate_luma(luma_window, mv_x[direction][slot] & 3, mv_y[direction][slot] & 3, picture.rnd, pred);
      end else begin
        for (int r = 0; r < 9; r++) begin
          for (int c = 0; c < 9; c++) begin
            chroma_window[r][c] = frame_byte(sample_address(base, picture.chroma_stride, wx + c, wy + r));
          end
        end
        interpolate_chroma(chroma_window, mv_x[direction][slot] & 3, mv_y[direction][slot] & 3, picture.rnd, pred);
      end
    endfunction

    function void compute();
      int coef [64];
      int residual [64];
      int pred [64];
      int backward [64];
      int block_sample [64];
      logic [127:0] beat [8];
      int count;
      beat_data.delete();
      beat_last.delete();
      beat_block.delete();
      beat_index.delete();
      for (int b = 0; b < 6; b++) begin
        for (int k = 0; k < 64; k++) begin
          residual[k] = 0;
          pred[k] = 0;
        end
        if (cbp[b]) begin
          dequantize_block(level[b], block_intra(b), qindex, qmode, halfqp, coef);
          inverse_transform(coef, int'(tt[b]), residual);
        end
        if (!block_intra(b)) begin
          predict(b, 0, pred);
          if (dir == 3) begin
            predict(b, 1, backward);
            average(pred, backward, pred);
          end
        end
        signed_block[b] = block_intra(b) && overlap;
        reconstruct(pred, residual, block_intra(b), signed_block[b], block_sample);
        sample[b] = block_sample;
        count = pack_block(block_sample, signed_block[b], beat);
        for (int k = 0; k < count; k++) begin
          beat_data.push_back(beat[k]);
          beat_last.push_back(b == 5 && k == count - 1);
          beat_block.push_back(b);
          beat_index.push_back(k);
        end
      end
    endfunction

    // an I picture written back into a frame buffer, as the deblocking filter would
    function void write_back();
      int plane;
      int x0;
      int y0;
      for (int b = 0; b < 6; b++) begin
        plane = (b < 4) ? 0 : b - 3;
        x0 = (b < 4) ? 16 * mb_x + 8 * (b % 2) : 8 * mb_x;
        y0 = (b < 4) ? 16 * mb_y + 8 * (b / 2) : 8 * mb_y;
        for (int k = 0; k < 64; k++) begin
          written[sample_address(picture.write_base[plane], picture.stride(plane), x0 + k % 8, y0 + k / 8)]
            = 8'(sample[b][k]);
        end
      end
    endfunction
  endclass

  // stimulus

  typedef enum int {
    MB_INTRA,
    MB_FORWARD,
    MB_BACKWARD,
    MB_FOUR,
    MB_BIDIR,
    MB_SKIP
  } mb_kind_t;

  typedef enum int {
    LEVELS_TYPICAL,
    LEVELS_SPARSE,
    LEVELS_EXTREME,
    LEVELS_EDGE
  } level_style_t;

  function automatic int quarter_pel(input mbr_random rng, input int center, input int spread, input bit fractional);
    int value;
    value = center + rng.range(-spread, spread);
    if (fractional) begin
      while ((value & 3) == 0) value = center + rng.range(-spread, spread);
    end
    return value;
  endfunction

  // a step edge turned back into levels, so that the reconstructed block overshoots
  function automatic void edge_levels(input mbr_random rng, input int qindex, input int qmode, input bit halfqp,
                                      ref int level [64]);
    real target [8][8];
    real norm [8];
    real coefficient;
    int quant;
    int step;
    bit vertical;
    int split;
    int amplitude;
    quant = mquant(qindex, qmode);
    vertical = rng.chance(50);
    split = rng.range(2, 6);
    amplitude = rng.range(150, 230);
    for (int i = 0; i < 8; i++) begin
      norm[i] = 0.0;
      for (int j = 0; j < 8; j++) norm[i] += real'(T8[i][j] * T8[i][j]);
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) target[i][j] = ((vertical ? j : i) < split) ? real'(amplitude) : real'(-amplitude);
    end
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        coefficient = 0.0;
        for (int i = 0; i < 8; i++) begin
          for (int c = 0; c < 8; c++) coefficient += real'(T8[a][i] * T8[b][c]) * target[i][c];
        end
        coefficient = coefficient * 1024.0 / (norm[a] * norm[b]);
        step = (a == 0 && b == 0) ? dc_step(quant) : 2 * quant + int'(halfqp);
        if (step == 0) level[8 * a + b] = 0;
        else level[8 * a + b] = int'(coefficient / real'(step));
      end
    end
  endfunction

  // typical levels are scaled to the quantizer step, so that most residuals stay inside the pixel range
  function automatic void make_levels(input mbr_random rng, input level_style_t style, input int tt,
                                      input bit intra, input int quant, ref int level [64]);
    int pick;
    int reach;
    reach = 500 / (2 * quant + 1) + 1;
    for (int k = 0; k < 64; k++) begin
      case (style)
        LEVELS_EXTREME: begin
          pick = rng.range(0, 9);
          case (pick)
            0: level[k] = 32767;
            1: level[k] = -32768;
            2: level[k] = 2047;
            3: level[k] = -2048;
            4: level[k] = rng.range(-2, 2);
            5: level[k] = rng.range(-300, 300);
            6: level[k] = rng.range(-32768, 32767);
            7: level[k] = 0;
            8: level[k] = 1023;
            default: level[k] = -1024;
          endcase
        end
        LEVELS_SPARSE: level[k] = rng.chance(85) ? 0 : rng.range(-reach / 2, reach / 2);
        default: level[k] = rng.chance(55) ? 0 : rng.range(-reach, reach);
      endcase
    end
    if (intra && style != LEVELS_EXTREME) level[0] = rng.range(-1000, 1000) / (dc_step(quant) + 1);

    // an uncoded sub-block comes as zeros
    if (style == LEVELS_SPARSE && tt != 0 && rng.chance(50)) begin
      pick = rng.range(0, 3);
      for (int k = 0; k < 64; k++) begin
        if (tt == 1 && (k / 32) == pick % 2) level[k] = 0;
        if (tt == 2 && ((k % 8) / 4) == pick % 2) level[k] = 0;
        if (tt == 3 && 2 * (k / 32) + (k % 8) / 4 == pick) level[k] = 0;
      end
    end
  endfunction

  class mbr_generator;
    mbr_random rng;
    int vector_spread = 40;
    int vector_center_x = 0;
    int vector_center_y = 0;
    bit fractional = 1'b0;
    level_style_t style = LEVELS_TYPICAL;
    int coded_percent = 70;
    int number = 0;

    function new(input bit [63:0] seed);
      rng = new(seed);
    endfunction

    function mbr_macroblock make(input mbr_picture picture, input mb_kind_t kind, input int mb_x, input int mb_y);
      mbr_macroblock mb;
      int x;
      int y;
      mb = new;
      mb.picture = picture;
      mb.number = number++;
      mb.mb_x = mb_x;
      mb.mb_y = mb_y;
      mb.qindex = rng.range(1, 31);
      mb.qmode = rng.range(0, 3);
      mb.halfqp = rng.chance(30);
      mb.overlap = 1'b0;
      mb.mv4 = 1'b0;
      mb.intra = '0;
      mb.cbp = '0;
      mb.spare_vector = 32'(rng.next());
      for (int b = 0; b < 6; b++) begin
        mb.tt[b] = 2'(rng.range(0, 3));
        if (rng.chance(coded_percent)) mb.cbp[b] = 1'b1;
      end
      case (kind)
        MB_INTRA: mb.dir = 0;
        MB_FORWARD: mb.dir = 1;
        MB_BACKWARD: mb.dir = 2;
        MB_FOUR: begin
          mb.dir = rng.chance(70) ? 1 : 2;
          mb.mv4 = 1'b1;
        end
        MB_BIDIR: mb.dir = 3;
        default: begin
          mb.dir = rng.chance(80) ? 1 : 2;
          mb.cbp = '0;
        end
      endcase
      if (kind == MB_INTRA) mb.intra = 6'h3F;

      for (int d = 0; d < 2; d++) begin
        x = quarter_pel(rng, vector_center_x, vector_spread, fractional);
        y = quarter_pel(rng, vector_center_y, vector_spread, fractional);
        for (int s = 0; s < 4; s++) begin
          if (mb.mv4) begin
            mb.mv_x[d][s] = quarter_pel(rng, vector_center_x, vector_spread, fractional);
            mb.mv_y[d][s] = quarter_pel(rng, vector_center_y, vector_spread, fractional);
          end else begin
            mb.mv_x[d][s] = x;
            mb.mv_y[d][s] = y;
          end
        end
        mb.mv_x[d][4] = quarter_pel(rng, x / 2, 2, fractional);
        mb.mv_y[d][4] = quarter_pel(rng, y / 2, 2, fractional);
      end
      fill_levels(mb);
      return mb;
    endfunction

    function void fill_levels(input mbr_macroblock mb);
      int level [64];
      for (int b = 0; b < 6; b++) begin
        if (style == LEVELS_EDGE && mb.block_intra(b)) begin
          edge_levels(rng, mb.qindex, mb.qmode, mb.halfqp, level);
        end else begin
          make_levels(rng, style == LEVELS_EDGE ? LEVELS_TYPICAL : style, int'(mb.tt[b]), mb.block_intra(b),
                      mquant(mb.qindex, mb.qmode), level);
        end
        mb.level[b] = level;
      end
    endfunction
  endclass

endpackage
