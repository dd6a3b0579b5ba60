// ============================================================================
// code_chain.sv    Four-stage code chain with slot insertion
// ============================================================================

module code_chain (
  input  logic        clk,
  input  logic        west_valid,
  input  logic [31:0] west_data,
  input  logic        insert_enable,
  input  logic        insert_valid,
  input  logic [31:0] insert_data,
  output logic        insert_taken,
  output logic        east_valid,
  output logic [31:0] east_data
);

  logic        stage1_valid;
  logic [31:0] stage1_data;
  logic        stage2_valid;
  logic [31:0] stage2_data;
  logic        stage3_valid;
  logic [31:0] stage3_data;

  // only into an empty slot
  assign insert_taken = insert_enable & insert_valid & ~stage3_valid;

  // Stages carry no reset, so traffic keeps passing while the core is reset.
  always_ff @(posedge clk) begin
    stage1_valid <= west_valid;
    stage1_data  <= west_data;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
    stage3_valid <= stage2_valid;
    stage3_data  <= stage2_data;
    east_valid   <= stage3_valid | insert_taken;
    east_data    <= insert_taken ? insert_data : stage3_data;
  end

endmodule
