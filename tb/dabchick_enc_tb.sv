// ============================================================================
// dabchick_enc_tb.sv    Self-checking testbench of the encoder macro
// ============================================================================

`timescale 1ns/1ps

module dabchick_enc_tb #(
  // Column lanes of the design, 2 or 4. A netlist's top has no parameter, so
  // the bench carries its own; mk/sim.mk sets it from the RTL and checks it
  // against the design's LANES in its RTL runs.
  parameter int LANES = 2
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          PIXELS           = 4096;
  localparam int          MAX_WORDS        = 16384;
  localparam int          HEADER_WORDS     = 6;
  localparam int          FILE_WORDS       = HEADER_WORDS + PIXELS + MAX_WORDS;
  localparam int          HISTORY          = 8;
  localparam int          READ_SLOTS       = 16;
  localparam int          READ_LATENCY     = 8;
  localparam int          FIRST_PASS_BOUND = LANES == 4 ? 12288 : 16384;
  localparam int          FLAG_LATENCY     = 16;
  localparam int          MAX_FAILURES     = 40;
  localparam longint      NEVER            = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real         CFG_PERIOD       = 20.0;
  localparam real         CFG_PHASE        = 7.3;
  localparam logic [31:0] CASE_MAGIC       = 32'hDAB0_CA5E;
  localparam logic [31:0] FILL_WORD        = 32'hBAD0_BAD0;
  localparam logic [31:0] VERSION_VALUE    = 32'hDAB0_0100;

  // Register addresses
  localparam logic [7:0]  REG_CTRL         = 8'h00;
  localparam logic [7:0]  REG_INSTANCE_ID  = 8'h01;
  localparam logic [7:0]  REG_PASSES       = 8'h02;
  localparam logic [7:0]  REG_QUANT_Y      = 8'h03;
  localparam logic [7:0]  REG_QUANT_CO     = 8'h04;
  localparam logic [7:0]  REG_QUANT_CG     = 8'h05;
  localparam logic [7:0]  REG_STATUS       = 8'h06;
  localparam logic [7:0]  REG_VERSION      = 8'h07;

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

  string       test_name;
  string       probe;
  int          first_pass_bound;
  string       case_directory;
  real         clk_period;
  longint      cycle;
  longint      watchdog_cycles;
  int          failures;
  logic [31:0] pixel_random;
  logic [31:0] code_random;
  logic [31:0] test_random;
  logic [1:0]  bench_id;
  bit          parity_next;
  bit          checks_on;
  bit          cfg_checks_on;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  // Each driver draws from its own sequence, so one driver's traffic does not
  // depend on the order in which the simulator runs the others
  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] pixel_draw();
    pixel_random = xorshift(pixel_random);
    return pixel_random;
  endfunction

  function automatic logic [31:0] code_draw();
    code_random = xorshift(code_random);
    return code_random;
  endfunction

  function automatic logic [31:0] random_word();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  function automatic bit chance(logic [31:0] draw, int percent);
    return int'(draw % 100) < percent;
  endfunction

  // Any ID except the instance's own
  function automatic logic [1:0] other_id(logic [31:0] draw);
    logic [1:0] id;
    id = 2'(draw % 3);
    if (id >= bench_id)
      id = id + 2'd1;
    return id;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.433;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The configuration clock starts at a phase unrelated to clk
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] file_buffer [FILE_WORDS];
  logic [23:0] slot_pixels [2][PIXELS];
  logic [31:0] slot_words  [2][MAX_WORDS];
  logic [31:0] slot_passes [2];
  logic [31:0] slot_quant  [2][3];
  int          slot_first  [2][9];
  int          slot_count  [2][9];
  int          slot_total  [2];
  string       slot_name   [2];

  task automatic load_case(input int slot, input string name);
    string       path;
    int          total;
    int          stream;
    int          previous;
    int          upgrade;
    logic [31:0] word;

    path = {case_directory, "/", name, ".hex"};
    for (int i = 0; i < FILE_WORDS; i++)
      file_buffer[i] = FILL_WORD;
    $readmemh(path, file_buffer);
    slot_name[slot] = name;
    if (file_buffer[0] != CASE_MAGIC) begin
      fail($sformatf("case %s: magic %08h in %s, expected %08h", name, file_buffer[0], path, CASE_MAGIC));
      return;
    end

    slot_passes[slot] = file_buffer[1];
    for (int k = 0; k < 3; k++)
      slot_quant[slot][k] = file_buffer[2 + k];
    total = int'(file_buffer[5]);
    if (total < 3 || total > MAX_WORDS) begin
      fail($sformatf("case %s: word count %0d out of range", name, total));
      return;
    end
    slot_total[slot] = total;

    for (int i = 0; i < PIXELS; i++) begin
      word = file_buffer[HEADER_WORDS + i];
      if (word[31:24] != 8'h00)
        fail($sformatf("case %s: pixel %0d reads %08h", name, i, word));
      slot_pixels[slot][i] = word[23:0];
    end

    // Streams are contiguous and in file order
    for (int s = 0; s < 9; s++) begin
      slot_first[slot][s] = 0;
      slot_count[slot][s] = 0;
    end
    previous = -1;
    for (int i = 0; i < total; i++) begin
      word = file_buffer[HEADER_WORDS + PIXELS + i];
      slot_words[slot][i] = word;
      if (word[31:30] != 2'd0 || word[24] || word[29:28] == 2'd3 || word[27:26] == 2'd3) begin
        fail($sformatf("case %s: expected word %0d reads %08h", name, i, word));
        return;
      end
      stream = 3 * int'(word[27:26]) + int'(word[29:28]);
      if (stream != previous) begin
        if (slot_count[slot][stream] != 0)
          fail($sformatf("case %s: stream %0d is split", name, stream));
        if (previous >= 0 && !slot_words[slot][i - 1][25])
          fail($sformatf("case %s: stream %0d has no last word", name, previous));
        slot_first[slot][stream] = i;
        previous = stream;
      end else if (slot_words[slot][i - 1][25]) begin
        fail($sformatf("case %s: word %0d follows the last word of its stream", name, i));
      end
      slot_count[slot][stream]++;
    end
    if (!slot_words[slot][total - 1][25])
      fail($sformatf("case %s: final stream has no last word", name));
    if (file_buffer[HEADER_WORDS + PIXELS + total] != FILL_WORD)
      fail($sformatf("case %s: more words than the count %0d", name, total));

    upgrade = slot_passes[slot][1:0] == 2'd3 ? 2 : int'(slot_passes[slot][1:0]);
    for (int s = 0; s < 9; s++)
      if ((slot_count[slot][s] > 0) != (s / 3 <= upgrade))
        fail($sformatf("case %s: stream %0d present %0d with %0d upgrade passes",
                       name, s, slot_count[slot][s] > 0, upgrade));
  endtask

  // ==========================================================================
  // Pin drivers
  // ==========================================================================

  // Pixel chain
  logic [28:0] pixel_queue [$];
  bit          send_on;
  int          send_slot;
  int          send_index;
  logic [1:0]  send_dest;
  int          send_density;
  int          send_start_extra;
  int          send_last_extra;
  bit          send_drop_last;
  longint      send_start_edge;
  int          other_density;

  // Code chain
  int          upstream_density;
  bit          upstream_full;

  // SRAM test port
  typedef struct packed {
    logic        en;
    logic        wen;
    logic        ren;
    logic [2:0]  sel;
    logic [9:0]  addr;
    logic [63:0] wdata;
    logic [1:0]  bm;
    logic        taken;
    logic        keep;
  } access_t;

  access_t     access_queue [$];
  bit          mbist_level;
  bit          read_pending [READ_SLOTS];
  bit          read_keep [READ_SLOTS];
  logic [63:0] read_expected [READ_SLOTS];
  logic [12:0] read_place [READ_SLOTS];
  logic [63:0] memory_model [7][1024];
  logic [63:0] kept_words [7][1024];

  // Flag checks by edge window
  longint      error_free_from;
  longint      error_free_until;
  longint      busy_from;
  longint      busy_until;

  function automatic logic [27:0] other_pixel();
    logic [31:0] draw;
    draw = pixel_draw();
    return {other_id(pixel_draw()), draw[31] & draw[30] & draw[29], draw[28] & draw[27] & draw[26], draw[23:0]};
  endfunction

  function automatic logic [27:0] tile_pixel(int index);
    logic start;
    logic last;
    start = index == 0 || index == send_start_extra;
    last = (index == PIXELS - 1 && !send_drop_last) || index == send_last_extra;
    return {send_dest, last, start, slot_pixels[send_slot][index]};
  endfunction

  // Data bits that a coefficient-buffer write with mask bm stores
  function automatic logic [63:0] half_mask(logic [1:0] bm);
    return {{32{bm[1]}}, {32{bm[0]}}};
  endfunction

  function automatic int memory_words(logic [2:0] sel);
    if (sel <= 3'd2)
      return 1024;
    if (sel <= 3'd5)
      return 512;
    return 256;
  endfunction

  always @(negedge clk) begin : pixel_driver
    logic [28:0] word;
    logic [31:0] draw;
    bit          marked;

    marked = 1'b0;
    draw = pixel_draw();
    if (pixel_queue.size() > 0) begin
      word = pixel_queue.pop_front();
    end else if (send_on && chance(pixel_draw(), send_density)) begin
      word = {1'b1, tile_pixel(send_index)};
      if (send_index == 0)
        send_start_edge = cycle + 1;
      if (send_index == send_start_extra || send_index == send_last_extra)
        marked = 1'b1;
      if (send_index == PIXELS - 1) begin
        send_on = 1'b0;
        if (send_drop_last)
          marked = 1'b1;
      end
      send_index++;
    end else if (other_density > 0 && chance(pixel_draw(), other_density)) begin
      word = {1'b1, other_pixel()};
    end else begin
      word = {1'b0, draw[27:0]};
    end

    // A framing fault opens the error window at the edge that samples it
    if (marked)
      error_free_until = cycle + 2;
    west_pix_valid = word[28];
    west_pix_data = word[27:0];
  end

  always @(negedge clk) begin : code_driver
    logic [31:0] word;
    word = code_draw();
    if (upstream_full || (upstream_density > 0 && chance(code_draw(), upstream_density))) begin
      word[31:30] = other_id(code_draw());
      west_code_valid = 1'b1;
    end else begin
      west_code_valid = 1'b0;
    end
    west_code_data = word;
  end

  // A taken read is due READ_LATENCY edges after the edge that samples it
  always @(negedge clk) begin : mbist_driver
    access_t     access;
    logic [31:0] draw;
    int          index;
    int          slot;

    if (access_queue.size() > 0) begin
      access = access_queue.pop_front();
    end else begin
      draw = random_word();
      access = '0;
      access.en = mbist_level;
      access.sel = draw[2:0];
      access.addr = draw[12:3];
      access.bm = draw[14:13];
      access.wdata = {random_word(), draw};
    end
    mbist_en = access.en;
    mbist_sel = access.sel;
    mbist_addr = access.addr;
    mbist_wen = access.wen;
    mbist_ren = access.ren;
    mbist_bm = probe == "mask_pin" && access.taken && access.wen ? 2'b11 : access.bm;
    mbist_wdata = access.wdata;

    // Coefficient buffers take the half-word mask, the other memories write
    // whole words whatever it is
    if (access.taken && access.en) begin
      index = int'(access.addr) % memory_words(access.sel);
      if (access.wen && (access.sel <= 3'd2 || (probe == "mask_others" && access.sel != 3'd7)))
        memory_model[access.sel][index] = (memory_model[access.sel][index] & ~half_mask(access.bm))
                                        | ((access.sel == 3'd6 ? {32'd0, access.wdata[31:0]} : access.wdata)
                                           & half_mask(access.bm));
      else if (access.wen && access.sel != 3'd7)
        memory_model[access.sel][index] = access.sel == 3'd6 ? {32'd0, access.wdata[31:0]} : access.wdata;
      if (access.ren) begin
        slot = int'((cycle + 1 + READ_LATENCY) % READ_SLOTS);
        read_pending[slot] = 1'b1;
        read_keep[slot] = access.keep;
        read_place[slot] = {access.sel, access.addr};
        read_expected[slot] = access.sel == 3'd7 ? 64'd0 : memory_model[access.sel][index];
      end
    end
  end

  // ==========================================================================
  // Chain history and output checks
  // ==========================================================================

  logic        history_pix_valid  [HISTORY];
  logic [27:0] history_pix_data   [HISTORY];
  logic        history_code_valid [HISTORY];
  logic [31:0] history_code_data  [HISTORY];
  longint      upstream_words;
  realtime     edge_time;
  longint      inserted_words;

  // Tile expectation
  bit          expect_on;
  int          expect_slot;
  logic [1:0]  expect_id;
  logic        expect_parity;
  int          expect_received [9];
  int          expect_streams_left;
  int          expect_first_left;
  int          tile_words;
  longint      tile_first_pass_edge;
  longint      tile_done_edge;
  longint      abandon_edge;
  longint      insert_blocked_from;
  longint      insert_blocked_until;

  always @(posedge clk) begin : input_history
    int index;
    cycle = cycle + 1;
    edge_time = $realtime;
    index = int'(cycle % HISTORY);
    history_pix_valid[index] = west_pix_valid;
    history_pix_data[index] = west_pix_data;
    history_code_valid[index] = west_code_valid;
    history_code_data[index] = west_code_data;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  function automatic void arm_tile(int slot, logic [1:0] id);
    expect_on = 1'b1;
    expect_slot = slot;
    expect_id = id;
    expect_parity = parity_next;
    parity_next = ~parity_next;
    expect_streams_left = 0;
    for (int s = 0; s < 9; s++) begin
      expect_received[s] = 0;
      if (slot_count[slot][s] > 0)
        expect_streams_left++;
    end
    expect_first_left = 3;
    tile_words = 0;
    tile_first_pass_edge = -1;
    tile_done_edge = -1;
  endfunction

  // Inserted word, sampled at the east outputs at seen_edge
  function automatic void take_word(logic [31:0] word, longint seen_edge);
    int          stream;
    int          index;
    logic [31:0] expected;

    if (seen_edge - 1 >= insert_blocked_from && seen_edge - 1 <= insert_blocked_until) begin
      fail($sformatf("word %08h inserted during core reset", word));
      return;
    end
    if (!expect_on) begin
      fail($sformatf("word %08h inserted while no tile is being coded", word));
      return;
    end
    if (word[31:30] != expect_id) begin
      fail($sformatf("word %08h tagged with id %0d, instance id is %0d", word, word[31:30], expect_id));
      return;
    end
    if (word[29:28] == 2'd3 || word[27:26] == 2'd3) begin
      fail($sformatf("word %08h has comp %0d pass %0d", word, word[29:28], word[27:26]));
      return;
    end
    stream = 3 * int'(word[27:26]) + int'(word[29:28]);
    index = expect_received[stream];
    if (index >= slot_count[expect_slot][stream]) begin
      fail($sformatf("%s stream (comp %0d, pass %0d): word %0d %08h beyond the %0d expected",
                     slot_name[expect_slot], word[29:28], word[27:26], index, word,
                     slot_count[expect_slot][stream]));
      return;
    end

    expected = slot_words[expect_slot][slot_first[expect_slot][stream] + index];
    expected[31:30] = expect_id;
    expected[24] = expect_parity;
    if (word != expected)
      fail($sformatf("%s stream (comp %0d, pass %0d) word %0d: expected %08h, got %08h",
                     slot_name[expect_slot], word[29:28], word[27:26], index, expected, word));
    expect_received[stream]++;
    tile_words++;

    if (expect_received[stream] == slot_count[expect_slot][stream]) begin
      expect_streams_left--;
      if (word[27:26] == 2'd0) begin
        expect_first_left--;
        if (expect_first_left == 0)
          tile_first_pass_edge = seen_edge;
      end
      if (expect_streams_left == 0) begin
        tile_done_edge = seen_edge;
        expect_on = 1'b0;
      end
    end
  endfunction

  always @(negedge clk) begin : output_monitor
    int index;
    int slot;

    if (cycle >= abandon_edge) begin
      expect_on = 1'b0;
      abandon_edge = NEVER;
    end

    if (checks_on) begin
      // Chains, four cycles from west to east
      index = int'((cycle - 3) % HISTORY);
      if (east_pix_valid !== history_pix_valid[index] || east_pix_data !== history_pix_data[index])
        fail($sformatf("pixel chain: sampled west %0d %07h at edge %0d, east shows %0d %07h",
                       history_pix_valid[index], history_pix_data[index], cycle - 3,
                       east_pix_valid, east_pix_data));
      if (history_code_valid[index]) begin
        upstream_words++;
        if (east_code_valid !== 1'b1 || east_code_data !== history_code_data[index])
          fail($sformatf("code chain: upstream word %08h sampled at edge %0d, east shows %0d %08h",
                         history_code_data[index], cycle - 3, east_code_valid, east_code_data));
      end else if (east_code_valid) begin
        inserted_words++;
        take_word(east_code_data, cycle + 1);
      end

      // Test port results
      slot = int'(cycle % READ_SLOTS);
      if (read_pending[slot]) begin
        if (mbist_rvalid !== 1'b1)
          fail($sformatf("mbist: no rvalid %0d edges after a read of sel %0d address %0d",
                         READ_LATENCY, read_place[slot][12:10], read_place[slot][9:0]));
        else if (read_keep[slot])
          kept_words[read_place[slot][12:10]][read_place[slot][9:0]] = mbist_rdata;
        else if (mbist_rdata !== read_expected[slot])
          fail($sformatf("mbist: read of sel %0d address %0d gave %016h, expected %016h",
                         read_place[slot][12:10], read_place[slot][9:0], mbist_rdata, read_expected[slot]));
        read_pending[slot] = 1'b0;
      end else if (mbist_rvalid !== 1'b0) begin
        fail("mbist: rvalid without a taken read 8 edges before");
      end

      // Flags
      if (cycle >= error_free_from && cycle < error_free_until && flag_error !== 1'b0) begin
        fail("flag_error set with no error event");
        error_free_until = cycle;
      end
      if (cycle >= busy_from && cycle < busy_until && flag_tile_free !== 1'b0) begin
        fail("flag_tile_free high while the instance cannot take a tile");
        busy_until = cycle;
      end
    end
  end

  // ==========================================================================
  // Coefficient buffer monitor (RTL runs of mk/sim.mk only)
  // ==========================================================================

  // A shadow copy of each coefficient buffer follows the macro's pins: every
  // write stores the bits that its A_BM mask enables, and every read must
  // return the shadow's known bits. Column passes write half words while the
  // coder reads the same buffer, and the test port writes with its mask, so
  // each run that codes a tile or writes a buffer checks that the other half
  // of every word is kept. The sign-off command builds this bench without
  // DABCHICK_TB_INTERNAL: it does not let a bench reach inside dut, and a
  // netlist has none of these names.
`ifdef DABCHICK_TB_INTERNAL
  localparam int SHADOW_NEAR = 2;

  logic        pin_men   [3];
  logic        pin_wen   [3];
  logic        pin_ren   [3];
  logic [9:0]  pin_addr  [3];
  logic [63:0] pin_din   [3];
  logic [63:0] pin_bm    [3];
  logic [63:0] pin_dout  [3];
  logic        pin_coder [3];

`define DABCHICK_TB_COEF_PINS(k, slice) \
  assign pin_men[k]   = dut.slice.u_coef_ram.u_macro.A_MEN; \
  assign pin_wen[k]   = dut.slice.u_coef_ram.u_macro.A_WEN; \
  assign pin_ren[k]   = dut.slice.u_coef_ram.u_macro.A_REN; \
  assign pin_addr[k]  = dut.slice.u_coef_ram.u_macro.A_ADDR; \
  assign pin_din[k]   = dut.slice.u_coef_ram.u_macro.A_DIN; \
  assign pin_bm[k]    = dut.slice.u_coef_ram.u_macro.A_BM; \
  assign pin_dout[k]  = dut.slice.u_coef_ram.u_macro.A_DOUT; \
  assign pin_coder[k] = dut.slice.u_coef_port.coder_req;

  `DABCHICK_TB_COEF_PINS(0, u_slice_y)
  `DABCHICK_TB_COEF_PINS(1, u_slice_co)
  `DABCHICK_TB_COEF_PINS(2, u_slice_cg)
`undef DABCHICK_TB_COEF_PINS

  logic [63:0] shadow          [3][1024];
  logic [63:0] shadow_known    [3][1024];
  bit          shadow_due      [3];
  logic [9:0]  shadow_due_addr [3];
  logic [63:0] shadow_expected [3];
  logic [63:0] shadow_valid    [3];
  bit          shadow_coder_q  [3];
  longint      shadow_edge;
  longint      shadow_coder_edge [3];
  longint      shadow_half_edge  [3];
  bit          shadow_flipped;
  longint      count_full   [3];
  longint      count_low    [3];
  longint      count_high   [3];
  longint      count_none   [3];
  longint      count_reads  [3];
  longint      count_coder  [3];
  longint      count_near   [3];
  longint      count_kept   [3];

  initial begin
    shadow_edge = 0;
    shadow_flipped = 1'b0;
    for (int k = 0; k < 3; k++) begin
      for (int a = 0; a < 1024; a++)
        shadow_known[k][a] = '0;
      shadow_due[k] = 1'b0;
      shadow_coder_q[k] = 1'b0;
      shadow_coder_edge[k] = -100;
      shadow_half_edge[k] = -100;
      count_full[k] = 0;
      count_low[k] = 0;
      count_high[k] = 0;
      count_none[k] = 0;
      count_reads[k] = 0;
      count_coder[k] = 0;
      count_near[k] = 0;
      count_kept[k] = 0;
    end
    #1;
    if (dut.LANES != LANES)
      fail($sformatf("the bench is built for %0d lanes, the design has LANES %0d", LANES, dut.LANES));
  end

  // The macro performs at the rising edge what its pins hold; a coder request
  // granted at one edge is performed at the next
  always @(posedge clk) begin : coef_shadow
    logic [63:0] mask;
    logic [63:0] stored;
    bit          coder;
    bit          half;
    shadow_edge++;
    for (int k = 0; k < 3; k++) begin
      coder = shadow_coder_q[k];
      shadow_coder_q[k] = pin_coder[k] === 1'b1;
      if (coder && !(pin_men[k] === 1'b1 && pin_ren[k] === 1'b1 && pin_wen[k] === 1'b0))
        fail($sformatf("coefficient buffer %0d: coder request not performed as a read at the next edge", k));
      if (pin_men[k] === 1'b1 && pin_wen[k] === 1'b1) begin
        if (pin_ren[k] !== 1'b0)
          fail($sformatf("coefficient buffer %0d: A_WEN and A_REN both high", k));
        mask = pin_bm[k];
        half = 1'b0;
        if (mask === '1) begin
          count_full[k]++;
        end else if (mask === 64'h0000_0000_FFFF_FFFF) begin
          count_low[k]++;
          half = 1'b1;
        end else if (mask === 64'hFFFF_FFFF_0000_0000) begin
          count_high[k]++;
          half = 1'b1;
        end else if (mask === '0) begin
          count_none[k]++;
        end else begin
          fail($sformatf("coefficient buffer %0d: write to word %0d with A_BM %016h, neither a word, a half nor none",
                         k, pin_addr[k], mask));
        end
        if (probe == "shadow_mask" && half && !shadow_flipped) begin
          $display("probe shadow_mask: the shadow of buffer %0d takes word %0d with the other half's mask", k, pin_addr[k]);
          mask = ~mask;
          shadow_flipped = 1'b1;
        end
        stored = shadow[k][pin_addr[k]];
        shadow[k][pin_addr[k]] = (stored & ~mask) | (pin_din[k] & mask);
        if (half && (shadow_known[k][pin_addr[k]] & ~mask) != '0)
          count_kept[k]++;
        shadow_known[k][pin_addr[k]] |= mask;
        if (half) begin
          if (shadow_edge - shadow_coder_edge[k] <= SHADOW_NEAR)
            count_near[k]++;
          else
            shadow_half_edge[k] = shadow_edge;
        end
      end else if (pin_men[k] === 1'b1 && pin_ren[k] === 1'b1) begin
        count_reads[k]++;
        shadow_due[k] = 1'b1;
        shadow_due_addr[k] = pin_addr[k];
        shadow_expected[k] = shadow[k][pin_addr[k]];
        shadow_valid[k] = shadow_known[k][pin_addr[k]];
        if (coder) begin
          count_coder[k]++;
          shadow_coder_edge[k] = shadow_edge;
          if (shadow_edge - shadow_half_edge[k] <= SHADOW_NEAR) begin
            count_near[k]++;
            shadow_half_edge[k] = -100;
          end
        end
      end
    end
  end

  always @(negedge clk) begin : coef_shadow_read
    for (int k = 0; k < 3; k++)
      if (shadow_due[k]) begin
        if (((pin_dout[k] ^ shadow_expected[k]) & shadow_valid[k]) != '0)
          fail($sformatf("coefficient buffer %0d: word %0d reads %016h, its shadow holds %016h (known bits %016h)",
                         k, shadow_due_addr[k], pin_dout[k], shadow_expected[k], shadow_valid[k]));
        shadow_due[k] = 1'b0;
      end
  end

  // Per tile with two lanes: 1,024 level-1 row words, 256 and 64 row words
  // at levels 2 and 3, all whole, and each column strip once per half, so
  // 2,048 + 512 + 128 half-word writes. With four lanes the column writes
  // are whole words too.
  function automatic void shadow_report();
    longint tiles;
    for (int k = 0; k < 3; k++)
      $display("coefficient buffer %0d: writes %0d whole, %0d low half, %0d high half, %0d masked off; %0d reads, %0d by the coder; %0d half-word writes within %0d edges of a coder read, %0d over a known other half",
               k, count_full[k], count_low[k], count_high[k], count_none[k], count_reads[k], count_coder[k],
               count_near[k], SHADOW_NEAR, count_kept[k]);
    if (test_name == "workload") begin
      tiles = 4;
      for (int k = 0; k < 3; k++) begin
        if (count_full[k] != tiles * (LANES == 4 ? 2688 : 1344) || count_low[k] != tiles * (LANES == 4 ? 0 : 1344)
            || count_high[k] != tiles * (LANES == 4 ? 0 : 1344) || count_none[k] != 0)
          fail($sformatf("coefficient buffer %0d: %0d whole, %0d low and %0d high writes in %0d tiles at %0d lanes",
                         k, count_full[k], count_low[k], count_high[k], tiles, LANES));
        if (count_coder[k] != tiles * 1024)
          fail($sformatf("coefficient buffer %0d: %0d coder reads in %0d tiles", k, count_coder[k], tiles));
      end
    end
    for (int k = 0; k < 3; k++)
      if (LANES == 2 && count_coder[k] > 0 && count_near[k] == 0)
        fail($sformatf("coefficient buffer %0d: no half-word write near a coder read", k));
  endfunction
`endif

  // ==========================================================================
  // Register port checks
  // ==========================================================================

  logic [2:0]  cfg_reset_samples;
  logic        request_sampled;
  logic        write_sampled;
  logic        ack_before;
  longint      transfers;

  always @(posedge cfg_clk) begin : cfg_history
    cfg_reset_samples = {cfg_reset_samples[1:0], cfg_rst_n};
    request_sampled = reg_req;
    write_sampled = reg_we;
  end

  // The domain works at an edge when cfg_rst_n was sampled high two edges before
  always @(negedge cfg_clk) begin : cfg_monitor
    if (cfg_checks_on) begin
      if (reg_ack === 1'b1) begin
        transfers++;
        if (!cfg_reset_samples[2])
          fail("reg_ack high while the configuration domain is in reset");
        else if (!request_sampled)
          fail("reg_ack high without a request");
        else if (ack_before)
          fail("reg_ack high for two cycles");
        else if (write_sampled && reg_rdata !== 32'd0)
          fail($sformatf("reg_rdata %08h after a write, expected 0", reg_rdata));
      end else if (reg_ack !== 1'b0) begin
        fail("reg_ack unknown");
      end else if (&cfg_reset_samples && request_sampled && !ack_before) begin
        fail("request not accepted with the configuration domain out of reset");
      end
    end
    ack_before = reg_ack;
  end

  // ==========================================================================
  // Register port tasks
  // ==========================================================================

  realtime     ack_time;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(posedge cfg_clk);
    #1;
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
      if (waited > 32) begin
        fail($sformatf("register %02h: no reg_ack", address));
        break;
      end
    end
    result = reg_rdata;
    ack_time = $realtime - 1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    reg_access(1'b1, address, data, result);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] result);
    reg_access(1'b0, address, 32'd0, result);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] result;
    reg_read(address, result);
    if (result !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, result, expected));
  endtask

  function automatic logic [2:0] field_limit(logic [2:0] value);
    return value == 3'd7 ? 3'd6 : value;
  endfunction

  function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] value);
    logic [31:0] stored;
    stored = '0;
    case (address)
      REG_CTRL, REG_INSTANCE_ID:
        stored[1:0] = value[1:0];
      REG_PASSES: begin
        stored[1:0] = value[1:0] == 2'd3 ? 2'd2 : value[1:0];
        stored[6:4] = field_limit(value[6:4]);
        stored[10:8] = field_limit(value[10:8]);
      end
      REG_QUANT_Y, REG_QUANT_CO, REG_QUANT_CG:
        for (int s = 0; s < 10; s++)
          stored[3 * s +: 3] = field_limit(value[3 * s +: 3]);
      default:
        stored = '0;
    endcase
    return stored;
  endfunction

  task automatic write_settings(input int slot);
    reg_write(REG_PASSES, slot_passes[slot]);
    reg_write(REG_QUANT_Y, slot_quant[slot][0]);
    reg_write(REG_QUANT_CO, slot_quant[slot][1]);
    reg_write(REG_QUANT_CG, slot_quant[slot][2]);
  endtask

  task automatic program_instance(input int slot, input logic [1:0] id);
    reg_write(REG_INSTANCE_ID, {30'd0, id});
    write_settings(slot);
    busy_until = cycle;
    reg_write(REG_CTRL, 32'd1);
  endtask

  task automatic wait_pending_clear(input string what);
    logic [31:0] status;
    for (int reads = 0; reads < 400; reads++) begin
      reg_read(REG_STATUS, status);
      if (status[31:1] != 0)
        fail($sformatf("STATUS reads %08h", status));
      if (!status[0])
        return;
    end
    fail($sformatf("%s: STATUS.PENDING still 1", what));
  endtask

  // ==========================================================================
  // Core-side tasks
  // ==========================================================================

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic cfg_wait(input int count);
    repeat (count) @(posedge cfg_clk);
    #1;
  endtask

  task automatic wait_free(input string what, input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      clk_wait(1);
      if (flag_tile_free === 1'b1)
        return;
    end
    fail($sformatf("%s: flag_tile_free low for %0d cycles", what, limit));
  endtask

  task automatic wait_ready(input string what);
    wait_pending_clear(what);
    wait_free(what, 2000);
  endtask

  task automatic expect_error(input string what);
    for (int waited = 0; waited < FLAG_LATENCY; waited++) begin
      clk_wait(1);
      if (flag_error === 1'b1)
        return;
    end
    fail($sformatf("%s: flag_error not set within %0d cycles", what, FLAG_LATENCY));
  endtask

  task automatic clear_error(input string what);
    reg_write(REG_CTRL, 32'd3);
    wait_pending_clear(what);
    clk_wait(4);
    if (flag_error !== 1'b0)
      fail($sformatf("%s: flag_error not cleared by a copy with CLEAR_ERROR", what));
    reg_write(REG_CTRL, 32'd1);
    wait_pending_clear(what);
    error_free_from = cycle;
    error_free_until = NEVER;
  endtask

  task automatic send_tile(input int slot, input logic [1:0] dest, input int density, input bit arm);
    if (arm)
      arm_tile(slot, dest);
    send_slot = slot;
    send_dest = dest;
    send_density = density;
    send_index = 0;
    send_start_extra = -1;
    send_last_extra = -1;
    send_drop_last = 1'b0;
    send_on = 1'b1;
  endtask

  // The start pixel went alone, so the tile goes on from pixel 1
  task automatic send_rest(input int slot, input logic [1:0] dest, input int density);
    send_slot = slot;
    send_dest = dest;
    send_density = density;
    send_index = 1;
    send_start_extra = -1;
    send_last_extra = -1;
    send_drop_last = 1'b0;
    send_on = 1'b1;
  endtask

  task automatic wait_sent();
    while (send_on)
      clk_wait(1);
  endtask

  task automatic wait_done(input string what, input int limit);
    for (int waited = 0; waited < limit && expect_on; waited++)
      clk_wait(1);
    if (expect_on) begin
      for (int s = 0; s < 9; s++)
        if (expect_received[s] != slot_count[expect_slot][s])
          $display("  stream (comp %0d, pass %0d): %0d of %0d words", s % 3, s / 3,
                   expect_received[s], slot_count[expect_slot][s]);
      fail($sformatf("%s: tile %s incomplete after %0d cycles", what, slot_name[expect_slot], limit));
      expect_on = 1'b0;
    end
  endtask

  // Pixels from the queue are sampled at consecutive edges, the first returned
  function automatic longint queue_pixel(logic [1:0] dest, logic start, logic last, logic [23:0] rgb);
    pixel_queue.push_back({1'b1, dest, last, start, rgb});
    return cycle + longint'(pixel_queue.size());
  endfunction

  // Core reset of six cycles, applied after the current edge.
  // Edge 2 is the last edge that may insert; insertion resumes at edge 3
  // after release.
  task automatic core_reset(output longint release_edge);
    longint first;
    first = cycle + 1;
    rst_n = 1'b0;
    abandon_edge = first + 2;
    insert_blocked_from = first + 2;
    insert_blocked_until = NEVER;
    busy_from = first + 3;
    busy_until = NEVER;
    error_free_from = first + 3;
    error_free_until = NEVER;
    parity_next = 1'b0;
    clk_wait(5);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    insert_blocked_until = release_edge + 1;
    busy_until = release_edge + 2;
  endtask

  // No bound is given for the copy after a core reset, so ten cfg_clk and
  // twenty clk cycles after release edge 3 is a margin of this bench
  task automatic wait_free_after_reset(input longint release_edge);
    int limit;
    limit = int'(release_edge + 2 - cycle) + int'(10.0 * CFG_PERIOD / clk_period) + 20;
    if (limit < 40)
      limit = 40;
    wait_free("first copy after core reset", limit);
  endtask

  task automatic power_up();
    fork
      begin
        cfg_wait(4);
        cfg_checks_on = 1'b1;
        cfg_wait(1);
        cfg_rst_n = 1'b1;
      end
      begin
        clk_wait(12);
        checks_on = 1'b1;
        busy_from = cycle;
        busy_until = NEVER;
        clk_wait(4);
        rst_n = 1'b1;
      end
    join
    clk_wait(40);
  endtask

  task automatic finish_run();
    if (expect_on)
      fail($sformatf("tile %s still has words outstanding", slot_name[expect_slot]));
    $display("run %s: %0d cycles, %0d inserted words, %0d upstream words, %0d register transfers",
             test_name, cycle, inserted_words, upstream_words, transfers);
`ifdef DABCHICK_TB_INTERNAL
    shadow_report();
`endif
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    string  names [4];
    longint worst;
    longint cycles;
    real    load_start;
    int     slot;

    names = '{"rate24", "edges_mixed", "noise_q6", "photo_q2"};
    bench_id = 2'd2;
    worst = 0;
    load_case(0, names[0]);
    power_up();
    program_instance(0, bench_id);
    wait_ready("first settings");
    load_start = $realtime;

    for (int k = 0; k < 4; k++) begin
      slot = k % 2;
      send_tile(slot, bench_id, 100, 1'b1);
      wait_sent();

      // Settings of the next tile go in while this one is coded
      if (k < 3) begin
        load_case(1 - slot, names[k + 1]);
        write_settings(1 - slot);
      end
      wait_done(names[k], 60000);
      cycles = tile_first_pass_edge - send_start_edge;
      $display("tile %s: first pass %0d cycles, all streams %0d cycles, %0d words",
               names[k], cycles, tile_done_edge - send_start_edge, tile_words);
      if (cycles > worst)
        worst = cycles;
      if (k < 3)
        wait_ready(names[k + 1]);
    end

    $display("FIGURE first_pass_cycles %0d", worst);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    if (worst > first_pass_bound)
      fail($sformatf("first pass took %0d cycles, bound %0d at %0d lanes", worst, first_pass_bound, LANES));
  endtask

  // ==========================================================================
  // Run: passthrough
  // ==========================================================================

  task automatic run_passthrough();
    string names [2];
    names = '{"small_a", "flat"};
    bench_id = 2'd1;
    load_case(0, names[0]);
    load_case(1, names[1]);
    power_up();
    other_density = 30;
    upstream_density = 30;
    program_instance(0, bench_id);
    wait_ready("small_a settings");

    send_tile(0, bench_id, 55, 1'b1);
    wait_sent();
    write_settings(1);
    wait_done(names[0], 80000);
    wait_ready("flat settings");

    send_tile(1, bench_id, 40, 1'b1);
    wait_sent();
    wait_done(names[1], 80000);
    clk_wait(20);
    if (upstream_words < 1000)
      fail($sformatf("only %0d upstream words passed", upstream_words));
  endtask

  // ==========================================================================
  // Run: contention
  // ==========================================================================

  task automatic wait_stream(input int stream, input int words);
    for (int waited = 0; waited < 30000 && expect_on && expect_received[stream] < words; waited++)
      clk_wait(1);
    if (expect_received[stream] < words)
      fail($sformatf("stream (comp %0d, pass %0d) sent %0d words, %0d awaited",
                     stream % 3, stream / 3, expect_received[stream], words));
  endtask

  function automatic bit pass_complete(int pass);
    for (int k = 0; k < 3; k++)
      if (expect_received[3 * pass + k] < slot_count[expect_slot][3 * pass + k])
        return 1'b0;
    return 1'b1;
  endfunction

  // Nearly full, the chain lets the engines send a word now and then, so they
  // stall and resume many times and end their streams while stalled
  task automatic trickle(input int pass, input int density);
    upstream_density = density;
    for (int waited = 0; waited < 30000 && expect_on && !pass_complete(pass); waited++)
      clk_wait(1);
    if (expect_on && !pass_complete(pass))
      fail($sformatf("pass %0d of tile %s incomplete after 30000 cycles with the chain nearly full",
                     pass, slot_name[expect_slot]));
    upstream_density = 0;
  endtask

  // Held full until the FIFO and every credit are used up
  task automatic squeeze(input int pass);
    upstream_full = 1'b1;
    clk_wait(1500);
    upstream_full = 1'b0;
    trickle(pass, 80);
  endtask

  task automatic run_contention();
    longint inserted_before;
    bench_id = 2'd3;
    load_case(0, "rate24");
    power_up();
    program_instance(0, bench_id);
    wait_ready("rate24 settings");

    send_tile(0, bench_id, 100, 1'b1);
    upstream_density = 10;
    for (int waited = 0; waited < 20000 && tile_words < 200; waited++)
      clk_wait(1);
    if (tile_words < 200)
      fail("too few code words before the chain was blocked");

    // Chain held full, nothing inserted
    upstream_full = 1'b1;
    clk_wait(4);
    inserted_before = inserted_words;
    clk_wait(6000);
    if (inserted_words != inserted_before)
      fail("words inserted into a full chain");
    if (!expect_on)
      fail("tile finished while the chain was full");
    upstream_full = 1'b0;
    upstream_density = 20;
    wait_done("rate24", 60000);
    $display("tile rate24: all streams %0d cycles with the chain blocked for 6000",
             tile_done_edge - send_start_edge);

    // First pass against a full FIFO
    load_case(1, "smooth_q0");
    write_settings(1);
    wait_ready("smooth_q0 settings");
    send_tile(1, bench_id, 100, 1'b1);
    trickle(0, 90);
    wait_done("smooth_q0", 30000);
    $display("tile smooth_q0: all streams %0d cycles with the chain nine tenths full",
             tile_done_edge - send_start_edge);

    // Upgrade passes against a full FIFO
    load_case(1, "edges_mixed");
    write_settings(1);
    wait_ready("edges_mixed settings");
    send_tile(1, bench_id, 100, 1'b1);
    wait_stream(3, 1);
    squeeze(1);
    wait_stream(6, 1);
    squeeze(2);
    wait_done("edges_mixed", 60000);
    $display("tile edges_mixed: all streams %0d cycles with both upgrade passes squeezed",
             tile_done_edge - send_start_edge);
  endtask

  // ==========================================================================
  // Start pixels against the copy of a new ID
  // ==========================================================================

  localparam int  RACE_PHASES = 3;
  localparam real RACE_SLACK  = 0.5;
  localparam int  RACE_SEARCH = 64;

  // Phase of a moment within the clk period, counted from a rising edge
  function automatic real clk_phase(realtime moment);
    real since;
    since = moment - edge_time;
    return since - clk_period * $floor(since / clk_period);
  endfunction

  // The write is accepted at a cfg_clk edge of a chosen clk phase, so the copy
  // lands on the same clk edge in every trial of a sweep. The start pixel is
  // sampled offset clk edges after the first edge that follows the write.
  task automatic race_trial(input int slot, input real phase, input int offset, input logic [1:0] old_id,
                            input logic [1:0] new_id, output bit taken, output bit late);
    realtime accept_time;
    real     distance;
    longint  sample_edge;
    longint  queued_edge;

    // Accepting edge at the phase
    for (int waited = 0; waited < RACE_SEARCH; waited++) begin
      @(posedge cfg_clk);
      #1;
      accept_time = $realtime - 1.0 + CFG_PERIOD;
      distance = clk_phase(accept_time) - phase;
      if (distance < 0.0)
        distance += clk_period;
      if (distance < RACE_SLACK)
        break;
    end
    sample_edge = cycle + longint'($floor((accept_time - edge_time) / clk_period)) + 1 + longint'(offset);
    late = edge_time + real'(sample_edge - cycle) * clk_period > accept_time + 5.0 * CFG_PERIOD + 10.0 * clk_period;

    // Write and start pixel
    fork
      begin
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = REG_INSTANCE_ID;
        reg_wdata = {30'd0, new_id};
        cfg_wait(1);
        if (reg_ack !== 1'b1)
          fail("ID write not acknowledged at the first edge");
        ack_time = accept_time;
        reg_req = 1'b0;
        reg_we = 1'b0;
      end
      begin
        while (cycle + 1 < sample_edge)
          clk_wait(1);
        queued_edge = queue_pixel(old_id, 1'b1, 1'b0, slot_pixels[slot][0]);
      end
    join
    if (queued_edge != sample_edge)
      fail($sformatf("start pixel sampled at edge %0d, planned for %0d", queued_edge, sample_edge));

    while (cycle < sample_edge + FLAG_LATENCY)
      clk_wait(1);
    taken = flag_tile_free === 1'b0;
  endtask

  // Offsets run down from past the copy bound. The first start pixel that is
  // taken with the old ID met the shadow load or came just before it.
  task automatic race_sweep(input int slot, input real phase, input logic [1:0] old_id, input logic [1:0] new_id);
    bit          taken;
    bit          late;
    int          offset;
    logic [31:0] status;

    offset = int'($ceil((5.0 * CFG_PERIOD + 10.0 * clk_period) / clk_period)) + 1;
    forever begin
      race_trial(slot, phase, offset, old_id, new_id, taken, late);
      if (taken)
        break;
      if (offset == 0) begin
        fail($sformatf("phase %0.2f ns: no start pixel taken with the old ID %0d, so the sweep missed the copy",
                       phase, old_id));
        return;
      end
      reg_write(REG_INSTANCE_ID, {30'd0, old_id});
      wait_ready("old ID put back");
      offset--;
    end
    $display("ID copy at phase %0.2f ns: start pixel %0d edges after the write taken with the old ID %0d",
             phase, offset, old_id);
    if (late)
      fail($sformatf("start pixel sampled %0d edges after the ID write, past the copy bound, taken with the old ID %0d",
                     offset, old_id));

    // The copy waits for the tile, which keeps the old ID and settings
    arm_tile(slot, old_id);
    send_rest(slot, old_id, 100);
    clk_wait(64);
    reg_read(REG_STATUS, status);
    if (status !== 32'd1)
      fail($sformatf("STATUS reads %08h during a tile taken with the old ID, so the copy did not wait for its end",
                     status));
    wait_sent();
    wait_done("tile taken with the old ID", 30000);
    wait_ready("copy of the new ID after the tile");
  endtask

  // ==========================================================================
  // Run: regport
  // ==========================================================================

  task automatic run_regport();
    logic [7:0]  addresses [6];
    logic [7:0]  unlisted [7];
    logic [31:0] patterns [4];
    logic [31:0] result;
    realtime     deadline;
    int          acks;
    int          earlier;

    addresses = '{REG_CTRL, REG_INSTANCE_ID, REG_PASSES, REG_QUANT_Y, REG_QUANT_CO, REG_QUANT_CG};
    unlisted = '{8'h08, 8'h09, 8'h0F, 8'h10, 8'h55, 8'h80, 8'hFF};
    bench_id = 2'd1;
    load_case(0, "small_b");
    load_case(1, "small_a");
    power_up();

    // Reset values
    foreach (addresses[i])
      reg_expect(addresses[i], 32'd0, "reset value");
    reg_expect(REG_STATUS, 32'd0, "reset value");
    reg_expect(REG_VERSION, VERSION_VALUE, "VERSION");
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'd0, "unlisted address");

    // Writes, saturation and read-back
    busy_until = cycle;
    patterns = '{32'hFFFF_FFFF, 32'h3FFF_FFFF, 32'h2492_4924, random_word()};
    foreach (patterns[p])
      foreach (addresses[i]) begin
        reg_write(addresses[i], patterns[p] ^ {24'd0, addresses[i]});
        reg_expect(addresses[i], stored_value(addresses[i], patterns[p] ^ {24'd0, addresses[i]}), "read-back");
      end
    foreach (addresses[i]) begin
      patterns[0] = random_word();
      reg_write(addresses[i], patterns[0]);
      reg_expect(addresses[i], stored_value(addresses[i], patterns[0]), "read-back");
    end
    reg_write(REG_PASSES, 32'h0000_0003);
    reg_expect(REG_PASSES, 32'h0000_0002, "UPGRADE 3");
    reg_write(REG_QUANT_CO, 32'h0000_0007);
    reg_expect(REG_QUANT_CO, 32'h0000_0006, "quantizer 7");
    reg_write(REG_CTRL, 32'd0);
    wait_pending_clear("read-back writes");

    // Read-only registers and unlisted addresses
    reg_write(REG_VERSION, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(8'h08, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'h5555_5555);
    reg_expect(REG_STATUS, 32'd0, "PENDING after writes to read-only and unlisted addresses");
    reg_expect(REG_VERSION, VERSION_VALUE, "VERSION after a write");
    reg_expect(8'h08, 32'd0, "unlisted address after a write");
    reg_expect(8'hFF, 32'd0, "unlisted address after a write");

    // Request held high, one transfer every two cycles
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_VERSION;
    acks = 0;
    for (int i = 0; i < 16; i++) begin
      cfg_wait(1);
      if (reg_ack !== (i % 2 == 0))
        fail($sformatf("held request: reg_ack %0d in cycle %0d", reg_ack, i));
      if (reg_ack === 1'b1) begin
        acks++;
        if (reg_rdata !== VERSION_VALUE)
          fail($sformatf("held request: reads %08h", reg_rdata));
      end
    end
    reg_we = 1'b1;
    reg_addr = REG_QUANT_Y;
    reg_wdata = 32'h0000_0249;
    cfg_wait(6);
    reg_req = 1'b0;
    reg_we = 1'b0;
    cfg_wait(1);
    if (acks != 8)
      fail($sformatf("held request: %0d transfers in 16 cycles", acks));
    reg_expect(REG_QUANT_Y, 32'h0000_0249, "held write");

    // PENDING rises with a write and falls after the copy
    wait_pending_clear("held write");
    reg_write(REG_QUANT_CG, 32'h0000_0001);
    reg_expect(REG_STATUS, 32'd1, "PENDING after a write");
    wait_pending_clear("PENDING after a write");

    // Settings of small_b, read back as stored
    program_instance(0, 2'd1);
    reg_expect(REG_PASSES, stored_value(REG_PASSES, slot_passes[0]), "small_b PASSES");
    for (int k = 0; k < 3; k++)
      reg_expect(REG_QUANT_Y + 8'(k), stored_value(REG_QUANT_Y + 8'(k), slot_quant[0][k]), "small_b quantizers");
    wait_ready("small_b settings");

    // New ID, tile at the first edge the copy bound allows
    bench_id = 2'd2;
    reg_write(REG_INSTANCE_ID, 32'd2);
    deadline = ack_time + 5.0 * CFG_PERIOD + 10.0 * clk_period;
    reg_expect(REG_STATUS, 32'd1, "PENDING after the ID write");
    clk_wait(1);
    while (edge_time + clk_period < deadline - 0.01)
      clk_wait(1);
    send_tile(0, 2'd2, 100, 1'b1);
    clk_wait(8);
    if (flag_tile_free !== 1'b0)
      fail("tile sent at the copy bound after an ID write was not taken");

    // Writes during the tile wait for its end
    clk_wait(200);
    reg_expect(REG_STATUS, 32'd0, "PENDING after the copy");
    bench_id = 2'd3;
    reg_write(REG_INSTANCE_ID, 32'd3);
    write_settings(1);
    reg_expect(REG_INSTANCE_ID, 32'd3, "ID written during a tile");
    wait_sent();
    clk_wait(3000);
    reg_expect(REG_STATUS, 32'd1, "PENDING while a tile is coded");
    wait_done("small_b", 60000);
    wait_ready("small_a settings");
    send_tile(1, 2'd3, 100, 1'b1);
    wait_sent();
    wait_done("small_a", 60000);

    // Start pixels for the old ID against the copy of a new one. A failed
    // sweep leaves the instance in an unknown state, so the rest are skipped.
    for (int p = 0; p < RACE_PHASES; p++) begin
      earlier = failures;
      race_sweep(1, (real'(p) + 0.25) * clk_period / real'(RACE_PHASES), bench_id, ~bench_id);
      if (failures != earlier)
        break;
      bench_id = ~bench_id;
    end
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    longint      release_edge;
    logic [31:0] written [6];
    logic [7:0]  addresses [6];
    logic [31:0] draw;

    addresses = '{REG_CTRL, REG_INSTANCE_ID, REG_PASSES, REG_QUANT_Y, REG_QUANT_CO, REG_QUANT_CG};
    bench_id = 2'd1;
    load_case(0, "edges_mixed");
    power_up();
    program_instance(0, bench_id);
    written[0] = 32'd1;
    written[1] = {30'd0, bench_id};
    written[2] = stored_value(REG_PASSES, slot_passes[0]);
    for (int k = 0; k < 3; k++)
      written[3 + k] = stored_value(REG_QUANT_Y + 8'(k), slot_quant[0][k]);
    wait_ready("edges_mixed settings");
    other_density = 25;
    upstream_density = 25;

    send_tile(0, bench_id, 70, 1'b1);
    wait_sent();
    for (int waited = 0; waited < 30000 && tile_words < 150; waited++)
      clk_wait(1);
    if (tile_words < 150)
      fail("tile sent no words before the core reset");
    $display("core reset after %0d words of the tile", tile_words);

    // Start pixels sampled at release edges 1 to 4 are refused without error
    core_reset(release_edge);
    for (int i = 0; i < 4; i++) begin
      draw = random_word();
      void'(queue_pixel(bench_id, 1'b1, 1'b0, draw[23:0]));
    end
    clk_wait(1);
    if (flag_error !== 1'b0)
      fail("flag_error set after the core reset");
    wait_free_after_reset(release_edge);

    // Register file kept, a copy without any write
    foreach (addresses[i])
      reg_expect(addresses[i], written[i], "register file after core reset");
    reg_expect(REG_STATUS, 32'd0, "PENDING after core reset");

    send_tile(0, bench_id, 70, 1'b1);
    wait_sent();
    wait_done("edges_mixed after core reset", 80000);
  endtask

  // ==========================================================================
  // Run: cfg_reset
  // ==========================================================================

  // cfg_rst_n falls after this cfg_clk edge, and a read is raised as it rises
  task automatic cfg_reset_pulse(input int length, input logic [7:0] address, input bit hold);
    cfg_rst_n = 1'b0;
    if (hold) begin
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = address;
    end
    cfg_wait(length);
    cfg_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    cfg_wait(2);
    if (reg_ack !== 1'b0)
      fail("reg_ack high before the configuration domain left reset");
    cfg_wait(1);
    if (reg_ack !== 1'b1)
      fail("request held from the release of cfg_rst_n not accepted at the second edge after");
    else if (reg_rdata !== 32'd0)
      fail($sformatf("register %02h reads %08h after configuration reset", address, reg_rdata));
    reg_req = 1'b0;
  endtask

  task automatic probe_start(input int slot, input logic [1:0] dest, output bit taken);
    clk_wait(1);
    void'(queue_pixel(dest, 1'b1, 1'b0, slot_pixels[slot][0]));
    clk_wait(FLAG_LATENCY);
    taken = flag_tile_free === 1'b0;
  endtask

  task automatic run_cfg_reset();
    logic [7:0] addresses [6];
    int         gaps [5];
    bit         verified;
    bit         taken;
    longint     release_edge;

    addresses = '{REG_CTRL, REG_INSTANCE_ID, REG_PASSES, REG_QUANT_Y, REG_QUANT_CO, REG_QUANT_CG};
    bench_id = 2'd2;
    load_case(0, "photo_q2");
    power_up();
    program_instance(0, 2'd2);
    wait_ready("photo_q2 settings");
    other_density = 20;
    upstream_density = 20;

    // Reset while a tile is coded, with a read held through it
    send_tile(0, 2'd2, 80, 1'b1);
    wait_sent();
    clk_wait(1500);
    cfg_wait(1);
    cfg_reset_pulse(5, REG_CTRL, 1'b1);
    foreach (addresses[i])
      reg_expect(addresses[i], 32'd0, "register after configuration reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS after configuration reset");
    reg_expect(REG_VERSION, VERSION_VALUE, "VERSION after configuration reset");
    wait_done("photo_q2 through configuration reset", 60000);

    // Shadow kept: free again with no copy
    wait_free("after the tile", 200);
    for (int i = 0; i < 100; i++) begin
      clk_wait(1);
      if (flag_tile_free !== 1'b1) begin
        fail("flag_tile_free fell after the tile with no write");
        break;
      end
    end

    // Reset during a copy of a new ID
    other_density = 0;
    gaps = '{0, 1, 2, 4, 7};
    verified = 1'b0;
    foreach (gaps[g]) begin
      program_instance(0, 2'd2);
      wait_ready("settings before the copy");
      reg_write(REG_INSTANCE_ID, 32'd1);
      cfg_wait(gaps[g]);
      cfg_reset_pulse(3, REG_INSTANCE_ID, 1'b0);
      wait_pending_clear("copy cut by configuration reset");
      clk_wait(100);

      if (flag_tile_free !== 1'b1) begin
        $display("configuration reset %0d cycles after the write: defaults", gaps[g]);
        busy_from = cycle;
        busy_until = cycle + 64;
        clk_wait(64);
        continue;
      end
      bench_id = 2'd1;
      probe_start(0, 2'd1, taken);
      if (!taken) begin
        bench_id = 2'd2;
        probe_start(0, 2'd2, taken);
      end
      if (!taken) begin
        fail($sformatf("configuration reset %0d cycles after the write: enabled, but neither ID 1 nor 2 takes a tile",
                       gaps[g]));
        continue;
      end
      $display("configuration reset %0d cycles after the write: ID %0d", gaps[g], bench_id);

      // One tile checks every field of the shadow, the others are cut short
      if (!verified) begin
        arm_tile(0, bench_id);
        send_rest(0, bench_id, 100);
        wait_sent();
        wait_done("photo_q2 after the cut copy", 60000);
        verified = 1'b1;
      end else begin
        // The copy after this reset takes the default file, so the instance stays disabled
        core_reset(release_edge);
        clk_wait(100);
        if (flag_tile_free !== 1'b0)
          fail("flag_tile_free high after a core reset with a default register file");
      end
    end
    upstream_density = 0;
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic abort_tile();
    longint release_edge;
    send_on = 1'b0;
    clk_wait(2);
    core_reset(release_edge);
    clk_wait(1);
    if (flag_error !== 1'b0)
      fail("flag_error not cleared by the core reset");
    wait_free_after_reset(release_edge);
  endtask

  task automatic run_errors();
    longint event_edge;
    logic [31:0] draw;

    bench_id = 2'd3;
    load_case(0, "extremes_q0");
    power_up();
    program_instance(0, bench_id);
    wait_ready("extremes_q0 settings");

    // Disabled instance ignores a tile
    reg_write(REG_CTRL, 32'd0);
    wait_pending_clear("disable");
    clk_wait(4);
    if (flag_tile_free !== 1'b0)
      fail("flag_tile_free high while disabled");
    for (int i = 0; i < 64; i++)
      void'(queue_pixel(bench_id, i == 0, i == 63, slot_pixels[0][i]));
    void'(queue_pixel(bench_id, 1'b0, 1'b0, 24'h123456));
    clk_wait(120);
    reg_write(REG_CTRL, 32'd1);
    wait_ready("enable");

    // E3 stray pixel
    event_edge = queue_pixel(bench_id, 1'b0, 1'b0, 24'h00FF00);
    error_free_until = event_edge + 1;
    expect_error("E3 pixel without start");
    clear_error("E3");

    // E2 start pixel during test access
    mbist_level = 1'b1;
    clk_wait(4);
    event_edge = queue_pixel(bench_id, 1'b1, 1'b0, slot_pixels[0][0]);
    error_free_until = event_edge + 1;
    expect_error("E2 start pixel while mbist_en is high");
    mbist_level = 1'b0;
    clear_error("E2");
    wait_free("after E2", 200);

    // E4 second start inside a tile
    send_tile(0, bench_id, 100, 1'b1);
    send_start_extra = 5;
    clk_wait(12);
    expect_error("E4 start on pixel 5");
    abort_tile();

    // E5 early last
    send_tile(0, bench_id, 100, 1'b1);
    send_last_extra = 7;
    clk_wait(14);
    expect_error("E5 last on pixel 7");
    abort_tile();

    // E5 missing last, framing still counted
    send_tile(0, bench_id, 100, 1'b1);
    send_drop_last = 1'b1;
    wait_sent();
    expect_error("E5 no last on pixel 4095");
    if (flag_tile_free !== 1'b0)
      fail("tile without a last pixel not closed by the count");
    abort_tile();

    // E1 start while coding, tile coded in full
    send_tile(0, bench_id, 100, 1'b1);
    wait_sent();
    clk_wait(300);
    draw = random_word();
    event_edge = queue_pixel(bench_id, 1'b1, 1'b0, draw[23:0]);
    error_free_until = event_edge + 1;
    expect_error("E1 start pixel during a tile");
    wait_done("extremes_q0", 80000);
    $display("tile extremes_q0: first pass %0d cycles, all streams %0d cycles, %0d words",
             tile_first_pass_edge - send_start_edge, tile_done_edge - send_start_edge, tile_words);
    clear_error("E1");
    wait_free("after E1", 200);
  endtask

  // ==========================================================================
  // Residual buffers
  // ==========================================================================

  // First-pass coding of a tile sent back to back runs from about edge 6,200
  // to 10,400 after its start pixel with four lanes, and from about 8,300 to
  // 12,450 with two (the plan's schedule), so a reset at edge 7,000 or 9,000
  // cuts it. No byte of the fill is a residual byte of a quantizer of 0.
  localparam logic [63:0] RESIDUAL_FILL   = 64'h5A5A_5A5A_5A5A_5A5A;
  localparam int          RESIDUAL_WORDS  = 512;
  localparam int          RESIDUAL_DELAY  = LANES == 4 ? 7000 : 9000;
  localparam int          RESIDUAL_MARGIN = 4;
  localparam int          RESIDUAL_WINDOW = 32;
  localparam int          RESIDUAL_STEP   = 8;
  localparam int          RESIDUAL_REACH  = 6;

  // RLGR1 constants
  localparam int          UP_GR           = 4;
  localparam int          DN_GR           = 6;
  localparam int          UQ_GR           = 3;
  localparam int          DQ_GR           = 3;
  localparam int          KPMAX           = 80;

  logic [63:0] residual_model [3][RESIDUAL_WORDS];
  int          decode_slot;
  int          decode_stream;
  int          decode_position;
  int          decode_kp;
  int          decode_krp;

  // Next bits of the stream under decode
  function automatic int decode_bits(int count);
    int          value;
    int          word;
    logic [31:0] code;
    value = 0;
    for (int i = 0; i < count; i++) begin
      word = decode_position / 24;
      code = '0;
      if (word < slot_count[decode_slot][decode_stream])
        code = slot_words[decode_slot][slot_first[decode_slot][decode_stream] + word];
      value = 2 * value + int'(code[23 - decode_position % 24]);
      decode_position++;
    end
    return value;
  endfunction

  function automatic int clamp_parameter(int value);
    return value < 0 ? 0 : (value > KPMAX ? KPMAX : value);
  endfunction

  function automatic int decode_gr();
    int ones;
    int kr;
    int low;
    kr = decode_krp >> 3;
    ones = 0;
    while (ones <= 2 * PIXELS && decode_bits(1) == 1)
      ones++;
    low = decode_bits(kr);
    if (ones == 0)
      decode_krp = clamp_parameter(decode_krp - 2);
    else if (ones > 1)
      decode_krp = clamp_parameter(decode_krp + ones);
    return (ones << kr) | low;
  endfunction

  // With every quantizer at 0 the first-pass values are the coefficients, so
  // decoding the expected streams gives the residual bytes
  task automatic residual_expect(input int slot);
    int values [PIXELS];
    int count;
    int used;
    int k;
    int run;
    int magnitude;
    int code;
    bit negative;

    for (int comp = 0; comp < 3; comp++) begin
      if (slot_quant[slot][comp] != 32'd0) begin
        fail($sformatf("case %s: residual model needs quantizers of 0", slot_name[slot]));
        return;
      end
      decode_slot = slot;
      decode_stream = comp;
      decode_position = 0;
      decode_kp = 8;
      decode_krp = 8;
      count = 0;

      while (count < PIXELS) begin
        k = decode_kp >> 3;
        if (k > 0) begin
          if (decode_bits(1) == 0) begin
            for (int i = 0; i < (1 << k) && count < PIXELS; i++)
              values[count++] = 0;
            decode_kp = clamp_parameter(decode_kp + UP_GR);
          end else begin
            run = decode_bits(k);
            for (int i = 0; i < run && count < PIXELS; i++)
              values[count++] = 0;
            if (count < PIXELS) begin
              negative = decode_bits(1) == 1;
              magnitude = decode_gr() + 1;
              values[count++] = negative ? -magnitude : magnitude;
              decode_kp = clamp_parameter(decode_kp - DN_GR);
            end
          end
        end else begin
          code = decode_gr();
          values[count++] = code % 2 == 1 ? -((code + 1) / 2) : code / 2;
          decode_kp = clamp_parameter(code == 0 ? decode_kp + UQ_GR : decode_kp - DQ_GR);
        end
      end

      // A stream without code bits still has one word
      used = (decode_position + 23) / 24;
      if (used == 0)
        used = 1;
      if (used != slot_count[slot][comp])
        fail($sformatf("case %s: comp %0d decodes from %0d bits, its stream has %0d words",
                       slot_name[slot], comp, decode_position, slot_count[slot][comp]));

      for (int word = 0; word < RESIDUAL_WORDS; word++)
        for (int b = 0; b < 8; b++)
          residual_model[comp][word][8 * b +: 8] = values[8 * word + b] > 0 ? 8'h80 :
                                                   (values[8 * word + b] < 0 ? 8'hC0 : 8'h00);
    end
  endtask

  task automatic residual_access(input bit write, input int low, input int high);
    mbist_level = 1'b1;
    busy_from = cycle + 4;
    busy_until = NEVER;
    for (int comp = 0; comp < 3; comp++)
      for (int word = low; word < high; word++) begin
        access_queue.push_back(test_access(1'b1, write, 3'(3 + comp), 10'(word), RESIDUAL_FILL, 1'b1));
        access_queue[access_queue.size() - 1].keep = !write;
      end
    wait_accesses();
    mbist_level = 1'b0;
    busy_until = cycle;
  endtask

  // Each word of low to high - 1 holds the fill or its residual word, and the
  // written ones come first
  task automatic residual_boundary(input int low, input int high, input string what, output int boundary [3]);
    logic [63:0] word;
    for (int comp = 0; comp < 3; comp++) begin
      boundary[comp] = high;
      for (int index = low; index < high; index++) begin
        word = kept_words[3 + comp][index];
        if (word === RESIDUAL_FILL) begin
          if (boundary[comp] == high)
            boundary[comp] = index;
        end else if (word !== residual_model[comp][index]) begin
          fail($sformatf("%s: residual word %0d of comp %0d reads %016h, expected %016h or the fill",
                         what, index, comp, word, residual_model[comp][index]));
        end else if (boundary[comp] < high) begin
          fail($sformatf("%s: residual word %0d of comp %0d written, word %0d before it not",
                         what, index, comp, boundary[comp]));
        end
      end
    end
  endtask

  // With test_mode at 1 the reset port drives the reset nets directly, so the
  // reset can fall a quarter period before or after a chosen edge
  task automatic direct_reset(input longint target, input bit late);
    longint first;
    if (cycle + 1 >= target)
      fail($sformatf("direct reset planned for edge %0d at edge %0d", target, cycle));
    test_mode = 1'b1;
    while (cycle + 1 < target)
      clk_wait(1);
    #(clk_period * (late ? 1.25 : 0.75) - 1.0);
    rst_n = 1'b0;
    first = late ? target + 1 : target;
    abandon_edge = first;
    insert_blocked_from = first;
    insert_blocked_until = NEVER;
    busy_from = first;
    busy_until = NEVER;
    error_free_from = first;
    error_free_until = NEVER;
    parity_next = 1'b0;
    clk_wait(6);
    rst_n = 1'b1;
    insert_blocked_until = cycle + 1;
    busy_until = cycle + 3;

    // Synchronizer stages back at 1 before test_mode falls
    cfg_wait(3);
    clk_wait(4);
    test_mode = 1'b0;
  endtask

  task automatic residual_trial(input longint delay, input bit late, input int low, input int high,
                                output int boundary [3]);
    string what;
    residual_access(1'b1, low, high);
    wait_free("before a residual trial", 200);
    send_tile(0, bench_id, 100, 1'b1);
    wait_sent();
    direct_reset(send_start_edge + delay, late);
    wait_free("after a direct reset", 400);
    residual_access(1'b0, low, high);
    what = $sformatf("reset %s edge %0d of the tile", late ? "after" : "before", delay);
    residual_boundary(low, high, what, boundary);
    for (int comp = 0; comp < 3; comp++)
      if (boundary[comp] == low || boundary[comp] == high)
        fail($sformatf("%s: comp %0d written up to word %0d, outside words %0d to %0d",
                       what, comp, boundary[comp], low, high - 1));
  endtask

  // Trials by their edge, so that one comp's search reuses another's
  longint trial_edge [$];
  int     trial_words [$];

  task automatic residual_count(input longint reset_edge, input int low, input int high, input int comp,
                                output int words);
    int boundary [3];
    foreach (trial_edge[i])
      if (trial_edge[i] == reset_edge) begin
        words = trial_words[3 * i + comp];
        return;
      end
    residual_trial(reset_edge, 1'b0, low, high, boundary);
    trial_edge.push_back(reset_edge);
    for (int other = 0; other < 3; other++)
      trial_words.push_back(boundary[other]);
    words = boundary[comp];
  endtask

  // A reset just after an edge clears the write requests that edge loaded
  // before the falling-edge pin registers sample them, so the buffers end as
  // with a reset just before that edge. The sweep finds an edge that loads a
  // write in each comp and puts the reset on both sides of it.
  task automatic residual_sweep();
    int     low;
    int     high;
    int     first [3];
    int     lower;
    int     upper;
    int     middle;
    int     later [3];
    int     earlier;
    longint below;
    longint above;
    longint halfway;
    longint loading [3];

    trial_edge.delete();
    trial_words.delete();
    residual_trial(RESIDUAL_DELAY, 1'b0, 0, RESIDUAL_WORDS, first);
    trial_edge.push_back(RESIDUAL_DELAY);
    for (int comp = 0; comp < 3; comp++)
      trial_words.push_back(first[comp]);
    low = first[0];
    for (int comp = 1; comp < 3; comp++)
      if (first[comp] < low)
        low = first[comp];
    low = low > RESIDUAL_MARGIN ? low - RESIDUAL_MARGIN : 0;
    high = low + RESIDUAL_WINDOW < RESIDUAL_WORDS ? low + RESIDUAL_WINDOW : RESIDUAL_WORDS;

    for (int comp = 0; comp < 3; comp++) begin
      loading[comp] = -1;

      // Edges below and above one write
      below = RESIDUAL_DELAY;
      lower = first[comp];
      above = below;
      upper = lower;
      for (int reach = 0; reach < RESIDUAL_REACH && upper == lower; reach++) begin
        below = above;
        above = below + RESIDUAL_STEP;
        residual_count(above, low, high, comp, upper);
      end
      if (upper == lower) begin
        fail($sformatf("comp %0d: no residual write between edges %0d and %0d of the tile",
                       comp, RESIDUAL_DELAY, above));
        continue;
      end

      while (above - below > 1) begin
        halfway = (below + above) / 2;
        residual_count(halfway, low, high, comp, middle);
        if (middle < lower || middle > upper)
          fail($sformatf("comp %0d: %0d residual words with the reset before edge %0d, %0d and %0d around it",
                         comp, middle, halfway, lower, upper));
        if (middle > lower) begin
          above = halfway;
          upper = middle;
        end else begin
          below = halfway;
          lower = middle;
        end
      end
      loading[comp] = below;
    end

    // Both sides of each loading edge
    for (int comp = 0; comp < 3; comp++) begin
      if (loading[comp] < 0 || (comp > 0 && loading[comp] == loading[0]) || (comp > 1 && loading[comp] == loading[1]))
        continue;
      residual_trial(loading[comp], 1'b1, low, high, later);
      for (int other = 0; other < 3; other++) begin
        residual_count(loading[comp], low, high, other, earlier);
        if (later[other] != earlier)
          fail($sformatf("comp %0d: reset after edge %0d of the tile leaves %0d residual words, one before it %0d",
                         other, loading[comp], later[other], earlier));
      end
      $display("residual write of comp %0d loaded at edge %0d of the tile: %0d %0d %0d words with the reset after it",
               comp, loading[comp], later[0], later[1], later[2]);
    end
  endtask

  // ==========================================================================
  // Run: mbist
  // ==========================================================================

  function automatic access_t test_access(logic en, logic write, logic [2:0] sel, logic [9:0] addr,
                                          logic [63:0] data, logic taken);
    access_t access;
    access.en = en;
    access.wen = write;
    access.ren = !write;
    access.sel = sel;
    access.addr = addr;
    access.wdata = data;
    access.bm = 2'b11;
    access.taken = taken;
    access.keep = 1'b0;
    return access;
  endfunction

  task automatic wait_accesses();
    while (access_queue.size() > 0)
      clk_wait(1);
    clk_wait(READ_LATENCY + 4);
  endtask

  function automatic access_t masked_write(logic [2:0] sel, logic [9:0] addr, logic [63:0] data, logic [1:0] bm);
    access_t access;
    access = test_access(1'b1, 1'b1, sel, addr, data, 1'b1);
    access.bm = bm;
    return access;
  endfunction

  // Each memory takes a whole word, then writes with each mask, each read
  // back at once. A coefficient buffer keeps the half whose mask bit is 0;
  // the residual buffers and the FIFO write whole words whatever the mask.
  // The second address takes its two halves from two writes back to back,
  // and the third a write with both mask bits 0 between two reads.
  task automatic mask_trials();
    logic [1:0] masks [4];
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] third;
    masks = '{2'b01, 2'b10, 2'b00, 2'b11};
    for (int sel = 0; sel < 7; sel++) begin
      first = 10'd40 + 10'(sel);
      second = 10'(memory_words(3'(sel)) - 3);
      third = 10'd100;
      access_queue.push_back(masked_write(3'(sel), first, {random_word(), random_word()}, 2'b11));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), first, 64'd0, 1'b1));
      foreach (masks[m]) begin
        access_queue.push_back(masked_write(3'(sel), first, {random_word(), random_word()}, masks[m]));
        access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), first, 64'd0, 1'b1));
      end
      access_queue.push_back(masked_write(3'(sel), second, {random_word(), random_word()}, 2'b00));
      access_queue.push_back(masked_write(3'(sel), second, 64'hFFFF_FFFF_0000_0000, 2'b11));
      access_queue.push_back(masked_write(3'(sel), second, {random_word(), random_word()}, 2'b01));
      access_queue.push_back(masked_write(3'(sel), second, {random_word(), random_word()}, 2'b10));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), second, 64'd0, 1'b1));
      access_queue.push_back(masked_write(3'(sel), third, 64'h0123_4567_89AB_CDEF, 2'b11));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), third, 64'd0, 1'b1));
      access_queue.push_back(masked_write(3'(sel), third, 64'hFEDC_BA98_7654_3210, 2'b00));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), third, 64'd0, 1'b1));
    end
    wait_accesses();
    $display("mbist: writes with masks 01, 10 and 00 read back on every memory");
  endtask

  task automatic run_mbist();
    logic [9:0]  addresses [4];
    longint      event_edge;
    longint      release_edge;
    int          top;
    int          boundary [3];

    bench_id = 2'd1;
    load_case(0, "smooth_q0");
    residual_expect(0);
    power_up();
    program_instance(0, bench_id);
    wait_ready("smooth_q0 settings");

    // Access at the first edge that samples mbist_en
    clk_wait(1);
    mbist_level = 1'b1;
    access_queue.push_back(test_access(1'b1, 1'b1, 3'd0, 10'd0, {random_word(), random_word()}, 1'b1));
    access_queue.push_back(test_access(1'b1, 1'b0, 3'd0, 10'd0, 64'd0, 1'b1));
    busy_from = cycle + 4;
    busy_until = NEVER;

    // Patterns on every memory, back to back
    for (int sel = 0; sel < 8; sel++) begin
      top = sel == 7 ? 1023 : memory_words(3'(sel)) - 1;
      addresses = '{10'd1, 10'(top), 10'h155 & 10'(top), 10'h2AA & 10'(top)};
      foreach (addresses[i])
        access_queue.push_back(test_access(1'b1, 1'b1, 3'(sel), addresses[i], {random_word(), random_word()}, 1'b1));
      foreach (addresses[i])
        access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), addresses[i], 64'd0, 1'b1));
      access_queue.push_back(test_access(1'b1, 1'b1, 3'(sel), 10'd7, 64'hFFFF_FFFF_FFFF_FFFF, 1'b1));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), 10'd7, 64'd0, 1'b1));
      access_queue.push_back(test_access(1'b1, 1'b1, 3'(sel), 10'd7, 64'd0, 1'b1));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), 10'd7, 64'd0, 1'b1));
      if (sel >= 3 && sel <= 6) begin
        access_queue.push_back(test_access(1'b1, 1'b1, 3'(sel), 10'(top + 1 + 9), {random_word(), random_word()}, 1'b1));
        access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), 10'd9, 64'd0, 1'b1));
      end
    end
    wait_accesses();

    // Half-word masks
    mask_trials();

    // Reads after a pause, and spaced reads
    for (int sel = 0; sel < 7; sel++) begin
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), 10'd1, 64'd0, 1'b1));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(sel), 10'(memory_words(3'(sel)) - 1), 64'd0, 1'b1));
      access_queue.push_back(test_access(1'b1, 1'b0, 3'd7, 10'd0, 64'd0, 1'b0));
      access_queue[access_queue.size() - 1].ren = 1'b0;
    end
    wait_accesses();

    // Access in the first cycle after a core reset ends, sampled at release edge 4
    core_reset(release_edge);
    busy_until = NEVER;
    while (cycle + 1 < release_edge + 3)
      clk_wait(1);
    access_queue.push_back(test_access(1'b1, 1'b1, 3'd2, 10'd77, {random_word(), random_word()}, 1'b1));
    access_queue.push_back(test_access(1'b1, 1'b0, 3'd2, 10'd77, 64'd0, 1'b1));
    wait_accesses();
    mbist_level = 1'b0;
    busy_until = cycle;
    wait_free_after_reset(release_edge);

    // E2 with the start pixel sampled together with mbist_en
    clk_wait(1);
    access_queue.push_back(test_access(1'b1, 1'b0, 3'd6, 10'd0, 64'd0, 1'b1));
    access_queue[0].ren = 1'b0;
    mbist_level = 1'b1;
    event_edge = queue_pixel(bench_id, 1'b1, 1'b0, slot_pixels[0][0]);
    error_free_until = event_edge + 1;
    expect_error("E2 start pixel at the edge that samples mbist_en");
    clk_wait(20);
    mbist_level = 1'b0;
    wait_free("after E2", 200);
    clear_error("E2 together");

    // E2 with the start pixel after mbist_en
    mbist_level = 1'b1;
    clk_wait(3);
    event_edge = queue_pixel(bench_id, 1'b1, 1'b0, slot_pixels[0][0]);
    error_free_until = event_edge + 1;
    expect_error("E2 start pixel after mbist_en");
    clk_wait(20);
    mbist_level = 1'b0;
    wait_free("after E2", 200);
    clear_error("E2 after");

    // mbist_en rises one edge after the start pixel: tile taken, accesses dropped
    wait_free("before the tile", 200);
    send_tile(0, bench_id, 100, 1'b1);
    clk_wait(1);
    event_edge = cycle + 1;
    error_free_until = event_edge + 1;
    for (int i = 0; i < 7; i++) begin
      access_queue.push_back(test_access(1'b1, 1'b0, 3'(i), 10'd3, 64'd0, 1'b0));
      access_queue.push_back(test_access(1'b1, 1'b1, 3'(i), 10'd0, {random_word(), random_word()}, 1'b0));
      access_queue.push_back(test_access(1'b1, 1'b1, 3'(i), 10'd1, {random_word(), random_word()}, 1'b0));
    end
    mbist_level = 1'b1;
    expect_error("E6 access during a tile");
    clk_wait(200);
    for (int i = 0; i < 7; i++)
      access_queue.push_back(test_access(1'b1, 1'b1, 3'(i), 10'd5, {random_word(), random_word()}, 1'b0));
    clk_wait(20);
    mbist_level = 1'b0;
    wait_sent();
    wait_done("smooth_q0 with test accesses dropped", 60000);
    clear_error("E6");
    wait_free("after the tile", 200);

    // Residual bytes of the whole tile
    residual_access(1'b0, 0, RESIDUAL_WORDS);
    residual_boundary(0, RESIDUAL_WORDS, "after the tile", boundary);
    for (int comp = 0; comp < 3; comp++)
      if (boundary[comp] != RESIDUAL_WORDS)
        fail($sformatf("after the tile: residual words of comp %0d end at word %0d", comp, boundary[comp]));

    // Residual writes against a direct reset
    residual_sweep();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    cycle = 0;
    failures = 0;
    pixel_random = 32'h2545_F491;
    code_random = 32'h9E37_79B9;
    test_random = 32'h6A09_E667;
    bench_id = 2'd0;
    parity_next = 1'b0;
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    upstream_words = 0;
    inserted_words = 0;
    transfers = 0;
    ack_before = 1'b0;
    ack_time = 0.0;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    west_pix_valid = 1'b0;
    west_pix_data = 28'd0;
    west_code_valid = 1'b0;
    west_code_data = 32'd0;
    mbist_en = 1'b0;
    mbist_sel = 3'd0;
    mbist_addr = 10'd0;
    mbist_wen = 1'b0;
    mbist_ren = 1'b0;
    mbist_wdata = 64'd0;

    send_on = 1'b0;
    send_index = 0;
    send_start_extra = -1;
    send_last_extra = -1;
    send_drop_last = 1'b0;
    send_start_edge = 0;
    other_density = 0;
    upstream_density = 0;
    upstream_full = 1'b0;
    mbist_level = 1'b0;
    for (int i = 0; i < READ_SLOTS; i++)
      read_pending[i] = 1'b0;
    expect_on = 1'b0;
    abandon_edge = NEVER;
    insert_blocked_from = NEVER;
    insert_blocked_until = NEVER;
    error_free_from = 0;
    error_free_until = NEVER;
    busy_from = NEVER;
    busy_until = NEVER;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_directory))
      case_directory = "tests/cases";

    // A probe puts one check on a bad input, and such a run must fail
    if (!$value$plusargs("probe=%s", probe))
      probe = "";
    first_pass_bound = probe == "bound" ? 12288 : FIRST_PASS_BOUND;
    if (LANES != 2 && LANES != 4)
      fail($sformatf("bench parameter LANES is %0d, the design builds 2 or 4", LANES));
    watchdog_cycles = test_name == "workload" || test_name == "mbist" ? 160000 : 120000;
    $display("run %s, clk period %0.3f ns, %0d lanes, first-pass bound %0d cycles%s", test_name, clk_period,
             LANES, first_pass_bound, probe == "" ? "" : {", probe ", probe});

    case (test_name)
      "workload":    run_workload();
      "passthrough": run_passthrough();
      "contention":  run_contention();
      "regport":     run_regport();
      "core_reset":  run_core_reset();
      "cfg_reset":   run_cfg_reset();
      "errors":      run_errors();
      "mbist":       run_mbist();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    clk_wait(READ_LATENCY + 8);
    finish_run();
  end

endmodule
