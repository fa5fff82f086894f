// ===========================================================================
// tile_input.sv: tile input registers and sample broadcast
// ===========================================================================
module tile_input (
  input  logic        clk,
  input  logic        rst_n,

  // Tile ports
  input  logic        smp_mode,
  input  logic        smp_e1_strobe,
  input  logic        smp_e1_first,
  input  logic        smp_e1_valid,
  input  logic        smp_e1_end,
  input  logic [7:0]  smp_e1_data,
  input  logic        smp_e5_strobe,
  input  logic        smp_e5_first,
  input  logic        smp_e5a_valid,
  input  logic        smp_e5b_valid,
  input  logic        smp_e5_end,
  input  logic [15:0] smp_e5_time,
  input  logic [7:0]  smp_e5a_data,
  input  logic [7:0]  smp_e5b_data,
  input  logic        upd_valid,
  input  logic [3:0]  upd_tag,
  input  logic [31:0] upd_carr_freq,
  input  logic [31:0] upd_code_freq,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  // Slot marks at the input register
  output logic        next_mode,
  output logic        next_e1_strobe,
  output logic        next_e1_first,
  output logic        next_e1_end,
  output logic        next_e5_strobe,
  output logic        next_e5_first,
  output logic        next_e5_end,

  // Broadcast register
  output logic        slot_mode,
  output logic        slot_e1_valid,
  output logic        slot_e1_end,
  output logic [7:0]  slot_e1_data,
  output logic        slot_e5a_valid,
  output logic        slot_e5b_valid,
  output logic        slot_e5_end,
  output logic [15:0] slot_e5_time,
  output logic [7:0]  slot_e5a_data,
  output logic [7:0]  slot_e5b_data,

  // Registered updates and accesses
  output logic        update_valid,
  output logic [3:0]  update_tag,
  output logic [31:0] update_carr_freq,
  output logic [31:0] update_code_freq,
  output logic        access_valid,
  output logic        access_write,
  output logic [10:0] access_addr,
  output logic [31:0] access_wdata
);

  logic [7:0]  e1_data_q;
  logic        e1_valid_q;
  logic [7:0]  e5a_data_q;
  logic [7:0]  e5b_data_q;
  logic        e5a_valid_q;
  logic        e5b_valid_q;
  logic [15:0] e5_time_q;

  // Input register, controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mode      <= 1'b0;
      next_e1_strobe <= 1'b0;
      next_e1_first  <= 1'b0;
      next_e1_end    <= 1'b0;
      e1_valid_q     <= 1'b0;
      next_e5_strobe <= 1'b0;
      next_e5_first  <= 1'b0;
      next_e5_end    <= 1'b0;
      e5a_valid_q    <= 1'b0;
      e5b_valid_q    <= 1'b0;
      update_valid   <= 1'b0;
      access_valid   <= 1'b0;
    end else begin
      next_mode      <= smp_mode;
      next_e1_strobe <= smp_e1_strobe;
      next_e1_first  <= smp_e1_first;
      next_e1_end    <= smp_e1_end;
      e1_valid_q     <= smp_e1_valid;
      next_e5_strobe <= smp_e5_strobe;
      next_e5_first  <= smp_e5_first;
      next_e5_end    <= smp_e5_end;
      e5a_valid_q    <= smp_e5a_valid;
      e5b_valid_q    <= smp_e5b_valid;
      update_valid   <= upd_valid;
      access_valid   <= cfg_valid;
    end
  end

  // Input register, data
  always_ff @(posedge clk) begin
    e1_data_q        <= smp_e1_data;
    e5a_data_q       <= smp_e5a_data;
    e5b_data_q       <= smp_e5b_data;
    e5_time_q        <= smp_e5_time;
    update_tag       <= upd_tag;
    update_carr_freq <= upd_carr_freq;
    update_code_freq <= upd_code_freq;
    access_write     <= cfg_write;
    access_addr      <= cfg_addr;
    access_wdata     <= cfg_wdata;
  end

  // Broadcast register, controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mode      <= 1'b0;
      slot_e1_valid  <= 1'b0;
      slot_e1_end    <= 1'b0;
      slot_e5a_valid <= 1'b0;
      slot_e5b_valid <= 1'b0;
      slot_e5_end    <= 1'b0;
    end else begin
      slot_mode      <= next_mode;
      slot_e1_valid  <= next_e1_strobe & e1_valid_q;
      slot_e1_end    <= next_e1_strobe & next_e1_end;
      slot_e5a_valid <= next_e5_strobe & e5a_valid_q;
      slot_e5b_valid <= next_e5_strobe & e5b_valid_q;
      slot_e5_end    <= next_e5_strobe & next_e5_end;
    end
  end

  // Broadcast register, data
  always_ff @(posedge clk) begin
    slot_e1_data  <= e1_data_q;
    slot_e5a_data <= e5a_data_q;
    slot_e5b_data <= e5b_data_q;
    slot_e5_time  <= e5_time_q;
  end

endmodule
