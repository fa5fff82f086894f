// ===========================================================================
// loop_sched.sv: satellite job scheduling and dump assembly
// ===========================================================================
module loop_sched (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Sample bus
  input  logic                   smp_e5_end,

  // Tiles
  input  logic [3:0][11:0]       tile_dmp_pending,
  input  logic [3:0][3:0]        tile_dmp_half,
  input  logic [3:0]             tile_dmp_valid,
  input  logic [3:0][127:0]      tile_dmp_data,
  input  logic [3:0][3:0]        tile_dmp_tag,
  input  logic [3:0]             tile_dmp_last,
  output logic [3:0]             tile_dmp_ready,
  output logic [3:0][1:0]        tile_dmp_sel,

  // Registers
  input  logic [15:0]            cfg_sat_enable,
  output logic [15:0]            loop_sat_busy,
  output logic                   loop_job_overrun,
  output logic [15:0]            sat_cancel,

  // Secondary chip lookups
  output logic                   secondary_valid,
  output logic [3:0]             secondary_sat,
  output logic [1:0]             secondary_band,
  output logic [6:0]             secondary_index,

  // Items
  output logic                   item_valid,
  output logic                   item_present,
  output logic [3:0]             item_sat,
  output logic [1:0]             item_band,
  output logic [19:0]            item_prompt_i,
  output logic [19:0]            item_prompt_q,
  output logic [20:0]            item_early_late_i,
  output logic [20:0]            item_early_late_q,

  // Job summary
  output logic                   job_valid,
  output logic [3:0]             job_sat,
  output logic [15:0]            job_count,
  output logic [2:0]             job_present,
  output logic                   job_data_sign,
  output logic [39:0]            job_phase_e1,
  output logic [39:0]            job_phase_e5a,
  output logic [39:0]            job_phase_e5b,
  output logic [15:0]            job_time_e5a,
  output logic [29:0]            job_code_e5a
);

  localparam int LAUNCH_PHASE = 8;
  localparam int IDLE_CYCLES  = 54;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------
  logic [47:0]  pending_q;
  logic         beat_valid_q;
  logic [127:8] beat_data_q;
  logic [1:0]   beat_band_q;
  logic         answer_ending;
  logic         beat_valid_in;
  logic [127:8] beat_data_in;
  logic [1:0]   beat_tag_in;

  // Only the tile with the outstanding request drives beats
  logic [1:0] answer_tile_q;

  assign beat_data_in  = tile_dmp_data[answer_tile_q][127:8];
  assign beat_tag_in   = tile_dmp_tag[answer_tile_q][1:0];
  assign beat_valid_in = |tile_dmp_valid;
  assign answer_ending = |(tile_dmp_valid & tile_dmp_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q    <= '0;
      beat_valid_q <= 1'b0;
    end else begin
      pending_q    <= tile_dmp_pending;
      beat_valid_q <= beat_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= beat_data_in;
    beat_band_q <= beat_tag_in[1:0];
  end

  // ------------------------------------------------------------------------
  // Due satellites
  // ------------------------------------------------------------------------
  // The window of a satellite opens when its E1 dump becomes pending and
  // closes where its E5 channel-bands go over to the next count, which the
  // tile flags once the E1 integration after the dump is half done or the
  // E1 channel-band stops. The flag and the pending bits take the same path
  // from the channel-bands, so a pending bit that rises with the flag
  // belongs to the next count. In the cycle in which the E1 dump first
  // shows, the flag is still that of the integration that the dump ended.
  // The E5 end mark is delayed to the same stage, so that it is seen with
  // the E5 dumps it made.
  localparam int END_DELAY = 6;

  logic [END_DELAY-1:0] e5_end_q;
  logic [15:0]          half_q;
  logic                 e5_end_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_end_q <= '0;
      half_q   <= '1;
    end else begin
      e5_end_q <= {e5_end_q[END_DELAY-2:0], smp_e5_end};
      half_q   <= tile_dmp_half;
    end
  end

  assign e5_end_seen = e5_end_q[END_DELAY-1];

  logic [15:0]            due_job;
  logic [15:0]            due_discard;
  logic [15:0]            due;
  logic [15:0][3:0]       wait_q;
  logic [15:0]            window_q;
  logic [15:0]            requested_q;
  logic [15:0]            ended_q;
  logic [15:0][1:0][1:0]  missed_q;
  logic [15:0][1:0]       late_q;
  logic [15:0][1:0]       e5_pending_last_q;
  logic [15:0]            e1_rise;
  logic [15:0]            window_open;
  logic [15:0]            window_closing;
  logic [15:0][1:0]       e5_pending;
  logic [15:0][1:0]       e5_ready;
  logic [15:0][1:0]       awaited;

  // A job waits for the E5 dumps of its count while the window is open. In
  // test mode the wait also ends at an E5 end mark, after which no dump of
  // that count can come.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      e1_rise[s]        = pending_q[3*s] & (wait_q[s] == 4'd0);
      window_open[s]    = window_q[s] | e1_rise[s];
      window_closing[s] = window_q[s] & half_q[s] & ~e1_rise[s];
      e5_pending[s]     = pending_q[3*s+1 +: 2];
      e5_ready[s]       = e5_pending[s] & ~late_q[s];
      awaited[s]        = {~missed_q[s][1][1], ~missed_q[s][0][1]};
      due_job[s]        = pending_q[3*s] & ((&e5_ready[s])
                                            | (wait_q[s][3] & ((&(e5_ready[s] | ~awaited[s])) | ended_q[s]))
                                            | ~window_open[s]);
      due_discard[s]    = ~pending_q[3*s] & (|(e5_pending[s] & late_q[s]));
    end
  end

  assign due = due_job | due_discard;

  // Cycles since the E1 dump was first seen pending, saturating at 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (!pending_q[3*s]) begin
          wait_q[s] <= '0;
        end else if (!wait_q[s][3]) begin
          wait_q[s] <= wait_q[s] + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Round robin
  // ------------------------------------------------------------------------
  logic [15:0] busy_q;
  logic [3:0]  last_sat_q;
  logic        candidate_valid_q;
  logic [3:0]  candidate_sat_q;
  logic [15:0] eligible;
  logic        pick_valid;
  logic [3:0]  pick_sat;

  assign eligible = due & ~busy_q;

  always_comb begin
    logic [3:0] sat;
    pick_valid = 1'b0;
    pick_sat   = '0;
    for (int k = 16; k >= 1; k--) begin
      sat = last_sat_q + 4'(k);
      if (eligible[sat]) begin
        pick_valid = 1'b1;
        pick_sat   = sat;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_sat_q   <= '0;
    end else begin
      candidate_valid_q <= pick_valid;
      candidate_sat_q   <= pick_sat;
    end
  end

  // ------------------------------------------------------------------------
  // Launch
  // ------------------------------------------------------------------------
  // Requests launch on a grid of nine cycles, so every bank access of one
  // job keeps its cycle modulo 9 and jobs in flight never collide. The grid
  // restarts at a launch after the pipeline has drained.
  logic [3:0]  phase_q;
  logic [5:0]  since_launch_q;
  logic        outstanding_q;
  logic        request_q;
  logic [3:0]  request_sat_q;
  logic [3:0]  ready_q;
  logic [1:0]  select_q;
  logic        launch;
  logic        grid_wrap;

  assign launch = candidate_valid_q
                & ~busy_q[candidate_sat_q]
                & (~outstanding_q | answer_ending)
                & ((phase_q == 4'(LAUNCH_PHASE)) | (since_launch_q >= 6'(IDLE_CYCLES)));

  assign grid_wrap = launch | (phase_q == 4'(LAUNCH_PHASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q        <= '0;
      since_launch_q <= 6'(IDLE_CYCLES);
      outstanding_q  <= 1'b0;
      request_q      <= 1'b0;
      request_sat_q  <= '0;
      last_sat_q     <= 4'd15;
      ready_q        <= '0;
      select_q       <= '0;
      answer_tile_q  <= '0;
    end else begin
      request_q <= launch;
      if (launch) begin
        phase_q        <= '0;
        since_launch_q <= '0;
        outstanding_q  <= 1'b1;
        request_sat_q  <= candidate_sat_q;
        last_sat_q     <= candidate_sat_q;
        select_q       <= candidate_sat_q[1:0];
        answer_tile_q  <= candidate_sat_q[3:2];
        for (int t = 0; t < 4; t++) begin
          ready_q[t] <= (candidate_sat_q[3:2] == 2'(t));
        end
      end else begin
        phase_q <= grid_wrap ? '0 : phase_q + 1'b1;
        ready_q <= '0;
        if (since_launch_q < 6'(IDLE_CYCLES)) begin
          since_launch_q <= since_launch_q + 1'b1;
        end
        if (answer_ending) begin
          outstanding_q <= 1'b0;
        end
      end
    end
  end

  assign tile_dmp_ready = ready_q;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_dmp_sel[t] = select_q;
    end
  end

  // ------------------------------------------------------------------------
  // Window state
  // ------------------------------------------------------------------------
  // An E5 band is awaited unless the last two jobs of its satellite were
  // requested without a dump of it pending. An E5 dump that becomes pending
  // in the open window after the request is late for its job, and it is
  // read and discarded at once so that it is not overwritten by the dump
  // of the next count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q          <= '0;
      requested_q       <= '0;
      ended_q           <= '0;
      missed_q          <= {32{2'd2}};
      late_q            <= '0;
      e5_pending_last_q <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (e1_rise[s]) begin
          window_q[s] <= 1'b1;
        end else if (window_closing[s]) begin
          window_q[s] <= 1'b0;
        end

        // An end mark in the closing cycle comes with dumps of the next count
        if (e5_end_seen) begin
          ended_q[s] <= 1'b1;
        end else if (window_closing[s]) begin
          ended_q[s] <= 1'b0;
        end

        if (request_q && request_sat_q == 4'(s)) begin
          requested_q[s] <= 1'b1;
        end else if (e1_rise[s]) begin
          requested_q[s] <= 1'b0;
        end

        for (int b = 0; b < 2; b++) begin
          if (e5_pending[s][b]) begin
            missed_q[s][b] <= '0;
          end else if (request_q && request_sat_q == 4'(s) && pending_q[3*s] && !missed_q[s][b][1]) begin
            missed_q[s][b] <= missed_q[s][b] + 1'b1;
          end
          late_q[s][b] <= e5_pending[s][b]
                        & (late_q[s][b] | (~e5_pending_last_q[s][b] & requested_q[s] & window_q[s] & ~half_q[s] & ~e1_rise[s]));
        end
        e5_pending_last_q[s] <= e5_pending[s];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Job slots
  // ------------------------------------------------------------------------
  // Slot i holds the launch made 9 i to 9 i + 8 cycles ago, and its age is
  // 9 i + phase. The slots shift when the grid wraps.
  logic [5:0]      slot_valid_q;
  logic [5:0]      slot_formed_q;
  logic [5:0][3:0] slot_sat_q;
  logic            answer_first;
  logic            answer_formed;
  logic            e1_void;
  logic            clk_slots;

  // The reset opens the gate. A simulation that starts with the reset
  // already low sees no falling edge, so these flops reset only on a clock
  // edge.
  clk_gate u_gate_slots (
    .clk       (clk),
    .enable    (grid_wrap | (answer_first & answer_formed) | e1_void | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_slots)
  );

  always_ff @(posedge clk_slots or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q  <= '0;
      slot_formed_q <= '0;
      slot_sat_q    <= '0;
    end else begin
      if (grid_wrap) begin
        slot_valid_q  <= {slot_valid_q[4:0], launch};
        slot_formed_q <= {slot_formed_q[4:0], 1'b0};
        slot_sat_q    <= {slot_sat_q[4:0], candidate_sat_q};
      end else if (answer_first && answer_formed) begin
        slot_formed_q[0] <= 1'b1;
      end else if (e1_void) begin
        slot_formed_q[0] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Answer assembly
  // ------------------------------------------------------------------------
  // The answer state restarts one cycle after the launch, because the last
  // beat of the previous answer is still in the input register then.
  logic        armed_q;
  logic        formed_q;
  logic        e1_second_q;
  logic        second_q;
  logic [3:0]  answer_sat_q;
  logic [1:0]  beat_band;
  logic        beat_formed;
  logic        beat_count_match;
  logic        beat_first_half;
  logic        beat_second_half;

  logic [2:0]       present_q;
  logic [2:0][19:0] band_prompt_i;
  logic [2:0][19:0] band_prompt_q;
  logic [2:0][20:0] band_early_late_i;
  logic [2:0][20:0] band_early_late_q;
  logic [2:0][39:0] band_phase;
  logic [15:0]      count_q;
  logic             data_sign_q;
  logic [15:0]      time_e5a_q;
  logic [29:0]      code_e5a_q;
  logic [20:0]      beat_early_late_i;
  logic [20:0]      beat_early_late_q;

  assign beat_band        = beat_band_q;
  assign answer_first     = beat_valid_q & armed_q;
  assign answer_formed    = (beat_band == 2'd0) & cfg_sat_enable[answer_sat_q];
  assign beat_formed      = answer_first ? answer_formed : formed_q;

  // The tile answers a band whose dump changed under the read with an empty
  // second beat. Without its E1 dump the answer forms no job.
  assign e1_void = e1_second_q & beat_valid_q & (beat_band == 2'd3);
  assign beat_count_match = (beat_band == 2'd0) | (beat_data_q[127:112] == count_q);
  assign beat_first_half  = beat_valid_q & beat_formed & (beat_band != 2'd3) & ~second_q;
  assign beat_second_half = beat_valid_q & beat_formed & (beat_band != 2'd3) & second_q;

  assign beat_early_late_i = 21'($signed(beat_data_q[87:68])) - 21'($signed(beat_data_q[47:28]));
  assign beat_early_late_q = 21'($signed(beat_data_q[67:48])) - 21'($signed(beat_data_q[27:8]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q      <= 1'b0;
      formed_q     <= 1'b0;
      e1_second_q  <= 1'b0;
      second_q     <= 1'b0;
      answer_sat_q <= '0;
      present_q    <= '0;
    end else begin
      if (request_q) begin
        armed_q      <= 1'b1;
        second_q     <= 1'b0;
        answer_sat_q <= request_sat_q;
      end else if (beat_valid_q) begin
        armed_q  <= 1'b0;
        second_q <= ~second_q;
      end
      e1_second_q <= answer_first & answer_formed;
      if (answer_first) begin
        formed_q  <= answer_formed;
        present_q <= '0;
      end else if (e1_void) begin
        formed_q <= 1'b0;
      end
      if (beat_second_half) begin
        present_q[beat_band] <= beat_count_match;
      end
    end
  end

  // Band fields, one gate for each beat of a band
  for (genvar b = 0; b < 3; b++) begin : g_band
    logic        clk_first;
    logic        clk_second;
    logic [19:0] prompt_i_q;
    logic [19:0] prompt_q_q;
    logic [20:0] early_late_i_q;
    logic [20:0] early_late_q_q;
    logic [39:0] phase_snapshot_q;

    clk_gate u_gate_first (
      .clk       (clk),
      .enable    (beat_first_half & (beat_band == 2'(b))),
      .scan_en   (scan_en),
      .clk_gated (clk_first)
    );

    clk_gate u_gate_second (
      .clk       (clk),
      .enable    (beat_second_half & (beat_band == 2'(b))),
      .scan_en   (scan_en),
      .clk_gated (clk_second)
    );

    always_ff @(posedge clk_first) begin
      prompt_i_q     <= beat_data_q[127:108];
      prompt_q_q     <= beat_data_q[107:88];
      early_late_i_q <= beat_early_late_i;
      early_late_q_q <= beat_early_late_q;
    end

    always_ff @(posedge clk_second) begin
      phase_snapshot_q <= beat_data_q[111:72];
    end

    assign band_prompt_i[b]     = prompt_i_q;
    assign band_prompt_q[b]     = prompt_q_q;
    assign band_early_late_i[b] = early_late_i_q;
    assign band_early_late_q[b] = early_late_q_q;
    assign band_phase[b]        = phase_snapshot_q;

    if (b == 0) begin : g_count
      always_ff @(posedge clk_second) begin
        count_q     <= beat_data_q[127:112];
        data_sign_q <= beat_data_q[34];
      end
    end

    if (b == 1) begin : g_code
      always_ff @(posedge clk_second) begin
        time_e5a_q <= beat_data_q[34:19];
        code_e5a_q <= beat_data_q[71:42];
      end
    end
  end

  // Secondary chip of each joining band, looked up as its second beat arrives
  assign secondary_valid = beat_second_half & beat_count_match;
  assign secondary_sat   = answer_sat_q;
  assign secondary_band  = beat_band;
  assign secondary_index = beat_data_q[41:35];

  // ------------------------------------------------------------------------
  // Item and job emission
  // ------------------------------------------------------------------------
  // Items leave at ages 8, 11 and 14 and the job summary at age 10, a
  // fixed schedule that the rest of the pipeline counts from.
  logic       emit_valid_q;
  logic       emit_present_q;
  logic [3:0] emit_sat_q;
  logic [1:0] emit_band_q;
  logic       job_valid_q;
  logic [3:0] job_sat_q;
  logic       emit_e1;
  logic       emit_e5a;
  logic       emit_e5b;
  logic       emit_job;

  assign emit_e1  = slot_valid_q[0] & slot_formed_q[0] & (phase_q == 4'd7);
  assign emit_e5a = slot_valid_q[1] & slot_formed_q[1] & (phase_q == 4'd1);
  assign emit_e5b = slot_valid_q[1] & slot_formed_q[1] & (phase_q == 4'd4);
  assign emit_job = slot_valid_q[1] & slot_formed_q[1] & (phase_q == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid_q   <= 1'b0;
      emit_present_q <= 1'b0;
      emit_sat_q     <= '0;
      emit_band_q    <= '0;
      job_valid_q    <= 1'b0;
      job_sat_q      <= '0;
    end else begin
      emit_valid_q   <= emit_e1 | emit_e5a | emit_e5b;
      emit_present_q <= (emit_e1 & present_q[0]) | (emit_e5a & present_q[1]) | (emit_e5b & present_q[2]);
      emit_sat_q     <= emit_e1 ? slot_sat_q[0] : slot_sat_q[1];
      emit_band_q    <= emit_e1 ? 2'd0 : (emit_e5a ? 2'd1 : 2'd2);
      job_valid_q    <= emit_job;
      job_sat_q      <= slot_sat_q[1];
    end
  end

  assign item_valid        = emit_valid_q;
  assign item_present      = emit_present_q;
  assign item_sat          = emit_sat_q;
  assign item_band         = emit_band_q;
  assign item_prompt_i     = band_prompt_i[emit_band_q];
  assign item_prompt_q     = band_prompt_q[emit_band_q];
  assign item_early_late_i = band_early_late_i[emit_band_q];
  assign item_early_late_q = band_early_late_q[emit_band_q];

  assign job_valid     = job_valid_q;
  assign job_sat       = job_sat_q;
  assign job_count     = count_q;
  assign job_present   = present_q;
  assign job_data_sign = data_sign_q;
  assign job_phase_e1  = band_phase[0];
  assign job_phase_e5a = band_phase[1];
  assign job_phase_e5b = band_phase[2];
  assign job_time_e5a  = time_e5a_q;
  assign job_code_e5a  = code_e5a_q;

  // ------------------------------------------------------------------------
  // Busy, cancel and overrun
  // ------------------------------------------------------------------------
  // A job ends at age 50, after its last state write. A launch that forms
  // no job frees its satellite at age 12, once the stale pending bits of
  // the answer have been replaced.
  logic [15:0] active_q;
  logic [15:0] cancel_q;
  logic [15:0] noted_q;
  logic [15:0] overrun_pending_q;
  logic        overrun_q;
  logic        release_short;
  logic        release_long;
  logic [15:0] overrun_new;
  logic [15:0] overrun_first;

  assign release_short = slot_valid_q[1] & (phase_q == 4'd3);
  assign release_long  = slot_valid_q[5] & slot_formed_q[5] & (phase_q == 4'd5);
  assign overrun_new   = due_job & active_q & ~noted_q;
  assign overrun_first = overrun_pending_q & (~overrun_pending_q + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q            <= '0;
      active_q          <= '0;
      cancel_q          <= '0;
      noted_q           <= '0;
      overrun_pending_q <= '0;
      overrun_q         <= 1'b0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (launch && candidate_sat_q == 4'(s)) begin
          busy_q[s]   <= 1'b1;
          cancel_q[s] <= 1'b0;
        end else begin
          if ((release_short && !slot_formed_q[1] && slot_sat_q[1] == 4'(s)) || (release_long && slot_sat_q[5] == 4'(s))) begin
            busy_q[s] <= 1'b0;
          end
          if (busy_q[s] && !cfg_sat_enable[s]) begin
            cancel_q[s] <= 1'b1;
          end
        end
        if (release_short && slot_formed_q[1] && slot_sat_q[1] == 4'(s)) begin
          active_q[s] <= 1'b1;
        end else if (release_long && slot_sat_q[5] == 4'(s)) begin
          active_q[s] <= 1'b0;
        end
        if (!active_q[s]) begin
          noted_q[s] <= 1'b0;
        end else if (overrun_new[s]) begin
          noted_q[s] <= 1'b1;
        end
      end
      overrun_pending_q <= (overrun_pending_q & ~overrun_first) | overrun_new;
      overrun_q         <= |overrun_pending_q;
    end
  end

  assign loop_sat_busy    = busy_q;
  assign loop_job_overrun = overrun_q;
  assign sat_cancel       = cancel_q | ~cfg_sat_enable;

endmodule
