module mbr_axil_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import mbr_bench_pkg::*;

  localparam int ABORTED = -1;
  localparam int PATIENCE = 2000;

  // channel skew and response back-pressure, in cfg_clk cycles
  int skew_max = 0;
  int ready_delay_min = 0;
  int ready_delay_max = 0;

  mbr_random rng = new(64'hA8_11);
  int writes_issued = 0;
  int writes_answered = 0;
  bit held_b = 1'b0;
  bit held_r = 1'b0;
  logic [1:0] held_bresp;
  logic [31:0] held_rdata;
  logic [1:0] held_rresp;

  function automatic void seed(input int value);
    rng = new(64'hA811_0000_0000 + 64'(value));
  endfunction

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // the master is reset with the control domain and drops what it had in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      bready <= 1'b0;
      arvalid <= 1'b0;
      rready <= 1'b0;
      held_b = 1'b0;
      held_r = 1'b0;
      writes_issued = 0;
      writes_answered = 0;
    end else begin
      if (held_b && (!bvalid || bresp !== held_bresp)) report_error("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
      if (held_r && (!rvalid || rdata !== held_rdata || rresp !== held_rresp)) begin
        report_error("s_axil_rvalid, s_axil_rdata or s_axil_rresp changed before s_axil_rready");
      end
      held_b = bvalid && !bready;
      held_bresp = bresp;
      held_r = rvalid && !rready;
      held_rdata = rdata;
      held_rresp = rresp;
    end
  end

  // the tasks drive only while the clock is low, so that the slave samples each rising edge before anything moves
  function automatic bit expired(inout int waited, input string what);
    waited++;
    if (waited == PATIENCE) report_error($sformatf("AXI4-Lite %s: no handshake in %0d cfg_clk cycles", what, PATIENCE));
    return waited >= PATIENCE;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output int response, output real accepted);
    int address_wait;
    int data_wait;
    int skew;
    bit address_done;
    bit data_done;
    int delay;
    int ticket;
    bit turn;
    int waited;
    skew = rng.range(-skew_max, skew_max);
    address_wait = (skew > 0) ? skew : 0;
    data_wait = (skew < 0) ? -skew : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = ABORTED;
    accepted = -1;
    if (clk) @(negedge clk or negedge rst_n);
    if (!rst_n) return;

    while (!(address_done && data_done)) begin
      if (!address_done && !awvalid && address_wait == 0) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (!data_done && !wvalid && data_wait == 0) begin
        wvalid = 1'b1;
        wdata = value;
        wstrb = strobe;
      end
      @(posedge clk or negedge rst_n);
      if (!rst_n) return;
      if (awvalid && awready) address_done = 1'b1;
      if (wvalid && wready) data_done = 1'b1;
      accepted = $realtime;
      if (expired(waited, $sformatf("write address or data at %h", address))) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      @(negedge clk or negedge rst_n);
      if (!rst_n) return;
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
    end

    // responses come in order, so a second write issued behind a waiting response takes the next one
    ticket = writes_issued;
    writes_issued++;
    delay = rng.range(ready_delay_min, ready_delay_max);
    waited = 0;
    forever begin
      turn = (writes_answered == ticket);
      if (delay == 0 && turn) bready = 1'b1;
      @(posedge clk or negedge rst_n);
      if (!rst_n) return;
      if (bvalid && bready && turn) begin
        response = int'(bresp);
        writes_answered++;
        @(negedge clk or negedge rst_n);
        bready = 1'b0;
        return;
      end
      if (delay > 0) delay--;
      if (expired(waited, $sformatf("write response at %h", address))) begin
        bready = 1'b0;
        return;
      end
      @(negedge clk or negedge rst_n);
      if (!rst_n) return;
    end
  endtask

  // two writes whose data beats go ahead of both addresses, where the slave may hold the second beat back
  task automatic write_data_ahead(input logic [11:0] first_address, input logic [31:0] first_value,
                                  input logic [11:0] second_address, input logic [31:0] second_value,
                                  output int first_response, output int second_response);
    int data_sent;
    int address_sent;
    int answered;
    int wait_cycles;
    int waited;
    first_response = ABORTED;
    second_response = ABORTED;
    data_sent = 0;
    address_sent = 0;
    answered = 0;
    wait_cycles = 0;
    waited = 0;
    if (clk) @(negedge clk or negedge rst_n);
    if (!rst_n) return;
    wvalid = 1'b1;
    wdata = first_value;
    wstrb = 4'hF;
    bready = 1'b1;
    while (answered < 2) begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) return;
      if (wvalid && wready) data_sent++;
      if (awvalid && awready) address_sent++;
      if (bvalid && bready) begin
        if (answered == 0) first_response = int'(bresp);
        else second_response = int'(bresp);
        answered++;
      end
      if (data_sent > 0) wait_cycles++;
      if (expired(waited, "writes with data ahead")) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      @(negedge clk or negedge rst_n);
      if (!rst_n) return;
      wvalid = (data_sent < 2);
      wdata = (data_sent == 0) ? first_value : second_value;
      awvalid = (address_sent < 2) && wait_cycles > 4;
      awaddr = (address_sent == 0) ? first_address : second_address;
    end
    bready = 1'b0;
  endtask

  // a write's data beat offered with no address; returns once the slave takes it
  task automatic write_data_only(input logic [31:0] value, input logic [3:0] strobe, output real accepted);
    int waited;
    accepted = -1;
    waited = 0;
    if (clk) @(negedge clk or negedge rst_n);
    if (!rst_n) return;
    wvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) return;
      if (wvalid && wready) begin
        accepted = $realtime;
        @(negedge clk or negedge rst_n);
        wvalid = 1'b0;
        return;
      end
      if (expired(waited, "write data with no address")) begin
        wvalid = 1'b0;
        return;
      end
      @(negedge clk or negedge rst_n);
      if (!rst_n) return;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output int response,
                      output real accepted);
    int delay;
    int waited;
    response = ABORTED;
    accepted = -1;
    value = '0;
    waited = 0;
    if (clk) @(negedge clk or negedge rst_n);
    if (!rst_n) return;
    arvalid = 1'b1;
    araddr = address;
    forever begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) return;
      if (arvalid && arready) begin
        accepted = $realtime;
        @(negedge clk or negedge rst_n);
        arvalid = 1'b0;
        if (!rst_n) return;
        break;
      end
      if (expired(waited, $sformatf("read address at %h", address))) begin
        @(negedge clk or negedge rst_n);
        arvalid = 1'b0;
        return;
      end
      @(negedge clk or negedge rst_n);
      if (!rst_n) return;
    end

    delay = rng.range(ready_delay_min, ready_delay_max);
    waited = 0;
    forever begin
      if (delay == 0) rready = 1'b1;
      @(posedge clk or negedge rst_n);
      if (!rst_n) return;
      if (rvalid && rready) begin
        value = rdata;
        response = int'(rresp);
        @(negedge clk or negedge rst_n);
        rready = 1'b0;
        return;
      end
      if (delay > 0) delay--;
      if (expired(waited, $sformatf("read data at %h", address))) begin
        rready = 1'b0;
        return;
      end
      @(negedge clk or negedge rst_n);
      if (!rst_n) return;
    end
  endtask

endmodule
