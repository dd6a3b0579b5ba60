// ============================================================================
// slice_column_ctrl.sv    Column pass sequencing over the lanes
// ============================================================================

module slice_column_ctrl #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [1:0]          level,
  output logic                done,
  output logic                busy,
  output logic                port_req,
  output logic                port_we,
  output logic [9:0]          port_addr,
  output logic [63:0]         port_wdata,
  output logic [63:0]         port_wmask,
  input  logic                port_grant,
  output logic                lane_valid,
  output logic                lane_first,
  output logic                lane_last,
  output logic                lane_half,
  output logic                lane_pair,
  output logic                lane_odd,
  input  logic [16*LANES-1:0] lane_data
);

  // Writes trail reads by five slots of one read and one write. A pair is
  // stored in the lane five cycles after the grant of the read that
  // completes it, and its even row is loaded six operations after that
  // grant at the earliest, so it is always there in time. The pair that
  // reuses its lane buffer completes four read slots later, after its odd
  // row has been loaded, so stalls never overwrite a pending pair.
  localparam int LAG = 5;

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (start | busy | done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Pass geometry
  // ==========================================================================

  // A column of N rows takes N + 1 read slots. The extra slot is a flush
  // that completes the last pair, so every pair completes the same number of
  // slots ahead of its writes.
  logic [1:0] level_q;
  logic [6:0] rows;
  logic [3:0] last_strip;

  always_comb begin
    case (level_q)
      2'd2:    rows = 7'd32;
      2'd3:    rows = 7'd16;
      default: rows = 7'd64;
    endcase
  end

  always_comb begin
    case (level_q)
      2'd2:    last_strip = 4'd7;
      2'd3:    last_strip = 4'd3;
      default: last_strip = 4'd15;
    endcase
  end

  function automatic logic [9:0] word_address(input logic [1:0] pass_level, input logic [6:0] row, input logic [3:0] strip);
    case (pass_level)
      2'd2:    word_address = {row[4:0], 1'b0, strip};
      2'd3:    word_address = {row[3:0], 2'b00, strip};
      default: word_address = {row[5:0], strip};
    endcase
  endfunction

  // ==========================================================================
  // Slot counters
  // ==========================================================================

  logic       next_write;
  logic [2:0] lag;
  logic [6:0] read_row;
  logic       read_half;
  logic [3:0] read_strip;
  logic       read_end;
  logic [6:0] write_row;
  logic       write_half;
  logic [3:0] write_strip;
  logic       write_end;
  logic       load;
  logic       read_column_end;
  logic       write_column_end;
  logic       read_half_end;
  logic       write_half_end;

  assign load             = busy & ~write_end & (~port_req | port_grant);
  assign read_half_end    = (LANES == 4) | read_half;
  assign write_half_end   = (LANES == 4) | write_half;
  assign read_column_end  = read_row == rows;
  assign write_column_end = write_row == rows;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      level_q     <= 2'd1;
      next_write  <= 1'b0;
      lag         <= 3'd0;
      read_row    <= 7'd0;
      read_half   <= 1'b0;
      read_strip  <= 4'd0;
      read_end    <= 1'b0;
      write_row   <= 7'd0;
      write_half  <= 1'b0;
      write_strip <= 4'd0;
      write_end   <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      level_q     <= level;
      next_write  <= 1'b0;
      lag         <= 3'd0;
      read_row    <= 7'd0;
      read_half   <= 1'b0;
      read_strip  <= 4'd0;
      read_end    <= 1'b0;
      write_row   <= 7'd0;
      write_half  <= 1'b0;
      write_strip <= 4'd0;
      write_end   <= 1'b0;
    end else begin
      done <= 1'b0;

      if (load) begin
        next_write <= ~next_write;
      end

      // read slot
      if (load & ~next_write & ~read_end) begin
        if (!read_column_end) begin
          read_row <= read_row + 7'd1;
        end else begin
          read_row <= 7'd0;
          if (LANES == 2) begin
            read_half <= ~read_half;
          end
          if (read_half_end) begin
            read_strip <= read_strip + 4'd1;
            read_end   <= read_strip == last_strip;
          end
        end
      end

      // write slot
      if (load & next_write) begin
        if (lag != LAG[2:0]) begin
          lag <= lag + 3'd1;
        end else if (!write_column_end) begin
          write_row <= write_row + 7'd1;
        end else begin
          write_row <= 7'd0;
          if (LANES == 2) begin
            write_half <= ~write_half;
          end
          if (write_half_end) begin
            write_strip <= write_strip + 4'd1;
            write_end   <= write_strip == last_strip;
          end
        end
      end

      // finish once the last write is taken
      if (busy & write_end & (~port_req | port_grant)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic read_op;
  logic write_op;
  logic flush_op;
  logic event_first;
  logic event_half;
  logic flush_q;

  assign read_op  = ~next_write & ~read_end & ~read_column_end;
  assign flush_op = ~next_write & ~read_end & read_column_end;
  assign write_op = next_write & (lag == LAG[2:0]) & ~write_column_end;

  // Lanes present the pair and row that the write counters point at.
  assign lane_pair = write_row[1];
  assign lane_odd  = write_row[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      port_req <= 1'b0;
      flush_q  <= 1'b0;
    end else if (start) begin
      port_req <= 1'b0;
      flush_q  <= 1'b0;
    end else if (load) begin
      port_req <= read_op | write_op;
      flush_q  <= flush_op;
    end else if (port_grant | write_end) begin
      port_req <= 1'b0;
      flush_q  <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      port_we     <= next_write;
      port_addr   <= next_write ? word_address(level_q, write_row, write_strip) : word_address(level_q, read_row, read_strip);
      event_first <= read_row == 7'd0;
      event_half  <= read_half;
    end
    if (load & write_op) begin
      port_wdata <= {(4 / LANES){lane_data}};
    end
  end

  // Each half of the word has its own mask register, so the mask pins see
  // register outputs only.
  if (LANES == 4) begin : g_full_mask
    assign port_wmask = {64{1'b1}};
  end else begin : g_half_mask
    logic mask_low;
    logic mask_high;

    always_ff @(posedge gclk) begin
      if (load & write_op) begin
        mask_low  <= ~write_half;
        mask_high <= write_half;
      end
    end

    assign port_wmask = {{32{mask_high}}, {32{mask_low}}};
  end

  // ==========================================================================
  // Lane events
  // ==========================================================================

  // A read's data reach the lanes three cycles after its grant. A flush
  // takes the same path without a port access.
  logic       event_now;
  logic [2:0] event_valid;
  logic [2:0] event_flush;
  logic [2:0] event_start;
  logic [2:0] event_side;

  assign event_now = (port_req & ~port_we & port_grant) | flush_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 3'b000;
    end else begin
      event_valid <= {event_valid[1:0], event_now};
    end
  end

  always_ff @(posedge gclk) begin
    event_flush <= {event_flush[1:0], flush_q};
    event_start <= {event_start[1:0], event_first};
    event_side  <= {event_side[1:0], event_half};
  end

  assign lane_valid = event_valid[2];
  assign lane_last  = event_flush[2];
  assign lane_first = event_start[2];
  assign lane_half  = event_side[2];

endmodule
