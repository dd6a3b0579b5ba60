// ============================================================================
// sram_test_port.sv    SRAM test access pipelines
// ============================================================================

module sram_test_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live,
  input  logic        quiet,
  input  logic        mbist_en,
  input  logic [2:0]  mbist_sel,
  input  logic [9:0]  mbist_addr,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [1:0]  mbist_bm,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] mbist_rdata,
  output logic        mbist_rvalid,
  output logic        mbist_en_q,
  output logic        test_error,
  output logic [2:0]  slice_req,
  output logic [2:0]  slice_mem,
  output logic [2:0]  slice_we,
  output logic [9:0]  slice_addr [3],
  output logic [63:0] slice_wdata [3],
  output logic [1:0]  slice_bm [3],
  input  logic [2:0]  slice_rvalid,
  input  logic [63:0] slice_rdata [3],
  output logic        fifo_req,
  output logic        fifo_we,
  output logic [7:0]  fifo_addr,
  output logic [31:0] fifo_wdata,
  input  logic        fifo_rvalid,
  input  logic [31:0] fifo_rdata
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        wen_q;
  logic        ren_q;
  logic [2:0]  sel_q;
  logic [9:0]  addr_q;
  logic [1:0]  bm_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en_q <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
      wen_q      <= mbist_wen;
      ren_q      <= mbist_ren;
    end
  end

  always_ff @(posedge clk) begin
    sel_q   <= mbist_sel;
    addr_q  <= mbist_addr;
    bm_q    <= mbist_bm;
    wdata_q <= mbist_wdata;
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // A write with ren also high is a write only, so it gives no result.
  logic        access;
  logic        take;
  logic        taken;
  logic        taken_we;
  logic [2:0]  taken_sel;
  logic [9:0]  taken_addr;
  logic [1:0]  taken_bm;
  logic [63:0] taken_wdata;

  assign access = mbist_en_q & (wen_q | ren_q) & live;
  assign take   = access & quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken      <= 1'b0;
      test_error <= 1'b0;
    end else begin
      taken      <= take;
      test_error <= access & ~quiet;
    end
  end

  always_ff @(posedge clk) begin
    taken_we    <= wen_q;
    taken_sel   <= sel_q;
    taken_addr  <= addr_q;
    taken_bm    <= bm_q;
    taken_wdata <= wdata_q;
  end

  // --------------------------------------------------------------------------
  // Outbound stages
  // --------------------------------------------------------------------------

  logic [4:0] none_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_req <= '0;
      fifo_req  <= 1'b0;
      none_read <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        slice_req[k] <= taken & ((taken_sel == 3'(k)) | (taken_sel == 3'(k + 3)));
      end
      fifo_req  <= taken & (taken_sel == 3'd6);
      none_read <= {none_read[3:0], taken & (taken_sel == 3'd7) & ~taken_we};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      slice_mem[k]   <= (taken_sel >= 3'd3);
      slice_we[k]    <= taken_we;
      slice_addr[k]  <= taken_addr;
      slice_wdata[k] <= taken_wdata;
      slice_bm[k]    <= taken_bm;
    end
    fifo_we    <= taken_we;
    fifo_addr  <= taken_addr[7:0];
    fifo_wdata <= taken_wdata[31:0];
  end

  // --------------------------------------------------------------------------
  // Return stages
  // --------------------------------------------------------------------------

  // Each source is registered in its slice or in the FIFO and merged here.
  // Only one result arrives in any cycle because every path has the same
  // latency.
  logic        merged_valid;
  logic [63:0] merged_data;
  logic [63:0] slice_result [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slice_result[k] = slice_rvalid[k] ? slice_rdata[k] : 64'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      mbist_rvalid <= 1'b0;
    end else begin
      merged_valid <= (|slice_rvalid) | fifo_rvalid | none_read[4];
      mbist_rvalid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_data <= slice_result[0] | slice_result[1] | slice_result[2]
                 | {32'd0, fifo_rvalid ? fifo_rdata : 32'd0};
    mbist_rdata <= merged_data;
  end

endmodule
