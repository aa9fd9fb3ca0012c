// Row FIFO between the sensor and core clocks

module swi_row_fifo
  import swi_pkg::*;
(
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     push,
  input  logic [LANE_PIXELS+1:0]   push_word,
  output logic                     full,

  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_flush_n,
  input  logic                     pop,
  output logic [FIFO_PTR_BITS-1:0] write_count,
  output logic [FIFO_PTR_BITS-1:0] read_pointer,
  output logic [3:0]               entry_ready,
  output logic [3:0]               entry_start,
  output logic [3:0]               entry_lost,
  output logic [LANE_PIXELS-1:0]   head_data
);

  localparam int INDEX_BITS = FIFO_PTR_BITS - 1;

  logic [FIFO_DEPTH-1:0][LANE_PIXELS+1:0] storage;
  logic [FIFO_PTR_BITS-1:0]               write_pointer;
  logic [FIFO_PTR_BITS-1:0]               write_next;
  logic [FIFO_PTR_BITS-1:0]               write_gray;
  logic [FIFO_PTR_BITS-1:0]               read_gray_sync;
  logic [FIFO_PTR_BITS-1:0]               read_next;
  logic [FIFO_PTR_BITS-1:0]               read_gray;
  logic [FIFO_DEPTH-1:0]                  read_select;
  logic [FIFO_PTR_BITS-1:0]               write_gray_sync;
  logic [FIFO_PTR_BITS-1:0]               write_sync_binary;
  logic [FIFO_PTR_BITS-1:0]               fill;
  logic                                   flushing;

  // Write the row into its entry at the falling edge that ends it
  always_ff @(negedge write_clk) begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry))
        storage[entry] <= push_word;
    end
  end

  // Advance the write pointer
  assign write_next = write_pointer + 1'b1;

  always_ff @(negedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Compare with the read pointer in Gray code
  swi_sync #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_read_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign full = write_gray == {~read_gray_sync[FIFO_PTR_BITS-1:FIFO_PTR_BITS-2], read_gray_sync[FIFO_PTR_BITS-3:0]};

  // Advance the read pointer, held at 0 while either side is in reset
  assign flushing = !read_rst_n || !read_flush_n;
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (flushing) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= FIFO_DEPTH'(1);
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
    end
  end

  // Count the rows written
  swi_sync #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_write_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < FIFO_PTR_BITS; bit_index++)
      write_sync_binary[bit_index] = ^(write_gray_sync >> bit_index);
  end

  assign write_count = flushing ? '0 : write_sync_binary;
  assign fill = write_count - read_pointer;

  // Mark the entries known to be written
  assign entry_ready[0] = !flushing && write_gray_sync != read_gray;
  assign entry_ready[1] = !flushing && fill > 1;
  assign entry_ready[2] = !flushing && fill > 2;
  assign entry_ready[3] = !flushing && fill > 3;

  // Read the head row and the flags of the next four entries. A one-hot copy
  // of the read pointer selects them, to keep the wide multiplexer shallow.
  always_comb begin
    head_data = '0;
    entry_start = '0;
    entry_lost = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      head_data = head_data | ({LANE_PIXELS{read_select[entry]}} & storage[entry][LANE_PIXELS-1:0]);
      for (int offset = 0; offset < 4; offset++) begin
        entry_start[offset] = entry_start[offset] | (read_select[entry] & storage[(entry + offset) % FIFO_DEPTH][LANE_PIXELS]);
        entry_lost[offset] = entry_lost[offset] | (read_select[entry] & storage[(entry + offset) % FIFO_DEPTH][LANE_PIXELS+1]);
      end
    end
  end

endmodule
