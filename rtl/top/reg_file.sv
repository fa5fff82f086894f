// ===========================================================================
// reg_file.sv: global registers of the core domain
// ===========================================================================
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_offset,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,

  // Status sources
  input  logic [15:0] sat_busy,
  input  logic        job_overrun,
  input  logic        queue_drop,
  input  logic [3:0]  dump_overrun,
  input  logic [9:0]  queue_level,

  // Control fields
  output logic        test_int,
  output logic        fix_en,
  output logic [15:0] sat_enable,
  output logic [4:0]  kp1,
  output logic [4:0]  ki1,
  output logic [4:0]  kf,
  output logic [4:0]  kp5,
  output logic [4:0]  ki5,
  output logic [4:0]  kc,
  output logic [4:0]  ks,
  output logic [15:0] lock_thr,
  output logic [7:0]  lock_cnt,
  output logic [4:0]  fix_m,
  output logic [7:0]  fix_l,
  output logic [15:0] fix_thr
);

  // Word offsets
  localparam logic [5:0] ID            = 6'h00;
  localparam logic [5:0] CTRL          = 6'h01;
  localparam logic [5:0] SAT_ENABLE    = 6'h02;
  localparam logic [5:0] SAT_BUSY      = 6'h03;
  localparam logic [5:0] STATUS        = 6'h04;
  localparam logic [5:0] QUEUE_DROPS   = 6'h05;
  localparam logic [5:0] DUMP_OVERRUNS = 6'h06;
  localparam logic [5:0] JOB_OVERRUNS  = 6'h07;
  localparam logic [5:0] GAIN_E1       = 6'h08;
  localparam logic [5:0] GAIN_E5       = 6'h09;
  localparam logic [5:0] GAIN_CODE     = 6'h0A;
  localparam logic [5:0] LOCK          = 6'h0B;
  localparam logic [5:0] FIX           = 6'h0C;
  localparam logic [5:0] QUEUE_LEVEL   = 6'h12;

  localparam logic [31:0] ID_VALUE = 32'h4252_4E54;

  logic        write;
  logic        control_write;
  logic [2:0]  status_q;
  logic [2:0]  status_set;
  logic [15:0] queue_drops_q;
  logic [15:0] dump_overruns_q;
  logic [15:0] job_overruns_q;
  logic        job_overrun_q;
  logic        queue_drop_q;
  logic [3:0]  dump_overrun_q;
  logic [2:0]  dump_overrun_sum;
  logic [16:0] dump_overruns_next;
  logic        queue_drops_step;
  logic        dump_overruns_step;
  logic        job_overruns_step;
  logic [31:0] read_value;

  // ------------------------------------------------------------------------
  // Access register
  // ------------------------------------------------------------------------
  // The bridge stands far from the register file, so an access is
  // registered here before it is decoded
  logic        access_valid_q;
  logic        access_write_q;
  logic [5:0]  access_offset_q;
  logic [31:0] access_wdata_q;
  logic        clk_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= access_valid;
    end
  end

  clk_gate u_gate_access (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .clk_gated (clk_access)
  );

  always_ff @(posedge clk_access) begin
    access_write_q  <= access_write;
    access_offset_q <= access_offset;
    access_wdata_q  <= access_wdata;
  end

  assign write = access_valid_q & access_write_q;

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  logic clk_control;

  assign control_write = write & ((access_offset_q == CTRL)
                                | (access_offset_q == SAT_ENABLE)
                                | (access_offset_q == GAIN_E1)
                                | (access_offset_q == GAIN_E5)
                                | (access_offset_q == GAIN_CODE)
                                | (access_offset_q == LOCK)
                                | (access_offset_q == FIX));

  // The reset opens the gates of reset registers. A simulation that starts
  // with the reset already low sees no falling edge, so these flops reset
  // only on a clock edge.
  clk_gate u_gate_control (
    .clk       (clk),
    .enable    (control_write | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      test_int   <= 1'b0;
      fix_en     <= 1'b0;
      sat_enable <= '0;
      kp1        <= '0;
      ki1        <= '0;
      kf         <= '0;
      kp5        <= '0;
      ki5        <= '0;
      kc         <= '0;
      ks         <= '0;
      lock_thr   <= '0;
      lock_cnt   <= '0;
      fix_m      <= '0;
      fix_l      <= '0;
      fix_thr    <= '0;
    end else begin
      case (access_offset_q)
        CTRL: begin
          test_int <= access_wdata_q[0];
          fix_en   <= access_wdata_q[1];
        end
        SAT_ENABLE: begin
          sat_enable <= access_wdata_q[15:0];
        end
        GAIN_E1: begin
          kp1 <= access_wdata_q[4:0];
          ki1 <= access_wdata_q[12:8];
          kf  <= access_wdata_q[20:16];
        end
        GAIN_E5: begin
          kp5 <= access_wdata_q[4:0];
          ki5 <= access_wdata_q[12:8];
        end
        GAIN_CODE: begin
          kc <= access_wdata_q[4:0];
          ks <= access_wdata_q[12:8];
        end
        LOCK: begin
          lock_thr <= access_wdata_q[15:0];
          lock_cnt <= access_wdata_q[23:16];
        end
        FIX: begin
          fix_m   <= access_wdata_q[4:0];
          fix_l   <= access_wdata_q[15:8];
          fix_thr <= access_wdata_q[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Status and event counters
  // ------------------------------------------------------------------------

  // Event pulses arrive from the tiles and the loop pipeline far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_overrun_q  <= 1'b0;
      queue_drop_q   <= 1'b0;
      dump_overrun_q <= '0;
    end else begin
      job_overrun_q  <= job_overrun;
      queue_drop_q   <= queue_drop;
      dump_overrun_q <= dump_overrun;
    end
  end

  assign status_set = {|dump_overrun_q, queue_drop_q, job_overrun_q};

  assign dump_overrun_sum = {2'b00, dump_overrun_q[0]}
                          + {2'b00, dump_overrun_q[1]}
                          + {2'b00, dump_overrun_q[2]}
                          + {2'b00, dump_overrun_q[3]};

  assign dump_overruns_next = {1'b0, dump_overruns_q} + {14'd0, dump_overrun_sum};

  assign queue_drops_step   = queue_drop_q & (queue_drops_q != 16'hFFFF);
  assign dump_overruns_step = |dump_overrun_q;
  assign job_overruns_step  = job_overrun_q & (job_overruns_q != 16'hFFFF);

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else if (write && access_offset_q == STATUS) begin
      status_q <= (status_q & ~access_wdata_q[2:0]) | status_set;
    end else begin
      status_q <= status_q | status_set;
    end
  end

  // The dump overrun count adds zero in a cycle without an overrun, so its
  // gate leaves those cycles out
  logic clk_counters;

  clk_gate u_gate_counters (
    .clk       (clk),
    .enable    (queue_drops_step | dump_overruns_step | job_overruns_step | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_counters)
  );

  always_ff @(posedge clk_counters or negedge rst_n) begin
    if (!rst_n) begin
      queue_drops_q   <= '0;
      dump_overruns_q <= '0;
      job_overruns_q  <= '0;
    end else begin
      if (queue_drops_step) begin
        queue_drops_q <= queue_drops_q + 16'd1;
      end
      if (dump_overruns_next[16]) begin
        dump_overruns_q <= 16'hFFFF;
      end else begin
        dump_overruns_q <= dump_overruns_next[15:0];
      end
      if (job_overruns_step) begin
        job_overruns_q <= job_overruns_q + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always_comb begin
    case (access_offset_q)
      ID:            read_value = ID_VALUE;
      CTRL:          read_value = {30'd0, fix_en, test_int};
      SAT_ENABLE:    read_value = {16'd0, sat_enable};
      SAT_BUSY:      read_value = {16'd0, sat_busy};
      STATUS:        read_value = {29'd0, status_q};
      QUEUE_DROPS:   read_value = {16'd0, queue_drops_q};
      DUMP_OVERRUNS: read_value = {16'd0, dump_overruns_q};
      JOB_OVERRUNS:  read_value = {16'd0, job_overruns_q};
      GAIN_E1:       read_value = {11'd0, kf, 3'd0, ki1, 3'd0, kp1};
      GAIN_E5:       read_value = {19'd0, ki5, 3'd0, kp5};
      GAIN_CODE:     read_value = {19'd0, ks, 3'd0, kc};
      LOCK:          read_value = {8'd0, lock_cnt, lock_thr};
      FIX:           read_value = {fix_thr, fix_l, 3'd0, fix_m};
      QUEUE_LEVEL:   read_value = {22'd0, queue_level};
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else begin
      access_ack <= access_valid_q;
    end
  end

  logic clk_read;

  clk_gate u_gate_read (
    .clk       (clk),
    .enable    ((access_valid_q & ~access_write_q) | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else begin
      access_rdata <= read_value;
    end
  end

endmodule
