// =============================================================================
// mup_pipe.sv           Pipe partition: lanes and table control
// =============================================================================

module mup_pipe
  import mup_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic                 core_rst_done,

  input  logic                 rx0_valid,
  output logic                 rx0_ready,
  input  logic                 rx0_sop,
  input  logic                 rx0_eop,
  input  logic [MTY_BITS-1:0]  rx0_mty,
  input  logic [BEAT_BITS-1:0] rx0_data,
  input  logic [SIDE_BITS-1:0] rx0_side,


  output logic                 tx0_valid,
  input  logic                 tx0_ready,
  output logic                 tx0_sop,
  output logic                 tx0_eop,
  output logic [MTY_BITS-1:0]  tx0_mty,
  output logic [BEAT_BITS-1:0] tx0_data,
  output logic [SIDE_BITS-1:0] tx0_side,


  output logic                 cfg_req_valid,
  output logic                 cfg_req_last,
  output logic [63:0]          cfg_req_data,
  input  logic                 cfg_req_ready,

  input  logic                 tbl_wr_valid,
  input  logic                 tbl_wr_cmd,
  input  logic [63:0]          tbl_wr_data,
  output logic                 tbl_wr_done,

  input  logic                 ack_valid,
  input  logic [31:0]          ack_data,

  input  logic                 mbist_mode,
  input  logic                 mbist_valid,
  input  logic                 mbist_write,
  input  logic [10:0]          mbist_addr,
  input  logic                 mbist_data,
  input  logic                 mbist_clear,
  output logic [5*LANES-1:0]   mbist_fail,
  output logic                 mbist_idle,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,             // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_rst_done <= 1'b0;
    end else begin
      core_rst_done <= 1'b1;
    end
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        table_valid;
  logic        table_cmd;
  logic [63:0] table_data;
  logic        ack_valid_q;
  logic [31:0] ack_data_q;
  logic        test_mode;
  logic        test_valid;
  logic        test_write;
  logic [10:0] test_addr;
  logic        test_data;
  logic        test_clear;
  logic        request_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_valid   <= 1'b0;
      ack_valid_q   <= 1'b0;
      test_valid    <= 1'b0;
      test_clear    <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      table_valid   <= tbl_wr_valid;
      ack_valid_q   <= ack_valid;
      test_valid    <= mbist_valid;
      test_clear    <= mbist_clear;
      request_ready <= cfg_req_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    table_cmd  <= tbl_wr_cmd;
    table_data <= tbl_wr_data;
    ack_data_q <= ack_data;
    test_mode  <= mbist_mode;
    test_write <= mbist_write;
    test_addr  <= mbist_addr;
    test_data  <= mbist_data;
  end

  // ---------------------------------------------------------------------------
  // Table control
  // ---------------------------------------------------------------------------

  logic             table_done;
  logic             tw_go;
  logic [1:0]       tw_target;
  logic             tw_way;
  logic [7:0]       tw_index;
  logic [255:0]     tw_code;
  logic [LANES-1:0] tw_free;
  logic             tw_hold;
  logic             sweep;
  logic [31:0]      src_v4;
  logic [127:0]     src_v6;
  logic             lanes_open;

  mup_table_ctrl u_table_ctrl (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .tbl_wr_valid (table_valid),
    .tbl_wr_cmd   (table_cmd),
    .tbl_wr_data  (table_data),
    .tbl_wr_done  (table_done),
    .mbist_mode   (test_mode),
    .tw_go        (tw_go),
    .tw_target    (tw_target),
    .tw_way       (tw_way),
    .tw_index     (tw_index),
    .tw_code      (tw_code),
    .tw_free      (tw_free),
    .tw_hold      (tw_hold),
    .sweep        (sweep),
    .src_v4       (src_v4),
    .src_v6       (src_v6),
    .lanes_open   (lanes_open)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [1:0]                   lane_ack;
  logic [1:0]                   cmd_valid;
  logic [1:0][CMD_BYTES*8-1:0]  cmd_data;
  logic [1:0]                   cmd_short;
  logic [1:0][1:0]              cmd_free;
  logic [9:0]                   lane_fail;
  logic [1:0]                   lane_idle;

  assign lane_ack = {ack_valid_q & ack_data_q[31], ack_valid_q & ~ack_data_q[31]};

  mup_lane u_lane0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .rx_valid    (rx0_valid),
    .rx_ready    (rx0_ready),
    .rx_sop      (rx0_sop),
    .rx_eop      (rx0_eop),
    .rx_mty      (rx0_mty),
    .rx_data     (rx0_data),
    .rx_side     (rx0_side),
    .tx_valid    (tx0_valid),
    .tx_ready    (tx0_ready),
    .tx_sop      (tx0_sop),
    .tx_eop      (tx0_eop),
    .tx_mty      (tx0_mty),
    .tx_data     (tx0_data),
    .tx_side     (tx0_side),
    .ack_valid   (lane_ack[0]),
    .ack_data    (ack_data_q),
    .cmd_valid   (cmd_valid[0]),
    .cmd_data    (cmd_data[0]),
    .cmd_short   (cmd_short[0]),
    .cmd_free    (cmd_free[0]),
    .lanes_open  (lanes_open),
    .tw_hold     (tw_hold),
    .tw_go       (tw_go),
    .tw_target   (tw_target),
    .tw_way      (tw_way),
    .tw_index    (tw_index),
    .tw_code     (tw_code),
    .sweep       (sweep),
    .tw_free     (tw_free[0]),
    .src_v4      (src_v4),
    .src_v6      (src_v6),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .mbist_mode  (test_mode),
    .mbist_valid (test_valid),
    .mbist_write (test_write),
    .mbist_addr  (test_addr),
    .mbist_data  (test_data),
    .mbist_clear (test_clear),
    .mbist_fail  (lane_fail[4:0]),
    .mbist_idle  (lane_idle[0])
  );

  // A second lane instance and its rx1_*/tx1_* ports come back with LANES = 2
  if (LANES == 1) begin : g_one_lane
    assign cmd_valid[1]   = 1'b0;
    assign cmd_data[1]    = '0;
    assign cmd_short[1]   = 1'b0;
    assign lane_fail[9:5] = '0;
    assign lane_idle[1]   = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Configuration requests
  // ---------------------------------------------------------------------------

  logic        request_valid;
  logic        request_last;
  logic [63:0] request_data;

  mup_cfg_queue u_cfg_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_short (cmd_short),
    .cmd_free  (cmd_free),
    .req_valid (request_valid),
    .req_last  (request_last),
    .req_data  (request_data),
    .req_ready (request_ready)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
      tbl_wr_done   <= 1'b0;
      mbist_fail    <= '0;
      mbist_idle    <= 1'b0;
    end else begin
      cfg_req_valid <= request_valid;
      tbl_wr_done   <= table_done;
      mbist_fail    <= lane_fail[5*LANES-1:0];
      mbist_idle    <= &lane_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_req_last <= request_last;
    cfg_req_data <= request_data;
  end

endmodule
