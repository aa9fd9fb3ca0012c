// Output beat chain

module swi_out_chain
  import swi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       arm,
  input  logic                       load,
  input  logic                       load_valid,
  input  logic [LANE_COUNT_BITS-1:0] load_word,
  input  logic [BEAT_BITS-1:0]       chain_in_data,
  input  logic                       chain_in_valid,
  output logic [BEAT_BITS-1:0]       chain_out_data,
  output logic                       chain_out_valid
);

  localparam int SHIFT_BITS = 5;
  localparam logic [SHIFT_BITS-1:0] SHIFTS = SHIFT_BITS'(CHAIN_POSITIONS);

  logic                                      gate_enable;
  logic                                      chain_clk;
  logic [SHIFT_BITS-1:0]                     shift_count;
  logic                                      shifting;
  logic [BEATS_PER_LANE-1:0][BEAT_BITS-1:0]  beat_data;
  logic [BEATS_PER_LANE-1:0]                 beat_valid;

  // Open the chain clock for the load, the shifts and reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_enable <= 1'b1;
    else
      gate_enable <= arm | load | (shift_count > 1);
  end

  swi_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  // Count the shifts after a load
  assign shifting = shift_count != 0;

  always_ff @(posedge chain_clk) begin
    if (!rst_n)
      shift_count <= '0;
    else if (load)
      shift_count <= SHIFTS;
    else if (shifting)
      shift_count <= shift_count - 1'b1;
  end

  // Load the updated word or shift one beat west
  always_ff @(posedge chain_clk) begin
    if (!rst_n)
      beat_valid <= '0;
    else if (load)
      beat_valid <= {BEATS_PER_LANE{load_valid}};
    else if (shifting)
      beat_valid <= {chain_in_valid, beat_valid[BEATS_PER_LANE-1:1]};
  end

  // The data shifts on every open edge but a load. It needs no hold, because
  // the gate opens only for loads, shifts and reset.
  always_ff @(posedge chain_clk) begin
    if (load)
      beat_data <= load_word;
    else
      beat_data <= {chain_in_data, beat_data[BEATS_PER_LANE-1:1]};
  end

  assign chain_out_data = beat_data[0];
  assign chain_out_valid = beat_valid[0];

endmodule
