// ============================================================================
// rlgr_packer.sv    Bit packer into tagged 24-bit code words
// ============================================================================

module rlgr_packer #(
  parameter int IN_WIDTH  = 32,
  parameter int BUF_WIDTH = 64,
  parameter int LEN_WIDTH = $clog2(IN_WIDTH + 1),
  parameter int FILL_WIDTH = $clog2(BUF_WIDTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [5:0]           tag_stream,
  input  logic                 parity,
  input  logic                 in_valid,
  input  logic [IN_WIDTH-1:0]  in_bits,
  input  logic [LEN_WIDTH-1:0] in_len,
  input  logic                 in_last,
  output logic                 in_ready,
  output logic                 word_valid,
  output logic [31:0]          word_data,
  input  logic                 word_ready,
  output logic                 stream_done
);

  // ==========================================================================
  // Fill level and merge
  // ==========================================================================

  logic [BUF_WIDTH-1:0]  bits;
  logic [FILL_WIDTH-1:0] fill;
  logic                  ending;
  logic                  last_sent;

  logic                  take;
  logic [BUF_WIDTH-1:0]  spread;
  logic [BUF_WIDTH-1:0]  merged;
  logic [FILL_WIDTH-1:0] merged_fill;

  // Accept only while a whole input still fits, so the decision rests on
  // the fill register alone and not on word_ready.
  assign in_ready = (fill <= FILL_WIDTH'(BUF_WIDTH - IN_WIDTH));

  assign take        = in_valid & in_ready;
  assign spread      = {in_bits, {(BUF_WIDTH - IN_WIDTH){1'b0}}} >> fill;
  assign merged      = take ? (bits | spread) : bits;
  assign merged_fill = take ? fill + FILL_WIDTH'(in_len) : fill;

  // ==========================================================================
  // Word emission
  // ==========================================================================

  // A full word leaves only once a further bit is known, so that the final
  // word of a stream always carries last even at an exact multiple of 24.
  logic emit_full;
  logic emit_last;
  logic out_free;
  logic emit;

  assign emit_full = (fill > FILL_WIDTH'(24));
  assign emit_last = ending & ~last_sent & ~emit_full;
  assign out_free  = ~word_valid | word_ready;
  assign emit      = (emit_full | emit_last) & out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill      <= '0;
      ending    <= 1'b0;
      last_sent <= 1'b0;
    end else if (clear) begin
      fill      <= '0;
      ending    <= 1'b0;
      last_sent <= 1'b0;
    end else begin
      if (emit_last && out_free)
        fill <= '0;
      else if (emit)
        fill <= merged_fill - FILL_WIDTH'(24);
      else
        fill <= merged_fill;
      if (take && in_last)
        ending <= 1'b1;
      if (emit_last && out_free)
        last_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      bits <= '0;
    else if (emit)
      bits <= merged << 24;
    else
      bits <= merged;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (clear)
      word_valid <= 1'b0;
    else if (emit)
      word_valid <= 1'b1;
    else if (word_ready)
      word_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (emit)
      word_data <= {tag_stream, emit_last, parity, bits[BUF_WIDTH-1 -: 24]};
  end

  assign stream_done = word_valid & word_ready & word_data[25];

endmodule
