// ============================================================================
// word_queue.sv    Small register queue of code words
// ============================================================================

module word_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        filled,
  output logic [31:0] head_data
);

  localparam int INDEX = $clog2(DEPTH);

  logic [31:0]    entry [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [INDEX:0]   count;

  // Credits bound the pushes to DEPTH words, so there is no full check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX+1)'(push) - (INDEX+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign filled    = (count != '0);
  assign head_data = entry[read_index];

endmodule
