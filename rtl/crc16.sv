// ============================================================================
// crc16.sv  CRC-16 of a 512-bit flit payload
// ============================================================================

module crc16 #(
  parameter logic [15:0] SEED = 16'hFFFF
) (
  input  logic [511:0] data,
  output logic [15:0]  crc
);

  // --------------------------------------------------------------------------
  // XOR matrix
  // --------------------------------------------------------------------------

  // Polynomial 0x1F053, bit 511 shifted in first. The matrix is built at
  // elaboration from the serial definition, so each CRC bit is one XOR tree.
  localparam logic [15:0] POLY = 16'hF053;

  typedef logic [15:0][511:0] matrix_t;

  function automatic matrix_t data_matrix();
    matrix_t    state;
    logic [511:0] feedback;
    state = '0;
    for (int i = 511; i >= 0; i--) begin
      feedback    = state[15];
      feedback[i] = ~feedback[i];
      for (int j = 15; j > 0; j--) begin
        state[j] = POLY[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state[0] = POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  function automatic logic [15:0] seed_term(input logic [15:0] seed);
    logic [15:0] state;
    state = seed;
    for (int i = 511; i >= 0; i--) begin
      state = state[15] ? ({state[14:0], 1'b0} ^ POLY) : {state[14:0], 1'b0};
    end
    return state;
  endfunction

  localparam matrix_t     MATRIX = data_matrix();
  localparam logic [15:0] OFFSET = seed_term(SEED);

  // --------------------------------------------------------------------------
  // Trees
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < 16; j++) begin : g_bit
    assign crc[j] = (^(data & MATRIX[j])) ^ OFFSET[j];
  end

endmodule
