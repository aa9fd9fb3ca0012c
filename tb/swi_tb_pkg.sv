// Rorqual-SWI bench model

package swi_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_ROI       = 12'h008;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_ERR       = 12'h010;
  localparam logic [11:0] REG_PARITY    = 12'h014;
  localparam logic [11:0] REG_STEPS     = 12'h018;
  localparam logic [11:0] REG_ROWS      = 12'h01C;
  localparam logic [31:0] ID_VALUE      = 32'h5357_4901;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ERR fields
  localparam logic [31:0] ERR_OVERFLOW = 32'h0000_00FF;
  localparam logic [31:0] ERR_LENGTH   = 32'h0000_FF00;
  localparam logic [31:0] ERR_ALIGN    = 32'h0001_0000;
  localparam logic [31:0] ERR_SKEW     = 32'h0002_0000;

  localparam int ROWS = 256;
  localparam int LANES = 8;
  localparam int BEATS_PER_LANE = 3;
  localparam int WORD_BITS = 768;

  typedef logic [WORD_BITS-1:0] word_t;

  // Output order: row r leaves in the plane whose window offset q has f(q) = r mod 16
  function automatic int out_row_phase(int q);
    return (q < 8) ? 2 * q : 31 - 2 * q;
  endfunction

  function automatic int out_plane_phase(int r);
    for (int q = 0; q < 16; q++)
      if (out_row_phase(q) == r % 16)
        return q;
    return -1;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Sensor bits of one lane row; plane id selects the density, so windows see full and empty pixels
  function automatic logic [63:0] row_bits(int plane, int row, int lane);
    logic [63:0] seed;
    logic [63:0] a;
    logic [63:0] b;
    seed = {plane[31:0], 8'(lane), 8'(row), 16'h5a3c};
    a = mix64(seed);
    b = mix64(a ^ 64'h2545_F491_4F6C_DD1D);
    case (plane % 13)
      4:       return '1;
      9:       return '0;
      2, 11:   return a | b | mix64(b);
      6:       return a & b;
      default: return a;
    endcase
  endfunction

  function automatic logic even_parity(logic [31:0] data);
    return ^data;
  endfunction

  // Counter word of one lane row after the step of plane p, windows restarted at plane start
  function automatic word_t expected_word(int start, int p, int row, int lane);
    word_t word;
    logic [4:0] c16 [64];
    logic [3:0] c8 [64];
    logic [2:0] c4 [64];
    logic [63:0] bits;
    int first;
    for (int i = 0; i < 64; i++) begin
      c16[i] = 0;
      c8[i] = 0;
      c4[i] = 0;
    end
    first = (p - 15 > start) ? p - 15 : start;
    for (int j = first; j <= p; j++) begin
      bits = row_bits(j, row, lane);
      for (int i = 0; i < 64; i++)
        if (bits[i]) begin
          c16[i]++;
          if (p - j < 8) c8[i]++;
          if (p - j < 4) c4[i]++;
        end
    end
    for (int i = 0; i < 64; i++)
      word[12*i +: 12] = {c16[i], c8[i], c4[i]};
    return word;
  endfunction

  function automatic int lane_count(logic [7:0] lanes);
    int n = 0;
    for (int k = 0; k < 8; k++)
      n += lanes[k];
    return n;
  endfunction

endpackage
