// ============================================================================
// tile_sequencer.sv    Tile state, parity, copy window and flags
// ============================================================================

module tile_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tap_on,
  input  logic       enable,
  input  logic       copied,
  input  logic       mbist_en_q,
  input  logic       start_accept,
  input  logic       start_seen,
  input  logic       framing,
  input  logic [2:0] slice_done,
  input  logic       merge_idle,
  input  logic       fifo_idle,
  input  logic       tile_error,
  input  logic       test_error,
  input  logic       copy_done,
  input  logic       clear_error,
  output logic       idle,
  output logic       free,
  output logic       quiet,
  output logic       copy_allowed,
  output logic       parity,
  output logic       flag_tile_free,
  output logic       flag_error
);

  logic busy;
  logic tile_end;
  logic next_parity;

  // Slices keep done high until their first sample arrives, so the end is
  // only looked for once every pixel of the tile has left the input.
  assign tile_end = busy & ~framing & (&slice_done) & merge_idle & fifo_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      parity      <= 1'b0;
      next_parity <= 1'b0;
    end else begin
      if (start_accept) begin
        busy        <= 1'b1;
        parity      <= next_parity;
        next_parity <= ~next_parity;
      end else if (tile_end) begin
        busy <= 1'b0;
      end
    end
  end

  assign idle  = ~busy;
  assign free  = enable & copied & ~busy & tap_on;
  assign quiet = ~busy & ~start_accept;

  // The shadow load skips any cycle with a start pixel at the tap, whatever
  // its destination. This keeps the full accept decision off the enable of
  // the shadow registers, and costs a copy at most one cycle per start pixel.
  assign copy_allowed = ~busy & ~start_seen;

  // --------------------------------------------------------------------------
  // Flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_tile_free <= 1'b0;
      flag_error     <= 1'b0;
    end else begin
      flag_tile_free <= free & ~mbist_en_q;
      if (tile_error | test_error) begin
        flag_error <= 1'b1;
      end else if (copy_done & clear_error) begin
        flag_error <= 1'b0;
      end
    end
  end

endmodule
