// ============================================================================
// nlpc_top.sv             Scilly-NLPC top level
// ============================================================================

module nlpc_top
  import nlpc_pkg::*;
(
  // Core
  input  logic                              clk,
  input  logic                              rst_n,

  // Framer
  input  logic [IN_SYMBOLS*SYMBOL_BITS-1:0] in_data,
  input  logic                              in_valid,
  input  logic                              in_swap,

  // Pulse shaper
  output logic [NUM_LANES*OUT_BITS-1:0]     out_data,
  output logic                              out_valid,

  // AHB-Lite
  input  logic                              hclk,
  input  logic                              hresetn,
  input  logic                              hsel,
  input  logic [12:0]                       haddr,
  input  logic [1:0]                        htrans,
  input  logic                              hwrite,
  input  logic [2:0]                        hsize,
  input  logic [31:0]                       hwdata,
  input  logic                              hready,
  output logic                              hreadyout,
  output logic                              hresp,
  output logic [31:0]                       hrdata,

  // Test
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out
);

  logic                              test_enable;
  logic                              rst_n_sync;
  logic                              control_rst_n;

  logic [IN_SYMBOLS*SYMBOL_BITS-1:0] stage1_data;
  logic                              stage1_valid;
  logic                              stage1_swap;
  logic                              marker_dropped;
  logic                              last_valid;
  logic                              swap_pending;
  logic                              swap_blocks_load;
  logic [NUM_LANES*OUT_BITS-1:0]     result;

  logic                              request;
  logic                              acknowledge;
  logic [12:2]                       bus_address;
  logic                              bus_write;
  logic [31:0]                       bus_write_data;
  logic [31:0]                       response_data;

  logic                              reg_write;
  logic [9:0]                        reg_address;
  logic [6:0]                        reg_write_data;
  logic [31:0]                       reg_read_data;
  logic                              load_write;
  logic                              load_start;
  logic [6:0]                        load_set;
  logic                              busy;
  logic                              armed;

  logic                              bridge_request;
  logic                              bridge_lock;
  logic                              bridge_write;
  logic [7:0]                        bridge_address;
  logic                              bridge_grant;
  logic                              ram_enable;
  logic                              ram_write;
  logic [7:0]                        ram_address;
  logic [127:0]                      ram_write_data;
  logic [127:0]                      ram_read_data;

  logic [BEAT_BITS-1:0]              beat_data;
  logic [BEAT_INDEX_BITS-1:0]        beat_index;
  logic                              beat_strobe;

  assign test_enable = test_mode | scan_en;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  nlpc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  // Third stage for the top's own control logic, as beside each tile
  always_ff @(posedge clk) begin
    control_rst_n <= rst_n_sync;
  end

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  nlpc_input_capture u_input_capture (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .test_enable    (test_enable),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_swap        (in_swap),
    .armed          (armed),
    .data           (stage1_data),
    .valid          (stage1_valid),
    .swap           (stage1_swap),
    .marker_dropped (marker_dropped)
  );

  // ==========================================================================
  // Lanes, stages 2 to 8
  // ==========================================================================

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    logic                          lane_rst_n;
    logic [WINDOW*SYMBOL_BITS-1:0] win_data;
    logic                          win_valid;
    logic                          win_swap;
    logic [BEAT_BITS-1:0]          coef_data;
    logic [BEAT_INDEX_BITS-1:0]    coef_beat;
    logic                          coef_strobe;

    // Lane k reads input symbols k to k+16
    nlpc_lane_regs u_lane_regs (
      .clk         (clk),
      .rst_n_sync  (rst_n_sync),
      .test_enable (test_enable),
      .window      (stage1_data[k*SYMBOL_BITS +: WINDOW*SYMBOL_BITS]),
      .valid       (stage1_valid),
      .swap        (stage1_swap),
      .beat_data   (beat_data),
      .beat_index  (beat_index),
      .beat_strobe (beat_strobe),
      .rst_n       (lane_rst_n),
      .win_data    (win_data),
      .win_valid   (win_valid),
      .win_swap    (win_swap),
      .coef_data   (coef_data),
      .coef_beat   (coef_beat),
      .coef_strobe (coef_strobe)
    );

    nlpc_tile u_tile (
      .clk         (clk),
      .rst_n       (lane_rst_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in[k]),
      .scan_out    (scan_out[k]),
      .win_data    (win_data),
      .win_valid   (win_valid),
      .win_swap    (win_swap),
      .coef_data   (coef_data),
      .coef_beat   (coef_beat),
      .coef_strobe (coef_strobe),
      .res_data    (result[k*OUT_BITS +: OUT_BITS])
    );
  end

  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:NUM_LANES] = '0;

  nlpc_pipe_track u_pipe_track (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .valid            (stage1_valid),
    .swap             (stage1_swap),
    .last_valid       (last_valid),
    .swap_pending     (swap_pending),
    .swap_blocks_load (swap_blocks_load)
  );

  // ==========================================================================
  // Stage 9
  // ==========================================================================

  nlpc_output_capture u_output_capture (
    .clk         (clk),
    .rst_n       (control_rst_n),
    .test_enable (test_enable),
    .valid       (last_valid),
    .result      (result),
    .out_data    (out_data),
    .out_valid   (out_valid)
  );

  // ==========================================================================
  // AHB-Lite bridge
  // ==========================================================================

  nlpc_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .test_enable    (test_enable),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (request),
    .acknowledge    (acknowledge),
    .bus_address    (bus_address),
    .bus_write      (bus_write),
    .bus_write_data (bus_write_data),
    .response_data  (response_data)
  );

  nlpc_bridge_core u_bridge_core (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .test_enable    (test_enable),
    .request        (request),
    .acknowledge    (acknowledge),
    .bus_address    (bus_address),
    .bus_write      (bus_write),
    .bus_write_data (bus_write_data),
    .response_data  (response_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .ram_request    (bridge_request),
    .ram_lock       (bridge_lock),
    .ram_write      (bridge_write),
    .ram_address    (bridge_address),
    .ram_write_data (ram_write_data),
    .ram_grant      (bridge_grant),
    .ram_read_data  (ram_read_data)
  );

  // ==========================================================================
  // Registers, loader and coefficient store
  // ==========================================================================

  nlpc_regs u_regs (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .load_write       (load_write),
    .load_start       (load_start),
    .load_set         (load_set),
    .busy             (busy),
    .armed            (armed),
    .swap_pending     (swap_pending),
    .swap_blocks_load (swap_blocks_load),
    .marker_accepted  (stage1_swap),
    .marker_dropped   (marker_dropped)
  );

  nlpc_loader u_loader (
    .clk             (clk),
    .rst_n           (control_rst_n),
    .test_enable     (test_enable),
    .load_write      (load_write),
    .load_start      (load_start),
    .load_set        (load_set),
    .marker_accepted (stage1_swap),
    .busy            (busy),
    .armed           (armed),
    .bridge_request  (bridge_request),
    .bridge_lock     (bridge_lock),
    .bridge_write    (bridge_write),
    .bridge_address  (bridge_address),
    .bridge_grant    (bridge_grant),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_read_data   (ram_read_data),
    .coef_data       (beat_data),
    .coef_beat       (beat_index),
    .coef_strobe     (beat_strobe)
  );

  nlpc_coef_ram u_coef_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

endmodule
