// ============================================================================
// cfg_sync.sv    Settings copy handshake and core shadow
// ============================================================================

module cfg_sync #(
  parameter int WIDTH = 102
) (
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  input  logic             copy_rst_n,
  input  logic             write_strobe,
  input  logic [WIDTH-1:0] settings,
  output logic             pending,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             idle,
  input  logic             allowed,
  output logic [WIDTH-1:0] shadow,
  output logic             copied,
  output logic             copy_done
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             dirty;
  logic             dirty_seen;
  logic             load_holding;
  logic [WIDTH-1:0] holding;

  // --------------------------------------------------------------------------
  // Configuration side
  // --------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk   (cfg_clk),
    .rst_n (copy_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign load_holding = request_seen & ~acknowledge & cfg_rst_n;

  // A write at the loading edge is not in the holding register, so it
  // leaves dirty set and another copy follows.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      dirty <= 1'b0;
    end else begin
      dirty <= (dirty & ~load_holding) | write_strobe;
    end
  end

  // Only the core reset clears the acknowledge, so a configuration reset
  // never cuts a copy in half.
  always_ff @(posedge cfg_clk or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      acknowledge <= 1'b0;
    end else if (load_holding) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (load_holding) begin
      holding <= settings;
    end
  end

  assign pending = dirty | request_seen | acknowledge;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_dirty_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dirty),
    .q     (dirty_seen)
  );

  logic after_reset;
  logic load_shadow;

  assign load_shadow = request & acknowledge_seen & allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request     <= 1'b0;
      after_reset <= 1'b1;
      copied      <= 1'b0;
      copy_done   <= 1'b0;
    end else begin
      if (load_shadow) begin
        request     <= 1'b0;
        after_reset <= 1'b0;
        copied      <= 1'b1;
      end else if (~request & ~acknowledge_seen & idle & (dirty_seen | after_reset)) begin
        request <= 1'b1;
      end
      copy_done <= load_shadow;
    end
  end

  // The holding register is stable while the acknowledge is high, so it
  // crosses as plain data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (load_shadow) begin
      shadow <= holding;
    end
  end

endmodule
