// ===========================================================================
// chan_band.sv: oscillators, correlators and dump of one channel-band
// ===========================================================================
module chan_band #(
  parameter int BAND = 0,
  parameter int TAPS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Slot marks at the input register
  input  logic         next_strobe,
  input  logic         next_first,
  input  logic         next_end,
  input  logic         next_mode,

  // Slot at the broadcast register
  input  logic         slot_valid,
  input  logic         slot_end,
  input  logic         slot_mode,
  input  logic [7:0]   slot_data,
  input  logic [15:0]  slot_time,

  // Register access
  input  logic         access_select,
  input  logic         access_write,
  input  logic [3:0]   access_register,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  // Loop update
  input  logic         update_write,
  input  logic [31:0]  update_carr_freq,
  input  logic [31:0]  update_code_freq,

  // Integration count of the slot's E1 band
  output logic [15:0]  count_current,
  output logic         count_half,
  output logic         count_running,
  input  logic [15:0]  e1_count,
  input  logic         e1_half,
  input  logic         e1_running,

  // E1 code words
  output logic [4:0]   fetch_need,
  output logic [5:0]   fetch_word,
  input  logic         fetch_grant,
  input  logic [2:0]   fetch_grant_kind,
  input  logic         fetch_fill,
  input  logic [2:0]   fetch_fill_kind,
  input  logic [63:0]  fetch_data,

  // Dump
  output logic         prompt_ready,
  output logic [55:0]  prompt_word,
  output logic [7:0]   prompt_wait,
  input  logic         prompt_taken,
  output logic         dump_pending,
  output logic [127:0] dump_beat0,
  output logic [127:0] dump_beat1,
  input  logic         dump_sent,
  output logic         dump_overrun
);

  localparam bit          IS_E1     = (BAND == 0);
  localparam int          VALUES    = IS_E1 ? 2 * TAPS + 1 : 2 * TAPS;
  localparam int          DATA      = 2 * TAPS;
  localparam logic [13:0] CHIP_LAST = IS_E1 ? 14'd4091 : 14'd10229;
  localparam logic [6:0]  SEC_LAST  = IS_E1 ? 7'd24 : 7'd99;

  // Wipe-off factors 7 cos and 7 sin of 2 pi (k + 0.5) / 16, entry k in bits 4k + 3 to 4k
  localparam logic [63:0] COSINE = 64'h7641_fca9_9acf_1467;
  localparam logic [63:0] SINE   = 64'hfca9_9acf_1467_7641;

  // Saturating accumulation of a value or its negation, which enters as the inverse plus a carry
  function automatic logic signed [19:0] accumulate(
    input logic signed [19:0] total,
    input logic signed [7:0]  value,
    input logic               negate
  );
    logic [20:0] addend;
    logic [21:0] carried;
    logic [20:0] sum;
    addend  = {{13{value[7]}}, value} ^ {21{negate}};
    carried = {total[19], total, 1'b1} + {addend, negate};
    sum     = carried[21:1];
    if (sum[20] != sum[19]) begin
      accumulate = sum[20] ? 20'sh80000 : 20'sh7ffff;
    end else begin
      accumulate = sum[19:0];
    end
  endfunction

  // =========================================================================
  // Registers
  // =========================================================================
  logic        enable_q;
  logic [31:0] carr_freq_q;
  logic [31:0] carr_offset_q;
  logic [31:0] code_freq_q;
  logic [27:0] lfsr_start_q;
  logic [31:0] carr_phase_q;
  logic [23:0] carr_cycles_q;
  logic [31:0] code_phase_q;
  logic [13:0] chip_q;
  logic [27:0] lfsr_state;
  logic [15:0] count_q;
  logic [6:0]  sec_q;
  logic [31:0] status;

  logic write_access;
  logic write_state;
  logic write_ctrl;
  logic write_carr_freq;
  logic write_carr_offset;
  logic write_carr_phase;
  logic write_carr_cycles;
  logic write_code_freq;
  logic write_code_phase;
  logic write_code_chip;
  logic write_sec_index;
  logic update_apply;

  // Oscillator state is written only while the channel-band is disabled
  assign write_access      = access_select & access_write;
  assign write_state       = write_access & ~enable_q;
  assign write_ctrl        = write_access & (access_register == 4'd0);
  assign write_carr_freq   = write_access & (access_register == 4'd1);
  assign write_carr_offset = write_access & (access_register == 4'd2);
  assign write_carr_phase  = write_state & (access_register == 4'd3);
  assign write_carr_cycles = write_state & (access_register == 4'd4);
  assign write_code_freq   = write_access & (access_register == 4'd5);
  assign write_code_phase  = write_state & (access_register == 4'd6);
  assign write_code_chip   = write_state & (access_register == 4'd7);
  assign write_sec_index   = write_state & (access_register == 4'd11);
  assign update_apply      = update_write & enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (write_ctrl) begin
      enable_q <= access_wdata[0];
    end
  end

  // Frequency words
  // The reset opens the gates of registers with a reset. A simulation that
  // starts with the reset already low sees no falling edge, and resets
  // them only at a clock edge.
  logic clk_freq;

  clk_gate u_gate_freq (
    .clk       (clk),
    .enable    (write_carr_freq | write_carr_offset | write_code_freq | update_apply | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_freq)
  );

  always_ff @(posedge clk_freq or negedge rst_n) begin
    if (!rst_n) begin
      carr_freq_q   <= '0;
      carr_offset_q <= '0;
      code_freq_q   <= '0;
    end else begin
      if (write_carr_freq) begin
        carr_freq_q <= access_wdata;
      end else if (update_apply) begin
        carr_freq_q <= update_carr_freq;
      end
      if (write_carr_offset) begin
        carr_offset_q <= access_wdata;
      end
      if (write_code_freq) begin
        code_freq_q <= access_wdata;
      end else if (update_apply) begin
        code_freq_q <= update_code_freq;
      end
    end
  end

  // Register read, registered in the channel-band: the read mux and the
  // tile's band mux are a cycle each, since together they cross the tile
  logic [31:0] read_word;
  logic        clk_read;

  clk_gate u_gate_read (
    .clk       (clk),
    .enable    (access_select),
    .scan_en   (scan_en),
    .clk_gated (clk_read)
  );

  always_ff @(posedge clk_read) begin
    access_rdata <= read_word;
  end

  always_comb begin
    case (access_register)
      4'd0:    read_word = {31'd0, enable_q};
      4'd1:    read_word = carr_freq_q;
      4'd2:    read_word = carr_offset_q;
      4'd3:    read_word = carr_phase_q;
      4'd4:    read_word = {8'd0, carr_cycles_q};
      4'd5:    read_word = code_freq_q;
      4'd6:    read_word = code_phase_q;
      4'd7:    read_word = {18'd0, chip_q};
      4'd8:    read_word = {2'd0, lfsr_state[27:14], 2'd0, lfsr_state[13:0]};
      4'd9:    read_word = {2'd0, lfsr_start_q[27:14], 2'd0, lfsr_start_q[13:0]};
      4'd10:   read_word = {16'd0, count_q};
      4'd11:   read_word = {25'd0, sec_q};
      4'd12:   read_word = status;
      default: read_word = '0;
    endcase
  end

  // =========================================================================
  // Arming and loading
  // =========================================================================
  logic       armed;
  logic       running_q;
  logic       load_pending_q;
  logic [4:0] arm_slots_q;
  logic       arm;
  logic       stop;
  logic       load;
  logic       arm_boundary;
  logic       arm_slots_done;

  assign arm            = write_ctrl & access_wdata[0] & ~enable_q;
  assign stop           = write_ctrl & ~access_wdata[0];
  assign armed          = enable_q & ~running_q;
  assign load           = armed & next_strobe & (next_first | load_pending_q);
  assign arm_slots_done = arm_slots_q[4] | (arm_slots_q[3:0] == 4'd15);

  // Every slot counts as a boundary in 1 ms mode, since only test mode marks ends
  assign arm_boundary   = next_mode ? next_end : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q      <= 1'b0;
      load_pending_q <= 1'b0;
      arm_slots_q    <= '0;
    end else begin
      if (stop) begin
        running_q      <= 1'b0;
        load_pending_q <= 1'b0;
      end else if (arm) begin
        load_pending_q <= 1'b0;
        arm_slots_q    <= '0;
      end else if (load) begin
        running_q      <= 1'b1;
        load_pending_q <= 1'b0;
      end else if (armed & next_strobe) begin
        if (!arm_slots_q[4]) begin
          arm_slots_q <= arm_slots_q + 5'd1;
        end
        if (arm_boundary & arm_slots_done) begin
          load_pending_q <= 1'b1;
        end
      end
    end
  end

  // =========================================================================
  // Carrier oscillator
  // =========================================================================
  logic        advance_q;
  logic        advance;
  logic [31:0] offset_phase_q;
  logic [3:0]  angle_q;
  logic [32:0] carr_sum;
  logic [23:0] cycles_step;
  logic        carr_wrap;
  logic [3:0]  angle_sum;

  // Each channel-band registers its own slot strobe, since one shared strobe would drive several hundred flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= next_strobe & ~stop & (load | running_q);
    end
  end

  assign advance     = advance_q;
  assign carr_sum    = {1'b0, carr_phase_q} + {1'b0, carr_freq_q};
  assign cycles_step = carr_cycles_q + {{23{carr_freq_q[31]}}, 1'b1};

  // A carry with a positive word adds a cycle, and no carry with a negative word is a borrow
  assign carr_wrap   = carr_sum[32] ^ carr_freq_q[31];
  assign angle_sum   = 4'((carr_phase_q + offset_phase_q) >> 28);

  // Omega stays at 0 until the channel-band starts, so its gate is open while stopped
  logic clk_offset;

  clk_gate u_gate_offset (
    .clk       (clk),
    .enable    (advance | ~running_q),
    .scan_en   (scan_en),
    .clk_gated (clk_offset)
  );

  always_ff @(posedge clk_offset) begin
    if (!running_q) begin
      offset_phase_q <= '0;
    end else begin
      offset_phase_q <= offset_phase_q + carr_offset_q;
    end
  end

  // The angle is summed one cycle ahead, which slots two cycles apart allow
  always_ff @(posedge clk) begin
    angle_q <= angle_sum;
  end

  // =========================================================================
  // Code oscillator
  // =========================================================================
  logic [32:0] code_sum;
  logic        code_carry;
  logic        chip_last;
  logic        chip_epoch;
  logic [13:0] chip_step;
  logic [6:0]  sec_step;
  logic        slot_last;
  logic        finish;

  assign code_sum   = {1'b0, code_phase_q} + {1'b0, code_freq_q};
  assign code_carry = code_sum[32];
  assign chip_last  = (chip_q == CHIP_LAST);
  assign chip_step  = chip_last ? 14'd0 : chip_q + 14'd1;
  assign sec_step   = (sec_q == SEC_LAST) ? 7'd0 : sec_q + 7'd1;

  // Phases, which advance on every slot
  logic clk_phase;
  logic clk_index;

  clk_gate u_gate_phase (
    .clk       (clk),
    .enable    (advance | write_carr_phase | write_code_phase | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_phase)
  );

  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      carr_phase_q <= '0;
      code_phase_q <= '0;
    end else begin
      if (write_carr_phase) begin
        carr_phase_q <= access_wdata;
      end else if (advance) begin
        carr_phase_q <= carr_sum[31:0];
      end
      if (write_code_phase) begin
        code_phase_q <= access_wdata;
      end else if (advance) begin
        code_phase_q <= code_sum[31:0];
      end
    end
  end

  // Cycle count, chip and secondary index, which step on a carry
  clk_gate u_gate_index (
    .clk       (clk),
    .enable    ((advance & (carr_wrap | code_carry)) | write_carr_cycles | write_code_chip | write_sec_index | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_index)
  );

  always_ff @(posedge clk_index or negedge rst_n) begin
    if (!rst_n) begin
      carr_cycles_q <= '0;
      chip_q        <= '0;
      sec_q         <= '0;
    end else begin
      if (write_carr_cycles) begin
        carr_cycles_q <= access_wdata[23:0];
      end else if (advance & carr_wrap) begin
        carr_cycles_q <= cycles_step;
      end
      if (write_code_chip) begin
        chip_q <= access_wdata[13:0];
      end else if (advance & code_carry) begin
        chip_q <= chip_step;
      end
      if (write_sec_index) begin
        sec_q <= access_wdata[6:0];
      end else if (advance & code_carry & chip_last) begin
        sec_q <= sec_step;
      end
    end
  end

  // Integration end
  if (IS_E1) begin : g_e1_epoch
    assign chip_epoch = (chip_q == 14'd1022) | (chip_q == 14'd2045) | (chip_q == 14'd3068) | chip_last;
  end else begin : g_e5_epoch
    assign chip_epoch = chip_last;
  end

  assign slot_last = slot_mode ? slot_end : (code_carry & chip_epoch);
  assign finish    = advance & slot_last;

  // =========================================================================
  // Replica
  // =========================================================================
  logic            chip_previous;
  logic            chip_current;
  logic            chip_next;
  logic [TAPS-1:0] tap_sign;
  logic            data_sign;

  if (IS_E1) begin : g_e1_code
    logic [63:0] pilot_current_q;
    logic [63:0] pilot_next_q;
    logic        pilot_previous_q;
    logic [63:0] data_current_q;
    logic [63:0] data_next_q;
    logic [4:0]  need_q;
    logic [64:0] pilot_ahead;
    logic [64:0] pilot_behind;
    logic        crossing;
    logic [1:0]  quarter;
    logic        early_boc;

    assign crossing = advance & code_carry & ((chip_q[5:0] == 6'd63) | chip_last);

    // Words wanted: 0 pilot current, 1 pilot next, 2 pilot previous, 3 data current, 4 data next
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        need_q <= '0;
      end else begin
        if (fetch_grant) begin
          need_q[fetch_grant_kind] <= 1'b0;
        end
        if (crossing) begin
          need_q[1] <= 1'b1;
          need_q[4] <= 1'b1;
        end
        if (arm) begin
          need_q <= 5'b11111;
        end
        if (stop) begin
          need_q <= '0;
        end
      end
    end

    // One gate a word, the previous pilot chip with the current word
    logic fill_pilot_current;
    logic fill_pilot_next;
    logic fill_pilot_previous;
    logic fill_data_current;
    logic fill_data_next;
    logic clk_pilot_current;
    logic clk_pilot_next;
    logic clk_data_current;
    logic clk_data_next;

    assign fill_pilot_current  = fetch_fill & (fetch_fill_kind == 3'd0);
    assign fill_pilot_next     = fetch_fill & (fetch_fill_kind == 3'd1);
    assign fill_pilot_previous = fetch_fill & (fetch_fill_kind == 3'd2);
    assign fill_data_current   = fetch_fill & (fetch_fill_kind == 3'd3);
    assign fill_data_next      = fetch_fill & (fetch_fill_kind >= 3'd4);

    clk_gate u_gate_pilot_current (
      .clk       (clk),
      .enable    (crossing | fill_pilot_current | fill_pilot_previous),
      .scan_en   (scan_en),
      .clk_gated (clk_pilot_current)
    );

    clk_gate u_gate_pilot_next (
      .clk       (clk),
      .enable    (fill_pilot_next),
      .scan_en   (scan_en),
      .clk_gated (clk_pilot_next)
    );

    clk_gate u_gate_data_current (
      .clk       (clk),
      .enable    (crossing | fill_data_current),
      .scan_en   (scan_en),
      .clk_gated (clk_data_current)
    );

    clk_gate u_gate_data_next (
      .clk       (clk),
      .enable    (fill_data_next),
      .scan_en   (scan_en),
      .clk_gated (clk_data_next)
    );

    // A fill wins over a crossing in the same cycle
    always_ff @(posedge clk_pilot_current) begin
      if (fill_pilot_current) begin
        pilot_current_q <= fetch_data;
      end else if (crossing) begin
        pilot_current_q <= pilot_next_q;
      end
      if (fill_pilot_previous) begin
        pilot_previous_q <= (fetch_word == 6'd0) ? fetch_data[59] : fetch_data[63];
      end else if (crossing) begin
        pilot_previous_q <= chip_current;
      end
    end

    always_ff @(posedge clk_pilot_next) begin
      pilot_next_q <= fetch_data;
    end

    always_ff @(posedge clk_data_current) begin
      if (fill_data_current) begin
        data_current_q <= fetch_data;
      end else begin
        data_current_q <= data_next_q;
      end
    end

    always_ff @(posedge clk_data_next) begin
      data_next_q <= fetch_data;
    end

    assign fetch_need = need_q;
    assign fetch_word = chip_q[11:6];

    // Chips at index - 1, index and index + 1, where chip 4,091 is followed by chip 0 of word 0
    assign pilot_ahead   = {pilot_next_q[0], pilot_current_q};
    assign pilot_behind  = {pilot_current_q, pilot_previous_q};
    assign chip_current  = pilot_current_q[chip_q[5:0]];
    assign chip_next     = chip_last ? pilot_next_q[0] : pilot_ahead[{1'b0, chip_q[5:0]} + 7'd1];
    assign chip_previous = pilot_behind[{1'b0, chip_q[5:0]}];

    // Taps at -0.25, 0 and +0.25 chip with the BOC(1,1) subcarrier
    assign quarter     = code_phase_q[31:30];
    assign early_boc   = quarter[1] ^ quarter[0];
    assign tap_sign[0] = ((quarter == 2'd3) ? chip_next : chip_current) ^ early_boc;
    assign tap_sign[1] = chip_current ^ quarter[1];
    assign tap_sign[2] = ((quarter == 2'd0) ? chip_previous : chip_current) ^ ~early_boc;
    assign data_sign   = data_current_q[chip_q[5:0]] ^ quarter[1];

    assign lfsr_state   = '0;
    assign lfsr_start_q = '0;
  end else begin : g_e5_code
    logic write_lfsr_state;
    logic write_lfsr_start;

    assign write_lfsr_state = write_state & (access_register == 4'd8);
    assign write_lfsr_start = write_access & (access_register == 4'd9);

    e5_code_gen #(
      .BAND (BAND)
    ) u_code (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (write_lfsr_state),
      .write_data    ({access_wdata[29:16], access_wdata[13:0]}),
      .lfsr_start    (lfsr_start_q),
      .lfsr_state    (lfsr_state),
      .advance       (advance & code_carry),
      .chip_first    (chip_q == 14'd0),
      .chip_last     (chip_last),
      .chip_previous (chip_previous),
      .chip_current  (chip_current),
      .chip_next     (chip_next)
    );

    logic clk_start;

    clk_gate u_gate_start (
      .clk       (clk),
      .enable    (write_lfsr_start | ~rst_n),
      .scan_en   (scan_en),
      .clk_gated (clk_start)
    );

    always_ff @(posedge clk_start or negedge rst_n) begin
      if (!rst_n) begin
        lfsr_start_q <= '0;
      end else begin
        lfsr_start_q <= {access_wdata[29:16], access_wdata[13:0]};
      end
    end

    assign fetch_need = '0;
    assign fetch_word = '0;

    // Taps at -0.5, 0 and +0.5 chip
    assign tap_sign[0] = code_phase_q[31] ? chip_next : chip_current;
    assign tap_sign[1] = chip_current;
    assign tap_sign[2] = code_phase_q[31] ? chip_current : chip_previous;
    assign data_sign   = 1'b0;
  end

  // =========================================================================
  // Carrier wipe-off (edge 5)
  // =========================================================================
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic signed [3:0] factor_cos;
  logic signed [3:0] factor_sin;
  logic signed [7:0] wiped_i;
  logic signed [7:0] wiped_q;

  assign sample_i   = slot_data[7:4];
  assign sample_q   = slot_data[3:0];
  assign factor_cos = COSINE[4 * angle_q +: 4];
  assign factor_sin = SINE[4 * angle_q +: 4];
  // Products stay within -80 to 80
  assign wiped_i    = sample_i * factor_cos + sample_q * factor_sin;
  assign wiped_q    = sample_q * factor_cos - sample_i * factor_sin;

  logic                   carrier_slot_q;
  logic                   carrier_last_q;
  logic signed [7:0]      carrier_i_q;
  logic signed [7:0]      carrier_q_q;
  logic [TAPS-1:0]        carrier_sign_q;
  logic                   carrier_data_sign_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_slot_q  <= 1'b0;
      carrier_last_q  <= 1'b0;
    end else begin
      carrier_slot_q  <= advance;
      carrier_last_q  <= finish;
    end
  end

  // A slot without a sample carries zero, so the accumulators need no enable
  always_ff @(posedge clk) begin
    if (advance & slot_valid) begin
      carrier_i_q <= wiped_i;
      carrier_q_q <= wiped_q;
    end else begin
      carrier_i_q <= '0;
      carrier_q_q <= '0;
    end
    carrier_sign_q      <= tap_sign;
    carrier_data_sign_q <= data_sign;
  end

  // =========================================================================
  // Code wipe-off and tap selection (edge 6)
  // =========================================================================
  logic                   code_slot_q;
  logic                   code_last_q;
  logic signed [7:0]      code_i_q;
  logic signed [7:0]      code_q_q;
  logic [TAPS-1:0]        code_sign_q;
  logic                   code_data_sign_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_slot_q  <= 1'b0;
      code_last_q  <= 1'b0;
    end else begin
      code_slot_q  <= carrier_slot_q;
      code_last_q  <= carrier_last_q;
    end
  end

  // Wiped sample and the replica sign of each tap, applied in the accumulator add
  always_ff @(posedge clk) begin
    code_i_q         <= carrier_i_q;
    code_q_q         <= carrier_q_q;
    code_sign_q      <= carrier_sign_q;
    code_data_sign_q <= carrier_data_sign_q;
  end

  // =========================================================================
  // Accumulators (edge 7)
  // =========================================================================
  logic                   close;
  logic signed [19:0]     total_q [VALUES];
  logic signed [19:0]     total_next [VALUES];

  // Slots that advanced before a stop still finish, so a dump never loses its sums
  assign close = code_last_q;

  // Values are I and Q of each tap, then the E1 data prompt I
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      total_next[2 * tap]     = accumulate(total_q[2 * tap], code_i_q, code_sign_q[tap]);
      total_next[2 * tap + 1] = accumulate(total_q[2 * tap + 1], code_q_q, code_sign_q[tap]);
    end
    if (IS_E1) begin
      total_next[DATA] = accumulate(total_q[DATA], code_i_q, code_data_sign_q);
    end
  end

  // Sums hold between slots, since a slot without a sample adds zero
  logic clk_total;

  clk_gate u_gate_total (
    .clk       (clk),
    .enable    (code_slot_q | load),
    .scan_en   (scan_en),
    .clk_gated (clk_total)
  );

  always_ff @(posedge clk_total) begin
    for (int index = 0; index < VALUES; index++) begin
      if (load | close) begin
        total_q[index] <= '0;
      end else begin
        total_q[index] <= total_next[index];
      end
    end
  end

  // =========================================================================
  // Integration count
  // =========================================================================
  logic [15:0] close_count;
  logic [15:0] nearest_count;

  if (IS_E1) begin : g_e1_count
    logic [5:0]  slots_q;
    logic        half_q;
    logic        quarter_half;
    logic        carrier_half_q;
    logic        code_half_q;
    logic        write_count;

    assign write_count = write_state & (access_register == 4'd10);

    // Second half of a quarter code period
    assign quarter_half = ((chip_q >= 14'd512) & (chip_q <= 14'd1022))
                        | ((chip_q >= 14'd1535) & (chip_q <= 14'd2045))
                        | ((chip_q >= 14'd2558) & (chip_q <= 14'd3068))
                        | ((chip_q >= 14'd3581) & (chip_q <= 14'd4091));

    always_ff @(posedge clk) begin
      carrier_half_q <= quarter_half;
      code_half_q    <= carrier_half_q;
    end

    // Updated together at edge 7, so an E5 band never sees a count and a half flag of different slots
    logic clk_count;

    clk_gate u_gate_count (
      .clk       (clk),
      .enable    (write_count | close | ~rst_n),
      .scan_en   (scan_en),
      .clk_gated (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (write_count) begin
        count_q <= access_wdata[15:0];
      end else begin
        count_q <= count_q + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        slots_q <= '0;
        half_q  <= 1'b0;
      end else if (code_slot_q) begin
        if (close) begin
          slots_q <= '0;
          half_q  <= 1'b0;
        end else begin
          // Stops at 32, so an integration that a reset made longer than 64 slots stays half done
          slots_q <= slots_q + {5'd0, ~slots_q[5]};
          half_q  <= code_half_q;
        end
      end
    end

    assign count_current = count_q;
    assign count_half    = slot_mode ? slots_q[5] : half_q;
    assign count_running = running_q;
    assign close_count   = count_q;
    assign nearest_count = running_q ? count_q : 16'd0;
  end else begin : g_e5_count
    logic [15:0] e1_nearest;

    // Count of the E1 integration end nearest in time
    assign e1_nearest    = e1_half ? e1_count : e1_count - 16'd1;
    assign close_count   = e1_running ? e1_nearest : 16'd0;
    assign nearest_count = running_q ? close_count : 16'd0;
    assign count_q       = '0;
    assign count_current = '0;
    assign count_half    = 1'b0;
    assign count_running = 1'b0;
  end

  // =========================================================================
  // Dump registers
  // =========================================================================
  logic signed [19:0] dump_total_q [VALUES];
  logic [15:0]        dump_count_q;
  logic [23:0]        dump_cycles_q;
  logic [15:0]        dump_carr_phase_q;
  logic [13:0]        dump_chip_q;
  logic [15:0]        dump_code_phase_q;
  logic [6:0]         dump_sec_q;
  logic [19:0]        dump_extra;
  logic               prompt_ready_q;
  logic               pending_q;
  logic [7:0]         wait_q;
  logic               overrun_seen_q;
  logic               overrun;

  // Phases are taken when the last slot leaves the oscillators, two edges before the sums
  logic clk_finish;
  logic clk_close;

  clk_gate u_gate_finish (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .clk_gated (clk_finish)
  );

  clk_gate u_gate_close (
    .clk       (clk),
    .enable    (close),
    .scan_en   (scan_en),
    .clk_gated (clk_close)
  );

  always_ff @(posedge clk_finish) begin
    dump_cycles_q     <= carr_cycles_q;
    dump_carr_phase_q <= carr_phase_q[31:16];
    dump_chip_q       <= chip_q;
    dump_code_phase_q <= code_phase_q[31:16];
    dump_sec_q        <= sec_q;
  end

  always_ff @(posedge clk_close) begin
    dump_count_q <= close_count;
    for (int index = 0; index < VALUES; index++) begin
      dump_total_q[index] <= total_next[index];
    end
  end

  // A dump still waiting when the next one takes its phases is lost
  assign overrun = finish & (prompt_ready_q | pending_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_ready_q <= 1'b0;
      pending_q      <= 1'b0;
      wait_q         <= '0;
      overrun_seen_q <= 1'b0;
    end else begin
      if (prompt_taken) begin
        prompt_ready_q <= 1'b0;
      end
      if (dump_sent) begin
        pending_q <= 1'b0;
      end
      if (finish) begin
        prompt_ready_q <= 1'b0;
        pending_q      <= 1'b0;
      end
      if (close) begin
        prompt_ready_q <= 1'b1;
        pending_q      <= 1'b1;
      end
      if (close) begin
        wait_q <= '0;
      end else if (prompt_ready_q & (wait_q != 8'hff)) begin
        wait_q <= wait_q + 8'd1;
      end
      if (arm) begin
        overrun_seen_q <= 1'b0;
      end else if (overrun) begin
        overrun_seen_q <= 1'b1;
      end
    end
  end

  // E1 data prompt, or the E5 slot index of the last slot
  if (IS_E1) begin : g_e1_extra
    assign dump_extra = dump_total_q[DATA];
  end else begin : g_e5_extra
    logic [15:0] dump_time_q;

    always_ff @(posedge clk_finish) begin
      dump_time_q <= slot_time;
    end

    assign dump_extra = {dump_time_q, 4'd0};
  end

  assign prompt_ready = prompt_ready_q;
  assign prompt_word  = {dump_total_q[2], dump_total_q[3], dump_count_q};
  assign prompt_wait  = wait_q;
  assign dump_pending = pending_q;
  assign dump_overrun = overrun;

  assign dump_beat0 = {dump_total_q[2], dump_total_q[3],
                       dump_total_q[0], dump_total_q[1],
                       dump_total_q[4], dump_total_q[5],
                       8'd0};
  assign dump_beat1 = {dump_count_q, dump_cycles_q, dump_carr_phase_q,
                       dump_chip_q, dump_code_phase_q, dump_sec_q,
                       dump_extra, 15'd0};

  assign status = {nearest_count, 13'd0, overrun_seen_q, pending_q, running_q};

endmodule
