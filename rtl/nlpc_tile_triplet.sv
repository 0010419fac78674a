// ============================================================================
// nlpc_tile_triplet.sv Triplets Tx and Ty of one pair
// ============================================================================

module nlpc_tile_triplet (
  input  logic signed [6:0] factor_re,
  input  logic signed [6:0] factor_im,
  input  logic        [7:0] symbol_n,
  output logic signed [8:0] triplet_x_re,
  output logic signed [8:0] triplet_x_im,
  output logic signed [8:0] triplet_y_re,
  output logic signed [8:0] triplet_y_im
);

  // Multiples of one factor component, ordered by Gray code
  typedef logic signed [8:0] multiples_t [4];

  function automatic multiples_t level_multiples(input logic signed [6:0] value);
    multiples_t multiple;
    multiple[2'b00] = -9'(value) - (9'(value) <<< 1);
    multiple[2'b01] = -9'(value);
    multiple[2'b11] = 9'(value);
    multiple[2'b10] = 9'(value) + (9'(value) <<< 1);
    return multiple;
  endfunction

  multiples_t re_multiple;
  multiples_t im_multiple;

  assign re_multiple = level_multiples(factor_re);
  assign im_multiple = level_multiples(factor_im);

  // Components of x(n) and y(n); a level is negated by inverting bit 1
  logic [1:0] xi_n;
  logic [1:0] xq_n;
  logic [1:0] yi_n;
  logic [1:0] yq_n;

  assign xi_n = symbol_n[1:0];
  assign xq_n = symbol_n[3:2];
  assign yi_n = symbol_n[5:4];
  assign yq_n = symbol_n[7:6];

  // x(n) S and y(n) S
  assign triplet_x_re = re_multiple[xi_n] + im_multiple[{~xq_n[1], xq_n[0]}];
  assign triplet_x_im = im_multiple[xi_n] + re_multiple[xq_n];
  assign triplet_y_re = re_multiple[yi_n] + im_multiple[{~yq_n[1], yq_n[0]}];
  assign triplet_y_im = im_multiple[yi_n] + re_multiple[yq_n];

endmodule
