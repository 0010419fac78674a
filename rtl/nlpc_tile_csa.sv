// ============================================================================
// nlpc_tile_csa.sv     One carry-save layer of 3:2 counters
// ============================================================================

module nlpc_tile_csa #(
  parameter  int ROWS      = 3,
  parameter  int IN_WIDTH  = 11,
  parameter  int OUT_WIDTH = 12,
  localparam int GROUPS    = ROWS / 3,
  localparam int OUT_ROWS  = 2 * GROUPS + ROWS % 3
) (
  input  logic [IN_WIDTH-1:0]  rows_in  [ROWS],
  output logic [OUT_WIDTH-1:0] rows_out [OUT_ROWS]
);

  // Full adders; the carry out of the top column drops when OUT_WIDTH caps it
  for (genvar g = 0; g < GROUPS; g++) begin : counter
    logic [IN_WIDTH-1:0] a;
    logic [IN_WIDTH-1:0] b;
    logic [IN_WIDTH-1:0] c;
    logic [IN_WIDTH-1:0] parity;
    logic [IN_WIDTH-1:0] majority;

    assign a        = rows_in[3*g];
    assign b        = rows_in[3*g+1];
    assign c        = rows_in[3*g+2];
    assign parity   = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);

    assign rows_out[2*g]   = OUT_WIDTH'(parity);
    assign rows_out[2*g+1] = OUT_WIDTH'({majority, 1'b0});
  end

  // Rows left over pass to the next layer
  for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : pass
    assign rows_out[r - GROUPS] = OUT_WIDTH'(rows_in[r]);
  end

endmodule
