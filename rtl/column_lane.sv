// ============================================================================
// column_lane.sv    Column lifting of one buffer column
// ============================================================================

module column_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_data,
  input  logic        out_pair,
  input  logic        out_odd,
  output logic [15:0] out_data
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Lifting
  // ==========================================================================

  logic        pair_valid;
  logic [15:0] pair_s;
  logic [15:0] pair_d;

  lift_kernel u_kernel (
    .clk        (gclk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_data    (in_data),
    .pair_valid (pair_valid),
    .pair_s     (pair_s),
    .pair_d     (pair_d)
  );

  // ==========================================================================
  // Pair buffers
  // ==========================================================================

  // Two pairs are held because the write of a pair's odd row can trail the
  // arrival of the next pair when the coder takes the port.
  logic        write_pair;
  logic [15:0] even_row [2];
  logic [15:0] odd_row  [2];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= 1'b0;
    end else if (in_valid & in_first) begin
      write_pair <= 1'b0;
    end else if (pair_valid) begin
      write_pair <= ~write_pair;
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      even_row[write_pair] <= pair_s;
      odd_row[write_pair]  <= pair_d;
    end
  end

  assign out_data = out_odd ? odd_row[out_pair] : even_row[out_pair];

endmodule
