module mbr_csr (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [11:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  irq,

  output logic [15:0]           csr_pic_size,
  output logic [1:0][15:5]      csr_stride,
  output logic [3:0][2:0][31:5] csr_ref_base,
  output logic                  err_clear,
  input  logic                  err_clear_ack,

  input  logic                  core_in_reset,
  input  logic                  rd_err,
  input  logic [31:0]           err_addr,
  input  logic                  busy,
  input  logic [31:0]           mb_count
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_5201;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_ADDR = 12'h00C;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h010;
  localparam logic [11:0] ADDR_STRIDE = 12'h014;
  localparam logic [11:0] ADDR_MB_COUNT = 12'h018;

  logic irq_en;

  // write address and data holding
  logic       aw_full;
  logic [11:0] aw_addr;
  logic       w_full;
  logic [31:0] w_data;
  logic [3:0] w_strb;
  logic       write_go;
  logic       aw_addr_clk;
  logic       w_clk;

  assign s_axil_awready = !aw_full;
  assign s_axil_wready = !w_full;
  assign write_go = aw_full && w_full && (!s_axil_bvalid || s_axil_bready);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      if (s_axil_awvalid && !aw_full) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      if (s_axil_wvalid && !w_full) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
    end
  end

  mbr_clock_gate u_aw_addr_gate (
    .clk     (clk),
    .en      (!aw_full),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (aw_addr_clk)
  );

  always_ff @(posedge aw_addr_clk) begin
    aw_addr <= s_axil_awaddr;
  end

  mbr_clock_gate u_w_gate (
    .clk     (clk),
    .en      (!w_full),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
  end

  // write decode, with unaligned addresses unmapped
  logic       write_ref;
  logic [1:0] write_ref_slot;
  logic [1:0] write_ref_plane;
  logic       write_mapped;
  logic       write_clear;
  logic       write_refused;

  assign write_ref_slot = aw_addr[5:4] - 2'd2;
  assign write_ref_plane = aw_addr[3:2];
  assign write_ref = aw_addr >= 12'h020 && aw_addr < 12'h060 && write_ref_plane != 2'd3 && aw_addr[1:0] == 2'd0;
  assign write_mapped = (aw_addr <= ADDR_MB_COUNT && aw_addr[1:0] == 2'd0) || write_ref;
  assign write_clear = aw_addr == ADDR_STATUS && w_strb[0] && w_data[0];

  // clearing the sticky error needs the core
  assign write_refused = write_clear && core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= (write_mapped && !write_refused) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // control bit and the 3-bit lanes, on the ungated clock
  logic [1:0][7:5]      stride_low;
  logic [3:0][2:0][7:5] ref_base_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_en <= 1'b0;
      stride_low <= '0;
      ref_base_low <= '0;
    end else if (write_go) begin
      if (aw_addr == ADDR_CTRL && w_strb[0]) begin
        irq_en <= w_data[0];
      end
      if (aw_addr == ADDR_STRIDE) begin
        if (w_strb[0]) begin
          stride_low[0] <= w_data[7:5];
        end
        if (w_strb[2]) begin
          stride_low[1] <= w_data[23:21];
        end
      end
      if (write_ref && w_strb[0]) begin
        ref_base_low[write_ref_slot][write_ref_plane] <= w_data[7:5];
      end
    end
  end

  // byte lanes, each gated by its write strobe
  logic pic_size_write;
  logic stride_write;

  assign pic_size_write = write_go && aw_addr == ADDR_PIC_SIZE;
  assign stride_write = write_go && aw_addr == ADDR_STRIDE;

  for (genvar b = 0; b < 2; b++) begin : g_pic_size
    logic       lane_clk;
    logic [7:0] lane_value;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (pic_size_write && w_strb[b]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        lane_value <= '0;
      end else begin
        lane_value <= w_data[8*b +: 8];
      end
    end

    assign csr_pic_size[8*b +: 8] = lane_value;
  end

  for (genvar t = 0; t < 2; t++) begin : g_stride
    logic       lane_clk;
    logic [7:0] lane_value;

    mbr_clock_gate u_gate (
      .clk     (clk),
      .en      (stride_write && w_strb[2*t + 1]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        lane_value <= '0;
      end else begin
        lane_value <= w_data[16*t + 8 +: 8];
      end
    end

    assign csr_stride[t] = {lane_value, stride_low[t]};
  end

  for (genvar r = 0; r < 4; r++) begin : g_ref_base
    for (genvar p = 0; p < 3; p++) begin : g_plane
      logic [31:8] plane_high;

      for (genvar b = 1; b < 4; b++) begin : g_byte
        logic       lane_clk;
        logic [7:0] lane_value;

        mbr_clock_gate u_gate (
          .clk     (clk),
          .en      (write_go && write_ref && write_ref_slot == 2'(r) && write_ref_plane == 2'(p) && w_strb[b]),
          .rst     (rst),
          .test_en (scan_en),
          .gclk    (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
          if (rst) begin
            lane_value <= '0;
          end else begin
            lane_value <= w_data[8*b +: 8];
          end
        end

        assign plane_high[8*b +: 8] = lane_value;
      end

      assign csr_ref_base[r][p] = {plane_high, ref_base_low[r][p]};
    end
  end

  // restart the clear request from the core's acknowledge in reset, so that
  // a control reset alone does not clear the sticky error in the core
  always_ff @(posedge clk) begin
    if (rst) begin
      err_clear <= core_in_reset ? 1'b0 : err_clear_ack;
    end else if (write_go && write_clear && !core_in_reset) begin
      err_clear <= !err_clear;
    end
  end

  // read
  logic        read_take;
  logic [11:0] ar_addr;
  logic [1:0]  read_ref_slot;
  logic [1:0]  read_ref_plane;
  logic        read_ref;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axil_arready = !s_axil_rvalid;
  assign read_take = s_axil_arvalid && !s_axil_rvalid;
  assign ar_addr = s_axil_araddr;
  assign read_ref_slot = ar_addr[5:4] - 2'd2;
  assign read_ref_plane = ar_addr[3:2];
  assign read_ref = ar_addr >= 12'h020 && ar_addr < 12'h060 && read_ref_plane != 2'd3 && ar_addr[1:0] == 2'd0;
  assign read_mapped = (ar_addr <= ADDR_MB_COUNT && ar_addr[1:0] == 2'd0) || read_ref;

  always_comb begin
    read_value = '0;
    case (ar_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, irq_en};
      ADDR_STATUS: read_value = {29'd0, busy, core_in_reset, rd_err};
      ADDR_ERR_ADDR: read_value = err_addr;
      ADDR_PIC_SIZE: read_value = {16'd0, csr_pic_size};
      ADDR_STRIDE: read_value = {csr_stride[1], 5'd0, csr_stride[0], 5'd0};
      ADDR_MB_COUNT: read_value = mb_count;
      default: begin
        if (read_ref) begin
          read_value = {csr_ref_base[read_ref_slot][read_ref_plane], 5'd0};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_take) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_en && rd_err;
    end
  end

endmodule
