package mbr_gate_pulse_pkg;

  // register gates found in the design, and the gates that have a check
  bit gates [string];
  bit checked [string];

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic string last_name(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(i + 1, path.len() - 1);
    end
    return path;
  endfunction

  // The checks mirror the gate names below the unit's u_gate_pulse, with c_ for the gate's u_ and for
  // each generate block's g_, so the gate follows from the check's own path.
  function automatic string gate_of(input string check_path);
    string unit;
    string rest;
    string name;
    string gate;
    int start;
    unit = "";
    start = -1;
    for (int i = 0; i + 13 <= check_path.len(); i++) begin
      if (check_path.substr(i, i + 12) == ".u_gate_pulse") begin
        unit = check_path.substr(0, i - 1);
        start = i + 14;
        break;
      end
    end
    if (start < 0) return check_path;
    rest = check_path.substr(start, check_path.len() - 1);
    gate = unit;
    while (rest.len() > 0) begin
      int dot;
      dot = -1;
      for (int i = 0; i < rest.len(); i++) begin
        if (rest[i] == "." && dot < 0) dot = i;
      end
      name = (dot < 0) ? rest : rest.substr(0, dot - 1);
      rest = (dot < 0) ? "" : rest.substr(dot + 1, rest.len() - 1);
      gate = {gate, ".", (rest.len() == 0) ? "u_" : "g_", name.substr(2, name.len() - 1)};
    end
    return gate;
  endfunction

endpackage

// one register gate: its clock pulses at a clk edge exactly when its group loads there
module mbr_gate_pulse_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic gclk,
  input logic load
);

  import mbr_bench_pkg::*;

  string gate_name = "";
  int unsigned misses = 0;

  initial begin
    gate_name = mbr_gate_pulse_pkg::gate_of($sformatf("%m"));
    mbr_gate_pulse_pkg::checked[gate_name] = 1'b1;
  end

  // reset and scan enable as the gate's latch takes them, while clk is low
  logic reset_sampled = 1'b1;
  logic scan_sampled = 1'b1;

  always_latch begin
    if (!clk) begin
      reset_sampled = rst;
      scan_sampled = scan_en;
    end
  end

  // The load condition is read at the falling edge, where it tells whether the group loaded at the
  // rising edge before it. Cycles in reset or scan shift are left out, since the gate is open then.
  logic skip = 1'b1;
  realtime edge_time = 0.0;
  int unsigned pulses = 0;

  always @(posedge clk) begin
    skip = reset_sampled !== 1'b0 || scan_sampled !== 1'b0;
    edge_time = $realtime;
  end

  always @(posedge gclk) pulses++;

  int unsigned loads = 0;

  always @(negedge clk) begin
    if (!skip && !$isunknown(load) && pulses != (load ? 1 : 0)) miss();
    if (!skip && load === 1'b1) loads++;
    pulses = 0;
  end

  // load counts, to see which gates a run exercises
  final begin
    if ($test$plusargs("gate_pulse_counts")) $display("gate pulse count %s %0d", gate_name, loads);
  end

  function automatic void miss();
    string message;
    if (pulses == 0) begin
      message = $sformatf("gate pulse: %s did not pulse at the edge at t=%0.3f ns (clk cycle %0d) in which its group loads",
                          gate_name, edge_time, mbr_tb.cycle);
    end else if (!load) begin
      message = $sformatf("gate pulse: %s pulsed at the edge at t=%0.3f ns (clk cycle %0d) without its load condition",
                          gate_name, edge_time, mbr_tb.cycle);
    end else begin
      message = $sformatf("gate pulse: %s pulsed %0d times at the edge at t=%0.3f ns (clk cycle %0d)", gate_name, pulses,
                          edge_time, mbr_tb.cycle);
    end
    report_error(message);
    if (misses == 0) $error("%s", message);
    misses++;
  endfunction

endmodule

// a value from DEPTH cycles before the current one, taken as a gate's latch takes it
module mbr_gate_pulse_past #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] past
);

  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] stages [DEPTH];

  always_latch begin
    if (!clk) sampled = value;
  end

  always @(posedge clk) begin
    for (int i = DEPTH - 1; i > 0; i--) stages[i] = stages[i - 1];
    stages[0] = sampled;
  end

  assign past = stages[DEPTH - 1];

endmodule

// every register gate of the design reports itself, so that a gate without a check fails the run
module mbr_gate_pulse_register;

  string path = "";
  string name = "";

  initial begin
    path = mbr_gate_pulse_pkg::parent($sformatf("%m"));
    name = mbr_gate_pulse_pkg::last_name(path);
    if (name != "u_clk_gate" && name != "u_wclk_gate" && name != "u_rclk_gate") mbr_gate_pulse_pkg::gates[path] = 1'b1;
  end

endmodule

module mbr_gate_pulse_registry;

  import mbr_bench_pkg::*;

  initial begin
    #1;
    foreach (mbr_gate_pulse_pkg::gates[path]) begin
      if (!mbr_gate_pulse_pkg::checked.exists(path)) report_error($sformatf("gate pulse: %s has no pulse check", path));
    end
    foreach (mbr_gate_pulse_pkg::checked[path]) begin
      if (!mbr_gate_pulse_pkg::gates.exists(path)) report_error($sformatf("gate pulse: check of %s finds no gate", path));
    end
    $display("gate pulse: %0d register gates, %0d checked", mbr_gate_pulse_pkg::gates.size(),
             mbr_gate_pulse_pkg::checked.size());
  end

endmodule

// coefficient queue
module mbr_gate_pulse_coef_queue (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic cq_valid,
  input logic cq_ready
);

  logic [1:0] previous;

  mbr_gate_pulse_past #(.WIDTH(2)) u_before (.clk(clk), .value({cq_valid, cq_ready}), .past(previous));

  // a row moves to the output unless the one there was held
  mbr_gate_pulse_check c_out_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_out_gate.gclk),
                                   .load(cq_valid && !(previous[1] && !previous[0])));

endmodule

// inverse quantizer
module mbr_gate_pulse_iq (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       job_valid,
  input logic [2:0] row,
  input logic       level_valid,
  input logic       product_valid,
  input logic       iq_valid
);

  logic       job_before;
  logic [2:0] row_before;

  mbr_gate_pulse_past #(.WIDTH(4)) u_before (.clk(clk), .value({job_valid, row}), .past({job_before, row_before}));

  // a job is taken when the quantizer had none or finished row 7 of its block, and one is offered
  mbr_gate_pulse_check c_job_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_job_gate.gclk),
                                   .load(job_valid && (!job_before || (row_before == 3'd7 && row == 3'd0))));
  mbr_gate_pulse_check c_level_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_level_gate.gclk), .load(level_valid));
  mbr_gate_pulse_check c_product_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_product_gate.gclk),
                                       .load(product_valid));
  mbr_gate_pulse_check c_output_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_output_gate.gclk), .load(iq_valid));

endmodule

// row and column engines, transpose memory
module mbr_gate_pulse_itx_row (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic pair_valid,
  input logic half_valid,
  input logic row_valid
);

  mbr_gate_pulse_check c_pair_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_pair_gate.gclk), .load(pair_valid));
  mbr_gate_pulse_check c_half_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_half_gate.gclk), .load(half_valid));
  mbr_gate_pulse_check c_row_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_row_gate.gclk), .load(row_valid));

endmodule

module mbr_gate_pulse_itx_col (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic pair_valid,
  input logic half_valid,
  input logic res_valid
);

  mbr_gate_pulse_check c_pair_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_pair_gate.gclk), .load(pair_valid));
  mbr_gate_pulse_check c_half_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_half_gate.gclk), .load(half_valid));
  mbr_gate_pulse_check c_row_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_row_gate.gclk), .load(res_valid));

endmodule

module mbr_gate_pulse_transpose (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic col_valid
);

  mbr_gate_pulse_check c_col_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_col_gate.gclk), .load(col_valid));

endmodule

// reconstruction
module mbr_gate_pulse_recon (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       job_valid,
  input logic [2:0] row,
  input logic       read_valid,
  input logic       read_signed,
  input logic [2:0] read_row,
  input logic       add_valid,
  input logic [1:0] write_entry,
  input logic [1:0] read_entry
);

  logic       reset_before;
  logic       job_before;
  logic [2:0] row_before;
  logic [1:0] write_before;
  logic [1:0] read_before;
  logic       low_due;
  logic       column_due;
  logic [2:0] column_index;

  mbr_gate_pulse_past #(.WIDTH(9)) u_before (.clk(clk), .value({rst, job_valid, row, write_entry, read_entry}),
                                             .past({reset_before, job_before, row_before, write_before, read_before}));

  // the add stage's even pixel row, and the column engine's output, one stage ahead
  mbr_gate_pulse_past #(.WIDTH(1), .DEPTH(2)) u_low (.clk(clk), .value(read_valid && !read_signed && !read_row[0]),
                                                     .past(low_due));
  mbr_gate_pulse_past #(.WIDTH(4), .DEPTH(2)) u_column (.clk(clk), .value({u_itx_col.half_valid, u_itx_col.half_index}),
                                                        .past({column_due, column_index}));

  // buffer being filled, which changes after each column 7
  logic fill = 1'b0;

  always @(negedge clk) begin
    if (reset_before) fill <= 1'b0;
    else if (column_due && column_index == 3'd7) fill <= !fill;
  end

  for (genvar b = 0; b < 2; b++) begin : c_buffer
    for (genvar c = 0; c < 8; c++) begin : c_column
      mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_buffer[b].g_column[c].u_gate.gclk),
                                   .load(column_due && column_index == 3'(c) && fill == 1'(b)));
    end
  end

  // the job register takes the next job whenever the current one is absent or issues its last row
  mbr_gate_pulse_check c_job_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_job_gate.gclk),
                                   .load(!job_before || (row_before == 3'd7 && row == 3'd0)));
  mbr_gate_pulse_check c_add_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_add_gate.gclk), .load(add_valid));
  mbr_gate_pulse_check c_low_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_low_gate.gclk), .load(low_due));

  for (genvar e = 0; e < 3; e++) begin : c_entry
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_entry[e].u_gate.gclk),
                                 .load(write_before == 2'(e) && write_entry != write_before));
  end

  mbr_gate_pulse_check c_out_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_out_gate.gclk),
                                   .load(read_entry != read_before));

endmodule

// reference cache
module mbr_gate_pulse_refcache #(
  parameter int QUEUE = 80,
  parameter int FILLS = 48
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     scan_en,
  input logic                     a_valid,
  input logic                     b_valid,
  input logic                     d_valid,
  input logic                     d_miss0,
  input logic                     d_miss1,
  input logic [7:0]               d_set0,
  input logic [7:0]               d_set1,
  input logic [$clog2(QUEUE)-1:0] q_wr,
  input logic [$clog2(FILLS)-1:0] f_wr,
  input logic                     rd_valid,
  input logic                     bank_we
);

  localparam int QW = $clog2(QUEUE);
  localparam int FW = $clog2(FILLS);

  logic [QW-1:0] queue_before;
  logic [FW-1:0] fill_before;
  logic          rotate_due;
  int            fill_advance;

  mbr_gate_pulse_past #(.WIDTH(QW + FW)) u_before (.clk(clk), .value({q_wr, f_wr}), .past({queue_before, fill_before}));
  mbr_gate_pulse_past #(.WIDTH(1), .DEPTH(2)) u_rotate (.clk(clk), .value(rd_valid), .past(rotate_due));

  assign fill_advance = (int'(f_wr) - int'(fill_before) + FILLS) % FILLS;

  // lookup stages
  mbr_gate_pulse_check c_a_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_a_gate.gclk), .load(a_valid));
  mbr_gate_pulse_check c_b_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_b_gate.gclk), .load(b_valid));
  mbr_gate_pulse_check c_d_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_d_gate.gclk), .load(d_valid));

  // a tag is claimed by the miss that the result stage then carries
  for (genvar i = 0; i < 128; i++) begin : c_set
    mbr_gate_pulse_check c_even_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_set[i].u_even_gate.gclk),
                                      .load(d_valid && ((d_miss0 && d_set0 == {7'(i), 1'b0}) ||
                                                        (d_miss1 && d_set1 == {7'(i), 1'b0}))));
    mbr_gate_pulse_check c_odd_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_set[i].u_odd_gate.gclk),
                                     .load(d_valid && ((d_miss0 && d_set0 == {7'(i), 1'b1}) ||
                                                       (d_miss1 && d_set1 == {7'(i), 1'b1}))));
  end

  // queue entries and fill entries, written at the positions that the write pointer passes
  for (genvar i = 0; i < QUEUE; i++) begin : c_queue
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_queue[i].u_gate.gclk),
                                 .load(queue_before == QW'(i) && q_wr != queue_before));
  end

  for (genvar j = 0; j < FILLS; j++) begin : c_fill
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_fill[j].u_gate.gclk),
                                 .load((j - int'(fill_before) + FILLS) % FILLS < fill_advance));
  end

  // bank access and the hit pipeline
  mbr_gate_pulse_check c_drop_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_drop_gate.gclk), .load(bank_we));
  mbr_gate_pulse_check c_bank_addr_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_bank_addr_gate.gclk),
                                         .load(rd_valid || bank_we));
  mbr_gate_pulse_check c_rd_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_rd_gate.gclk), .load(rd_valid));
  mbr_gate_pulse_check c_rot_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_rot_gate.gclk), .load(rotate_due));

endmodule

// fetch master
module mbr_gate_pulse_fetch #(
  parameter int FILLS = 48
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     scan_en,
  input logic [$clog2(FILLS)-1:0] claim_ptr
);

  localparam int FW = $clog2(FILLS);

  logic [FW-1:0] claim_before;

  mbr_gate_pulse_past #(.WIDTH(FW)) u_before (.clk(clk), .value(claim_ptr), .past(claim_before));

  for (genvar i = 0; i < FILLS; i++) begin : c_line
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_line[i].u_gate.gclk),
                                 .load(claim_before == FW'(i) && claim_ptr != claim_before));
  end

endmodule

// address setup and lane contexts
module mbr_gate_pulse_mc #(
  parameter int LANES = 3
) (
  input logic             clk,
  input logic             rst,
  input logic             scan_en,
  input logic             job_valid,
  input logic             launch,
  input logic             launched_first,
  input logic             s1_valid,
  input logic             s2_valid,
  input logic             s3_valid,
  input logic             s4_valid,
  input logic [LANES-1:0] ctx_active,
  input logic             pb_wr_en
);

  logic             job_before;
  logic [LANES-1:0] active_before;
  logic [1:0]       launched;

  mbr_gate_pulse_past #(.WIDTH(LANES + 1)) u_before (.clk(clk), .value({job_valid, ctx_active}),
                                                     .past({job_before, active_before}));

  // the pass that reaches the prepared registers four cycles after its launch
  mbr_gate_pulse_past #(.WIDTH(2), .DEPTH(5)) u_launch (.clk(clk), .value({launch, launched_first}), .past(launched));

  mbr_gate_pulse_check c_job_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_job_gate.gclk),
                                   .load(job_valid && !job_before));
  mbr_gate_pulse_check c_s1_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_s1_gate.gclk), .load(s1_valid));
  mbr_gate_pulse_check c_s2_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_s2_gate.gclk), .load(s2_valid));
  mbr_gate_pulse_check c_s3_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_s3_gate.gclk), .load(s3_valid));
  mbr_gate_pulse_check c_s4_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_s4_gate.gclk), .load(s4_valid));

  for (genvar p = 0; p < 2; p++) begin : c_prep
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_prep[p].u_gate.gclk),
                                 .load(launched[1] && launched[0] == 1'(p)));
  end

  // A lane's row fields load at each of its lookups, which the cache's input stage holds after the
  // edge, and at a new block, which makes the lane active. The other prediction's fields load only
  // on a new block or where the lookup changes the prediction of the lane's next row.
  for (genvar i = 0; i < LANES; i++) begin : c_context
    logic lookup;
    logic started;
    logic direction_before;

    mbr_gate_pulse_past #(.WIDTH(1)) u_direction (.clk(clk), .value(g_context[i].lane_row.dir), .past(direction_before));

    assign lookup = u_refcache.a_valid && int'(u_refcache.a_lane) == i;
    assign started = ctx_active[i] && !active_before[i];

    mbr_gate_pulse_check c_take_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_context[i].u_take_gate.gclk),
                                      .load(lookup || started));
    mbr_gate_pulse_check c_switch_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_context[i].u_switch_gate.gclk),
                                        .load((lookup && g_context[i].lane_row.dir != direction_before) || started));
  end

  mbr_gate_pulse_check c_pb_wr_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_pb_wr_gate.gclk), .load(pb_wr_en));

endmodule

// interpolation lane
module mbr_gate_pulse_mc_lane (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic [2:0] job_wr,
  input logic [2:0] job_next,
  input logic       row_issue,
  input logic       ctl1_valid,
  input logic       ctl2_valid,
  input logic       near_dir,
  input logic [3:0] hcount,
  input logic       tap_valid,
  input logic       sum_valid,
  input logic [2:0] sum_px,
  input logic       sum_dir,
  input logic       sum_bidir,
  input logic       pixel_valid,
  input logic [2:0] out_row
);

  logic [2:0] job_wr_before;
  logic [2:0] job_next_before;
  logic       near_before;
  logic [2:0] out_row_before;
  logic       row_arrives;
  logic [7:0] forward_pixel;
  logic [7:0] output_pixel;
  logic [7:0] forward_due;
  logic [7:0] output_due;

  mbr_gate_pulse_past #(.WIDTH(10)) u_before (.clk(clk), .value({job_wr, job_next, near_dir, out_row}),
                                              .past({job_wr_before, job_next_before, near_before, out_row_before}));

  // a row issued by the cache enters the history two cycles later
  mbr_gate_pulse_past #(.WIDTH(1), .DEPTH(3)) u_row (.clk(clk), .value(row_issue), .past(row_arrives));

  // the clip stage's pixel, one stage ahead, by its place in the row
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      forward_pixel[k] = sum_valid && sum_bidir && !sum_dir && sum_px == 3'(k);
      output_pixel[k] = sum_valid && !(sum_bidir && !sum_dir) && sum_px == 3'(k);
    end
  end

  mbr_gate_pulse_past #(.WIDTH(16), .DEPTH(2)) u_pixel (.clk(clk), .value({forward_pixel, output_pixel}),
                                                        .past({forward_due, output_due}));

  for (genvar e = 0; e < 4; e++) begin : c_job
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_job[e].u_gate.gclk),
                                 .load(job_wr_before[1:0] == 2'(e) && job_wr != job_wr_before));
  end

  mbr_gate_pulse_check c_job_cur_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_job_cur_gate.gclk),
                                       .load(job_next != job_next_before));
  mbr_gate_pulse_check c_ctl1_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_ctl1_gate.gclk), .load(ctl1_valid));
  mbr_gate_pulse_check c_ctl2_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_ctl2_gate.gclk), .load(ctl2_valid));

  // the banks swap when the prediction changes, and the near bank also takes each arriving row
  mbr_gate_pulse_check c_near_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_near_gate.gclk),
                                    .load(near_dir != near_before || row_arrives));
  mbr_gate_pulse_check c_far_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_far_gate.gclk),
                                   .load(near_dir != near_before));

  // horizontal filter input, taps and clip
  mbr_gate_pulse_check c_hin_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_hin_gate.gclk), .load(hcount == 4'd8));
  mbr_gate_pulse_check c_hin_shift_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_hin_shift_gate.gclk),
                                         .load(hcount == 4'd8 || tap_valid));
  mbr_gate_pulse_check c_tap_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_tap_gate.gclk), .load(tap_valid));
  mbr_gate_pulse_check c_sum_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_sum_gate.gclk), .load(sum_valid));
  mbr_gate_pulse_check c_pixel_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_pixel_gate.gclk), .load(pixel_valid));

  // row assembly and the buffer write
  for (genvar k = 0; k < 8; k++) begin : c_forward
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_forward[k].u_gate.gclk),
                                 .load(forward_due[k]));
  end

  for (genvar k = 0; k < 7; k++) begin : c_assembly
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_assembly[k].u_gate.gclk),
                                 .load(output_due[k]));
  end

  mbr_gate_pulse_check c_write_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_write_gate.gclk),
                                     .load(out_row != out_row_before));

endmodule

// sequencer
module mbr_gate_pulse_seq (
  input logic            clk,
  input logic            rst,
  input logic            scan_en,
  input logic            cmd_valid,
  input logic            head_valid,
  input logic            skid_valid,
  input logic            slot_tail,
  input logic            in_vectors,
  input logic [1:0]      vector_beat,
  input logic            fill_slot,
  input logic [1:0][5:0] res_mask,
  input logic [1:0][5:0] rec_mask,
  input logic [1:0][5:0] pred_mask,
  input logic            pic_start,
  input logic            rd_err,
  input logic            err_clear_ack
);

  logic            offered_before;
  logic            skid_before;
  logic            tail_before;
  logic            vectors_before;
  logic [1:0]      beat_before;
  logic            fill_before;
  logic [1:0][5:0] res_before;
  logic [1:0][5:0] rec_before;
  logic [1:0][5:0] pred_before;
  logic            error_before;
  logic            acknowledge_before;
  logic            last_beat;

  mbr_gate_pulse_past #(.WIDTH(46)) u_before (
    .clk   (clk),
    .value ({cmd_valid, skid_valid, slot_tail, in_vectors, vector_beat, fill_slot, res_mask, rec_mask, pred_mask, rd_err,
             err_clear_ack}),
    .past  ({offered_before, skid_before, tail_before, vectors_before, beat_before, fill_before, res_before, rec_before,
             pred_before, error_before, acknowledge_before})
  );

  // last pixel beat of a macroblock, which frees its slot a cycle later
  mbr_gate_pulse_past #(.WIDTH(1), .DEPTH(2)) u_last (.clk(clk),
                                                      .value(u_recon.pix_valid && u_recon.pix_ready && u_recon.pix_last),
                                                      .past(last_beat));

  // The head register reloads when it is empty or its beat is used. The skid register is then empty
  // after the edge, and the head holds a beat exactly when the skid register or the port had one.
  mbr_gate_pulse_check c_head_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_head_gate.gclk),
                                    .load(!skid_valid && head_valid == (skid_before || offered_before)));

  // slot descriptors and vector beats
  for (genvar s = 0; s < 2; s++) begin : c_descriptor
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_descriptor[s].u_gate.gclk),
                                 .load(tail_before == 1'(s) && slot_tail != tail_before));

    for (genvar k = 0; k < 3; k++) begin : c_beat
      mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_descriptor[s].g_beat[k].u_gate.gclk),
                                   .load(vectors_before && vector_beat != beat_before && fill_before == 1'(s) &&
                                         ((k == 2) ? beat_before[1] : beat_before == 2'(k))));
    end
  end

  // a job is issued where a block leaves its stream's mask
  mbr_gate_pulse_check c_res_job_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_res_job_gate.gclk),
                                       .load(|(res_before & ~res_mask)));
  mbr_gate_pulse_check c_rec_job_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_rec_job_gate.gclk),
                                       .load(|(rec_before & ~rec_mask)));
  mbr_gate_pulse_check c_pred_job_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_pred_job_gate.gclk),
                                        .load(|(pred_before & ~pred_mask)));
  mbr_gate_pulse_check c_pic_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_pic_gate.gclk), .load(pic_start));

  // ERR_ADDR takes the first error after RD_ERR was clear, and an error in the cycle of a clear
  mbr_gate_pulse_check c_err_addr_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_err_addr_gate.gclk),
                                        .load(rd_err && (!error_before || err_clear_ack != acknowledge_before)));
  mbr_gate_pulse_check c_mb_count_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_mb_count_gate.gclk),
                                        .load(last_beat));

endmodule

// control registers, from the AXI4-Lite handshakes alone
module mbr_gate_pulse_csr (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready
);

  logic        reset_before;
  logic        address_taken;
  logic [11:0] address_before;
  logic        data_taken;
  logic [3:0]  strobe_before;
  logic        response_before;
  logic        accepted_before;
  logic        written;

  mbr_gate_pulse_past #(.WIDTH(22)) u_before (
    .clk   (clk),
    .value ({rst, s_axil_awvalid && s_axil_awready, s_axil_awaddr, s_axil_wvalid && s_axil_wready, s_axil_wstrb,
             s_axil_bvalid, s_axil_bready}),
    .past  ({reset_before, address_taken, address_before, data_taken, strobe_before, response_before, accepted_before})
  );

  // a write is carried out at the edge that raises a new B response
  assign written = s_axil_bvalid && (!response_before || accepted_before);

  // holding registers, as the port has filled them
  logic        address_held = 1'b0;
  logic        data_held = 1'b0;
  logic [11:0] address = '0;
  logic [3:0]  strobe = '0;

  always @(negedge clk) begin
    if (reset_before) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (address_taken) begin
        address_held <= 1'b1;
        address <= address_before;
      end else if (written) begin
        address_held <= 1'b0;
      end
      if (data_taken) begin
        data_held <= 1'b1;
        strobe <= strobe_before;
      end else if (written) begin
        data_held <= 1'b0;
      end
    end
  end

  mbr_gate_pulse_check c_aw_addr_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_aw_addr_gate.gclk),
                                       .load(!address_held));
  mbr_gate_pulse_check c_w_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(u_w_gate.gclk), .load(!data_held));

  // byte lanes, each under its write strobe
  for (genvar b = 0; b < 2; b++) begin : c_pic_size
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_pic_size[b].u_gate.gclk),
                                 .load(written && address == 12'h010 && strobe[b]));
  end

  for (genvar t = 0; t < 2; t++) begin : c_stride
    mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en), .gclk(g_stride[t].u_gate.gclk),
                                 .load(written && address == 12'h014 && strobe[2 * t + 1]));
  end

  for (genvar r = 0; r < 4; r++) begin : c_ref_base
    for (genvar p = 0; p < 3; p++) begin : c_plane
      for (genvar b = 1; b < 4; b++) begin : c_byte
        mbr_gate_pulse_check c_gate (.clk(clk), .rst(rst), .scan_en(scan_en),
                                     .gclk(g_ref_base[r].g_plane[p].g_byte[b].u_gate.gclk),
                                     .load(written && address == 12'(32 + 16 * r + 4 * p) && strobe[b]));
      end
    end
  end

endmodule

bind mbr_clock_gate mbr_gate_pulse_register u_gate_pulse_register ();
bind mbr mbr_gate_pulse_registry u_gate_pulse_registry ();

bind mbr_coef_queue mbr_gate_pulse_coef_queue u_gate_pulse (.clk(clk), .rst(rst), .scan_en(scan_en), .cq_valid(cq_valid),
                                                             .cq_ready(cq_ready));

bind mbr_iq mbr_gate_pulse_iq u_gate_pulse (.clk(clk), .rst(rst), .scan_en(scan_en), .job_valid(job_valid), .row(row),
                                            .level_valid(level_valid), .product_valid(product_valid),
                                            .iq_valid(iq_valid));

bind mbr_itx_row mbr_gate_pulse_itx_row u_gate_pulse (.clk(clk), .rst(rst), .scan_en(scan_en), .pair_valid(pair_valid),
                                                      .half_valid(half_valid), .row_valid(row_valid));

bind mbr_itx_col mbr_gate_pulse_itx_col u_gate_pulse (.clk(clk), .rst(rst), .scan_en(scan_en), .pair_valid(pair_valid),
                                                      .half_valid(half_valid), .res_valid(res_valid));

bind mbr_transpose mbr_gate_pulse_transpose u_gate_pulse (.clk(clk), .rst(rst), .scan_en(scan_en), .col_valid(col_valid));

bind mbr_recon mbr_gate_pulse_recon u_gate_pulse (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .job_valid   (job_valid),
  .row         (row),
  .read_valid  (read_valid),
  .read_signed (read_signed),
  .read_row    (read_row),
  .add_valid   (add_valid),
  .write_entry (write_entry),
  .read_entry  (read_entry)
);

bind mbr_refcache mbr_gate_pulse_refcache #(.QUEUE(QUEUE), .FILLS(FILLS)) u_gate_pulse (
  .clk      (clk),
  .rst      (rst),
  .scan_en  (scan_en),
  .a_valid  (a_valid),
  .b_valid  (b_valid),
  .d_valid  (d_valid),
  .d_miss0  (d_miss0),
  .d_miss1  (d_miss1),
  .d_set0   (d_set0),
  .d_set1   (d_set1),
  .q_wr     (q_wr),
  .f_wr     (f_wr),
  .rd_valid (rd_valid),
  .bank_we  (bank_we)
);

bind mbr_fetch mbr_gate_pulse_fetch #(.FILLS(FILLS)) u_gate_pulse (.clk(clk), .rst(rst), .scan_en(scan_en),
                                                                   .claim_ptr(claim_ptr));

bind mbr_mc mbr_gate_pulse_mc #(.LANES(LANES)) u_gate_pulse (
  .clk            (clk),
  .rst            (rst),
  .scan_en        (scan_en),
  .job_valid      (job_valid),
  .launch         (launch),
  .launched_first (launched_first),
  .s1_valid       (s1_valid),
  .s2_valid       (s2_valid),
  .s3_valid       (s3_valid),
  .s4_valid       (s4_valid),
  .ctx_active     (ctx_active),
  .pb_wr_en       (pb_wr_en)
);

bind mbr_mc_lane mbr_gate_pulse_mc_lane u_gate_pulse (
  .clk         (clk),
  .rst         (rst),
  .scan_en     (scan_en),
  .job_wr      (job_wr),
  .job_next    (job_next),
  .row_issue   (row_issue),
  .ctl1_valid  (ctl1_valid),
  .ctl2_valid  (ctl2_valid),
  .near_dir    (near_dir),
  .hcount      (hcount),
  .tap_valid   (tap_valid),
  .sum_valid   (sum_valid),
  .sum_px      (sum_px),
  .sum_dir     (sum_dir),
  .sum_bidir   (sum_bidir),
  .pixel_valid (pixel_valid),
  .out_row     (out_row)
);

bind mbr_seq mbr_gate_pulse_seq u_gate_pulse (
  .clk           (clk),
  .rst           (rst),
  .scan_en       (scan_en),
  .cmd_valid     (cmd_valid),
  .head_valid    (head_valid),
  .skid_valid    (skid_valid),
  .slot_tail     (slot_tail),
  .in_vectors    (in_vectors),
  .vector_beat   (vector_beat),
  .fill_slot     (fill_slot),
  .res_mask      (res_mask),
  .rec_mask      (rec_mask),
  .pred_mask     (pred_mask),
  .pic_start     (pic_start),
  .rd_err        (rd_err),
  .err_clear_ack (err_clear_ack)
);

bind mbr_csr mbr_gate_pulse_csr u_gate_pulse (
  .clk            (clk),
  .rst            (rst),
  .scan_en        (scan_en),
  .s_axil_awvalid (s_axil_awvalid),
  .s_axil_awready (s_axil_awready),
  .s_axil_awaddr  (s_axil_awaddr),
  .s_axil_wvalid  (s_axil_wvalid),
  .s_axil_wready  (s_axil_wready),
  .s_axil_wstrb   (s_axil_wstrb),
  .s_axil_bvalid  (s_axil_bvalid),
  .s_axil_bready  (s_axil_bready)
);
