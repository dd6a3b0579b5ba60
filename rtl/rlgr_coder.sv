// ============================================================================
// rlgr_coder.sv    Quantizer, RLGR1 coder and residual bytes
// ============================================================================

module rlgr_coder #(
  parameter int COMPONENT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [29:0] quant,
  input  logic [1:0]  inst_id,
  input  logic        parity,
  input  logic        level2_ready,
  input  logic        level3_ready,
  output logic        rd_req,
  output logic [9:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        res_req,
  output logic [8:0]  res_addr,
  output logic [63:0] res_wdata,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        busy
);

  // ==========================================================================
  // Clock gate and run control
  // ==========================================================================

  // start comes from the free-running domain. It opens the gate itself, so
  // the edge that samples it reaches the gated registers.
  logic gclk;
  logic begin_stream;
  logic stream_done;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (start | busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign begin_stream = start & ~busy;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (begin_stream)
      busy <= 1'b1;
    else if (stream_done)
      busy <= 1'b0;
  end

  // ==========================================================================
  // Subband table
  // ==========================================================================

  function automatic logic [5:0] first_row(input logic [3:0] sub);
    case (sub)
      4'd1, 4'd2:         first_row = 6'd1;
      4'd4, 4'd5:         first_row = 6'd2;
      4'd7, 4'd8:         first_row = 6'd4;
      default:            first_row = 6'd0;
    endcase
  endfunction

  function automatic logic [3:0] first_col(input logic [3:0] sub);
    case (sub)
      4'd0, 4'd2:         first_col = 4'd8;
      4'd3, 4'd5:         first_col = 4'd4;
      4'd6, 4'd8:         first_col = 4'd2;
      default:            first_col = 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] last_col(input logic [3:0] sub);
    case (sub)
      4'd0, 4'd2:         last_col = 4'd15;
      4'd1, 4'd3, 4'd5:   last_col = 4'd7;
      4'd4, 4'd6, 4'd8:   last_col = 4'd3;
      default:            last_col = 4'd1;
    endcase
  endfunction

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [3:0] issue_sub;
  logic [5:0] issue_row;
  logic [3:0] issue_col;
  logic       issue_end;
  logic [1:0] issue_gap;
  logic [1:0] credit;
  logic       level_ok;
  logic       row_last;
  logic       col_last;
  logic       issue;
  logic       pop;
  logic [3:0] next_sub;
  logic [2:0] issue_quant;

  always_comb begin
    case (issue_sub)
      4'd0, 4'd1, 4'd2:   row_last = &issue_row[5:1];
      4'd3, 4'd4, 4'd5:   row_last = &issue_row[5:2];
      default:            row_last = &issue_row[5:3];
    endcase
  end

  assign col_last = (issue_col == last_col(issue_sub));
  assign next_sub = issue_sub + 4'd1;
  assign level_ok = (issue_sub < 4'd3) | ((issue_sub < 4'd6) ? level2_ready : level3_ready);
  // One read in four cycles at most leaves the lifting engines three port
  // slots in four. The credit counts words in flight and in the buffer.
  // A pop frees its credit in the same cycle. With four cycles from issue to
  // arrival, two credits keep up one word in four cycles only this way.
  assign issue    = busy & ~issue_end & ((credit != 2'd2) | pop) & (issue_gap == 2'd0) & level_ok;

  assign issue_quant = quant[3*issue_sub +: 3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_sub <= '0;
      issue_row <= '0;
      issue_col <= '0;
      issue_end <= 1'b1;
      issue_gap <= '0;
      credit    <= '0;
      rd_req    <= 1'b0;
    end else if (begin_stream) begin
      issue_sub <= 4'd0;
      issue_row <= first_row(4'd0);
      issue_col <= first_col(4'd0);
      issue_end <= 1'b0;
      issue_gap <= '0;
      credit    <= '0;
      rd_req    <= 1'b0;
    end else begin
      rd_req <= issue;
      credit <= credit + {1'b0, issue} - {1'b0, pop};

      if (issue)
        issue_gap <= 2'd3;
      else if (issue_gap != 2'd0)
        issue_gap <= issue_gap - 2'd1;

      if (issue) begin
        if (!col_last) begin
          issue_col <= issue_col + 4'd1;
        end else if (!row_last) begin
          issue_col <= first_col(issue_sub);
          case (issue_sub)
            4'd0, 4'd1, 4'd2:   issue_row <= issue_row + 6'd2;
            4'd3, 4'd4, 4'd5:   issue_row <= issue_row + 6'd4;
            default:            issue_row <= issue_row + 6'd8;
          endcase
        end else begin
          if (issue_sub == 4'd9) begin
            issue_end <= 1'b1;
          end else begin
            issue_sub <= next_sub;
            issue_row <= first_row(next_sub);
            issue_col <= first_col(next_sub);
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue)
      rd_addr <= {issue_row, issue_col};
  end

  // ==========================================================================
  // Read return and word buffer
  // ==========================================================================

  // Data come back three cycles after rd_req, one of them in the request
  // stage of the port, so the subband quantizer and the end marker ride
  // alongside in a short delay line.
  logic [3:0] flight_valid;
  logic [2:0] flight_quant [4];
  logic       flight_last  [4];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      flight_valid <= '0;
    else if (begin_stream)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[2:0], issue};
  end

  always_ff @(posedge gclk) begin
    flight_quant[0] <= issue_quant;
    flight_last[0]  <= (issue_sub == 4'd9) & row_last & col_last;
    flight_quant[1] <= flight_quant[0];
    flight_last[1]  <= flight_last[0];
    flight_quant[2] <= flight_quant[1];
    flight_last[2]  <= flight_last[1];
    flight_quant[3] <= flight_quant[2];
    flight_last[3]  <= flight_last[2];
  end

  logic [63:0] buffer_data  [2];
  logic [2:0]  buffer_quant [2];
  logic        buffer_last  [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  buffer_count;
  logic        arrive;
  logic [1:0]  lane;

  assign arrive = flight_valid[3];

  always_ff @(posedge gclk) begin
    if (arrive) begin
      buffer_data[write_ptr]  <= rd_data;
      buffer_quant[write_ptr] <= flight_quant[3];
      buffer_last[write_ptr]  <= flight_last[3];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr    <= 1'b0;
      read_ptr     <= 1'b0;
      buffer_count <= '0;
    end else if (begin_stream) begin
      write_ptr    <= 1'b0;
      read_ptr     <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (arrive)
        write_ptr <= ~write_ptr;
      if (pop)
        read_ptr <= ~read_ptr;
      buffer_count <= buffer_count + {1'b0, arrive} - {1'b0, pop};
    end
  end

  // ==========================================================================
  // Pipeline enables
  // ==========================================================================

  // The stages up to the assembler move together on advance. The assembler
  // holds a long code for several cycles while the stages ahead wait, and
  // the packer stops everything through pack_ready.
  logic advance;
  logic pack_ready;
  logic code_valid;
  logic code_fit;

  assign advance = pack_ready & (~code_valid | code_fit);

  // ==========================================================================
  // Coefficient select and magnitude
  // ==========================================================================

  logic        head_valid;
  logic [15:0] coef;
  logic        s1_valid;
  logic [15:0] s1_mag;
  logic        s1_neg;
  logic [2:0]  s1_quant;
  logic        s1_last;

  assign head_valid = (buffer_count != 2'd0);
  assign pop        = advance & head_valid & (lane == 2'd3);
  assign coef       = buffer_data[read_ptr][16*lane +: 16];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      lane     <= '0;
    end else if (begin_stream) begin
      s1_valid <= 1'b0;
      lane     <= '0;
    end else if (advance) begin
      s1_valid <= head_valid;
      if (head_valid)
        lane <= lane + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && head_valid) begin
      s1_mag   <= coef[15] ? 16'd0 - coef : coef;
      s1_neg   <= coef[15];
      s1_quant <= buffer_quant[read_ptr];
      s1_last  <= buffer_last[read_ptr] & (lane == 2'd3);
    end
  end

  // ==========================================================================
  // Quantizer and residual bytes
  // ==========================================================================

  logic [15:0] level;
  logic [15:0] level_less;
  logic        level_zero;
  logic [5:0]  dropped;
  logic [7:0]  residual;

  assign level      = s1_mag >> s1_quant;
  assign level_less = level - 16'd1;
  assign level_zero = (level == 16'd0);
  assign dropped    = s1_mag[5:0] << (3'd6 - s1_quant);
  assign residual   = {~level_zero, s1_neg, dropped};

  logic        s2_valid;
  logic        s2_zero;
  logic        s2_sign;
  logic [15:0] s2_run_value;
  logic [16:0] s2_gr_value;
  logic        s2_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (begin_stream)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;
  end

  // In GR mode 2|v| - 1 for a negative value equals 2(|v| - 1) + 1.
  always_ff @(posedge gclk) begin
    if (advance) begin
      s2_zero      <= level_zero;
      s2_sign      <= s1_neg & ~level_zero;
      s2_run_value <= level_less;
      s2_gr_value  <= (s1_neg & ~level_zero) ? {level_less, 1'b1} : {level, 1'b0};
      s2_last      <= s1_last;
    end
  end

  // Residual word assembly
  logic [2:0] residual_byte;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      residual_byte <= '0;
      res_req       <= 1'b0;
      res_addr      <= '0;
    end else if (begin_stream) begin
      residual_byte <= '0;
      res_req       <= 1'b0;
      res_addr      <= '0;
    end else begin
      res_req <= advance & s1_valid & (residual_byte == 3'd7);
      if (res_req)
        res_addr <= res_addr + 9'd1;
      if (advance && s1_valid)
        residual_byte <= residual_byte + 3'd1;
    end
  end

  // The write port samples res_wdata in the cycle of res_req, before the
  // next byte lands in the low lane.
  // Byte lanes are written with constant selects, because the synthesis
  // front end mistranslates a variable part-select on the left.
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (advance && s1_valid && residual_byte == 3'(lane))
        res_wdata[8*lane +: 8] <= residual;
    end
  end

  // ==========================================================================
  // Adaptive parameters and code descriptor
  // ==========================================================================

  // kp, krp and run close on themselves every cycle. The candidates that
  // depend only on the old value are formed in parallel with the decision.
  logic [6:0]  kp;
  logic [6:0]  krp;
  logic [9:0]  run;
  logic [3:0]  k;
  logic [3:0]  kr;
  logic        run_mode;
  logic [9:0]  run_mask;
  logic        run_full;
  logic [9:0]  run_next;
  logic        gr_used;
  logic [16:0] gr_value;
  logic [16:0] unary;
  logic        unary_zero;
  logic        unary_one;
  logic [7:0]  krp_sum;
  logic [6:0]  krp_up;
  logic [6:0]  krp_down;
  logic [6:0]  kp_up_run;
  logic [6:0]  kp_down_run;
  logic [6:0]  kp_up_gr;
  logic [6:0]  kp_down_gr;
  logic        s3_step;

  assign k        = kp[6:3];
  assign kr       = krp[6:3];
  assign run_mode = (k != 4'd0);
  assign run_mask = ~(10'h3ff << k);
  assign run_full = (run == run_mask);
  assign run_next = run + 10'd1;

  assign kp_up_run   = (kp > 7'd76) ? 7'd80 : kp + 7'd4;
  assign kp_down_run = (kp < 7'd6)  ? 7'd0  : kp - 7'd6;
  assign kp_up_gr    = (kp > 7'd77) ? 7'd80 : kp + 7'd3;
  assign kp_down_gr  = (kp < 7'd3)  ? 7'd0  : kp - 7'd3;

  assign gr_used    = ~run_mode | ~s2_zero;
  assign gr_value   = run_mode ? {1'b0, s2_run_value} : s2_gr_value;
  assign unary      = gr_value >> kr;
  assign unary_zero = (unary == 17'd0);
  assign unary_one  = (unary == 17'd1);
  assign krp_sum    = {1'b0, krp} + {1'b0, unary[6:0]};
  assign krp_up     = ((|unary[16:7]) || krp_sum > 8'd80) ? 7'd80 : krp_sum[6:0];
  assign krp_down   = (krp < 7'd2) ? 7'd0 : krp - 7'd2;
  assign s3_step    = advance & s2_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kp  <= 7'd8;
      krp <= 7'd8;
      run <= '0;
    end else if (begin_stream) begin
      kp  <= 7'd8;
      krp <= 7'd8;
      run <= '0;
    end else if (s3_step) begin
      if (run_mode) begin
        if (!s2_zero)
          kp <= kp_down_run;
        else if (run_full)
          kp <= kp_up_run;
      end else begin
        kp <= s2_zero ? kp_up_gr : kp_down_gr;
      end

      if (gr_used) begin
        if (unary_zero)
          krp <= krp_down;
        else if (!unary_one)
          krp <= krp_up;
      end

      run <= (run_mode && s2_zero && !run_full) ? run_next : 10'd0;
    end
  end

  // Code head. The end of the stream adds code only after a zero that
  // leaves a run open, and that head carries the run without a sign.
  logic        head_sign;
  logic        head_end;
  logic [9:0]  run_aligned;
  logic [11:0] head_bits;
  logic [3:0]  head_length;
  logic [3:0]  tail_length;
  logic [4:0]  fixed_length;
  logic        first_fit;

  assign head_sign   = run_mode & ~s2_zero;
  assign head_end    = run_mode & s2_zero & ~run_full & s2_last;
  assign run_aligned = (s2_zero ? run_next : run) << (4'd10 - k);

  always_comb begin
    if (head_sign) begin
      head_bits   = {1'b1, run_aligned, 1'b0} | (12'(s2_sign) << (4'd10 - k));
      head_length = k + 4'd2;
    end else if (head_end) begin
      head_bits   = {1'b1, run_aligned, 1'b0};
      head_length = k + 4'd1;
    end else begin
      head_bits   = 12'd0;
      head_length = {3'd0, run_mode & s2_zero & run_full};
    end
  end

  assign tail_length  = gr_used ? kr + 4'd1 : 4'd0;
  assign fixed_length = {1'b0, head_length} + {1'b0, tail_length};
  assign first_fit    = ~gr_used | ((unary[16:6] == 11'd0) && ({1'b0, unary[5:0]} + {2'b0, fixed_length} <= 7'd32));

  logic        s3_valid;
  logic [11:0] s3_head_bits;
  logic [3:0]  s3_head_length;
  logic [16:0] s3_unary;
  logic        s3_gr;
  logic [9:0]  s3_tail;
  logic [3:0]  s3_tail_length;
  logic        s3_fit;
  logic        s3_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else if (begin_stream)
      s3_valid <= 1'b0;
    else if (advance)
      s3_valid <= s2_valid;
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      s3_head_bits   <= head_bits;
      s3_head_length <= head_length;
      s3_unary       <= gr_used ? unary : 17'd0;
      s3_gr          <= gr_used;
      s3_tail        <= gr_value[9:0] << (4'd10 - kr);
      s3_tail_length <= tail_length;
      s3_fit         <= first_fit;
      s3_last        <= s2_last;
    end
  end

  // ==========================================================================
  // Code assembler
  // ==========================================================================

  // A code longer than 32 bits leaves in several pieces of at most 32 bits.
  logic [11:0] code_head_bits;
  logic [3:0]  code_head_length;
  logic        code_first;
  logic [16:0] code_unary;
  logic        code_gr;
  logic [9:0]  code_tail;
  logic [3:0]  code_tail_length;
  logic        code_last;
  logic [3:0]  head_now;
  logic [5:0]  room;
  logic        room_short;
  logic [5:0]  ones_now;
  logic        next_fit;

  // A piece that is not the last holds as many ones as fit beside the head.
  // The tail may still spill into the next piece when the ones run out first.
  assign head_now   = code_first ? code_head_length : 4'd0;
  assign room       = 6'd32 - {2'b0, head_now};
  assign room_short = (code_unary[16:6] != 11'd0) || (code_unary[5:0] >= room);
  assign ones_now   = (code_fit || !room_short) ? code_unary[5:0] : room;
  assign next_fit   = (code_unary[16:7] == 10'd0) && ({1'b0, code_unary[6:0]} + {4'b0, head_now} + {4'b0, code_tail_length} <= 8'd64);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      code_valid <= 1'b0;
    else if (begin_stream)
      code_valid <= 1'b0;
    else if (advance)
      code_valid <= s3_valid;
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      code_head_bits   <= s3_head_bits;
      code_head_length <= s3_head_length;
      code_first       <= 1'b1;
      code_unary       <= s3_unary;
      code_gr          <= s3_gr;
      code_tail        <= s3_tail;
      code_tail_length <= s3_tail_length;
      code_fit         <= s3_fit;
      code_last        <= s3_last;
    end else if (pack_ready && code_valid) begin
      code_first <= 1'b0;
      code_unary <= code_unary - {11'd0, ones_now};
      code_fit   <= next_fit;
    end
  end

  // Piece bits
  logic [5:0]  tail_at;
  logic [31:0] ones_bits;
  logic [31:0] tail_bits;
  logic [31:0] piece;

  assign tail_at   = {2'b0, head_now} + ones_now;
  assign ones_bits = (32'hffff_ffff >> head_now) & ~(32'hffff_ffff >> tail_at);
  assign tail_bits = (code_fit & code_gr) ? {1'b0, code_tail, 21'd0} >> tail_at : 32'd0;
  assign piece     = {(code_first ? code_head_bits : 12'd0), 20'd0} | ones_bits | tail_bits;

  logic        piece_valid;
  logic [31:0] piece_bits;
  logic [5:0]  piece_length;
  logic        piece_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      piece_valid <= 1'b0;
    else if (begin_stream)
      piece_valid <= 1'b0;
    else if (pack_ready)
      piece_valid <= code_valid;
  end

  always_ff @(posedge gclk) begin
    if (pack_ready) begin
      piece_bits   <= piece;
      piece_length <= code_fit ? tail_at + {2'b0, code_tail_length} : tail_at;
      piece_last   <= code_fit & code_last;
    end
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  rlgr_packer #(
    .IN_WIDTH  (32),
    .BUF_WIDTH (64)
  ) u_packer (
    .clk         (gclk),
    .rst_n       (rst_n),
    .clear       (begin_stream),
    .tag_stream  ({inst_id, 2'(COMPONENT), 2'd0}),
    .parity      (parity),
    .in_valid    (piece_valid),
    .in_bits     (piece_bits),
    .in_len      (piece_length),
    .in_last     (piece_last),
    .in_ready    (pack_ready),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .stream_done (stream_done)
  );

endmodule
