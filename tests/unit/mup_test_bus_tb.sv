// =============================================================================
// mup_test_bus_tb.sv    Testbench for the MBIST start, broadcast and fails
// =============================================================================

module mup_test_bus_tb;

  import mup_pkg::*;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;
  always #50 tck = ~tck;

  logic                         tap_scan_mode;
  logic                         tap_mbist_mode;
  logic                         tap_start_toggle;
  logic                         tap_mbist_done;
  logic                         tap_core_in_reset;
  logic [MACROS-1:0]            tap_mbist_fail;
  logic                         core_in_reset;
  logic                         scan_mode;
  logic                         mbist_mode;
  logic                         start;
  logic                         ctrl_done;
  logic                         ctrl_valid;
  logic                         ctrl_write;
  logic [10:0]                  ctrl_addr;
  logic                         ctrl_data;
  logic                         ctrl_clear;
  logic [PIPES-1:0]             pipe_mbist_valid;
  logic [PIPES-1:0]             pipe_mbist_write;
  logic [11*PIPES-1:0]          pipe_mbist_addr;
  logic [PIPES-1:0]             pipe_mbist_data;
  logic [PIPES-1:0]             pipe_mbist_clear;
  logic [MACROS_PIPE*PIPES-1:0] pipe_mbist_fail;
  logic                         shadow_mbist_valid;
  logic                         shadow_mbist_write;
  logic [10:0]                  shadow_mbist_addr;
  logic                         shadow_mbist_data;
  logic                         shadow_mbist_clear;
  logic [MACROS_TOP-1:0]        shadow_mbist_fail;

  mup_test_bus u_test_bus (
    .clk                (clk),
    .rst_n              (rst_n),
    .tck                (tck),
    .tap_scan_mode      (tap_scan_mode),
    .tap_mbist_mode     (tap_mbist_mode),
    .tap_start_toggle   (tap_start_toggle),
    .tap_mbist_done     (tap_mbist_done),
    .tap_core_in_reset  (tap_core_in_reset),
    .tap_mbist_fail     (tap_mbist_fail),
    .core_in_reset      (core_in_reset),
    .scan_mode          (scan_mode),
    .mbist_mode         (mbist_mode),
    .start              (start),
    .ctrl_done          (ctrl_done),
    .ctrl_valid         (ctrl_valid),
    .ctrl_write         (ctrl_write),
    .ctrl_addr          (ctrl_addr),
    .ctrl_data          (ctrl_data),
    .ctrl_clear         (ctrl_clear),
    .pipe_mbist_valid   (pipe_mbist_valid),
    .pipe_mbist_write   (pipe_mbist_write),
    .pipe_mbist_addr    (pipe_mbist_addr),
    .pipe_mbist_data    (pipe_mbist_data),
    .pipe_mbist_clear   (pipe_mbist_clear),
    .pipe_mbist_fail    (pipe_mbist_fail),
    .pipe_mbist_idle    ({PIPES{1'b1}}),
    .shadow_mbist_valid (shadow_mbist_valid),
    .shadow_mbist_write (shadow_mbist_write),
    .shadow_mbist_addr  (shadow_mbist_addr),
    .shadow_mbist_data  (shadow_mbist_data),
    .shadow_mbist_clear (shadow_mbist_clear),
    .shadow_mbist_fail  (shadow_mbist_fail)
  );

  int errors = 0;
  int cycle  = 0;
  int starts = 0;
  int last_start;
  int mode_rise;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (start === 1'b1) begin
      starts++;
      last_start = cycle;
    end
  end

  always @(posedge mbist_mode) begin
    mode_rise = cycle;
  end

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // TAP side, changed on the falling edge of tck as the TAP does
  // ---------------------------------------------------------------------------

  task automatic tap_update(input bit mode, input bit toggle);
    @(negedge tck);
    tap_mbist_mode = mode;
    if (toggle) begin
      tap_start_toggle = ~tap_start_toggle;
    end
  endtask

  task automatic expect_starts(input string what, input int want);
    repeat (100) @(posedge clk);
    if (starts != want) begin
      fail($sformatf("%s: %0d starts, expected %0d", what, starts, want));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    rst_n            = 1'b0;
    core_in_reset    = 1'b1;
    tap_scan_mode    = 1'b0;
    tap_mbist_mode   = 1'b0;
    tap_start_toggle = 1'b0;
    ctrl_done        = 1'b0;
    ctrl_valid       = 1'b0;
    ctrl_write       = 1'b0;
    ctrl_addr        = '0;
    ctrl_data        = 1'b0;
    ctrl_clear       = 1'b0;
    pipe_mbist_fail  = '0;
    shadow_mbist_fail = '0;

    // A start written during core reset is dropped
    repeat (4) @(posedge clk);
    tap_update(1'b1, 1'b1);
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n         = 1'b1;
    core_in_reset = 1'b0;
    expect_starts("start in reset", 0);

    // Mode set long before: the start passes after two synchronizer cycles
    tap_update(1'b1, 1'b1);
    expect_starts("start with mode", 1);

    // Mode and start together: the start waits for 63 cycles of mode, and
    // the controller's register then brings the first operation to the
    // broadcast registers 64 cycles after the mode
    tap_update(1'b0, 1'b0);
    repeat (20) @(posedge clk);
    tap_update(1'b1, 1'b1);
    expect_starts("start with a new mode", 2);
    if (last_start - mode_rise < 63) begin
      fail($sformatf("start %0d cycles after mbist_mode", last_start - mode_rise));
    end

    // A start without mode, and a TAP reset that clears both, start nothing
    tap_update(1'b0, 1'b0);
    repeat (10) @(posedge clk);
    tap_update(1'b0, 1'b1);
    expect_starts("start without mode", 2);
    tap_update(1'b1, 1'b0);
    repeat (100) @(posedge clk);
    tap_update(1'b0, 1'b1);
    expect_starts("TAP reset", 2);

    // Every pipe sees an operation one cycle after the controller, and the
    // shadow two cycles after, as the pipe's pin register adds one
    @(negedge clk);
    ctrl_valid = 1'b1;
    ctrl_write = 1'b1;
    ctrl_addr  = 11'h5A5;
    ctrl_data  = 1'b1;
    @(negedge clk);
    ctrl_valid = 1'b0;
    if (pipe_mbist_valid !== 4'hF || pipe_mbist_write !== 4'hF || pipe_mbist_data !== 4'hF
        || pipe_mbist_addr !== {PIPES{11'h5A5}}) begin
      fail("pipe copies of the operation");
    end
    if (shadow_mbist_valid !== 1'b0) begin
      fail("shadow copy early");
    end
    @(negedge clk);
    if (pipe_mbist_valid !== 4'h0) begin
      fail("pipe copies held");
    end
    if (shadow_mbist_valid !== 1'b1 || shadow_mbist_write !== 1'b1 || shadow_mbist_addr !== 11'h5A5) begin
      fail("shadow copy of the operation");
    end

    // Fail bits in macro order, done and core_in_reset cross into tck
    for (int m = 0; m < MACROS; m++) begin
      @(negedge clk);
      pipe_mbist_fail   = '0;
      shadow_mbist_fail = '0;
      if (m < MACROS_PIPE * PIPES) begin
        pipe_mbist_fail[m] = 1'b1;
      end else begin
        shadow_mbist_fail[m - MACROS_PIPE * PIPES] = 1'b1;
      end
      ctrl_done     = m[0];
      core_in_reset = m[1];
      repeat (4) @(posedge tck);
      #1;
      if (tap_mbist_fail !== MACROS'(1) << m) begin
        fail($sformatf("macro %0d reads fail %h", m, tap_mbist_fail));
      end
      if (tap_mbist_done !== m[0] || tap_core_in_reset !== m[1]) begin
        fail($sformatf("macro %0d done and reset status", m));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
