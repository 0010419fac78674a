// ============================================================================
// nlpc_tb.sv           Self-checking testbench of nlpc_top
// ============================================================================

`timescale 1ns/1ps

module nlpc_tb;

  import nlpc_pkg::NUM_PAIRS;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int    LATENCY       = 9;
  localparam int    LANES         = 16;
  localparam int    SCAN_CHAINS   = 19;
  localparam real   HCLK_PERIOD   = 2.5;
  localparam real   SAMPLE_AHEAD  = 0.05;
  localparam int    MAX_ERRORS    = 20;
  localparam int    AHB_TIMEOUT   = 200;
  localparam int    SWAP_FLIGHT   = 6;

  localparam logic [12:0] ADDR_LOAD       = 13'h1000;
  localparam logic [12:0] ADDR_STATUS     = 13'h1004;
  localparam logic [12:0] ADDR_FLAGS      = 13'h1008;
  localparam logic [12:0] ADDR_DROP_COUNT = 13'h100C;
  localparam logic [12:0] ADDR_CONFIG     = 13'h1010;

  localparam int BUSY          = 0;
  localparam int ARMED         = 1;
  localparam int SWAP_PENDING  = 2;
  localparam int ACTIVE_LOADED = 23;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY_T = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;

  // Marker kinds as the stimulus knows them
  localparam int SWAP_NONE   = 0;
  localparam int SWAP_ACCEPT = 1;
  localparam int SWAP_DROP   = 2;
  localparam int SWAP_EITHER = 3;

  // Ordinary word whose set is one of shadow_candidates, told by its result
  localparam int SHADOW_PROBE = 4;

  // Ranked pair table (m, n)
  localparam int PAIR_M [28] = '{ 1, -1,  1,  2, -2,  3, -3,  4, -4,  4, -4,  4, -4,  2,
                                 -2,  2, -2,  3, -3,  3, -3,  3, -3,  5, -5,  5, -5,  6};
  localparam int PAIR_N [28] = '{ 1, -1, -1,  1, -1,  2, -2,  2, -2,  3, -3,  4, -4, -1,
                                  1,  2, -2,  1, -1, -1,  1,  3, -3,  1, -1,  3, -3,  2};

  // ==========================================================================
  // DUT
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic [255:0] in_data   = '0;
  logic         in_valid  = 1'b0;
  logic         in_swap   = 1'b0;
  logic [639:0] out_data;
  logic         out_valid;
  logic         hclk      = 1'b0;
  logic         hresetn   = 1'b0;
  logic         hsel      = 1'b0;
  logic [12:0]  haddr     = '0;
  logic [1:0]   htrans    = IDLE;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = WORD;
  logic [31:0]  hwdata    = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  nlpc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_swap   (in_swap),
    .out_data  (out_data),
    .out_valid (out_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control and failure reporting
  // ==========================================================================

  string test_name  = "workload";
  int    seed       = 1;
  real   clk_period = 1.0;
  real   clk_phase  = 0.0;
  real   hclk_phase = 0.37;
  real   drive      = 0.2;
  real   hdrive     = 0.2;
  int    errors     = 0;
  bit    verbose    = 1'b0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] at %s: %s", test_name, now_text(), message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL [%s]: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ==========================================================================
  // Clocks with a sample point just ahead of every rising edge
  // ==========================================================================

  bit     clk_run    = 1'b1;
  longint clk_edges  = 0;
  longint hclk_edges = 0;
  event   clk_pre;
  event   hclk_pre;

  real clk_edge_time  = -1.0;
  real hclk_edge_time = -1.0;

  initial begin
    #(0.002);
    #(clk_phase);
    forever begin
      #(clk_period / 2.0 - SAMPLE_AHEAD);
      if (clk_run) begin
        -> clk_pre;
        #(SAMPLE_AHEAD);
        clk = 1'b1;
        clk_edges++;
        clk_edge_time = $realtime;
        #(clk_period / 2.0);
        clk = 1'b0;
      end else begin
        #(SAMPLE_AHEAD + clk_period / 2.0);
      end
    end
  end

  initial begin
    #(0.002);
    #(hclk_phase);
    forever begin
      #(HCLK_PERIOD / 2.0 - SAMPLE_AHEAD);
      -> hclk_pre;
      #(SAMPLE_AHEAD);
      hclk = 1'b1;
      hclk_edges++;
      hclk_edge_time = $realtime;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // Distance on a 1 ns circle
  function automatic real circle_distance(real a, real b);
    real d;
    d = a - b;
    d = d - $floor(d);
    return (d > 0.5) ? 1.0 - d : d;
  endfunction

  // No hclk edge or drive time within 70 ps of a clk edge or drive time
  function automatic bit phases_apart();
    real clk_rise;
    real hclk_rise;
    bit  apart;
    clk_rise = clk_phase + 0.002 + clk_period / 2.0;
    apart = 1'b1;
    for (int i = 0; i < 2; i++) begin
      hclk_rise = hclk_phase + 0.002 + HCLK_PERIOD / 2.0 + 0.5 * i;
      if (circle_distance(hclk_rise, clk_rise) < 0.07 ||
          circle_distance(hclk_rise, clk_rise + drive) < 0.07 ||
          circle_distance(hclk_rise + hdrive, clk_rise) < 0.07 ||
          circle_distance(hclk_rise + hdrive, clk_rise + drive) < 0.02)
        apart = 1'b0;
    end
    return apart;
  endfunction

  task automatic clk_tick(int count = 1);
    repeat (count) @(posedge clk);
    #(drive);
  endtask

  task automatic hclk_tick(int count = 1);
    repeat (count) @(posedge hclk);
    #(hdrive);
  endtask

  // Stimulus changes only at 'drive' after an edge of its own clock
  task automatic align_clk();
    if ($realtime - clk_edge_time - drive > 0.0001 || $realtime - clk_edge_time - drive < -0.0001)
      clk_tick();
  endtask

  task automatic align_hclk();
    if ($realtime - hclk_edge_time - hdrive > 0.0001 || $realtime - hclk_edge_time - hdrive < -0.0001)
      hclk_tick();
  endtask

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int tie_count [16];
  int sat_high  = 0;
  int sat_low   = 0;

  function automatic int level_of(logic [1:0] code);
    case (code)
      2'b00:   return -3;
      2'b01:   return -1;
      2'b11:   return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int coef_of(logic [2:0] code);
    int magnitude;
    case (code[1:0])
      2'd0:    magnitude = 0;
      2'd1:    magnitude = 1;
      2'd2:    magnitude = 2;
      default: magnitude = 4;
    endcase
    return code[2] ? -magnitude : magnitude;
  endfunction

  function automatic logic [9:0] result_of(int level, int total, int scale, bit count);
    int half;
    int rounded;
    int value;
    half = (scale > 0) ? (1 << (scale - 1)) : 0;
    rounded = (total + half) >>> scale;
    if (count && scale > 0 && ((total & ((1 << scale) - 1)) == half))
      tie_count[scale]++;
    value = 64 * level - rounded;
    if (value > 511) begin
      value = 511;
      if (count) sat_high++;
    end
    if (value < -512) begin
      value = -512;
      if (count) sat_low++;
    end
    return value[9:0];
  endfunction

  function automatic logic [639:0] model_word(logic [255:0] word, logic [255:0] vector, bit count);
    int xr [32];
    int xi [32];
    int yr [32];
    int yi [32];
    int scale;
    logic [639:0] out;

    for (int j = 0; j < 32; j++) begin
      xr[j] = level_of(word[8*j+0 +: 2]);
      xi[j] = level_of(word[8*j+2 +: 2]);
      yr[j] = level_of(word[8*j+4 +: 2]);
      yi[j] = level_of(word[8*j+6 +: 2]);
    end
    scale = int'(vector[3:0]);

    for (int lane = 0; lane < LANES; lane++) begin
      int c;
      int sum_xr;
      int sum_xi;
      int sum_yr;
      int sum_yi;
      c = lane + 8;
      sum_xr = 0;
      sum_xi = 0;
      sum_yr = 0;
      sum_yi = 0;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        int a;
        int b;
        int e;
        int sr;
        int si;
        int txr;
        int txi;
        int tyr;
        int tyi;
        int cr;
        int ci;
        a = c + PAIR_M[p];
        b = c + PAIR_N[p];
        e = c + PAIR_M[p] + PAIR_N[p];

        // Shared factor x(m)conj(x(m+n)) + y(m)conj(y(m+n))
        sr = xr[a] * xr[e] + xi[a] * xi[e] + yr[a] * yr[e] + yi[a] * yi[e];
        si = xi[a] * xr[e] - xr[a] * xi[e] + yi[a] * yr[e] - yr[a] * yi[e];

        // Triplets
        txr = xr[b] * sr - xi[b] * si;
        txi = xr[b] * si + xi[b] * sr;
        tyr = yr[b] * sr - yi[b] * si;
        tyi = yr[b] * si + yi[b] * sr;

        // Applied terms
        cr = coef_of(vector[6*p+4 +: 3]);
        ci = coef_of(vector[6*p+7 +: 3]);
        sum_xr += cr * txr - ci * txi;
        sum_xi += cr * txi + ci * txr;
        sum_yr += cr * tyr - ci * tyi;
        sum_yi += cr * tyi + ci * tyr;
      end
      out[40*lane+0  +: 10] = result_of(xr[c], sum_xr, scale, count);
      out[40*lane+10 +: 10] = result_of(xi[c], sum_xi, scale, count);
      out[40*lane+20 +: 10] = result_of(yr[c], sum_yr, scale, count);
      out[40*lane+30 +: 10] = result_of(yi[c], sum_yi, scale, count);
    end
    return out;
  endfunction

  function automatic string diff_text(logic [639:0] expected, logic [639:0] seen);
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 4; i++)
        if (expected[40*lane+10*i +: 10] !== seen[40*lane+10*i +: 10])
          return $sformatf("first difference lane %0d %s: expected %0d, seen %0d",
                           lane, (i == 0) ? "xI" : (i == 1) ? "xQ" : (i == 2) ? "yI" : "yQ",
                           $signed(expected[40*lane+10*i +: 10]), $signed(seen[40*lane+10*i +: 10]));
    return "no difference";
  endfunction

  // ==========================================================================
  // Coefficient store image
  // ==========================================================================

  logic [31:0] store_image [1024];
  bit          store_known [1024];

  function automatic logic [255:0] set_image(int index);
    logic [255:0] vector;
    for (int i = 0; i < 8; i++) begin
      if (!store_known[8*index+i])
        fail($sformatf("bench uses set %0d before writing word %0d of it", index, i));
      vector[32*i +: 32] = store_image[8*index+i];
    end
    return vector;
  endfunction

  function automatic logic [255:0] random_set(int scale, int pattern);
    logic [255:0] vector;
    vector = random_word();
    vector[3:0] = scale[3:0];
    for (int p = 0; p < 28; p++) begin
      case (pattern)
        1: vector[6*p+4 +: 6] = {3'b011, 3'b011};
        2: vector[6*p+4 +: 6] = {3'b111, 3'b111};
        3: vector[6*p+4 +: 6] = {3'b111, 3'b011};
        4: vector[6*p+4 +: 6] = {1'($urandom), 2'b11, 1'($urandom), 2'b11};
        default: ;
      endcase
    end
    return vector;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    longint              due;
    logic [255:0]        data;
    int                  kind;
    logic [1:0][255:0]   cand;
    logic [1:0][6:0]     cand_index;
    bit                  has_file;
    logic [639:0]        file_out;
  } word_t;

  word_t        expect_queue [$];
  int           resolutions  [$];

  // Sets that a shadow probe word may show, and the one each probe showed
  logic [255:0] shadow_candidates [$];
  int           shadow_results    [$];

  // Framer stimulus tags, read by the monitor with the word
  int           drive_kind       = SWAP_NONE;
  logic [1:0][255:0] drive_cand  = '0;
  logic [1:0][6:0]   drive_index = '0;
  bit           drive_has_file   = 1'b0;
  logic [639:0] drive_file_out   = '0;

  // Model state in result order
  logic [255:0] active_vector   = '0;
  int           active_index    = 0;
  bit           active_loaded   = 1'b0;
  int           markers_taken   = 0;
  int           markers_dropped = 0;

  // Counts and measurements
  longint       words_pushed    = 0;
  longint       words_checked   = 0;
  longint       words_flushed   = 0;
  longint       first_out_edge  = -1;
  longint       last_out_edge   = -1;
  longint       window_outputs  = 0;
  bit           measure         = 1'b0;
  int           latency_seen    = -1;

  // Reset tracking on the pins
  int           rst_low_edges   = 0;
  int           rst_high_edges  = 0;
  longint       reset_act_edge  = -1;
  bit           checks_on       = 1'b0;
  bit           have_last       = 1'b0;
  logic [639:0] last_out        = '0;

  function automatic void reset_model();
    active_vector   = '0;
    active_index    = 0;
    active_loaded   = 1'b0;
    markers_taken   = 0;
    markers_dropped = 0;
  endfunction

  // Every lane must show the same candidate set
  function automatic void resolve_shadow(logic [255:0] data);
    logic [639:0] outs     [$];
    int           hits;
    int           lanes_of [$];
    int           choice;
    int           best;
    string        text;

    foreach (shadow_candidates[i])
      outs.push_back(model_word(data, shadow_candidates[i], 1'b0));
    choice = -1;
    foreach (outs[i])
      if (outs[i] === out_data) begin
        if (choice >= 0)
          fail($sformatf("bench cannot tell shadow candidates %0d and %0d apart", choice, i));
        choice = i;
      end
    shadow_results.push_back(choice);
    if (choice >= 0) begin
      active_vector = shadow_candidates[choice];
      return;
    end

    // No single set: list the candidates that each lane matches
    foreach (outs[i])
      lanes_of.push_back(0);
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      hits = 0;
      text = {text, $sformatf(" lane %0d:", lane)};
      foreach (outs[i])
        if (outs[i][40*lane +: 40] === out_data[40*lane +: 40]) begin
          hits++;
          lanes_of[i]++;
          text = {text, $sformatf(" %0d", i)};
        end
      if (hits == 0)
        text = {text, " none"};
    end
    fail($sformatf("lanes hold different shadow sets;%s", text));
    best = 0;
    foreach (lanes_of[i])
      if (lanes_of[i] > lanes_of[best])
        best = i;
    active_vector = shadow_candidates[best];
  endfunction

  function automatic void check_output(longint edge_n);
    word_t        head;
    logic [639:0] expected;
    int           choice;

    if (expect_queue.size() == 0) begin
      fail($sformatf("out_valid at clk edge %0d with no word due", edge_n));
      return;
    end
    head = expect_queue.pop_front();
    if (head.due != edge_n)
      fail($sformatf("result of the word sampled at clk edge %0d seen at edge %0d, expected at edge %0d (latency %0d)",
                     head.due - LATENCY, edge_n, head.due, LATENCY));

    // Marker outcome
    case (head.kind)
      SWAP_ACCEPT: begin
        active_vector = head.cand[0];
        active_index  = int'(head.cand_index[0]);
        active_loaded = 1'b1;
        markers_taken++;
      end
      SWAP_DROP: markers_dropped++;
      SWAP_EITHER: begin
        bit kept;
        choice = -2;
        kept = model_word(head.data, active_vector, 1'b0) === out_data;
        if (kept)
          choice = -1;
        for (int i = 1; i >= 0; i--)
          if (model_word(head.data, head.cand[i], 1'b0) === out_data) begin
            if (kept)
              fail($sformatf("bench cannot tell a dropped marker from a taken one at clk edge %0d (active set %0d, candidate set %0d)",
                             head.due - LATENCY, active_index, head.cand_index[i]));
            choice = i;
          end
        resolutions.push_back(choice);
        if (choice == -1) begin
          markers_dropped++;
        end else if (choice >= 0) begin
          active_vector = head.cand[choice];
          active_index  = int'(head.cand_index[choice]);
          active_loaded = 1'b1;
          markers_taken++;
        end else begin
          fail($sformatf("marked word at clk edge %0d matches neither the old set nor set %0d or %0d",
                         head.due - LATENCY, head.cand_index[0], head.cand_index[1]));
        end
      end
      SHADOW_PROBE: resolve_shadow(head.data);
      default: ;
    endcase

    expected = model_word(head.data, active_vector, 1'b1);
    if (out_data !== expected)
      fail($sformatf("out_data mismatch at clk edge %0d (word sampled at edge %0d, set %0d): %s",
                     edge_n, head.due - LATENCY, active_index, diff_text(expected, out_data)));
    if (head.has_file) begin
      if (head.file_out !== expected)
        fail($sformatf("bench model and Python model disagree on the word sampled at edge %0d: %s",
                       head.due - LATENCY, diff_text(head.file_out, expected)));
      if (out_data !== head.file_out)
        fail($sformatf("out_data differs from the vector file at clk edge %0d: %s",
                       edge_n, diff_text(head.file_out, out_data)));
    end
    words_checked++;
    if (latency_seen < 0)
      latency_seen = int'(edge_n - (head.due - LATENCY));
    if (measure) begin
      if (first_out_edge < 0)
        first_out_edge = edge_n;
      last_out_edge = edge_n;
      window_outputs++;
    end
  endfunction

  // One sample point per clk edge: results first, then the framer word
  always @(clk_pre) begin
    longint edge_n;
    edge_n = clk_edges + 1;

    // Core reset on the pin
    if (rst_n === 1'b0) begin
      if (rst_low_edges == 0)
        reset_act_edge = edge_n + 3;
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
    end

    // Reset takes effect: pipeline and control state are cleared
    if (reset_act_edge >= 0 && edge_n > reset_act_edge) begin
      while (expect_queue.size() > 0 && expect_queue[$].due > reset_act_edge) begin
        void'(expect_queue.pop_back());
        words_flushed++;
      end
      reset_model();
      have_last = 1'b0;
      checks_on = 1'b1;
      reset_act_edge = -1;
    end

    // Results; those already due still come in order during the reset's lag
    if (checks_on) begin
      if (out_valid === 1'b1) begin
        check_output(edge_n);
        last_out  = out_data;
        have_last = 1'b1;
      end else if (out_valid === 1'b0) begin
        if (have_last && out_data !== last_out)
          fail($sformatf("out_data changed at clk edge %0d while out_valid was low", edge_n));
        if (expect_queue.size() > 0 && expect_queue[0].due <= edge_n) begin
          fail($sformatf("no result at clk edge %0d for the word sampled at edge %0d",
                         edge_n, expect_queue[0].due - LATENCY));
          void'(expect_queue.pop_front());
        end
      end else begin
        fail($sformatf("out_valid unknown at clk edge %0d", edge_n));
      end
    end

    // Framer word: taken from the fourth edge after the reset ends
    if (in_valid === 1'b1 && rst_n === 1'b1 && rst_high_edges >= 4) begin
      word_t word;
      word.due        = edge_n + LATENCY;
      word.data       = in_data;
      word.kind       = (in_swap || drive_kind == SHADOW_PROBE) ? drive_kind : SWAP_NONE;
      word.cand       = drive_cand;
      word.cand_index = drive_index;
      word.has_file   = drive_has_file;
      word.file_out   = drive_file_out;
      if (in_swap === 1'b1 && drive_kind == SWAP_NONE)
        fail("bench drove a marker without saying what to expect");
      expect_queue.push_back(word);
      words_pushed++;
    end else if (in_valid !== 1'b0 && in_valid !== 1'b1) begin
      fail("bench drove an unknown in_valid");
    end
  end

  // ==========================================================================
  // Framer driver
  // ==========================================================================

  task automatic send_word(logic [255:0] data, bit swap = 1'b0, int kind = SWAP_NONE,
                           logic [255:0] cand0 = '0, int index0 = 0,
                           logic [255:0] cand1 = '0, int index1 = 0);
    align_clk();
    in_valid       = 1'b1;
    in_data        = data;
    in_swap        = swap;
    drive_kind     = swap ? kind : SWAP_NONE;
    drive_cand[0]  = cand0;
    drive_cand[1]  = cand1;
    drive_index[0] = index0[6:0];
    drive_index[1] = index1[6:0];
    clk_tick();
    in_valid       = 1'b0;
    in_swap        = 1'b0;
    drive_kind     = SWAP_NONE;
    drive_has_file = 1'b0;

    // Gap values must be ignored, markers included
    in_swap = $urandom_range(0, 1) == 1;
    in_data = random_word();
  endtask

  task automatic send_gap(int cycles);
    align_clk();
    repeat (cycles) begin
      in_swap = $urandom_range(0, 1) == 1;
      in_data = random_word();
      clk_tick();
    end
    in_swap = 1'b0;
  endtask

  // Background traffic with gaps and no markers
  bit traffic_on   = 1'b0;
  bit traffic_busy = 1'b0;

  task automatic traffic_loop(int valid_percent);
    traffic_busy = 1'b1;
    while (traffic_on) begin
      if ($urandom_range(0, 99) < valid_percent)
        send_word(random_word());
      else
        send_gap(1);
    end
    traffic_busy = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_busy)
      @(posedge clk);
    clk_tick();
  endtask

  task automatic drain(int limit = 200);
    int cycles;
    align_clk();
    cycles = 0;
    while (expect_queue.size() > 0 && cycles < limit) begin
      clk_tick();
      cycles++;
    end
    check(expect_queue.size() == 0, $sformatf("%0d results still due after %0d cycles", expect_queue.size(), limit));
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  bit     ahb_read_phase = 1'b0;
  bit     ahb_checks_on  = 1'b0;
  int     hreset_low     = 0;
  bit     prev_err_first = 1'b0;
  longint ahb_done_edge  = 0;
  longint ahb_addr_edge  = 0;
  event   ahb_addr_start;

  // Bus checks at every hclk sample point
  always @(hclk_pre) begin
    if (hresetn === 1'b0) begin
      hreset_low++;
      prev_err_first = 1'b0;
      if (hreset_low >= 4) begin
        check(hreadyout === 1'b1, "hreadyout not high in fabric reset");
        check(hresp === 1'b0, "hresp not OKAY in fabric reset");
        check(hrdata === 32'h0, "hrdata not zero in fabric reset");
      end
      if (hreset_low >= 4)
        ahb_checks_on = 1'b1;
    end else begin
      hreset_low = 0;
      if (ahb_checks_on) begin
        if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
          fail("hreadyout unknown");
        if (hresp !== 1'b0 && hresp !== 1'b1)
          fail("hresp unknown");
        if (prev_err_first)
          check(hresp === 1'b1 && hreadyout === 1'b1, "ERROR response not two cycles (second cycle missing)");
        else if (hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response without its first cycle");
        if (!(ahb_read_phase && hreadyout === 1'b1 && hresp === 1'b0))
          check(hrdata === 32'h0, $sformatf("hrdata %h not zero outside the last cycle of an OKAY read", hrdata));
        prev_err_first = hresp === 1'b1 && hreadyout === 1'b0;
      end
    end
  end

  // One transfer; starts and ends 'drive' after an hclk edge
  task automatic ahb_transfer(bit write, logic [12:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error,
                              input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ,
                              input bit select = 1'b1);
    bit   ready;
    bit   done;
    int   waits;
    logic response;

    align_hclk();
    hsel   = select;
    haddr  = address;
    htrans = trans;
    hwrite = write;
    hsize  = size;
    hwdata = $urandom;

    // Address phase
    waits = 0;
    do begin
      @(hclk_pre);
      ready = hready === 1'b1;
      @(posedge hclk);
      #(hdrive);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("AHB address phase to %h never taken: hready low", address));
        ready = 1'b1;
      end
    end while (!ready);
    ahb_addr_edge = hclk_edges;
    -> ahb_addr_start;

    // Data phase
    hsel   = 1'b0;
    htrans = IDLE;
    haddr  = 13'($urandom);
    hwrite = $urandom_range(0, 1) == 1;
    hsize  = 3'($urandom);
    hwdata = write ? wdata : $urandom;
    ahb_read_phase = !write && select && trans[1];
    waits = 0;
    done  = 1'b0;
    while (!done) begin
      @(hclk_pre);
      if (hreadyout === 1'b1) begin
        done     = 1'b1;
        response = hresp;
        rdata    = hrdata;
      end else begin
        waits++;
        if (waits > AHB_TIMEOUT) begin
          fail($sformatf("AHB transfer to %h hangs: hreadyout low for %0d hclk cycles", address, waits));
          done     = 1'b1;
          response = 1'b1;
          rdata    = 'x;
        end
      end
      @(posedge hclk);
      #(hdrive);
    end
    ahb_done_edge  = hclk_edges;
    ahb_read_phase = 1'b0;
    hwdata = $urandom;
    error  = response === 1'b1;
  endtask

  task automatic ahb_write(logic [12:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1'b1, address, data, rdata, error);
    check(!error, $sformatf("write of %h to %h got ERROR", data, address));
    if (address < 13'h1000) begin
      store_image[int'(address >> 2)] = data;
      store_known[int'(address >> 2)] = 1'b1;
    end
  endtask

  task automatic ahb_read(logic [12:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, data, error);
    check(!error, $sformatf("read of %h got ERROR", address));
    if (address == ADDR_STATUS)
      check(!(data[ARMED] === 1'b1 && data[SWAP_PENDING] === 1'b1),
            $sformatf("STATUS %h shows ARMED with SWAP_PENDING", data));
  endtask

  task automatic ahb_expect(logic [12:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic write_set(int index, logic [255:0] vector);
    for (int i = 0; i < 8; i++)
      ahb_write(13'(32 * index + 4 * i), vector[32*i +: 32]);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Request a load and wait until the set is armed
  task automatic load_set(int index, output logic [255:0] vector);
    logic [31:0] status;
    int          polls;
    vector = set_image(index);
    ahb_write(ADDR_LOAD, 32'(index));
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!(status[ARMED] && !status[BUSY]) && polls < 40);
    check(status[ARMED] === 1'b1 && status[BUSY] === 1'b0 && int'(status[14:8]) == index,
          $sformatf("set %0d not armed after its load: STATUS %h", index, status));
  endtask

  // Swap in an armed set at the next word
  task automatic swap_in(int index, logic [255:0] vector);
    send_word(random_word(), 1'b1, SWAP_ACCEPT, vector, index);
  endtask

  function automatic logic [31:0] status_word(bit busy, bit armed, bit pending, int armed_set,
                                              int active_set, bit loaded);
    logic [31:0] status;
    status = '0;
    status[BUSY]          = busy;
    status[ARMED]         = armed;
    status[SWAP_PENDING]  = pending;
    status[14:8]          = 7'(armed_set);
    status[22:16]         = 7'(active_set);
    status[ACTIVE_LOADED] = loaded;
    return status;
  endfunction

  task automatic expect_idle_status(bit armed, int armed_set, string what);
    ahb_expect(ADDR_STATUS, status_word(1'b0, armed, 1'b0, armed_set, active_index, active_loaded), what);
  endtask

  task automatic expect_counters(string what);
    ahb_expect(ADDR_DROP_COUNT, 32'(markers_dropped), {what, ": DROP_COUNT"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets from the start, longer than their minimum
  task automatic reset_all(int clk_cycles = 24);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
    hclk_tick(clk_cycles / 2);
    hresetn = 1'b1;
    clk_tick(clk_cycles);
    rst_n = 1'b1;
    clk_tick(6);
    hclk_tick(4);
  endtask

  // rst_n low for exactly its minimum length, from 'drive' after a clk edge
  task automatic core_reset_pulse(real length = 10.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    logic [255:0] set_a;
    logic [255:0] set_b;
    int           words;
    bit           b_armed;
    real          start_ns;
    real          end_ns;
    real          rate;

    words   = 3000;
    b_armed = 1'b0;
    reset_all();
    write_set(5, random_set(7, 0));
    write_set(6, random_set(8, 0));
    load_set(5, set_a);
    clk_tick();

    measure  = 1'b1;
    start_ns = $realtime;
    fork
      begin
        for (int i = 0; i < words; i++) begin
          if (i == 0)
            send_word(random_word(), 1'b1, SWAP_ACCEPT, set_a, 5);
          else if (i == words / 2) begin
            check(b_armed, "set 6 not armed in time for the mid-stream swap");
            send_word(random_word(), 1'b1, SWAP_ACCEPT, set_b, 6);
          end else
            send_word(random_word());
        end
      end
      begin
        hclk_tick(80);
        load_set(6, set_b);
        b_armed = 1'b1;
        repeat (20) begin
          logic [31:0] status;
          read_status(status);
        end
      end
    join
    end_ns = $realtime;
    drain();
    measure = 1'b0;

    rate = 16.0 * real'(window_outputs) / real'(last_out_edge - first_out_edge + 1);
    check(window_outputs == words, $sformatf("%0d results for %0d words", window_outputs, words));
    check(latency_seen == LATENCY, $sformatf("latency %0d cycles", latency_seen));
    $display("FIGURE symbols_per_cycle %0.2f", rate);
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    check(rate == 16.0, $sformatf("throughput %0.3f symbols per cycle", rate));

    expect_idle_status(1'b0, 6, "after the workload");
    ahb_expect(ADDR_FLAGS, 32'h0, "FLAGS after the workload");
    expect_counters("after the workload");
  endtask

  // ==========================================================================
  // Test: random traffic, gaps, loads and swaps
  // ==========================================================================

  int either_sent = 0;
  int load_base   = 0;

  function automatic bit taken_since(int base);
    for (int i = base; i < resolutions.size(); i++)
      if (resolutions[i] >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_resolutions();
    int cycles;
    cycles = 0;
    while (resolutions.size() < either_sent && cycles < 40) begin
      @(posedge clk);
      cycles++;
    end
    #(drive);
    check(resolutions.size() == either_sent, "undecided marker never came out");
  endtask

  task automatic test_random();
    logic [255:0] vectors [8];
    bit           armed;
    bit           pending;
    int           pending_set;
    int           armed_set;
    bit           stream_done;
    longint       last_marker_edge;

    reset_all();
    for (int s = 0; s < 8; s++) begin
      write_set(8 * s + 3, random_set($urandom_range(0, 10), $urandom_range(0, 4)));
      vectors[s] = set_image(8 * s + 3);
    end

    armed            = 1'b0;
    pending          = 1'b0;
    pending_set      = 0;
    armed_set        = 0;
    stream_done      = 1'b0;
    last_marker_edge = 0;
    fork
      // Framer: gaps, ordinary words and markers
      begin
        for (int i = 0; i < 2200; i++) begin
          int choice;
          choice = $urandom_range(0, 99);
          if (choice < 25)
            send_gap($urandom_range(1, 4));
          else if (choice < 28 && resolutions.size() == either_sent) begin
            // One undecided marker at a time, so that each one's outcome shows in its own result
            last_marker_edge = clk_edges;
            if (armed) begin
              armed = 1'b0;
              send_word(random_word(), 1'b1, SWAP_ACCEPT, vectors[armed_set], 8 * armed_set + 3);
            end else if (pending && !taken_since(load_base)) begin
              either_sent++;
              send_word(telling_word(active_vector, vectors[pending_set], vectors[pending_set]), 1'b1,
                        SWAP_EITHER, vectors[pending_set], 8 * pending_set + 3,
                        vectors[pending_set], 8 * pending_set + 3);
            end
            else
              send_word(random_word(), 1'b1, SWAP_DROP);
          end else
            send_word(random_word());
        end
        stream_done = 1'b1;
      end

      // Software: loads, polls and store traffic
      begin
        while (!stream_done) begin
          int action;
          action = $urandom_range(0, 9);
          if (action < 4 && !armed && !pending && clk_edges > last_marker_edge + 20) begin
            logic [31:0] status;
            int          polls;
            int          sent;
            int          checked;
            bit          settled;
            do
              pending_set = $urandom_range(0, 7);
            while (8 * pending_set + 3 == active_index);
            pending     = 1'b1;
            checked     = either_sent;
            load_base   = either_sent;
            ahb_write(ADDR_LOAD, 32'(8 * pending_set + 3));
            polls   = 0;
            settled = 1'b0;
            while (!settled && polls < 40) begin
              sent = either_sent;
              read_status(status);
              polls++;
              if (verbose)
                $display("random: %s poll %0d for set %0d: STATUS %h, markers sent %0d, resolved %0d",
                         now_text(), polls, 8 * pending_set + 3, status, either_sent, resolutions.size());

              // Markers sent while the load was undecided: one that took the set settles it
              if (either_sent != checked) begin
                wait_resolutions();
                for (int i = checked; i < resolutions.size(); i++)
                  if (resolutions[i] >= 0)
                    settled = 1'b1;
                checked = resolutions.size();
                if (settled)
                  pending = 1'b0;
              end

              // STATUS counts only if no marker went out since before the read
              if (!settled && either_sent == sent && status[ARMED] && !status[BUSY] &&
                  int'(status[14:8]) == 8 * pending_set + 3) begin
                armed_set = pending_set;
                armed     = 1'b1;
                pending   = 1'b0;
                settled   = 1'b1;
              end
            end
            check(settled, $sformatf("set %0d neither armed nor taken after its load", 8 * pending_set + 3));
            pending = 1'b0;
          end else if (action < 7) begin
            int          word_index;
            logic [31:0] data;
            word_index = 8 * ($urandom_range(0, 15) * 8 + 1) + $urandom_range(0, 7);
            data = $urandom;
            ahb_write(13'(4 * word_index), data);
            ahb_expect(13'(4 * word_index), data, "coefficient word read-back");
          end else begin
            logic [31:0] status;
            read_status(status);
          end
        end
      end
    join
    drain();
    clk_tick(20);
    expect_counters("after random traffic");
    ahb_expect(ADDR_FLAGS, {30'h0, 1'b0, markers_dropped > 0}, "FLAGS after random traffic");
    $display("random: %0d words, %0d markers taken, %0d dropped, %0d undecided markers resolved",
             words_checked, markers_taken, markers_dropped, resolutions.size());
    check(markers_taken > 3 && markers_dropped > 3, "too few markers of each kind");
  endtask

  // ==========================================================================
  // Test: rounding and saturation extremes
  // ==========================================================================

  task automatic test_extremes();
    logic [255:0] vector;
    logic [7:0]   symbol;
    logic [7:0]   uniform_symbols [6];

    uniform_symbols = '{8'hAA, 8'h00, 8'h22, 8'h88, 8'hA0, 8'h0A};
    reset_all();
    // Scales 3 to 10 take coefficients that can reach a tie
    for (int scale = 0; scale < 16; scale++)
      write_set(32 + scale, random_set(scale, (scale inside {3, 4, 5, 7, 9}) ? 0 :
                                              (scale inside {6, 8, 10}) ? 4 : 1 + scale % 4));
    ahb_write(13'h0FF0, 32'h0);

    for (int scale = 0; scale < 16; scale++) begin
      load_set(32 + scale, vector);
      swap_in(32 + scale, vector);
      foreach (uniform_symbols[i])
        send_word({32{uniform_symbols[i]}});
      for (int i = 0; i < 8; i++) begin
        symbol = 8'($urandom);
        send_word({32{symbol}});
      end
      for (int i = 0; i < 4; i++)
        send_word({16{8'b10_10_10_10, 8'b00_00_00_00}});
      for (int i = 0; i < 24; i++)
        send_word(random_word());
    end
    drain();

    for (int scale = 0; scale < 16; scale++)
      $display("extremes: scale %2d ties %0d", scale, tie_count[scale]);
    $display("extremes: saturated high %0d, low %0d", sat_high, sat_low);
    for (int scale = 3; scale <= 10; scale++)
      check(tie_count[scale] > 0, $sformatf("no tie reached at scale %0d", scale));
    check(sat_high > 0 && sat_low > 0, "saturation not reached at both ends");
  endtask

  // ==========================================================================
  // Test: load, arm and swap sequences
  // ==========================================================================

  task automatic test_swap();
    logic [255:0] vector_a;
    logic [255:0] vector_b;
    logic [255:0] vector;
    logic [31:0]  data;

    reset_all();
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(ADDR_CONFIG, 32'(NUM_PAIRS) | (32'(LATENCY) << 8), "CONFIG");

    // Marker with nothing armed
    for (int i = 0; i < 4; i++)
      send_word(random_word());
    send_word(random_word(), 1'b1, SWAP_DROP);
    send_word(random_word());
    drain();
    ahb_expect(ADDR_DROP_COUNT, 32'd1, "DROP_COUNT after a marker with nothing armed");
    ahb_expect(ADDR_FLAGS, 32'd1, "MARKER_DROPPED after a marker with nothing armed");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a dropped marker");
    ahb_write(ADDR_FLAGS, 32'h2);
    ahb_expect(ADDR_FLAGS, 32'd1, "FLAGS after writing 1 to LOAD_REFUSED only");
    ahb_write(ADDR_FLAGS, 32'h1);
    ahb_expect(ADDR_FLAGS, 32'd0, "FLAGS after clearing MARKER_DROPPED");
    ahb_write(ADDR_DROP_COUNT, 32'h0);
    ahb_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT after a write");
    markers_dropped = 0;

    // Load, then reload before any marker, then the marker
    write_set(10, random_set(5, 0));
    write_set(11, random_set(6, 0));
    load_set(10, vector_a);
    expect_idle_status(1'b1, 10, "set 10 armed");
    ahb_expect(ADDR_LOAD, 32'd10, "LOAD read-back");
    load_set(11, vector_b);
    expect_idle_status(1'b1, 11, "set 11 armed in place of set 10");
    for (int i = 0; i < 3; i++)
      send_word(random_word());
    swap_in(11, vector_b);
    for (int i = 0; i < 6; i++)
      send_word(random_word());
    drain();
    expect_idle_status(1'b0, 11, "set 11 active");

    // A second marker finds nothing armed
    send_word(random_word(), 1'b1, SWAP_DROP);
    drain();
    expect_idle_status(1'b0, 11, "after a marker with the set already used");
    ahb_expect(ADDR_DROP_COUNT, 32'd1, "DROP_COUNT after the second marker");

    // LOAD while a load runs: the last request wins. BUSY seen right after a
    // LOAD shows whether back-to-back writes can reach a running load at all.
    write_set(12, random_set(4, 4));
    write_set(13, random_set(9, 0));
    ahb_write(ADDR_LOAD, 32'd12);
    ahb_read(ADDR_STATUS, data);
    $display("swap: STATUS %h in the transfer after a LOAD (BUSY %0d)", data, data[BUSY]);
    load_wait(12);
    ahb_write(ADDR_LOAD, 32'd12);
    ahb_write(ADDR_LOAD, 32'd13);
    load_wait(13);
    vector = set_image(13);
    swap_in(13, vector);
    for (int i = 0; i < 8; i++)
      send_word(random_word());
    drain();
    expect_idle_status(1'b0, 13, "set 13 active after LOAD while busy");

    // Marker in flight across input gaps
    write_set(14, random_set(3, 1));
    load_set(14, vector);
    send_word(random_word());
    send_gap(2);
    send_word(random_word());
    swap_in(14, vector);
    send_gap(1);
    send_word(random_word());
    send_gap(3);
    send_word(random_word());
    send_gap(5);
    for (int i = 0; i < 4; i++) begin
      send_word(random_word());
      send_gap(i);
    end
    drain();

    // Marker on a word that follows a long gap, then words one cycle apart
    write_set(15, random_set(10, 4));
    load_set(15, vector);
    send_gap(12);
    swap_in(15, vector);
    send_gap(1);
    send_word(random_word());
    send_word(random_word());
    drain();
    expect_idle_status(1'b0, 15, "set 15 active");

    // Swap then core reset: every result is 64 times its level again
    write_set(16, random_set(0, 1));
    load_set(16, vector);
    swap_in(16, vector);
    for (int i = 0; i < 12; i++)
      send_word(random_word());
    core_reset_pulse();
    clk_tick(4);
    for (int i = 0; i < 20; i++)
      send_word(random_word());
    drain();
    hclk_tick(4);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset that followed a swap");
    ahb_read(ADDR_LOAD, data);
    check(data === 32'h0, $sformatf("LOAD %h after a core reset", data));
  endtask

  task automatic load_wait(int index);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!(status[ARMED] && !status[BUSY]) && polls < 40);
    check(status[ARMED] === 1'b1 && int'(status[14:8]) == index,
          $sformatf("set %0d not armed: STATUS %h", index, status));
  endtask

  // ==========================================================================
  // Test: marker against LOAD at every offset
  // ==========================================================================

  task automatic test_conflict();
    logic [255:0] vectors [4];
    logic [31:0]  status;
    logic [31:0]  flags;
    logic [31:0]  drops;
    int           armed_set;
    int           next_set;
    int           refused;
    int           after_flight;
    int           dropped;
    int           took_new;
    int           outcome;
    int           rank;
    int           last_rank;
    bit           armed;
    logic [255:0] unused;
    logic [255:0] marked;

    reset_all();
    for (int s = 0; s < 4; s++) begin
      write_set(40 + s, random_set(4 + s, 0));
      vectors[s] = set_image(40 + s);
    end
    load_set(40, unused);
    armed_set    = 0;
    refused      = 0;
    after_flight = 0;
    dropped      = 0;
    took_new     = 0;
    last_rank    = 0;

    for (int offset = 0; offset < 30; offset++) begin
      // The new set differs from the armed and the active one, so the marked word tells them apart
      do
        next_set = $urandom_range(0, 3);
      while (next_set == armed_set || 40 + next_set == active_index);
      marked = telling_word(active_vector, vectors[armed_set], vectors[next_set]);
      resolutions.delete();

      // Address phase on an even hclk edge, so that the LOAD write reaches
      // the core at the same clk edge in every trial
      align_hclk();
      if (hclk_edges % 2 != 0)
        hclk_tick();
      fork
        ahb_write(ADDR_LOAD, 32'(40 + next_set));
        begin
          @(ahb_addr_start);
          @(posedge clk);
          clk_tick(offset);
          send_word(marked, 1'b1, SWAP_EITHER, vectors[armed_set], 40 + armed_set,
                    vectors[next_set], 40 + next_set);
          for (int i = 0; i < 3; i++)
            send_word(random_word());
        end
      join
      drain();
      clk_tick(20);
      ahb_read(ADDR_FLAGS, flags);
      ahb_read(ADDR_DROP_COUNT, drops);
      read_status(status);
      outcome = (resolutions.size() > 0) ? resolutions[0] : -2;
      armed   = 1'b0;

      if (outcome == 0) begin
        // Marker took the old set; the request was refused or came after the flight
        if (flags[1]) begin
          refused++;
          check(status === status_word(1'b0, 1'b0, 1'b0, 40 + armed_set, 40 + armed_set, 1'b1),
                $sformatf("offset %0d: STATUS %h after a refused LOAD", offset, status));
          ahb_expect(ADDR_LOAD, 32'(40 + armed_set), "LOAD after a refused request");
        end else begin
          after_flight++;
          load_wait(40 + next_set);
          armed = 1'b1;
        end
      end else if (outcome == -1) begin
        // Request first: the set was disarmed and the marker found nothing armed
        dropped++;
        check(flags === 32'h1 && drops === 32'd1,
              $sformatf("offset %0d: dropped marker with FLAGS %h DROP_COUNT %h", offset, flags, drops));
        load_wait(40 + next_set);
        armed = 1'b1;
      end else if (outcome == 1) begin
        // Request and the whole new load ahead of the marker
        took_new++;
        check(flags === 32'h0, $sformatf("offset %0d: FLAGS %h after the new set was taken", offset, flags));
      end
      if (outcome != -1)
        check(drops === 32'd0, $sformatf("offset %0d: DROP_COUNT %h", offset, drops));

      // Later markers move through the outcomes in this order only
      rank = (outcome == 0) ? (flags[1] ? 1 : 0) : (outcome == -1) ? 2 : (outcome == 1) ? 3 : -1;
      check(rank >= last_rank, $sformatf("offset %0d: outcome out of order after the one at offset %0d", offset, offset - 1));
      last_rank = rank;
      $display("conflict: marker %0d clk cycles after the LOAD address phase: %s", offset,
               (outcome == 0) ? (flags[1] ? "marker taken, LOAD refused" : "marker taken, LOAD after the flight") :
               (outcome == -1) ? "LOAD first, marker dropped" : (outcome == 1) ? "new set loaded before the marker" : "undecided");

      // Next trial: clear the flags and arm a set other than the active one
      ahb_write(ADDR_FLAGS, 32'h3);
      ahb_write(ADDR_DROP_COUNT, 32'h0);
      markers_dropped = 0;
      if (armed) begin
        armed_set = next_set;
      end else begin
        do
          armed_set = $urandom_range(0, 3);
        while (40 + armed_set == active_index);
        load_set(40 + armed_set, unused);
      end
    end
    $display("conflict: refused %0d, after flight %0d, dropped %0d, new set first %0d", refused, after_flight, dropped, took_new);
    // Refused for a marker at the write's own edge and for one at stages 1 to 6
    check(refused == SWAP_FLIGHT + 1,
          $sformatf("%0d marker offsets refused the LOAD request, expected %0d", refused, SWAP_FLIGHT + 1));
    check(dropped + took_new > 0, "no LOAD request took effect ahead of the marker");
    check(after_flight > 0, "no LOAD request followed a finished swap");
  endtask

  // ==========================================================================
  // Test: STATUS read across an accepted marker
  // ==========================================================================

  // ARMED ends when a marker is accepted and SWAP_PENDING starts then, so no
  // STATUS read shows both (interface, section 3.3). A marker is sent at each
  // clk offset from 0 to 30 after the address phase of a STATUS read, in two
  // passes of opposite hclk edge parity. Two sets alternate, so a read that
  // samples the register file in the cycle after the acceptance shows the new
  // set pending with the old one still active, since ACTIVE_SET changes one
  // edge after the acceptance (interface, section 4). The test fails unless
  // some read was sampled in that cycle.
  task automatic test_status_marker();
    logic [255:0] vectors [2];
    logic [31:0]  status;
    int           old_set;
    int           new_set;
    int           hits;
    int           pending_reads;

    reset_all();
    for (int s = 0; s < 2; s++) begin
      write_set(20 + s, random_set(5 + s, 0));
      vectors[s] = set_image(20 + s);
    end
    load_set(21, vectors[1]);
    swap_in(21, vectors[1]);
    for (int i = 0; i < 4; i++)
      send_word(random_word());
    drain();
    old_set       = 21;
    hits          = 0;
    pending_reads = 0;

    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset <= 30; offset++) begin
        new_set = (old_set == 20) ? 21 : 20;
        load_set(new_set, vectors[new_set - 20]);
        align_hclk();
        if (hclk_edges % 2 != pass)
          hclk_tick();
        fork
          read_status(status);
          begin
            @(ahb_addr_start);
            @(posedge clk);
            clk_tick(offset);
            swap_in(new_set, vectors[new_set - 20]);
            for (int i = 0; i < 3; i++)
              send_word(random_word());
          end
        join
        drain();
        check(!(status[ARMED] && status[SWAP_PENDING]),
              $sformatf("pass %0d offset %0d: STATUS %h shows ARMED with SWAP_PENDING", pass, offset, status));
        if (status[SWAP_PENDING])
          pending_reads++;
        if (status[SWAP_PENDING] && int'(status[22:16]) == old_set) begin
          hits++;
          check(status === status_word(1'b0, 1'b0, 1'b1, new_set, old_set, 1'b1),
                $sformatf("pass %0d offset %0d: STATUS %h in the cycle after the acceptance, expected %h",
                          pass, offset, status, status_word(1'b0, 1'b0, 1'b1, new_set, old_set, 1'b1)));
          $display("status_marker: pass %0d, marker %0d clk cycles after the read's address phase: STATUS %h sampled in the cycle after the acceptance",
                   pass, offset, status);
        end
        old_set = new_set;
      end
    end
    $display("status_marker: %0d reads with SWAP_PENDING, %0d of them sampled in the cycle after the acceptance",
             pending_reads, hits);
    check(hits > 0, "no STATUS read was sampled in the cycle after an accepted marker");
    expect_idle_status(1'b0, old_set, "after the last swap");
  endtask

  // A word whose results differ under each pair of distinct sets
  function automatic logic [255:0] telling_word(logic [255:0] set_a, logic [255:0] set_b, logic [255:0] set_c);
    logic [255:0] word;
    logic [639:0] out_a;
    logic [639:0] out_b;
    logic [639:0] out_c;
    for (int tries = 0; tries < 64; tries++) begin
      word  = random_word();
      out_a = model_word(word, set_a, 1'b0);
      out_b = model_word(word, set_b, 1'b0);
      out_c = model_word(word, set_c, 1'b0);
      if ((set_a === set_b || out_a !== out_b) && (set_a === set_c || out_a !== out_c) &&
          (set_b === set_c || out_b !== out_c))
        return word;
    end
    fail("no word tells the candidate sets apart");
    return word;
  endfunction

  // ==========================================================================
  // Test: AHB accesses and the store
  // ==========================================================================

  task automatic test_ahb();
    logic [31:0]  rdata;
    bit           error;
    logic [255:0] vector;
    int           words [$];
    logic [12:0]  unmapped [6];

    unmapped = '{13'h1014, 13'h1018, 13'h101C, 13'h1100, 13'h1800, 13'h1FFC};
    reset_all();

    // Registers after reset
    ahb_expect(ADDR_LOAD, 32'h0, "LOAD after reset");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(ADDR_FLAGS, 32'h0, "FLAGS after reset");
    ahb_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
    ahb_expect(ADDR_CONFIG, 32'(NUM_PAIRS) | (32'(LATENCY) << 8), "CONFIG");

    // Unmapped registers read 0 and ignore writes
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped register");
    end

    // Read-only registers ignore writes
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    ahb_expect(ADDR_CONFIG, 32'(NUM_PAIRS) | (32'(LATENCY) << 8), "CONFIG after a write");
    ahb_expect(ADDR_LOAD, 32'h0, "LOAD after writes elsewhere");

    // Store: first, last and scattered words, each lane of an SRAM word alone
    for (int i = 0; i < 4; i++)
      ahb_write(13'(4 * i), 32'h1111_1111 * (i + 1));
    ahb_write(13'h0004, 32'hA5A5_5A5A);
    for (int i = 0; i < 4; i++)
      ahb_expect(13'(4 * i), (i == 1) ? 32'hA5A5_5A5A : 32'h1111_1111 * (i + 1), "lane of SRAM word 0");
    ahb_write(13'h0FFC, 32'hDEAD_BEEF);
    ahb_write(13'h0FF0, 32'h0123_4567);
    ahb_write(13'h0FF4, 32'h89AB_CDEF);
    ahb_write(13'h0FF8, 32'h0F0F_F0F0);
    for (int i = 0; i < 24; i++) begin
      int index;
      index = $urandom_range(4, 1019);
      ahb_write(13'(4 * index), $urandom);
      words.push_back(index);
    end
    foreach (words[i])
      ahb_expect(13'(4 * words[i]), store_image[words[i]], "scattered coefficient word");
    for (int i = 1020; i < 1024; i++)
      ahb_expect(13'(4 * i), store_image[i], "last SRAM word");

    // ERROR cases: sizes and misaligned addresses change nothing
    write_set(20, random_set(5, 0));
    ahb_write(ADDR_FLAGS, 32'h3);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b1, 13'h0284, 32'hFFFF_FFFF, rdata, error, 3'(size));
      check(error, $sformatf("write with hsize %0d not refused", size));
      ahb_transfer(1'b0, 13'h0284, 32'h0, rdata, error, 3'(size));
      check(error, $sformatf("read with hsize %0d not refused", size));
      ahb_transfer(1'b1, ADDR_LOAD, 32'd20, rdata, error, 3'(size));
      check(error, $sformatf("LOAD write with hsize %0d not refused", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1'b1, 13'h0284 + 13'(offset), 32'hFFFF_FFFF, rdata, error);
      check(error, $sformatf("write to %h not refused", 13'h0284 + 13'(offset)));
      ahb_transfer(1'b0, 13'h0284 + 13'(offset), 32'h0, rdata, error);
      check(error, $sformatf("read of %h not refused", 13'h0284 + 13'(offset)));
      ahb_transfer(1'b1, ADDR_LOAD + 13'(offset), 32'd20, rdata, error);
      check(error, "misaligned LOAD write not refused");
      ahb_transfer(1'b1, ADDR_DROP_COUNT + 13'(offset), 32'd0, rdata, error);
      check(error, "misaligned DROP_COUNT write not refused");
    end
    for (int i = 0; i < 8; i++)
      ahb_expect(13'(32 * 20 + 4 * i), store_image[8 * 20 + i], "set 20 after refused writes");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after refused LOAD writes");
    ahb_expect(ADDR_LOAD, 32'h0, "LOAD after refused writes");

    // IDLE and BUSY: zero-wait OKAY; a transfer to another slave is ignored
    for (int i = 0; i < 4; i++) begin
      ahb_transfer(1'b1, 13'h0284, 32'hFFFF_FFFF, rdata, error, WORD, (i % 2) ? BUSY_T : IDLE);
      check(!error && ahb_done_edge == ahb_addr_edge + 1, "IDLE or BUSY transfer not zero-wait OKAY");
    end
    ahb_transfer(1'b1, 13'h0284, 32'hFFFF_FFFF, rdata, error, WORD, NONSEQ, 1'b0);
    check(!error && ahb_done_edge == ahb_addr_edge + 1, "unselected transfer not zero-wait OKAY");
    ahb_transfer(1'b1, ADDR_LOAD, 32'd20, rdata, error, WORD, NONSEQ, 1'b0);
    ahb_expect(13'h0284, store_image[8 * 20 + 1], "word after IDLE, BUSY and unselected writes");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after an unselected LOAD write");

    // Coefficient writes during a running load, every word read back
    for (int s = 21; s < 24; s++)
      write_set(s, random_set(s - 16, 0));
    for (int round = 0; round < 3; round++) begin
      ahb_write(ADDR_LOAD, 32'(21 + round));
      for (int i = 0; i < 8; i++)
        ahb_write(13'(32 * (22 + round) + 4 * i), $urandom);
      ahb_write(ADDR_LOAD, 32'(21 + round));
      for (int i = 0; i < 8; i++)
        ahb_write(13'(32 * (20 + round) + 4 * i), $urandom);
    end
    for (int s = 20; s < 26; s++)
      for (int i = 0; i < 8; i++)
        if (store_known[8 * s + i])
          ahb_expect(13'(32 * s + 4 * i), store_image[8 * s + i], "word written during a running load");
    load_wait(23);
    vector = set_image(23);
    swap_in(23, vector);
    for (int i = 0; i < 8; i++)
      send_word(random_word());
    drain();

    // A write to the set that is being loaded: the armed set is old or new as a whole
    begin
      logic [255:0] old_vector;
      logic [255:0] new_vector;
      // A small scale and large codes, so the old, new and active sets give different results
      write_set(24, random_set(2, 1));
      old_vector = set_image(24);
      ahb_write(ADDR_LOAD, 32'd24);
      ahb_write(13'(32 * 24 + 4), $urandom);
      new_vector = set_image(24);
      load_wait(24);
      send_word(random_word(), 1'b1, SWAP_EITHER, old_vector, 24, new_vector, 24);
      for (int i = 0; i < 8; i++)
        send_word(random_word());
      drain();
      check(resolutions.size() == 1 && resolutions[0] >= 0, "marker on set 24 not taken");
    end
    for (int i = 0; i < 8; i++)
      ahb_expect(13'(32 * 24 + 4 * i), store_image[8 * 24 + i], "set 24 read-back");

    // RW1C flags and DROP_COUNT
    send_word(random_word(), 1'b1, SWAP_DROP);
    send_word(random_word(), 1'b1, SWAP_DROP);
    drain();
    ahb_expect(ADDR_DROP_COUNT, 32'd2, "DROP_COUNT after two dropped markers");
    ahb_write(ADDR_FLAGS, 32'hFFFF_FFFE);
    ahb_expect(ADDR_FLAGS, 32'h1, "FLAGS after clearing other bits");
    ahb_write(ADDR_FLAGS, 32'h0000_0001);
    ahb_expect(ADDR_FLAGS, 32'h0, "FLAGS after W1C");
    ahb_write(ADDR_DROP_COUNT, 32'h1234_5678);
    ahb_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    markers_dropped = 0;
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  // Read back the SRAM word holding a coefficient word, against old or new
  task automatic check_sram_word(int index, logic [31:0] old_value, logic [31:0] new_value,
                                 bit new_allowed, bit old_allowed, string what);
    logic [31:0] data;
    int          base;
    base = index & ~3;
    for (int i = base; i < base + 4; i++) begin
      ahb_read(13'(4 * i), data);
      if (i == index) begin
        check((old_allowed && data === old_value) || (new_allowed && data === new_value),
              $sformatf("%s: word %0d reads %h, old %h, new %h", what, i, data, old_value, new_value));
        store_image[i] = data;
      end else begin
        check(store_known[i], $sformatf("bench reads back word %0d before writing it", i));
        check(data === store_image[i], $sformatf("%s: neighbour word %0d reads %h, expected %h", what, i, data, store_image[i]));
      end
    end
  endtask

  task automatic test_core_reset();
    logic [255:0] vector;
    logic [31:0]  rdata;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    bit           error;
    longint       fall_edge;
    int           length;

    reset_all();
    for (int i = 512; i < 528; i++)
      ahb_write(13'(4 * i), $urandom);
    for (int i = 600; i < 608; i++)
      ahb_write(13'(4 * i), $urandom);
    write_set(30, random_set(2, 1));
    write_set(31, random_set(7, 0));

    // Mid-traffic, after a swap and with a set armed
    load_set(30, vector);
    traffic_on = 1'b1;
    fork
      traffic_loop(80);
    join_none
    clk_tick(10);
    stop_traffic();
    swap_in(30, vector);
    load_set(31, vector);
    traffic_on = 1'b1;
    fork
      traffic_loop(90);
    join_none
    clk_tick(30);
    core_reset_pulse();
    clk_tick(30);
    stop_traffic();
    drain();
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset in mid-traffic");
    ahb_expect(ADDR_LOAD, 32'h0, "LOAD after a core reset");
    ahb_expect(ADDR_FLAGS, 32'h0, "FLAGS after a core reset");
    send_word(random_word(), 1'b1, SWAP_DROP);
    drain();
    ahb_expect(ADDR_DROP_COUNT, 32'd1, "a marker after a core reset is dropped");

    // rst_n while clk is stopped: a waiting transfer ends with ERROR
    for (int k = 0; k <= 6; k++) begin
      int index;
      int index2;
      index     = 600 + k % 4;
      index2    = 604 + k % 4;
      old_value = store_image[index];
      new_value = ~old_value;
      clk_tick(2);
      clk_run = 1'b0;
      hclk_tick(2);
      fork
        ahb_transfer(1'b1, 13'(4 * index), new_value, rdata, error);
        begin
          @(ahb_addr_start);
          if (k > 0)
            hclk_tick(k);
          rst_n = 1'b0;
          fall_edge = hclk_edges;
        end
      join
      check(error, $sformatf("write waiting on a stopped clk not ended with ERROR by rst_n at cycle %0d", k));
      check(ahb_done_edge <= fall_edge + 8,
            $sformatf("write ended %0d hclk cycles after rst_n fell with clk stopped", ahb_done_edge - fall_edge));
      ahb_transfer(1'b1, 13'(4 * index2), ~store_image[index2], rdata, error);
      check(error, "write during a core reset with clk stopped not refused");
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, rdata, error);
      check(error, "read during a core reset with clk stopped not refused");
      clk_run = 1'b1;
      clk_tick(10);
      rst_n = 1'b1;
      clk_tick(6);
      hclk_tick(4);
      check_sram_word(index, old_value, new_value, 1'b0, 1'b1, $sformatf("rst_n with clk stopped at cycle %0d", k));
      check_sram_word(index2, store_image[index2], 32'h0, 1'b0, 1'b1, "write refused during a core reset");
    end

    // An access in the first hclk cycle after rst_n ends
    for (int k = 0; k < 4; k++) begin
      int index;
      int tries;
      index = 700 + k;
      hclk_tick(1);
      rst_n = 1'b0;
      hclk_tick(4 + k % 2);
      rst_n = 1'b1;
      tries = 0;
      do begin
        new_value = $urandom;
        ahb_transfer(1'b1, 13'(4 * index), new_value, rdata, error);
        if (!error) begin
          store_image[index] = new_value;
          store_known[index] = 1'b1;
        end
        tries++;
      end while (error && tries < 8);
      $display("core reset: first write after release took %0d attempts", tries);
      check(!error, "writes after a core reset still refused");
      ahb_expect(13'(4 * index), store_image[index], "write after a core reset");
      ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a short core reset");
    end

    // Length of a plain coefficient write, for the sweep below
    ahb_write(13'h0800, 32'h5555_AAAA);
    length = int'(ahb_done_edge - ahb_addr_edge);
    $display("core reset: a coefficient write takes %0d hclk cycles", length);

    // rst_n falling in each cycle of a transfer, clk running. Steps of half an
    // hclk period reach every hclk cycle, both at 'drive' after its edge and
    // half-way. The address phase starts on odd and even hclk edges, which
    // sit at the two phases of hclk against clk.
    traffic_on = 1'b1;
    fork
      traffic_loop(70);
    join_none
    for (int k = -1; k <= 2 * length; k++) begin
      for (int trial = 0; trial < 4; trial++) begin
        int     kind;
        int     index;
        int     neighbour;
        longint done_edge;
        kind      = trial % 2;
        index     = 512 + 4 * ((k + 1) % 4) + 2 * kind;
        neighbour = (index & ~3) | ((index + 1 + trial) & 3);
        old_value = store_image[index];
        new_value = ~old_value ^ 32'(k << 8);
        align_hclk();
        if (hclk_edges % 2 != trial / 2)
          hclk_tick();
        fork
          ahb_transfer(kind == 0, 13'(4 * index), new_value, rdata, error);
          begin
            if (k >= 0) begin
              @(ahb_addr_start);
              #(HCLK_PERIOD / 2.0 * k);
            end
            rst_n = 1'b0;
            fall_edge = hclk_edges;
            #(10.0);
            rst_n = 1'b1;
          end
        join
        done_edge = ahb_done_edge;
        if (!error && done_edge >= fall_edge + 4)
          fail($sformatf("%s of word %0d: rst_n fell %0.2f ns after the address phase (hclk edge %0d), the transfer ended OKAY at edge %0d, %0d hclk edges after the fall",
                         (kind == 0) ? "write" : "read", index, HCLK_PERIOD / 2.0 * k, ahb_addr_edge, done_edge, done_edge - fall_edge));
        hclk_tick(5);
        if (kind == 0) begin
          ahb_read(13'(4 * index), rdata);
          check(rdata === new_value || (error && rdata === old_value),
                $sformatf("word %0d reads %h after a write cut by rst_n, old %h, new %h, %s", index, rdata, old_value, new_value,
                          error ? "ERROR" : "OKAY"));
          store_image[index] = rdata;
          ahb_expect(13'(4 * neighbour), store_image[neighbour], "neighbour of a write cut by rst_n");
        end else if (!error) begin
          check(rdata === old_value, $sformatf("read %h of word %0d around a core reset, expected %h", rdata, index, old_value));
        end
        $display("core reset: rst_n %5.2f ns into a %s from an %s hclk edge: %s at hclk edge %0d after the fall%s",
                 HCLK_PERIOD / 2.0 * k, (kind == 0) ? "write" : "read", (trial / 2) ? "odd" : "even",
                 error ? "ERROR" : "OKAY", done_edge - fall_edge,
                 (kind == 1) ? "" : (store_image[index] === new_value) ? ", applied" : ", not applied");
      end
    end
    stop_traffic();
    drain();
  endtask

  // ==========================================================================
  // Test: fabric reset alone
  // ==========================================================================

  task automatic hreset_pulse_with(int cycles = 16);
    hresetn = 1'b0;
    hclk_tick(cycles);
    hresetn = 1'b1;
  endtask

  task automatic test_fabric_reset();
    logic [255:0] vector_a;
    logic [255:0] vector_b;
    logic [255:0] vector_c;
    logic [31:0]  rdata;
    logic [31:0]  flags;
    logic [31:0]  status_before;
    bit           error;
    int           length;

    reset_all();
    for (int i = 256; i < 272; i++)
      ahb_write(13'(4 * i), $urandom);
    write_set(50, random_set(6, 0));
    write_set(51, random_set(8, 4));
    write_set(52, random_set(9, 0));
    load_set(50, vector_a);
    swap_in(50, vector_a);
    load_set(51, vector_b);
    ahb_write(13'h0400, 32'h0);
    length = int'(ahb_done_edge - ahb_addr_edge);

    traffic_on = 1'b1;
    fork
      traffic_loop(85);
    join_none

    // Alone, in mid-traffic, with a set armed; an access in the first cycle after
    hclk_tick(5);
    hreset_pulse_with(16);
    ahb_write(13'h0404, 32'hCAFE_F00D);
    ahb_expect(13'h0404, 32'hCAFE_F00D, "write in the first cycle after hresetn");
    ahb_expect(ADDR_STATUS, status_word(1'b0, 1'b1, 1'b0, 51, 50, 1'b1), "STATUS after a fabric reset");

    // A running load is left alone
    vector_c = set_image(52);
    ahb_write(ADDR_LOAD, 32'd52);
    hreset_pulse_with(16);
    ahb_read(ADDR_STATUS, rdata);
    check(rdata === status_word(1'b0, 1'b1, 1'b0, 52, 50, 1'b1),
          $sformatf("STATUS %h after a fabric reset during a load", rdata));
    stop_traffic();
    swap_in(52, vector_c);
    send_word(random_word(), 1'b1, SWAP_DROP);
    traffic_on = 1'b1;
    fork
      traffic_loop(85);
    join_none

    // hresetn falling in each cycle of a transfer, the master's signals changing with it
    ahb_read(ADDR_STATUS, status_before);
    ahb_read(ADDR_FLAGS, flags);
    for (int k = 0; k <= length + 1; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int          index;
        int          junk_index;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] junk_value;
        logic [12:0] junk_address;
        bit          completed;
        logic        completed_error;
        logic [31:0] completed_data;

        if (kind > 0 && k % 3 != kind - 1)
          continue;
        index      = 256 + 4 * (k % 4) + 1;
        junk_index = (kind == 1 || k % 2 == 0) ? index + 1 : 256 + 4 * ((k + 1) % 4) + 2;
        old_value  = store_image[index];
        new_value  = $urandom;
        junk_value = $urandom;
        junk_address = (k % 3 == 2) ? ADDR_FLAGS : (k % 3 == 1) ? ADDR_LOAD : 13'(4 * junk_index);

        // Address phase of the transfer
        hsel   = 1'b1;
        haddr  = (kind == 1) ? ADDR_LOAD : 13'(4 * index);
        htrans = NONSEQ;
        hwrite = kind != 2;
        hsize  = WORD;
        hwdata = $urandom;
        completed = 1'b0;
        for (int cycle = 0; cycle <= k; cycle++) begin
          if (cycle == k) begin
            hresetn = 1'b0;
            hsel    = 1'b1;
            haddr   = junk_address;
            htrans  = NONSEQ;
            hwrite  = 1'b1;
            hsize   = WORD;
            hwdata  = (junk_address == ADDR_FLAGS) ? 32'hFFFF_FFFF : junk_value;
            break;
          end
          @(hclk_pre);
          if (cycle > 0 && !completed && hreadyout === 1'b1) begin
            completed       = 1'b1;
            completed_error = hresp;
            completed_data  = hrdata;
          end
          @(posedge hclk);
          #(hdrive);
          if (cycle == 0) begin
            hsel   = 1'b0;
            htrans = IDLE;
            haddr  = 13'($urandom);
            hwdata = (kind == 0) ? new_value : (kind == 1) ? 32'd50 : 32'($urandom);
            ahb_read_phase = kind == 2;
          end else if (completed) begin
            ahb_read_phase = 1'b0;
            hwdata = $urandom;
          end
        end
        ahb_read_phase = 1'b0;
        hclk_tick(16);
        hresetn = 1'b1;
        hsel    = 1'b0;
        htrans  = IDLE;
        hclk_tick(2);
        clk_tick(12);

        if (completed)
          check(completed_error === 1'b0, $sformatf("transfer of kind %0d ended with ERROR before hresetn", kind));
        if (kind == 0) begin
          check_sram_word(index, old_value, new_value, 1'b1, !completed, $sformatf("hresetn at cycle %0d of a write", k));
          $display("fabric reset: hresetn at cycle %0d of a write: %s, %s", k, completed ? "completed" : "cut",
                   (store_image[index] === new_value) ? "applied" : "dropped");
        end else begin
          check_sram_word(index, old_value, new_value, 1'b0, 1'b1, $sformatf("hresetn at cycle %0d", k));
          if (kind == 2 && completed)
            check(completed_data === old_value, "read completed before hresetn returned wrong data");
        end
        if (junk_address < 13'h1000 && (junk_index & ~3) != (index & ~3))
          ahb_expect(13'(4 * junk_index), store_image[junk_index], "word named only while hresetn fell");
        ahb_read(ADDR_FLAGS, rdata);
        check(rdata === flags, $sformatf("FLAGS %h after hresetn at cycle %0d, were %h", rdata, k, flags));
        ahb_read(ADDR_STATUS, rdata);
        if (kind == 1 && rdata !== status_before) begin
          // The LOAD of set 50 went through as a whole
          check(rdata[14:8] === 7'd50, $sformatf("STATUS %h after a LOAD cut by hresetn", rdata));
          load_wait(50);
          ahb_write(ADDR_LOAD, 32'd52);
          load_wait(52);
          ahb_read(ADDR_STATUS, rdata);
        end else begin
          check(rdata === status_before, $sformatf("STATUS %h after hresetn at cycle %0d, was %h", rdata, k, status_before));
        end
        status_before = rdata;
      end
    end
    stop_traffic();
    drain();
    ahb_expect(ADDR_LOAD, 32'd52, "LOAD after the fabric resets");
    ahb_expect(ADDR_DROP_COUNT, 32'(markers_dropped), "DROP_COUNT after the fabric resets");
  endtask

  // ==========================================================================
  // Test: minimum-length resets from a random start
  // ==========================================================================

  task automatic test_reset_min();
    logic [255:0] vector;
    int           mode;
    int           offset;

    mode = seed % 3;
    $display("reset_min: start with %s at minimum length", (mode == 0) ? "both resets" : (mode == 1) ? "rst_n" : "hresetn");

    // From the random power-up state
    rst_n   = 1'b0;
    hresetn = 1'b0;
    hsel    = 1'b0;
    htrans  = IDLE;
    // rst_n is let go at the first clk drive point after its length, and
    // hresetn always last, so that the first access meets no reset
    fork
      begin
        while ($realtime < ((mode == 2) ? 30.0 : 10.0))
          clk_tick();
        rst_n = 1'b1;
      end
      begin
        hclk_tick(16);
        if (mode == 1)
          hclk_tick(16);
        hresetn = 1'b1;
      end
    join

    // First access at once, then the reset values
    ahb_write(13'h0000, 32'h0BAD_F00D);
    hclk_tick(4);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after the first reset");
    ahb_expect(ADDR_FLAGS, 32'h0, "FLAGS after the first reset");
    ahb_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after the first reset");
    ahb_expect(13'h0000, 32'h0BAD_F00D, "first write after the first reset");
    clk_tick(4);
    for (int i = 0; i < 20; i++)
      send_word(random_word());
    drain();

    // Swap in a set, then rst_n alone at minimum length in mid-traffic
    write_set(60, random_set($urandom_range(0, 15), 1));
    write_set(61, random_set($urandom_range(0, 15), 0));
    load_set(60, vector);
    swap_in(60, vector);
    load_set(61, vector);
    traffic_on = 1'b1;
    fork
      traffic_loop(90);
    join_none
    clk_tick($urandom_range(5, 40));
    core_reset_pulse(10.0);
    clk_tick(20);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n at minimum length");

    // hresetn alone at minimum length, with the datapath running
    load_set(60, vector);
    hclk_tick($urandom_range(0, 5));
    hreset_pulse_with(16);
    ahb_expect(ADDR_STATUS, status_word(1'b0, 1'b1, 1'b0, 60, 0, 1'b0), "STATUS after hresetn at minimum length");
    stop_traffic();
    swap_in(60, vector);
    traffic_on = 1'b1;
    fork
      traffic_loop(90);
    join_none

    // Both at minimum length, overlapping at a random offset
    offset = $urandom_range(0, 30);
    fork
      begin
        clk_tick(offset);
        core_reset_pulse(10.0);
      end
      begin
        hclk_tick($urandom_range(0, 6));
        hreset_pulse_with(16);
      end
    join
    clk_tick(8);
    hclk_tick(2);
    ahb_write(13'h0010, 32'h1357_9BDF);
    ahb_expect(13'h0010, 32'h1357_9BDF, "write after both resets at minimum length");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after both resets at minimum length");
    clk_tick(20);
    stop_traffic();
    drain();
  endtask

  // ==========================================================================
  // Test: core reset during a load, shadow set read in test mode
  // ==========================================================================

  localparam int SET_BITS   = 4 + 6 * NUM_PAIRS;
  localparam int COEF_BEATS = (SET_BITS + 31) / 32;

  // Beat b from set_b where bit b of taken is set, else from set_a
  function automatic logic [255:0] mixed_set(logic [255:0] set_a, logic [255:0] set_b, int taken);
    logic [255:0] vector;
    vector = set_a;
    for (int b = 0; b < COEF_BEATS; b++)
      if (taken[b])
        vector[32*b +: 32] = set_b[32*b +: 32];
    return vector;
  endfunction

  // A word whose results differ under every pair of shadow candidates
  function automatic bit find_probe(output logic [255:0] word);
    logic [639:0] outs [$];
    bit           apart;
    for (int tries = 0; tries < 64; tries++) begin
      word = random_word();
      outs.delete();
      foreach (shadow_candidates[i])
        outs.push_back(model_word(word, shadow_candidates[i], 1'b0));
      apart = 1'b1;
      foreach (outs[i])
        for (int j = 0; j < i; j++)
          if (outs[i] === outs[j])
            apart = 1'b0;
      if (apart)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic send_probe(logic [255:0] data);
    align_clk();
    in_valid   = 1'b1;
    in_data    = data;
    in_swap    = 1'b0;
    drive_kind = SHADOW_PROBE;
    clk_tick();
    in_valid   = 1'b0;
    drive_kind = SWAP_NONE;
    in_swap    = $urandom_range(0, 1) == 1;
    in_data    = random_word();
  endtask

  task automatic test_load_cut();
    logic [255:0] set_a;
    logic [255:0] set_b;
    logic [255:0] vector;
    logic [255:0] probe;
    logic [31:0]  rdata;
    bit           error;
    bit           found;
    int           taken;
    int           last_taken;
    int           counts_seen;
    int           tries;

    reset_all();

    // Old and new sets whose every mix of beats gives its own results
    tries = 0;
    do begin
      set_a = random_set($urandom_range(3, 5), 0);
      set_b = random_set($urandom_range(3, 5), 0);
      shadow_candidates.delete();
      for (int mix = 0; mix < (1 << COEF_BEATS); mix++)
        shadow_candidates.push_back(mixed_set(set_a, set_b, mix));
      found = find_probe(probe);
      tries++;
    end while (!found && tries < 8);
    check(found, "no pair of sets whose beat mixes can be told apart");
    write_set(70, set_a);
    write_set(71, set_b);

    // rst_n falls at each clk cycle of a load of set 71 over a full set 70.
    // One clk edge in test mode then copies every tile's shadow set to its
    // active set, and the results show which beats of set 71 had arrived.
    last_taken  = 0;
    counts_seen = 0;
    for (int offset = 0; offset < 24; offset++) begin
      load_set(70, vector);
      shadow_results.delete();

      // Address phase on an even hclk edge, as in the conflict run
      align_hclk();
      if (hclk_edges % 2 != 0)
        hclk_tick();
      fork
        ahb_transfer(1'b1, ADDR_LOAD, 32'd71, rdata, error);
        begin
          @(ahb_addr_start);
          @(posedge clk);
          clk_tick(offset);
          core_reset_pulse();
        end
      join
      clk_tick(8);
      hclk_tick(4);
      ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset during a load");

      align_clk();
      test_mode = 1'b1;
      clk_tick();
      test_mode = 1'b0;
      ahb_expect(ADDR_STATUS, 32'h0, "STATUS after one clk edge in test mode");

      if (!find_probe(probe))
        fail("no word tells the shadow candidates apart");
      send_probe(probe);
      for (int i = 0; i < 7; i++)
        send_word(random_word());
      drain();

      taken = (shadow_results.size() == 1) ? shadow_results[0] : -1;
      $display("load_cut: rst_n %2d clk cycles after the LOAD address phase (%s): beats of the new set in the shadow %b",
               offset, error ? "ERROR" : "OKAY", COEF_BEATS'(taken));
      if (taken < 0) begin
        fail($sformatf("offset %0d: shadow set not resolved", offset));
        continue;
      end
      check((last_taken & ~taken) == 0,
            $sformatf("offset %0d: beats %b of the new set in the shadow after beats %b at the offset before",
                      offset, COEF_BEATS'(taken), COEF_BEATS'(last_taken)));
      last_taken = taken;
      counts_seen |= 1 << $countones(taken);
      if (offset == 0)
        check(taken == 0, "rst_n at the LOAD address phase left part of the new set in the shadow");
    end
    check(last_taken == (1 << COEF_BEATS) - 1, "the latest rst_n still cut the load");
    check(counts_seen == (1 << (COEF_BEATS + 1)) - 1,
          $sformatf("cut loads left only these beat counts in the shadow: %b", counts_seen));

    // A full load and a marker then work as usual
    load_set(71, vector);
    swap_in(71, vector);
    for (int i = 0; i < 8; i++)
      send_word(random_word());
    drain();
    expect_idle_status(1'b0, 71, "set 71 active after the cut loads");
  endtask

  // ==========================================================================
  // Test: model vectors from tests/cases
  // ==========================================================================

  logic [31:0]  file_segments [64];
  logic [255:0] file_sets     [64];
  logic [255:0] file_words    [512];
  logic [639:0] file_expected [512];

  task automatic test_vectors();
    int           word_index;
    int           segment;
    logic [255:0] vector;

    for (int i = 0; i < 64; i++)
      file_segments[i] = '0;
    $readmemh("tests/cases/nlpc_segments.hex", file_segments);
    $readmemh("tests/cases/nlpc_sets.hex", file_sets);
    $readmemh("tests/cases/nlpc_words.hex", file_words);
    $readmemh("tests/cases/nlpc_expected.hex", file_expected);
    check(file_segments[0] !== 32'h0 && !$isunknown(file_segments[0]), "vector files not read");

    reset_all();
    word_index = 0;
    segment    = 0;
    while (segment < 64 && file_segments[segment] !== 32'h0) begin
      int count;
      int index;
      count = int'(file_segments[segment][15:0]);
      index = int'(file_segments[segment][22:16]);
      if (file_segments[segment][31]) begin
        write_set(index, file_sets[segment]);
        load_set(index, vector);
        check(vector === file_sets[segment], "set image differs from the vector file");
      end
      for (int i = 0; i < count; i++) begin
        drive_has_file = 1'b1;
        drive_file_out = file_expected[word_index];
        if (i == 0 && file_segments[segment][31])
          send_word(file_words[word_index], 1'b1, SWAP_ACCEPT, vector, index);
        else
          send_word(file_words[word_index]);
        word_index++;
        send_gap($urandom_range(0, 2));
      end
      segment++;
    end
    drain();
    $display("vectors: %0d segments, %0d words", segment, word_index);
    check(word_index > 100, "too few vectors played");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog_ns = 60000.0;

  initial begin
    for (int i = 0; i < 1024; i++) begin
      store_image[i] = '0;
      store_known[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++)
      tie_count[i] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", clk_period))
      drive = 0.2 * clk_period;
    void'($urandom(seed));
    if (test_name == "reset_min") begin
      clk_phase  = 0.01 * $urandom_range(0, 99);
      hclk_phase = 0.01 * $urandom_range(0, 249);
      while (!phases_apart())
        hclk_phase = hclk_phase + 0.03;
    end
    if (!phases_apart())
      fail("clock phases put an hclk edge beside a clk edge or drive time");
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
  end

  initial begin
    #(1.0);
    case (test_name)
      "workload":      test_workload();
      "random":        test_random();
      "extremes":      test_extremes();
      "swap": begin
        test_swap();
        test_status_marker();
      end
      "conflict":      test_conflict();
      "status_marker": test_status_marker();
      "ahb":           test_ahb();
      "core_reset": begin
        test_core_reset();
        test_load_cut();
      end
      "fabric_reset":  test_fabric_reset();
      "reset_min":     test_reset_min();
      "vectors":       test_vectors();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    clk_tick(4);
    $display("run %s: %0d words in, %0d results checked, %0d lost to resets, %0d errors",
             test_name, words_pushed, words_checked, words_flushed, errors);
    check(words_checked > 0, "no results checked");
    check(words_checked + words_flushed == words_pushed, "result count does not match the words taken");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
