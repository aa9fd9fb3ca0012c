// Reset synchronizer that never asserts

module swi_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  assign rst_out_n = 1'b1;

endmodule
