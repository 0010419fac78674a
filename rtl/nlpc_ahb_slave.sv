// ============================================================================
// nlpc_ahb_slave.sv       AHB-Lite slave, fabric side of the bridge
// ============================================================================

module nlpc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,

  // AHB-Lite
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Handshake to the core side
  output logic        request,
  input  logic        acknowledge,
  output logic [12:2] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    SETTLE,
    SETTLED,
    REQUEST,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;

  logic hresetn_sync;
  logic fabric_rst_n;
  logic core_running;
  logic acknowledge_sync;
  logic transfer;
  logic unsupported;
  logic address_clk;
  logic data_clk;
  logic read_done;

  // ==========================================================================
  // Resets and synchronizers
  // ==========================================================================

  // Asserted two or three edges after hresetn falls, released with it
  nlpc_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .test_mode   (test_mode),
    .rst_n_sync  (hresetn_sync)
  );

  assign fabric_rst_n = hresetn | hresetn_sync;

  nlpc_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  nlpc_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign transfer    = hsel & hready & htrans[1] & hreadyout;
  assign unsupported = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  // The request rises two edges after the last payload capture, and only
  // while the synchronized hresetn shows no reset, so a payload taken at
  // the edge where hresetn fell never reaches the core.
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (unsupported || !core_running) begin
          state_next = ERROR_FIRST;
        end else if (hwrite) begin
          state_next = WRITE_DATA;
        end else begin
          state_next = SETTLE;
        end
      end
      WRITE_DATA, SETTLE: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = (state == WRITE_DATA) ? SETTLE : SETTLED;
        end
      end
      SETTLED: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync && hresetn_sync) begin
          state_next = REQUEST;
        end
      end
      // A core reset wins over an acknowledge seen in the same cycle
      REQUEST: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign read_done = (state == REQUEST) & acknowledge_sync & core_running & ~bus_write;

  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request   <= 1'b0;
      hrdata    <= '0;
    end else begin
      state     <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_LAST);
      hresp     <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
      request   <= (state_next == REQUEST);
      hrdata    <= read_done ? response_data : '0;
    end
  end

  // ==========================================================================
  // Payload
  // ==========================================================================

  nlpc_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    bus_address <= haddr[12:2];
    bus_write   <= hwrite;
  end

  nlpc_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (state == WRITE_DATA),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bus_write_data <= hwdata;
  end

endmodule
