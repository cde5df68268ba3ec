module reset_edge_in_wait_sub (
  input logic clk,
  input logic rst_n
);
  bit released = 1'b0;

  always @(posedge rst_n) released = 1'b1;

  task automatic wait_edge();
    @(posedge clk or negedge rst_n);
  endtask
endmodule

module reset_edge_in_wait;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  reset_edge_in_wait_sub sub (.clk(clk), .rst_n(rst_n));

  initial forever #1 clk = ~clk;

  // rst_n rises, and the same process then waits on its falling edge in the same time step
  initial begin
    #5.5 rst_n = 1'b1;
    sub.wait_edge();
    $display("%s: posedge block ran %0b", sub.released ? "PASS" : "FAIL", sub.released);
    $finish;
  end
endmodule
