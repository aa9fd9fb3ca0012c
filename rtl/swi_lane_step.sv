// Counter read-modify-write

module swi_lane_step
  import swi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       read_launch,
  input  logic [ROW_BITS-1:0]        read_row,
  input  logic                       read_first,
  input  logic                       write_launch,
  input  logic                       head_load,
  input  logic [LANE_PIXELS-1:0]     head_data,
  input  logic [LANE_PIXELS-1:0]     ring_leave4,
  input  logic [LANE_PIXELS-1:0]     ring_leave8,
  input  logic [LANE_PIXELS-1:0]     ring_leave16,
  output logic [LANE_PIXELS-1:0]     ring_new,
  output logic                       counter_ce,
  output logic                       counter_we,
  output logic [ROW_BITS-1:0]        counter_addr,
  input  logic [LANE_COUNT_BITS-1:0] counter_rdata,
  output logic [LANE_COUNT_BITS-1:0] update_word
);

  logic [LANE_PIXELS-1:0]      head_row;
  logic [LANE_PIXELS-1:0]      new_bits;
  logic [2:0][ROW_BITS-1:0]    row_stage;
  logic [1:0]                  first_stage;
  logic [LANE_COUNT_BITS-1:0]  read_word;
  logic [LANE_PIXELS-1:0]      leave4;
  logic [LANE_PIXELS-1:0]      leave8;
  logic [LANE_PIXELS-1:0]      leave16;

  // Take the head row
  always_ff @(posedge clk) begin
    if (head_load)
      head_row <= head_data;
  end

  // Carry the new bits to the ring and the update
  always_ff @(posedge clk) begin
    ring_new <= head_row;
    new_bits <= ring_new;
  end

  // Carry the row and the restart flag to the write launch
  always_ff @(posedge clk) begin
    row_stage <= {row_stage[1:0], read_row};
    first_stage <= {first_stage[0], read_first};
  end

  // Launch the counter read at E+3 and the write-back at E+6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_ce <= 1'b0;
      counter_we <= 1'b0;
    end else begin
      counter_ce <= read_launch | write_launch;
      counter_we <= write_launch;
    end
  end

  always_ff @(posedge clk) begin
    counter_addr <= write_launch ? row_stage[2] : read_row;
  end

  // Take the read word, as 0 in the first plane after a restart. The clear
  // sits here and not in the update, because the macro output leaves this
  // stage time for the wide fanout of the flag.
  always_ff @(posedge clk) begin
    if (first_stage[1])
      read_word <= '0;
    else
      read_word <= counter_rdata;
  end

  // Take the leaving bits
  always_ff @(posedge clk) begin
    leave4 <= ring_leave4;
    leave8 <= ring_leave8;
    leave16 <= ring_leave16;
  end

  // Update the three window counts of each pixel
  for (genvar pixel = 0; pixel < LANE_PIXELS; pixel++) begin : gen_pixel
    localparam int BASE = COUNT_BITS * pixel;

    always_ff @(posedge clk) begin
      update_word[BASE+2:BASE] <= read_word[BASE+2:BASE] + {2'b00, new_bits[pixel]} - {2'b00, leave4[pixel]};
      update_word[BASE+6:BASE+3] <= read_word[BASE+6:BASE+3] + {3'b000, new_bits[pixel]} - {3'b000, leave8[pixel]};
      update_word[BASE+11:BASE+7] <= read_word[BASE+11:BASE+7] + {4'b0000, new_bits[pixel]} - {4'b0000, leave16[pixel]};
    end
  end

endmodule
