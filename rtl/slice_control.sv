// ============================================================================
// slice_control.sv    Tile phase sequencing of one slice
// ============================================================================

module slice_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic       sample_first,
  input  logic [1:0] upgrade,
  input  logic       row_done,
  input  logic       column_done,
  input  logic       coder_busy,
  input  logic       refine_busy,
  output logic       row_start,
  output logic [1:0] row_level,
  output logic       column_start,
  output logic [1:0] column_level,
  output logic       coder_start,
  output logic       level2_ready,
  output logic       level3_ready,
  output logic       refine_start,
  output logic [1:0] refine_pass,
  output logic       first_done,
  output logic       done
);

  typedef enum logic [3:0] {
    IDLE,
    ROWS_1,
    COLUMNS_1,
    ROWS_2,
    COLUMNS_2,
    ROWS_3,
    COLUMNS_3,
    CODING,
    REFINING
  } phase_t;

  phase_t phase;
  logic   last_pass;

  // UPGRADE 3 is never stored, and counts as 2 here
  assign last_pass = (refine_pass == 2'd2) | ~upgrade[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      row_start    <= 1'b0;
      row_level    <= 2'd2;
      column_start <= 1'b0;
      column_level <= 2'd1;
      coder_start  <= 1'b0;
      level2_ready <= 1'b0;
      level3_ready <= 1'b0;
      refine_start <= 1'b0;
      refine_pass  <= 2'd1;
      first_done   <= 1'b1;
      done         <= 1'b1;
    end else begin
      row_start    <= 1'b0;
      column_start <= 1'b0;
      coder_start  <= 1'b0;
      refine_start <= 1'b0;

      if (sample_valid & sample_first) begin
        phase        <= ROWS_1;
        level2_ready <= 1'b0;
        level3_ready <= 1'b0;
        first_done   <= 1'b0;
        done         <= 1'b0;
      end else begin
        case (phase)
          ROWS_1: begin
            if (row_done) begin
              column_start <= 1'b1;
              column_level <= 2'd1;
              phase        <= COLUMNS_1;
            end
          end

          COLUMNS_1: begin
            if (column_done) begin
              coder_start <= 1'b1;
              row_start   <= 1'b1;
              row_level   <= 2'd2;
              phase       <= ROWS_2;
            end
          end

          ROWS_2: begin
            if (row_done) begin
              column_start <= 1'b1;
              column_level <= 2'd2;
              phase        <= COLUMNS_2;
            end
          end

          COLUMNS_2: begin
            if (column_done) begin
              level2_ready <= 1'b1;
              row_start    <= 1'b1;
              row_level    <= 2'd3;
              phase        <= ROWS_3;
            end
          end

          ROWS_3: begin
            if (row_done) begin
              column_start <= 1'b1;
              column_level <= 2'd3;
              phase        <= COLUMNS_3;
            end
          end

          COLUMNS_3: begin
            if (column_done) begin
              level3_ready <= 1'b1;
              phase        <= CODING;
            end
          end

          CODING: begin
            if (!coder_busy) begin
              first_done <= 1'b1;
              if (upgrade != 2'd0) begin
                refine_start <= 1'b1;
                refine_pass  <= 2'd1;
                phase        <= REFINING;
              end else begin
                done  <= 1'b1;
                phase <= IDLE;
              end
            end
          end

          // busy is ignored in the cycle of the start pulse
          REFINING: begin
            if (!refine_start && !refine_busy) begin
              if (last_pass) begin
                done  <= 1'b1;
                phase <= IDLE;
              end else begin
                refine_start <= 1'b1;
                refine_pass  <= 2'd2;
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

endmodule
