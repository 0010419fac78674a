// ============================================================================
// nlpc_tile_round.sv   Round, subtract and saturate one component
// ============================================================================

module nlpc_tile_round (
  input  logic signed [16:0] sum,
  input  logic        [1:0]  level,
  input  logic        [3:0]  scale,
  output logic        [9:0]  result
);

  // 64 times the own level
  logic signed [17:0] own_scaled;

  always_comb begin
    case (level)
      2'b00:   own_scaled = -18'sd192;
      2'b01:   own_scaled = -18'sd64;
      2'b11:   own_scaled = 18'sd64;
      default: own_scaled = 18'sd192;
    endcase
  end

  // The rounded value floor((sum + 2^(s-1)) / 2^s) is the shifted sum plus
  // the last bit shifted out. That bit goes into the carry-in of the
  // subtraction, so one adder serves both.
  logic signed [17:0] extended;
  logic signed [17:0] shifted;
  logic signed [16:0] quotient;
  logic               round_bit;

  assign extended  = {sum, 1'b0};
  assign shifted   = extended >>> scale;
  assign quotient  = shifted[17:1];
  assign round_bit = shifted[0];

  logic signed [17:0] difference;

  assign difference = own_scaled + 18'(~quotient) + 18'(!round_bit);

  // Saturate to signed 10 bits
  logic overflow;

  assign overflow = (difference[17:9] != {9{difference[17]}});
  assign result   = overflow ? {difference[17], {9{~difference[17]}}} : difference[9:0];

endmodule
