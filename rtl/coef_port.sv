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
  input  logic [1:0]  test_bm,
  output logic        test_rvalid,
  output logic        ram_req,
  output logic        ram_we,
  output logic [9:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic        test_grant;
  logic        pick_req;
  logic        pick_we;
  logic [9:0]  pick_addr;
  logic [63:0] pick_wdata;
  logic [63:0] pick_wmask;

  assign column_grant = column_req & ~coder_req;
  assign row_grant    = row_req & ~coder_req & ~column_req;
  assign test_grant   = test_req & ~coder_req & ~column_req & ~row_req;

  always_comb begin
    pick_req   = 1'b1;
    pick_we    = 1'b0;
    pick_addr  = coder_addr;
    pick_wdata = row_wdata;
    pick_wmask = {64{1'b1}};
    if (coder_req) begin
      pick_addr = coder_addr;
    end else if (column_req) begin
      pick_we    = column_we;
      pick_addr  = column_addr;
      pick_wdata = column_wdata;
      pick_wmask = column_wmask;
    end else if (row_req) begin
      pick_we    = row_we;
      pick_addr  = row_addr;
      pick_wdata = row_wdata;
    end else begin
      pick_req   = test_req;
      pick_we    = test_we;
      pick_addr  = test_addr;
      pick_wdata = test_wdata;
      pick_wmask = {{32{test_bm[1]}}, {32{test_bm[0]}}};
    end
  end

  // ==========================================================================
  // Request stage
  // ==========================================================================

  // The requesters and this mux sit near the middle of the slice, while the
  // data pins spread over 770 um of the buffer's edge. The granted request
  // is registered here, and this stage belongs beside the pins, so that the
  // half period ahead of the pin registers carries a short wire only. Every
  // access is performed one cycle after its grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_req <= 1'b0;
    end else begin
      ram_req <= pick_req;
    end
  end

  always_ff @(posedge clk) begin
    ram_we    <= pick_we;
    ram_addr  <= pick_addr;
    ram_wdata <= pick_wdata;
    ram_wmask <= pick_wmask;
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  // Read data sit in the capture register three cycles after the grant.
  logic [2:0] row_read;
  logic [2:0] test_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read  <= 3'b000;
      test_read <= 3'b000;
    end else begin
      row_read  <= {row_read[1:0], row_grant & ~row_we};
      test_read <= {test_read[1:0], test_grant & ~test_we};
    end
  end

  assign row_rvalid  = row_read[2];
  assign test_rvalid = test_read[2];

endmodule
