module mbr_macro_clock_check #(
  parameter string PIN = "clk",
  parameter string ENABLE = "ce_in"
) (
  input logic core_clk,
  input logic scan_en,
  input logic pin,
  input logic enable
);

  import mbr_bench_pkg::*;

  string macro_name = "";
  int unsigned misses = 0;

  // macro instance, without the checker's own name
  initial begin
    macro_name = $sformatf("%m");
    for (int i = macro_name.len() - 1; i > 0; i--) begin
      if (macro_name[i] == ".") begin
        macro_name = macro_name.substr(0, i - 1);
        break;
      end
    end
  end

  // The enable is sampled the way the gate's latch does it, while the core clock is low. The enables
  // are flop outputs that change in the time step of the rising edge, so a sample taken at the edge
  // could see the next cycle's value.
  logic armed = 1'b0;

  always_latch begin
    if (!core_clk) armed = enable;
  end

  // one window per cycle, from falling edge to falling edge
  logic due = 1'b0;
  logic shifting = 1'b0;
  realtime edge_time = 0.0;
  realtime pulse_time = 0.0;
  int unsigned pulses = 0;
  bit started = 1'b0;

  always @(posedge core_clk) begin
    due = armed;
    shifting = scan_en;
    edge_time = $realtime;
  end

  always @(posedge pin) begin
    if (pulses == 0) pulse_time = $realtime;
    pulses++;
  end

  always @(negedge core_clk) begin
    if (started && !shifting && !$isunknown(due) && pulses != (due ? 1 : 0)) miss();
    pulses = 0;
    started = 1'b1;
  end

  function automatic void miss();
    string message;
    if (!due) begin
      message = $sformatf("%s: rising edge on %s at t=%0.3f ns with %s low", macro_name, PIN, pulse_time, ENABLE);
    end else if (pulses == 0) begin
      message = $sformatf("%s: no rising edge on %s at the clk edge at t=%0.3f ns with %s high", macro_name, PIN,
                          edge_time, ENABLE);
    end else begin
      message = $sformatf("%s: %0d rising edges on %s in the cycle of the clk edge at t=%0.3f ns", macro_name, pulses,
                          PIN, edge_time);
    end
    report_error(message);
    if (misses == 0) $error("macro clock %s", message);
    misses++;
  endfunction

endmodule

// every gated clock pin of the three macro types
bind fakeram_256x64 mbr_macro_clock_check #(.PIN("clk"), .ENABLE("ce_in")) u_clock_check (
  .core_clk (mbr_tb.clk),
  .scan_en  (mbr_tb.scan_en),
  .pin      (clk),
  .enable   (ce_in)
);

bind fakeregfile_64x64 mbr_macro_clock_check #(.PIN("wclk"), .ENABLE("wen_in")) u_write_clock_check (
  .core_clk (mbr_tb.clk),
  .scan_en  (mbr_tb.scan_en),
  .pin      (wclk),
  .enable   (wen_in)
);

bind fakeregfile_64x64 mbr_macro_clock_check #(.PIN("rclk"), .ENABLE("ren_in")) u_read_clock_check (
  .core_clk (mbr_tb.clk),
  .scan_en  (mbr_tb.scan_en),
  .pin      (rclk),
  .enable   (ren_in)
);

bind fakeregfile_128x64 mbr_macro_clock_check #(.PIN("wclk"), .ENABLE("wen_in")) u_write_clock_check (
  .core_clk (mbr_tb.clk),
  .scan_en  (mbr_tb.scan_en),
  .pin      (wclk),
  .enable   (wen_in)
);

bind fakeregfile_128x64 mbr_macro_clock_check #(.PIN("rclk"), .ENABLE("ren_in")) u_read_clock_check (
  .core_clk (mbr_tb.clk),
  .scan_en  (mbr_tb.scan_en),
  .pin      (rclk),
  .enable   (ren_in)
);
