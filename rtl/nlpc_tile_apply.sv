// ============================================================================
// nlpc_tile_apply.sv   Coefficient code applied to a triplet
// ============================================================================

module nlpc_tile_apply (
  input  logic        [2:0]  code,
  input  logic signed [8:0]  triplet,
  output logic        [10:0] term
);

  logic signed [10:0] shifted;
  logic               negate;
  logic        [10:0] applied;

  // Magnitude 0, 1, 2 or 4
  always_comb begin
    case (code[1:0])
      2'd1:    shifted = 11'(triplet);
      2'd2:    shifted = 11'(triplet) <<< 1;
      2'd3:    shifted = 11'(triplet) <<< 2;
      default: shifted = '0;
    endcase
  end

  // Ones' complement only; the tree adds one for every negated term
  assign negate  = code[2] & (code[1:0] != 2'd0);
  assign applied = negate ? ~shifted : shifted;

  // Offset by 2^10 so that the tree needs no sign extension
  assign term = {~applied[10], applied[9:0]};

endmodule
