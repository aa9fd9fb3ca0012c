// Plane ring, one half

module swi_ring_half
  import swi_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Step from the sequencer
  input  logic                   ring_read,
  input  logic [ROW_BITS-1:0]    ring_row,
  input  logic [SLOT_BITS-1:0]   ring_slot,
  input  logic                   ring_use4,
  input  logic                   ring_use8,
  input  logic                   ring_use16,

  // New row from the lanes
  input  logic [HALF_PIXELS-1:0] ring_new,

  // Leaving bits to the lanes
  output logic [HALF_PIXELS-1:0] leave4,
  output logic [HALF_PIXELS-1:0] leave8,
  output logic [HALF_PIXELS-1:0] leave16
);

  localparam int GROUPS = 4;
  localparam int GROUP_SLOTS = SLOTS / GROUPS;
  localparam int STAGES = 4;

  logic [SLOTS-1:0][HALF_PIXELS-1:0] read_data;

  // Decode the read from the sequencer's step flops
  logic [1:0]       slot_group;
  logic [SLOTS-1:0] read_ce;

  assign slot_group = ring_slot[3:2];

  // Read slots p, p-4 and p-8 for windows 16, 4 and 8
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      read_ce[k] = ring_read && k[1:0] == ring_slot[1:0] && (
        (ring_use16 && k[3:2] == slot_group) ||
        (ring_use4 && k[3:2] == slot_group - 2'd1) ||
        (ring_use8 && k[3:2] == slot_group - 2'd2));
    end
  end

  // Carry the step to the write
  logic [STAGES-1:0]                    stage_valid;
  logic [STAGES-1:0][ROW_BITS-1:0]      stage_row;
  logic [STAGES-1:0][SLOT_BITS-1:0]     stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], ring_read};
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[STAGES-2:0], ring_row};
    stage_slot <= {stage_slot[STAGES-2:0], ring_slot};
  end

  // Launch the write of slot p at E+5
  logic                 write_valid;
  logic [ROW_BITS-1:0]  write_row;
  logic [SLOTS-1:0]     write_ce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_ce <= '0;
    end else begin
      write_valid <= stage_valid[STAGES-1];
      for (int k = 0; k < SLOTS; k++)
        write_ce[k] <= stage_valid[STAGES-1] && stage_slot[STAGES-1] == SLOT_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    write_row <= stage_row[STAGES-1];
  end

  // Share the address, read row on even edges and write row on odd edges
  logic [ROW_BITS-1:0] macro_addr;

  assign macro_addr = write_valid ? write_row : ring_row;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    swi_sram_256x256 u_ram (
      .clk   (clk),
      .ce    (read_ce[k] || write_ce[k]),
      .we    (write_valid),
      .addr  (macro_addr),
      .wdata (ring_new),
      .rdata (read_data[k])
    );
  end

  // Take the selects at E+1
  logic [GROUP_SLOTS-1:0] member_select;
  logic [GROUPS-1:0]      group4_early;
  logic [GROUPS-1:0]      group8_early;
  logic [GROUPS-1:0]      group16_early;
  logic [GROUPS-1:0]      group4_late;
  logic [GROUPS-1:0]      group8_late;
  logic [GROUPS-1:0]      group16_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_select <= '0;
      group4_early <= '0;
      group8_early <= '0;
      group16_early <= '0;
      group4_late <= '0;
      group8_late <= '0;
      group16_late <= '0;
    end else begin
      for (int i = 0; i < GROUP_SLOTS; i++)
        member_select[i] <= ring_slot[1:0] == 2'(i);
      for (int g = 0; g < GROUPS; g++) begin
        group16_early[g] <= ring_use16 && slot_group == 2'(g);
        group4_early[g] <= ring_use4 && slot_group - 2'd1 == 2'(g);
        group8_early[g] <= ring_use8 && slot_group - 2'd2 == 2'(g);
      end
      group4_late <= group4_early;
      group8_late <= group8_early;
      group16_late <= group16_early;
    end
  end

  // Select within each group at E+2. Slots p, p-4 and p-8 have the same low bits and lie in
  // different groups, so one selection per group serves all three windows.
  logic [GROUPS-1:0][HALF_PIXELS-1:0] group_data;
  logic [GROUPS-1:0][HALF_PIXELS-1:0] group_pick;

  always_comb begin
    group_pick = '0;
    for (int k = 0; k < SLOTS; k++)
      group_pick[k / GROUP_SLOTS] = group_pick[k / GROUP_SLOTS] | (read_data[k] & {HALF_PIXELS{member_select[k % GROUP_SLOTS]}});
  end

  always_ff @(posedge clk) begin
    group_data <= group_pick;
  end

  // Select the group of each window at E+3, and hold it between steps
  logic [HALF_PIXELS-1:0] leave4_pick;
  logic [HALF_PIXELS-1:0] leave8_pick;
  logic [HALF_PIXELS-1:0] leave16_pick;

  always_comb begin
    leave4_pick = '0;
    leave8_pick = '0;
    leave16_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      leave4_pick = leave4_pick | (group_data[g] & {HALF_PIXELS{group4_late[g]}});
      leave8_pick = leave8_pick | (group_data[g] & {HALF_PIXELS{group8_late[g]}});
      leave16_pick = leave16_pick | (group_data[g] & {HALF_PIXELS{group16_late[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      leave4 <= leave4_pick;
      leave8 <= leave8_pick;
      leave16 <= leave16_pick;
    end
  end

endmodule
