// ============================================================================
// cfg_regs.sv    Register port and register file
// ============================================================================

module cfg_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        pending,
  output logic        write_strobe,
  output logic        enable,
  output logic        clear_error,
  output logic [1:0]  inst_id,
  output logic [1:0]  upgrade,
  output logic [2:0]  pass1_bits,
  output logic [2:0]  pass2_bits,
  output logic [29:0] quant_y,
  output logic [29:0] quant_co,
  output logic [29:0] quant_cg
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_INSTANCE_ID = 8'h01;
  localparam logic [7:0] ADDR_PASSES      = 8'h02;
  localparam logic [7:0] ADDR_QUANT_Y     = 8'h03;
  localparam logic [7:0] ADDR_QUANT_CO    = 8'h04;
  localparam logic [7:0] ADDR_QUANT_CG    = 8'h05;
  localparam logic [7:0] ADDR_STATUS      = 8'h06;
  localparam logic [7:0] ADDR_VERSION     = 8'h07;

  localparam logic [31:0] VERSION = 32'hDAB0_0100;

  // --------------------------------------------------------------------------
  // Saturation
  // --------------------------------------------------------------------------

  function automatic logic [2:0] limit_six(input logic [2:0] value);
    return (value == 3'd7) ? 3'd6 : value;
  endfunction

  function automatic logic [29:0] limit_quant(input logic [29:0] value);
    logic [29:0] result;
    for (int s = 0; s < 10; s++) begin
      result[3*s +: 3] = limit_six(value[3*s +: 3]);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  logic        accept;
  logic        write;
  logic [31:0] read_value;

  assign accept       = reg_req & ~reg_ack;
  assign write        = accept & reg_we;
  assign write_strobe = write & (reg_addr <= ADDR_QUANT_CG);

  always_comb begin
    case (reg_addr)
      ADDR_CTRL:        read_value = {30'd0, clear_error, enable};
      ADDR_INSTANCE_ID: read_value = {30'd0, inst_id};
      ADDR_PASSES:      read_value = {21'd0, pass2_bits, 1'b0, pass1_bits, 2'd0, upgrade};
      ADDR_QUANT_Y:     read_value = {2'd0, quant_y};
      ADDR_QUANT_CO:    read_value = {2'd0, quant_co};
      ADDR_QUANT_CG:    read_value = {2'd0, quant_cg};
      ADDR_STATUS:      read_value = {31'd0, pending};
      ADDR_VERSION:     read_value = VERSION;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= accept;
      reg_rdata <= (accept & ~reg_we) ? read_value : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      enable      <= 1'b0;
      clear_error <= 1'b0;
      inst_id     <= 2'd0;
      upgrade     <= 2'd0;
      pass1_bits  <= 3'd0;
      pass2_bits  <= 3'd0;
      quant_y     <= 30'd0;
      quant_co    <= 30'd0;
      quant_cg    <= 30'd0;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          enable      <= reg_wdata[0];
          clear_error <= reg_wdata[1];
        end
        ADDR_INSTANCE_ID: begin
          inst_id <= reg_wdata[1:0];
        end
        ADDR_PASSES: begin
          upgrade    <= (reg_wdata[1:0] == 2'd3) ? 2'd2 : reg_wdata[1:0];
          pass1_bits <= limit_six(reg_wdata[6:4]);
          pass2_bits <= limit_six(reg_wdata[10:8]);
        end
        ADDR_QUANT_Y: begin
          quant_y <= limit_quant(reg_wdata[29:0]);
        end
        ADDR_QUANT_CO: begin
          quant_co <= limit_quant(reg_wdata[29:0]);
        end
        ADDR_QUANT_CG: begin
          quant_cg <= limit_quant(reg_wdata[29:0]);
        end
        default: begin
        end
      endcase
    end
  end

endmodule
