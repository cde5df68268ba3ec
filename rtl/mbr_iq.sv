module mbr_iq
  import mbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         res_job_valid,
  output logic         res_job_ready,
  input  res_job_t     res_job,
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [127:0] cq_data,
  input  logic         blk_space,
  output logic         blk_start,
  output logic         iq_valid,
  output logic [95:0]  iq_data,
  output logic [2:0]   iq_row,
  output logic [1:0]   iq_tt
);

  // implicit quantizer, entries 9 to 28 of the table are qindex - 3
  function automatic logic [4:0] implicit_mquant(input logic [4:0] qindex);
    case (qindex)
      5'd29: implicit_mquant = 5'd27;
      5'd30: implicit_mquant = 5'd29;
      5'd31: implicit_mquant = 5'd31;
      default: implicit_mquant = qindex - 5'd3;
    endcase
  endfunction

  // job decode
  logic [4:0] next_mquant;
  logic       next_nonuniform;
  logic [4:0] next_dcstep;

  always_comb begin
    next_mquant = res_job.qindex;
    next_nonuniform = res_job.qmode == QM_NONUNIFORM;
    if (res_job.qmode == QM_IMPLICIT && res_job.qindex >= 5'd9) begin
      next_mquant = implicit_mquant(res_job.qindex);
      next_nonuniform = 1'b1;
    end
  end

  always_comb begin
    if (next_mquant >= 5'd5) begin
      next_dcstep = {1'b0, next_mquant[4:1]} + 5'd6;
    end else if (next_mquant >= 5'd3) begin
      next_dcstep = 5'd8;
    end else begin
      next_dcstep = {next_mquant[3:0], 1'b0};
    end
  end

  // current job
  logic       job_valid;
  logic       job_intra;
  logic [1:0] job_tt;
  logic [4:0] job_mquant;
  logic       job_nonuniform;
  logic [5:0] job_double;
  logic [4:0] job_dcstep;
  logic [2:0] row;
  logic       accept;

  assign cq_ready = job_valid && (row != 3'd0 || blk_space);
  assign accept = cq_valid && cq_ready;
  assign blk_start = accept && row == 3'd0;
  assign res_job_ready = !job_valid || (accept && row == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      row <= 3'd0;
    end else begin
      if (res_job_ready) begin
        job_valid <= res_job_valid;
      end
      if (accept) begin
        row <= row + 3'd1;
      end
    end
  end

  logic job_clk;

  mbr_clock_gate u_job_gate (
    .clk     (clk),
    .en      (res_job_ready && res_job_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_intra <= res_job.intra;
    job_tt <= res_job.tt;
    job_mquant <= next_mquant;
    job_nonuniform <= next_nonuniform;
    job_double <= {next_mquant, res_job.halfqp};
    job_dcstep <= next_dcstep;
  end

  // clamp and three times the level
  // levels outside -2048..2047 saturate at any nonzero step and give zero at a zero step, which
  // lets the multiply work on the clamped 12 bits
  logic [7:0][11:0] clamped;
  logic [7:0][13:0] tripled;
  logic [7:0][5:0]  offset;
  logic [5:0]       first_step;

  assign first_step = row == 3'd0 && job_intra ? {1'b0, job_dcstep} : job_double;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [15:0] level;
      level = signed'(cq_data[16*c +: 16]);
      if (level > 16'sd2047) begin
        clamped[c] = 12'h7ff;
      end else if (level < -16'sd2048) begin
        clamped[c] = 12'h800;
      end else begin
        clamped[c] = level[11:0];
      end
      tripled[c] = 14'(signed'(clamped[c])) * 14'sd3;
      if (!job_nonuniform || (c == 0 && row == 3'd0 && job_intra) || level == 16'sd0) begin
        offset[c] = 6'd0;
      end else if (level[15]) begin
        offset[c] = -{1'b0, job_mquant};
      end else begin
        offset[c] = {1'b0, job_mquant};
      end
    end
  end

  logic             level_valid;
  logic [7:0][11:0] level_single;
  logic [7:0][13:0] level_triple;
  logic [7:0][5:0]  level_offset;
  logic [5:0]       level_first_step;
  logic [5:0]       level_step;
  logic [2:0]       level_row;
  logic [1:0]       level_tt;
  logic             level_clk;

  mbr_clock_gate u_level_gate (
    .clk     (clk),
    .en      (accept),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_single <= clamped;
    level_triple <= tripled;
    level_offset <= offset;
    level_first_step <= first_step;
    level_step <= job_double;
    level_row <= row;
    level_tt <= job_tt;
  end

  // radix-4 partial products and their sum
  logic [7:0][18:0] product;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [5:0]         step;
      logic signed [18:0] multiple [3];
      step = c == 0 ? level_first_step : level_step;
      for (int d = 0; d < 3; d++) begin
        case (step[2*d +: 2])
          2'd0: multiple[d] = 19'sd0;
          2'd1: multiple[d] = 19'(signed'(level_single[c]));
          2'd2: multiple[d] = 19'(signed'(level_single[c])) <<< 1;
          default: multiple[d] = 19'(signed'(level_triple[c]));
        endcase
      end
      product[c] = (multiple[2] <<< 4) + (multiple[1] <<< 2) + multiple[0] + 19'(signed'(level_offset[c]));
    end
  end

  logic             product_valid;
  logic [7:0][18:0] product_value;
  logic [2:0]       product_row;
  logic [1:0]       product_tt;
  logic             product_clk;

  mbr_clock_gate u_product_gate (
    .clk     (clk),
    .en      (level_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_value <= product;
    product_row <= level_row;
    product_tt <= level_tt;
  end

  // saturation to -2048..2047
  logic [95:0] saturated;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [18:0] value;
      value = signed'(product_value[c]);
      if (value > 19'sd2047) begin
        saturated[12*c +: 12] = 12'h7ff;
      end else if (value < -19'sd2048) begin
        saturated[12*c +: 12] = 12'h800;
      end else begin
        saturated[12*c +: 12] = value[11:0];
      end
    end
  end

  logic output_clk;

  mbr_clock_gate u_output_gate (
    .clk     (clk),
    .en      (product_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    iq_data <= saturated;
    iq_row <= product_row;
    iq_tt <= product_tt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      product_valid <= 1'b0;
      iq_valid <= 1'b0;
    end else begin
      level_valid <= accept;
      product_valid <= level_valid;
      iq_valid <= product_valid;
    end
  end

endmodule
