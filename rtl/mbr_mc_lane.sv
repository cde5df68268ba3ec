module mbr_mc_lane (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            rnd,

  input  logic            job_push,
  input  logic            job_chroma,
  input  logic            job_bidir,
  input  logic [1:0][1:0] job_fx,
  input  logic [1:0][1:0] job_fy,
  input  logic            job_slot,
  input  logic [2:0]      job_blk,
  output logic            job_room,

  input  logic            row_issue,
  input  logic            row_compute,
  input  logic            row_dir,
  input  logic            row_first,
  output logic            row_ready,
  input  logic [87:0]     row_data,

  output logic            wr_req,
  output logic [6:0]      wr_addr,
  output logic [63:0]     wr_data,
  output logic            wr_done,
  input  logic            wr_grant,

  output logic            idle
);

  localparam int JOBS = 4;
  localparam int COLUMNS = 11;

  // filter shape, one-hot
  typedef struct packed {
    logic       identity;
    logic       quarter;
    logic       half;
    logic       three_quarter;
    logic [3:0] bilinear;
  } shape_t;

  function automatic shape_t bicubic(input logic [1:0] phase);
    shape_t shape;
    shape = '0;
    shape.identity = phase == 2'd0;
    shape.quarter = phase == 2'd1;
    shape.half = phase == 2'd2;
    shape.three_quarter = phase == 2'd3;
    return shape;
  endfunction

  function automatic shape_t linear(input logic [1:0] phase);
    shape_t shape;
    shape = '0;
    shape.bilinear[phase] = 1'b1;
    return shape;
  endfunction

  typedef struct packed {
    logic            chroma;
    logic            bidir;
    logic [1:0][1:0] fx;
    logic [1:0][1:0] fy;
    logic            slot;
    logic [2:0]      blk;
  } job_t;

  typedef struct packed {
    logic       dir;
    logic       bidir;
    logic [2:0] vshift;
    shape_t     shape;
    logic [6:0] bias;
    logic [2:0] shift;
  } horizontal_t;

  typedef struct packed {
    logic        compute;
    shape_t      vshape;
    logic [6:0]  vbias;
    horizontal_t h;
  } row_ctl_t;

  // shifts and rounding of one row, by phase pair and rounding control
  function automatic row_ctl_t decode(input logic chroma, input logic bidir, input logic [1:0] fx, input logic [1:0] fy,
                                      input logic dir, input logic compute, input logic round);
    row_ctl_t ctl;
    logic [2:0] shift;
    shift = 3'd0;
    ctl = '0;
    ctl.compute = compute;
    ctl.h.dir = dir;
    ctl.h.bidir = bidir;
    if (chroma) begin
      ctl.vshape = linear(fy);
      ctl.h.shape = linear(fx);
      ctl.h.bias = 7'd8 - 7'(round);
      ctl.h.shift = 3'd4;
    end else begin
      ctl.vshape = bicubic(fy);
      ctl.h.shape = bicubic(fx);
      if (fy != 2'd0 && fx == 2'd0) begin
        ctl.h.vshift = (fy == 2'd2) ? 3'd4 : 3'd6;
        ctl.vbias = ((fy == 2'd2) ? 7'd7 : 7'd31) + 7'(round);
      end else if (fy != 2'd0) begin
        shift = 3'((((fx == 2'd2) ? 4'd1 : 4'd5) + ((fy == 2'd2) ? 4'd1 : 4'd5)) >> 1);
        ctl.h.vshift = shift;
        ctl.vbias = (7'd1 << (shift - 3'd1)) - 7'd1 + 7'(round);
      end
      if (fx != 2'd0 && fy == 2'd0) begin
        ctl.h.shift = (fx == 2'd2) ? 3'd4 : 3'd6;
        ctl.h.bias = ((fx == 2'd2) ? 7'd8 : 7'd32) - 7'(round);
      end else if (fx != 2'd0) begin
        ctl.h.shift = 3'd7;
        ctl.h.bias = 7'd64 - 7'(round);
      end
    end
    return ctl;
  endfunction

  // lane enable, while a block is queued or a row waits for the buffer
  // Each register group is gated on it and its own load. The valid bits, pointers and counters
  // run on the free clock, which is safe because the lane is drained whenever it is off.
  logic busy;
  logic active;

  // blocks handed to this lane
  job_t       jobs [JOBS];
  logic [2:0] job_wr;
  logic [2:0] job_rd;
  logic [2:0] job_next;
  job_t       job_cur;

  assign job_room = (job_wr - job_rd) != 3'(JOBS);
  assign busy = job_wr != job_rd || wr_req;
  assign active = busy || job_push;
  assign idle = !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_wr <= '0;
    end else if (job_push) begin
      job_wr <= job_wr + 3'd1;
    end
  end

  for (genvar e = 0; e < JOBS; e++) begin : g_job
    logic job_clk;
    job_t entry;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (active && job_push && job_wr[1:0] == 2'(e)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (job_clk)
    );

    always_ff @(posedge job_clk) begin
      entry.chroma <= job_chroma;
      entry.bidir <= job_bidir;
      entry.fx <= job_fx;
      entry.fy <= job_fy;
      entry.slot <= job_slot;
      entry.blk <= job_blk;
    end

    assign jobs[e] = entry;
  end

  // row control, decoded when the cache issues the row and carried with it
  job_t     job_row;
  row_ctl_t ctl_issue;
  row_ctl_t ctl1;
  row_ctl_t ctl2;
  logic     ctl1_valid;
  logic     ctl2_valid;
  logic [2:0] timer;

  assign job_row = row_first ? jobs[job_next[1:0]] : job_cur;
  assign ctl_issue = decode(job_row.chroma, job_row.bidir, job_row.fx[row_dir], job_row.fy[row_dir], row_dir, row_compute, rnd);

  // a row that needs the horizontal filter can follow the last one by eight cycles
  assign row_ready = timer == 3'd0 && !(row_issue && row_compute);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl1_valid <= 1'b0;
      ctl2_valid <= 1'b0;
      job_next <= '0;
      timer <= '0;
    end else begin
      ctl1_valid <= row_issue;
      ctl2_valid <= ctl1_valid;
      if (row_issue && row_first) begin
        job_next <= job_next + 3'd1;
      end
      if (row_issue && row_compute) begin
        timer <= 3'd6;
      end else if (timer != 3'd0) begin
        timer <= timer - 3'd1;
      end
    end
  end

  logic ctl1_clk;
  logic job_cur_clk;
  logic ctl2_clk;

  mbr_clock_gate u_ctl1_gate (
    .clk     (clk),
    .en      (active && row_issue),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (ctl1_clk)
  );

  always_ff @(posedge ctl1_clk) begin
    ctl1 <= ctl_issue;
  end

  mbr_clock_gate u_job_cur_gate (
    .clk     (clk),
    .en      (active && row_issue && row_first),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (job_cur_clk)
  );

  always_ff @(posedge job_cur_clk) begin
    job_cur <= jobs[job_next[1:0]];
  end

  mbr_clock_gate u_ctl2_gate (
    .clk     (clk),
    .en      (active && ctl1_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (ctl2_clk)
  );

  always_ff @(posedge ctl2_clk) begin
    ctl2 <= ctl1;
  end

  // Row history of both predictions. The near bank always holds the history of the prediction
  // whose row arrives next, so the vertical taps need no select. The banks swap when the next row
  // belongs to the other prediction, which is known a cycle ahead.
  logic [7:0]  near [3][COLUMNS];
  logic [7:0]  far [3][COLUMNS];
  logic        near_dir;
  logic        bank_swap;
  logic [7:0]  near_next [3][COLUMNS];
  logic [7:0]  vtap [COLUMNS][4];
  logic [15:0] vsum [COLUMNS];
  logic [15:0] vcarry [COLUMNS];

  assign bank_swap = ctl1_valid && ctl1.h.dir != near_dir;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (ctl2_valid) begin
        near_next[2][c] = near[1][c];
        near_next[1][c] = near[0][c];
        near_next[0][c] = row_data[8*c +: 8];
      end else begin
        near_next[2][c] = near[2][c];
        near_next[1][c] = near[1][c];
        near_next[0][c] = near[0][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      near_dir <= 1'b0;
    end else if (bank_swap) begin
      near_dir <= ctl1.h.dir;
    end
  end

  // near bank
  logic near_clk;

  mbr_clock_gate u_near_gate (
    .clk     (clk),
    .en      (active && (bank_swap || ctl2_valid)),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (near_clk)
  );

  always_ff @(posedge near_clk) begin
    if (bank_swap) begin
      near <= far;
    end else begin
      near <= near_next;
    end
  end

  // far bank
  logic far_clk;

  mbr_clock_gate u_far_gate (
    .clk     (clk),
    .en      (active && bank_swap),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (far_clk)
  );

  always_ff @(posedge far_clk) begin
    far <= near_next;
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      vtap[c][0] = near[2][c];
      vtap[c][1] = near[1][c];
      vtap[c][2] = near[0][c];
      vtap[c][3] = row_data[8*c +: 8];
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_vertical
    mbr_mc_filter #(
      .IN_W         (9),
      .OUT_W        (16),
      .BILINEAR_TAP (2)
    ) u_filter (
      .tap0          (signed'({1'b0, vtap[c][0]})),
      .tap1          (signed'({1'b0, vtap[c][1]})),
      .tap2          (signed'({1'b0, vtap[c][2]})),
      .tap3          (signed'({1'b0, vtap[c][3]})),
      .identity      (ctl2.vshape.identity),
      .quarter       (ctl2.vshape.quarter),
      .half          (ctl2.vshape.half),
      .three_quarter (ctl2.vshape.three_quarter),
      .bilinear      (ctl2.vshape.bilinear),
      .bias          (ctl2.vbias),
      .sum           (vsum[c]),
      .carry         (vcarry[c])
    );
  end

  // Horizontal filter input, loaded three edges after the cache address register. It holds the
  // vertical sums in carry-save form, and the tap stage adds the four columns it takes.
  // The last column only loads, while the others also shift, so the two have gates of their own.
  logic        hin_load;
  logic [15:0] hin_sum [COLUMNS - 1];
  logic [15:0] hin_carry [COLUMNS - 1];
  logic [15:0] hin_last_sum;
  logic [15:0] hin_last_carry;
  logic [3:0]  hcount;
  horizontal_t hctl;

  assign hin_load = ctl2_valid && ctl2.compute;

  always_ff @(posedge clk) begin
    if (rst) begin
      hcount <= '0;
    end else if (hin_load) begin
      hcount <= 4'd8;
    end else if (hcount != 4'd0) begin
      hcount <= hcount - 4'd1;
    end
  end

  // last column and control
  logic hin_clk;

  mbr_clock_gate u_hin_gate (
    .clk     (clk),
    .en      (active && hin_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (hin_clk)
  );

  always_ff @(posedge hin_clk) begin
    hin_last_sum <= vsum[COLUMNS - 1];
    hin_last_carry <= vcarry[COLUMNS - 1];
    hctl <= ctl2.h;
  end

  // shifting columns
  logic hin_shift_clk;

  mbr_clock_gate u_hin_shift_gate (
    .clk     (clk),
    .en      (active && (hin_load || hcount != 4'd0)),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (hin_shift_clk)
  );

  always_ff @(posedge hin_shift_clk) begin
    if (hin_load) begin
      for (int c = 0; c < COLUMNS - 1; c++) begin
        hin_sum[c] <= vsum[c];
        hin_carry[c] <= vcarry[c];
      end
    end else begin
      for (int c = 0; c < COLUMNS - 2; c++) begin
        hin_sum[c] <= hin_sum[c + 1];
        hin_carry[c] <= hin_carry[c + 1];
      end
      hin_sum[COLUMNS - 2] <= hin_last_sum;
      hin_carry[COLUMNS - 2] <= hin_last_carry;
    end
  end

  // horizontal taps, one output pixel a cycle
  logic signed [12:0] column [4];
  logic signed [12:0] tap [4];
  logic               tap_valid;
  logic [2:0]         tap_px;
  shape_t             tap_shape;
  logic [6:0]         tap_bias;
  logic [2:0]         tap_shift;
  logic               tap_dir;
  logic               tap_bidir;

  always_comb begin
    logic signed [15:0] vertical;
    for (int k = 0; k < 4; k++) begin
      vertical = signed'(hin_sum[k] + hin_carry[k]);
      column[k] = 13'(vertical >>> hctl.vshift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= hcount != 4'd0;
    end
  end

  logic tap_clk;

  mbr_clock_gate u_tap_gate (
    .clk     (clk),
    .en      (active && hcount != 4'd0),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap <= column;
    tap_px <= 3'(4'd8 - hcount);
    tap_shape <= hctl.shape;
    tap_bias <= hctl.bias;
    tap_shift <= hctl.shift;
    tap_dir <= hctl.dir;
    tap_bidir <= hctl.bidir;
  end

  logic [19:0] hsum;
  logic [19:0] hcarry;

  mbr_mc_filter #(
    .IN_W         (13),
    .OUT_W        (20),
    .BILINEAR_TAP (0)
  ) u_horizontal (
    .tap0          (tap[0]),
    .tap1          (tap[1]),
    .tap2          (tap[2]),
    .tap3          (tap[3]),
    .identity      (tap_shape.identity),
    .quarter       (tap_shape.quarter),
    .half          (tap_shape.half),
    .three_quarter (tap_shape.three_quarter),
    .bilinear      (tap_shape.bilinear),
    .bias          (tap_bias),
    .sum           (hsum),
    .carry         (hcarry)
  );

  logic               sum_valid;
  logic [19:0]        sum;
  logic [19:0]        sum_carry;
  logic [2:0]         sum_px;
  logic [2:0]         sum_shift;
  logic               sum_dir;
  logic               sum_bidir;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tap_valid;
    end
  end

  logic sum_clk;

  mbr_clock_gate u_sum_gate (
    .clk     (clk),
    .en      (active && tap_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= hsum;
    sum_carry <= hcarry;
    sum_px <= tap_px;
    sum_shift <= tap_shift;
    sum_dir <= tap_dir;
    sum_bidir <= tap_bidir;
  end

  // clip
  logic signed [19:0] total;
  logic signed [19:0] scaled;
  logic               pixel_valid;
  logic [7:0]         pixel;
  logic [2:0]         pixel_px;
  logic               pixel_dir;
  logic               pixel_bidir;

  assign total = signed'(sum + sum_carry);
  assign scaled = total >>> sum_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= sum_valid;
    end
  end

  logic pixel_clk;

  mbr_clock_gate u_pixel_gate (
    .clk     (clk),
    .en      (active && sum_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= (scaled < 0) ? 8'd0 : (scaled > 20'sd255) ? 8'd255 : scaled[7:0];
    pixel_px <= sum_px;
    pixel_dir <= sum_dir;
    pixel_bidir <= sum_bidir;
  end

  // bidirectional average and row assembly
  logic [7:0] average;
  logic [7:0] out_byte;
  logic       forward_half;
  logic       row_end;
  logic [7:0] fwd_row [8];
  logic [7:0] asm_row [7];
  logic [2:0] out_row;

  assign average = 8'(({1'b0, fwd_row[pixel_px]} + {1'b0, pixel} + 9'd1) >> 1);
  assign out_byte = pixel_bidir ? average : pixel;
  assign forward_half = pixel_bidir && !pixel_dir;
  assign row_end = pixel_valid && !forward_half && pixel_px == 3'd7;

  // one gate for each byte of the two rows
  for (genvar k = 0; k < 8; k++) begin : g_forward
    logic       forward_clk;
    logic [7:0] value;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (active && pixel_valid && forward_half && pixel_px == 3'(k)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (forward_clk)
    );

    always_ff @(posedge forward_clk) begin
      value <= pixel;
    end

    assign fwd_row[k] = value;
  end

  for (genvar k = 0; k < 7; k++) begin : g_assembly
    logic       assembly_clk;
    logic [7:0] value;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (active && pixel_valid && !forward_half && pixel_px == 3'(k)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      value <= out_byte;
    end

    assign asm_row[k] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_req <= 1'b0;
      out_row <= '0;
      job_rd <= '0;
    end else begin
      if (row_end) begin
        wr_req <= 1'b1;
        out_row <= out_row + 3'd1;
        if (out_row == 3'd7) begin
          job_rd <= job_rd + 3'd1;
        end
      end else if (wr_grant) begin
        wr_req <= 1'b0;
      end
    end
  end

  // buffer write
  logic write_clk;

  mbr_clock_gate u_write_gate (
    .clk     (clk),
    .en      (active && row_end),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= {out_byte, asm_row[6], asm_row[5], asm_row[4], asm_row[3], asm_row[2], asm_row[1], asm_row[0]};
    wr_addr <= {jobs[job_rd[1:0]].slot, jobs[job_rd[1:0]].blk, out_row};
    wr_done <= out_row == 3'd7;
  end

endmodule
