// ============================================================================
// word_merge.sv    Slice word credits and round-robin FIFO feed
// ============================================================================

module word_merge #(
  parameter int CREDITS    = 8,
  parameter int FIFO_WORDS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_valid,
  input  logic [31:0] slice_data [3],
  output logic [2:0]  slice_credit,
  input  logic        fifo_freed,
  output logic        fifo_valid,
  output logic [31:0] fifo_data,
  output logic        idle
);

  // --------------------------------------------------------------------------
  // Slice links
  // --------------------------------------------------------------------------

  // One stage for every 800 um of wire between a slice and the FIFO in the
  // east of the band, so Y gets two and Co and Cg one each.
  localparam int STAGES [3] = '{2, 1, 1};

  logic [2:0]  link_valid;
  logic [31:0] link_data [3];
  logic [2:0]  link_busy;
  logic [2:0]  grant;
  logic [2:0]  filled;
  logic [31:0] head_data [3];

  for (genvar k = 0; k < 3; k++) begin : g_slice
    word_link #(
      .STAGES (STAGES[k])
    ) u_link (
      .clk          (clk),
      .rst_n        (rst_n),
      .slice_valid  (slice_valid[k]),
      .slice_data   (slice_data[k]),
      .slice_credit (slice_credit[k]),
      .merge_valid  (link_valid[k]),
      .merge_data   (link_data[k]),
      .merge_credit (grant[k]),
      .busy         (link_busy[k])
    );

    word_queue #(
      .DEPTH (CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (link_valid[k]),
      .push_data (link_data[k]),
      .pop       (grant[k]),
      .filled    (filled[k]),
      .head_data (head_data[k])
    );
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------

  localparam int COUNT_BITS = $clog2(FIFO_WORDS + 1);

  logic [COUNT_BITS-1:0] fifo_space;
  logic                  room;
  logic [1:0]            last_grant;

  assign room = (fifo_space != '0);

  logic [1:0] grant_index;
  logic [1:0] candidate;

  always_comb begin
    grant       = 3'b000;
    grant_index = last_grant;
    for (int step = 1; step <= 3; step++) begin
      candidate = 2'((32'(last_grant) + step) % 3);
      if (room && (grant == 3'b000) && filled[candidate]) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
      end
    end
  end

  // FIFO space counts entries not yet claimed, so a word is never sent to
  // a full FIFO however late the freed pulses arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd2;
      fifo_space <= COUNT_BITS'(FIFO_WORDS);
      fifo_valid <= 1'b0;
    end else begin
      last_grant <= grant_index;
      fifo_space <= fifo_space - COUNT_BITS'(|grant) + COUNT_BITS'(fifo_freed);
      fifo_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    fifo_data <= ({32{grant[0]}} & head_data[0])
               | ({32{grant[1]}} & head_data[1])
               | ({32{grant[2]}} & head_data[2]);
  end

  assign idle = ~(|link_busy) & ~(|filled) & ~fifo_valid;

endmodule
