module mbr_pixel_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         last
);

  import mbr_bench_pkg::*;

  // ready_percent is the share of cycles with pix_ready high, taken in bursts of up to burst cycles
  int ready_percent = 100;
  int burst = 1;
  bit hold_low = 1'b0;

  mbr_random rng = new(64'h51_4C);
  int run_left = 0;
  bit run_ready = 1'b1;
  bit stalled = 1'b0;
  logic [127:0] stalled_data;
  logic stalled_last;

  function automatic void seed(input int value);
    rng = new(64'h514C_0000_0000 + 64'(value));
  endfunction

  initial ready = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      stalled = 1'b0;
    end else begin
      if (stalled && !valid) report_error("pix_valid fell before pix_ready");
      if (stalled && valid && (data !== stalled_data || last !== stalled_last)) begin
        report_error("pix_data or pix_last changed while pix_ready was low");
      end
      stalled = valid && !ready;
      stalled_data = data;
      stalled_last = last;

      if (run_left == 0) begin
        run_ready = rng.chance(ready_percent);
        run_left = rng.range(1, burst);
      end
      run_left--;
      ready <= run_ready && !hold_low;
    end
  end

  always @(posedge rst_n) ready <= !hold_low;

endmodule
