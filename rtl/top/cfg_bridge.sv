// ===========================================================================
// cfg_bridge.sv: posted-write queue and access handshake to core
// ===========================================================================
module cfg_bridge #(
  parameter int DEPTH = 4
) (
  // APB half
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             core_ready,
  input  logic             push,
  input  logic             push_write,
  input  logic [13:0]      push_addr,
  input  logic [31:0]      push_wdata,
  output logic             room,
  output logic             read_done,
  output logic [31:0]      read_data,

  // Core half
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             apb_ready,

  // Global registers
  output logic             reg_valid,
  output logic             reg_write,
  output logic [5:0]       reg_offset,
  output logic [31:0]      reg_wdata,
  input  logic             reg_ack,
  input  logic [31:0]      reg_rdata,

  // Loop state window
  output logic             lsw_valid,
  output logic             lsw_write,
  output logic [10:0]      lsw_addr,
  output logic [31:0]      lsw_wdata,
  input  logic             lsw_ack,
  input  logic [31:0]      lsw_rdata,

  // Tile windows
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [10:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Queue entry: {write, word address, data}
  localparam int ENTRY_BITS = 47;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [COUNT_BITS-1:0]            count_q;
  logic [COUNT_BITS-1:0]            push_index;
  logic                             req_q;
  logic                             ack_sync;
  logic                             launch;
  logic                             finish;

  state_t                           state_q;
  logic                             req_sync;
  logic                             ack_q;
  logic                             discard_q;
  logic                             cmd_write_q;
  logic [13:0]                      cmd_addr_q;
  logic [31:0]                      cmd_wdata_q;
  logic [2:0]                       page;
  logic [5:0]                       target;
  logic [5:0]                       pending_q;
  logic [5:0]                       taken;
  logic [5:0]                       remaining;
  logic [31:0]                      answer;
  logic [31:0]                      resp_q;

  // ------------------------------------------------------------------------
  // APB half
  // ------------------------------------------------------------------------

  bit_sync u_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  // Four-phase handshake on the head entry, which holds still while req_q is
  // high. A request that falls because of a reset is never read as a new one.
  assign finish     = req_q & ack_sync;
  assign launch     = ~req_q & ~ack_sync & (count_q != '0);
  assign room       = (count_q != COUNT_BITS'(DEPTH));
  assign push_index = count_q - COUNT_BITS'(finish);

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      count_q   <= '0;
      req_q     <= 1'b0;
      read_done <= 1'b0;
      read_data <= '0;
    end else if (!core_ready) begin
      count_q   <= '0;
      req_q     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      count_q   <= count_q + COUNT_BITS'(push) - COUNT_BITS'(finish);
      read_done <= finish & ~entry_q[0][46];
      if (launch) begin
        req_q <= 1'b1;
      end else if (finish) begin
        req_q <= 1'b0;
      end
      if (finish && !entry_q[0][46]) begin
        read_data <= resp_q;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && push_index == COUNT_BITS'(i)) begin
        entry_q[i] <= {push_write, push_addr, push_wdata};
      end else if (finish && i < DEPTH - 1) begin
        entry_q[i] <= entry_q[i + 1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Core half
  // ------------------------------------------------------------------------

  bit_sync u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (req_q),
    .data_out (req_sync)
  );

  assign page = cmd_addr_q[13:11];

  // Targets: {registers, loop state, tile 3 .. tile 0}
  always_comb begin
    case (page)
      3'd0:    target = 6'b10_0000;
      3'd1:    target = 6'b01_0000;
      3'd2:    target = 6'b00_0001;
      3'd3:    target = 6'b00_0010;
      3'd4:    target = 6'b00_0100;
      3'd5:    target = 6'b00_1000;
      default: target = 6'b00_1111;
    endcase
  end

  assign taken     = pending_q & {reg_ack, lsw_ack, cfg_ack};
  assign remaining = pending_q & ~taken;

  always_comb begin
    answer = '0;
    if (taken[5]) begin
      answer = answer | reg_rdata;
    end
    if (taken[4]) begin
      answer = answer | lsw_rdata;
    end
    for (int t = 0; t < 4; t++) begin
      if (taken[t]) begin
        answer = answer | cfg_rdata[t];
      end
    end
  end

  // An access that has reached a target always runs to its acknowledge, so
  // the target never sees a second access early. An APB reset meanwhile
  // only discards the answer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q     <= IDLE;
      ack_q       <= 1'b0;
      discard_q   <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_addr_q  <= '0;
      cmd_wdata_q <= '0;
      pending_q   <= '0;
      reg_valid   <= 1'b0;
      lsw_valid   <= 1'b0;
      cfg_valid   <= '0;
    end else begin
      reg_valid <= 1'b0;
      lsw_valid <= 1'b0;
      cfg_valid <= '0;
      case (state_q)
        IDLE: begin
          if (req_sync && apb_ready) begin
            {cmd_write_q, cmd_addr_q, cmd_wdata_q} <= entry_q[0];
            discard_q <= 1'b0;
            state_q   <= ISSUE;
          end
        end
        ISSUE: begin
          reg_valid <= target[5];
          lsw_valid <= target[4];
          cfg_valid <= target[3:0];
          pending_q <= target;
          if (!apb_ready) begin
            discard_q <= 1'b1;
          end
          state_q <= WAIT;
        end
        WAIT: begin
          pending_q <= remaining;
          if (remaining == '0) begin
            if (discard_q || !apb_ready) begin
              state_q <= IDLE;
            end else begin
              ack_q   <= 1'b1;
              state_q <= DONE;
            end
          end else if (!apb_ready) begin
            discard_q <= 1'b1;
          end
        end
        default: begin
          if (!req_sync || !apb_ready) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The read answer has no reset, so that a core reset after the
  // acknowledge cannot change it before the APB half has taken it
  always_ff @(posedge core_clk) begin
    if (state_q == WAIT && |taken) begin
      resp_q <= answer;
    end
  end

  assign reg_write  = cmd_write_q;
  assign reg_offset = cmd_addr_q[5:0];
  assign reg_wdata  = cmd_wdata_q;
  assign lsw_write  = cmd_write_q;
  assign lsw_addr   = cmd_addr_q[10:0];
  assign lsw_wdata  = cmd_wdata_q;
  assign cfg_write  = cmd_write_q;
  assign cfg_addr   = cmd_addr_q[10:0];
  assign cfg_wdata  = cmd_wdata_q;

endmodule
