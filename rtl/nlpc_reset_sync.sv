// ============================================================================
// nlpc_reset_sync.sv   Reset synchronizer with test-mode hold-off
// ============================================================================

module nlpc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    held <= meta;
  end

  // Scan shift must never see a reset
  assign rst_n_sync = held | test_mode;

endmodule
