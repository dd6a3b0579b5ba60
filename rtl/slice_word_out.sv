// ============================================================================
// slice_word_out.sv    Credited word output of one slice
// ============================================================================

module slice_word_out #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coder_valid,
  input  logic [31:0] coder_data,
  output logic        coder_ready,
  input  logic        refine_valid,
  input  logic [31:0] refine_data,
  output logic        refine_ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_credit
);

  localparam int WIDTH = $clog2(CREDITS + 1);

  logic [WIDTH-1:0] credits;
  logic             has_credit;
  logic             send;
  logic [31:0]      source;

  assign has_credit   = credits != '0;
  assign coder_ready  = has_credit;
  assign refine_ready = has_credit & ~coder_valid;
  assign send         = has_credit & (coder_valid | refine_valid);
  assign source       = coder_valid ? coder_data : refine_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits    <= WIDTH'(CREDITS);
      word_valid <= 1'b0;
    end else begin
      credits    <= credits - WIDTH'(send) + WIDTH'(word_credit);
      word_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      word_data <= source;
    end
  end

endmodule
