// =============================================================================
// mup_table_ctrl.sv     Table write staging and command control
// =============================================================================

module mup_table_ctrl
  import mup_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tbl_wr_valid,
  input  logic             tbl_wr_cmd,
  input  logic [63:0]      tbl_wr_data,
  output logic             tbl_wr_done,
  input  logic             mbist_mode,

  output logic             tw_go,
  output logic [1:0]       tw_target,
  output logic             tw_way,
  output logic [7:0]       tw_index,
  output logic [255:0]     tw_code,
  input  logic [LANES-1:0] tw_free,
  output logic             tw_hold,
  output logic             sweep,

  output logic [31:0]      src_v4,
  output logic [127:0]     src_v6,
  output logic             lanes_open
);

  localparam logic [1:0] TARGET_NONE = 2'd0;

  logic       data_word;
  logic       command;
  logic [3:0] operation;
  logic       entry_command;
  logic       at_once;
  logic       pending;
  logic       last_sweep;
  logic [1:0] fill;
  logic       open_state;

  assign data_word = tbl_wr_valid & ~tbl_wr_cmd;
  assign command   = tbl_wr_valid & tbl_wr_cmd;
  assign operation = tbl_wr_data[63:60];

  // ---------------------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------------------

  // Words fill from the low end: an entry takes bits 127:0 and a path row
  // all four words. Each word has its own constant select, because a
  // variable part-select here was lowered with an 8-bit offset that wrapped
  // for the fourth word. The sweep command clears the register, which then
  // supplies the zero codewords of the sweep.
  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      fill <= '0;
    end else if (data_word) begin
      fill <= fill + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command && (operation == TW_SWEEP)) begin
      tw_code <= '0;
    end else if (data_word) begin
      for (int word = 0; word < 4; word++) begin
        if (fill == 2'(word)) begin
          tw_code[64*word +: 64] <= tbl_wr_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  assign entry_command = (operation == TW_UPLINK) | (operation == TW_DOWNLINK) | (operation == TW_PATH);
  assign at_once       = ~entry_command & (operation != TW_SWEEP);

  // Source addresses
  // The sweep clears them as well as the reset, because the sweep after
  // MBIST comes without a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || (command && (operation == TW_SWEEP))) begin
      src_v6 <= '0;
      src_v4 <= '0;
    end else if (command && (operation == TW_SOURCE)) begin
      src_v6 <= tw_code[127:0];
      src_v4 <= tw_code[159:128];
    end
  end

  // ---------------------------------------------------------------------------
  // Writes into both lanes
  // ---------------------------------------------------------------------------

  assign pending    = (tw_target != TARGET_NONE) | sweep;
  assign tw_go      = pending & (&tw_free);
  assign last_sweep = sweep & (tw_index == 8'hFF);

  // A write asks admission to hold a head only after two edges without a
  // free one. Payload beats and gaps usually free an edge sooner, and a held
  // head costs the lane an input slot.
  logic [1:0] pending_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !pending || tw_go) begin
      pending_age <= '0;
    end else if (pending_age != 2'd2) begin
      pending_age <= pending_age + 2'd1;
    end
  end

  assign tw_hold = pending & (pending_age == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_target <= TARGET_NONE;
    end else if (command && entry_command) begin
      tw_target <= operation[1:0];
    end else if (tw_go) begin
      tw_target <= TARGET_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b0;
    end else if (command && (operation == TW_SWEEP)) begin
      sweep <= 1'b1;
    end else if (tw_go && last_sweep) begin
      sweep <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command) begin
      tw_way   <= tbl_wr_data[59];
      tw_index <= (operation == TW_SWEEP) ? 8'h00 : tbl_wr_data[55:48];
    end else if (tw_go && sweep) begin
      tw_index <= tw_index + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_wr_done <= 1'b0;
    end else begin
      tbl_wr_done <= (command & at_once) | (tw_go & (~sweep | last_sweep));
    end
  end

  // ---------------------------------------------------------------------------
  // Lane open state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_mode) begin
      open_state <= 1'b0;
    end else if (command && (operation == TW_OPEN)) begin
      open_state <= 1'b1;
    end else if (command && ((operation == TW_CLOSE) || (operation == TW_SWEEP))) begin
      open_state <= 1'b0;
    end
  end

  assign lanes_open = open_state & ~mbist_mode;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Simulation checks, compiled with MUP_CHECKS alone (the benches define it).
  // They start once a reset has been seen: before it, the registers hold
  // their power-up values, and the pipe's reset arrives through the top's
  // synchronizer stages several cycles after the clock starts.
`ifdef MUP_CHECKS
  logic chk_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      chk_reset_seen <= 1'b1;
  end

  // The staging register is the write data, so the next command's words
  // must wait for the previous completion.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) tbl_wr_valid |-> !pending);
`endif

endmodule
