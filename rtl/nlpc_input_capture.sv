// ============================================================================
// nlpc_input_capture.sv   Framer word capture and marker acceptance
// ============================================================================

module nlpc_input_capture
  import nlpc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic [IN_SYMBOLS*SYMBOL_BITS-1:0] in_data,
  input  logic                              in_valid,
  input  logic                              in_swap,
  input  logic                              armed,
  output logic [IN_SYMBOLS*SYMBOL_BITS-1:0] data,
  output logic                              valid,
  output logic                              swap,
  output logic                              marker_dropped
);

  logic data_clk;
  logic marker;
  logic accept;

  // Stage 1 data
  nlpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= in_data;
  end

  // Marker acceptance. The armed state ends at the edge that accepts a
  // marker, so a marker at the next edge is dropped.
  assign marker = in_valid & in_swap;
  assign accept = armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid          <= 1'b0;
      swap           <= 1'b0;
      marker_dropped <= 1'b0;
    end else begin
      valid          <= in_valid;
      swap           <= marker & accept;
      marker_dropped <= marker & ~accept;
    end
  end

endmodule
