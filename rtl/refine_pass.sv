// ============================================================================
// refine_pass.sv    Upgrade pass of refinement bits and first signs
// ============================================================================

module refine_pass #(
  parameter int COMPONENT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  pass,
  input  logic [29:0] quant,
  input  logic [2:0]  pass1_bits,
  input  logic [2:0]  pass2_bits,
  input  logic [1:0]  inst_id,
  input  logic        parity,
  output logic        res_req,
  output logic [8:0]  res_addr,
  input  logic [63:0] res_rdata,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_ready,
  output logic        busy
);

  // ==========================================================================
  // Clock gate and run control
  // ==========================================================================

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
  // Read issue
  // ==========================================================================

  // Only this unit reads the residual buffer while it runs, and the memory
  // wrapper keeps the last read data until the next read. The wrapper's
  // capture register therefore serves as the second word buffer, and a new
  // read is issued only once the word before it has been moved out.
  logic [8:0] issue_word;
  logic       issue_end;
  logic       outstanding;
  logic       issue;
  logic       move;
  logic [3:0] issue_sub;
  logic [2:0] pending_quant;
  logic       pending_last;

  // Subband of the eight coefficients in residual word issue_word
  always_comb begin
    if (issue_word < 9'd128)
      issue_sub = 4'd0;
    else if (issue_word < 9'd256)
      issue_sub = 4'd1;
    else if (issue_word < 9'd384)
      issue_sub = 4'd2;
    else if (issue_word < 9'd416)
      issue_sub = 4'd3;
    else if (issue_word < 9'd448)
      issue_sub = 4'd4;
    else if (issue_word < 9'd480)
      issue_sub = 4'd5;
    else if (issue_word < 9'd488)
      issue_sub = 4'd6;
    else if (issue_word < 9'd496)
      issue_sub = 4'd7;
    else if (issue_word < 9'd504)
      issue_sub = 4'd8;
    else
      issue_sub = 4'd9;
  end

  assign issue = busy & ~issue_end & (~outstanding | move);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word  <= '0;
      issue_end   <= 1'b1;
      outstanding <= 1'b0;
      res_req     <= 1'b0;
    end else if (begin_stream) begin
      issue_word  <= '0;
      issue_end   <= 1'b0;
      outstanding <= 1'b0;
      res_req     <= 1'b0;
    end else begin
      res_req <= issue;
      if (issue)
        outstanding <= 1'b1;
      else if (move)
        outstanding <= 1'b0;
      if (issue) begin
        issue_word <= issue_word + 9'd1;
        if (issue_word == 9'd511)
          issue_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      res_addr      <= issue_word;
      pending_quant <= quant[3*issue_sub +: 3];
      pending_last  <= (issue_word == 9'd511);
    end
  end

  // ==========================================================================
  // Read return and holding word
  // ==========================================================================

  logic [2:0]  flight;
  logic        captured;
  logic        word_waiting;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [2:0]  hold_quant;
  logic        hold_last;
  logic [2:0]  lane;
  logic        advance;
  logic        pop;

  assign word_waiting = flight[2] | captured;
  assign pop          = advance & hold_valid & (lane == 3'd7);
  assign move         = word_waiting & (~hold_valid | pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      flight     <= '0;
      captured   <= 1'b0;
      hold_valid <= 1'b0;
    end else if (begin_stream) begin
      flight     <= '0;
      captured   <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      flight   <= {flight[1:0], issue};
      captured <= word_waiting & ~move;
      if (move)
        hold_valid <= 1'b1;
      else if (pop)
        hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (move) begin
      hold_data  <= res_rdata;
      hold_quant <= pending_quant;
      hold_last  <= pending_last;
    end
  end

  // ==========================================================================
  // Byte select
  // ==========================================================================

  logic       s1_valid;
  logic [7:0] s1_byte;
  logic [2:0] s1_quant;
  logic       s1_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      lane     <= '0;
    end else if (begin_stream) begin
      s1_valid <= 1'b0;
      lane     <= '0;
    end else if (advance) begin
      s1_valid <= hold_valid;
      if (hold_valid)
        lane <= lane + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && hold_valid) begin
      s1_byte  <= hold_data[8*lane +: 8];
      s1_quant <= hold_quant;
      s1_last  <= hold_last & (lane == 3'd7);
    end
  end

  // ==========================================================================
  // Bit counts
  // ==========================================================================

  logic [2:0] first_count;
  logic [2:0] second_count;
  logic [2:0] quant_left;
  logic [5:0] first_mask;
  logic       second_pass;

  assign second_pass  = (pass == 2'd2);
  assign first_count  = (pass1_bits < s1_quant) ? pass1_bits : s1_quant;
  assign quant_left   = s1_quant - first_count;
  assign second_count = (pass2_bits < quant_left) ? pass2_bits : quant_left;
  assign first_mask   = ~(6'h3f >> first_count);

  logic       s2_valid;
  logic [5:0] s2_field;
  logic [2:0] s2_count;
  logic       s2_significant;
  logic       s2_sign;
  logic       s2_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (begin_stream)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      s2_field       <= second_pass ? s1_byte[5:0] << first_count : s1_byte[5:0];
      s2_count       <= second_pass ? second_count : first_count;
      s2_significant <= s1_byte[7] | (second_pass & |(s1_byte[5:0] & first_mask));
      s2_sign        <= s1_byte[6];
      s2_last        <= s1_last;
    end
  end

  // ==========================================================================
  // Piece bits
  // ==========================================================================

  logic [5:0] sent;
  logic       sign_on;
  logic [7:0] piece;

  assign sent    = s2_field & ~(6'h3f >> s2_count);
  assign sign_on = ~s2_significant & (|sent);
  assign piece   = {sent, 2'b00} | ({sign_on & s2_sign, 7'd0} >> s2_count);

  logic       s3_valid;
  logic [7:0] s3_bits;
  logic [3:0] s3_length;
  logic       s3_last;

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
      s3_bits   <= piece;
      s3_length <= {1'b0, s2_count} + {3'd0, sign_on};
      s3_last   <= s2_last;
    end
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  rlgr_packer #(
    .IN_WIDTH  (8),
    .BUF_WIDTH (40)
  ) u_packer (
    .clk         (gclk),
    .rst_n       (rst_n),
    .clear       (begin_stream),
    .tag_stream  ({inst_id, 2'(COMPONENT), pass}),
    .parity      (parity),
    .in_valid    (s3_valid),
    .in_bits     (s3_bits),
    .in_len      (s3_length),
    .in_last     (s3_last),
    .in_ready    (advance),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ready  (word_ready),
    .stream_done (stream_done)
  );

endmodule
