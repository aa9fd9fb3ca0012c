// AXI4-Lite control and status registers

module swi_cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ctrl_run,
  output logic [7:0]  roi_lanes,
  output logic [17:0] err_clear,
  output logic        parity_clear,
  output logic        stall_clear,

  input  logic        status_run,
  input  logic        status_align,
  input  logic        status_full,
  input  logic [7:0]  status_roi,
  input  logic [17:0] err_status,
  input  logic [15:0] parity_count,
  input  logic [31:0] step_count,
  input  logic [31:0] row_count,
  input  logic [31:0] stall_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5357_4901;

  // Register word offsets
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_ROI_LANES = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_ERR = 4'd4;
  localparam logic [3:0] REG_PARITY_COUNT = 4'd5;
  localparam logic [3:0] REG_STEP_COUNT = 4'd6;
  localparam logic [3:0] REG_ROW_COUNT = 4'd7;
  localparam logic [3:0] REG_STALL_COUNT = 4'd8;

  logic        core_ready;
  logic        port_enable;

  logic        write_accept;
  logic [11:2] write_addr;
  logic [17:0] write_data;
  logic [2:0]  write_strb;
  logic        write_start;
  logic        write_fire;
  logic [3:0]  write_index;
  logic        write_mapped;
  logic        write_okay;
  logic [17:0] write_bits;
  logic        bvalid_q;
  logic        bresp_error;

  logic        read_accept;
  logic [11:2] read_addr;
  logic        read_start;
  logic        read_fire;
  logic [3:0]  read_index;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        rvalid_q;
  logic        rresp_error;
  logic [31:0] rdata_q;

  // Hold the handshakes while either domain is in reset
  // CFG_CLK stops while the core is in reset, so the core reset is brought
  // into this domain by its own synchronizer, which asserts without a clock
  // and gates the outputs at once. Gating with a core-domain flop instead
  // would put a core-clock path on the CFG_CLK ports.
  swi_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_ready)
  );

  assign port_enable = rst_n & core_ready;

  // Write channel
  // A write is taken in two steps. The cycle that sees AW and W together
  // raises both ready flops, and the next edge completes the transfer from
  // the address and data flops, so the ready outputs come from flops and the
  // decode never starts at a port.
  assign write_start = s_axil_awvalid & s_axil_wvalid & ~write_accept & ~bvalid_q;
  assign write_fire = write_accept & port_enable & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (!write_accept) begin
      write_addr <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata[17:0];
      write_strb <= s_axil_wstrb[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accept <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      write_accept <= write_start;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_error <= ~write_okay;
      end else if (bvalid_q && s_axil_bready && port_enable) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // Decode the write
  assign write_index = write_addr[5:2];
  assign write_mapped = (write_addr[11:6] == '0);
  assign write_bits = write_data & {{2{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  always_comb begin
    case (write_index)
      REG_CTRL,
      REG_ROI_LANES,
      REG_ERR,
      REG_PARITY_COUNT,
      REG_STALL_COUNT:
        write_okay = write_mapped;
      default:
        write_okay = 1'b0;
    endcase
  end

  // Update the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      roi_lanes <= 8'hFF;
      err_clear <= '0;
      parity_clear <= 1'b0;
      stall_clear <= 1'b0;
    end else begin
      if (write_fire && write_mapped && write_index == REG_CTRL && write_strb[0])
        ctrl_run <= write_data[0];
      if (write_fire && write_mapped && write_index == REG_ROI_LANES && write_strb[0])
        roi_lanes <= write_data[7:0];
      if (write_fire && write_mapped && write_index == REG_ERR)
        err_clear <= write_bits;
      else
        err_clear <= '0;
      parity_clear <= write_fire & write_mapped & (write_index == REG_PARITY_COUNT) & (|write_strb[1:0]);
      stall_clear <= write_fire & write_mapped & (write_index == REG_STALL_COUNT) & (|write_strb[1:0]);
    end
  end

  // Read channel
  assign read_start = s_axil_arvalid & ~read_accept & ~rvalid_q;
  assign read_fire = read_accept & port_enable & s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (!read_accept)
      read_addr <= s_axil_araddr[11:2];
  end

  // Select the read data
  assign read_index = read_addr[5:2];
  assign read_mapped = (read_addr[11:6] == '0) && (read_index <= REG_STALL_COUNT);

  always_comb begin
    case (read_index)
      REG_ID:
        read_value = BLOCK_ID;
      REG_CTRL:
        read_value = {31'd0, ctrl_run};
      REG_ROI_LANES:
        read_value = {24'd0, roi_lanes};
      REG_STATUS:
        read_value = {16'd0, status_roi, 5'd0, status_full, status_align, status_run};
      REG_ERR:
        read_value = {14'd0, err_status};
      REG_PARITY_COUNT:
        read_value = {16'd0, parity_count};
      REG_STEP_COUNT:
        read_value = step_count;
      REG_ROW_COUNT:
        read_value = row_count;
      REG_STALL_COUNT:
        read_value = stall_count;
      default:
        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_accept <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error <= 1'b0;
      rdata_q <= '0;
    end else begin
      read_accept <= read_start;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rresp_error <= ~read_mapped;
        rdata_q <= read_mapped ? read_value : 32'd0;
      end else if (rvalid_q && s_axil_rready && port_enable) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Drive the ports
  assign s_axil_awready = write_accept & port_enable;
  assign s_axil_wready = write_accept & port_enable;
  assign s_axil_bvalid = bvalid_q & port_enable;
  assign s_axil_arready = read_accept & port_enable;
  assign s_axil_rvalid = rvalid_q & port_enable;
  assign s_axil_rdata = rdata_q;

  // Respond OKAY (00) or SLVERR (10), and 00 while no response is valid
  assign s_axil_bresp = {bresp_error & s_axil_bvalid, 1'b0};
  assign s_axil_rresp = {rresp_error & s_axil_rvalid, 1'b0};

endmodule
