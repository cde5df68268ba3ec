module mbr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_early_done,
  output logic rst_done
);

  logic sync_stage1;
  logic sync_stage2;
  logic align_stage1;
  logic align_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // the aligning stages put the assertion on a clock edge too, so that no flop, here or in the
  // other domain, samples an unclocked change of the reset
  always_ff @(posedge clk) begin
    align_stage1 <= sync_stage2;
    align_stage2 <= align_stage1;
  end

  // scan bypass
  // rst_n is gated with scan_mode in a gate of its own, so that with scan_mode held at 0 the raw reset
  // reaches only the clearing stages; a mux lets synthesis add a consensus term that keeps it live
  (* keep *) logic scan_rst_n;
  assign scan_rst_n = scan_mode & rst_n;

  // the early output closes ready and valid outputs at once, and nothing else
  assign rst_early_done = scan_rst_n | (!scan_mode & sync_stage2);
  assign rst_done = scan_rst_n | (!scan_mode & align_stage2);

endmodule
