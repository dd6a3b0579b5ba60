// ============================================================================
// word_link.sv    Registered word and credit path to a slice
// ============================================================================

module word_link #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slice_valid,
  input  logic [31:0] slice_data,
  output logic        slice_credit,
  output logic        merge_valid,
  output logic [31:0] merge_data,
  input  logic        merge_credit,
  output logic        busy
);

  logic        word_valid  [STAGES+1];
  logic [31:0] word_data   [STAGES+1];
  logic        credit      [STAGES+1];
  logic [STAGES-1:0] stage_busy;

  assign word_valid[0]   = slice_valid;
  assign word_data[0]    = slice_data;
  assign credit[STAGES]  = merge_credit;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[i+1] <= 1'b0;
        credit[i]       <= 1'b0;
      end else begin
        word_valid[i+1] <= word_valid[i];
        credit[i]       <= credit[i+1];
      end
    end

    always_ff @(posedge clk) begin
      word_data[i+1] <= word_data[i];
    end

    assign stage_busy[i] = word_valid[i+1];
  end

  assign merge_valid  = word_valid[STAGES];
  assign merge_data   = word_data[STAGES];
  assign slice_credit = credit[0];
  assign busy         = slice_valid | (|stage_busy);

endmodule
