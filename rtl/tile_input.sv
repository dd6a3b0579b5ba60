// ============================================================================
// tile_input.sv    Tile framing, input errors and YCoCg-R
// ============================================================================

module tile_input (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tap_on,
  input  logic              tap_valid,
  input  logic [27:0]       tap_data,
  input  logic [1:0]        inst_id,
  input  logic              listen,
  input  logic              free,
  input  logic              mbist_en_q,
  output logic              start_accept,
  output logic              framing,
  output logic              error,
  output logic              sample_valid,
  output logic              sample_first,
  output logic signed [8:0] sample_y,
  output logic signed [8:0] sample_co,
  output logic signed [8:0] sample_cg
);

  // --------------------------------------------------------------------------
  // Pixel fields
  // --------------------------------------------------------------------------

  logic [1:0] dest;
  logic       last;
  logic       start;
  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;

  assign dest  = tap_data[27:26];
  assign last  = tap_data[25];
  assign start = tap_data[24];
  assign red   = tap_data[23:16];
  assign green = tap_data[15:8];
  assign blue  = tap_data[7:0];

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  // The pin register holds mbist_en from one edge after the pixel's west
  // sample, so one more stage lines both up on the same west edge.
  logic        mbist_aligned;
  logic        receiving;
  logic [11:0] count;
  logic        match;
  logic        take;
  logic        final_pixel;
  logic        refuse_busy;
  logic        refuse_test;
  logic        stray;
  logic        extra_start;
  logic        bad_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_aligned <= 1'b0;
    end else begin
      mbist_aligned <= mbist_en_q;
    end
  end

  assign match        = tap_on & tap_valid & listen & (dest == inst_id);
  assign start_accept = match & start & ~receiving & free & ~mbist_aligned;
  assign take         = start_accept | (match & receiving);
  assign final_pixel  = receiving & (count == 12'd4095);

  assign refuse_busy = match & start & ~receiving & ~free;
  assign refuse_test = match & start & ~receiving & free & mbist_aligned;
  assign stray       = match & ~start & ~receiving;
  assign extra_start = match & start & receiving;
  assign bad_last    = take & (last != final_pixel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      count     <= '0;
      error     <= 1'b0;
    end else begin
      if (start_accept) begin
        receiving <= 1'b1;
        count     <= 12'd1;
      end else if (take) begin
        receiving <= ~final_pixel;
        count     <= count + 12'd1;
      end
      error <= refuse_busy | refuse_test | stray | extra_start | bad_last;
    end
  end

  // --------------------------------------------------------------------------
  // YCoCg-R, one add per stage
  // --------------------------------------------------------------------------

  logic              valid1;
  logic              valid2;
  logic              valid3;
  logic              first1;
  logic              first2;
  logic              first3;
  logic signed [8:0] co1;
  logic signed [8:0] co2;
  logic signed [8:0] co3;
  logic        [7:0] green1;
  logic        [7:0] green2;
  logic        [7:0] blue1;
  logic        [7:0] temp2;
  logic        [7:0] temp3;
  logic signed [8:0] cg3;
  logic signed [9:0] temp_sum;
  logic signed [9:0] cg_difference;
  logic        [7:0] luma_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1       <= 1'b0;
      valid2       <= 1'b0;
      valid3       <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      valid1       <= take;
      valid2       <= valid1;
      valid3       <= valid2;
      sample_valid <= valid3;
    end
  end

  // t lies in 0 to 255, so eight bits hold it
  assign temp_sum      = $signed({2'b00, blue1}) + $signed({co1[8], co1[8:1]});
  assign cg_difference = $signed({2'b00, green2}) - $signed({2'b00, temp2});
  assign luma_offset   = temp3 + 8'(cg3 >>> 1);

  always_ff @(posedge clk) begin
    first1       <= start_accept;
    co1          <= $signed({1'b0, red}) - $signed({1'b0, blue});
    green1       <= green;
    blue1        <= blue;
    first2       <= first1;
    co2          <= co1;
    green2       <= green1;
    temp2        <= temp_sum[7:0];
    first3       <= first2;
    co3          <= co2;
    temp3        <= temp2;
    cg3          <= cg_difference[8:0];
    sample_first <= first3;
    sample_co    <= co3;
    sample_cg    <= cg3;
    // y + 128 lies in 0 to 255, so subtracting 128 only flips bit 7
    sample_y     <= {~luma_offset[7], ~luma_offset[7], luma_offset[6:0]};
  end

  assign framing = receiving | valid1 | valid2 | valid3 | sample_valid;

endmodule
