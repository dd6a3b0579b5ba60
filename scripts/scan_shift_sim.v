// ============================================================================
// scan_shift_sim.v    Shift bench for the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_sim;

  localparam int CHAINS  = 8;
  localparam int HISTORY = 8192;

  real period  = 40.0;
  int  pattern = 256;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        west_pix_valid = 1'b0;
  logic [27:0] west_pix_data = '0;
  logic        west_code_valid = 1'b0;
  logic [31:0] west_code_data = '0;
  wire         east_pix_valid;
  wire  [27:0] east_pix_data;
  wire         east_code_valid;
  wire  [31:0] east_code_data;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         flag_tile_free;
  wire         flag_error;

  logic        mbist_en = 1'b0;
  logic [2:0]  mbist_sel = '0;
  logic [9:0]  mbist_addr = '0;
  logic        mbist_wen = 1'b0;
  logic        mbist_ren = 1'b0;
  logic [1:0]  mbist_bm = '0;
  logic [63:0] mbist_wdata = '0;
  wire  [63:0] mbist_rdata;
  wire         mbist_rvalid;

  dabchick_enc dut (.*);

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int   length      [CHAINS];
  int   latency     [CHAINS];
  logic sent        [CHAINS][HISTORY];
  int   errors      [CHAINS];
  int   first_error [CHAINS];

  // Each chain gets its own Fibonacci LFSR (x^31 + x^28 + 1).
  logic [30:0] lfsr [CHAINS];

  // Both clocks run at the shift period, in phase. scan_in changes 5 ns
  // after the rising edge and scan_out is strobed 1 ns before it. A chain
  // whose first flop captures on the falling edge takes its first bit half
  // a cycle after it is applied, so it delivers one cycle earlier than its
  // length.
  initial begin
    int cycles;
    int longest;
    int failures;
    string key;

    void'($value$plusargs("period=%f", period));
    void'($value$plusargs("pattern=%d", pattern));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_length;
      int falling_first;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, chain_length)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      falling_first = 0;
      key = $sformatf("falling_first%0d=%%d", chain);
      void'($value$plusargs(key, falling_first));
      length[chain]  = chain_length;
      latency[chain] = chain_length - falling_first;
      if (latency[chain] > longest) begin
        longest = latency[chain];
      end
      lfsr[chain]   = 31'h1234567 * (chain + 3);
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = longest + pattern + 2;
    if (cycles > HISTORY) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the history of %0d", cycles, HISTORY);
      $finish;
    end

    fork
      forever #(period / 2) clk = ~clk;
      forever #(period / 2) cfg_clk = ~cfg_clk;
    join_none

    // Resets through the test-mode bypass
    repeat (4) @(posedge clk);
    #(period / 8);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end
      #(period - 6);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - latency[chain];
        if (bit_index >= 0 && bit_index < pattern) begin
          if (scan_out[chain] !== sent[chain][bit_index]) begin
            if (errors[chain] == 0) begin
              first_error[chain] = bit_index;
            end
            errors[chain]++;
          end
        end
      end
    end

    // Verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("CHAIN %0d length %0d latency %0d: %0d bits passed", chain, length[chain],
                 latency[chain], pattern);
      end else begin
        $display("CHAIN %0d length %0d latency %0d: FAIL, %0d of %0d bits wrong, first at bit %0d",
                 chain, length[chain], latency[chain], errors[chain], pattern, first_error[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
