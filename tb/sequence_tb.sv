// ============================================================================
// sequence_tb.sv    Power-up and scan-test sequences, one tile each
// ============================================================================

`timescale 1ns/1ps

module sequence_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          PIXELS        = 4096;
  localparam int          MAX_WORDS     = 16384;
  localparam int          HEADER_WORDS  = 6;
  localparam int          FILE_WORDS    = HEADER_WORDS + PIXELS + MAX_WORDS;
  localparam int          CHAIN_DEPTH   = 4;
  localparam int          FREE_LIMIT    = 4000;
  localparam int          TILE_LIMIT    = 60000;
  localparam int          MAX_FAILURES  = 30;
  localparam real         FUNC_CLK      = 9.433;
  localparam real         FUNC_CFG      = 20.0;
  localparam real         SHIFT_PERIOD  = 40.0;
  localparam real         CFG_PHASE     = 7.3;
  localparam logic [31:0] CASE_MAGIC    = 32'hDAB0_CA5E;
  localparam logic [31:0] FILL_WORD     = 32'hBAD0_BAD0;
  localparam logic [31:0] VERSION_VALUE = 32'hDAB0_0100;

  localparam logic [7:0]  REG_CTRL        = 8'h00;
  localparam logic [7:0]  REG_INSTANCE_ID = 8'h01;
  localparam logic [7:0]  REG_PASSES      = 8'h02;
  localparam logic [7:0]  REG_QUANT_Y     = 8'h03;
  localparam logic [7:0]  REG_QUANT_CO    = 8'h04;
  localparam logic [7:0]  REG_QUANT_CG    = 8'h05;
  localparam logic [7:0]  REG_STATUS      = 8'h06;
  localparam logic [7:0]  REG_VERSION     = 8'h07;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        west_pix_valid;
  logic [27:0] west_pix_data;
  logic        west_code_valid;
  logic [31:0] west_code_data;
  logic        east_pix_valid;
  logic [27:0] east_pix_data;
  logic        east_code_valid;
  logic [31:0] east_code_data;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        flag_tile_free;
  logic        flag_error;
  logic        mbist_en;
  logic [2:0]  mbist_sel;
  logic [9:0]  mbist_addr;
  logic        mbist_wen;
  logic        mbist_ren;
  logic [1:0]  mbist_bm;
  logic [63:0] mbist_wdata;
  logic [63:0] mbist_rdata;
  logic        mbist_rvalid;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  dabchick_enc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .west_pix_valid  (west_pix_valid),
    .west_pix_data   (west_pix_data),
    .west_code_valid (west_code_valid),
    .west_code_data  (west_code_data),
    .east_pix_valid  (east_pix_valid),
    .east_pix_data   (east_pix_data),
    .east_code_valid (east_code_valid),
    .east_code_data  (east_code_data),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .flag_tile_free  (flag_tile_free),
    .flag_error      (flag_error),
    .mbist_en        (mbist_en),
    .mbist_sel       (mbist_sel),
    .mbist_addr      (mbist_addr),
    .mbist_wen       (mbist_wen),
    .mbist_ren       (mbist_ren),
    .mbist_bm        (mbist_bm),
    .mbist_wdata     (mbist_wdata),
    .mbist_rdata     (mbist_rdata),
    .mbist_rvalid    (mbist_rvalid),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       run_name;
  string       level;
  string       case_name;
  string       fault;
  int          shift_cycles;
  int          failures;
  logic [31:0] scan_random;
  logic [1:0]  instance_id;
  longint      clk_edges;
  longint      cfg_edges;
  real         clk_half;
  real         cfg_half;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("SEQUENCE FAIL run %s %s at clk edge %0d: %s", run_name, level, clk_edges, message);
    if (failures == MAX_FAILURES) begin
      $display("SEQUENCE FAIL run %s %s: %0d failures, run stopped", run_name, level, failures);
      $finish;
    end
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Half periods are read at every toggle, so a new period takes effect
  // within one cycle. Edges are counted before the clock rises, so a task
  // woken by the edge reads its number.
  initial begin
    clk = 1'b0;
    #0.001;
    forever begin
      #(clk_half);
      if (!clk)
        clk_edges++;
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever begin
      #(cfg_half);
      if (!cfg_clk)
        cfg_edges++;
      cfg_clk = ~cfg_clk;
    end
  end

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic cfg_wait(input int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  // Both clocks low when the periods change
  task automatic set_periods(input real clk_period, input real cfg_period);
    @(negedge clk);
    clk_half = clk_period / 2.0;
    @(negedge cfg_clk);
    cfg_half = cfg_period / 2.0;
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [31:0] file_buffer [FILE_WORDS];
  logic [23:0] pixels      [PIXELS];
  logic [31:0] words       [MAX_WORDS];
  logic [31:0] passes;
  logic [31:0] quant       [3];
  int          stream_first [9];
  int          stream_count [9];
  int          word_total;

  task automatic load_case(input string name);
    string path;
    int    stream;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < FILE_WORDS; i++)
      file_buffer[i] = FILL_WORD;
    $readmemh(path, file_buffer);
    if (file_buffer[0] !== CASE_MAGIC) begin
      fail($sformatf("case %s: magic %08h in %s", name, file_buffer[0], path));
      return;
    end
    passes = file_buffer[1];
    for (int k = 0; k < 3; k++)
      quant[k] = file_buffer[2 + k];
    word_total = int'(file_buffer[5]);
    if (word_total < 3 || word_total > MAX_WORDS) begin
      fail($sformatf("case %s: word count %0d out of range", name, word_total));
      return;
    end
    for (int i = 0; i < PIXELS; i++)
      pixels[i] = file_buffer[HEADER_WORDS + i][23:0];
    for (int s = 0; s < 9; s++) begin
      stream_first[s] = -1;
      stream_count[s] = 0;
    end
    for (int i = 0; i < word_total; i++) begin
      words[i] = file_buffer[HEADER_WORDS + PIXELS + i];
      stream = 3 * int'(words[i][27:26]) + int'(words[i][29:28]);
      if (stream_first[stream] < 0)
        stream_first[stream] = i;
      stream_count[stream]++;
    end
    $display("case %s: PASSES %08h, QUANT %08h %08h %08h, %0d words", name, passes,
             quant[0], quant[1], quant[2], word_total);
  endtask

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Every word on the east code chain is the instance's own, since the west
  // code chain stays empty
  bit          monitor_on;
  bit          tile_armed;
  logic        expect_parity;
  int          received [9];
  int          words_received;
  int          stray_words;
  logic [27:0] sent_pixels [PIXELS];
  int          pixels_sent;
  int          pixels_seen;

  always @(negedge clk) begin : output_monitor
    int          stream;
    int          index;
    logic [31:0] expected;

    if (monitor_on) begin
      if (east_pix_valid !== 1'b0 && east_pix_valid !== 1'b1)
        fail("east_pix_valid unknown");
      else if (east_pix_valid) begin
        if (pixels_seen >= pixels_sent)
          fail($sformatf("east pixel %07h with no west pixel", east_pix_data));
        else if (east_pix_data !== sent_pixels[pixels_seen])
          fail($sformatf("east pixel %0d reads %07h, sent %07h", pixels_seen, east_pix_data,
                         sent_pixels[pixels_seen]));
        pixels_seen++;
      end

      if (east_code_valid !== 1'b0 && east_code_valid !== 1'b1) begin
        fail("east_code_valid unknown");
      end else if (east_code_valid) begin
        stream = 3 * int'(east_code_data[27:26]) + int'(east_code_data[29:28]);
        if (!tile_armed || east_code_data[29:28] == 2'd3 || east_code_data[27:26] == 2'd3) begin
          stray_words++;
          fail($sformatf("word %08h with no tile", east_code_data));
        end else begin
          index = received[stream];
          if (index >= stream_count[stream]) begin
            stray_words++;
            fail($sformatf("word %08h beyond the %0d of its stream", east_code_data, stream_count[stream]));
          end else begin
            expected = words[stream_first[stream] + index];
            expected[31:30] = instance_id;
            expected[24] = expect_parity;
            if (east_code_data !== expected)
              fail($sformatf("stream (comp %0d, pass %0d) word %0d: expected %08h, got %08h",
                             stream % 3, stream / 3, index, expected, east_code_data));
            received[stream]++;
            words_received++;
          end
        end
      end

      if (flag_error !== 1'b0)
        fail($sformatf("flag_error reads %b", flag_error));
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  longint accept_edge;

  // The request is raised 1 ns after a cfg_clk edge, or at once when the
  // caller raised it already
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input int limit, output logic [31:0] result);
    int waited;
    if (reg_req !== 1'b1)
      cfg_wait(1);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #1;
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("register %02h: no reg_ack in %0d cfg_clk edges", address, limit));
        break;
      end
    end
    accept_edge = cfg_edges;
    result = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    reg_access(1'b1, address, data, 32, result);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] result;
    reg_access(1'b0, address, 32'd0, 32, result);
    if (result !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, result, expected));
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic quiet_pins();
    scan_en = 1'b0;
    test_mode = 1'b0;
    mbist_en = 1'b0;
    reg_req = 1'b0;
    west_pix_valid = 1'b0;
    west_code_valid = 1'b0;
  endtask

  // Integration notes, section 3.1, steps 2 and 3. The core reset lasts four
  // clk cycles, the notes' figure for one instance. cfg_rst_n is released
  // after the edge at which the notes place the domain's entry into reset.
  // The first write of step 4 is raised with the release, so its accepting
  // edge shows when the domain leaves reset.
  longint core_release_edge;
  longint cfg_release_edge;

  task automatic reset_sequence();
    longint low_edge;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        for (int entry = 1; entry <= 3; entry++) begin
          @(posedge cfg_clk);
          if (entry == 1)
            low_edge = cfg_edges;
          #1;
          $display("cfg domain: reg_ack reads %b 1 ns after entry edge %0d", reg_ack, entry);
        end
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack reads %b after entry edge 3, where the notes place the domain in reset", reg_ack));
        cfg_rst_n = 1'b1;
        cfg_release_edge = cfg_edges + 1;
        reg_we = 1'b1;
        reg_addr = REG_INSTANCE_ID;
        reg_wdata = {30'd0, instance_id};
        reg_req = 1'b1;
      end
      begin
        for (int entry = 1; entry <= 4; entry++) begin
          @(posedge clk);
          #1;
          $display("datapath: flag_error reads %b 1 ns after entry edge %0d", flag_error, entry);
        end
        @(negedge clk);
        if (east_pix_valid !== 1'b0 || east_code_valid !== 1'b0)
          fail($sformatf("chains not flushed after four cycles: east valids %b %b", east_pix_valid,
                         east_code_valid));
        rst_n = 1'b1;
        core_release_edge = clk_edges + 1;
        monitor_on = 1'b1;
      end
    join
    $display("cfg_rst_n sampled low at cfg_clk edge %0d, released for edge %0d; rst_n released for clk edge %0d",
             low_edge, cfg_release_edge, core_release_edge);
  endtask

  // Step 4, CTRL with ENABLE last
  task automatic settings_sequence();
    bit release_timed;
    reg_write(REG_INSTANCE_ID, {30'd0, instance_id});
    release_timed = cfg_release_edge >= 0;
    if (release_timed)
      $display("cfg domain: first write accepted at release edge %0d (edge 1 samples cfg_rst_n high)",
             accept_edge - cfg_release_edge + 1);
    if (release_timed && accept_edge - cfg_release_edge + 1 > 3)
      fail($sformatf("first write accepted at release edge %0d, after the domain left reset at edge 3",
                     accept_edge - cfg_release_edge + 1));
    reg_write(REG_PASSES, passes);
    reg_write(REG_QUANT_Y, quant[0]);
    reg_write(REG_QUANT_CO, quant[1]);
    reg_write(REG_QUANT_CG, quant[2]);
    reg_write(REG_CTRL, 32'd1);

    reg_expect(REG_INSTANCE_ID, {30'd0, instance_id});
    reg_expect(REG_PASSES, passes);
    reg_expect(REG_QUANT_Y, quant[0]);
    reg_expect(REG_QUANT_CO, quant[1]);
    reg_expect(REG_QUANT_CG, quant[2]);
    reg_expect(REG_CTRL, 32'd1);
    reg_expect(REG_VERSION, VERSION_VALUE);
  endtask

  // Step 5 and one tile, sent at full rate
  task automatic tile_sequence();
    longint free_edge;
    longint start_edge;
    int     waited;
    bit     complete;

    for (waited = 0; waited < FREE_LIMIT && flag_tile_free !== 1'b1; waited++)
      clk_wait(1);
    if (flag_tile_free !== 1'b1) begin
      fail($sformatf("flag_tile_free low %0d cycles after the settings", FREE_LIMIT));
      return;
    end
    free_edge = clk_edges;
    $display("flag_tile_free high at clk edge %0d, release edge %0d", free_edge,
             free_edge - core_release_edge + 1);

    for (int s = 0; s < 9; s++)
      received[s] = 0;
    words_received = 0;
    expect_parity = 1'b0;
    tile_armed = 1'b1;
    start_edge = clk_edges + 1;
    for (int i = 0; i < PIXELS; i++) begin
      @(negedge clk);
      west_pix_valid = 1'b1;
      west_pix_data = {instance_id, i == PIXELS - 1, i == 0, pixels[i]};
      sent_pixels[i] = west_pix_data;
      pixels_sent = i + 1;
    end
    @(negedge clk);
    west_pix_valid = 1'b0;
    west_pix_data = 28'd0;

    complete = 1'b0;
    for (waited = 0; waited < TILE_LIMIT && !complete; waited++) begin
      clk_wait(1);
      complete = words_received == word_total;
    end
    if (!complete) begin
      for (int s = 0; s < 9; s++)
        if (received[s] != stream_count[s])
          $display("  stream (comp %0d, pass %0d): %0d of %0d words", s % 3, s / 3, received[s], stream_count[s]);
      fail($sformatf("tile %s: %0d of %0d words after %0d cycles", case_name, words_received, word_total,
                     TILE_LIMIT));
    end else begin
      $display("tile %s: %0d words in %0d cycles from the start pixel", case_name, word_total,
               clk_edges - start_edge);
    end

    clk_wait(200);
    if (pixels_seen != PIXELS)
      fail($sformatf("%0d of %0d pixels left east", pixels_seen, PIXELS));
    if (flag_tile_free !== 1'b1)
      fail("flag_tile_free low 200 cycles after the tile");
  endtask

  // ==========================================================================
  // Scan test, integration notes section 3.2
  // ==========================================================================

  int scan_toggles;

  always @(posedge clk)
    if (scan_en === 1'b1 && $isunknown(scan_out) == 0)
      scan_toggles++;

  task automatic scan_test();
    // Step 1
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (4) @(posedge clk);
      repeat (4) @(posedge cfg_clk);
    join
    #1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    set_periods(SHIFT_PERIOD, SHIFT_PERIOD);

    // Step 2
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // Step 3, scan_in changes 5 ns after the rising edges
    for (int i = 0; i < shift_cycles; i++) begin
      @(posedge clk);
      #5;
      scan_random = xorshift(scan_random);
      scan_in = fault == "skip_reset" ? 8'hFF : scan_random[7:0];
    end
    @(negedge clk);
    scan_in = 8'd0;
    $display("shift: %0d cycles at %0.1f ns, scan_out known at %0d edges", shift_cycles, SHIFT_PERIOD,
             scan_toggles);

    // Step 4, with the faults of the bad input
    if (fault == "skip_reset") begin
      $display("fault skip_reset: test_mode and scan_en lowered with both resets high, no reset follows");
      scan_en = 1'b0;
      test_mode = 1'b0;
      set_periods(FUNC_CLK, FUNC_CFG);
      return;
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      repeat (4) @(posedge clk);
      repeat (4) @(posedge cfg_clk);
    join
    #1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    set_periods(FUNC_CLK, FUNC_CFG);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    failures = 0;
    clk_edges = 0;
    cfg_edges = 0;
    clk_half = FUNC_CLK / 2.0;
    cfg_half = FUNC_CFG / 2.0;
    monitor_on = 1'b0;
    tile_armed = 1'b0;
    pixels_sent = 0;
    pixels_seen = 0;
    stray_words = 0;
    scan_toggles = 0;
    scan_random = 32'h3C6E_F372;
    instance_id = 2'd2;
    cfg_release_edge = -1;
    core_release_edge = 0;

    // Step 1 from time 0
    quiet_pins();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    west_pix_data = 28'd0;
    west_code_data = 32'd0;
    mbist_sel = 3'd0;
    mbist_addr = 10'd0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_bm = 2'd0;
    mbist_wdata = 64'd0;
    scan_in = 8'd0;

    if (!$value$plusargs("run=%s", run_name))
      run_name = "A";
    if (!$value$plusargs("level=%s", level))
      level = "rtl";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "small_a";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("shift=%d", shift_cycles))
      shift_cycles = 1500;
    if (fault == "")
      $display("run %s on %s, case %s", run_name, level, case_name);
    else
      $display("run %s on %s, case %s, fault %s", run_name, level, case_name, fault);
    load_case(case_name);

    if (run_name == "A") begin
      reset_sequence();
      settings_sequence();
      tile_sequence();
    end else if (run_name == "B") begin
      scan_test();
      if (fault != "skip_reset")
        reset_sequence();
      else
        monitor_on = 1'b1;
      settings_sequence();
      tile_sequence();
    end else begin
      fail($sformatf("unknown run %s", run_name));
    end

    $display("run %s %s: %0d clk edges, %0.1f us simulated", run_name, level, clk_edges,
             $realtime / 1000.0);
    if (failures == 0)
      $display("SEQUENCE PASS run %s %s", run_name, level);
    else
      $display("SEQUENCE FAIL run %s %s: %0d checks failed", run_name, level, failures);
    $finish;
  end

  // A run that hangs in a wait still ends with a verdict
  initial begin
    #(4.0e6);
    fail("time-out at 4 ms of simulated time");
    $display("SEQUENCE FAIL run %s %s: time-out", run_name, level);
    $finish;
  end

endmodule
