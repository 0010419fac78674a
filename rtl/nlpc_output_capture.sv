// ============================================================================
// nlpc_output_capture.sv  Result capture beside the out_data pins
// ============================================================================

module nlpc_output_capture
  import nlpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          valid,
  input  logic [NUM_LANES*OUT_BITS-1:0] result,
  output logic [NUM_LANES*OUT_BITS-1:0] out_data,
  output logic                          out_valid
);

  logic data_clk;

  // Stage 9 data
  nlpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= result;
  end

  // Stage 9 valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid;
    end
  end

endmodule
