module mbr_refcache #(
  parameter int LANES = 4,
  parameter int LANE_W = 2,
  parameter int QUEUE = 48,
  parameter int FILLS = 48
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              pic_start,

  input  logic              lk_valid,
  output logic              lk_ready,
  input  logic [31:0]       lk_addr,
  input  logic [1:0]        lk_slot,
  input  logic              lk_chroma,
  input  logic [LANE_W-1:0] lk_lane,
  input  logic              lk_compute,
  input  logic              lk_dir,
  input  logic              lk_first,

  input  logic [LANES-1:0]  row_ready,
  output logic              issue_valid,
  output logic [LANE_W-1:0] issue_lane,
  output logic              issue_compute,
  output logic              issue_dir,
  output logic              issue_first,
  output logic [87:0]       rot_data,

  output logic              req_valid,
  output logic [26:0]       req_line,
  output logic              req_pair,
  input  logic              line_valid,
  input  logic [255:0]      line_data,
  input  logic              line_err,
  output logic              line_pop,

  output logic              idle
);

  localparam int QW = $clog2(QUEUE);
  localparam int FW = $clog2(FILLS);
  localparam int HALF_SETS = 128;
  localparam int TAG_W = 21;

  // ring positions of the read queue and the fill list, any depth
  function automatic logic [QW-1:0] queue_step(input logic [QW-1:0] position);
    return (int'(position) == QUEUE - 1) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [FW-1:0] fill_step(input logic [FW-1:0] position);
    return (int'(position) == FILLS - 1) ? '0 : position + 1'b1;
  endfunction

  // Set bit 0 is line address bit 0, so the two lines of one read never share a set.
  // Bits 2:1 take the reference slot and bits 7:3 the sum of the 5-bit groups of address bits 31:13.
  function automatic logic [7:0] set_of(input logic [26:0] line, input logic [1:0] slot);
    logic [4:0] fold;
    fold = line[12:8] + line[17:13] + line[22:18] + {1'b0, line[26:23]};
    return {line[7:3] ^ fold, line[2:1] ^ slot, line[0]};
  endfunction

  // lookup input register
  logic              a_valid;
  logic [31:0]       a_addr;
  logic [1:0]        a_slot;
  logic              a_chroma;
  logic [LANE_W-1:0] a_lane;
  logic              a_compute;
  logic              a_dir;
  logic              a_first;

  logic [QW:0]       q_count;
  logic [FW:0]       f_count;
  logic              b_valid;
  logic              d_valid;

  // Room for everything in flight, and two fills for each lookup. Ready is a register, so that it
  // reaches the issue logic early. It leaves out the read and the fill leaving in this cycle, which
  // only delays a lookup by a cycle when a list is nearly full.
  logic [QW:0] q_count_next;
  logic [FW:0] f_count_next;

  always_ff @(posedge clk) begin
    int in_flight;
    int queued;
    int claimed;
    in_flight = int'(lk_valid && lk_ready) + int'(a_valid) + int'(b_valid);
    queued = int'(q_count) + int'(d_valid);
    claimed = int'(f_count) + int'(miss0) + int'(miss1);
    if (rst) begin
      lk_ready <= 1'b0;
    end else begin
      lk_ready <= queued + in_flight < QUEUE && claimed + 2 * in_flight + 2 <= FILLS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= lk_valid && lk_ready;
    end
  end

  logic a_clk;

  mbr_clock_gate u_a_gate (
    .clk     (clk),
    .en      (lk_valid && lk_ready),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_addr <= lk_addr;
    a_slot <= lk_slot;
    a_chroma <= lk_chroma;
    a_lane <= lk_lane;
    a_compute <= lk_compute;
    a_dir <= lk_dir;
    a_first <= lk_first;
  end

  // set index and tag of both lines, arranged by set parity
  logic [26:0] a_line0;
  logic [26:0] a_line1;
  logic [7:0]  a_set0;
  logic [7:0]  a_set1;
  logic        a_need1;

  assign a_line0 = a_addr[31:5];
  assign a_line1 = a_line0 + 27'd1;
  assign a_set0 = set_of(a_line0, a_slot);
  assign a_set1 = set_of(a_line1, a_slot);
  assign a_need1 = a_addr[4:0] > (a_chroma ? 5'd23 : 5'd21);

  logic [26:0]       b_line0;
  logic [26:0]       b_line1;
  logic [7:0]        b_set0;
  logic [7:0]        b_set1;
  logic              b_need1;
  logic              b_odd;
  logic [6:0]        b_even_index;
  logic [6:0]        b_odd_index;
  logic [TAG_W-1:0]  b_even_tag;
  logic [TAG_W-1:0]  b_odd_tag;
  logic              b_even_need;
  logic              b_odd_need;
  logic [4:0]        b_rot;
  logic              b_chroma;
  logic [LANE_W-1:0] b_lane;
  logic              b_compute;
  logic              b_dir;
  logic              b_first;
  logic              b_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  mbr_clock_gate u_b_gate (
    .clk     (clk),
    .en      (a_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_line0 <= a_line0;
    b_line1 <= a_line1;
    b_set0 <= a_set0;
    b_set1 <= a_set1;
    b_need1 <= a_need1;
    b_odd <= a_line0[0];
    b_even_index <= a_line0[0] ? a_set1[7:1] : a_set0[7:1];
    b_odd_index <= a_line0[0] ? a_set0[7:1] : a_set1[7:1];
    b_even_tag <= {a_slot, a_line0[0] ? a_line1[26:8] : a_line0[26:8]};
    b_odd_tag <= {a_slot, a_line0[0] ? a_line0[26:8] : a_line1[26:8]};
    b_even_need <= !a_line0[0] || a_need1;
    b_odd_need <= a_line0[0] || a_need1;
    b_rot <= a_addr[4:0];
    b_chroma <= a_chroma;
    b_lane <= a_lane;
    b_compute <= a_compute;
    b_dir <= a_dir;
    b_first <= a_first;
  end

  // tags in flops, one clock gate for each set
  logic [TAG_W-1:0]     even_tag [HALF_SETS];
  logic [TAG_W-1:0]     odd_tag [HALF_SETS];
  logic [HALF_SETS-1:0] even_valid;
  logic [HALF_SETS-1:0] odd_valid;
  logic [HALF_SETS-1:0] even_claim;
  logic [HALF_SETS-1:0] odd_claim;
  logic                 even_miss;
  logic                 odd_miss;
  logic                 drop;
  logic [7:0]           drop_set;

  assign even_miss = b_valid && b_even_need && !(even_valid[b_even_index] && even_tag[b_even_index] == b_even_tag);
  assign odd_miss = b_valid && b_odd_need && !(odd_valid[b_odd_index] && odd_tag[b_odd_index] == b_odd_tag);

  always_comb begin
    for (int i = 0; i < HALF_SETS; i++) begin
      even_claim[i] = even_miss && b_even_index == 7'(i);
      odd_claim[i] = odd_miss && b_odd_index == 7'(i);
    end
  end

  for (genvar i = 0; i < HALF_SETS; i++) begin : g_set
    logic             even_clk;
    logic             odd_clk;
    logic [TAG_W-1:0] even_stored;
    logic [TAG_W-1:0] odd_stored;

    mbr_clock_gate u_even_gate (
      .clk     (clk),
      .en      (even_claim[i]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (even_clk)
    );

    mbr_clock_gate u_odd_gate (
      .clk     (clk),
      .en      (odd_claim[i]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_stored <= b_even_tag;
    end

    always_ff @(posedge odd_clk) begin
      odd_stored <= b_odd_tag;
    end

    assign even_tag[i] = even_stored;
    assign odd_tag[i] = odd_stored;
  end

  // A miss claims its set at lookup. The claim wins over an error drop in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < HALF_SETS; i++) begin
      if (rst) begin
        even_valid[i] <= 1'b0;
      end else if (even_claim[i]) begin
        even_valid[i] <= 1'b1;
      end else if (pic_start || (drop && drop_set == {7'(i), 1'b0})) begin
        even_valid[i] <= 1'b0;
      end
      if (rst) begin
        odd_valid[i] <= 1'b0;
      end else if (odd_claim[i]) begin
        odd_valid[i] <= 1'b1;
      end else if (pic_start || (drop && drop_set == {7'(i), 1'b1})) begin
        odd_valid[i] <= 1'b0;
      end
    end
  end

  // lookup result, pushed to the read queue and the fill list a cycle later
  logic [26:0]       d_line0;
  logic [26:0]       d_line1;
  logic [7:0]        d_set0;
  logic [7:0]        d_set1;
  logic              d_need1;
  logic              d_miss0;
  logic              d_miss1;
  logic [4:0]        d_rot;
  logic              d_chroma;
  logic [LANE_W-1:0] d_lane;
  logic              d_compute;
  logic              d_dir;
  logic              d_first;
  logic              d_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= b_valid;
    end
  end

  mbr_clock_gate u_d_gate (
    .clk     (clk),
    .en      (b_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_line0 <= b_line0;
    d_line1 <= b_line1;
    d_set0 <= b_set0;
    d_set1 <= b_set1;
    d_need1 <= b_need1;
    d_miss0 <= b_odd ? odd_miss : even_miss;
    d_miss1 <= b_odd ? even_miss : odd_miss;
    d_rot <= b_rot;
    d_chroma <= b_chroma;
    d_lane <= b_lane;
    d_compute <= b_compute;
    d_dir <= b_dir;
    d_first <= b_first;
  end

  // fill requests, line 0 first, the pair being line 0 and the line after it
  logic miss0;
  logic miss1;

  assign miss0 = d_valid && d_miss0;
  assign miss1 = d_valid && d_miss1;
  assign req_valid = miss0 || miss1;
  assign req_line = miss0 ? d_line0 : d_line1;
  assign req_pair = miss0 && miss1;

  // read queue between lookup and data read
  logic [7:0]        q_set0 [QUEUE];
  logic [6:0]        q_set1 [QUEUE];
  logic [QUEUE-1:0]  q_need1;
  logic [4:0]        q_rot [QUEUE];
  logic [QUEUE-1:0]  q_chroma;
  logic [LANE_W-1:0] q_lane [QUEUE];
  logic [QUEUE-1:0]  q_compute;
  logic [QUEUE-1:0]  q_dir;
  logic [QUEUE-1:0]  q_first;
  logic [1:0]        q_pending [QUEUE];
  logic [QW-1:0]     q_wr;
  logic [QW-1:0]     q_rd;

  // claimed fills, in request order
  logic [7:0]        f_set [FILLS];
  logic [QW-1:0]     f_miss [FILLS];
  logic [FW-1:0]     f_wr;
  logic [FW-1:0]     f_rd;

  logic              read_go;
  logic              fill_go;
  logic              fill_clear;
  logic              bank_we;

  // Oldest queued read and oldest fill, selected by comparing every position with the pointer, so
  // that no read of a list reaches past its last entry.
  logic [7:0]        head_set0;
  logic [6:0]        head_set1_high;
  logic [7:0]        head_set1;
  logic [4:0]        head_rot;
  logic              head_chroma;
  logic [LANE_W-1:0] head_lane;
  logic              head_compute;
  logic              head_dir;
  logic              head_first;
  logic [1:0]        head_pending;
  logic              head_lane_ready;
  logic [7:0]        fill_set;
  logic [QW-1:0]     fill_miss;
  logic [3:0]        head_ce;

  always_comb begin
    head_set0 = '0;
    head_set1_high = '0;
    head_rot = '0;
    head_chroma = 1'b0;
    head_lane = '0;
    head_compute = 1'b0;
    head_dir = 1'b0;
    head_first = 1'b0;
    head_pending = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (q_rd == QW'(i)) begin
        head_set0 = head_set0 | q_set0[i];
        head_set1_high = head_set1_high | q_set1[i];
        head_rot = head_rot | q_rot[i];
        head_chroma = head_chroma | q_chroma[i];
        head_lane = head_lane | q_lane[i];
        head_compute = head_compute | q_compute[i];
        head_dir = head_dir | q_dir[i];
        head_first = head_first | q_first[i];
        head_pending = head_pending | q_pending[i];
      end
    end
    head_lane_ready = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (head_lane == LANE_W'(i)) begin
        head_lane_ready = head_lane_ready | row_ready[i];
      end
    end
  end

  // The oldest fill is kept in registers, reloaded every cycle from the position the list head will
  // have. An entry becomes the head at the earliest as it is written, and its line comes back four
  // cycles later at the earliest, so the copy is always settled when the fill is written.
  always_ff @(posedge clk) begin
    logic [FW-1:0] after;
    logic [7:0]    set;
    logic [QW-1:0] miss;
    logic [7:0]    next_set;
    logic [QW-1:0] next_miss;
    after = fill_step(f_rd);
    set = '0;
    miss = '0;
    next_set = '0;
    next_miss = '0;
    for (int j = 0; j < FILLS; j++) begin
      if (f_rd == FW'(j)) begin
        set = set | f_set[j];
        miss = miss | f_miss[j];
      end
      if (after == FW'(j)) begin
        next_set = next_set | f_set[j];
        next_miss = next_miss | f_miss[j];
      end
    end
    fill_set <= fill_go ? next_set : set;
    fill_miss <= fill_go ? next_miss : miss;
  end

  assign head_set1 = {head_set1_high, !head_set0[0]};

  assign q_count_next = q_count + (QW+1)'(d_valid) - (QW+1)'(read_go);
  assign f_count_next = f_count + (FW+1)'({1'b0, miss0} + {1'b0, miss1}) - (FW+1)'(fill_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      q_wr <= '0;
      q_rd <= '0;
      q_count <= '0;
    end else begin
      if (d_valid) begin
        q_wr <= queue_step(q_wr);
      end
      if (read_go) begin
        q_rd <= queue_step(q_rd);
      end
      q_count <= q_count_next;
    end

    // Fills also decrement the pending count, so it keeps the ungated clock.
    for (int i = 0; i < QUEUE; i++) begin
      if (d_valid && q_wr == QW'(i)) begin
        q_pending[i] <= {1'b0, miss0} + {1'b0, miss1};
      end else if (fill_go && fill_miss == QW'(i)) begin
        q_pending[i] <= q_pending[i] - 2'd1;
      end
    end
  end

  // queue entries, each written only by the push at the write pointer
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic              entry_clk;
    logic [7:0]        entry_set0;
    logic [6:0]        entry_set1;
    logic              entry_need1;
    logic [4:0]        entry_rot;
    logic              entry_chroma;
    logic [LANE_W-1:0] entry_lane;
    logic              entry_compute;
    logic              entry_dir;
    logic              entry_first;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (d_valid && q_wr == QW'(i)),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_set0 <= d_set0;
      entry_set1 <= d_set1[7:1];
      entry_need1 <= d_need1;
      entry_rot <= d_rot;
      entry_chroma <= d_chroma;
      entry_lane <= d_lane;
      entry_compute <= d_compute;
      entry_dir <= d_dir;
      entry_first <= d_first;
    end

    assign q_set0[i] = entry_set0;
    assign q_set1[i] = entry_set1;
    assign q_need1[i] = entry_need1;
    assign q_rot[i] = entry_rot;
    assign q_chroma[i] = entry_chroma;
    assign q_lane[i] = entry_lane;
    assign q_compute[i] = entry_compute;
    assign q_dir[i] = entry_dir;
    assign q_first[i] = entry_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      f_wr <= '0;
      f_rd <= '0;
      f_count <= '0;
    end else begin
      if (miss0 && miss1) begin
        f_wr <= fill_step(fill_step(f_wr));
      end else if (miss0 || miss1) begin
        f_wr <= fill_step(f_wr);
      end
      if (fill_go) begin
        f_rd <= fill_step(f_rd);
      end
      f_count <= f_count_next;
    end
  end

  // A pair push writes the entry at the write pointer and the one after it, so each entry's gate
  // opens on either case. Only the first entry of a push can take line 0.
  for (genvar j = 0; j < FILLS; j++) begin : g_fill
    localparam int BEFORE = (j == 0) ? FILLS - 1 : j - 1;

    logic          entry_clk;
    logic [7:0]    entry_set;
    logic [QW-1:0] entry_miss;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (((miss0 || miss1) && f_wr == FW'(j)) || (miss0 && miss1 && f_wr == FW'(BEFORE))),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_set <= (miss0 && f_wr == FW'(j)) ? d_set0 : d_set1;
      entry_miss <= q_wr;
    end

    assign f_set[j] = entry_set;
    assign f_miss[j] = entry_miss;
  end

  // A fill may overwrite its set once every read queued ahead of its miss has read that set.
  // The flag is computed a cycle early. A fill is never issued in the cycle after another, so the
  // flag is always that of the current oldest fill.
  logic fill_blocked;

  always_comb begin
    logic [QW-1:0] miss_at;
    logic [7:0]    set;
    logic          older;
    logic          wraps;
    miss_at = fill_miss;
    set = fill_set;
    wraps = miss_at < q_rd;
    fill_blocked = 1'b0;
    for (int i = 0; i < QUEUE; i++) begin
      older = wraps ? (QW'(i) >= q_rd || QW'(i) < miss_at) : (QW'(i) >= q_rd && QW'(i) < miss_at);
      if (older && (q_set0[i] == set || (q_need1[i] && q_set1[i] == set[7:1] && q_set0[i][0] != set[0]))) begin
        fill_blocked = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_clear <= 1'b0;
    end else begin
      fill_clear <= !fill_blocked;
    end
  end

  // An error fill leaves its set invalid from the cycle after its bank write, so the next lookup
  // fetches the line again. A claim of the set made since the miss loses its valid bit too and is
  // fetched once more, which only costs a fill after an error.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= fill_go && line_err;
    end
  end

  logic drop_clk;

  mbr_clock_gate u_drop_gate (
    .clk     (clk),
    .en      (fill_go),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    drop_set <= fill_set;
  end

  // data read of the oldest queued read, in order
  always_comb begin
    logic [1:0] head_group;
    for (int b = 0; b < 4; b++) begin
      head_group = 2'(b) - head_rot[4:3];
      head_ce[b] = head_group[1] == 1'b0 || (head_group == 2'd2 && !head_chroma && head_rot[2:0] > 3'd5);
    end
  end

  assign read_go = q_count != '0 && head_pending == 2'd0 && (!head_compute || head_lane_ready);
  assign fill_go = !read_go && f_count != '0 && line_valid && fill_clear && !bank_we;

  // bank address register, cycle 0 of the hit pipeline
  logic              rd_addr_load;
  logic [3:0]        bank_ce;
  logic [7:0]        bank_addr [4];
  logic [63:0]       bank_rdata [4];
  logic              rd_valid;
  logic [4:0]        rd_rot;
  logic [LANE_W-1:0] rd_lane;
  logic              rd_compute;
  logic              rd_dir;
  logic              rd_first;
  logic              bank_addr_clk;
  logic              rd_clk;

  assign rd_addr_load = read_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      bank_ce <= rd_addr_load ? head_ce : (fill_go ? 4'hf : 4'h0);
      bank_we <= fill_go;
      rd_valid <= rd_addr_load;
    end
  end

  mbr_clock_gate u_bank_addr_gate (
    .clk     (clk),
    .en      (rd_addr_load || fill_go),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (bank_addr_clk)
  );

  always_ff @(posedge bank_addr_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rd_addr_load) begin
        bank_addr[b] <= (2'(b) < head_rot[4:3]) ? head_set1 : head_set0;
      end else begin
        bank_addr[b] <= fill_set;
      end
    end
  end

  mbr_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (rd_addr_load),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_rot <= head_rot;
    rd_lane <= head_lane;
    rd_compute <= head_compute;
    rd_dir <= head_dir;
    rd_first <= head_first;
  end

  assign issue_valid = rd_valid;
  assign issue_lane = rd_lane;
  assign issue_compute = rd_compute;
  assign issue_dir = rd_dir;
  assign issue_first = rd_first;
  assign line_pop = bank_we;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mbr_sram_sp256x64 u_bank (
      .clk     (clk),
      .test_en (scan_en),
      .ce    (bank_ce[b]),
      .we    (bank_we),
      .addr  (bank_addr[b]),
      .wdata (line_data[64*b +: 64]),
      .rdata (bank_rdata[b])
    );
  end

  // bank select and byte rotate into the rotate register, cycle 1
  logic         r1_valid;
  logic [4:0]   r1_rot;
  logic [255:0] raw;
  logic [87:0]  rotated;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rd_valid;
    end
    if (rd_valid) begin
      r1_rot <= rd_rot;
    end
  end

  assign raw = {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};

  // rotate by 16, 8, 4, 2 and 1 bytes, keeping only the bytes that reach the 11 outputs
  always_comb begin
    logic [7:0] by16 [26];
    logic [7:0] by8 [18];
    logic [7:0] by4 [14];
    logic [7:0] by2 [12];
    for (int i = 0; i < 26; i++) begin
      by16[i] = r1_rot[4] ? raw[8 * ((i + 16) % 32) +: 8] : raw[8*i +: 8];
    end
    for (int i = 0; i < 18; i++) begin
      by8[i] = r1_rot[3] ? by16[i + 8] : by16[i];
    end
    for (int i = 0; i < 14; i++) begin
      by4[i] = r1_rot[2] ? by8[i + 4] : by8[i];
    end
    for (int i = 0; i < 12; i++) begin
      by2[i] = r1_rot[1] ? by4[i + 2] : by4[i];
    end
    for (int j = 0; j < 11; j++) begin
      rotated[8*j +: 8] = r1_rot[0] ? by2[j + 1] : by2[j];
    end
  end

  logic rot_clk;

  mbr_clock_gate u_rot_gate (
    .clk     (clk),
    .en      (r1_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (rot_clk)
  );

  always_ff @(posedge rot_clk) begin
    rot_data <= rotated;
  end

  assign idle = !a_valid && !b_valid && !d_valid && q_count == '0 && f_count == '0 && !rd_valid && !r1_valid && !bank_we;

endmodule
