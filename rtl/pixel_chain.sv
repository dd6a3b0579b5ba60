// ============================================================================
// pixel_chain.sv    Four-stage pixel chain with stage-2 tap
// ============================================================================

module pixel_chain (
  input  logic        clk,
  input  logic        west_valid,
  input  logic [27:0] west_data,
  output logic        tap_valid,
  output logic [27:0] tap_data,
  output logic        east_valid,
  output logic [27:0] east_data
);

  logic        stage1_valid;
  logic [27:0] stage1_data;
  logic        stage2_valid;
  logic [27:0] stage2_data;
  logic        stage3_valid;
  logic [27:0] stage3_data;

  // Stages carry no reset, so traffic keeps passing while the core is reset.
  always_ff @(posedge clk) begin
    stage1_valid <= west_valid;
    stage1_data  <= west_data;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
    stage3_valid <= stage2_valid;
    stage3_data  <= stage2_data;
    east_valid   <= stage3_valid;
    east_data    <= stage3_data;
  end

  assign tap_valid = stage2_valid;
  assign tap_data  = stage2_data;

endmodule
