// ===========================================================================
// apb_slave.sv: APB3 slave, address decode and queue reads
// ===========================================================================
module apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // APB3
  input  logic [15:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain state
  input  logic        core_ready,

  // Bridge
  output logic        push,
  output logic        push_write,
  output logic [13:0] push_addr,
  output logic [31:0] push_wdata,
  input  logic        room,
  input  logic        read_done,
  input  logic [31:0] read_data,

  // Measurement queue head
  output logic        pop,
  input  logic        head_valid,
  input  logic [63:0] head_data
);

  localparam logic [5:0] QUEUE_LO    = 6'h10;
  localparam logic [5:0] QUEUE_HI    = 6'h11;
  localparam logic [5:0] QUEUE_LEVEL = 6'h12;
  localparam logic [5:0] LAST_GLOBAL = 6'h0C;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WRITE_WAIT,
    READ_PUSH,
    READ_WAIT
  } state_t;

  state_t      state_q;
  logic [1:0]  warm_q;
  logic        post_q;
  logic        cmd_write_q;
  logic [13:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic [31:0] queue_hi_q;
  logic        start;

  logic [2:0]  page;
  logic [5:0]  offset;
  logic        global_page;
  logic        global_known;
  logic        band_known;
  logic        window_known;
  logic        to_core;
  logic        queue_lo;
  logic        queue_hi;

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  assign page         = apb_paddr[15:13];
  assign offset       = apb_paddr[7:2];
  assign global_page  = (page == 3'd0) && (apb_paddr[12:8] == 5'd0);
  assign global_known = (offset <= LAST_GLOBAL) || (offset == QUEUE_LEVEL);
  assign queue_lo     = global_page && (offset == QUEUE_LO);
  assign queue_hi     = global_page && (offset == QUEUE_HI);

  // Channel-band registers 0 to 12 of channel-bands 0 to 11
  assign band_known   = (apb_paddr[11:10] == 2'd0) && (apb_paddr[9:6] < 4'd12)
                      && (apb_paddr[5:2] <= 4'd12);
  assign window_known = ~apb_paddr[12] | band_known;

  always_comb begin
    case (page)
      3'd0:                   to_core = global_page & global_known;
      3'd1:                   to_core = 1'b1;
      3'd2, 3'd3, 3'd4, 3'd5: to_core = window_known;
      3'd6:                   to_core = window_known & apb_pwrite;
      default:                to_core = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------------
  // Transfer control
  // ------------------------------------------------------------------------

  // The core state is only known once its synchronizer has settled after an
  // APB reset, so transfers wait until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_q <= 2'b00;
    end else begin
      warm_q <= {warm_q[0], 1'b1};
    end
  end

  // A select seen in the idle state starts a transfer, also when its setup
  // phase fell in the reset
  assign start = (state_q == IDLE) && apb_psel && warm_q[1];

  assign pop = start && queue_lo && !apb_pwrite && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      post_q      <= 1'b0;
      cmd_write_q <= 1'b0;
      cmd_addr_q  <= '0;
      cmd_wdata_q <= '0;
      queue_hi_q  <= '0;
      apb_prdata  <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            cmd_write_q <= apb_pwrite;
            cmd_addr_q  <= apb_paddr;
            cmd_wdata_q <= apb_pwdata;
            apb_prdata  <= '0;
            if (queue_lo || queue_hi) begin
              apb_pready <= 1'b1;
              state_q    <= ACCESS;
              if (pop) begin
                apb_prdata <= head_data[31:0];
                queue_hi_q <= head_data[63:32];
              end else if (queue_lo && !apb_pwrite) begin
                apb_pslverr <= 1'b1;
              end else if (!apb_pwrite) begin
                apb_prdata <= queue_hi_q;
              end
            end else if (!to_core || !core_ready) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              state_q     <= ACCESS;
            end else if (!apb_pwrite) begin
              state_q <= READ_PUSH;
            end else if (room) begin
              apb_pready <= 1'b1;
              post_q     <= 1'b1;
              state_q    <= ACCESS;
            end else begin
              state_q <= WRITE_WAIT;
            end
          end
        end
        WRITE_WAIT: begin
          if (!core_ready) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q     <= ACCESS;
          end else if (room) begin
            apb_pready <= 1'b1;
            post_q     <= 1'b1;
            state_q    <= ACCESS;
          end
        end
        READ_PUSH: begin
          if (!core_ready) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q     <= ACCESS;
          end else if (room) begin
            state_q <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (read_done) begin
            apb_prdata <= read_data;
            apb_pready <= 1'b1;
            state_q    <= ACCESS;
          end else if (!core_ready) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q     <= ACCESS;
          end
        end
        default: begin
          if (apb_penable) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            post_q      <= 1'b0;
            state_q     <= IDLE;
          end
        end
      endcase
    end
  end

  // Posted writes enter the queue as their transfer completes
  assign push       = (state_q == ACCESS && post_q && apb_penable)
                    || (state_q == READ_PUSH && core_ready && room);
  assign push_write = cmd_write_q;
  assign push_addr  = cmd_addr_q;
  assign push_wdata = cmd_wdata_q;

endmodule
