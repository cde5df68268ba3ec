module mbr_fetch_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import mbr_bench_pkg::*;

  typedef struct {
    int unsigned address;
    longint due;
    int error_beat;
  } request_t;

  // knobs, set by the test
  int ready_percent = 100;
  int latency_min = 60;
  int latency_max = 100;
  int gap_percent = 0;
  int error_next = 0;
  int error_beat = 1;
  int error_address [int unsigned];

  // what the design asked for
  int unsigned requests [$];
  int requests_total = 0;
  int errors_sent = 0;
  int unsigned first_error_address = 0;

  mbr_random rng = new(64'h5EED_0F_FE7C);
  request_t pending [$];
  longint cycle = 0;
  int beat = 0;
  bit held_arvalid = 1'b0;
  logic [31:0] held_araddr = '0;

  function automatic void seed(input int value);
    rng = new(64'hFE7C_0000_0000 + 64'(value));
  endfunction

  function automatic void fill_beat(input request_t request, input int index);
    for (int i = 0; i < 16; i++) rdata[8 * i +: 8] <= frame_byte(request.address + 32'(16 * index + i));
    rresp <= (request.error_beat == index || request.error_beat == 2) ? 2'b10 : 2'b00;
    rlast <= (index == 1);
  endfunction

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  // every outstanding fill is dropped with the core reset, as the fabric port is reset with it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      pending.delete();
      beat = 0;
      held_arvalid = 1'b0;
    end else begin
      cycle++;

      // address channel
      if (held_arvalid && (!arvalid || araddr != held_araddr)) begin
        report_error($sformatf("m_axi_arvalid or m_axi_araddr changed before m_axi_arready (address %h)", held_araddr));
      end
      held_arvalid = arvalid && !arready;
      held_araddr = araddr;
      if (arvalid && arready) begin
        request_t request;
        if (araddr[4:0] != 5'd0) report_error($sformatf("m_axi_araddr %h is not 32-byte aligned", araddr));
        if (arlen != 8'd1) report_error($sformatf("m_axi_arlen is %0d at address %h, not 1", arlen, araddr));
        request.address = araddr;
        request.due = cycle + longint'(rng.range(latency_min, latency_max));
        if (pending.size() > 0 && request.due < pending[$].due) request.due = pending[$].due;
        request.error_beat = -1;
        if (error_next > 0) begin
          request.error_beat = error_beat;
          error_next--;
        end else if (error_address.exists(araddr)) begin
          request.error_beat = error_address[araddr];
          error_address.delete(araddr);
        end
        if (request.error_beat >= 0) begin
          if (errors_sent == 0) first_error_address = araddr;
          errors_sent++;
        end
        pending.push_back(request);
        requests.push_back(araddr);
        requests_total++;
      end
      arready <= rng.chance(ready_percent);

      // data channel, in order, two beats a request
      if (rvalid && rready) begin
        if (beat == 1) begin
          void'(pending.pop_front());
          beat = 0;
        end else begin
          beat = 1;
        end
      end
      if (rvalid && !rready) begin
        rvalid <= 1'b1;
      end else if (pending.size() > 0 && pending[0].due <= cycle && !rng.chance(gap_percent)) begin
        rvalid <= 1'b1;
        fill_beat(pending[0], beat);
      end else begin
        rvalid <= 1'b0;
        rdata <= {rng.next(), rng.next()};
        rlast <= 1'b0;
      end
    end
  end

  // ready in the first cycle after the reset ends
  always @(posedge rst_n) arready <= 1'b1;

endmodule
