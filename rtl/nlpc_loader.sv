// ============================================================================
// nlpc_loader.sv          Coefficient set loader and store arbiter
// ============================================================================

module nlpc_loader
  import nlpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // Register file and pipeline
  input  logic                       load_write,
  input  logic                       load_start,
  input  logic [6:0]                 load_set,
  input  logic                       marker_accepted,
  output logic                       busy,
  output logic                       armed,

  // Bridge
  input  logic                       bridge_request,
  input  logic                       bridge_lock,
  input  logic                       bridge_write,
  input  logic [7:0]                 bridge_address,
  output logic                       bridge_grant,

  // Coefficient store
  output logic                       ram_enable,
  output logic                       ram_write,
  output logic [7:0]                 ram_address,
  input  logic [127:0]               ram_read_data,

  // Broadcast bus
  output logic [BEAT_BITS-1:0]       coef_data,
  output logic [BEAT_INDEX_BITS-1:0] coef_beat,
  output logic                       coef_strobe
);

  localparam int WORD_BITS     = 128;
  localparam int VECTOR_BITS   = COEF_BEATS * BEAT_BITS;
  localparam int LOW_BITS      = (VECTOR_BITS < WORD_BITS) ? VECTOR_BITS : WORD_BITS;

  // The last beat is registered beside each tile, then written to its shadow
  localparam int LANDING_STAGES = 2;

  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT    = BEAT_INDEX_BITS'(COEF_BEATS - 1);
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_LANDING = BEAT_INDEX_BITS'(LANDING_STAGES - 1);

  typedef enum logic [2:0] {
    IDLE,
    READ_LOW,
    READ_HIGH,
    SEND,
    LAND
  } state_t;

  state_t state;
  state_t state_next;

  logic [BEAT_INDEX_BITS-1:0] count;
  logic [BEAT_INDEX_BITS-1:0] count_next;
  logic                       loader_request;
  logic                       loader_grant;
  logic                       landed;
  logic                       armed_reg;
  logic [VECTOR_BITS-1:0]     set_vector;
  logic [BEAT_BITS-1:0]       beat_data;
  logic                       low_clk;
  logic                       bus_clk;

  // ==========================================================================
  // Store arbitration
  // ==========================================================================

  // The loader wins, except against a read-modify-write already under way
  assign loader_request = (state == READ_LOW) | (state == READ_HIGH);
  assign loader_grant   = loader_request & ~bridge_lock;
  assign bridge_grant   = bridge_request & ~loader_request;

  assign ram_enable  = loader_grant | bridge_grant | bridge_write;
  assign ram_write   = bridge_write;
  assign ram_address = loader_grant ? {load_set, state == READ_HIGH} : bridge_address;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign landed = (state == LAND) & (count == LAST_LANDING);

  always_comb begin
    state_next = state;
    count_next = count;
    if (load_start) begin
      state_next = READ_LOW;
      count_next = '0;
    end else begin
      case (state)
        READ_LOW: begin
          if (loader_grant) begin
            state_next = READ_HIGH;
          end
        end
        READ_HIGH: begin
          if (loader_grant) begin
            state_next = SEND;
          end
        end
        SEND: begin
          if (count == LAST_BEAT) begin
            state_next = LAND;
            count_next = '0;
          end else begin
            count_next = count + 1'b1;
          end
        end
        LAND: begin
          if (landed) begin
            state_next = IDLE;
          end
          count_next = count + 1'b1;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // A LOAD write disarms at its own edge. An abandoned load may still be
  // landing when the next one starts, so the start blocks arming.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      count       <= '0;
      armed_reg   <= 1'b0;
      coef_strobe <= 1'b0;
    end else begin
      state       <= state_next;
      count       <= count_next;
      coef_strobe <= (state == SEND);
      if (load_write || marker_accepted) begin
        armed_reg <= 1'b0;
      end else if (landed && !load_start) begin
        armed_reg <= 1'b1;
      end
    end
  end

  // The armed state ends at the edge that accepts a marker. The stage 1 swap
  // flag is set at that edge and the register clears at the next one.
  assign armed = armed_reg & ~marker_accepted;

  assign busy = (state != IDLE);

  // ==========================================================================
  // Set vector, each word registered the cycle after its read
  // ==========================================================================

  nlpc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (state == READ_HIGH),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    set_vector[LOW_BITS-1:0] <= ram_read_data[LOW_BITS-1:0];
  end

  // Only sets of more than 20 pairs use the second word
  if (VECTOR_BITS > WORD_BITS) begin : g_high_word
    logic high_clk;

    nlpc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((state == SEND) & (count == '0)),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      set_vector[VECTOR_BITS-1:WORD_BITS] <= ram_read_data[VECTOR_BITS-WORD_BITS-1:0];
    end
  end

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================

  always_comb begin
    beat_data = '0;
    for (int beat = 0; beat < COEF_BEATS; beat++) begin
      if (count == BEAT_INDEX_BITS'(beat)) begin
        beat_data = set_vector[beat*BEAT_BITS +: BEAT_BITS];
      end
    end
  end

  nlpc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (state == SEND),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    coef_data <= beat_data;
    coef_beat <= count;
  end

endmodule
