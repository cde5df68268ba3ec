module mbr_recon
  import mbr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rec_job_valid,
  output logic         rec_job_ready,
  input  rec_job_t     rec_job,
  input  logic         res_valid,
  input  logic [127:0] res_data,
  input  logic [2:0]   res_index,
  output logic         res_release,
  input  logic [15:0]  pb_ready,
  output logic         pb_rd_en,
  output logic [6:0]   pb_rd_addr,
  input  logic [63:0]  pb_rd_data,
  output logic         pb_rel_en,
  output logic [3:0]   pb_rel_idx,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic         pix_last,
  output logic         slot_free,
  output logic         slot_free_id
);

  // beats in flight from issue to the port: the queue plus the output register
  localparam int QUEUE = 3;
  localparam int DEPTH = QUEUE + 1;

  // residual buffers, filled a column at a time and drained a row at a time
  // entries hold all 16 bits because signed intra blocks pass through the same buffers, and the
  // 9-bit saturation is applied on the way to the adders
  logic [127:0] residual [2][8];
  logic         fill_select;
  logic [1:0]   full;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic         column_clk;
      logic [127:0] column_value;

      mbr_clock_gate u_gate (
        .clk     (clk),
        .en      (res_valid && fill_select == 1'(b) && res_index == 3'(c)),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column_value <= res_data;
      end

      assign residual[b][c] = column_value;
    end
  end

  // current job
  logic       job_valid;
  rec_job_t   job;
  logic [2:0] row;
  logic       drain_select;
  logic [2:0] pending;
  logic       beat_start;
  logic       residual_ready;
  logic       issue;
  logic       pop;

  assign beat_start = job.signed_out || !row[0];

  // a buffer counts as full from the edge that writes its last column
  assign residual_ready = full[drain_select] || (res_valid && res_index == 3'd7 && fill_select == drain_select);
  assign issue = job_valid
                 && (!job.coded || residual_ready)
                 && (job.intra || pb_ready[{job.slot, job.blk}])
                 && (!beat_start || pending != 3'(DEPTH));
  assign rec_job_ready = !job_valid || (issue && row == 3'd7);
  assign pb_rd_en = issue && !job.intra;
  assign pb_rd_addr = {job.slot, job.blk, row};

  logic job_clk;

  mbr_clock_gate u_job_gate (
    .clk     (clk),
    .en      (rec_job_ready),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= rec_job;
  end

  // row read stage
  logic       read_valid;
  logic [2:0] read_row;
  logic       read_select;
  logic       read_coded;
  logic       read_intra;
  logic       read_signed;
  logic       read_last;
  logic       read_slot;

  always_ff @(posedge clk) begin
    read_row <= row;
    read_select <= drain_select;
    read_coded <= job.coded;
    read_intra <= job.intra;
    read_signed <= job.signed_out;
    read_last <= job.last && row == 3'd7;
    read_slot <= job.slot;
    pb_rel_idx <= {job.slot, job.blk};
  end

  logic [127:0] residual_row;
  logic [63:0]  prediction_row;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      residual_row[16*c +: 16] = read_coded ? residual[read_select][c][16*read_row +: 16] : 16'd0;
    end
    prediction_row = read_intra ? {8{8'd128}} : pb_rd_data;
  end

  // add stage
  logic         add_valid;
  logic [127:0] add_residual;
  logic [63:0]  add_prediction;
  logic         add_odd;
  logic         add_signed;
  logic         add_last;
  logic         add_slot;
  logic         add_clk;

  mbr_clock_gate u_add_gate (
    .clk     (clk),
    .en      (read_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_residual <= residual_row;
    add_prediction <= prediction_row;
    add_odd <= read_row[0];
    add_signed <= read_signed;
    add_last <= read_last;
    add_slot <= read_slot;
  end

  logic [63:0] pixels;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [15:0] value;
      logic signed [9:0]  clamped;
      logic signed [10:0] sum;
      value = signed'(add_residual[16*c +: 16]);
      if (value > 16'sd255) begin
        clamped = 10'sd255;
      end else if (value < -16'sd256) begin
        clamped = -10'sd256;
      end else begin
        clamped = value[9:0];
      end
      sum = 11'(clamped) + signed'({3'd0, add_prediction[8*c +: 8]});
      if (sum[10]) begin
        pixels[8*c +: 8] = 8'd0;
      end else if (sum[9:8] != 2'd0) begin
        pixels[8*c +: 8] = 8'd255;
      end else begin
        pixels[8*c +: 8] = sum[7:0];
      end
    end
  end

  // beat assembly, the even row of an 8-bit beat waits in the low half
  logic [63:0]  low_half;
  logic [127:0] beat;
  logic         push;
  logic         low_clk;

  assign push = add_valid && (add_signed || add_odd);
  assign beat = add_signed ? add_residual : {pixels, low_half};

  mbr_clock_gate u_low_gate (
    .clk     (clk),
    .en      (add_valid && !add_signed && !add_odd),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= pixels;
  end

  // beat queue ahead of the output register
  logic [127:0] entry_data [QUEUE];
  logic         entry_last [QUEUE];
  logic         entry_slot [QUEUE];
  logic [1:0]   write_entry;
  logic [1:0]   read_entry;
  logic [1:0]   queued;
  logic         load;

  for (genvar e = 0; e < QUEUE; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;
    logic         slot;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (push && write_entry == 2'(e)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat;
      last <= add_last;
      slot <= add_slot;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
    assign entry_slot[e] = slot;
  end

  // output register
  logic out_valid;
  logic out_slot;
  logic out_clk;

  assign load = (!out_valid || pix_ready) && queued != 2'd0;
  assign pop = out_valid && pix_ready;
  assign pix_valid = out_valid && !rst;

  mbr_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  logic [127:0] head_data;
  logic         head_last;
  logic         head_slot;

  always_comb begin
    head_data = entry_data[0];
    head_last = entry_last[0];
    head_slot = entry_slot[0];
    for (int e = 1; e < QUEUE; e++) begin
      if (read_entry == 2'(e)) begin
        head_data = entry_data[e];
        head_last = entry_last[e];
        head_slot = entry_slot[e];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    pix_data <= head_data;
    out_slot <= head_slot;
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      pix_last <= 1'b0;
    end else begin
      pix_last <= head_last;
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      row <= 3'd0;
      drain_select <= 1'b0;
      fill_select <= 1'b0;
      full <= 2'b00;
      pending <= 3'd0;
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      write_entry <= 2'd0;
      read_entry <= 2'd0;
      queued <= 2'd0;
      out_valid <= 1'b0;
      res_release <= 1'b0;
      pb_rel_en <= 1'b0;
      slot_free <= 1'b0;
      slot_free_id <= 1'b0;
    end else begin
      if (rec_job_ready) begin
        job_valid <= rec_job_valid;
      end
      if (issue) begin
        row <= row + 3'd1;
      end
      if (issue && row == 3'd7 && job.coded) begin
        drain_select <= !drain_select;
      end
      if (res_valid && res_index == 3'd7) begin
        fill_select <= !fill_select;
      end
      for (int b = 0; b < 2; b++) begin
        if (res_valid && res_index == 3'd7 && fill_select == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (read_valid && read_coded && read_row == 3'd7 && read_select == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end
      // the credit returns at the issue of the last row, which is read in the next cycle and at
      // least five cycles before the column engine can write the next block into this buffer
      res_release <= issue && row == 3'd7 && job.coded;
      pb_rel_en <= issue && !job.intra && row == 3'd7;
      pending <= pending + 3'(issue && beat_start) - 3'(pop);
      read_valid <= issue;
      add_valid <= read_valid;
      if (push) begin
        write_entry <= write_entry == 2'(QUEUE - 1) ? 2'd0 : write_entry + 2'd1;
      end
      if (load) begin
        read_entry <= read_entry == 2'(QUEUE - 1) ? 2'd0 : read_entry + 2'd1;
      end
      queued <= queued + 2'(push) - 2'(load);
      if (load) begin
        out_valid <= 1'b1;
      end else if (pix_ready) begin
        out_valid <= 1'b0;
      end
      slot_free <= pop && pix_last;
      if (pop) begin
        slot_free_id <= out_slot;
      end
    end
  end

endmodule
