// ============================================================================
// nlpc_tile.sv         One output lane, pipeline stages 3 to 8
// ============================================================================

module nlpc_tile
  import nlpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic                          scan_in,
  output logic                          scan_out,
  input  logic [WINDOW*SYMBOL_BITS-1:0] win_data,
  input  logic                          win_valid,
  input  logic                          win_swap,
  input  logic [BEAT_BITS-1:0]          coef_data,
  input  logic [BEAT_INDEX_BITS-1:0]    coef_beat,
  input  logic                          coef_strobe,
  output logic [OUT_BITS-1:0]           res_data
);

  localparam int FACTOR_BITS  = 7;
  localparam int TRIPLET_BITS = 9;
  localparam int TERM_BITS    = 11;
  localparam int SUM_BITS     = 17;
  localparam int TERMS        = 2 * NUM_PAIRS;
  localparam int COUNT_BITS   = $clog2(TERMS + 1);

  // Sums in order: Re x, Im x, Re y, Im y
  localparam int COMPONENTS   = 4;

  function automatic logic read_as_n(input int offset);
    logic found;
    found = 1'b0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      if (pair_n(pair) == offset) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic negative(input logic [CODE_BITS-1:0] code);
    return code[CODE_BITS-1] & (code[CODE_BITS-2:0] != '0);
  endfunction

  function automatic logic [CODE_BITS-1:0] negated(input logic [CODE_BITS-1:0] code);
    return {~code[CODE_BITS-1], code[CODE_BITS-2:0]};
  endfunction

  // Scan chains are stitched by the flow
  assign scan_out = 1'b0;

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // ==========================================================================
  // Valid and swap flags
  // ==========================================================================

  logic [7:3] valid;
  logic [6:3] swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      swap  <= '0;
    end else begin
      valid <= {valid[6:3], win_valid};
      swap  <= {swap[5:3], win_swap};
    end
  end

  // ==========================================================================
  // Stage clock gates
  // ==========================================================================

  logic [7:2] stage_enable;
  logic [8:3] stage_clk;

  assign stage_enable = {valid, win_valid};

  for (genvar stage = 3; stage <= 8; stage++) begin : stage_gate
    nlpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Coefficient set
  // ==========================================================================

  logic                           copy_codes;
  logic                           copy_scale;
  logic [PAIR_BITS*NUM_PAIRS-1:0] active_codes;
  logic [SCALE_BITS-1:0]          active_scale;

  // The marked word is the first to use the new set at each copy point
  assign copy_codes = valid[3] & swap[3];
  assign copy_scale = valid[6] & swap[6];

  nlpc_tile_coef u_coef (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .coef_data    (coef_data),
    .coef_beat    (coef_beat),
    .coef_strobe  (coef_strobe),
    .copy_codes   (copy_codes),
    .copy_scale   (copy_scale),
    .active_codes (active_codes),
    .active_scale (active_scale)
  );

  // ==========================================================================
  // Window symbols and own level
  // ==========================================================================

  logic [SYMBOL_BITS-1:0] window [WINDOW];

  for (genvar index = 0; index < WINDOW; index++) begin : window_symbol
    assign window[index] = win_data[SYMBOL_BITS*index +: SYMBOL_BITS];
  end

  // Symbols read as x(n) and y(n), held once for every pair that uses them
  for (genvar index = 0; index < WINDOW; index++) begin : offset
    if (read_as_n(index - HALF_WINDOW)) begin : held
      logic [SYMBOL_BITS-1:0] symbol;

      always_ff @(posedge stage_clk[3]) begin
        symbol <= window[index];
      end
    end
  end

  for (genvar stage = 3; stage <= 7; stage++) begin : own_stage
    logic [SYMBOL_BITS-1:0] symbol;

    if (stage == 3) begin : capture
      always_ff @(posedge stage_clk[stage]) begin
        symbol <= window[HALF_WINDOW];
      end
    end else begin : follow
      always_ff @(posedge stage_clk[stage]) begin
        symbol <= own_stage[stage-1].symbol;
      end
    end
  end

  // ==========================================================================
  // Stages 3 and 4: shared factors and triplets of every pair
  // ==========================================================================

  logic [TERM_BITS-1:0] terms [COMPONENTS][TERMS];

  for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : pair_term
    localparam int M = pair_m(pair);
    localparam int N = pair_n(pair);

    logic signed [FACTOR_BITS-1:0] factor_re;
    logic signed [FACTOR_BITS-1:0] factor_im;

    nlpc_tile_factor u_factor (
      .symbol_m  (window[M+HALF_WINDOW]),
      .symbol_k  (window[M+N+HALF_WINDOW]),
      .factor_re (factor_re),
      .factor_im (factor_im)
    );

    logic signed [FACTOR_BITS-1:0] stage3_re;
    logic signed [FACTOR_BITS-1:0] stage3_im;

    always_ff @(posedge stage_clk[3]) begin
      stage3_re <= factor_re;
      stage3_im <= factor_im;
    end

    // Tx re, Tx im, Ty re, Ty im
    logic signed [TRIPLET_BITS-1:0] triplet        [COMPONENTS];
    logic signed [TRIPLET_BITS-1:0] stage4_triplet [COMPONENTS];

    nlpc_tile_triplet u_triplet (
      .factor_re    (stage3_re),
      .factor_im    (stage3_im),
      .symbol_n     (offset[N+HALF_WINDOW].held.symbol),
      .triplet_x_re (triplet[0]),
      .triplet_x_im (triplet[1]),
      .triplet_y_re (triplet[2]),
      .triplet_y_im (triplet[3])
    );

    always_ff @(posedge stage_clk[4]) begin
      stage4_triplet <= triplet;
    end

    // Apply C = cr + j ci to the triplet of each polarization
    logic [CODE_BITS-1:0] code_re;
    logic [CODE_BITS-1:0] code_im;

    assign code_re = active_codes[PAIR_BITS*pair +: CODE_BITS];
    assign code_im = active_codes[PAIR_BITS*pair+CODE_BITS +: CODE_BITS];

    for (genvar component = 0; component < COMPONENTS; component += 2) begin : polarization
      // Re: cr Tre - ci Tim
      nlpc_tile_apply u_re_by_re (
        .code    (code_re),
        .triplet (stage4_triplet[component]),
        .term    (terms[component][2*pair])
      );

      nlpc_tile_apply u_re_by_im (
        .code    (negated(code_im)),
        .triplet (stage4_triplet[component+1]),
        .term    (terms[component][2*pair+1])
      );

      // Im: cr Tim + ci Tre
      nlpc_tile_apply u_im_by_re (
        .code    (code_re),
        .triplet (stage4_triplet[component+1]),
        .term    (terms[component+1][2*pair])
      );

      nlpc_tile_apply u_im_by_im (
        .code    (code_im),
        .triplet (stage4_triplet[component]),
        .term    (terms[component+1][2*pair+1])
      );
    end
  end

  // ==========================================================================
  // Stage 5: negated term counts, shared by both polarizations
  // ==========================================================================

  logic [COUNT_BITS-1:0] negated_count        [2];
  logic [COUNT_BITS-1:0] stage5_negated_count [2];

  always_comb begin
    negated_count[0] = '0;
    negated_count[1] = '0;
    for (int pair = 0; pair < NUM_PAIRS; pair++) begin
      negated_count[0] = negated_count[0]
                       + COUNT_BITS'(negative(active_codes[PAIR_BITS*pair +: CODE_BITS]))
                       + COUNT_BITS'(negative(negated(active_codes[PAIR_BITS*pair+CODE_BITS +: CODE_BITS])));
      negated_count[1] = negated_count[1]
                       + COUNT_BITS'(negative(active_codes[PAIR_BITS*pair +: CODE_BITS]))
                       + COUNT_BITS'(negative(active_codes[PAIR_BITS*pair+CODE_BITS +: CODE_BITS]));
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    stage5_negated_count <= negated_count;
  end

  // ==========================================================================
  // Stages 5 to 8: reduction, round, subtract and saturate
  // ==========================================================================

  for (genvar component = 0; component < COMPONENTS; component++) begin : sum_component
    logic [SUM_BITS-1:0] stage7_sum;
    logic [RESULT_BITS-1:0] result;

    nlpc_tile_reduce #(
      .TERMS      (TERMS),
      .TERM_BITS  (TERM_BITS),
      .COUNT_BITS (COUNT_BITS),
      .SUM_BITS   (SUM_BITS)
    ) u_reduce (
      .stage5_clk    (stage_clk[5]),
      .stage6_clk    (stage_clk[6]),
      .stage7_clk    (stage_clk[7]),
      .terms         (terms[component]),
      .negated_count (stage5_negated_count[component % 2]),
      .sum           (stage7_sum)
    );

    nlpc_tile_round u_round (
      .sum    (stage7_sum),
      .level  (own_stage[7].symbol[2*component +: 2]),
      .scale  (active_scale),
      .result (result)
    );

    always_ff @(posedge stage_clk[8]) begin
      res_data[RESULT_BITS*component +: RESULT_BITS] <= result;
    end
  end

endmodule
