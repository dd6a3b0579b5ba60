// ============================================================================
// component_slice.sv    Buffers and engines of one tile component
// ============================================================================

module component_slice #(
  parameter int COMPONENT = 0,
  parameter int LANES     = 4,
  parameter int CREDITS   = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [8:0]  sample,
  input  logic [29:0] quant,
  input  logic [1:0]  upgrade,
  input  logic [2:0]  pass1_bits,
  input  logic [2:0]  pass2_bits,
  input  logic [1:0]  inst_id,
  input  logic        parity,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_credit,
  output logic        first_done,
  output logic        done,
  input  logic        test_req,
  input  logic        test_mem,
  input  logic        test_we,
  input  logic [9:0]  test_addr,
  input  logic [63:0] test_wdata,
  input  logic [1:0]  test_bm,
  output logic        test_rvalid,
  output logic [63:0] test_rdata
);

  // ==========================================================================
  // Phase control
  // ==========================================================================

  logic       row_start;
  logic [1:0] row_level;
  logic       row_done;
  logic       column_start;
  logic [1:0] column_level;
  logic       column_done;
  logic       coder_start;
  logic       coder_busy;
  logic       level2_ready;
  logic       level3_ready;
  logic       refine_start;
  logic [1:0] refine_pass;
  logic       refine_busy;

  slice_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .upgrade      (upgrade),
    .row_done     (row_done),
    .column_done  (column_done),
    .coder_busy   (coder_busy),
    .refine_busy  (refine_busy),
    .row_start    (row_start),
    .row_level    (row_level),
    .column_start (column_start),
    .column_level (column_level),
    .coder_start  (coder_start),
    .level2_ready (level2_ready),
    .level3_ready (level3_ready),
    .refine_start (refine_start),
    .refine_pass  (refine_pass),
    .first_done   (first_done),
    .done         (done)
  );

  // ==========================================================================
  // Coefficient buffer
  // ==========================================================================

  logic        coder_req;
  logic [9:0]  coder_addr;
  logic        column_req;
  logic        column_we;
  logic [9:0]  column_addr;
  logic [63:0] column_wdata;
  logic [63:0] column_wmask;
  logic        column_grant;
  logic        row_req;
  logic        row_we;
  logic [9:0]  row_addr;
  logic [63:0] row_wdata;
  logic        row_grant;
  logic        row_rvalid;
  logic        coef_test_req;
  logic        coef_test_rvalid;
  logic        coef_req;
  logic        coef_we;
  logic [9:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_wmask;
  logic [63:0] coef_rdata;

  // The port registers test requests after its mux, so they need no copy
  // here.
  assign coef_test_req = test_req & ~test_mem;

  coef_port u_coef_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .coder_req    (coder_req),
    .coder_addr   (coder_addr),
    .column_req   (column_req),
    .column_we    (column_we),
    .column_addr  (column_addr),
    .column_wdata (column_wdata),
    .column_wmask (column_wmask),
    .column_grant (column_grant),
    .row_req      (row_req),
    .row_we       (row_we),
    .row_addr     (row_addr),
    .row_wdata    (row_wdata),
    .row_grant    (row_grant),
    .row_rvalid   (row_rvalid),
    .test_req     (coef_test_req),
    .test_we      (test_we),
    .test_addr    (test_addr),
    .test_wdata   (test_wdata),
    .test_bm      (test_bm),
    .test_rvalid  (coef_test_rvalid),
    .ram_req      (coef_req),
    .ram_we       (coef_we),
    .ram_addr     (coef_addr),
    .ram_wdata    (coef_wdata),
    .ram_wmask    (coef_wmask)
  );

  sram_1024x64 u_coef_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (coef_req),
    .we      (coef_we),
    .addr    (coef_addr),
    .wdata   (coef_wdata),
    .wmask   (coef_wmask),
    .rdata   (coef_rdata)
  );

  // ==========================================================================
  // Row lifting
  // ==========================================================================

  row_lift u_row_lift (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample),
    .start        (row_start),
    .level        (row_level),
    .done         (row_done),
    .port_req     (row_req),
    .port_we      (row_we),
    .port_addr    (row_addr),
    .port_wdata   (row_wdata),
    .port_grant   (row_grant),
    .port_rvalid  (row_rvalid),
    .port_rdata   (coef_rdata)
  );

  // ==========================================================================
  // Column lanes
  // ==========================================================================

  logic                column_busy;
  logic                lane_valid;
  logic                lane_first;
  logic                lane_last;
  logic                lane_half;
  logic                lane_pair;
  logic                lane_odd;
  logic [16*LANES-1:0] lane_column;
  logic [16*LANES-1:0] lane_data;

  slice_column_ctrl #(
    .LANES (LANES)
  ) u_column_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (column_start),
    .level      (column_level),
    .done       (column_done),
    .busy       (column_busy),
    .port_req   (column_req),
    .port_we    (column_we),
    .port_addr  (column_addr),
    .port_wdata (column_wdata),
    .port_wmask (column_wmask),
    .port_grant (column_grant),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_last  (lane_last),
    .lane_half  (lane_half),
    .lane_pair  (lane_pair),
    .lane_odd   (lane_odd),
    .lane_data  (lane_data)
  );

  // With two lanes each strip is passed twice, first over columns 0 and 1
  // of its words, then over columns 2 and 3.
  if (LANES == 4) begin : g_full_strip
    assign lane_column = coef_rdata;
  end else begin : g_half_strip
    assign lane_column = lane_half ? coef_rdata[63:32] : coef_rdata[31:0];
  end

  column_lane u_lane [LANES-1:0] (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .enable   (column_busy),
    .in_valid (lane_valid),
    .in_first (lane_first),
    .in_last  (lane_last),
    .in_data  (lane_column),
    .out_pair (lane_pair),
    .out_odd  (lane_odd),
    .out_data (lane_data)
  );

  // ==========================================================================
  // Coder and refiner
  // ==========================================================================

  logic [63:0] resid_rdata;
  logic        coder_res_req;
  logic [8:0]  coder_res_addr;
  logic [63:0] coder_res_wdata;
  logic        coder_word_valid;
  logic [31:0] coder_word_data;
  logic        coder_word_ready;
  logic        refine_res_req;
  logic [8:0]  refine_res_addr;
  logic        refine_word_valid;
  logic [31:0] refine_word_data;
  logic        refine_word_ready;

  rlgr_coder #(
    .COMPONENT (COMPONENT)
  ) u_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (coder_start),
    .quant        (quant),
    .inst_id      (inst_id),
    .parity       (parity),
    .level2_ready (level2_ready),
    .level3_ready (level3_ready),
    .rd_req       (coder_req),
    .rd_addr      (coder_addr),
    .rd_data      (coef_rdata),
    .res_req      (coder_res_req),
    .res_addr     (coder_res_addr),
    .res_wdata    (coder_res_wdata),
    .word_valid   (coder_word_valid),
    .word_data    (coder_word_data),
    .word_ready   (coder_word_ready),
    .busy         (coder_busy)
  );

  refine_pass #(
    .COMPONENT (COMPONENT)
  ) u_refine (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (refine_start),
    .pass       (refine_pass),
    .quant      (quant),
    .pass1_bits (pass1_bits),
    .pass2_bits (pass2_bits),
    .inst_id    (inst_id),
    .parity     (parity),
    .res_req    (refine_res_req),
    .res_addr   (refine_res_addr),
    .res_rdata  (resid_rdata),
    .word_valid (refine_word_valid),
    .word_data  (refine_word_data),
    .word_ready (refine_word_ready),
    .busy       (refine_busy)
  );

  // ==========================================================================
  // Residual buffer
  // ==========================================================================

  // The coder sits in the middle of the band and the test port under the
  // north pins, so their requests are registered once more beside the
  // buffer. The coder's last write still lands cycles before its busy
  // falls, and the refiner starts only after that.
  logic        coder_write;
  logic [8:0]  coder_write_addr;
  logic [63:0] coder_write_data;
  logic        resid_test_req;
  logic        resid_test_we;
  logic [8:0]  resid_test_addr;
  logic [63:0] resid_test_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coder_write    <= 1'b0;
      resid_test_req <= 1'b0;
    end else begin
      coder_write    <= coder_res_req;
      resid_test_req <= test_req & test_mem;
    end
  end

  always_ff @(posedge clk) begin
    if (coder_res_req) begin
      coder_write_addr <= coder_res_addr;
      coder_write_data <= coder_res_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (test_req && test_mem) begin
      resid_test_we    <= test_we;
      resid_test_addr  <= test_addr[8:0];
      resid_test_wdata <= test_wdata;
    end
  end

  // The coder writes and the refiner reads in turn, and test access comes
  // only while the slice is done, so a fixed priority never drops a request.
  logic        resid_req;
  logic        resid_we;
  logic [8:0]  resid_addr;
  logic [63:0] resid_wdata;
  logic        resid_test_grant;
  logic [1:0]  resid_test_read;

  assign resid_test_grant = resid_test_req & ~coder_write & ~refine_res_req;

  always_comb begin
    resid_req   = 1'b1;
    resid_we    = 1'b1;
    resid_addr  = coder_write_addr;
    resid_wdata = coder_write_data;
    if (!coder_write) begin
      if (refine_res_req) begin
        resid_we   = 1'b0;
        resid_addr = refine_res_addr;
      end else begin
        resid_req   = resid_test_req;
        resid_we    = resid_test_we;
        resid_addr  = resid_test_addr;
        resid_wdata = resid_test_wdata;
      end
    end
  end

  sram_512x64 u_resid_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (resid_req),
    .we      (resid_we),
    .addr    (resid_addr),
    .wdata   (resid_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (resid_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_test_read <= 2'b00;
    end else begin
      resid_test_read <= {resid_test_read[0], resid_test_grant & ~resid_test_we};
    end
  end

  // ==========================================================================
  // Test read return
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_rvalid <= 1'b0;
    end else begin
      test_rvalid <= coef_test_rvalid | resid_test_read[1];
    end
  end

  always_ff @(posedge clk) begin
    if (coef_test_rvalid | resid_test_read[1]) begin
      test_rdata <= resid_test_read[1] ? resid_rdata : coef_rdata;
    end
  end

  // ==========================================================================
  // Word output
  // ==========================================================================

  slice_word_out #(
    .CREDITS (CREDITS)
  ) u_words (
    .clk          (clk),
    .rst_n        (rst_n),
    .coder_valid  (coder_word_valid),
    .coder_data   (coder_word_data),
    .coder_ready  (coder_word_ready),
    .refine_valid (refine_word_valid),
    .refine_data  (refine_word_data),
    .refine_ready (refine_word_ready),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_credit  (word_credit)
  );

endmodule
