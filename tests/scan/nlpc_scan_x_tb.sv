// ============================================================================
// nlpc_scan_x_tb.sv    Four-state scan shift with unknown inputs
// ============================================================================

`timescale 1ns/1ps

module nlpc_scan_x_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 1;
`endif

  // Shift mode runs both clocks at 10 ns
  localparam real PERIOD     = 10.0;
  localparam int  EXTRA      = 64;
  localparam int  MAX_LENGTH = 8192;
  localparam int  MAX_CYCLES = 2 * (MAX_LENGTH + EXTRA);

  logic              clk       = 1'b0;
  logic              hclk      = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are unknown throughout and every flop starts unknown,
  // so nothing but the chains can give a known scan_out
`ifdef SCAN_TOP
  logic [639:0] out_data;
  logic         out_valid;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  nlpc_top dut (
    .clk       (clk),
    .rst_n     (1'bx),
    .in_data   (256'bx),
    .in_valid  (1'bx),
    .in_swap   (1'bx),
    .out_data  (out_data),
    .out_valid (out_valid),
    .hclk      (hclk),
    .hresetn   (1'bx),
    .hsel      (1'bx),
    .haddr     (13'bx),
    .htrans    (2'bx),
    .hwrite    (1'bx),
    .hsize     (3'bx),
    .hwdata    (32'bx),
    .hready    (1'bx),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  logic [39:0] res_data;

  nlpc_tile dut (
    .clk         (clk),
    .rst_n       (1'bx),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .scan_out    (scan_out[0]),
    .win_data    (136'bx),
    .win_valid   (1'bx),
    .win_swap    (1'bx),
    .coef_data   (32'bx),
    .coef_beat   (3'bx),
    .coef_strobe (1'bx),
    .res_data    (res_data)
  );
`endif

  // ==========================================================================
  // Chains
  // ==========================================================================

  logic [31:0] chain_word [CHAINS];
  logic [31:0] tile_count [CHAINS];
  int          length     [CHAINS];
  bit          inverted   [CHAINS];
  bit          own        [CHAINS];
  int          longest;
  int          cycles;
  int          half;
  string       chain_file;
  string       tile_file;

  // Bits shifted in, per chain and cycle
  bit          sent [CHAINS][MAX_CYCLES];
  int          first_known [CHAINS];
  int          mismatches  [CHAINS];
  int          compared    [CHAINS];
  int          known       [CHAINS];
  int          checked = 0;
  int          errors  = 0;

  // Counted by the top's tile stubs
  int          unknown_tile_inputs = 0;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
      tile_count[chain] = '0;
    end
    $readmemh(chain_file, chain_word);

    // Tile count per chain, from the chain trace of the top
`ifdef SCAN_TOP
    if (!$value$plusargs("tiles=%s", tile_file)) begin
      $display("SCAN FAIL: no +tiles=FILE");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      tile_count[chain] = 'x;
    $readmemh(tile_file, tile_count);
`endif

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][30:0] == 0) begin
        $display("SCAN FAIL: no length for chain %0d in %s", chain, chain_file);
        $finish;
      end
      if ($isunknown(tile_count[chain])) begin
        $display("SCAN FAIL: no tile count for chain %0d in %s", chain, tile_file);
        $finish;
      end
      length[chain]   = int'(chain_word[chain][30:0]);
      inverted[chain] = chain_word[chain][31];
      own[chain]      = tile_count[chain] == 0;
      if (own[chain] && length[chain] > longest)
        longest = length[chain];
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN FAIL: a chain of %0d stages is longer than the bench allows", longest);
      $finish;
    end

    // Half the shift with test_mode low, where scan_en alone opens the gates
    cycles = 2 * (longest + EXTRA);
    half   = cycles / 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain]  = 0;
      compared[chain]    = 0;
      known[chain]       = 0;
      for (int cycle = 0; cycle < cycles; cycle++)
        sent[chain][cycle] = $urandom_range(0, 1);
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == half)
        test_mode = 1'b0;

      // Drive at the falling edge, sample just before the rising one
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[chain];
        if (!own[chain]) begin
          if (!$isunknown(seen))
            known[chain]++;
        end else if (seen === 1'b0 || seen === 1'b1) begin
          if (first_known[chain] < 0)
            first_known[chain] = cycle;
          if (cycle >= length[chain]) begin
            compared[chain]++;
            if (seen !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 3)
                $display("SCAN chain %0d: cycle %0d read %b, expected %b", chain, cycle, seen,
                         sent[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end else if (cycle >= length[chain]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("SCAN chain %0d: cycle %0d read %b after the chain length", chain, cycle, seen);
        end
      end
      #1.0;
      clk  = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2.0);
      clk  = 1'b0;
      hclk = 1'b0;
    end

    // A chain's first known bit comes out exactly its length after the first bit in
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      if (!own[chain]) begin
        // The stubbed tile drives X, so a known bit here means that the
        // chain's output does not come from its tile
        good = known[chain] == 0;
        $display("SCAN chain %2d: through a tile, shifted in the Verilator run, %0d known bits: %s",
                 chain, known[chain], good ? "ok" : "FAILED");
      end else begin
        good = mismatches[chain] == 0 && first_known[chain] == length[chain] &&
               compared[chain] == cycles - length[chain];
        $display("SCAN chain %2d: %5d stages, %s, first known bit at cycle %5d, %5d bits compared, %0d wrong: %s",
                 chain, length[chain], inverted[chain] ? "inverting" : "not inverting", first_known[chain],
                 compared[chain], mismatches[chain], good ? "ok" : "FAILED");
        checked++;
      end
      if (!good)
        errors++;
    end
    $display("SCAN X: %0d of %0d chains checked in four states", checked, CHAINS);
    if (unknown_tile_inputs > 0)
      $display("SCAN FAIL: %0d tiles with an unknown clock or scan input", unknown_tile_inputs);
    if (checked == 0)
      $display("SCAN FAIL: no chain without a tile to check");
    else if (errors > 0)
      $display("SCAN FAIL: %0d chains", errors);
    else if (unknown_tile_inputs == 0)
      $display("SCAN X PASS");
    $finish;
  end

endmodule
