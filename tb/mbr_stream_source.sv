module mbr_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  import mbr_bench_pkg::*;

  int idle_percent = 0;
  logic [63:0] queue [$];
  longint accepted = 0;
  mbr_random rng = new(64'h50_0A_CE);

  function automatic void seed(input int value);
    rng = new(64'h50CE_0000_0000 + 64'(value));
  endfunction

  function automatic void push(input logic [63:0] word);
    queue.push_back(word);
  endfunction

  function automatic int size();
    return queue.size();
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // the producer is reset with the core and forgets what it had not sent
  always @(negedge rst_n) queue.delete();

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      if (valid && ready) begin
        void'(queue.pop_front());
        accepted++;
      end
      if (valid && !ready) begin
        valid <= 1'b1;
      end else if (queue.size() > 0 && !rng.chance(idle_percent)) begin
        valid <= 1'b1;
        data <= queue[0];
      end else begin
        valid <= 1'b0;
        data <= rng.next();
      end
    end
  end

  // a word queued while in reset is offered in the first cycle after it ends
  always @(posedge rst_n) begin
    if (queue.size() > 0) begin
      valid <= 1'b1;
      data <= queue[0];
    end
  end

endmodule
