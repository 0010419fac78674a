// ============================================================================
// nlpc_x_reset_tb.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module nlpc_x_reset_tb;

  // Minimum lengths of both resets, and the core reset's three stages
  localparam real CORE_RESET_NS   = 10.0;
  localparam int  FABRIC_RESET    = 16;
  localparam int  RESET_STAGES    = 3;
  localparam int  FABRIC_STAGES   = 3;
  localparam real DRIVE           = 0.2;

  logic         clk       = 1'b0;
  logic         hclk      = 1'b0;
  logic         rst_n     = 1'b0;
  logic         hresetn   = 1'b0;
  logic [255:0] in_data   = 'x;
  logic         in_valid  = 1'b0;
  logic         in_swap   = 1'b0;
  logic [639:0] out_data;
  logic         out_valid;
  logic         hsel      = 1'b0;
  logic [12:0]  haddr     = 'x;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'bx;
  logic [2:0]   hsize     = 'x;
  logic [31:0]  hwdata    = 'x;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [18:0]  scan_in   = 'x;
  logic [18:0]  scan_out;

  int clk_edges    = 0;
  int hclk_edges   = 0;
  int core_checks  = 0;
  int bus_checks   = 0;
  int errors       = 0;
  int responses    = 0;

  // Clocks at different phases
  initial begin
    #0.3;
    forever begin
      #0.5 clk = 1'b1;
      clk_edges++;
      #0.5 clk = 1'b0;
    end
  end

  initial begin
    #0.77;
    forever begin
      #1.25 hclk = 1'b1;
      hclk_edges++;
      #1.25 hclk = 1'b0;
    end
  end

  // Single slave on the bus
  assign hready = hreadyout;

  nlpc_top dut (.*);

  // ==========================================================================
  // Checks once each reset has acted
  // ==========================================================================

  // Both resets are low from time 0, so each output is judged from the
  // edge after its reset's synchronizer stages

  always @(negedge clk) begin
    if (clk_edges > RESET_STAGES) begin
      core_checks++;
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        errors++;
        if (errors <= 10)
          $display("4STATE out_valid is %b at %0.2f ns", out_valid, $realtime);
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_edges > FABRIC_STAGES) begin
      bus_checks++;
      if ((hreadyout !== 1'b0 && hreadyout !== 1'b1) || (hresp !== 1'b0 && hresp !== 1'b1)) begin
        errors++;
        if (errors <= 10)
          $display("4STATE hreadyout %b hresp %b at %0.2f ns", hreadyout, hresp, $realtime);
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic clk_tick(int count = 1);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  task automatic hclk_tick(int count = 1);
    repeat (count) @(posedge hclk);
    #(DRIVE);
  endtask

  // One transfer, with the bus unknown outside its address and data phases
  task automatic ahb_transfer(bit write, logic [12:0] address);
    int waits;
    bit ready;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'b010;
    waits  = 0;
    do begin
      @(negedge hclk);
      ready = hready === 1'b1;
      hclk_tick();
      waits++;
    end while (!ready && waits < 64);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 'x;
    hwrite = 1'bx;
    hsize  = 'x;
    hwdata = write ? 32'h0000_0003 : 'x;
    waits  = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 64);
    if (hreadyout === 1'b1)
      responses++;
    hclk_tick();
    hwdata = 'x;
  endtask

  initial begin
    // Both resets from power-up, at their minimum lengths
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        hclk_tick(FABRIC_RESET);
        hresetn = 1'b1;
      end
    join

    // Idle, then words of unknown data with a marker among them
    clk_tick(40);
    in_valid = 1'b1;
    clk_tick(3);
    in_swap = 1'b1;
    clk_tick();
    in_swap = 1'b0;
    clk_tick(4);
    in_valid = 1'b0;
    clk_tick(30);

    // Register and coefficient reads, and a FLAGS write
    ahb_transfer(1'b0, 13'h1004);
    ahb_transfer(1'b0, 13'h1010);
    ahb_transfer(1'b0, 13'h0040);
    ahb_transfer(1'b1, 13'h1008);
    ahb_transfer(1'b0, 13'h1008);
    clk_tick(30);

    // Both resets again in mid-traffic, at their minimum lengths
    in_valid = 1'b1;
    clk_tick(5);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    hclk_tick();
    hresetn = 1'b0;
    hclk_tick(FABRIC_RESET);
    hresetn = 1'b1;
    ahb_transfer(1'b0, 13'h1004);
    clk_tick(20);
    in_valid = 1'b0;
    clk_tick(20);

    $display("4STATE %0d clk and %0d hclk samples, %0d of 6 transfers answered, %0d unknown",
             core_checks, bus_checks, responses, errors);
    if (errors == 0 && responses == 6 && core_checks > 100 && bus_checks > 50)
      $display("4STATE PASS");
    else
      $display("4STATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("4STATE FAIL: watchdog");
    $finish;
  end

endmodule
