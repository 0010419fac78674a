// ============================================================================
// nlpc_regs.sv            Control and status registers
// ============================================================================

module nlpc_regs
  import nlpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Bridge
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [6:0]  reg_write_data,
  output logic [31:0] reg_read_data,

  // Loader
  output logic        load_write,
  output logic        load_start,
  output logic [6:0]  load_set,
  input  logic        busy,
  input  logic        armed,

  // Pipeline
  input  logic        swap_pending,
  input  logic        swap_blocks_load,
  input  logic        marker_accepted,
  input  logic        marker_dropped
);

  // Word addresses within 0x1000-0x1FFF
  localparam logic [9:0] LOAD_ADDRESS   = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] FLAGS_ADDRESS  = 10'h002;
  localparam logic [9:0] DROP_ADDRESS   = 10'h003;
  localparam logic [9:0] CONFIG_ADDRESS = 10'h004;

  logic        load_pending;
  logic        load_refused;
  logic [6:0]  active_set;
  logic        active_loaded;
  logic        dropped_flag;
  logic        refused_flag;
  logic [15:0] drop_count;
  logic [15:0] drop_base;
  logic        flags_write;
  logic        drop_write;

  // ==========================================================================
  // Load request
  // ==========================================================================

  // A LOAD write disarms at once and is judged at the next edge, where a
  // marker accepted at the write's own edge or a swap still in flight
  // refuses it.
  assign load_write   = reg_write & (reg_address == LOAD_ADDRESS);
  assign load_start   = load_pending & ~swap_blocks_load;
  assign load_refused = load_pending & swap_blocks_load;

  // ==========================================================================
  // Flags and drop counter
  // ==========================================================================

  assign flags_write = reg_write & (reg_address == FLAGS_ADDRESS);
  assign drop_write  = reg_write & (reg_address == DROP_ADDRESS);

  // A write clears the count first, so a drop at the same edge still counts
  assign drop_base = drop_write ? 16'd0 : drop_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending  <= 1'b0;
      load_set      <= '0;
      active_set    <= '0;
      active_loaded <= 1'b0;
      dropped_flag  <= 1'b0;
      refused_flag  <= 1'b0;
      drop_count    <= '0;
    end else begin
      load_pending <= load_write;

      // The bridge holds its write data until its next transfer
      if (load_start) begin
        load_set <= reg_write_data;
      end

      if (marker_accepted) begin
        active_set    <= load_set;
        active_loaded <= 1'b1;
      end

      dropped_flag <= marker_dropped | (dropped_flag & ~(flags_write & reg_write_data[0]));
      refused_flag <= load_refused | (refused_flag & ~(flags_write & reg_write_data[1]));

      if (marker_dropped && drop_base != 16'hFFFF) begin
        drop_count <= drop_base + 16'd1;
      end else begin
        drop_count <= drop_base;
      end
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      LOAD_ADDRESS: begin
        reg_read_data[6:0] = load_set;
      end
      STATUS_ADDRESS: begin
        reg_read_data[0]     = busy;
        reg_read_data[1]     = armed;
        reg_read_data[2]     = swap_pending;
        reg_read_data[14:8]  = load_set;
        reg_read_data[22:16] = active_set;
        reg_read_data[23]    = active_loaded;
      end
      FLAGS_ADDRESS: begin
        reg_read_data[0] = dropped_flag;
        reg_read_data[1] = refused_flag;
      end
      DROP_ADDRESS: begin
        reg_read_data[15:0] = drop_count;
      end
      CONFIG_ADDRESS: begin
        reg_read_data[7:0]  = 8'(NUM_PAIRS);
        reg_read_data[15:8] = 8'(LATENCY);
      end
      default: begin
        reg_read_data = '0;
      end
    endcase
  end

endmodule
