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

  // Both clocks rest high, as in the view's shift waveform
  logic        clk = 1'b1;
  logic        cfg_clk = 1'b1;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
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
  // SRAM enables
  // --------------------------------------------------------------------------

`include "sram_enables.svh"

  int    enable_faults = 0;
  string enable_fault  = "";
  realtime scan_en_rose = 0;
  realtime scan_en_high = 0;

  // Each change is judged 1 ps later, after the zero-delay gates behind
  // scan_en have settled.
  always @(sram_enable or scan_en) begin
    #0.001;
    if (scan_en === 1'b1 && sram_enable !== '0) begin
      for (int pin = 0; pin < SRAM_ENABLES; pin++) begin
        if (sram_enable[pin] !== 1'b0 && enable_faults == 0) begin
          enable_fault = $sformatf("%s is %b at %0.3f ns", sram_enable_name[pin], sram_enable[pin], $realtime);
        end
      end
      enable_faults++;
    end
  end

  always @(scan_en) begin
    if (scan_en === 1'b1) begin
      scan_en_rose = $realtime;
    end else if (scan_en_rose > 0) begin
      scan_en_high += $realtime - scan_en_rose;
      scan_en_rose = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  real  input_time  = 0.0;
  real  fall_time   = 15.0;
  real  strobe_time = 30.0;
  real  rise_time   = 35.0;

  int   length      [CHAINS];
  int   latency     [CHAINS];
  logic sent        [CHAINS][HISTORY];
  int   errors      [CHAINS];
  int   first_error [CHAINS];

  // Each chain gets its own Fibonacci LFSR (x^31 + x^28 + 1).
  logic [30:0] lfsr [CHAINS];

  // One vector of the view's shift waveform. The pins take their values at
  // the input time, scan_out is strobed at the strobe time, and a pulsed
  // clock falls and rises at its offsets.
  task automatic vector(input logic pulse_clk, input logic pulse_cfg, input logic [3:0] controls,
                        input int cycle, input logic shifting);
    fork
      begin
        #(input_time);
        {rst_n, cfg_rst_n, test_mode, scan_en} = controls;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shifting) begin
            lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
            sent[chain][cycle] = lfsr[chain][0];
          end
          scan_in[chain] = shifting ? lfsr[chain][0] : 1'b0;
        end
      end
      begin
        #(strobe_time);
        for (int chain = 0; chain < CHAINS && shifting; chain++) begin
          int bit_index;
          bit_index = cycle - latency[chain];
          if (bit_index >= 0 && bit_index < pattern && scan_out[chain] !== sent[chain][bit_index]) begin
            if (errors[chain] == 0) begin
              first_error[chain] = bit_index;
            end
            errors[chain]++;
          end
        end
      end
      begin
        #(fall_time);
        if (pulse_clk) clk = 1'b0;
        if (pulse_cfg) cfg_clk = 1'b0;
      end
      begin
        #(rise_time);
        if (pulse_clk) clk = 1'b1;
        if (pulse_cfg) cfg_clk = 1'b1;
      end
      #(period);
    join
  endtask

  initial begin
    int cycles;
    int longest;
    int failures;
    int file;
    int pulse_clk, pulse_cfg, reset, cfg_reset, mode, enable;
    int setup_vectors;
    int value;
    string key;
    string shift;

    void'($value$plusargs("pattern=%d", pattern));
    if (!($value$plusargs("period=%f", period) && $value$plusargs("input=%f", input_time)
          && $value$plusargs("fall=%f", fall_time) && $value$plusargs("strobe=%f", strobe_time)
          && $value$plusargs("rise=%f", rise_time) && $value$plusargs("shift=%s", shift)
          && shift.len() == 6)) begin
      $display("SCAN SHIFT FAIL: no shift waveform");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      key = $sformatf("latency%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("SCAN SHIFT FAIL: no latency for chain %0d", chain);
        $finish;
      end
      latency[chain] = value;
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

    // test_setup of the view
    file = $fopen("setup.vec", "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: no setup.vec");
      $finish;
    end
    setup_vectors = 0;
    while ($fscanf(file, "%d %d %d %d %d %d", pulse_clk, pulse_cfg, reset, cfg_reset, mode, enable) == 6) begin
      vector(pulse_clk, pulse_cfg, {reset[0], cfg_reset[0], mode[0], enable[0]}, 0, 1'b0);
      setup_vectors++;
    end
    $fclose(file);
    if (setup_vectors == 0) begin
      $display("SCAN SHIFT FAIL: test_setup has no vector");
      $finish;
    end

    // load_unload, one Shift vector per cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      vector(shift[0] == "1", shift[1] == "1",
             {shift[2] == "1", shift[3] == "1", shift[4] == "1", shift[5] == "1"}, cycle, 1'b1);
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
    if (scan_en_rose > 0) begin
      scan_en_high += $realtime - scan_en_rose;
    end
    if (enable_faults == 0) begin
      $display("SRAM ENABLES LOW: %0d pins held low for %0.1f ns with scan_en high", SRAM_ENABLES,
               scan_en_high);
    end else begin
      $display("SRAM ENABLE FAIL: %s with scan_en high, %0d faults", enable_fault, enable_faults);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains or enables", failures);
    end
    $finish;
  end

endmodule
