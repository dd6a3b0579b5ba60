// ============================================================================
// sram_512x64.sv    Residual buffer macro with pin registers
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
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
    wmask_q <= wmask;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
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
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read capture beside the pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
