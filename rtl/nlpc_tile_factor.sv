// ============================================================================
// nlpc_tile_factor.sv  Shared factor S of one pair
// ============================================================================

module nlpc_tile_factor (
  input  logic        [7:0] symbol_m,
  input  logic        [7:0] symbol_k,
  output logic signed [6:0] factor_re,
  output logic signed [6:0] factor_im
);

  // Gray code bit 1 is the sign and bit 0 selects magnitude 1 over 3
  function automatic logic signed [4:0] level_product(input logic [1:0] a, input logic [1:0] b);
    logic signed [4:0] product;
    case ({a[1] ^ b[1], a[0], b[0]})
      3'b011:         product = 5'sd1;
      3'b001, 3'b010: product = 5'sd3;
      3'b000:         product = 5'sd9;
      3'b111:         product = -5'sd1;
      3'b101, 3'b110: product = -5'sd3;
      default:        product = -5'sd9;
    endcase
    return product;
  endfunction

  function automatic logic [1:0] negated(input logic [1:0] code);
    return {~code[1], code[0]};
  endfunction

  // Components of x(m), y(m) and x(m+n), y(m+n)
  logic [1:0] xi_m;
  logic [1:0] xq_m;
  logic [1:0] yi_m;
  logic [1:0] yq_m;
  logic [1:0] xi_k;
  logic [1:0] xq_k;
  logic [1:0] yi_k;
  logic [1:0] yq_k;

  assign xi_m = symbol_m[1:0];
  assign xq_m = symbol_m[3:2];
  assign yi_m = symbol_m[5:4];
  assign yq_m = symbol_m[7:6];
  assign xi_k = symbol_k[1:0];
  assign xq_k = symbol_k[3:2];
  assign yi_k = symbol_k[5:4];
  assign yq_k = symbol_k[7:6];

  // x(m) conj(x(m+n)) + y(m) conj(y(m+n))
  assign factor_re = 7'(level_product(xi_m, xi_k))
                   + 7'(level_product(xq_m, xq_k))
                   + 7'(level_product(yi_m, yi_k))
                   + 7'(level_product(yq_m, yq_k));

  assign factor_im = 7'(level_product(xq_m, xi_k))
                   + 7'(level_product(negated(xi_m), xq_k))
                   + 7'(level_product(yq_m, yi_k))
                   + 7'(level_product(negated(yi_m), yq_k));

endmodule
