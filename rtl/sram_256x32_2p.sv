// ============================================================================
// sram_256x32_2p.sv    Code FIFO memory wrapper
// ============================================================================

module sram_256x32_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  // Falling-edge launch gives the macro half a cycle of hold margin on
  // address and data, which its slow-corner hold times need.
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_done;
  logic [31:0] read_out;

  always_ff @(negedge clk) begin
    write_enable  <= wr_req;
    write_address <= wr_addr;
    write_data    <= wr_data;
    read_enable   <= rd_req;
    read_address  <= rd_addr;
  end

  // macro output settles in the cycle after the access
  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rd_data <= read_out;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Enables are gated after the pin registers because those registers are
  // loaded with scan data during shift.
  logic port_a_enable;
  logic port_b_enable;

  assign port_a_enable = write_enable & ~scan_en;
  assign port_b_enable = read_enable & ~scan_en;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_enable),
    .A_WEN       (port_a_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (port_b_enable),
    .B_WEN       (1'b0),
    .B_REN       (port_b_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_out),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
