// Output row gather and AXI4-Stream

module swi_out_gather
  import swi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BEAT_BITS-1:0]  chain_data,
  input  logic                  chain_valid,

  input  logic                  out_issue,
  input  logic [ROW_BITS-1:0]   out_row,
  input  logic [2:0]            out_complete,
  input  logic [4:0]            out_plane,
  input  logic [4:0]            out_beats,
  input  logic                  out_taint,

  output logic [BEAT_BITS-1:0]  m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast,
  output logic [TUSER_BITS-1:0] m_axis_tuser,

  output logic [31:0]           row_count,
  output logic                  row_done,
  output logic                  gather_busy
);

  localparam logic [3:0] TAINT_WINDOW = 4'd8;

  // Receive flops
  logic [BEAT_BITS-1:0]  recv_data;
  logic                  recv_valid;
  logic                  issue_q;
  logic [ROW_BITS-1:0]   row_q;
  logic [2:0]            complete_q;
  logic [4:0]            plane_q;
  logic [4:0]            beats_q;
  logic                  taint_q;

  // Row tags, one set per buffer
  logic [4:0]            row_last [2];
  logic [TUSER_BITS-1:0] row_user [2];

  // Write side
  logic                  alloc_buf;
  logic                  write_buf;
  logic [1:0]            write_open;
  logic [4:0]            write_count;
  logic [3:0]            issue_age;
  logic                  write_beat;
  logic                  write_final;
  logic [1:0]            fill_now;

  // Read side
  logic [1:0]            filled;
  logic                  read_buf;
  logic [4:0]            read_count;
  logic [1:0]            read_ce;
  logic                  read_want;
  logic                  read_final;
  logic                  read_done;
  logic                  launch;

  // Beat held at a macro output
  logic                  macro_pending;
  logic                  macro_buf;
  logic                  macro_last;
  logic [BEAT_BITS-1:0]  macro_data;
  logic                  macro_next;
  logic                  transfer;

  // Skid buffer
  logic                  out_valid;
  logic [BEAT_BITS-1:0]  out_data;
  logic                  out_last;
  logic [TUSER_BITS-1:0] out_user;
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  skid_data;
  logic                  skid_last;
  logic [TUSER_BITS-1:0] skid_user;
  logic                  out_take;
  logic                  out_next;
  logic                  skid_next;
  logic                  row_sent;
  logic                  row_sent_next;

  // Buffer ports
  logic [1:0]            buffer_we;
  logic [1:0]            buffer_ce;
  logic [5:0]            buffer_addr [2];
  logic [BEAT_BITS-1:0]  buffer_rdata [2];

  // Register the chain and the step tags
  always_ff @(posedge clk) begin
    recv_data <= chain_data;
    row_q <= out_row;
    complete_q <= out_complete;
    plane_q <= out_plane;
    beats_q <= out_beats;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recv_valid <= 1'b0;
      issue_q <= 1'b0;
      taint_q <= 1'b0;
    end else begin
      recv_valid <= chain_valid;
      issue_q <= out_issue;
      taint_q <= out_taint;
    end
  end

  // Allocate a buffer at each output step
  // Buffers are allocated and filled in turn. The beats of the previous row
  // can still arrive after the next step's tags, so the write side moves to
  // the next buffer only when the current one is full.
  always_ff @(posedge clk) begin
    if (issue_q) begin
      row_last[alloc_buf] <= beats_q - 5'd1;
      row_user[alloc_buf] <= {plane_q, taint_q ? 3'b000 : complete_q, row_q};
    end else if (taint_q && issue_age != TAINT_WINDOW) begin
      row_user[~alloc_buf][10:8] <= 3'b000;
    end
  end

  // Count cycles since the last output step
  // A flush clears the completion flags of a row issued up to 8 cycles
  // before it, while that row is still arriving.
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_age <= TAINT_WINDOW;
    else if (issue_q)
      issue_age <= 4'd0;
    else if (issue_age != TAINT_WINDOW)
      issue_age <= issue_age + 4'd1;
  end

  // Write the valid beats in arrival order
  assign write_beat = recv_valid & write_open[write_buf];
  assign write_final = (write_count == row_last[write_buf]);
  assign fill_now[0] = write_beat & write_final & ~write_buf;
  assign fill_now[1] = write_beat & write_final & write_buf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_buf <= 1'b0;
      write_buf <= 1'b0;
      write_open <= 2'b00;
      write_count <= '0;
    end else begin
      if (issue_q) begin
        alloc_buf <= ~alloc_buf;
        write_open[alloc_buf] <= 1'b1;
      end
      if (|fill_now) begin
        write_open[write_buf] <= 1'b0;
        write_buf <= ~write_buf;
        write_count <= '0;
      end else if (write_beat) begin
        write_count <= write_count + 5'd1;
      end
    end
  end

  // Decide the next read launch
  // A launch overwrites the macro output one edge later, so it is allowed
  // only when a beat still held there is sure to move into the skid buffer
  // at that edge. TREADY reaches only this decision, the read enable flops
  // and the output flops; the read counters follow the read enables.
  assign read_final = (read_count == row_last[read_buf]);
  assign read_done = (|read_ce) & read_final;
  assign read_want = (filled[read_buf] | fill_now[read_buf]) & ~read_done;
  assign transfer = macro_pending & ~skid_valid;
  assign out_take = ~out_valid | m_axis_tready;
  assign skid_next = ~out_take & (skid_valid | transfer);
  assign out_next = out_take ? (skid_valid | transfer) : out_valid;
  assign macro_next = (|read_ce) | (macro_pending & ~transfer);
  assign launch = read_want & (~macro_next | ~skid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'b00;
      read_buf <= 1'b0;
      read_count <= '0;
      read_ce <= 2'b00;
    end else begin
      read_ce[0] <= launch & ~read_buf;
      read_ce[1] <= launch & read_buf;
      filled <= filled | fill_now;
      if (read_done) begin
        filled[read_buf] <= 1'b0;
        read_buf <= ~read_buf;
        read_count <= '0;
      end else if (|read_ce) begin
        read_count <= read_count + 5'd1;
      end
    end
  end

  // Row buffers
  assign buffer_we[0] = recv_valid & write_open[0] & ~write_buf;
  assign buffer_we[1] = recv_valid & write_open[1] & write_buf;
  assign buffer_ce = buffer_we | read_ce;
  assign buffer_addr[0] = (write_open[0] & ~write_buf) ? {1'b0, write_count} : {1'b0, read_count};
  assign buffer_addr[1] = (write_open[1] & write_buf) ? {1'b0, write_count} : {1'b0, read_count};

  swi_sram_64x256 u_buffer0 (
    .clk   (clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (recv_data),
    .rdata (buffer_rdata[0])
  );

  swi_sram_64x256 u_buffer1 (
    .clk   (clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (recv_data),
    .rdata (buffer_rdata[1])
  );

  // Track the beat at the macro output
  // The macro keeps its read data until its next access, which serves as the
  // first stage of the output pipeline.
  assign macro_data = macro_buf ? buffer_rdata[1] : buffer_rdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_pending <= 1'b0;
      macro_buf <= 1'b0;
      macro_last <= 1'b0;
    end else if (|read_ce) begin
      macro_pending <= 1'b1;
      macro_buf <= read_ce[1];
      macro_last <= read_final;
    end else if (transfer) begin
      macro_pending <= 1'b0;
    end
  end

  // Skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_next;
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
      out_user <= skid_user;
    end else if (out_take && transfer) begin
      out_data <= macro_data;
      out_last <= macro_last;
      out_user <= row_user[macro_buf];
    end
    if (!out_take && !skid_valid && transfer) begin
      skid_data <= macro_data;
      skid_last <= macro_last;
      skid_user <= row_user[macro_buf];
    end
  end

  // Release the buffer when its last beat has left it
  always_ff @(posedge clk) begin
    if (!rst_n)
      row_done <= 1'b0;
    else
      row_done <= transfer & macro_last;
  end

  // Count the rows sent
  assign row_sent_next = out_valid & out_last & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sent <= 1'b0;
      row_count <= '0;
    end else begin
      row_sent <= row_sent_next;
      row_count <= row_count + {31'd0, row_sent};
    end
  end

  // Keep the clock running while beats are on their way out
  // The sequencer's enable follows the rows that hold a buffer. This flop
  // covers the beats that have left the buffers and the last count update,
  // so the clock never stops with a beat on the port.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_busy <= 1'b0;
    else
      gather_busy <= out_next | skid_next | macro_next | row_sent_next;
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tlast = out_last & m_axis_tvalid;
  assign m_axis_tuser = out_user;

endmodule
