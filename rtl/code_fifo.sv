// ============================================================================
// code_fifo.sv    Code word FIFO with read prefetch
// ============================================================================

module code_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        entry_freed,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop,
  output logic        idle,
  input  logic        test_req,
  input  logic        test_we,
  input  logic [7:0]  test_addr,
  input  logic [31:0] test_wdata,
  output logic        test_rvalid,
  output logic [31:0] test_rdata
);

  // --------------------------------------------------------------------------
  // Memory pointers
  // --------------------------------------------------------------------------

  // The read side compares against the registered write pointer, so an
  // entry is read one cycle after the macro has written it at the earliest.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       stored;
  logic       fetch;

  assign stored = (write_pointer != read_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_freed   <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 9'd1;
      end
      entry_freed <= fetch;
    end
  end

  // --------------------------------------------------------------------------
  // Test request stage
  // --------------------------------------------------------------------------

  // The test port sits under the north pins in the centre, so its request is
  // registered once more beside the macro. The copy loads only with its own
  // request, which keeps synthesis from merging it with the slice copies.
  logic        test_req_q;
  logic        test_we_q;
  logic [7:0]  test_addr_q;
  logic [31:0] test_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_req_q <= 1'b0;
    end else begin
      test_req_q <= test_req;
    end
  end

  always_ff @(posedge clk) begin
    if (test_req) begin
      test_we_q    <= test_we;
      test_addr_q  <= test_addr;
      test_wdata_q <= test_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  logic        test_write;
  logic        test_read;
  logic        ram_wr_req;
  logic [7:0]  ram_wr_addr;
  logic [31:0] ram_wr_data;
  logic        ram_rd_req;
  logic [7:0]  ram_rd_addr;
  logic [31:0] ram_rd_data;

  assign test_write = test_req_q & test_we_q;
  assign test_read  = test_req_q & ~test_we_q;

  // Test accesses come only while the FIFO is empty, so they never meet
  // functional traffic.
  assign ram_wr_req  = wr_valid | test_write;
  assign ram_wr_addr = test_write ? test_addr_q : write_pointer[7:0];
  assign ram_wr_data = test_write ? test_wdata_q : wr_data;
  assign ram_rd_req  = fetch | test_read;
  assign ram_rd_addr = test_read ? test_addr_q : read_pointer[7:0];

  sram_256x32_2p u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_req  (ram_wr_req),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_req  (ram_rd_req),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------

  logic fetch1;
  logic fetch2;
  logic test1;
  logic test2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1      <= 1'b0;
      fetch2      <= 1'b0;
      test1       <= 1'b0;
      test2       <= 1'b0;
      test_rvalid <= 1'b0;
    end else begin
      fetch1      <= fetch;
      fetch2      <= fetch1;
      test1       <= test_read;
      test2       <= test1;
      test_rvalid <= test2;
    end
  end

  always_ff @(posedge clk) begin
    test_rdata <= test2 ? ram_rd_data : 32'd0;
  end

  // --------------------------------------------------------------------------
  // Prefetch queue
  // --------------------------------------------------------------------------

  // Four entries cover the three cycles from a read request to its word in
  // the queue, so the chain can take a word every cycle.
  logic [31:0] queue [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [3:0]  claimed_next;
  logic        room_next;
  logic [8:0]  write_next;
  logic [8:0]  read_next;

  // The fetch decision is made one cycle ahead from the next pointers and
  // claims, so the read request reaches the pin registers straight from a
  // flop. head_pop comes from the chain insertion and selects late.
  assign claimed_next = {1'b0, queue_count} + {3'd0, fetch1} + {3'd0, fetch2} + {3'd0, fetch};
  assign room_next    = head_pop ? (claimed_next <= 4'd4) : (claimed_next < 4'd4);
  assign write_next   = write_pointer + {8'd0, wr_valid};
  assign read_next    = read_pointer + {8'd0, fetch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 1'b0;
    end else begin
      fetch <= (write_next != read_next) & room_next & ~(test_req & ~test_we);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (fetch2) begin
        queue_write <= queue_write + 2'd1;
      end
      if (head_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, fetch2} - {2'd0, head_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch2) begin
      queue[queue_write] <= ram_rd_data;
    end
  end

  assign head_valid = (queue_count != 3'd0);
  assign head_data  = queue[queue_read];

  assign idle = ~stored & ~fetch1 & ~fetch2 & ~head_valid;

endmodule
