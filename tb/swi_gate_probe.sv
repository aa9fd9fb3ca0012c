// Clock gate edge probe

module swi_gate_probe (
  input logic GCLK
);

  int gate = -1;

  function automatic bit has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  // Name the gate from its place: lane step gates 0 to 7, lane chain gates
  // 8 to 15, then the west ring, the east ring and the gather
  function automatic int gate_index(string path);
    int lane = -1;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= 8'h30 && path[i + 6] <= 8'h37)
        lane = path[i + 6] - 8'h30;
    if (has(path, "u_gate_ring_west")) return 16;
    if (has(path, "u_gate_ring_east")) return 17;
    if (has(path, "u_gate_gather")) return 18;
    if (lane >= 0 && has(path, "u_chain")) return 8 + lane;
    if (lane >= 0) return lane;
    return -1;
  endfunction

  initial begin
    gate = gate_index($sformatf("%m"));
    if (gate < 0) begin
      rorqual_swi_tb.gate_strays++;
      $display("BENCH FAIL clock gate probe at %m names no known gate");
    end else begin
      rorqual_swi_tb.gate_probes[gate]++;
    end
  end

  always @(posedge GCLK)
    if (gate >= 0) rorqual_swi_tb.gate_edges[gate]++;

endmodule

bind ICGx1_ASAP7_75t_R swi_gate_probe u_edge_probe (.GCLK (GCLK));
