// ============================================================================
// row_lift.sv    Row lifting from the sample stream and buffer
// ============================================================================

module row_lift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [8:0]  sample,
  input  logic        start,
  input  logic [1:0]  level,
  output logic        done,
  output logic        port_req,
  output logic        port_we,
  output logic [9:0]  port_addr,
  output logic [63:0] port_wdata,
  input  logic        port_grant,
  input  logic        port_rvalid,
  input  logic [63:0] port_rdata
);

  logic active;
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (sample_valid | start | active | done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Pass geometry
  // ==========================================================================

  logic [1:0] level_q;
  logic       from_buffer;
  logic [5:0] last_column;
  logic [2:0] last_read_word;
  logic [3:0] half_words;
  logic [2:0] last_out_word;
  logic [9:0] row_step;
  logic [9:0] last_base;

  assign from_buffer = level_q != 2'd1;

  always_comb begin
    case (level_q)
      2'd2: begin
        last_column    = 6'd31;
        last_read_word = 3'd7;
        half_words     = 4'd4;
        last_out_word  = 3'd3;
        row_step       = 10'd32;
        last_base      = 10'd992;
      end
      2'd3: begin
        last_column    = 6'd15;
        last_read_word = 3'd3;
        half_words     = 4'd2;
        last_out_word  = 3'd1;
        row_step       = 10'd64;
        last_base      = 10'd960;
      end
      default: begin
        last_column    = 6'd63;
        last_read_word = 3'd7;
        half_words     = 4'd8;
        last_out_word  = 3'd7;
        row_step       = 10'd16;
        last_base      = 10'd1008;
      end
    endcase
  end

  // ==========================================================================
  // Pass start
  // ==========================================================================

  logic take_first;
  logic take_sample;
  logic begin_pass;
  logic finish;

  assign take_first  = sample_valid & sample_first;
  assign take_sample = sample_valid & (sample_first | (active & ~from_buffer));
  assign begin_pass  = take_first | start;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      done    <= 1'b0;
      level_q <= 2'd1;
    end else begin
      done <= finish;
      if (begin_pass) begin
        active  <= 1'b1;
        level_q <= take_first ? 2'd1 : level;
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Word reads
  // ==========================================================================

  logic       load;
  logic       read_load;
  logic [9:0] read_base;
  logic [2:0] read_word;
  logic       all_read;
  logic [1:0] outstanding;
  logic [1:0] held_words;
  logic [9:0] read_address;

  assign read_address = read_base | {7'd0, read_word};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_base   <= 10'd0;
      read_word   <= 3'd0;
      all_read    <= 1'b1;
      outstanding <= 2'd0;
    end else if (begin_pass) begin
      read_base   <= 10'd0;
      read_word   <= 3'd0;
      all_read    <= take_first;
      outstanding <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, read_load} - {1'b0, port_rvalid};
      if (read_load) begin
        if (read_word != last_read_word) begin
          read_word <= read_word + 3'd1;
        end else begin
          read_word <= 3'd0;
          read_base <= read_base + row_step;
          all_read  <= read_base == last_base;
        end
      end
    end
  end

  // ==========================================================================
  // Word buffer and serializer
  // ==========================================================================

  // Two words are held ahead of the lifting, counting reads in flight, and a
  // pop returns its credit in the same cycle. A sample that completes an
  // output word waits while the previous words are still unwritten, so they
  // are never overwritten.
  logic [63:0] words [2];
  logic        push_slot;
  logic        pop_slot;
  logic [1:0]  position;
  logic [5:0]  column;
  logic        feed;
  logic        pop;
  logic        completing;
  logic        hold_full;

  assign completing = ((column[2:0] == 3'd0) & (column != 6'd0)) | (column == last_column);
  assign feed       = active & from_buffer & (held_words != 2'd0) & ~(hold_full & completing);
  assign pop        = feed & (position == 2'd3);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      push_slot  <= 1'b0;
      pop_slot   <= 1'b0;
      held_words <= 2'd0;
      position   <= 2'd0;
      column     <= 6'd0;
    end else if (begin_pass) begin
      push_slot  <= 1'b0;
      pop_slot   <= 1'b0;
      held_words <= 2'd0;
      position   <= 2'd0;
      column     <= 6'd0;
    end else begin
      held_words <= held_words + {1'b0, port_rvalid} - {1'b0, pop};
      if (port_rvalid) begin
        push_slot <= ~push_slot;
      end
      if (pop) begin
        pop_slot <= ~pop_slot;
      end
      if (feed) begin
        position <= position + 2'd1;
        column   <= (column == last_column) ? 6'd0 : column + 6'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (port_rvalid) begin
      words[push_slot] <= port_rdata;
    end
  end

  // ==========================================================================
  // Lifting
  // ==========================================================================

  logic [5:0]  stream_column;
  logic        kernel_valid;
  logic        kernel_first;
  logic        kernel_last;
  logic [15:0] kernel_data;
  logic        pair_valid;
  logic [15:0] pair_s;
  logic [15:0] pair_d;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_column <= 6'd0;
    end else if (take_sample) begin
      stream_column <= sample_first ? 6'd1 : stream_column + 6'd1;
    end
  end

  always_comb begin
    if (take_sample) begin
      kernel_valid = 1'b1;
      kernel_first = sample_first | (stream_column == 6'd0);
      kernel_last  = stream_column == 6'd63;
      kernel_data  = {{7{sample[8]}}, sample};
    end else begin
      kernel_valid = feed;
      kernel_first = column == 6'd0;
      kernel_last  = column == last_column;
      kernel_data  = words[pop_slot][16*position +: 16];
    end
  end

  lift_kernel u_kernel (
    .clk        (gclk),
    .rst_n      (rst_n),
    .in_valid   (kernel_valid),
    .in_first   (kernel_first),
    .in_last    (kernel_last),
    .in_data    (kernel_data),
    .pair_valid (pair_valid),
    .pair_s     (pair_s),
    .pair_d     (pair_d)
  );

  // ==========================================================================
  // Word packing
  // ==========================================================================

  logic [1:0]  slot;
  logic [47:0] pack_s;
  logic [47:0] pack_d;
  logic [9:0]  out_base;
  logic [2:0]  out_word;
  logic        out_finished;
  logic        complete;
  logic        pending_s;
  logic        pending_d;
  logic [63:0] hold_s;
  logic [63:0] hold_d;
  logic [9:0]  hold_s_address;
  logic [9:0]  hold_d_address;

  assign complete  = pair_valid & (slot == 2'd3);
  assign hold_full = pending_s | pending_d;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot         <= 2'd0;
      out_base     <= 10'd0;
      out_word     <= 3'd0;
      out_finished <= 1'b0;
    end else if (begin_pass) begin
      slot         <= 2'd0;
      out_base     <= 10'd0;
      out_word     <= 3'd0;
      out_finished <= 1'b0;
    end else if (pair_valid) begin
      slot <= slot + 2'd1;
      if (complete) begin
        if (out_word != last_out_word) begin
          out_word <= out_word + 3'd1;
        end else begin
          out_word     <= 3'd0;
          out_base     <= out_base + row_step;
          out_finished <= out_base == last_base;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    // One lane per slot, written with constant selects to avoid a
    // variable part-select on the left, which the synthesis front end
    // mistranslates.
    for (int lane = 0; lane < 3; lane++) begin
      if (pair_valid && !complete && slot == 2'(lane)) begin
        pack_s[16*lane +: 16] <= pair_s;
        pack_d[16*lane +: 16] <= pair_d;
      end
    end
    if (complete) begin
      hold_s         <= {pair_s, pack_s};
      hold_d         <= {pair_d, pack_d};
      hold_s_address <= out_base | {7'd0, out_word};
      hold_d_address <= out_base | {6'd0, half_words} | {7'd0, out_word};
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  // An output word of the high half may land on a word of the same row that
  // has not been read yet, so it waits until the read address has passed it.
  // Reads go ahead of writes: data come three cycles after the grant and a
  // word lasts four samples, so a read held back behind a write would starve
  // the lifting. An output word pair still has eight samples for its two
  // writes.
  logic read_want;
  logic write_s;
  logic write_d;
  logic d_ready;

  assign d_ready   = all_read | (hold_d_address < read_address);
  assign load      = active & (~port_req | port_grant);
  assign read_want = ~all_read & ({1'b0, held_words} + {1'b0, outstanding} < {2'b01, pop});
  assign read_load = load & read_want;
  assign write_s   = pending_s & ~read_want;
  assign write_d   = ~pending_s & pending_d & d_ready & ~read_want;
  assign finish    = active & out_finished & ~pending_s & ~pending_d & (~port_req | port_grant);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pending_s <= 1'b0;
      pending_d <= 1'b0;
      port_req  <= 1'b0;
    end else if (begin_pass) begin
      pending_s <= 1'b0;
      pending_d <= 1'b0;
      port_req  <= 1'b0;
    end else begin
      if (complete) begin
        pending_s <= 1'b1;
        pending_d <= 1'b1;
      end else begin
        if (load & write_s) begin
          pending_s <= 1'b0;
        end
        if (load & write_d) begin
          pending_d <= 1'b0;
        end
      end
      if (load) begin
        port_req <= write_s | write_d | read_load;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      port_we    <= write_s | write_d;
      port_addr  <= write_s ? hold_s_address : (write_d ? hold_d_address : read_address);
      port_wdata <= pending_s ? hold_s : hold_d;
    end
  end

endmodule
