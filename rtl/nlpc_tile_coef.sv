// ============================================================================
// nlpc_tile_coef.sv    Shadow and active coefficient set
// ============================================================================

module nlpc_tile_coef
  import nlpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [BEAT_BITS-1:0]          coef_data,
  input  logic [BEAT_INDEX_BITS-1:0]    coef_beat,
  input  logic                          coef_strobe,
  input  logic                          copy_codes,
  input  logic                          copy_scale,
  output logic [PAIR_BITS*NUM_PAIRS-1:0] active_codes,
  output logic [SCALE_BITS-1:0]         active_scale
);

  // ==========================================================================
  // Shadow set, one clock gate per beat
  // ==========================================================================

  logic [SET_BITS-1:0] shadow;

  for (genvar beat = 0; beat < COEF_BEATS; beat++) begin : shadow_beat
    localparam int LOW   = BEAT_BITS * beat;
    localparam int WIDTH = (SET_BITS - LOW < BEAT_BITS) ? SET_BITS - LOW : BEAT_BITS;

    logic             write;
    logic             beat_clk;
    logic [WIDTH-1:0] bits;

    assign write = coef_strobe & (coef_beat == BEAT_INDEX_BITS'(beat));

    nlpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      bits <= coef_data[WIDTH-1:0];
    end

    assign shadow[LOW +: WIDTH] = bits;
  end

  // ==========================================================================
  // Active set
  // ==========================================================================

  // Both gates also open during reset, so that the zero set is loaded
  logic codes_enable;
  logic scale_enable;
  logic codes_clk;
  logic scale_clk;

  assign codes_enable = copy_codes | ~rst_n;
  assign scale_enable = copy_scale | ~rst_n;

  nlpc_clock_gate u_codes_gate (
    .clk         (clk),
    .enable      (codes_enable),
    .test_enable (test_enable),
    .gated_clk   (codes_clk)
  );

  nlpc_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge codes_clk) begin
    if (!rst_n) begin
      active_codes <= '0;
    end else begin
      active_codes <= shadow[SET_BITS-1:SCALE_BITS];
    end
  end

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      active_scale <= '0;
    end else begin
      active_scale <= shadow[SCALE_BITS-1:0];
    end
  end

endmodule
