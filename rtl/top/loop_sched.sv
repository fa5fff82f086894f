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
  localparam int SETTLE_AGE   = 12;

  // ------------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------------
  logic [47:0]       pending_q;
  logic [3:0]        beat_valid_q;
  logic [3:0]        beat_last_q;
  logic [3:0][127:8] beat_data_q;
  logic [3:0][1:0]   beat_band_q;
  logic [3:0]        answer_ending;

  assign answer_ending = tile_dmp_valid & tile_dmp_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q    <= '0;
      beat_valid_q <= '0;
      beat_last_q  <= '0;
    end else begin
      pending_q    <= tile_dmp_pending;
      beat_valid_q <= tile_dmp_valid;
      beat_last_q  <= answer_ending;
    end
  end

  // Beat registers, one for each tile
  for (genvar t = 0; t < 4; t++) begin : g_beat
    logic clk_beat;

    clk_gate u_gate_beat (
      .clk       (clk),
      .enable    (tile_dmp_valid[t]),
      .scan_en   (scan_en),
      .clk_gated (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      beat_data_q[t] <= tile_dmp_data[t][127:8];
      beat_band_q[t] <= tile_dmp_tag[t][1:0];
    end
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
  // Fetch
  // ------------------------------------------------------------------------
  // Each tile answers one request at a time, and the four tiles are read in
  // parallel. A due satellite is fetched at once, round robin among the
  // due satellites of its tile, so that the dumps of one count leave the
  // tiles long before the next dumps can replace them. A launch on the grid
  // may take a due satellite that is not yet fetched, and its tile then
  // fetches that one in the launch cycle, so that an idle pipeline starts a
  // job as soon as it falls due. A satellite whose entry holds a job is not
  // fetched again until that job has launched and read its fields.
  logic [15:0]     entry_busy_q;
  logic [15:0]     waiting_q;
  logic [15:0]     flight_q;
  logic [15:0]     eligible;
  logic [3:0][1:0] fetch_last_q;
  logic [3:0]      fetch_pick_valid;
  logic [3:0][1:0] fetch_pick;
  logic [3:0]      fetch_candidate_valid_q;
  logic [3:0][1:0] fetch_candidate_q;
  logic [3:0]      tile_free;
  logic [3:0]      fetch;
  logic [3:0][1:0] fetch_slot;
  logic [3:0]      outstanding_q;
  logic [3:0]      request_q;
  logic [3:0][1:0] select_q;
  logic [15:0]     fetch_start;
  logic [15:0]     fetch_now;
  logic            candidate_valid_q;
  logic [3:0]      candidate_sat_q;
  logic            grid_ready;
  logic            launch_direct;
  logic            launch_stored;
  logic            launch;

  assign eligible = due & ~entry_busy_q;

  always_comb begin
    logic [1:0] slot;
    for (int t = 0; t < 4; t++) begin
      fetch_pick_valid[t] = 1'b0;
      fetch_pick[t]       = '0;
      for (int k = 4; k >= 1; k--) begin
        slot = fetch_last_q[t] + 2'(k);
        if (eligible[4*t + 32'(slot)]) begin
          fetch_pick_valid[t] = 1'b1;
          fetch_pick[t]       = slot;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_candidate_valid_q <= '0;
      fetch_candidate_q       <= '0;
    end else begin
      fetch_candidate_valid_q <= fetch_pick_valid;
      fetch_candidate_q       <= fetch_pick;
    end
  end

  assign tile_free     = ~outstanding_q | answer_ending;
  assign launch_direct = candidate_valid_q & grid_ready & eligible[candidate_sat_q]
                       & ~flight_q[candidate_sat_q] & tile_free[candidate_sat_q[3:2]];
  assign launch_stored = candidate_valid_q & grid_ready & waiting_q[candidate_sat_q] & ~flight_q[candidate_sat_q];
  assign launch        = launch_direct | launch_stored;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (launch_direct && candidate_sat_q[3:2] == 2'(t)) begin
        fetch[t]      = 1'b1;
        fetch_slot[t] = candidate_sat_q[1:0];
      end else begin
        fetch[t]      = fetch_candidate_valid_q[t]
                      & ~entry_busy_q[4*t + 32'(fetch_candidate_q[t])]
                      & tile_free[t];
        fetch_slot[t] = fetch_candidate_q[t];
      end
    end
    for (int s = 0; s < 16; s++) begin
      fetch_start[s] = fetch[s/4] & (fetch_slot[s/4] == 2'(s % 4));
      fetch_now[s]   = request_q[s/4] & (select_q[s/4] == 2'(s % 4));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_last_q  <= '1;
      outstanding_q <= '0;
      request_q     <= '0;
      select_q      <= '0;
    end else begin
      request_q <= fetch;
      for (int t = 0; t < 4; t++) begin
        if (fetch[t]) begin
          fetch_last_q[t]  <= fetch_slot[t];
          select_q[t]      <= fetch_slot[t];
          outstanding_q[t] <= 1'b1;
        end else if (answer_ending[t]) begin
          outstanding_q[t] <= 1'b0;
        end
      end
    end
  end

  assign tile_dmp_ready = request_q;
  assign tile_dmp_sel   = select_q;

  // ------------------------------------------------------------------------
  // Window state
  // ------------------------------------------------------------------------
  // An E5 band is awaited unless the last two fetches of its satellite were
  // made without a dump of it pending. An E5 dump that becomes pending in
  // the open window after the fetch is late for its job, and it is read and
  // discarded at once so that it is not overwritten by the dump of the next
  // count.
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

        if (fetch_now[s]) begin
          requested_q[s] <= 1'b1;
        end else if (e1_rise[s]) begin
          requested_q[s] <= 1'b0;
        end

        for (int b = 0; b < 2; b++) begin
          if (e5_pending[s][b]) begin
            missed_q[s][b] <= '0;
          end else if (fetch_now[s] && pending_q[3*s] && !missed_q[s][b][1]) begin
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
  // Answer assembly
  // ------------------------------------------------------------------------
  // The answer state of a tile restarts one cycle after its request,
  // because the last beat of the previous answer is still in the beat
  // register then.
  logic [3:0]       armed_q;
  logic [3:0]       formed_q;
  logic [3:0]       e1_second_q;
  logic [3:0]       second_q;
  logic [3:0][1:0]  answer_slot_q;
  logic [3:0]       answer_first;
  logic [3:0]       answer_formed;
  logic [3:0]       beat_formed;
  logic [3:0]       e1_void;
  logic [3:0]       beat_count_match;
  logic [3:0]       beat_first_half;
  logic [3:0]       beat_second_half;
  logic [3:0]       answer_unformed;
  logic [3:0][20:0] beat_early_late_i;
  logic [3:0][20:0] beat_early_late_q;

  logic [15:0][2:0][19:0] store_prompt_i;
  logic [15:0][2:0][19:0] store_prompt_q;
  logic [15:0][2:0][20:0] store_early_late_i;
  logic [15:0][2:0][20:0] store_early_late_q;
  logic [15:0][2:0][39:0] store_phase;
  logic [15:0][2:0][6:0]  store_index;
  logic [15:0][15:0]      store_count;
  logic [15:0]            store_data_sign;
  logic [15:0][15:0]      store_time_e5a;
  logic [15:0][29:0]      store_code_e5a;
  logic [15:0][2:0]       present_q;
  logic [15:0]            job_formed_q;

  // The tile answers a band whose dump changed under the read with an empty
  // second beat. Without its E1 dump the answer forms no job.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      answer_first[t]      = beat_valid_q[t] & armed_q[t];
      answer_formed[t]     = (beat_band_q[t] == 2'd0);
      beat_formed[t]       = answer_first[t] ? answer_formed[t] : formed_q[t];
      e1_void[t]           = e1_second_q[t] & beat_valid_q[t] & (beat_band_q[t] == 2'd3);
      beat_count_match[t]  = (beat_band_q[t] == 2'd0)
                           | (beat_data_q[t][127:112] == store_count[4*t + 32'(answer_slot_q[t])]);
      beat_first_half[t]   = beat_valid_q[t] & beat_formed[t] & (beat_band_q[t] != 2'd3) & ~second_q[t];
      beat_second_half[t]  = beat_valid_q[t] & beat_formed[t] & (beat_band_q[t] != 2'd3) & second_q[t];
      answer_unformed[t]   = beat_valid_q[t] & beat_last_q[t] & ~(beat_formed[t] & ~e1_void[t]);
      beat_early_late_i[t] = 21'($signed(beat_data_q[t][87:68])) - 21'($signed(beat_data_q[t][47:28]));
      beat_early_late_q[t] = 21'($signed(beat_data_q[t][67:48])) - 21'($signed(beat_data_q[t][27:8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q       <= '0;
      formed_q      <= '0;
      e1_second_q   <= '0;
      second_q      <= '0;
      answer_slot_q <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (request_q[t]) begin
          armed_q[t]       <= 1'b1;
          second_q[t]      <= 1'b0;
          answer_slot_q[t] <= select_q[t];
        end else if (beat_valid_q[t]) begin
          armed_q[t]  <= 1'b0;
          second_q[t] <= ~second_q[t];
        end
        e1_second_q[t] <= answer_first[t] & answer_formed[t];
        if (answer_first[t]) begin
          formed_q[t] <= answer_formed[t];
        end else if (e1_void[t]) begin
          formed_q[t] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Answer store
  // ------------------------------------------------------------------------
  // One entry for each satellite holds the fields of its fetched job until
  // the job has launched and read them at age 13. An entry is written only
  // by its own tile's answers. A job may launch before its answer has
  // ended, since every field arrives before the age at which it is read.
  for (genvar s = 0; s < 16; s++) begin : g_entry
    localparam int TILE = s / 4;
    localparam int SLOT = s % 4;

    logic entry_answer;

    assign entry_answer = (answer_slot_q[TILE] == 2'(SLOT));

    for (genvar b = 0; b < 3; b++) begin : g_band
      logic        clk_first;
      logic        clk_second;
      logic [19:0] prompt_i_q;
      logic [19:0] prompt_q_q;
      logic [20:0] early_late_i_q;
      logic [20:0] early_late_q_q;
      logic [39:0] phase_snapshot_q;
      logic [6:0]  index_q;

      clk_gate u_gate_first (
        .clk       (clk),
        .enable    (beat_first_half[TILE] & entry_answer & (beat_band_q[TILE] == 2'(b))),
        .scan_en   (scan_en),
        .clk_gated (clk_first)
      );

      clk_gate u_gate_second (
        .clk       (clk),
        .enable    (beat_second_half[TILE] & entry_answer & (beat_band_q[TILE] == 2'(b))),
        .scan_en   (scan_en),
        .clk_gated (clk_second)
      );

      always_ff @(posedge clk_first) begin
        prompt_i_q     <= beat_data_q[TILE][127:108];
        prompt_q_q     <= beat_data_q[TILE][107:88];
        early_late_i_q <= beat_early_late_i[TILE];
        early_late_q_q <= beat_early_late_q[TILE];
      end

      always_ff @(posedge clk_second) begin
        phase_snapshot_q <= beat_data_q[TILE][111:72];
        index_q          <= beat_data_q[TILE][41:35];
      end

      assign store_prompt_i[s][b]     = prompt_i_q;
      assign store_prompt_q[s][b]     = prompt_q_q;
      assign store_early_late_i[s][b] = early_late_i_q;
      assign store_early_late_q[s][b] = early_late_q_q;
      assign store_phase[s][b]        = phase_snapshot_q;
      assign store_index[s][b]        = index_q;

      if (b == 0) begin : g_count
        logic [15:0] count_q;
        logic        data_sign_q;

        always_ff @(posedge clk_second) begin
          count_q     <= beat_data_q[TILE][127:112];
          data_sign_q <= beat_data_q[TILE][34];
        end

        assign store_count[s]     = count_q;
        assign store_data_sign[s] = data_sign_q;
      end

      if (b == 1) begin : g_code
        logic [15:0] time_q;
        logic [29:0] code_q;

        always_ff @(posedge clk_second) begin
          time_q <= beat_data_q[TILE][34:19];
          code_q <= beat_data_q[TILE][71:42];
        end

        assign store_time_e5a[s] = time_q;
        assign store_code_e5a[s] = code_q;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Launch
  // ------------------------------------------------------------------------
  // Jobs launch on a grid of nine cycles, so every bank access of one job
  // keeps its cycle modulo 9 and jobs in flight never collide. The grid
  // restarts at a launch after the pipeline has drained. A job does not
  // launch while the previous job of its satellite is in flight.
  logic [15:0][3:0] fetch_age_q;
  logic [15:0]      settled;
  logic [15:0]      launchable;
  logic [3:0]       last_sat_q;
  logic             pick_valid;
  logic [3:0]       pick_sat;
  logic [3:0]       phase_q;
  logic [5:0]       since_launch_q;
  logic             grid_wrap;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      settled[s] = (fetch_age_q[s] >= 4'(SETTLE_AGE)) & ~fetch_now[s];
    end
  end

  assign launchable = (eligible | waiting_q) & ~flight_q;

  always_comb begin
    logic [3:0] sat;
    pick_valid = 1'b0;
    pick_sat   = '0;
    for (int k = 16; k >= 1; k--) begin
      sat = last_sat_q + 4'(k);
      if (launchable[sat]) begin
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

  assign grid_ready = (phase_q == 4'(LAUNCH_PHASE)) | (since_launch_q >= 6'(IDLE_CYCLES));
  assign grid_wrap  = launch | (phase_q == 4'(LAUNCH_PHASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q        <= '0;
      since_launch_q <= 6'(IDLE_CYCLES);
      last_sat_q     <= 4'd15;
    end else begin
      if (launch) begin
        phase_q        <= '0;
        since_launch_q <= '0;
        last_sat_q     <= candidate_sat_q;
      end else begin
        phase_q <= grid_wrap ? '0 : phase_q + 1'b1;
        if (since_launch_q < 6'(IDLE_CYCLES)) begin
          since_launch_q <= since_launch_q + 1'b1;
        end
      end
    end
  end

  // Fetch age, present bands, formed and waiting jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_age_q  <= {16{4'(SETTLE_AGE)}};
      present_q    <= '0;
      job_formed_q <= '0;
      waiting_q    <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (fetch_now[s]) begin
          fetch_age_q[s] <= 4'd1;
        end else if (fetch_age_q[s] != 4'd15) begin
          fetch_age_q[s] <= fetch_age_q[s] + 1'b1;
        end

        if (answer_first[s/4] && answer_slot_q[s/4] == 2'(s % 4)) begin
          present_q[s] <= '0;
        end else if (beat_second_half[s/4] && answer_slot_q[s/4] == 2'(s % 4)) begin
          present_q[s][beat_band_q[s/4]] <= beat_count_match[s/4];
        end

        if (fetch_start[s]) begin
          job_formed_q[s] <= 1'b0;
        end else if (answer_first[s/4] && answer_slot_q[s/4] == 2'(s % 4)) begin
          job_formed_q[s] <= answer_formed[s/4];
        end else if (e1_void[s/4] && answer_slot_q[s/4] == 2'(s % 4)) begin
          job_formed_q[s] <= 1'b0;
        end

        if (launch && candidate_sat_q == 4'(s)) begin
          waiting_q[s] <= 1'b0;
        end else if (fetch_start[s]) begin
          waiting_q[s] <= 1'b1;
        end else if (answer_unformed[s/4] && answer_slot_q[s/4] == 2'(s % 4)) begin
          waiting_q[s] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Job slots
  // ------------------------------------------------------------------------
  // Slot i holds the launch made 9 i to 9 i + 8 cycles ago, and its age is
  // 9 i + phase. The slots shift when the grid wraps. Whether a job formed
  // is known by age 6 and goes with the job from slot 1 on.
  logic [5:0]      slot_valid_q;
  logic [5:0]      slot_formed_q;
  logic [5:0][3:0] slot_sat_q;
  logic            clk_slots;
  logic            slot0_formed;
  logic            slot0_enable_q;

  // A job forms if its answer holds the E1 dump and its satellite is
  // enabled at age 4, where the E1 beat of an answer read at the launch
  // arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_enable_q <= 1'b0;
    end else if (phase_q == 4'd4) begin
      slot0_enable_q <= cfg_sat_enable[slot_sat_q[0]];
    end
  end

  assign slot0_formed = job_formed_q[slot_sat_q[0]] & slot0_enable_q;

  // The reset opens the gate. A simulation that starts with the reset
  // already low sees no falling edge, so these flops reset only on a clock
  // edge.
  clk_gate u_gate_slots (
    .clk       (clk),
    .enable    (grid_wrap | ~rst_n),
    .scan_en   (scan_en),
    .clk_gated (clk_slots)
  );

  always_ff @(posedge clk_slots or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q  <= '0;
      slot_formed_q <= '0;
      slot_sat_q    <= '0;
    end else begin
      slot_valid_q  <= {slot_valid_q[4:0], launch};
      slot_formed_q <= {slot_formed_q[4:1], slot0_formed, 1'b0};
      slot_sat_q    <= {slot_sat_q[4:0], candidate_sat_q};
    end
  end

  // ------------------------------------------------------------------------
  // Secondary chip lookups
  // ------------------------------------------------------------------------
  // The rows of the joining bands are read at ages 5, 7 and 9, each
  // selected a cycle ahead. A second beat that arrives in the lookup cycle
  // is taken from the beat register.
  logic       lookup_q;
  logic [3:0] lookup_sat;
  logic [1:0] lookup_tile;
  logic [1:0] lookup_band;
  logic       lookup_formed;
  logic       lookup_bypass;
  logic       lookup_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_q    <= 1'b0;
      lookup_sat  <= '0;
      lookup_band <= '0;
    end else begin
      lookup_q    <= slot_valid_q[0] & ((phase_q == 4'd4) | (phase_q == 4'd6) | (phase_q == 4'd8));
      lookup_sat  <= slot_sat_q[0];
      lookup_band <= (phase_q == 4'd4) ? 2'd0 : ((phase_q == 4'd6) ? 2'd1 : 2'd2);
    end
  end

  assign lookup_tile    = lookup_sat[3:2];
  assign lookup_formed  = (lookup_band == 2'd2) ? slot_formed_q[1] : slot0_formed;
  assign lookup_bypass  = beat_second_half[lookup_tile]
                        & (answer_slot_q[lookup_tile] == lookup_sat[1:0])
                        & (beat_band_q[lookup_tile] == lookup_band);
  assign lookup_present = lookup_bypass ? beat_count_match[lookup_tile] : present_q[lookup_sat][lookup_band];

  assign secondary_valid = lookup_q & lookup_formed & lookup_present;
  assign secondary_sat   = lookup_sat;
  assign secondary_band  = lookup_band;
  assign secondary_index = lookup_bypass ? beat_data_q[lookup_tile][41:35] : store_index[lookup_sat][lookup_band];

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
  logic       emit_item;
  logic       emit_job;
  logic [3:0] emit_sat;
  logic [1:0] emit_band;
  logic       clk_item;

  assign emit_e1   = slot_valid_q[0] & slot0_formed & (phase_q == 4'd7);
  assign emit_e5a  = slot_valid_q[1] & slot_formed_q[1] & (phase_q == 4'd1);
  assign emit_e5b  = slot_valid_q[1] & slot_formed_q[1] & (phase_q == 4'd4);
  assign emit_job  = slot_valid_q[1] & slot_formed_q[1] & (phase_q == 4'd0);
  assign emit_item = emit_e1 | emit_e5a | emit_e5b;
  assign emit_sat  = emit_e1 ? slot_sat_q[0] : slot_sat_q[1];
  assign emit_band = emit_e1 ? 2'd0 : (emit_e5a ? 2'd1 : 2'd2);

  // The entry read by an item is selected a cycle ahead, at ages 6, 9
  // and 12
  logic [3:0] item_sat_next_q;
  logic [1:0] item_band_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_sat_next_q  <= '0;
      item_band_next_q <= '0;
    end else begin
      item_sat_next_q  <= (phase_q == 4'd6) ? slot_sat_q[0] : slot_sat_q[1];
      item_band_next_q <= (phase_q == 4'd6) ? 2'd0 : ((phase_q == 4'd0) ? 2'd1 : 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid_q   <= 1'b0;
      emit_present_q <= 1'b0;
      emit_sat_q     <= '0;
      emit_band_q    <= '0;
      job_valid_q    <= 1'b0;
      job_sat_q      <= '0;
    end else begin
      emit_valid_q   <= emit_item;
      emit_present_q <= emit_item & present_q[item_sat_next_q][item_band_next_q];
      emit_sat_q     <= emit_sat;
      emit_band_q    <= emit_band;
      job_valid_q    <= emit_job;
      job_sat_q      <= slot_sat_q[1];
    end
  end

  // Item fields
  logic [19:0] item_prompt_i_q;
  logic [19:0] item_prompt_q_q;
  logic [20:0] item_early_late_i_q;
  logic [20:0] item_early_late_q_q;

  clk_gate u_gate_item (
    .clk       (clk),
    .enable    (emit_item),
    .scan_en   (scan_en),
    .clk_gated (clk_item)
  );

  always_ff @(posedge clk_item) begin
    item_prompt_i_q     <= store_prompt_i[item_sat_next_q][item_band_next_q];
    item_prompt_q_q     <= store_prompt_q[item_sat_next_q][item_band_next_q];
    item_early_late_i_q <= store_early_late_i[item_sat_next_q][item_band_next_q];
    item_early_late_q_q <= store_early_late_q[item_sat_next_q][item_band_next_q];
  end

  // Job summary fields. The E5b second beat of a job launched with its
  // fetch arrives at age 9, with the summary, and is taken from the beat
  // register.
  logic [15:0] job_count_q;
  logic [2:0]  job_present_q;
  logic        job_data_sign_q;
  logic [39:0] job_phase_e1_q;
  logic [39:0] job_phase_e5a_q;
  logic [39:0] job_phase_e5b_q;
  logic [15:0] job_time_e5a_q;
  logic [29:0] job_code_e5a_q;
  logic [3:0]  summary_sat;
  logic        clk_job;

  assign summary_sat = slot_sat_q[1];

  clk_gate u_gate_job (
    .clk       (clk),
    .enable    (emit_job),
    .scan_en   (scan_en),
    .clk_gated (clk_job)
  );

  always_ff @(posedge clk_job) begin
    job_count_q     <= store_count[summary_sat];
    job_present_q   <= {lookup_present, present_q[summary_sat][1:0]};
    job_data_sign_q <= store_data_sign[summary_sat];
    job_phase_e1_q  <= store_phase[summary_sat][0];
    job_phase_e5a_q <= store_phase[summary_sat][1];
    job_phase_e5b_q <= lookup_bypass ? beat_data_q[lookup_tile][111:72] : store_phase[summary_sat][2];
    job_time_e5a_q  <= store_time_e5a[summary_sat];
    job_code_e5a_q  <= store_code_e5a[summary_sat];
  end

  assign item_valid        = emit_valid_q;
  assign item_present      = emit_present_q;
  assign item_sat          = emit_sat_q;
  assign item_band         = emit_band_q;
  assign item_prompt_i     = item_prompt_i_q;
  assign item_prompt_q     = item_prompt_q_q;
  assign item_early_late_i = item_early_late_i_q;
  assign item_early_late_q = item_early_late_q_q;

  assign job_valid     = job_valid_q;
  assign job_sat       = job_sat_q;
  assign job_count     = job_count_q;
  assign job_present   = job_present_q;
  assign job_data_sign = job_data_sign_q;
  assign job_phase_e1  = job_phase_e1_q;
  assign job_phase_e5a = job_phase_e5a_q;
  assign job_phase_e5b = job_phase_e5b_q;
  assign job_time_e5a  = job_time_e5a_q;
  assign job_code_e5a  = job_code_e5a_q;

  // ------------------------------------------------------------------------
  // Busy, cancel and overrun
  // ------------------------------------------------------------------------
  // An entry is taken from the fetch until its job reads the last fields at
  // age 13, or for 12 cycles after the request when the answer forms no
  // job, once the stale pending bits of the answer have been replaced. A
  // job is in flight from its launch to age 50, after its last state write,
  // or to age 12 if it forms none.
  logic [15:0] cancel_q;
  logic [15:0] launched_q;
  logic [15:0] noted_q;
  logic [15:0] overrun_pending_q;
  logic        overrun_q;
  logic        release_short;
  logic        release_entry;
  logic        release_long;
  logic [15:0] overrun_new;
  logic [15:0] overrun_first;

  assign release_short = slot_valid_q[1] & ~slot_formed_q[1] & (phase_q == 4'd3);
  assign release_entry = slot_valid_q[1] & (phase_q == 4'd4);
  assign release_long  = slot_valid_q[5] & slot_formed_q[5] & (phase_q == 4'd5);
  assign overrun_new   = due_job & waiting_q & settled & ~noted_q;
  assign overrun_first = overrun_pending_q & (~overrun_pending_q + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy_q      <= '0;
      launched_q        <= '0;
      flight_q          <= '0;
      cancel_q          <= '0;
      noted_q           <= '0;
      overrun_pending_q <= '0;
      overrun_q         <= 1'b0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (fetch_start[s]) begin
          entry_busy_q[s] <= 1'b1;
        end else if ((fetch_age_q[s] == 4'(SETTLE_AGE) && !job_formed_q[s]) || (release_entry && slot_sat_q[1] == 4'(s) && launched_q[s])) begin
          entry_busy_q[s] <= 1'b0;
        end

        if (launch && candidate_sat_q == 4'(s)) begin
          launched_q[s] <= 1'b1;
        end else if (fetch_start[s]) begin
          launched_q[s] <= 1'b0;
        end

        if (launch && candidate_sat_q == 4'(s)) begin
          flight_q[s] <= 1'b1;
          cancel_q[s] <= 1'b0;
        end else begin
          if ((release_short && slot_sat_q[1] == 4'(s)) || (release_long && slot_sat_q[5] == 4'(s))) begin
            flight_q[s] <= 1'b0;
          end
          if ((entry_busy_q[s] || flight_q[s]) && !cfg_sat_enable[s]) begin
            cancel_q[s] <= 1'b1;
          end
        end

        if (!waiting_q[s]) begin
          noted_q[s] <= 1'b0;
        end else if (overrun_new[s]) begin
          noted_q[s] <= 1'b1;
        end
      end
      overrun_pending_q <= (overrun_pending_q & ~overrun_first) | overrun_new;
      overrun_q         <= |overrun_pending_q;
    end
  end

  assign loop_sat_busy    = entry_busy_q | flight_q;
  assign loop_job_overrun = overrun_q;
  assign sat_cancel       = cancel_q | ~cfg_sat_enable;

endmodule
