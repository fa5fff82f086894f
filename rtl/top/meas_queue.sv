// ===========================================================================
// meas_queue.sv: measurement record queue, core to APB
// ===========================================================================
module meas_queue (
  input  logic        test_mode,

  // Write side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_ready,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        drop,
  output logic [9:0]  level,

  // Read side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  localparam int LEVEL_DELAY = 12;

  logic                   rec_valid_q;
  logic [63:0]            rec_data_q;
  logic [9:0]             wr_ptr_q;
  logic [9:0]             wr_gray_q;
  logic [9:0]             wr_ptr_next;
  logic [9:0]             rd_gray_sync;
  logic [9:0]             rd_ptr_sync;
  logic [9:0]             rd_ptr_core_q;
  logic                   full;
  logic                   write;
  logic [LEVEL_DELAY-1:0] written_q;
  logic [9:0]             wr_counted_q;
  logic [9:0]             level_diff;

  logic [9:0]             wr_gray_sync;
  logic [9:0]             wr_ptr_sync;
  logic [9:0]             wr_ptr_apb_q;
  logic [9:0]             fetch_ptr_q;
  logic [9:0]             pop_ptr_q;
  logic [9:0]             pop_ptr_next;
  logic [9:0]             pop_gray_q;
  logic                   issue;
  logic                   pending_q;
  logic                   fetch_valid_q;
  logic [63:0]            fetch_q;
  logic [63:0]            ram_rdata;
  logic                   move;
  logic                   head_valid_q;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_valid_q <= 1'b0;
      rec_data_q  <= '0;
    end else begin
      rec_valid_q <= rec_valid;
      if (rec_valid) begin
        rec_data_q <= rec_data;
      end
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_rd_sync
    bit_sync u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .data_in  (pop_gray_q[i]),
      .data_out (rd_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_rd_binary
    assign rd_ptr_sync[i] = ^rd_gray_sync[9:i];
  end

  // A third stage on the pointer lets the reset flag of the other domain,
  // which has two, always arrive first. A pointer cleared by a reset is
  // therefore never taken as a real one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_ptr_core_q <= '0;
    end else if (!apb_ready) begin
      rd_ptr_core_q <= '0;
    end else begin
      rd_ptr_core_q <= rd_ptr_sync;
    end
  end

  assign wr_ptr_next = wr_ptr_q + 10'd1;
  assign full  = (wr_ptr_q[9] != rd_ptr_core_q[9]) && (wr_ptr_q[8:0] == rd_ptr_core_q[8:0]);
  assign write = rec_valid_q & ~full & apb_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
      drop      <= 1'b0;
    end else if (!apb_ready) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
      drop      <= 1'b0;
    end else begin
      drop <= rec_valid_q & full;
      if (write) begin
        wr_ptr_q  <= wr_ptr_next;
        wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
    end
  end

  // Queue level
  // A record is counted LEVEL_DELAY cycles after it is written, by which
  // time the read side holds it at the head. Software that reads the level
  // and then that many records never meets an empty queue.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written_q    <= '0;
      wr_counted_q <= '0;
      level        <= '0;
    end else if (!apb_ready) begin
      written_q    <= '0;
      wr_counted_q <= '0;
      level        <= '0;
    end else begin
      written_q <= {written_q[LEVEL_DELAY-2:0], write};
      if (written_q[LEVEL_DELAY-1]) begin
        wr_counted_q <= wr_counted_q + 10'd1;
      end
      level <= (level_diff > 10'd512) ? 10'd0 : level_diff;
    end
  end

  // Pops can briefly run ahead of the delayed count, which reads as empty
  assign level_diff = wr_counted_q - rd_ptr_core_q;

  // ------------------------------------------------------------------------
  // Record memory
  // ------------------------------------------------------------------------

  sram_2p_512x32 u_ram0 (
    .test_mode (test_mode),
    .wr_clk    (core_clk),
    .wr_enable (write),
    .wr_addr   (wr_ptr_q[8:0]),
    .wr_data   (rec_data_q[31:0]),
    .rd_clk    (apb_clk),
    .rd_enable (issue),
    .rd_addr   (fetch_ptr_q[8:0]),
    .rd_data   (ram_rdata[31:0])
  );

  sram_2p_512x32 u_ram1 (
    .test_mode (test_mode),
    .wr_clk    (core_clk),
    .wr_enable (write),
    .wr_addr   (wr_ptr_q[8:0]),
    .wr_data   (rec_data_q[63:32]),
    .rd_clk    (apb_clk),
    .rd_enable (issue),
    .rd_addr   (fetch_ptr_q[8:0]),
    .rd_data   (ram_rdata[63:32])
  );

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  for (genvar i = 0; i < 10; i++) begin : g_wr_sync
    bit_sync u_sync (
      .clk      (apb_clk),
      .rst_n    (apb_rst_n),
      .data_in  (wr_gray_q[i]),
      .data_out (wr_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_wr_binary
    assign wr_ptr_sync[i] = ^wr_gray_sync[9:i];
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      wr_ptr_apb_q <= '0;
    end else if (!core_ready) begin
      wr_ptr_apb_q <= '0;
    end else begin
      wr_ptr_apb_q <= wr_ptr_sync;
    end
  end

  // Head prefetch
  // The macro holds its output until the next read, so fetch_q copies it
  // at every edge and fetch_valid_q says whether the copy is unused.
  assign move  = fetch_valid_q & (~head_valid_q | pop);
  assign issue = core_ready & ~pending_q & (~fetch_valid_q | ~head_valid_q)
               & (fetch_ptr_q != wr_ptr_apb_q);

  always_ff @(posedge apb_clk) begin
    fetch_q <= ram_rdata;
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      fetch_ptr_q   <= '0;
      pending_q     <= 1'b0;
      fetch_valid_q <= 1'b0;
      head_valid_q  <= 1'b0;
      head_data     <= '0;
    end else if (!core_ready) begin
      fetch_ptr_q   <= '0;
      pending_q     <= 1'b0;
      fetch_valid_q <= 1'b0;
      head_valid_q  <= 1'b0;
    end else begin
      pending_q     <= issue;
      fetch_valid_q <= pending_q | (fetch_valid_q & ~move);
      if (issue) begin
        fetch_ptr_q <= fetch_ptr_q + 10'd1;
      end
      if (move) begin
        head_valid_q <= 1'b1;
        head_data    <= fetch_q;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  assign head_valid = head_valid_q & core_ready;

  // Pop pointer back to the write side
  assign pop_ptr_next = pop_ptr_q + 10'd1;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pop_ptr_q  <= '0;
      pop_gray_q <= '0;
    end else if (!core_ready) begin
      pop_ptr_q  <= '0;
      pop_gray_q <= '0;
    end else if (pop && head_valid_q) begin
      pop_ptr_q  <= pop_ptr_next;
      pop_gray_q <= pop_ptr_next ^ (pop_ptr_next >> 1);
    end
  end

endmodule
