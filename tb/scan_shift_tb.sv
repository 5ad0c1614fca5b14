// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the chip netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS      = 16;
  localparam integer MOST_CYCLES = 8192;
  localparam real    HALF_PERIOD = 20.0;

  // --------------------------------------------------------------------------
  // chip
  // --------------------------------------------------------------------------
  reg         core_clk    = 1'b0;
  reg         core_rst_n  = 1'b1;
  reg         link_clk    = 1'b0;
  reg         link_rst_n  = 1'b1;
  reg         tck         = 1'b0;
  reg         tms         = 1'b0;
  reg         tdi         = 1'b0;
  reg         trst_n      = 1'b1;
  reg         test_mode   = 1'b1;
  reg         scan_enable = 1'b1;
  reg  [3:0]  cmd_data    = 4'd0;
  reg  [35:0] pixel       = 36'd0;
  wire [15:0] readout_data;
  wire        readout_valid;
  wire        readout_clk;
  wire        laser_strobe;
  wire        tdo;

  erding_lrc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .laser_strobe  (laser_strobe),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .readout_clk   (readout_clk),
    .readout_valid (readout_valid),
    .scan_enable   (scan_enable),
    .tck           (tck),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode),
    .tms           (tms),
    .trst_n        (trst_n),
    .cmd_data      (cmd_data),
    .pixel         (pixel),
    .readout_data  (readout_data)
  );

  // Shift at the scan period on core_clk, which also clocks the link domain
  // through the test clock mux. link_clk and tck stay low.
  always #(HALF_PERIOD) core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // chain lengths from the chain report
  // --------------------------------------------------------------------------
  integer length [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer seed;
  integer chain;
  integer given;
  string  key;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, given) || given < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = 2 * longest + 16;
    if (cycles > MOST_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MOST_CYCLES);
      $fatal(1);
    end
  end

  // --------------------------------------------------------------------------
  // shift
  // --------------------------------------------------------------------------
  // Each chain gets its own random bit on its pixel input every cycle. A bit
  // that enters before rising edge k leaves the last flop of a chain of
  // length L after edge k + L - 1, and is read at the following falling edge.
  reg [CHAINS-1:0] sent [0:MOST_CYCLES-1];
  reg [CHAINS-1:0] seen [0:MOST_CYCLES-1];
  integer cycle;

  initial begin
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
    end
    pixel[CHAINS-1:0] = sent[0];
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge core_clk);
      @(negedge core_clk);
      seen[cycle] = readout_data;
      if (cycle + 1 < cycles) begin
        pixel[CHAINS-1:0] = sent[cycle + 1];
      end
    end
    judge();
  end

  // --------------------------------------------------------------------------
  // check
  // --------------------------------------------------------------------------
  // Every bit read after the chain has filled must be the bit sent exactly
  // its length earlier. A failing chain also reports the delay at which its
  // pattern matches best, which shows a lost or an added stage.
  function integer match_count (input integer which, input integer delay);
    integer k;
    begin
      match_count = 0;
      for (k = delay - 1; k < cycles; k = k + 1) begin
        if (seen[k][which] === sent[k - delay + 1][which]) begin
          match_count = match_count + 1;
        end
      end
    end
  endfunction

  task judge;
    integer failures;
    integer wrong;
    integer first_wrong;
    integer checked;
    integer delay;
    integer best_delay;
    integer best_share;
    integer share;
    integer k;
    integer other;
    integer same;
    begin
      failures = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        wrong       = 0;
        first_wrong = -1;
        checked     = cycles - length[chain] + 1;
        for (k = length[chain] - 1; k < cycles; k = k + 1) begin
          if (seen[k][chain] !== sent[k - length[chain] + 1][chain]) begin
            wrong = wrong + 1;
            if (first_wrong < 0) begin
              first_wrong = k;
            end
          end
        end
        if (wrong == 0) begin
          $display("chain %2d pass: %0d bits returned after %0d cycles", chain, checked, length[chain]);
        end else begin
          failures   = failures + 1;
          best_delay = 0;
          best_share = 0;
          for (delay = 1; delay <= longest + 8; delay = delay + 1) begin
            share = (100 * match_count(chain, delay)) / (cycles - delay + 1);
            if (share > best_share) begin
              best_share = share;
              best_delay = delay;
            end
          end
          $display("chain %2d FAIL: %0d of %0d bits wrong after %0d cycles, first at cycle %0d; best match %0d%% after %0d cycles",
                   chain, wrong, checked, length[chain], first_wrong, best_share, best_delay);
        end
      end

      // The patterns must differ, or a chain read on another chain's output
      // could pass.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        for (other = chain + 1; other < CHAINS; other = other + 1) begin
          same = 1;
          for (k = 0; k < cycles; k = k + 1) begin
            if (sent[k][chain] != sent[k][other]) begin
              same = 0;
            end
          end
          if (same) begin
            $display("SCAN SHIFT FAIL: chains %0d and %0d were sent the same pattern", chain, other);
            failures = failures + 1;
          end
        end
      end

      if (failures == 0) begin
        $display("SCAN SHIFT PASS: %0d chains of up to %0d flops, %0d shift cycles", CHAINS, longest, cycles);
        $finish;
      end
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  endtask

endmodule
