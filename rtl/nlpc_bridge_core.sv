// ============================================================================
// nlpc_bridge_core.sv     Core side of the AHB bridge
// ============================================================================

module nlpc_bridge_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Handshake from the fabric side
  input  logic         request,
  output logic         acknowledge,
  input  logic [12:2]  bus_address,
  input  logic         bus_write,
  input  logic [31:0]  bus_write_data,
  output logic [31:0]  response_data,

  // Register file
  output logic         reg_write,
  output logic [9:0]   reg_address,
  output logic [6:0]   reg_write_data,
  input  logic [31:0]  reg_read_data,

  // Coefficient store
  output logic         ram_request,
  output logic         ram_lock,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data,
  input  logic         ram_grant,
  input  logic [127:0] ram_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ,
    WRITE,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic         request_sync;
  logic         request_seen_low;
  logic         take;
  logic [12:2]  address;
  logic         write;
  logic [31:0]  write_data;
  logic         register_access;
  logic [1:0]   lane;
  logic [31:0]  read_lane;
  logic [127:0] merged;
  logic         response_load;
  logic         payload_clk;
  logic         response_clk;
  logic         merge_clk;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  nlpc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // After a core reset a request is taken only once it has been seen low,
  // so a request left over from before the reset never runs.
  assign take = (state == IDLE) & request_sync & request_seen_low;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (register_access) begin
          state_next = DONE;
        end else if (ram_grant) begin
          state_next = READ;
        end
      end
      READ: begin
        state_next = write ? WRITE : DONE;
      end
      WRITE: begin
        state_next = DONE;
      end
      DONE: begin
        if (!request_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      acknowledge      <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      state            <= state_next;
      acknowledge      <= (state_next == DONE);
      request_seen_low <= request_seen_low | ~request_sync;
    end
  end

  // ==========================================================================
  // Payload, held by the fabric side while the request is high
  // ==========================================================================

  nlpc_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    address    <= bus_address;
    write      <= bus_write;
    write_data <= bus_write_data;
  end

  assign register_access = address[12];
  assign lane            = address[3:2];

  // ==========================================================================
  // Register file port
  // ==========================================================================

  assign reg_write      = (state == ACCESS) & register_access & write;
  assign reg_address    = address[11:2];
  assign reg_write_data = write_data[6:0];

  // ==========================================================================
  // Coefficient store port
  // ==========================================================================

  // A write is a read-modify-write, locked against the loader from its read
  // to its write so that no other word comes between.
  assign ram_request    = (state == ACCESS) & ~register_access;
  assign ram_lock       = ((state == READ) & write) | (state == WRITE);
  assign ram_write      = (state == WRITE);
  assign ram_address    = address[11:4];
  assign read_lane      = ram_read_data[32*lane +: 32];

  for (genvar index = 0; index < 4; index++) begin : g_merge
    assign merged[32*index +: 32] = (lane == 2'(index)) ? write_data : ram_read_data[32*index +: 32];
  end

  nlpc_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      ((state == READ) & write),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    ram_write_data <= merged;
  end

  // ==========================================================================
  // Response, held while the acknowledge is high
  // ==========================================================================

  assign response_load = ~write & (((state == ACCESS) & register_access) | (state == READ));

  nlpc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= register_access ? reg_read_data : read_lane;
  end

endmodule
