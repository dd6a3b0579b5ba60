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

  logic [8:0] issue_word;
  logic       issue_end;
  logic [1:0] credit;
  logic       issue;
  logic       pop;
  logic [3:0] issue_sub;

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

  assign issue = busy & ~issue_end & (credit != 2'd2);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_word <= '0;
      issue_end  <= 1'b1;
      credit     <= '0;
      res_req    <= 1'b0;
    end else if (begin_stream) begin
      issue_word <= '0;
      issue_end  <= 1'b0;
      credit     <= '0;
      res_req    <= 1'b0;
    end else begin
      res_req <= issue;
      credit  <= credit + {1'b0, issue} - {1'b0, pop};
      if (issue) begin
        issue_word <= issue_word + 9'd1;
        if (issue_word == 9'd511)
          issue_end <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue)
      res_addr <= issue_word;
  end

  // ==========================================================================
  // Read return and word buffer
  // ==========================================================================

  logic [2:0] flight_valid;
  logic [2:0] flight_quant [3];
  logic       flight_last  [3];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      flight_valid <= '0;
    else if (begin_stream)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[1:0], issue};
  end

  always_ff @(posedge gclk) begin
    flight_quant[0] <= quant[3*issue_sub +: 3];
    flight_last[0]  <= (issue_word == 9'd511);
    flight_quant[1] <= flight_quant[0];
    flight_last[1]  <= flight_last[0];
    flight_quant[2] <= flight_quant[1];
    flight_last[2]  <= flight_last[1];
  end

  logic [63:0] buffer_data  [2];
  logic [2:0]  buffer_quant [2];
  logic        buffer_last  [2];
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  buffer_count;
  logic        arrive;
  logic [2:0]  lane;

  assign arrive = flight_valid[2];

  always_ff @(posedge gclk) begin
    if (arrive) begin
      buffer_data[write_ptr]  <= res_rdata;
      buffer_quant[write_ptr] <= flight_quant[2];
      buffer_last[write_ptr]  <= flight_last[2];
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
  // Stage 1: byte select
  // ==========================================================================

  logic       advance;
  logic       head_valid;
  logic       s1_valid;
  logic [7:0] s1_byte;
  logic [2:0] s1_quant;
  logic       s1_last;

  assign head_valid = (buffer_count != 2'd0);
  assign pop        = advance & head_valid & (lane == 3'd7);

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
        lane <= lane + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && head_valid) begin
      s1_byte  <= buffer_data[read_ptr][8*lane +: 8];
      s1_quant <= buffer_quant[read_ptr];
      s1_last  <= buffer_last[read_ptr] & (lane == 3'd7);
    end
  end

  // ==========================================================================
  // Stage 2: bit counts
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
  // Stage 3: piece bits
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
