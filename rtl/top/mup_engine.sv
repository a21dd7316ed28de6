// =============================================================================
// mup_engine.sv         Engine top with four pipes and the sequencer
// =============================================================================

module mup_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Lane 0
  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [5:0]   rx0_mty,
  input  logic [511:0] rx0_data,
  input  logic [63:0]  rx0_side,
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic         tx0_sop,
  output logic         tx0_eop,
  output logic [5:0]   tx0_mty,
  output logic [511:0] tx0_data,
  output logic [63:0]  tx0_side,

  // Lane 1
  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [5:0]   rx1_mty,
  input  logic [511:0] rx1_data,
  input  logic [63:0]  rx1_side,
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic         tx1_sop,
  output logic         tx1_eop,
  output logic [5:0]   tx1_mty,
  output logic [511:0] tx1_data,
  output logic [63:0]  tx1_side,

  // Lane 2
  input  logic         rx2_valid,
  output logic         rx2_ready,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic [5:0]   rx2_mty,
  input  logic [511:0] rx2_data,
  input  logic [63:0]  rx2_side,
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic         tx2_sop,
  output logic         tx2_eop,
  output logic [5:0]   tx2_mty,
  output logic [511:0] tx2_data,
  output logic [63:0]  tx2_side,

  // Lane 3
  input  logic         rx3_valid,
  output logic         rx3_ready,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic [5:0]   rx3_mty,
  input  logic [511:0] rx3_data,
  input  logic [63:0]  rx3_side,
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic         tx3_sop,
  output logic         tx3_eop,
  output logic [5:0]   tx3_mty,
  output logic [511:0] tx3_data,
  output logic [63:0]  tx3_side,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,
  input  logic         scan_en,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  import mup_pkg::*;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic [PIPES-1:0] pipe_rst_n;
  logic [PIPES-1:0] pipe_rst_done;
  logic             top_rst_n;
  logic             core_in_reset;

  mup_reset_ctrl u_reset (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .pipe_rst_n    (pipe_rst_n),
    .pipe_rst_done (pipe_rst_done),
    .top_rst_n     (top_rst_n),
    .core_in_reset (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  logic              tap_scan_mode;
  logic              tap_mbist_mode;
  logic              tap_start_toggle;
  logic              tap_mbist_running;
  logic              tap_mbist_done;
  logic              tap_core_in_reset;
  logic [MACROS-1:0] tap_mbist_fail;

  mup_tap u_tap (
    .tck                 (tck),
    .trst_n              (trst_n),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .scan_mode           (tap_scan_mode),
    .mbist_mode          (tap_mbist_mode),
    .mbist_start_toggle  (tap_start_toggle),
    .mbist_running       (tap_mbist_running),
    .mbist_done          (tap_mbist_done),
    .mbist_core_in_reset (tap_core_in_reset),
    .mbist_fail          (tap_mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------------

  // Four registers lie between the controller and the point where the fail
  // bits are read: the top and pipe ends of the operation bus, and the pipe
  // and top ends of the fail bus.
  localparam int MBIST_STAGES = 4;

  logic                         scan_mode;
  logic                         mbist_mode;
  logic                         mbist_start;
  logic                         mbist_busy;
  logic                         mbist_done;
  logic                         mbist_valid;
  logic                         mbist_write;
  logic [10:0]                  mbist_addr;
  logic                         mbist_data;
  logic                         mbist_clear;
  logic [PIPES-1:0]             pipe_mbist_valid;
  logic [PIPES-1:0]             pipe_mbist_write;
  logic [11*PIPES-1:0]          pipe_mbist_addr;
  logic [PIPES-1:0]             pipe_mbist_data;
  logic [PIPES-1:0]             pipe_mbist_clear;
  logic [MACROS_PIPE*PIPES-1:0] pipe_mbist_fail;
  logic [PIPES-1:0]             pipe_mbist_idle;
  logic                         shadow_mbist_valid;
  logic                         shadow_mbist_write;
  logic [10:0]                  shadow_mbist_addr;
  logic                         shadow_mbist_data;
  logic                         shadow_mbist_clear;
  logic [MACROS_TOP-1:0]        shadow_mbist_fail;

  mup_mbist_ctrl #(
    .STAGES (MBIST_STAGES)
  ) u_mbist (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .mode        (mbist_mode),
    .start       (mbist_start),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear)
  );

  mup_test_bus u_test_bus (
    .clk                (core_clk),
    .rst_n              (top_rst_n),
    .tck                (tck),
    .tap_scan_mode      (tap_scan_mode),
    .tap_mbist_mode     (tap_mbist_mode),
    .tap_start_toggle   (tap_start_toggle),
    .tap_mbist_running  (tap_mbist_running),
    .tap_mbist_done     (tap_mbist_done),
    .tap_core_in_reset  (tap_core_in_reset),
    .tap_mbist_fail     (tap_mbist_fail),
    .core_in_reset      (core_in_reset),
    .scan_mode          (scan_mode),
    .mbist_mode         (mbist_mode),
    .start              (mbist_start),
    .ctrl_busy          (mbist_busy),
    .ctrl_done          (mbist_done),
    .ctrl_valid         (mbist_valid),
    .ctrl_write         (mbist_write),
    .ctrl_addr          (mbist_addr),
    .ctrl_data          (mbist_data),
    .ctrl_clear         (mbist_clear),
    .pipe_mbist_valid   (pipe_mbist_valid),
    .pipe_mbist_write   (pipe_mbist_write),
    .pipe_mbist_addr    (pipe_mbist_addr),
    .pipe_mbist_data    (pipe_mbist_data),
    .pipe_mbist_clear   (pipe_mbist_clear),
    .pipe_mbist_fail    (pipe_mbist_fail),
    .pipe_mbist_idle    (pipe_mbist_idle),
    .shadow_mbist_valid (shadow_mbist_valid),
    .shadow_mbist_write (shadow_mbist_write),
    .shadow_mbist_addr  (shadow_mbist_addr),
    .shadow_mbist_data  (shadow_mbist_data),
    .shadow_mbist_clear (shadow_mbist_clear),
    .shadow_mbist_fail  (shadow_mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Session shadow
  // ---------------------------------------------------------------------------

  logic        shadow_req_valid;
  logic        shadow_req_write;
  logic [10:0] shadow_req_addr;
  logic [95:0] shadow_req_data;
  logic        shadow_rsp_valid;
  logic [95:0] shadow_rsp_data;
  logic        shadow_rsp_corrected;
  logic        shadow_rsp_uncorrectable;

  mup_shadow u_shadow (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .req_valid         (shadow_req_valid),
    .req_write         (shadow_req_write),
    .req_addr          (shadow_req_addr),
    .req_data          (shadow_req_data),
    .rsp_valid         (shadow_rsp_valid),
    .rsp_data          (shadow_rsp_data),
    .rsp_corrected     (shadow_rsp_corrected),
    .rsp_uncorrectable (shadow_rsp_uncorrectable),
    .scan_mode         (scan_mode),
    .mbist_mode        (mbist_mode),
    .mbist_valid       (shadow_mbist_valid),
    .mbist_write       (shadow_mbist_write),
    .mbist_addr        (shadow_mbist_addr),
    .mbist_data        (shadow_mbist_data),
    .mbist_clear       (shadow_mbist_clear),
    .mbist_fail        (shadow_mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [PIPES-1:0]    cfg_req_valid;
  logic [PIPES-1:0]    cfg_req_last;
  logic [64*PIPES-1:0] cfg_req_data;
  logic [PIPES-1:0]    cfg_req_ready;
  logic [PIPES-1:0]    tbl_wr_valid;
  logic [PIPES-1:0]    tbl_wr_cmd;
  logic [64*PIPES-1:0] tbl_wr_data;
  logic [PIPES-1:0]    tbl_wr_done;
  logic [PIPES-1:0]    ack_valid;
  logic [32*PIPES-1:0] ack_data;

  mup_sequencer u_sequencer (
    .clk                      (core_clk),
    .rst_n                    (top_rst_n),
    .scan_en                  (scan_en),
    .mbist_mode               (mbist_mode),
    .cfg_req_valid            (cfg_req_valid),
    .cfg_req_last             (cfg_req_last),
    .cfg_req_data             (cfg_req_data),
    .cfg_req_ready            (cfg_req_ready),
    .tbl_wr_valid             (tbl_wr_valid),
    .tbl_wr_cmd               (tbl_wr_cmd),
    .tbl_wr_data              (tbl_wr_data),
    .tbl_wr_done              (tbl_wr_done),
    .ack_valid                (ack_valid),
    .ack_data                 (ack_data),
    .shadow_req_valid         (shadow_req_valid),
    .shadow_req_write         (shadow_req_write),
    .shadow_req_addr          (shadow_req_addr),
    .shadow_req_data          (shadow_req_data),
    .shadow_rsp_valid         (shadow_rsp_valid),
    .shadow_rsp_data          (shadow_rsp_data),
    .shadow_rsp_corrected     (shadow_rsp_corrected),
    .shadow_rsp_uncorrectable (shadow_rsp_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout. Every pipe reads the engine's scan_in here,
  // the engine chains leave from u_pipe3, and the top chains have no cells
  // until stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16*PIPES-1:0] pipe_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out[15:0]  = pipe_scan_out[16*PIPES-1 -: 16];
  assign scan_out[23:16] = '0;

  // ---------------------------------------------------------------------------
  // Pipes
  // ---------------------------------------------------------------------------

  // Engine lane p is the lane of u_pipe<p>. Lane ports pass straight through,
  // because the pipe's own register is the register at each pin.
  mup_pipe u_pipe0 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_rst_n[0]),
    .core_rst_done (pipe_rst_done[0]),
    .rx0_valid     (rx0_valid),
    .rx0_ready     (rx0_ready),
    .rx0_sop       (rx0_sop),
    .rx0_eop       (rx0_eop),
    .rx0_mty       (rx0_mty),
    .rx0_data      (rx0_data),
    .rx0_side      (rx0_side),
    .tx0_valid     (tx0_valid),
    .tx0_ready     (tx0_ready),
    .tx0_sop       (tx0_sop),
    .tx0_eop       (tx0_eop),
    .tx0_mty       (tx0_mty),
    .tx0_data      (tx0_data),
    .tx0_side      (tx0_side),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_last  (cfg_req_last[0]),
    .cfg_req_data  (cfg_req_data[63:0]),
    .cfg_req_ready (cfg_req_ready[0]),
    .tbl_wr_valid  (tbl_wr_valid[0]),
    .tbl_wr_cmd    (tbl_wr_cmd[0]),
    .tbl_wr_data   (tbl_wr_data[63:0]),
    .tbl_wr_done   (tbl_wr_done[0]),
    .ack_valid     (ack_valid[0]),
    .ack_data      (ack_data[31:0]),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (pipe_mbist_valid[0]),
    .mbist_write   (pipe_mbist_write[0]),
    .mbist_addr    (pipe_mbist_addr[10:0]),
    .mbist_data    (pipe_mbist_data[0]),
    .mbist_clear   (pipe_mbist_clear[0]),
    .mbist_fail    (pipe_mbist_fail[0 +: MACROS_PIPE]),
    .mbist_idle    (pipe_mbist_idle[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:0]),
    .scan_out      (pipe_scan_out[15:0])
  );

  mup_pipe u_pipe1 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_rst_n[1]),
    .core_rst_done (pipe_rst_done[1]),
    .rx0_valid     (rx1_valid),
    .rx0_ready     (rx1_ready),
    .rx0_sop       (rx1_sop),
    .rx0_eop       (rx1_eop),
    .rx0_mty       (rx1_mty),
    .rx0_data      (rx1_data),
    .rx0_side      (rx1_side),
    .tx0_valid     (tx1_valid),
    .tx0_ready     (tx1_ready),
    .tx0_sop       (tx1_sop),
    .tx0_eop       (tx1_eop),
    .tx0_mty       (tx1_mty),
    .tx0_data      (tx1_data),
    .tx0_side      (tx1_side),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_last  (cfg_req_last[1]),
    .cfg_req_data  (cfg_req_data[127:64]),
    .cfg_req_ready (cfg_req_ready[1]),
    .tbl_wr_valid  (tbl_wr_valid[1]),
    .tbl_wr_cmd    (tbl_wr_cmd[1]),
    .tbl_wr_data   (tbl_wr_data[127:64]),
    .tbl_wr_done   (tbl_wr_done[1]),
    .ack_valid     (ack_valid[1]),
    .ack_data      (ack_data[63:32]),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (pipe_mbist_valid[1]),
    .mbist_write   (pipe_mbist_write[1]),
    .mbist_addr    (pipe_mbist_addr[21:11]),
    .mbist_data    (pipe_mbist_data[1]),
    .mbist_clear   (pipe_mbist_clear[1]),
    .mbist_fail    (pipe_mbist_fail[MACROS_PIPE*1 +: MACROS_PIPE]),
    .mbist_idle    (pipe_mbist_idle[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:0]),
    .scan_out      (pipe_scan_out[31:16])
  );

  mup_pipe u_pipe2 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_rst_n[2]),
    .core_rst_done (pipe_rst_done[2]),
    .rx0_valid     (rx2_valid),
    .rx0_ready     (rx2_ready),
    .rx0_sop       (rx2_sop),
    .rx0_eop       (rx2_eop),
    .rx0_mty       (rx2_mty),
    .rx0_data      (rx2_data),
    .rx0_side      (rx2_side),
    .tx0_valid     (tx2_valid),
    .tx0_ready     (tx2_ready),
    .tx0_sop       (tx2_sop),
    .tx0_eop       (tx2_eop),
    .tx0_mty       (tx2_mty),
    .tx0_data      (tx2_data),
    .tx0_side      (tx2_side),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_last  (cfg_req_last[2]),
    .cfg_req_data  (cfg_req_data[191:128]),
    .cfg_req_ready (cfg_req_ready[2]),
    .tbl_wr_valid  (tbl_wr_valid[2]),
    .tbl_wr_cmd    (tbl_wr_cmd[2]),
    .tbl_wr_data   (tbl_wr_data[191:128]),
    .tbl_wr_done   (tbl_wr_done[2]),
    .ack_valid     (ack_valid[2]),
    .ack_data      (ack_data[95:64]),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (pipe_mbist_valid[2]),
    .mbist_write   (pipe_mbist_write[2]),
    .mbist_addr    (pipe_mbist_addr[32:22]),
    .mbist_data    (pipe_mbist_data[2]),
    .mbist_clear   (pipe_mbist_clear[2]),
    .mbist_fail    (pipe_mbist_fail[MACROS_PIPE*2 +: MACROS_PIPE]),
    .mbist_idle    (pipe_mbist_idle[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:0]),
    .scan_out      (pipe_scan_out[47:32])
  );

  mup_pipe u_pipe3 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_rst_n[3]),
    .core_rst_done (pipe_rst_done[3]),
    .rx0_valid     (rx3_valid),
    .rx0_ready     (rx3_ready),
    .rx0_sop       (rx3_sop),
    .rx0_eop       (rx3_eop),
    .rx0_mty       (rx3_mty),
    .rx0_data      (rx3_data),
    .rx0_side      (rx3_side),
    .tx0_valid     (tx3_valid),
    .tx0_ready     (tx3_ready),
    .tx0_sop       (tx3_sop),
    .tx0_eop       (tx3_eop),
    .tx0_mty       (tx3_mty),
    .tx0_data      (tx3_data),
    .tx0_side      (tx3_side),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_last  (cfg_req_last[3]),
    .cfg_req_data  (cfg_req_data[255:192]),
    .cfg_req_ready (cfg_req_ready[3]),
    .tbl_wr_valid  (tbl_wr_valid[3]),
    .tbl_wr_cmd    (tbl_wr_cmd[3]),
    .tbl_wr_data   (tbl_wr_data[255:192]),
    .tbl_wr_done   (tbl_wr_done[3]),
    .ack_valid     (ack_valid[3]),
    .ack_data      (ack_data[127:96]),
    .mbist_mode    (mbist_mode),
    .mbist_valid   (pipe_mbist_valid[3]),
    .mbist_write   (pipe_mbist_write[3]),
    .mbist_addr    (pipe_mbist_addr[43:33]),
    .mbist_data    (pipe_mbist_data[3]),
    .mbist_clear   (pipe_mbist_clear[3]),
    .mbist_fail    (pipe_mbist_fail[MACROS_PIPE*3 +: MACROS_PIPE]),
    .mbist_idle    (pipe_mbist_idle[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:0]),
    .scan_out      (pipe_scan_out[63:48])
  );

endmodule
