// ============================================================================
// sram_1024x64.sv    Coefficient buffer macro with pin registers
// ============================================================================

module sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [9:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] wmask_q;
  logic [63:0] dout;

  // Launched on the falling edge, half a period ahead of the macro's clock,
  // because its hold time on address and data exceeds a flop's clock-to-q.
  always_ff @(negedge clk) begin
    req_q   <= req;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Column passes drive only two mask values, yet every mask pin keeps a
  // register of its own beside it, as the data pins do. Synthesis would
  // merge them, so flow/synth_keep.tcl marks these registers to be kept.
  for (genvar i = 0; i < 64; i++) begin : g_mask
    always_ff @(negedge clk) begin
      wmask_q[i] <= wmask[i];
    end
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q & ~scan_en),
    .A_WEN       (we_q & req_q & ~scan_en),
    .A_REN       (~we_q & req_q & ~scan_en),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask_q),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read capture beside the pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
