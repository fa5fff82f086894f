// ===========================================================================
// tile_dump.sv: prompt words and full dumps of twelve channel-bands
// ===========================================================================
module tile_dump (
  input  logic          clk,
  input  logic          rst_n,

  // Channel-bands
  input  logic [11:0]   prompt_ready,
  input  logic [671:0]  prompt_word,
  input  logic [95:0]   prompt_wait,
  output logic [11:0]   prompt_taken,
  input  logic [11:0]   dump_pending,
  input  logic [1535:0] dump_beat0,
  input  logic [1535:0] dump_beat1,
  output logic [11:0]   dump_sent,
  input  logic [11:0]   dump_overrun,
  input  logic [63:0]   e1_count,
  input  logic [3:0]    e1_running,

  // Prompt words
  output logic          pmt_valid,
  output logic [63:0]   pmt_data,
  output logic [3:0]    pmt_tag,
  input  logic          pmt_ready,

  // Full dumps
  input  logic          dmp_ready,
  input  logic [1:0]    dmp_sel,
  output logic          dmp_valid,
  output logic [127:0]  dmp_data,
  output logic [3:0]    dmp_tag,
  output logic          dmp_last,
  output logic          dmp_overrun
);

  // =========================================================================
  // Prompt word register (edge 8)
  // =========================================================================
  logic [3:0]  pointer_q;
  logic [3:0]  pick;
  logic        pick_any;
  logic        prompt_valid_q;
  logic [55:0] prompt_word_q;
  logic [7:0]  prompt_wait_q;
  logic [3:0]  prompt_tag_q;
  logic [3:0]  pick_tag;
  logic        advance;

  assign pick_any = ~prompt_valid_q & (|prompt_ready);

  // Round robin from the band after the last one taken
  always_comb begin
    pick = pointer_q;
    for (int step = 11; step >= 0; step--) begin
      if (prompt_ready[(32'(pointer_q) + step) % 12]) begin
        pick = 4'((32'(pointer_q) + step) % 12);
      end
    end
  end

  assign pick_tag = {2'(pick / 4'd3), 2'(pick % 4'd3)};

  for (genvar band = 0; band < 12; band++) begin : g_taken
    assign prompt_taken[band] = pick_any & (pick == 4'(band));
  end

  // The prompt register moves on when the output register is empty or was taken
  assign advance = prompt_valid_q & (~pmt_valid | pmt_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q      <= '0;
      prompt_valid_q <= 1'b0;
    end else begin
      if (pick_any) begin
        pointer_q      <= (pick == 4'd11) ? 4'd0 : pick + 4'd1;
        prompt_valid_q <= 1'b1;
      end else if (advance) begin
        prompt_valid_q <= 1'b0;
      end
    end
  end

  // The wait count rises at every edge in the register. The edge that moves the word on takes the old count.
  always_ff @(posedge clk) begin
    if (pick_any) begin
      prompt_word_q <= prompt_word[56 * pick +: 56];
      prompt_wait_q <= prompt_wait[8 * pick +: 8];
      prompt_tag_q  <= pick_tag;
    end else if (prompt_valid_q & (prompt_wait_q != 8'hff)) begin
      prompt_wait_q <= prompt_wait_q + 8'd1;
    end
  end

  // =========================================================================
  // Prompt output register (edge 9)
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pmt_valid <= 1'b0;
      pmt_data  <= '0;
      pmt_tag   <= '0;
    end else begin
      if (~pmt_valid | pmt_ready) begin
        pmt_valid <= prompt_valid_q;
        if (prompt_valid_q) begin
          pmt_data <= {prompt_word_q, prompt_wait_q};
          pmt_tag  <= prompt_tag_q;
        end
      end else if (pmt_data[7:0] != 8'hff) begin
        pmt_data[7:0] <= pmt_data[7:0] + 8'd1;
      end
    end
  end

  // =========================================================================
  // Full dump requests
  // =========================================================================
  logic       request_q;
  logic [1:0] request_slot_q;
  logic [2:0] request_mask_q;
  logic       sequence_q;
  logic [1:0] sequence_slot_q;
  logic [1:0] sequence_band_q;
  logic       sequence_beat_q;
  logic [2:0] sequence_rest_q;
  logic [1:0] first_band;
  logic [2:0] first_rest;
  logic [1:0] rest_band;
  logic [2:0] rest_rest;
  logic       sequence_last;
  logic [3:0] beat_index;

  // Lowest pending band of a mask, 3 when none
  function automatic logic [1:0] lowest(input logic [2:0] mask);
    if (mask[0]) begin
      lowest = 2'd0;
    end else if (mask[1]) begin
      lowest = 2'd1;
    end else if (mask[2]) begin
      lowest = 2'd2;
    end else begin
      lowest = 2'd3;
    end
  endfunction

  assign first_band = lowest(request_mask_q);
  assign first_rest = request_mask_q & ~(3'd1 << first_band);
  assign rest_band  = lowest(sequence_rest_q);
  assign rest_rest  = sequence_rest_q & ~(3'd1 << rest_band);

  assign sequence_last = (sequence_band_q == 2'd3) | (sequence_beat_q & (sequence_rest_q == 3'd0));
  assign beat_index    = 4'(3 * sequence_slot_q) + 4'(sequence_band_q);

  // An E5 dump that carries the count of the E1 integration in progress
  // belongs to the E1 dump still to come, so it stays out of the answer
  logic [2:0]  request_pending;
  logic [2:0]  request_later;
  logic [15:0] request_e1_count;

  assign request_pending  = dump_pending[3 * dmp_sel +: 3];
  assign request_e1_count = e1_count[16 * dmp_sel +: 16];

  always_comb begin
    request_later[0] = 1'b0;
    for (int band = 1; band < 3; band++) begin
      request_later[band] = e1_running[dmp_sel]
                          & (dump_beat1[128 * (3 * dmp_sel + band) + 112 +: 16] == request_e1_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q       <= 1'b0;
      request_slot_q  <= '0;
      request_mask_q  <= '0;
      sequence_q      <= 1'b0;
      sequence_slot_q <= '0;
      sequence_band_q <= '0;
      sequence_beat_q <= 1'b0;
      sequence_rest_q <= '0;
    end else begin
      request_q <= dmp_ready;
      if (dmp_ready) begin
        request_slot_q <= dmp_sel;
        request_mask_q <= request_pending & ~request_later;
      end
      if (request_q) begin
        sequence_q      <= 1'b1;
        sequence_slot_q <= request_slot_q;
        sequence_band_q <= first_band;
        sequence_beat_q <= 1'b0;
        sequence_rest_q <= first_rest;
      end else if (sequence_q) begin
        if (sequence_last) begin
          sequence_q <= 1'b0;
        end else if (!sequence_beat_q) begin
          sequence_beat_q <= 1'b1;
        end else begin
          sequence_band_q <= rest_band;
          sequence_beat_q <= 1'b0;
          sequence_rest_q <= rest_rest;
        end
      end
    end
  end

  // A band whose dump registers load between the request and its second
  // beat would join two integrations. Its pending bit is low for two cycles
  // while they load, so a band that shows it low in that time is answered
  // with an empty second beat and stays pending.
  logic [2:0] changed_q;
  logic [2:0] slot_pending;
  logic [3:0] slot_changed;
  logic       beat_void;

  assign slot_pending = dump_pending[3 * request_slot_q +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_q <= '0;
    end else if (dmp_ready) begin
      changed_q <= '0;
    end else begin
      changed_q <= changed_q | ~slot_pending;
    end
  end

  assign slot_changed = {1'b0, changed_q | ~slot_pending};
  assign beat_void    = sequence_beat_q & slot_changed[sequence_band_q];

  for (genvar band = 0; band < 12; band++) begin : g_sent
    assign dump_sent[band] = sequence_q & sequence_beat_q & ~beat_void & (beat_index == 4'(band));
  end

  // Beat output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_valid <= 1'b0;
      dmp_data  <= '0;
      dmp_tag   <= '0;
      dmp_last  <= 1'b0;
    end else begin
      dmp_valid <= sequence_q;
      if (sequence_q) begin
        dmp_tag  <= {sequence_slot_q, beat_void ? 2'd3 : sequence_band_q};
        dmp_last <= sequence_last;
        if ((sequence_band_q == 2'd3) | beat_void) begin
          dmp_data <= '0;
        end else if (sequence_beat_q) begin
          dmp_data <= dump_beat1[128 * beat_index +: 128];
        end else begin
          dmp_data <= dump_beat0[128 * beat_index +: 128];
        end
      end else begin
        dmp_last <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Overruns, one pulse each
  // =========================================================================
  logic [11:0] overrun_q;
  logic [11:0] overrun_lowest;

  assign overrun_lowest = overrun_q & (~overrun_q + 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q   <= '0;
      dmp_overrun <= 1'b0;
    end else begin
      overrun_q   <= (overrun_q & ~overrun_lowest) | dump_overrun;
      dmp_overrun <= |overrun_q;
    end
  end

endmodule
