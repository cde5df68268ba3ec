diff --git a/rtl/mbr.sv b/rtl/mbr.sv
index ea445ef..d9e0e2a 100644
--- a/rtl/mbr.sv
+++ b/rtl/mbr.sv
@@ -83,11 +83,35 @@ module mbr
   assign rst = !core_rst_done;
   assign cfg_rst = !cfg_rst_done;
 
-  // ready and valid outputs close at once when a reset port asserts, and open only once the
-  // clock-aligned reset has ended
+  // Every port of a domain is open only while its reset port is high and the clock-aligned reset
+  // has ended. Ready and valid outputs close at once when a reset port falls, and each unit sees
+  // valid and ready qualified the same way, so it takes, carries out and answers only what the
+  // port transfers.
   assign core_open = core_rst_early_done && core_rst_done;
   assign cfg_open = cfg_rst_early_done && cfg_rst_done;
 
+  logic cmd_valid_open;
+  logic coef_valid_open;
+  logic pix_ready_open;
+  logic arready_open;
+  logic rvalid_open;
+  logic awvalid_open;
+  logic wvalid_open;
+  logic arvalid_open;
+  logic bready_open;
+  logic rready_open;
+
+  assign cmd_valid_open = cmd_valid && core_open;
+  assign coef_valid_open = coef_valid && core_open;
+  assign pix_ready_open = pix_ready && core_open;
+  assign arready_open = m_axi_arready && core_open;
+  assign rvalid_open = m_axi_rvalid && core_open;
+  assign awvalid_open = s_axil_awvalid && cfg_open;
+  assign wvalid_open = s_axil_wvalid && cfg_open;
+  assign arvalid_open = s_axil_arvalid && cfg_open;
+  assign bready_open = s_axil_bready && cfg_open;
+  assign rready_open = s_axil_rready && cfg_open;
+
   // scan chains are stitched after synthesis
   assign scan_out = '0;
 
@@ -104,26 +128,28 @@ module mbr
   logic                  csr_awready;
   logic                  csr_wready;
   logic                  csr_arready;
+  logic                  csr_bvalid;
+  logic                  csr_rvalid;
 
   mbr_csr u_csr (
     .clk            (cfg_clk),
     .rst            (cfg_rst),
     .scan_en        (scan_en),
-    .s_axil_awvalid (s_axil_awvalid),
+    .s_axil_awvalid (awvalid_open),
     .s_axil_awready (csr_awready),
     .s_axil_awaddr  (s_axil_awaddr),
-    .s_axil_wvalid  (s_axil_wvalid),
+    .s_axil_wvalid  (wvalid_open),
     .s_axil_wready  (csr_wready),
     .s_axil_wdata   (s_axil_wdata),
     .s_axil_wstrb   (s_axil_wstrb),
-    .s_axil_bvalid  (s_axil_bvalid),
-    .s_axil_bready  (s_axil_bready),
+    .s_axil_bvalid  (csr_bvalid),
+    .s_axil_bready  (bready_open),
     .s_axil_bresp   (s_axil_bresp),
-    .s_axil_arvalid (s_axil_arvalid),
+    .s_axil_arvalid (arvalid_open),
     .s_axil_arready (csr_arready),
     .s_axil_araddr  (s_axil_araddr),
-    .s_axil_rvalid  (s_axil_rvalid),
-    .s_axil_rready  (s_axil_rready),
+    .s_axil_rvalid  (csr_rvalid),
+    .s_axil_rready  (rready_open),
     .s_axil_rdata   (s_axil_rdata),
     .s_axil_rresp   (s_axil_rresp),
     .irq            (irq),
@@ -142,6 +168,8 @@ module mbr
   assign s_axil_awready = csr_awready && cfg_open;
   assign s_axil_wready = csr_wready && cfg_open;
   assign s_axil_arready = csr_arready && cfg_open;
+  assign s_axil_bvalid = csr_bvalid && cfg_open;
+  assign s_axil_rvalid = csr_rvalid && cfg_open;
 
   // sequencer
   pic_t      pic;
@@ -166,7 +194,7 @@ module mbr
     .clk            (clk),
     .rst            (rst),
     .scan_en        (scan_en),
-    .cmd_valid      (cmd_valid),
+    .cmd_valid      (cmd_valid_open),
     .cmd_ready      (seq_cmd_ready),
     .cmd_data       (cmd_data),
     .csr_pic_size   (csr_pic_size),
@@ -226,7 +254,7 @@ module mbr
     .clk        (clk),
     .rst        (rst),
     .scan_en    (scan_en),
-    .coef_valid (coef_valid),
+    .coef_valid (coef_valid_open),
     .coef_ready (queue_coef_ready),
     .coef_data  (coef_data),
     .cq_valid   (cq_valid),
@@ -299,6 +327,7 @@ module mbr
   );
 
   // prediction path
+  logic        mc_arvalid;
   logic        mc_rready;
   logic        pb_wr_en;
   logic [6:0]  pb_wr_addr;
@@ -320,11 +349,11 @@ module mbr
     .pred_job_valid (pred_job_valid),
     .pred_job_ready (pred_job_ready),
     .pred_job       (pred_job),
-    .m_axi_arvalid  (m_axi_arvalid),
-    .m_axi_arready  (m_axi_arready),
+    .m_axi_arvalid  (mc_arvalid),
+    .m_axi_arready  (arready_open),
     .m_axi_araddr   (m_axi_araddr),
     .m_axi_arlen    (m_axi_arlen),
-    .m_axi_rvalid   (m_axi_rvalid),
+    .m_axi_rvalid   (rvalid_open),
     .m_axi_rready   (mc_rready),
     .m_axi_rdata    (m_axi_rdata),
     .m_axi_rresp    (m_axi_rresp),
@@ -338,6 +367,7 @@ module mbr
     .pb_wr_done     (pb_wr_done)
   );
 
+  assign m_axi_arvalid = mc_arvalid && core_open;
   assign m_axi_rready = mc_rready && core_open;
 
   mbr_pred_buf u_pred_buf (
@@ -379,7 +409,7 @@ module mbr
     .pb_rel_en     (pb_rel_en),
     .pb_rel_idx    (pb_rel_idx),
     .pix_valid     (recon_pix_valid),
-    .pix_ready     (pix_ready),
+    .pix_ready     (pix_ready_open),
     .pix_data      (pix_data),
     .pix_last      (pix_last),
     .slot_free     (slot_free),
diff --git a/tb/mbr_axil_master.sv b/tb/mbr_axil_master.sv
index abb8c16..32f1f1b 100644
--- a/tb/mbr_axil_master.sv
+++ b/tb/mbr_axil_master.sv
@@ -30,6 +30,12 @@ module mbr_axil_master (
   int ready_delay_min = 0;
   int ready_delay_max = 0;
 
+  // A master with a reset of its own may keep its valids up for late_edges edges after the port falls, and
+  // leave reset release_edges edges after the port rises, with bready and rready then held at ready_after_reset.
+  int late_edges = 0;
+  int release_edges = 0;
+  bit ready_after_reset = 1'b0;
+
   mbr_random rng = new(64'hA8_11);
   int writes_issued = 0;
   int writes_answered = 0;
@@ -56,17 +62,67 @@ module mbr_axil_master (
   end
 
   // the master is reset with the control domain and drops what it had in flight
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  bit in_reset = 1'b1;
+  int late_left = 0;
+  int high_edges = 0;
+
+  always @(negedge rst_n) begin
+    in_reset = 1'b1;
+    late_left = late_edges;
+    high_edges = 0;
+    if (late_edges == 0) begin
       awvalid <= 1'b0;
       wvalid <= 1'b0;
-      bready <= 1'b0;
       arvalid <= 1'b0;
+    end
+    bready <= 1'b0;
+    rready <= 1'b0;
+    held_b = 1'b0;
+    held_r = 1'b0;
+    writes_issued = 0;
+    writes_answered = 0;
+  end
+
+  // The clocked block below also ends the reset at the first edge with the port high, because this block is
+  // skipped in Verilator when the process that raised rst_n waits on negedge rst_n in the same time step.
+  always @(posedge rst_n) begin
+    if (release_edges == 0) begin
+      in_reset = 1'b0;
+      if (ready_after_reset) begin
+        bready <= 1'b1;
+        rready <= 1'b1;
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    if (late_left > 0) begin
+      late_left--;
+      if (late_left == 0) begin
+        awvalid <= 1'b0;
+        wvalid <= 1'b0;
+        arvalid <= 1'b0;
+      end
+    end else if (!rst_n) begin
+      awvalid <= 1'b0;
+      wvalid <= 1'b0;
+      arvalid <= 1'b0;
+    end
+
+    if (!rst_n) begin
+      in_reset = 1'b1;
+      high_edges = 0;
+      bready <= 1'b0;
       rready <= 1'b0;
-      held_b = 1'b0;
-      held_r = 1'b0;
-      writes_issued = 0;
-      writes_answered = 0;
+    end else if (in_reset) begin
+      high_edges++;
+      if (high_edges >= release_edges) begin
+        in_reset = 1'b0;
+        if (ready_after_reset) begin
+          bready <= 1'b1;
+          rready <= 1'b1;
+        end
+      end
     end else begin
       if (held_b && (!bvalid || bresp !== held_bresp)) report_error("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
       if (held_r && (!rvalid || rdata !== held_rdata || rresp !== held_rresp)) begin
@@ -241,6 +297,27 @@ module mbr_axil_master (
     end
   endtask
 
+  // a write and a read raised at once, and left up for the given number of edges whatever the reset does
+  task automatic offer_all(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
+                           input logic [11:0] read_address, input int edges, output int transfers);
+    awvalid = 1'b1;
+    awaddr = address;
+    wvalid = 1'b1;
+    wdata = value;
+    wstrb = strobe;
+    arvalid = 1'b1;
+    araddr = read_address;
+    transfers = 0;
+    repeat (edges) begin
+      @(posedge clk);
+      if (!awvalid || !wvalid || !arvalid) report_error("bench: an offered valid fell before its last edge");
+      transfers += int'(awvalid && awready) + int'(wvalid && wready) + int'(arvalid && arready);
+    end
+    awvalid <= 1'b0;
+    wvalid <= 1'b0;
+    arvalid <= 1'b0;
+  endtask
+
   task automatic read(input logic [11:0] address, output logic [31:0] value, output int response,
                       output real accepted);
     int delay;
diff --git a/tb/mbr_fetch_slave.sv b/tb/mbr_fetch_slave.sv
index e97b102..f1b50cb 100644
--- a/tb/mbr_fetch_slave.sv
+++ b/tb/mbr_fetch_slave.sv
@@ -28,6 +28,7 @@ module mbr_fetch_slave (
   int error_next = 0;
   int error_beat = 1;
   int error_address [int unsigned];
+  bit synchronized_release = 1'b0;
 
   // what the design asked for
   int unsigned requests [$];
@@ -60,9 +61,20 @@ module mbr_fetch_slave (
     rlast = 1'b0;
   end
 
+  // the fabric leaves reset as rst_n rises, or through a two-flop synchronizer of its own
+  logic [1:0] release_stages = 2'b00;
+  logic running;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) release_stages <= 2'b00;
+    else release_stages <= {release_stages[0], 1'b1};
+  end
+
+  assign running = synchronized_release ? release_stages[1] : rst_n;
+
   // every outstanding fill is dropped with the core reset, as the fabric port is reset with it
   always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+    if (!rst_n || !running) begin
       arready <= 1'b0;
       rvalid <= 1'b0;
       pending.delete();
@@ -125,6 +137,6 @@ module mbr_fetch_slave (
   end
 
   // ready in the first cycle after the reset ends
-  always @(posedge rst_n) arready <= 1'b1;
+  always @(posedge running) arready <= 1'b1;
 
 endmodule
diff --git a/tb/mbr_reset_tb.sv b/tb/mbr_reset_tb.sv
index 9395d27..a949b72 100644
--- a/tb/mbr_reset_tb.sv
+++ b/tb/mbr_reset_tb.sv
@@ -4,6 +4,7 @@ module mbr_reset_tb;
   import mbr_bench_pkg::*;
 
   localparam int PULSES = 20;
+  localparam int RESPONSE_PULSES = 4;
 
   real period_ns = 1.0;
   logic clk = 1'b0;
@@ -30,8 +31,13 @@ module mbr_reset_tb;
   logic [1:0] s_axil_rresp;
   logic irq;
   logic [15:0] scan_out;
+  logic axil_awvalid = 1'b0;
+  logic axil_wvalid = 1'b0;
+  logic axil_bready = 1'b1;
+  logic axil_arvalid = 1'b0;
+  logic axil_rready = 1'b1;
 
-  // the streams and registers stay idle, only the reset ports move
+  // the streams stay idle, and the control port carries a write and a read only before the last control pulses
   mbr dut (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -56,21 +62,21 @@ module mbr_reset_tb;
     .m_axi_rdata    (128'h0),
     .m_axi_rresp    (2'b00),
     .m_axi_rlast    (1'b0),
-    .s_axil_awvalid (1'b0),
+    .s_axil_awvalid (axil_awvalid),
     .s_axil_awready (s_axil_awready),
     .s_axil_awaddr  (12'h0),
-    .s_axil_wvalid  (1'b0),
+    .s_axil_wvalid  (axil_wvalid),
     .s_axil_wready  (s_axil_wready),
     .s_axil_wdata   (32'h0),
     .s_axil_wstrb   (4'h0),
     .s_axil_bvalid  (s_axil_bvalid),
-    .s_axil_bready  (1'b1),
+    .s_axil_bready  (axil_bready),
     .s_axil_bresp   (s_axil_bresp),
-    .s_axil_arvalid (1'b0),
+    .s_axil_arvalid (axil_arvalid),
     .s_axil_arready (s_axil_arready),
     .s_axil_araddr  (12'h0),
     .s_axil_rvalid  (s_axil_rvalid),
-    .s_axil_rready  (1'b1),
+    .s_axil_rready  (axil_rready),
     .s_axil_rdata   (s_axil_rdata),
     .s_axil_rresp   (s_axil_rresp),
     .irq            (irq),
@@ -139,6 +145,20 @@ module mbr_reset_tb;
     end
   end
 
+  // the flopped response valids are low from the fall of cfg_rst_n as well
+  always @(negedge cfg_rst_n) begin
+    #0.001;
+    if (checking && !cfg_rst_n && (s_axil_bvalid || s_axil_rvalid)) begin
+      report_error("s_axil_bvalid or s_axil_rvalid is still high 1 ps after cfg_rst_n fell");
+    end
+  end
+
+  always @(posedge cfg_clk) begin
+    if (checking && !cfg_rst_n && (s_axil_bvalid || s_axil_rvalid)) begin
+      report_error("s_axil_bvalid or s_axil_rvalid is high at a cfg_clk edge with cfg_rst_n low");
+    end
+  end
+
   // reset probes into the design
   // Each domain's synchronized reset must change only at a rising edge of its own clock, in the same time step,
   // and assert at the 2nd edge after its port falls and end at the 4th at which the port is high.
@@ -202,6 +222,25 @@ module mbr_reset_tb;
     repeat (8) @(posedge cfg_clk);
   endtask
 
+  // a write and a read of ID taken and answered, with bready and rready held low
+  task automatic leave_responses();
+    @(negedge cfg_clk);
+    axil_bready = 1'b0;
+    axil_rready = 1'b0;
+    axil_awvalid = 1'b1;
+    axil_wvalid = 1'b1;
+    axil_arvalid = 1'b1;
+    repeat (4) begin
+      @(posedge cfg_clk);
+      if (s_axil_awready) axil_awvalid <= 1'b0;
+      if (s_axil_wready) axil_wvalid <= 1'b0;
+      if (s_axil_arready) axil_arvalid <= 1'b0;
+    end
+    if (axil_awvalid || axil_wvalid || axil_arvalid || !s_axil_bvalid || !s_axil_rvalid) begin
+      report_error("bench: no write and read response waiting before the control pulse");
+    end
+  endtask
+
   int reset_changes = 0;
   always @(dut.u_core_reset_sync.rst_done or dut.u_cfg_reset_sync.rst_done) reset_changes++;
 
@@ -225,7 +264,16 @@ module mbr_reset_tb;
       pulse(first, second, second, first);
     end
 
-    $display("%s: %0d pulses, %0d changes of the synchronized resets", run_name, 3 * PULSES, reset_changes);
+    // control pulses that fall with both responses waiting
+    for (int i = 0; i < RESPONSE_PULSES; i++) begin
+      leave_responses();
+      pulse(-1.0, -1.0, (0.25 + 0.5 * i) * period_ns, 1.05 * period_ns);
+      axil_bready = 1'b1;
+      axil_rready = 1'b1;
+    end
+
+    $display("%s: %0d pulses, %0d changes of the synchronized resets", run_name, 3 * PULSES + RESPONSE_PULSES,
+             reset_changes);
     if (reset_changes < 8 * PULSES) report_error($sformatf("bench: only %0d changes of the synchronized resets", reset_changes));
     if (error_count == 0) begin
       $display("BENCH PASS");
diff --git a/tb/mbr_tb.sv b/tb/mbr_tb.sv
index 7988802..ef63c1a 100644
--- a/tb/mbr_tb.sv
+++ b/tb/mbr_tb.sv
@@ -16,9 +16,11 @@ module mbr_tb;
   localparam logic [31:0] ID_VALUE = 32'h4D42_5201;
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
+  localparam int ABORTED = -1;
 
   localparam longint RUN_LIMIT = 400_000;
   localparam int STALL_LIMIT = 20_000;
+  localparam int PULSE_PATIENCE = 4000;
   localparam int LEAST_HELD_BEATS = 448;
 
   // clocks, resets and ports
@@ -273,6 +275,73 @@ module mbr_tb;
     end
   end
 
+  // transfers and flopped valids from the fall of a reset port
+  // Edges are counted from the fall itself, so a pulse that no edge samples counts too. No port transfers until
+  // the domain's reset ends at the 4th edge with the port high, and m_axi_arvalid, s_axil_bvalid and s_axil_rvalid
+  // stay low through the first cycle after it.
+  bit fall_checks = 1'b0;
+  bit core_fallen = 1'b0;
+  int core_fall_edges = 0;
+  int core_rise_edges = 0;
+  bit control_fallen = 1'b0;
+  int control_fall_edges = 0;
+  int control_rise_edges = 0;
+
+  always @(negedge rst_n) begin
+    core_fallen = 1'b1;
+    core_fall_edges = 0;
+    core_rise_edges = 0;
+    #0.001;
+    if (fall_checks && !rst_n && m_axi_arvalid) report_error("m_axi_arvalid is still high 1 ps after rst_n fell");
+  end
+
+  always @(posedge clk) begin
+    if (core_fallen) begin
+      core_fall_edges++;
+      core_rise_edges = rst_n ? core_rise_edges + 1 : 0;
+      if (fall_checks && core_rise_edges <= 4 && m_axi_arvalid && m_axi_arready) begin
+        report_error($sformatf("AR handshake of line %h at clk edge %0d after rst_n fell, before the core reset ended",
+                               m_axi_araddr, core_fall_edges));
+      end else if (fall_checks && m_axi_arvalid) begin
+        report_error($sformatf("m_axi_arvalid is high at clk edge %0d after rst_n fell, %0d with the port high",
+                               core_fall_edges, core_rise_edges));
+      end
+      if (core_rise_edges == 5) core_fallen = 1'b0;
+    end
+  end
+
+  always @(negedge cfg_rst_n) begin
+    control_fallen = 1'b1;
+    control_fall_edges = 0;
+    control_rise_edges = 0;
+    #0.001;
+    if (fall_checks && !cfg_rst_n && (s_axil_bvalid || s_axil_rvalid)) begin
+      report_error($sformatf("s_axil_bvalid %0b and s_axil_rvalid %0b 1 ps after cfg_rst_n fell, expected both low",
+                             s_axil_bvalid, s_axil_rvalid));
+    end
+  end
+
+  always @(posedge cfg_clk) begin
+    if (control_fallen) begin
+      control_fall_edges++;
+      control_rise_edges = cfg_rst_n ? control_rise_edges + 1 : 0;
+      if (fall_checks && control_rise_edges <= 4 &&
+          ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready))) begin
+        report_error($sformatf("AXI4-Lite transfer (aw %0b w %0b ar %0b) at cfg_clk edge %0d after cfg_rst_n fell, before the control reset ended",
+                               s_axil_awvalid && s_axil_awready, s_axil_wvalid && s_axil_wready,
+                               s_axil_arvalid && s_axil_arready, control_fall_edges));
+      end
+      if (fall_checks && ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready))) begin
+        report_error($sformatf("AXI4-Lite response (b %0b r %0b) taken at cfg_clk edge %0d after cfg_rst_n fell",
+                               s_axil_bvalid && s_axil_bready, s_axil_rvalid && s_axil_rready, control_fall_edges));
+      end else if (fall_checks && (s_axil_bvalid || s_axil_rvalid)) begin
+        report_error($sformatf("s_axil_bvalid %0b and s_axil_rvalid %0b at cfg_clk edge %0d after cfg_rst_n fell, expected both low",
+                               s_axil_bvalid, s_axil_rvalid, control_fall_edges));
+      end
+      if (control_rise_edges == 5) control_fallen = 1'b0;
+    end
+  end
+
   // frames and pictures
 
   int width_mb;
@@ -1816,6 +1885,9 @@ module mbr_tb;
       end
     end
     check_status_idle();
+
+    // short rst_n pulses with a read waiting on m_axi_arready
+    reset_entry_core(seed);
   endtask
 
   realtime response_raised = 0.0;
@@ -2006,6 +2078,231 @@ module mbr_tb;
                              write_time, control_reset_end + 2.0 * period_ns));
     end
     check_register(REG_PIC_SIZE, 32'h0000_0304);
+
+    // cfg_rst_n falling as a W1C is offered, and short pulses with responses waiting
+    reset_entry_clear(seed);
+    reset_entry_responses(seed);
+  endtask
+
+  // rst_n pulse between two clk edges with a read waiting on m_axi_arready
+
+  task automatic reset_entry_core(input int seed);
+    mbr_generator generator;
+    generator = new(64'(seed) + 64'hC000);
+    generator.vector_spread = 60;
+    set_geometry(4, 3, 128, 64);
+    void'(add_buffer(32'h0090_0000));
+    slot_buffer = '{0, 0, 0, 0};
+    set_traffic(0);
+    @(negedge clk);
+    reset_both();
+    forget_core_traffic();
+    program_registers();
+    fall_checks = 1'b1;
+    core_pulse(generator, 1'b0);
+    core_pulse(generator, 1'b1);
+    check_status_idle();
+  endtask
+
+  // The fabric is reset by the same port and leaves reset as it rises, or through two flops of its own, with
+  // m_axi_arready high from then on. A read still offered then is taken, and its beats come back to a core that
+  // never asked for them.
+  task automatic core_pulse(input mbr_generator generator, input bit synchronized);
+    mbr_picture picture;
+    string release_name;
+    longint start;
+    int waited;
+    int requests;
+    int done;
+    int errors;
+    release_name = synchronized ? "through two flops" : "as rst_n rises";
+    errors = error_count;
+
+    done = mb_done;
+    picture = make_picture(1'b0, 0, 0);
+    send_picture(picture);
+    u_fetch.ready_percent = 0;
+    for (int n = 0; n < 4; n++) send_macroblock(generator.make(picture, (n % 2 == 0) ? MB_FOUR : MB_BIDIR, n, 1));
+    waited = 0;
+    while (!m_axi_arvalid && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    wait_cycles(20);
+    if (!m_axi_arvalid || m_axi_arready || mb_done != done) begin
+      report_error("bench: no read waiting on m_axi_arready before the rst_n pulse");
+    end
+
+    step($sformatf("rst_n pulse with m_axi_arvalid high, the fabric released %s", release_name));
+    u_fetch.synchronized_release = synchronized;
+    @(posedge clk);
+    #0.3;
+    rst_n = 1'b0;
+    u_fetch.ready_percent = 100;
+    #0.1;
+    rst_n = 1'b1;
+    for (int count = 1; count <= 3; count++) begin
+      @(posedge clk);
+      if (m_axi_arready !== (!synchronized || count == 3)) begin
+        report_error($sformatf("bench: m_axi_arready is %0b at clk edge %0d after the pulse", m_axi_arready, count));
+      end
+    end
+
+    // long enough for the fabric to return any read that it took
+    wait_cycles(u_fetch.latency_max + 20);
+    forget_core_traffic();
+
+    requests = u_fetch.requests_total;
+    start = cycle;
+    picture = make_picture(1'b1, 0, 0);
+    send_picture(picture);
+    for (int n = 0; n < 6; n++) send_macroblock(generator.make(picture, (n % 2 == 0) ? MB_BIDIR : MB_FOUR, n % 4, 2));
+    while (mb_done < mb_sent && cycle - start <= PULSE_PATIENCE) @(posedge clk);
+    if (mb_done < mb_sent) begin
+      report_error($sformatf("core hung after the rst_n pulse with the fabric released %s: %0d of %0d macroblocks out in %0d cycles, cmd_ready %0b, %0d command words unsent, %0d reads issued",
+                             release_name, mb_done, mb_sent, PULSE_PATIENCE, cmd_ready, u_command.size(),
+                             u_fetch.requests_total - requests));
+
+      // a full reset for the next round
+      @(negedge clk);
+      rst_n = 1'b0;
+      wait_cycles(6);
+      forget_core_traffic();
+      @(negedge clk);
+      rst_n = 1'b1;
+    end
+    wait_cycles(20);
+    step($sformatf("%0d macroblocks out, %0d errors in this round", mb_done, error_count - errors));
+    u_fetch.synchronized_release = 1'b0;
+  endtask
+
+  // cfg_rst_n falls as a W1C of RD_ERR is offered, the master's valids up two cfg_clk edges into its reset
+
+  task automatic reset_entry_clear(input int seed);
+    mbr_generator generator;
+    mbr_picture picture;
+    logic [31:0] error_address;
+    logic [31:0] value;
+    int transfers;
+    generator = new(64'(seed) + 64'hD000);
+    set_geometry(4, 3, 128, 64);
+    void'(add_buffer(32'h00A0_0000));
+    slot_buffer = '{0, 0, 0, 0};
+    set_traffic(0);
+    @(negedge clk);
+    reset_both();
+    forget_core_traffic();
+    program_registers();
+    write_register(REG_CTRL, 32'h1);
+    fall_checks = 1'b1;
+
+    picture = make_picture(1'b0, 0, 0);
+    send_picture(picture);
+    u_fetch.error_next = 1;
+    send_macroblock(generator.make(picture, MB_FORWARD, 1, 1));
+    drain();
+    u_fetch.error_next = 0;
+    check_register(REG_STATUS, 32'h1, 32'h7);
+    read_register(REG_ERR_ADDR, error_address);
+    if (u_fetch.errors_sent != 1 || error_address !== u_fetch.first_error_address) begin
+      report_error($sformatf("bench: ERR_ADDR reads %h after %0d failed fills, the first at %h", error_address,
+                             u_fetch.errors_sent, u_fetch.first_error_address));
+    end
+    check_irq(1'b1);
+
+    step("cfg_rst_n falls as a W1C of RD_ERR and a read of ID are offered");
+    u_control.late_edges = 2;
+    @(posedge cfg_clk);
+    #0.3;
+    cfg_rst_n = 1'b0;
+    u_control.offer_all(REG_STATUS, 32'h1, 4'h1, REG_ID, 2, transfers);
+    if (transfers != 0) report_error($sformatf("%0d AXI4-Lite transfers taken with cfg_rst_n low", transfers));
+    wait_cycles(8);
+    @(negedge clk);
+    while (cfg_clk) @(negedge clk);
+    cfg_rst_n = 1'b1;
+    u_control.late_edges = 0;
+    repeat (6) @(posedge cfg_clk);
+
+    // RD_ERR and ERR_ADDR live in the core domain and keep their values
+    read_register(REG_STATUS, value);
+    if (value[2:0] !== 3'b001) begin
+      report_error($sformatf("STATUS reads %h after the control reset, expected RD_ERR still set", value));
+    end
+    check_register(REG_ERR_ADDR, error_address);
+    check_register(REG_CTRL, 32'h0);
+    check_irq(1'b0);
+    write_register(REG_CTRL, 32'h1);
+    check_irq(1'b1);
+    write_register(REG_STATUS, 32'h1, OKAY, 4'h1);
+    check_irq(1'b0);
+    check_status_idle();
+  endtask
+
+  // cfg_rst_n pulse between two cfg_clk edges with a write and a read response waiting
+
+  task automatic reset_entry_responses(input int seed);
+    set_geometry(4, 3, 128, 64);
+    set_traffic(0);
+    @(negedge clk);
+    reset_both();
+    forget_core_traffic();
+    fall_checks = 1'b1;
+    cfg_pulse(0);
+    cfg_pulse(2);
+    check_status_idle();
+  endtask
+
+  // The master is reset by the same port, drops both transactions and leaves reset as the port rises or the given
+  // number of edges later, then holds bready and rready high. Any response it takes is for a dropped transaction.
+  task automatic cfg_pulse(input int release_edges);
+    logic [31:0] value;
+    int waited;
+    int responses;
+    u_control.ready_delay_min = 1000;
+    u_control.ready_delay_max = 1000;
+    fork
+      write_register(REG_PIC_SIZE, 32'h0000_0203, ABORTED);
+      read_register(REG_ID, value, ABORTED);
+    join_none
+    waited = 0;
+    while (!(s_axil_bvalid && s_axil_rvalid) && waited < 100) begin
+      @(posedge cfg_clk);
+      waited++;
+    end
+    if (!(s_axil_bvalid && s_axil_rvalid)) report_error("bench: no write and read response waiting before the cfg_rst_n pulse");
+
+    step($sformatf("cfg_rst_n pulse with both responses waiting, the master released %0d edges after it", release_edges));
+    u_control.release_edges = release_edges;
+    u_control.ready_after_reset = 1'b1;
+    @(posedge cfg_clk);
+    #0.3;
+    cfg_rst_n = 1'b0;
+    #0.1;
+    cfg_rst_n = 1'b1;
+    responses = 0;
+    for (int count = 1; count <= 16; count++) begin
+      @(posedge cfg_clk);
+      if (count <= 3 && (s_axil_bready && s_axil_rready) !== (count > release_edges)) begin
+        report_error($sformatf("bench: bready %0b and rready %0b at cfg_clk edge %0d after the pulse", s_axil_bready,
+                               s_axil_rready, count));
+      end
+      responses += int'(s_axil_bvalid && s_axil_bready) + int'(s_axil_rvalid && s_axil_rready);
+    end
+    if (responses != 0) begin
+      report_error($sformatf("the master took %0d responses after the cfg_rst_n pulse, for transactions that it dropped",
+                             responses));
+    end
+
+    // the slave answers as usual, with the registers at their reset values
+    u_control.release_edges = 0;
+    u_control.ready_after_reset = 1'b0;
+    u_control.ready_delay_min = 0;
+    u_control.ready_delay_max = 0;
+    check_register(REG_PIC_SIZE, 32'h0);
+    write_register(REG_CTRL, 32'h1);
+    check_register(REG_CTRL, 32'h1);
+    write_register(REG_CTRL, 32'h0);
   endtask
 
   // run selection
