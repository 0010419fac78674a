// ============================================================================
// nlpc_lane_regs.sv       Window, broadcast and reset registers of one lane
// ============================================================================

module nlpc_lane_regs
  import nlpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n_sync,
  input  logic                          test_enable,
  input  logic [WINDOW*SYMBOL_BITS-1:0] window,
  input  logic                          valid,
  input  logic                          swap,
  input  logic [BEAT_BITS-1:0]          beat_data,
  input  logic [BEAT_INDEX_BITS-1:0]    beat_index,
  input  logic                          beat_strobe,
  output logic                          rst_n,
  output logic [WINDOW*SYMBOL_BITS-1:0] win_data,
  output logic                          win_valid,
  output logic                          win_swap,
  output logic [BEAT_BITS-1:0]          coef_data,
  output logic [BEAT_INDEX_BITS-1:0]    coef_beat,
  output logic                          coef_strobe
);

  logic window_clk;
  logic beat_clk;

  // Core reset, third stage
  always_ff @(posedge clk) begin
    rst_n <= rst_n_sync;
  end

  // Window
  nlpc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_data <= window;
  end

  // Broadcast beat
  nlpc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_strobe),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    coef_data <= beat_data;
    coef_beat <= beat_index;
  end

  // Flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid   <= 1'b0;
      win_swap    <= 1'b0;
      coef_strobe <= 1'b0;
    end else begin
      win_valid   <= valid;
      win_swap    <= swap;
      coef_strobe <= beat_strobe;
    end
  end

endmodule
