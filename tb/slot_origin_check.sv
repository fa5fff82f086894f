`timescale 1ns / 1ps
// ===========================================================================
// slot_origin_check.sv: slot count origins after a core reset
// ===========================================================================
module slot_origin_check (
  input logic        core_clk,
  input logic        e1_clk,
  input logic        e5_clk,
  input logic        apb_pclk,
  input logic        core_rst_n,
  input logic        e1_rst_n,
  input logic        e5_rst_n,
  input logic        test_mode,
  input logic        e1_valid,
  input logic        e5a_valid,
  input logic        e5b_valid,
  input logic [63:0] dump_data,
  input logic        dump_valid,
  input logic [5:0]  dump_tag,
  input logic [15:0] apb_paddr,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  localparam int E1          = 0;
  localparam int E5          = 1;
  localparam int LATENCY     = 11;
  localparam int INTEGRATION = 192;
  localparam int WAIT_LIMIT  = 255;

  // The core domain leaves reset two edges after the release and captures
  // at the third, so the first slot that it can take has its sample edge
  // there
  localparam int FIRST_SLOT_EDGE = 2;

  // A sample domain must have been out of reset this long before the core
  // reset, and a CTRL write must have landed this long before a judged end
  localparam int SETTLED_EDGES = 20;
  localparam int CTRL_LANDING  = 40;

  // Core edge of the last slot of a test integration from the origin
  localparam int END_OFFSET [2] = '{189, 190};
  localparam string BAND_NAMES [2] = '{"E1", "E5"};

  string   test_name;
  int      errors;
  longint  edge_count;
  realtime edge_time;
  realtime previous_edge_time;
  realtime release_time;
  bit      core_low;
  longint  assert_edge;
  longint  release_edge;
  bit      release_open;
  longint  domain_low_edge [2];
  bit      slot_pending [2];
  bit      slot_valid [2];
  bit      origin_open [2];
  bit      origin_known [2];
  longint  origin_edge [2];
  bit      confirmed [2];
  bit      test_int;
  longint  test_int_edge;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    errors             = 0;
    edge_count         = 0;
    edge_time          = 0.0;
    previous_edge_time = -1.0;
    release_time       = -1.0;
    core_low           = 1'b0;
    assert_edge        = 0;
    release_edge       = 0;
    release_open       = 1'b0;
    test_int           = 1'b0;
    test_int_edge      = 0;
    for (int band = 0; band < 2; band++) begin
      domain_low_edge[band] = 0;
      slot_pending[band]    = 1'b0;
      slot_valid[band]      = 1'b0;
      origin_open[band]     = 1'b0;
      origin_known[band]    = 1'b0;
      origin_edge[band]     = 0;
      confirmed[band]       = 1'b0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %s: %s (%0.3f ns, core edge %0d)", test_name, message, $realtime, edge_count);
    end
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------
  always @(posedge core_rst_n) begin
    release_time = $realtime;
  end

  always @(negedge core_rst_n) begin
    assert_edge = edge_count;
  end

  always @(negedge e1_rst_n) begin
    domain_low_edge[E1] = edge_count;
  end

  always @(negedge e5_rst_n) begin
    domain_low_edge[E5] = edge_count;
  end

  always @(posedge core_clk) begin
    previous_edge_time = edge_time;
    edge_time          = $realtime;
    edge_count++;
    if (!e1_rst_n) begin
      domain_low_edge[E1] = edge_count;
    end
    if (!e5_rst_n) begin
      domain_low_edge[E5] = edge_count;
    end

    // Origins are judged only after a release that no flop can see at
    // two different edges, with the sample domain settled before the reset
    if (!core_rst_n || test_mode) begin
      core_low     = 1'b1;
      release_open = 1'b0;
      test_int     = 1'b0;
      for (int band = 0; band < 2; band++) begin
        origin_open[band]  = 1'b0;
        origin_known[band] = 1'b0;
      end
    end else if (core_low) begin
      core_low     = 1'b0;
      release_edge = edge_count;
      release_open = release_time != edge_time && release_time != previous_edge_time;
      for (int band = 0; band < 2; band++) begin
        origin_open[band] = release_open && domain_low_edge[band] < assert_edge - SETTLED_EDGES;
        confirmed[band]   = 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slots
  // -------------------------------------------------------------------------
  // A slot holds the valid bits set before its sample edge. The sample
  // clocks rise with the core clock and stay high at the next falling core
  // edge, which gives the core edge of each slot.
  always @(posedge e1_clk) begin
    slot_pending[E1] = 1'b1;
    slot_valid[E1]   = e1_valid;
  end

  always @(posedge e5_clk) begin
    slot_pending[E5] = 1'b1;
    slot_valid[E5]   = e5a_valid | e5b_valid;
  end

  always @(negedge core_clk) begin
    for (int band = 0; band < 2; band++) begin
      if (slot_pending[band] && (band == E1 ? e1_clk : e5_clk)) begin
        if (domain_low_edge[band] >= assert_edge - SETTLED_EDGES) begin
          origin_open[band]  = 1'b0;
          origin_known[band] = 1'b0;
        end else if (origin_open[band] && slot_valid[band] && edge_count >= release_edge + FIRST_SLOT_EDGE) begin
          origin_open[band]  = 1'b0;
          origin_known[band] = 1'b1;
          origin_edge[band]  = edge_count;
        end
      end
      slot_pending[band] = 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Test-length integrations
  // -------------------------------------------------------------------------
  always @(posedge apb_pclk) begin
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr && apb_paddr[15:2] == 14'h0001) begin
      test_int      = apb_pwdata[0];
      test_int_edge = edge_count;
    end
  end

  // A test integration ends at every 64th E1 or 96th E5 slot from the origin,
  // and its prompt word leaves 11 cycles plus its wait count later
  always @(negedge core_clk) begin
    if (dump_valid && core_rst_n && dump_tag[1:0] != 2'd3) begin
      int     band;
      longint last_edge;
      band      = (dump_tag[1:0] == 2'd0) ? E1 : E5;
      last_edge = edge_count - LATENCY - longint'(dump_data[7:0]);
      if (origin_known[band] && test_int && dump_data[7:0] != 8'(WAIT_LIMIT)
          && last_edge > origin_edge[band] && last_edge > test_int_edge + CTRL_LANDING) begin
        if ((last_edge - origin_edge[band]) % INTEGRATION != END_OFFSET[band]) begin
          fail($sformatf("tag 0x%02h ended at core edge %0d, not a test integration end from the %s origin at edge %0d (core reset released before edge %0d)",
                         dump_tag, last_edge, BAND_NAMES[band], origin_edge[band], release_edge));
        end else if (!confirmed[band]) begin
          confirmed[band] = 1'b1;
          $display("slot origin: %s origin at core edge %0d (core reset released before edge %0d), confirmed by tag 0x%02h",
                   BAND_NAMES[band], origin_edge[band], release_edge, dump_tag);
        end
      end
    end
  end

endmodule
