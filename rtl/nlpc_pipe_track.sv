// ============================================================================
// nlpc_pipe_track.sv      Valid and swap flags of stages 2 to 8
// ============================================================================

module nlpc_pipe_track
  import nlpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic swap,
  output logic last_valid,
  output logic swap_pending,
  output logic swap_blocks_load
);

  // Index is the stage number
  logic [LATENCY-1:2]         valid_line;
  logic [SWAP_LAST_STAGE+1:2] swap_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      swap_line  <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:2], valid};
      swap_line  <= {swap_line[SWAP_LAST_STAGE:2], swap};
    end
  end

  assign last_valid = valid_line[LATENCY-1];

  // Swap in flight
  assign swap_pending = swap | (|swap_line[SWAP_LAST_STAGE:2]);

  // A LOAD write is judged one edge after it is written, when a swap that
  // was pending at that edge has moved one stage on, so one more stage counts.
  assign swap_blocks_load = swap_pending | swap_line[SWAP_LAST_STAGE+1];

endmodule
