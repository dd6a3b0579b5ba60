// ============================================================================
// gate_cell.sv    Behavioural clock-gate cell for the formal model
// ============================================================================

// Same function as the kit's Verilog model of sg13g2_slgcp_1. The enable
// passes a latch that is open while the clock is low, and the clock is
// ANDed with the latch.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
