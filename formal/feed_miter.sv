// ============================================================================
// feed_miter.sv    row_lift against its feed mutant, in its slice
// ============================================================================

module feed_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tap_on,
  input  logic        tap_valid,
  input  logic [27:0] tap_data,
  input  logic [1:0]  inst_id,
  input  logic        enable,
  input  logic        copied,
  input  logic        mbist_en_q,
  input  logic [1:0]  other_done,
  input  logic        merge_idle,
  input  logic        fifo_idle,
  input  logic        tile_error,
  input  logic        test_error,
  input  logic        copy_done,
  input  logic        clear_error,
  input  logic [1:0]  upgrade,
  input  logic        column_done,
  input  logic        coder_busy,
  input  logic        refine_busy,
  input  logic        coder_req,
  input  logic [9:0]  coder_addr,
  input  logic        column_req,
  input  logic        column_we,
  input  logic [9:0]  column_addr,
  input  logic [63:0] column_wdata,
  input  logic [63:0] column_wmask,
  input  logic        test_req,
  input  logic        test_we,
  input  logic [9:0]  test_addr,
  input  logic [63:0] test_wdata,
  input  logic [1:0]  test_bm,
  input  logic [63:0] coef_rdata,
  input  logic        free_start,
  input  logic [1:0]  free_level
);

  // Functional mode only
  logic scan_en;
  assign scan_en = 1'b0;

  // ==========================================================================
  // Tile input and sequencer
  // ==========================================================================

  logic       free;
  logic       start_accept;
  logic       framing;
  logic       sample_valid;
  logic       sample_first;
  logic [8:0] sample;
  logic       slice_idle;

  tile_input u_tile_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .tap_on       (tap_on),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .inst_id      (inst_id),
    .listen       (enable & copied),
    .free         (free),
    .mbist_en_q   (mbist_en_q),
    .start_accept (start_accept),
    .framing      (framing),
    .error        (),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_y     (sample),
    .sample_co    (),
    .sample_cg    ()
  );

  // The other two slices are free to report done at any time
  tile_sequencer u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .tap_on         (tap_on),
    .enable         (enable),
    .copied         (copied),
    .mbist_en_q     (mbist_en_q),
    .start_accept   (start_accept),
    .start_seen     (tap_valid & tap_data[24]),
    .framing        (framing),
    .slice_done     ({other_done, slice_idle}),
    .merge_idle     (merge_idle),
    .fifo_idle      (fifo_idle),
    .tile_error     (tile_error),
    .test_error     (test_error),
    .copy_done      (copy_done),
    .clear_error    (clear_error),
    .idle           (),
    .free           (free),
    .quiet          (),
    .copy_allowed   (),
    .parity         (),
    .flag_tile_free (),
    .flag_error     ()
  );

  // ==========================================================================
  // Slice control and coefficient port
  // ==========================================================================

  logic        row_start;
  logic [1:0]  row_level;
  logic        start;
  logic [1:0]  level;
  logic        row_done;
  logic        port_req;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [63:0] port_wdata;
  logic        port_grant;
  logic        port_rvalid;

  slice_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .upgrade      (upgrade),
    .row_done     (row_done),
    .column_done  (column_done),
    .coder_busy   (coder_busy),
    .refine_busy  (refine_busy),
    .row_start    (row_start),
    .row_level    (row_level),
    .column_start (),
    .column_level (),
    .coder_start  (),
    .level2_ready (),
    .level3_ready (),
    .refine_start (),
    .refine_pass  (),
    .first_done   (),
    .done         (slice_idle)
  );

  // FREE_START cuts row_lift loose from the slice control, for the run on
  // a bad input only.
`ifdef FREE_START
  assign start = free_start;
  assign level = free_level;
`else
  assign start = row_start;
  assign level = row_level;
`endif

  coef_port u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .coder_req    (coder_req),
    .coder_addr   (coder_addr),
    .column_req   (column_req),
    .column_we    (column_we),
    .column_addr  (column_addr),
    .column_wdata (column_wdata),
    .column_wmask (column_wmask),
    .column_grant (),
    .row_req      (port_req),
    .row_we       (port_we),
    .row_addr     (port_addr),
    .row_wdata    (port_wdata),
    .row_grant    (port_grant),
    .row_rvalid   (port_rvalid),
    .test_req     (test_req),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_wdata   (test_wdata),
    .test_bm      (test_bm),
    .test_rvalid  (),
    .ram_req      (),
    .ram_we       (),
    .ram_addr     (),
    .ram_wdata    (),
    .ram_wmask    ()
  );

  // ==========================================================================
  // Original and mutant
  // ==========================================================================

  // The port and control above follow the original, and the mutant gets
  // the same inputs, so the two stay comparable up to the first difference.
  row_lift u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample),
    .start        (start),
    .level        (level),
    .done         (row_done),
    .port_req     (port_req),
    .port_we      (port_we),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .port_grant   (port_grant),
    .port_rvalid  (port_rvalid),
    .port_rdata   (coef_rdata)
  );

  logic        mutant_done;
  logic        mutant_req;
  logic        mutant_we;
  logic [9:0]  mutant_addr;
  logic [63:0] mutant_wdata;

  row_lift_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample),
    .start        (start),
    .level        (level),
    .done         (mutant_done),
    .port_req     (mutant_req),
    .port_we      (mutant_we),
    .port_addr    (mutant_addr),
    .port_wdata   (mutant_wdata),
    .port_grant   (port_grant),
    .port_rvalid  (port_rvalid),
    .port_rdata   (coef_rdata)
  );

  // ==========================================================================
  // Start of trace
  // ==========================================================================

  // Every register of one copy, the clock-gate latch included
`define ROW_STATE(copy) { \
    copy.active, copy.done, copy.level_q, copy.read_base, copy.read_word, \
    copy.all_read, copy.outstanding, copy.push_slot, copy.pop_slot, \
    copy.held_words, copy.position, copy.column, copy.words[0], copy.words[1], \
    copy.stream_column, copy.slot, copy.pack_s, copy.pack_d, copy.out_base, \
    copy.out_word, copy.out_finished, copy.pending_s, copy.pending_d, \
    copy.hold_s, copy.hold_d, copy.hold_s_address, copy.hold_d_address, \
    copy.port_req, copy.port_we, copy.port_addr, copy.port_wdata, \
    copy.u_gate.u_cell.open, \
    copy.u_kernel.x_valid, copy.u_kernel.x_first, copy.u_kernel.x_last, \
    copy.u_kernel.x_data, copy.u_kernel.odd_phase, copy.u_kernel.first_pair, \
    copy.u_kernel.even, copy.u_kernel.odd, copy.u_kernel.a_valid, \
    copy.u_kernel.a_first, copy.u_kernel.a_even, copy.u_kernel.a_detail, \
    copy.u_kernel.last_detail }

  // Both copies power up in the same state, and the trace begins in reset.
  logic first;

  first_step u_first (
    .active (first)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (`ROW_STATE(u_original) == `ROW_STATE(u_mutant));
    end
  end

  // ==========================================================================
  // Miter
  // ==========================================================================

  // The copies can part only where words are held outside a pass from the
  // buffer, which held_in_pass below rules out.
  always_comb begin
    same_outputs: assert ({row_done, port_req, port_we, port_addr, port_wdata} ==
                          {mutant_done, mutant_req, mutant_we, mutant_addr, mutant_wdata});
    same_state:   assert (`ROW_STATE(u_original) == `ROW_STATE(u_mutant));
  end

  // ==========================================================================
  // Tile stream
  // ==========================================================================

  // Codes of phase_t in slice_control, in order of declaration
  localparam logic [3:0] IDLE     = 4'd0;
  localparam logic [3:0] ROWS_1   = 4'd1;
  localparam logic [3:0] ROWS_2   = 4'd3;
  localparam logic [3:0] ROWS_3   = 4'd5;
  localparam logic [3:0] REFINING = 4'd8;

  logic [3:0] phase;
  logic       rows_phase;
  logic [3:0] first_in_flight;

  assign phase      = u_control.phase;
  assign rows_phase = (phase == ROWS_1) | (phase == ROWS_2) | (phase == ROWS_3);

  assign first_in_flight = {u_tile_in.valid1 & u_tile_in.first1,
                            u_tile_in.valid2 & u_tile_in.first2,
                            u_tile_in.valid3 & u_tile_in.first3,
                            sample_valid & sample_first};

  // A first sample reaches the slice only after the slice has finished its
  // last tile, because the sequencer takes no new tile before every slice
  // is done.
  always_comb begin
    assert (phase <= REFINING);
    assert (slice_idle == (phase == IDLE));
    assert (u_seq.busy | slice_idle);
    assert ((first_in_flight & (first_in_flight - 4'd1)) == 4'd0);
    assert ((first_in_flight == 4'd0) | (u_seq.busy & slice_idle));
    assert ((row_level == 2'd2) | (row_level == 2'd3));
  end

  // ==========================================================================
  // Row lifting against the slice phase
  // ==========================================================================

  logic       active;
  logic [1:0] level_q;
  logic       buffer_pass;
  logic       x_valid;
  logic [2:0] row_read;
  logic       read_waiting;
  logic       quiet;

  assign active       = u_original.active;
  assign level_q      = u_original.level_q;
  assign buffer_pass  = active & (level_q != 2'd1);
  assign x_valid      = u_original.u_kernel.x_valid;
  assign row_read     = u_port.row_read;
  assign read_waiting = port_req & ~port_we;
  assign quiet        = u_original.all_read & (u_original.outstanding == 2'd0) &
                        (u_original.held_words == 2'd0) & ~read_waiting & (row_read == 3'd0);

  always_comb begin
    // The claim itself: words are held only during a pass from the buffer
    held_in_pass: assert ((u_original.held_words == 2'd0) | buffer_pass);

    assert (buffer_pass | quiet);
    assert (level_q != 2'd0);
    assert (!active | rows_phase);
    assert (!active | (level_q != 2'd1) | (phase == ROWS_1));
    assert (!active | (level_q != 2'd2) | (phase == ROWS_2));
    assert (!active | (level_q != 2'd3) | (phase == ROWS_3));
    assert (!row_start | (((phase == ROWS_2) & (row_level == 2'd2)) |
                          ((phase == ROWS_3) & (row_level == 2'd3))));
    assert (!row_start | (!active & !row_done & !x_valid));
    assert (!row_done | (!active & rows_phase));
    assert (active | row_done | !x_valid);
  end

  // ==========================================================================
  // Counts within a pass from the buffer
  // ==========================================================================

  // Counts are in words read, words taken, samples fed and pairs out, all
  // from the start of the pass. Rows are 8 words of 32 samples at level 2
  // and 4 words of 16 samples at level 3.
  logic        level3;
  logic [11:0] pass_words;
  logic [11:0] loaded;
  logic [11:0] taken;
  logic [11:0] fed;
  logic [11:0] processed;
  logic [11:0] fed_column;
  logic [11:0] processed_column;
  logic [11:0] due;
  logic [11:0] paired;
  logic [11:0] in_kernel;
  logic [2:0]  in_flight;
  logic [9:0]  read_base;
  logic [2:0]  read_word;
  logic [9:0]  out_base;
  logic [2:0]  out_word;
  logic [1:0]  slot;
  logic [1:0]  position;

  assign level3    = level_q == 2'd3;
  assign read_base = u_original.read_base;
  assign read_word = u_original.read_word;
  assign out_base  = u_original.out_base;
  assign out_word  = u_original.out_word;
  assign slot      = u_original.slot;
  assign position  = u_original.position;

  assign pass_words = level3 ? 12'd64 : 12'd256;
  assign loaded     = u_original.all_read ? pass_words :
                      level3 ? {6'd0, read_base[9:6], read_word[1:0]} :
                               {4'd0, read_base[9:5], read_word};
  assign taken      = loaded - {10'd0, u_original.outstanding} - {10'd0, u_original.held_words};
  assign fed        = {taken[9:0], position};
  assign processed  = fed - {11'd0, x_valid};

  assign fed_column       = level3 ? {8'd0, fed[3:0]} : {7'd0, fed[4:0]};
  assign processed_column = level3 ? {8'd0, processed[3:0]} : {7'd0, processed[4:0]};

  // A row of n samples gives a pair on each even sample after the first and
  // on its last one.
  assign due = (level3 ? {1'b0, fed[11:4], 3'd0} : {fed[11:5], 4'd0}) +
               ((fed_column == 12'd0) ? 12'd0 : ((fed_column - 12'd1) >> 1));

  assign paired = u_original.out_finished ? {pass_words[10:0], 1'b0} :
                  level3 ? {5'd0, out_base[9:6], out_word[0], slot} :
                           {3'd0, out_base[9:5], out_word[1:0], slot};

  assign in_kernel = {11'd0, u_original.u_kernel.a_valid} + {11'd0, u_original.u_kernel.make_pair};
  assign in_flight = {2'd0, read_waiting} + {2'd0, row_read[0]} + {2'd0, row_read[1]} +
                     {2'd0, row_read[2]};

  always_comb begin
    if (buffer_pass) begin
      assert (!row_done);
      assert (level3 ? ((read_base[5:0] == 6'd0) & !read_word[2]) : (read_base[4:0] == 5'd0));
      assert (level3 ? ((out_base[5:0] == 6'd0) & (out_word[2:1] == 2'd0))
                     : ((out_base[4:0] == 5'd0) & !out_word[2]));
      assert (!u_original.all_read | ((read_base == 10'd0) & (read_word == 3'd0)));
      assert (!u_original.out_finished | ((out_base == 10'd0) & (out_word == 3'd0) & (slot == 2'd0)));
      assert ({1'b0, u_original.outstanding} + {1'b0, u_original.held_words} <= 3'd2);
      assert ({10'd0, u_original.outstanding} + {10'd0, u_original.held_words} <= loaded);
      assert ({1'b0, u_original.outstanding} == in_flight);
      assert ((position == 2'd0) | (u_original.held_words != 2'd0));
      assert (u_original.column == (level3 ? {2'd0, taken[1:0], position}
                                           : {1'b0, taken[2:0], position}));
      assert (due == paired + in_kernel);
      assert (!x_valid | (fed != 12'd0));
      assert (!x_valid | (u_original.u_kernel.x_first == (processed_column == 12'd0)));
      assert (!x_valid | (u_original.u_kernel.x_last ==
                          (processed_column == (level3 ? 12'd15 : 12'd31))));
      assert ((processed_column == 12'd0) |
              (u_original.u_kernel.odd_phase == processed_column[0]));
    end
  end

  // ==========================================================================
  // Reach
  // ==========================================================================

  // Run with FREE_START and without the assertions, to show that the gated
  // clock, the port and the kernel of the model move at all
`ifdef REACH
  always_comb begin
    cover (buffer_pass & (u_original.held_words == 2'd2) & u_original.u_kernel.a_valid);
    cover (active & (level_q == 2'd1) & u_original.u_kernel.a_valid);
  end
`endif

endmodule
