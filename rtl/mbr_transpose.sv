module mbr_transpose (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         blk_start,
  output logic         blk_space,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [2:0]   row_index,
  input  logic         row_four_high,
  input  logic         res_release,
  output logic         col_valid,
  output logic [127:0] col_data,
  output logic [2:0]   col_index,
  output logic         col_four_high
);

  localparam int SLOTS = 12;

  // ring of block slots, counted from the quantizer's first row to the last column read
  logic [3:0]       allocated;
  logic [3:0]       write_slot;
  logic [3:0]       read_slot;
  logic [3:0]       written;
  logic [SLOTS-1:0] slot_four_high;

  // free residual buffers in reconstruction
  logic [1:0]       credit;

  logic             reading;
  logic [2:0]       column;
  logic             start;
  logic             issue;
  logic             row_done;
  logic             block_done;

  assign blk_space = allocated != 4'(SLOTS);
  assign row_done = row_valid && row_index == 3'd7;
  assign start = !reading && written != 4'd0 && (credit != 2'd0 || res_release);
  assign issue = reading || start;
  assign block_done = issue && column == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 4'd0;
      write_slot <= 4'd0;
      read_slot <= 4'd0;
      written <= 4'd0;
      credit <= 2'd2;
      reading <= 1'b0;
      column <= 3'd0;
    end else begin
      allocated <= allocated + 4'(blk_start) - 4'(block_done);
      written <= written + 4'(row_done) - 4'(start);
      credit <= credit + 2'(res_release) - 2'(start);
      if (row_done) begin
        write_slot <= write_slot == 4'(SLOTS - 1) ? 4'd0 : write_slot + 4'd1;
      end
      if (issue) begin
        column <= column + 3'd1;
        reading <= column != 3'd7;
      end
      if (block_done) begin
        read_slot <= read_slot == 4'(SLOTS - 1) ? 4'd0 : read_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_done) begin
      slot_four_high[write_slot] <= row_four_high;
    end
  end

  // bank b holds sub-block (i, j) with (i + j) mod 4 = b, at word 4 * slot + i
  logic [3:0]       bank_wen;
  logic [3:0][5:0]  bank_waddr;
  logic [3:0][63:0] bank_wdata;
  logic [63:0]      half_mask;
  logic [3:0][5:0]  bank_raddr;
  logic [3:0][63:0] bank_rdata;

  assign half_mask = row_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] write_j;
      logic [1:0] read_i;
      write_j = 2'(b) - row_index[2:1];
      read_i = 2'(b) - column[2:1];
      bank_wen[b] = row_valid;
      bank_waddr[b] = {write_slot, row_index[2:1]};
      bank_wdata[b] = {2{row_data[32*write_j +: 32]}};
      bank_raddr[b] = {read_slot, read_i};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mbr_rf1r1w64x64 u_bank (
      .clk     (clk),
      .test_en (scan_en),
      .wen   (bank_wen[b]),
      .waddr (bank_waddr[b]),
      .wdata (bank_wdata[b]),
      .wmask (half_mask),
      .ren   (issue),
      .raddr (bank_raddr[b]),
      .rdata (bank_rdata[b])
    );
  end

  // read stage
  logic       current_four_high;
  logic       read_valid;
  logic [2:0] read_column;
  logic       read_four_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      col_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      col_valid <= read_valid;
    end
  end

  always_comb begin
    current_four_high = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (read_slot == 4'(s)) begin
        current_four_high = slot_four_high[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_column <= column;
      read_four_high <= current_four_high;
    end
  end

  // un-rotate and column select, registered before the column engine
  logic [127:0] unrotated;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [63:0] word;
      word = bank_rdata[2'(i) + read_column[2:1]];
      unrotated[32*i +: 16] = word[16*read_column[0] +: 16];
      unrotated[32*i + 16 +: 16] = word[32 + 16*read_column[0] +: 16];
    end
  end

  logic col_clk;

  mbr_clock_gate u_col_gate (
    .clk     (clk),
    .en      (read_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (col_clk)
  );

  always_ff @(posedge col_clk) begin
    col_data <= unrotated;
    col_index <= read_column;
    col_four_high <= read_four_high;
  end

endmodule
