// ============================================================================
// nlpc_tile_reduce.sv  Reduction of one sum over stages 5 to 7
// ============================================================================

module nlpc_tile_reduce #(
  parameter int TERMS        = 40,
  parameter int TERM_BITS    = 11,
  parameter int COUNT_BITS   = 6,
  parameter int SUM_BITS     = 17,
  parameter int FIRST_LEVELS = 5
) (
  input  logic                  stage5_clk,
  input  logic                  stage6_clk,
  input  logic                  stage7_clk,
  input  logic [TERM_BITS-1:0]  terms [TERMS],
  input  logic [COUNT_BITS-1:0] negated_count,
  output logic [SUM_BITS-1:0]   sum
);

  function automatic int reduced_rows(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int level_width(input int width, input int level);
    return (width + level < SUM_BITS) ? width + level : SUM_BITS;
  endfunction

  // ==========================================================================
  // Stage 5: first carry-save layers
  // ==========================================================================

  localparam int FIRST_ROWS  = reduced_rows(TERMS, FIRST_LEVELS);
  localparam int FIRST_WIDTH = level_width(TERM_BITS, FIRST_LEVELS);

  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : first
    localparam int ROWS  = reduced_rows(TERMS, level);
    localparam int WIDTH = level_width(TERM_BITS, level);

    logic [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : source
      assign rows = terms;
    end else begin : layer
      nlpc_tile_csa #(
        .ROWS      (reduced_rows(TERMS, level - 1)),
        .IN_WIDTH  (level_width(TERM_BITS, level - 1)),
        .OUT_WIDTH (WIDTH)
      ) u_csa (
        .rows_in  (first[level-1].rows),
        .rows_out (rows)
      );
    end
  end

  logic [FIRST_WIDTH-1:0] stage5_rows [FIRST_ROWS];

  always_ff @(posedge stage5_clk) begin
    stage5_rows <= first[FIRST_LEVELS].rows;
  end

  // ==========================================================================
  // Stage 6: remaining layers down to two rows
  // ==========================================================================

  // Every term carries an offset of 2^(TERM_BITS-1) and every negated term
  // lacks its +1, so one row corrects both
  localparam logic [SUM_BITS-1:0] TERM_OFFSET = SUM_BITS'(TERMS * 2 ** (TERM_BITS - 1));

  localparam int SECOND_ROWS   = FIRST_ROWS + 1;
  localparam int SECOND_LEVELS = levels_to_two(SECOND_ROWS);

  logic [SUM_BITS-1:0] correction;

  assign correction = SUM_BITS'(negated_count) - TERM_OFFSET;

  for (genvar level = 0; level <= SECOND_LEVELS; level++) begin : second
    localparam int ROWS = reduced_rows(SECOND_ROWS, level);

    logic [SUM_BITS-1:0] rows [ROWS];

    if (level == 0) begin : source
      for (genvar row = 0; row < FIRST_ROWS; row++) begin : extend
        assign rows[row] = SUM_BITS'(stage5_rows[row]);
      end
      assign rows[FIRST_ROWS] = correction;
    end else begin : layer
      nlpc_tile_csa #(
        .ROWS      (reduced_rows(SECOND_ROWS, level - 1)),
        .IN_WIDTH  (SUM_BITS),
        .OUT_WIDTH (SUM_BITS)
      ) u_csa (
        .rows_in  (second[level-1].rows),
        .rows_out (rows)
      );
    end
  end

  logic [SUM_BITS-1:0] stage6_rows [2];

  always_ff @(posedge stage6_clk) begin
    stage6_rows <= second[SECOND_LEVELS].rows;
  end

  // ==========================================================================
  // Stage 7: carry-propagate adder
  // ==========================================================================

  always_ff @(posedge stage7_clk) begin
    sum <= stage6_rows[0] + stage6_rows[1];
  end

endmodule
