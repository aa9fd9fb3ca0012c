// Rorqual-SWI shared sizes

package swi_pkg;

  // Sizing parameter: pixels that one lane handles in one row step
  localparam int LANE_PIXELS_PER_STEP = 64;

  // Array and lane geometry
  localparam int LANES = 8;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int LANE_PIXELS = LANE_PIXELS_PER_STEP;
  localparam int HALF_LANES = LANES / 2;
  localparam int HALF_PIXELS = HALF_LANES * LANE_PIXELS;

  // Per-pixel counter word: count4 [2:0], count8 [6:3], count16 [11:7]
  localparam int COUNT_BITS = 12;
  localparam int LANE_COUNT_BITS = LANE_PIXELS * COUNT_BITS;
  localparam int COUNTER_MACROS = LANE_COUNT_BITS / 128;

  // Sensor bus
  localparam int SRX_DATA_BITS = 32;
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_PTR_BITS = 6;

  // Output stream
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_LANE = LANE_COUNT_BITS / BEAT_BITS;
  localparam int CHAIN_POSITIONS = LANES * BEATS_PER_LANE;
  localparam int TUSER_BITS = 16;

  // Scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // Output order: row r leaves in the plane whose window offset q has f(q) == r mod 16
  function automatic logic [3:0] out_phase(input logic [3:0] q);
    if (q[3])
      out_phase = 4'd15 - {q[2:0], 1'b0};
    else
      out_phase = {q[2:0], 1'b0};
  endfunction

endpackage
