// =============================================================================
// mup_test_bus.sv       Mode crossing, MBIST broadcast and fail collection
// =============================================================================

module mup_test_bus
  import mup_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          tck,

  // TAP side, tck domain
  input  logic                          tap_scan_mode,
  input  logic                          tap_mbist_mode,
  input  logic                          tap_start_toggle,
  output logic                          tap_mbist_running,
  output logic                          tap_mbist_done,
  output logic                          tap_core_in_reset,
  output logic [MACROS-1:0]             tap_mbist_fail,

  // Core modes
  input  logic                          core_in_reset,
  output logic                          scan_mode,
  output logic                          mbist_mode,

  // Controller
  output logic                          start,
  input  logic                          ctrl_busy,
  input  logic                          ctrl_done,
  input  logic                          ctrl_valid,
  input  logic                          ctrl_write,
  input  logic [10:0]                   ctrl_addr,
  input  logic                          ctrl_data,
  input  logic                          ctrl_clear,

  // Pipes
  output logic [PIPES-1:0]              pipe_mbist_valid,
  output logic [PIPES-1:0]              pipe_mbist_write,
  output logic [11*PIPES-1:0]           pipe_mbist_addr,
  output logic [PIPES-1:0]              pipe_mbist_data,
  output logic [PIPES-1:0]              pipe_mbist_clear,
  input  logic [MACROS_PIPE*PIPES-1:0]  pipe_mbist_fail,
  input  logic [PIPES-1:0]              pipe_mbist_idle,

  // Shadow banks
  output logic                          shadow_mbist_valid,
  output logic                          shadow_mbist_write,
  output logic [10:0]                   shadow_mbist_addr,
  output logic                          shadow_mbist_data,
  output logic                          shadow_mbist_clear,
  input  logic [MACROS_TOP-1:0]         shadow_mbist_fail
);

  // ---------------------------------------------------------------------------
  // Modes into core_clk
  // ---------------------------------------------------------------------------

  // scan_mode is static while its mode lasts. mbist_mode switches while
  // traffic flows, and each pipe registers it at its pin. These
  // synchronizer registers hold scan_mode itself and must stay off the scan
  // chains.
  logic [1:0] mode_sync;

  mup_sync #(
    .WIDTH (2)
  ) u_mode_sync (
    .clk      (clk),
    .async_in ({tap_mbist_mode, tap_scan_mode}),
    .sync_out (mode_sync)
  );

  assign scan_mode  = mode_sync[0];
  assign mbist_mode = mode_sync[1];

  // ---------------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------------

  logic toggle_sync;
  logic toggle_seen;
  logic start_seen;
  logic start_held;

  mup_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .async_in (tap_start_toggle),
    .sync_out (toggle_sync)
  );

  // The seen copy follows the toggle through reset, so a toggle written while
  // the core is in reset never starts a march afterwards.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // A start is judged against mbist_mode one cycle after its edge, because
  // the mode crosses in its own synchronizer and may resolve a cycle later.
  // A TAP reset clears both, and its toggle edge then finds the mode low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_held <= 1'b0;
    end else begin
      start_seen <= toggle_sync ^ toggle_seen;
      if (!mbist_mode || start) begin
        start_held <= 1'b0;
      end else if (start_seen) begin
        start_held <= 1'b1;
      end
    end
  end

  // The first operation waits until mbist_mode has been set for 64 cycles,
  // so the sequencer has finished its command and the lanes have closed,
  // and until every pipe reports that no packet it holds still reads its
  // tables.
  localparam int SETTLE_BITS = 6;

  logic [SETTLE_BITS-1:0] mode_age;
  logic                   mode_settled;

  assign mode_settled = &mode_age;

  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode) begin
      mode_age <= '0;
    end else if (!mode_settled) begin
      mode_age <= mode_age + 1'b1;
    end
  end

  logic [PIPES-1:0] pipe_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_idle <= '0;
    end else begin
      pipe_idle <= pipe_mbist_idle;
    end
  end

  assign start = start_held & mode_settled & (&pipe_idle);

  // ---------------------------------------------------------------------------
  // Operation broadcast
  // ---------------------------------------------------------------------------

  // One register per pipe at the top end of each bus. The pipe registers the
  // operation once more at its pin, so the shadow copy passes one extra stage
  // to reach its collars in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_mbist_valid <= '0;
      pipe_mbist_clear <= '0;
    end else begin
      pipe_mbist_valid <= {PIPES{ctrl_valid}};
      pipe_mbist_clear <= {PIPES{ctrl_clear}};
    end
  end

  always_ff @(posedge clk) begin
    pipe_mbist_write <= {PIPES{ctrl_write}};
    pipe_mbist_addr  <= {PIPES{ctrl_addr}};
    pipe_mbist_data  <= {PIPES{ctrl_data}};
  end

  logic        shadow_valid_top;
  logic        shadow_write_top;
  logic [10:0] shadow_addr_top;
  logic        shadow_data_top;
  logic        shadow_clear_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid_top   <= 1'b0;
      shadow_clear_top   <= 1'b0;
      shadow_mbist_valid <= 1'b0;
      shadow_mbist_clear <= 1'b0;
    end else begin
      shadow_valid_top   <= ctrl_valid;
      shadow_clear_top   <= ctrl_clear;
      shadow_mbist_valid <= shadow_valid_top;
      shadow_mbist_clear <= shadow_clear_top;
    end
  end

  always_ff @(posedge clk) begin
    shadow_write_top   <= ctrl_write;
    shadow_addr_top    <= ctrl_addr;
    shadow_data_top    <= ctrl_data;
    shadow_mbist_write <= shadow_write_top;
    shadow_mbist_addr  <= shadow_addr_top;
    shadow_mbist_data  <= shadow_data_top;
  end

  // ---------------------------------------------------------------------------
  // Fail collection
  // ---------------------------------------------------------------------------

  logic [MACROS-1:0] fail;
  logic              busy;

  // The controller's busy is an OR of its run and drain state, so it is
  // registered here to give each synchronizer a single flop to sample
  always_ff @(posedge clk) begin
    fail <= {shadow_mbist_fail, pipe_mbist_fail};
    busy <= ctrl_busy;
  end

  // ---------------------------------------------------------------------------
  // Status into tck
  // ---------------------------------------------------------------------------

  // Fail bits are steady before done rises, because the controller holds done
  // back until the last compare has reached this register.
  logic [MACROS+2:0] status_sync;

  mup_sync #(
    .WIDTH (MACROS + 3)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({fail, busy, core_in_reset, ctrl_done}),
    .sync_out (status_sync)
  );

  assign tap_mbist_done    = status_sync[0];
  assign tap_core_in_reset = status_sync[1];
  assign tap_mbist_running = status_sync[2];
  assign tap_mbist_fail    = status_sync[MACROS+2:3];

endmodule
