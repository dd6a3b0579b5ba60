// ============================================================================
// lift_kernel.sv    Streaming 5/3 lifting of one sequence
// ============================================================================

module lift_kernel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_data,
  output logic        pair_valid,
  output logic [15:0] pair_s,
  output logic [15:0] pair_d
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        x_valid;
  logic        x_first;
  logic        x_last;
  logic [15:0] x_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_first <= in_first;
      x_last  <= in_last;
      x_data  <= in_data;
    end
  end

  // ==========================================================================
  // Sample phase
  // ==========================================================================

  // A last sample at an odd position is x[N-1] itself. A last event at an
  // even position carries no data and stands for x[N], which is replaced by
  // x[N-2] (symmetric extension).
  logic        odd_phase;
  logic        first_pair;
  logic [15:0] even;
  logic [15:0] odd;
  logic        make_pair;
  logic [15:0] pair_odd;
  logic [15:0] pair_right;

  assign make_pair  = x_valid & ~x_first & (~odd_phase | x_last);
  assign pair_odd   = odd_phase ? x_data : odd;
  assign pair_right = x_last ? even : x_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_phase  <= 1'b0;
      first_pair <= 1'b0;
    end else if (x_valid) begin
      odd_phase  <= x_first | ~odd_phase;
      first_pair <= x_first | (first_pair & ~make_pair);
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid & (x_first | ~odd_phase)) begin
      even <= x_data;
    end
    if (x_valid & odd_phase) begin
      odd <= x_data;
    end
  end

  // ==========================================================================
  // Predict stage
  // ==========================================================================

  // d = x[2i+1] - ((x[2i] + x[2i+2]) >> 1) is formed as
  // (2 x[2i+1] + ~x[2i] + ~x[2i+2] + 3) >> 1, one carry-save row and one
  // carry-propagate adder. The constant rides in the free low bits.
  logic [18:0] p_twice_odd;
  logic [18:0] p_left;
  logic [18:0] p_right;
  logic [18:0] p_sum;
  logic [18:0] p_carry;
  logic [18:0] p_total;

  assign p_twice_odd = {{2{pair_odd[15]}}, pair_odd, 1'b1};
  assign p_left      = ~{{3{even[15]}}, even};
  assign p_right     = ~{{3{pair_right[15]}}, pair_right};
  assign p_sum       = p_twice_odd ^ p_left ^ p_right;
  assign p_carry     = (p_twice_odd & p_left) | (p_twice_odd & p_right) | (p_left & p_right);
  assign p_total     = p_sum + {p_carry[17:0], 1'b1} + 19'd1;

  logic        a_valid;
  logic        a_first;
  logic [15:0] a_even;
  logic [15:0] a_detail;
  logic [15:0] last_detail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= make_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (make_pair) begin
      a_first  <= first_pair;
      a_even   <= even;
      a_detail <= p_total[16:1];
    end
    if (a_valid) begin
      last_detail <= a_detail;
    end
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================

  // s = x[2i] + ((d[i-1] + d[i] + 2) >> 2) is formed as
  // (4 x[2i] + d[i-1] + d[i] + 2) >> 2, with d[-1] = d[0].
  logic [15:0] u_previous;
  logic [18:0] u_even;
  logic [18:0] u_left;
  logic [18:0] u_right;
  logic [18:0] u_sum;
  logic [18:0] u_carry;
  logic [18:0] u_total;

  assign u_previous = a_first ? a_detail : last_detail;
  assign u_even     = {{1{a_even[15]}}, a_even, 2'b10};
  assign u_left     = {{3{u_previous[15]}}, u_previous};
  assign u_right    = {{3{a_detail[15]}}, a_detail};
  assign u_sum      = u_even ^ u_left ^ u_right;
  assign u_carry    = (u_even & u_left) | (u_even & u_right) | (u_left & u_right);
  assign u_total    = u_sum + {u_carry[17:0], 1'b0};

  assign pair_valid = a_valid;
  assign pair_s     = u_total[17:2];
  assign pair_d     = a_detail;

endmodule
