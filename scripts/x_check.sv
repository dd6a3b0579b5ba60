// ============================================================================
// x_check.sv    Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module x_check;

  localparam real CLK_PERIOD     = 9.433;
  localparam real CFG_CLK_PERIOD = 20.0;
  localparam int  IDLE_CYCLES    = 300;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // The chain stage registers have no reset, so east_pix_valid and
  // east_code_valid become known only after the west valids have been low
  // for four cycles. The valids are therefore driven low from time 0.
  logic        west_pix_valid = 1'b0;
  logic [27:0] west_pix_data = '0;
  logic        west_code_valid = 1'b0;
  logic [31:0] west_code_data = '0;
  wire         east_pix_valid;
  wire  [27:0] east_pix_data;
  wire         east_code_valid;
  wire  [31:0] east_code_data;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         flag_tile_free;
  wire         flag_error;

  logic        mbist_en = 1'b0;
  logic [2:0]  mbist_sel = '0;
  logic [9:0]  mbist_addr = '0;
  logic        mbist_wen = 1'b0;
  logic        mbist_ren = 1'b0;
  logic [1:0]  mbist_bm = '0;
  logic [63:0] mbist_wdata = '0;
  wire  [63:0] mbist_rdata;
  wire         mbist_rvalid;

  dabchick_enc dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknowns = 0;
  int   failures = 0;

  wire [5:0] controls = {flag_tile_free, flag_error, reg_ack, mbist_rvalid,
                         east_pix_valid, east_code_valid};

  function automatic string control_name(input int index);
    case (index)
      5:       return "flag_tile_free";
      4:       return "flag_error";
      3:       return "reg_ack";
      2:       return "mbist_rvalid";
      1:       return "east_pix_valid";
      default: return "east_code_valid";
    endcase
  endfunction

  always @(controls or posedge clk or negedge clk or posedge cfg_clk or negedge cfg_clk) begin
    if (checking) begin
      for (int index = 0; index < 6; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (unknowns < 10) begin
            $display("X CHECK: %s is %b at %0t ps", control_name(index), controls[index], $time);
          end
          unknowns++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 8);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("X CHECK: no acknowledge for address %0h", address);
      failures++;
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    // Both resets held over several edges, then released between edges
    repeat (10) @(posedge cfg_clk);
    #3.1;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #2.7;
    rst_n    = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    access(1'b0, 8'h07, 32'd0, value);
    if (value !== 32'hDAB0_0100) begin
      $display("X CHECK: VERSION read %h", value);
      failures++;
    end
    access(1'b1, 8'h01, 32'h0000_0002, value);
    access(1'b1, 8'h02, 32'h0000_0521, value);
    access(1'b1, 8'h00, 32'h0000_0001, value);
    access(1'b0, 8'h06, 32'd0, value);
    access(1'b0, 8'h00, 32'd0, value);
    if (value !== 32'h0000_0001) begin
      $display("X CHECK: CTRL read %h", value);
      failures++;
    end
    access(1'b0, 8'h02, 32'd0, value);

    repeat (IDLE_CYCLES) @(posedge clk);

    if (unknowns == 0 && failures == 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL: %0d unknown samples, %0d access errors", unknowns, failures);
    end
    $finish;
  end

endmodule
