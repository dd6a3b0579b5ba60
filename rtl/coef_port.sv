// ============================================================================
// coef_port.sv    Coefficient buffer arbitration and read return
// ============================================================================

module coef_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        coder_req,
  input  logic [9:0]  coder_addr,
  input  logic        column_req,
  input  logic        column_we,
  input  logic [9:0]  column_addr,
  input  logic [63:0] column_wdata,
  input  logic [63:0] column_wmask,
  output logic        column_grant,
  input  logic        row_req,
  input  logic        row_we,
  input  logic [9:0]  row_addr,
  input  logic [63:0] row_wdata,
  output logic        row_grant,
  output logic        row_rvalid,
  input  logic        test_req,
  input  logic        test_we,
  input  logic [9:0]  test_addr,
  input  logic [63:0] test_wdata,
  output logic        test_rvalid,
  output logic        ram_req,
  output logic        ram_we,
  output logic [9:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask
);

  // ==========================================================================
  // Coder request stage
  // ==========================================================================

  // The coder sits in the middle of the band, too far from the buffer for the
  // half period ahead of the pin registers, so its read is registered once
  // more here beside the buffer.
  logic       coder_port_req;
  logic [9:0] coder_port_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coder_port_req <= 1'b0;
    end else begin
      coder_port_req <= coder_req;
    end
  end

  always_ff @(posedge clk) begin
    coder_port_addr <= coder_addr;
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // Every request arrives from a rising-edge register, and this mux is the
  // only logic in the half period ahead of the buffer's falling-edge
  // registers.
  logic test_grant;

  assign column_grant = column_req & ~coder_port_req;
  assign row_grant    = row_req & ~coder_port_req & ~column_req;
  assign test_grant   = test_req & ~coder_port_req & ~column_req & ~row_req;

  always_comb begin
    ram_req   = 1'b1;
    ram_we    = 1'b0;
    ram_addr  = coder_port_addr;
    ram_wdata = row_wdata;
    ram_wmask = {64{1'b1}};
    if (coder_port_req) begin
      ram_addr = coder_port_addr;
    end else if (column_req) begin
      ram_we    = column_we;
      ram_addr  = column_addr;
      ram_wdata = column_wdata;
      ram_wmask = column_wmask;
    end else if (row_req) begin
      ram_we    = row_we;
      ram_addr  = row_addr;
      ram_wdata = row_wdata;
    end else begin
      ram_req   = test_req;
      ram_we    = test_we;
      ram_addr  = test_addr;
      ram_wdata = test_wdata;
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Read data sit in the capture register two cycles after the grant.
  logic [1:0] row_read;
  logic [1:0] test_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read  <= 2'b00;
      test_read <= 2'b00;
    end else begin
      row_read  <= {row_read[0], row_grant & ~row_we};
      test_read <= {test_read[0], test_grant & ~test_we};
    end
  end

  assign row_rvalid  = row_read[1];
  assign test_rvalid = test_read[1];

endmodule
