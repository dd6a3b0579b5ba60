// ============================================================================
// dabchick_enc.sv    Encoder macro top level
// ============================================================================

module dabchick_enc #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        west_pix_valid,
  input  logic [27:0] west_pix_data,
  input  logic        west_code_valid,
  input  logic [31:0] west_code_data,
  output logic        east_pix_valid,
  output logic [27:0] east_pix_data,
  output logic        east_code_valid,
  output logic [31:0] east_code_data,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        flag_tile_free,
  output logic        flag_error,
  input  logic        mbist_en,
  input  logic [2:0]  mbist_sel,
  input  logic [9:0]  mbist_addr,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [1:0]  mbist_bm,
  input  logic [63:0] mbist_wdata,
  output logic [63:0] mbist_rdata,
  output logic        mbist_rvalid,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The synchronizer output switches the tap and the insertion off one edge
  // before the registered copy clears the datapath, so a word in flight is
  // either inserted whole or not at all.
  logic tap_rst_n;
  logic datapath_rst_q;
  logic core_rst_n;
  logic tap_on;
  logic cfg_domain_rst_n;
  logic copy_rst_n;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  always_ff @(posedge clk) begin
    datapath_rst_q <= tap_rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : datapath_rst_q;
  assign tap_on     = tap_rst_n & core_rst_n;

  reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_domain_rst_n)
  );

  // The copy acknowledge on cfg_clk belongs to the core domain.
  reset_sync u_copy_rst_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (copy_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register file and settings copy
  // --------------------------------------------------------------------------

  localparam int SETTINGS = 102;

  logic                write_strobe;
  logic                pending;
  logic                reg_enable;
  logic                reg_clear_error;
  logic [1:0]          reg_inst_id;
  logic [1:0]          reg_upgrade;
  logic [2:0]          reg_pass1_bits;
  logic [2:0]          reg_pass2_bits;
  logic [29:0]         reg_quant_y;
  logic [29:0]         reg_quant_co;
  logic [29:0]         reg_quant_cg;
  logic [SETTINGS-1:0] settings;
  logic [SETTINGS-1:0] shadow;
  logic                copied;
  logic                copy_done;

  cfg_regs u_cfg (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_domain_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .pending      (pending),
    .write_strobe (write_strobe),
    .enable       (reg_enable),
    .clear_error  (reg_clear_error),
    .inst_id      (reg_inst_id),
    .upgrade      (reg_upgrade),
    .pass1_bits   (reg_pass1_bits),
    .pass2_bits   (reg_pass2_bits),
    .quant_y      (reg_quant_y),
    .quant_co     (reg_quant_co),
    .quant_cg     (reg_quant_cg)
  );

  assign settings = {reg_quant_cg, reg_quant_co, reg_quant_y, reg_pass2_bits,
                     reg_pass1_bits, reg_upgrade, reg_inst_id, reg_clear_error,
                     reg_enable};

  logic idle;
  logic quiet;
  logic copy_allowed;

  cfg_sync #(
    .WIDTH (SETTINGS)
  ) u_cfg_sync (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_domain_rst_n),
    .copy_rst_n   (copy_rst_n),
    .write_strobe (write_strobe),
    .settings     (settings),
    .pending      (pending),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .idle         (idle),
    .allowed      (copy_allowed),
    .shadow       (shadow),
    .copied       (copied),
    .copy_done    (copy_done)
  );

  // shadow fields
  logic        enable;
  logic        clear_error;
  logic [1:0]  inst_id;
  logic [1:0]  upgrade;
  logic [2:0]  pass1_bits;
  logic [2:0]  pass2_bits;
  logic [29:0] quant [3];

  assign enable      = shadow[0];
  assign clear_error = shadow[1];
  assign inst_id     = shadow[3:2];
  assign upgrade     = shadow[5:4];
  assign pass1_bits  = shadow[8:6];
  assign pass2_bits  = shadow[11:9];
  assign quant[0]    = shadow[41:12];
  assign quant[1]    = shadow[71:42];
  assign quant[2]    = shadow[101:72];

  // --------------------------------------------------------------------------
  // Pixel chain and tile input
  // --------------------------------------------------------------------------

  logic              tap_valid;
  logic [27:0]       tap_data;
  logic              free;
  logic              mbist_en_q;
  logic              start_accept;
  logic              framing;
  logic              tile_error;
  logic              sample_valid;
  logic              sample_first;
  logic signed [8:0] sample [3];

  pixel_chain u_pix_chain (
    .clk        (clk),
    .west_valid (west_pix_valid),
    .west_data  (west_pix_data),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .east_valid (east_pix_valid),
    .east_data  (east_pix_data)
  );

  tile_input u_tile_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tap_on       (tap_on),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .inst_id      (inst_id),
    .listen       (enable & copied),
    .free         (free),
    .mbist_en_q   (mbist_en_q),
    .start_accept (start_accept),
    .framing      (framing),
    .error        (tile_error),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_y     (sample[0]),
    .sample_co    (sample[1]),
    .sample_cg    (sample[2])
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [2:0] slice_done;
  logic       merge_idle;
  logic       fifo_idle;
  logic       test_error;
  logic       parity;

  tile_sequencer u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tap_on         (tap_on),
    .enable         (enable),
    .copied         (copied),
    .mbist_en_q     (mbist_en_q),
    .start_accept   (start_accept),
    .start_seen     (tap_valid & tap_data[24]),
    .framing        (framing),
    .slice_done     (slice_done),
    .merge_idle     (merge_idle),
    .fifo_idle      (fifo_idle),
    .tile_error     (tile_error),
    .test_error     (test_error),
    .copy_done      (copy_done),
    .clear_error    (clear_error),
    .idle           (idle),
    .free           (free),
    .quiet          (quiet),
    .copy_allowed   (copy_allowed),
    .parity         (parity),
    .flag_tile_free (flag_tile_free),
    .flag_error     (flag_error)
  );

  // --------------------------------------------------------------------------
  // Component slices
  // --------------------------------------------------------------------------

  logic [2:0]  word_valid;
  logic [31:0] word_data [3];
  logic [2:0]  word_credit;
  logic [2:0]  first_done;
  logic [2:0]  slice_test_req;
  logic [2:0]  slice_test_mem;
  logic [2:0]  slice_test_we;
  logic [9:0]  slice_test_addr [3];
  logic [63:0] slice_test_wdata [3];
  logic [1:0]  slice_test_bm [3];
  logic [2:0]  slice_test_rvalid;
  logic [63:0] slice_test_rdata [3];

  component_slice #(
    .COMPONENT (0),
    .LANES     (LANES),
    .CREDITS   (8)
  ) u_slice_y (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample[0]),
    .quant        (quant[0]),
    .upgrade      (upgrade),
    .pass1_bits   (pass1_bits),
    .pass2_bits   (pass2_bits),
    .inst_id      (inst_id),
    .parity       (parity),
    .word_valid   (word_valid[0]),
    .word_data    (word_data[0]),
    .word_credit  (word_credit[0]),
    .first_done   (first_done[0]),
    .done         (slice_done[0]),
    .test_req     (slice_test_req[0]),
    .test_mem     (slice_test_mem[0]),
    .test_we      (slice_test_we[0]),
    .test_addr    (slice_test_addr[0]),
    .test_wdata   (slice_test_wdata[0]),
    .test_bm      (slice_test_bm[0]),
    .test_rvalid  (slice_test_rvalid[0]),
    .test_rdata   (slice_test_rdata[0])
  );

  component_slice #(
    .COMPONENT (1),
    .LANES     (LANES),
    .CREDITS   (8)
  ) u_slice_co (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample[1]),
    .quant        (quant[1]),
    .upgrade      (upgrade),
    .pass1_bits   (pass1_bits),
    .pass2_bits   (pass2_bits),
    .inst_id      (inst_id),
    .parity       (parity),
    .word_valid   (word_valid[1]),
    .word_data    (word_data[1]),
    .word_credit  (word_credit[1]),
    .first_done   (first_done[1]),
    .done         (slice_done[1]),
    .test_req     (slice_test_req[1]),
    .test_mem     (slice_test_mem[1]),
    .test_we      (slice_test_we[1]),
    .test_addr    (slice_test_addr[1]),
    .test_wdata   (slice_test_wdata[1]),
    .test_bm      (slice_test_bm[1]),
    .test_rvalid  (slice_test_rvalid[1]),
    .test_rdata   (slice_test_rdata[1])
  );

  component_slice #(
    .COMPONENT (2),
    .LANES     (LANES),
    .CREDITS   (8)
  ) u_slice_cg (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample[2]),
    .quant        (quant[2]),
    .upgrade      (upgrade),
    .pass1_bits   (pass1_bits),
    .pass2_bits   (pass2_bits),
    .inst_id      (inst_id),
    .parity       (parity),
    .word_valid   (word_valid[2]),
    .word_data    (word_data[2]),
    .word_credit  (word_credit[2]),
    .first_done   (first_done[2]),
    .done         (slice_done[2]),
    .test_req     (slice_test_req[2]),
    .test_mem     (slice_test_mem[2]),
    .test_we      (slice_test_we[2]),
    .test_addr    (slice_test_addr[2]),
    .test_wdata   (slice_test_wdata[2]),
    .test_bm      (slice_test_bm[2]),
    .test_rvalid  (slice_test_rvalid[2]),
    .test_rdata   (slice_test_rdata[2])
  );

  // --------------------------------------------------------------------------
  // Word merge, code FIFO and code chain
  // --------------------------------------------------------------------------

  logic        fifo_freed;
  logic        fifo_wr_valid;
  logic [31:0] fifo_wr_data;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_pop;
  logic        fifo_test_req;
  logic        fifo_test_we;
  logic [7:0]  fifo_test_addr;
  logic [31:0] fifo_test_wdata;
  logic        fifo_test_rvalid;
  logic [31:0] fifo_test_rdata;

  word_merge #(
    .CREDITS    (8),
    .FIFO_WORDS (256)
  ) u_words (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_valid  (word_valid),
    .slice_data   (word_data),
    .slice_credit (word_credit),
    .fifo_freed   (fifo_freed),
    .fifo_valid   (fifo_wr_valid),
    .fifo_data    (fifo_wr_data),
    .idle         (merge_idle)
  );

  code_fifo u_code_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .wr_valid    (fifo_wr_valid),
    .wr_data     (fifo_wr_data),
    .entry_freed (fifo_freed),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .idle        (fifo_idle),
    .test_req    (fifo_test_req),
    .test_we     (fifo_test_we),
    .test_addr   (fifo_test_addr),
    .test_wdata  (fifo_test_wdata),
    .test_rvalid (fifo_test_rvalid),
    .test_rdata  (fifo_test_rdata)
  );

  code_chain u_code_chain (
    .clk           (clk),
    .west_valid    (west_code_valid),
    .west_data     (west_code_data),
    .insert_enable (tap_on),
    .insert_valid  (head_valid),
    .insert_data   (head_data),
    .insert_taken  (head_pop),
    .east_valid    (east_code_valid),
    .east_data     (east_code_data)
  );

  // --------------------------------------------------------------------------
  // SRAM test port
  // --------------------------------------------------------------------------

  sram_test_port u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .live         (tap_on),
    .quiet        (quiet),
    .mbist_en     (mbist_en),
    .mbist_sel    (mbist_sel),
    .mbist_addr   (mbist_addr),
    .mbist_wen    (mbist_wen),
    .mbist_ren    (mbist_ren),
    .mbist_bm     (mbist_bm),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata),
    .mbist_rvalid (mbist_rvalid),
    .mbist_en_q   (mbist_en_q),
    .test_error   (test_error),
    .slice_req    (slice_test_req),
    .slice_mem    (slice_test_mem),
    .slice_we     (slice_test_we),
    .slice_addr   (slice_test_addr),
    .slice_wdata  (slice_test_wdata),
    .slice_bm     (slice_test_bm),
    .slice_rvalid (slice_test_rvalid),
    .slice_rdata  (slice_test_rdata),
    .fifo_req     (fifo_test_req),
    .fifo_we      (fifo_test_we),
    .fifo_addr    (fifo_test_addr),
    .fifo_wdata   (fifo_test_wdata),
    .fifo_rvalid  (fifo_test_rvalid),
    .fifo_rdata   (fifo_test_rdata)
  );

  // scan chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
