// ============================================================================
// nlpc_sync.sv         Two-flop synchronizer for one level signal
// ============================================================================

module nlpc_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  // No reset, so that a freshly reset domain still sees the far side's level
  always_ff @(posedge clk) begin
    meta     <= async_in;
    sync_out <= meta;
  end

endmodule
