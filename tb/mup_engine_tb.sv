// =============================================================================
// mup_engine_tb.sv      Engine testbench against the reference model
// =============================================================================

module mup_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mup_ref_pkg::*;
  import mup_bench_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real TCK_LOW_NS      = 10.002;
  localparam real TCK_HIGH_NS     = 10.001;
  localparam int  OPEN_TIMEOUT    = 12000;   // reset or MBIST end to open env.lanes
  localparam int  RESET_REACH     = 8;       // cycles for a core reset to close the ports
  localparam int  RESET_OPEN      = 2500;    // core reset end to open lanes
  localparam int  DRAIN_TIMEOUT   = 6000;
  localparam int  MARCH_CYCLES    = 20600;   // start taken to done
  localparam int  MARCH_LENGTH    = 20480;   // operations of one march
  localparam int  POLL_SPAN       = 1500;    // done rising to a poll that reads it
  localparam int  MBIST_BITS      = 4 + MACRO_COUNT;
  localparam int  MODE_CLOSE      = 16;      // mode update to every lane closed
  localparam int  WINDOW_CYCLES   = 2048;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_SCAN   = 4'b0010;
  localparam logic [3:0]  IR_MBIST  = 4'b0011;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE    = {4'h1, 16'h4D50, 11'h000, 1'b1};

  // ===========================================================================
  // Ports
  // ===========================================================================

  real          period_ns = 0.678;
  longint       cycle;
  bit           core_hold  = 1'b0;
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         tck        = 1'b0;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;
  logic         trst_n     = 1'b0;
  logic         tdo;
  logic [23:0]  scan_in    = '0;
  logic [23:0]  scan_out;
  logic         scan_en    = 1'b0;

  logic         rx_valid [LANE_COUNT];
  logic         rx_ready [LANE_COUNT];
  logic         rx_sop   [LANE_COUNT];
  logic         rx_eop   [LANE_COUNT];
  logic [5:0]   rx_mty   [LANE_COUNT];
  logic [511:0] rx_data  [LANE_COUNT];
  logic [63:0]  rx_side  [LANE_COUNT];
  logic         tx_valid [LANE_COUNT];
  logic         tx_ready [LANE_COUNT];
  logic         tx_sop   [LANE_COUNT];
  logic         tx_eop   [LANE_COUNT];
  logic [5:0]   tx_mty   [LANE_COUNT];
  logic [511:0] tx_data  [LANE_COUNT];
  logic [63:0]  tx_side  [LANE_COUNT];

  initial begin
    for (int l = 0; l < LANE_COUNT; l++) begin
      rx_valid[l] = 1'b0;
      rx_sop[l]   = 1'b0;
      rx_eop[l]   = 1'b0;
      rx_mty[l]   = '0;
      rx_data[l]  = '0;
      rx_side[l]  = '0;
      tx_ready[l] = 1'b1;
    end
  end

  mup_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx0_valid (rx_valid[0]),
    .rx0_ready (rx_ready[0]),
    .rx0_sop   (rx_sop[0]),
    .rx0_eop   (rx_eop[0]),
    .rx0_mty   (rx_mty[0]),
    .rx0_data  (rx_data[0]),
    .rx0_side  (rx_side[0]),
    .tx0_valid (tx_valid[0]),
    .tx0_ready (tx_ready[0]),
    .tx0_sop   (tx_sop[0]),
    .tx0_eop   (tx_eop[0]),
    .tx0_mty   (tx_mty[0]),
    .tx0_data  (tx_data[0]),
    .tx0_side  (tx_side[0]),
    .rx1_valid (rx_valid[1]),
    .rx1_ready (rx_ready[1]),
    .rx1_sop   (rx_sop[1]),
    .rx1_eop   (rx_eop[1]),
    .rx1_mty   (rx_mty[1]),
    .rx1_data  (rx_data[1]),
    .rx1_side  (rx_side[1]),
    .tx1_valid (tx_valid[1]),
    .tx1_ready (tx_ready[1]),
    .tx1_sop   (tx_sop[1]),
    .tx1_eop   (tx_eop[1]),
    .tx1_mty   (tx_mty[1]),
    .tx1_data  (tx_data[1]),
    .tx1_side  (tx_side[1]),
    .rx2_valid (rx_valid[2]),
    .rx2_ready (rx_ready[2]),
    .rx2_sop   (rx_sop[2]),
    .rx2_eop   (rx_eop[2]),
    .rx2_mty   (rx_mty[2]),
    .rx2_data  (rx_data[2]),
    .rx2_side  (rx_side[2]),
    .tx2_valid (tx_valid[2]),
    .tx2_ready (tx_ready[2]),
    .tx2_sop   (tx_sop[2]),
    .tx2_eop   (tx_eop[2]),
    .tx2_mty   (tx_mty[2]),
    .tx2_data  (tx_data[2]),
    .tx2_side  (tx_side[2]),
    .rx3_valid (rx_valid[3]),
    .rx3_ready (rx_ready[3]),
    .rx3_sop   (rx_sop[3]),
    .rx3_eop   (rx_eop[3]),
    .rx3_mty   (rx_mty[3]),
    .rx3_data  (rx_data[3]),
    .rx3_side  (rx_side[3]),
    .tx3_valid (tx_valid[3]),
    .tx3_ready (tx_ready[3]),
    .tx3_sop   (tx_sop[3]),
    .tx3_eop   (tx_eop[3]),
    .tx3_mty   (tx_mty[3]),
    .tx3_data  (tx_data[3]),
    .tx3_side  (tx_side[3]),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The core clock stops low while core_hold is set. Runs set it while the
  // TAP shifts IR, IDCODE, BYPASS or SCAN and the core has nothing to do,
  // because a TCK bit costs thirty core cycles of simulation. MBIST register
  // scans keep the core clock running.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cycle++;
      env.cycle = cycle;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      if (core_hold)
        wait (!core_hold);
    end
  end

  initial begin
    forever begin
      #(TCK_LOW_NS);
      tck = 1'b1;
      #(TCK_HIGH_NS);
      tck = 1'b0;
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  bench_env     env;
  string        test_name;
  int           seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    env = new(seed);
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================



  task automatic finish_run();
    int latency;
    latency = 0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      $display("lane %0d: packets %0d acks %0d rx beats %0d tx beats %0d latency max %0d",
               l, env.lanes[l].packets_out, env.lanes[l].acks_out, env.lanes[l].rx_beats,
               env.lanes[l].tx_beats, env.lanes[l].latency_max);
      if (env.lanes[l].latency_max > latency)
        latency = env.lanes[l].latency_max;
    end
    for (int l = 0; l < LANE_COUNT; l++)
      if (env.lanes[l].port_errors != 0)
        $display("ERROR lane %0d broke a port rule on %0d cycles, first at cycle %0d: %s", l,
                 env.lanes[l].port_errors, env.lanes[l].port_first, env.lanes[l].port_text);
    $display("FIGURE cycles %0d", cycle);
    if (env.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", env.errors, test_name);
      $error("testbench found %0d errors", env.errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Lane drivers and collectors
  // ===========================================================================

  // Inputs change at the falling edge; handshakes are sampled a quarter
  // period later, once every output has settled, and belong to the next
  // rising edge.
  initial begin
    @(negedge core_clk);
    forever begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        env.refill(l);
        drive_lane(l);
      end
      #(period_ns / 4.0);
      for (int l = 0; l < LANE_COUNT; l++)
        sample_lane(l);
      @(negedge core_clk);
    end
  end

  function automatic void drive_lane(int l);
    bench_lane ln;
    bit        ready;
    ln = env.lanes[l];
    if (!ln.presenting) begin
      if (ln.current == null && ln.send_queue.size() > 0) begin
        ln.current = ln.send_queue.pop_front();
        ln.beat    = 0;
      end
      if (ln.current != null && (ln.beat == 0 || !env.random.chance(ln.gap_percent)))
        ln.presenting = 1;
    end
    rx_valid[l] = ln.presenting;
    if (ln.presenting) begin
      rx_sop[l]  = (ln.beat == 0) && !ln.current.headless;
      rx_eop[l]  = (ln.beat == ln.current.beats() - 1) && !ln.current.endless;
      rx_mty[l]  = ln.current.beat_mty(ln.beat);
      rx_data[l] = ln.current.beat_data(ln.beat);
      rx_side[l] = (ln.beat == 0) ? ln.current.side : 64'h0;
      // empty bytes carry junk, which the engine must ignore
      for (int i = 64 - int'(rx_mty[l]); i < 64 && rx_eop[l]; i++) begin
        int k;
        k = i - (64 - int'(rx_mty[l]));
        rx_data[l][511 - 8 * i -: 8] = (k < ln.current.tail.size()) ? ln.current.tail[k] : 8'hE5;
      end
    end else begin
      rx_sop[l]  = 1'b0;
      rx_eop[l]  = 1'b0;
      rx_mty[l]  = '0;
      rx_data[l] = '0;
      rx_side[l] = '0;
    end
    case (ln.ready_mode)
      0:       ready = 1'b1;
      1:       ready = env.random.chance(ln.ready_percent);
      2:       ready = 1'b0;
      default: ready = !ln.ready_now;
    endcase
    ln.ready_now = ready;
    tx_ready[l]  = ready;
    if (!ready)
      ln.last_ready_low = cycle + 1;
  endfunction

  function automatic void sample_lane(int l);
    bench_lane ln;
    longint    edge_cycle;
    ln         = env.lanes[l];
    edge_cycle = cycle + 1;
    if (rx_ready[l] !== 1'b1)
      ln.ready_low++;
    if (env.checking) begin
      if ($isunknown(rx_ready[l]))
        env.port_fail(l, "rx_ready unknown");
      if ($isunknown(tx_valid[l]))
        env.port_fail(l, "tx_valid unknown");
      if (env.ports_closed && rx_ready[l] === 1'b1)
        env.port_fail(l, "rx_ready high while the lane must be closed (reset, sweep or MBIST)");
      if (env.ports_closed && tx_valid[l] === 1'b1)
        env.port_fail(l, "tx_valid high while the engine is in reset");
    end
    if (ln.presenting && rx_ready[l] === 1'b1) begin
      if (ln.beat == 0 && !ln.current.headless)
        env.accept_head(l, ln.current, edge_cycle);
      else if (edge_cycle != ln.current.last_accept + 1 && ln.current.expectation != null)
        ln.current.expectation.input_gap = 1;
      ln.current.last_accept = edge_cycle;
      ln.rx_beats++;
      ln.beat++;
      ln.presenting = 0;
      if (ln.beat == ln.current.beats())
        ln.current = null;
    end
    if (tx_ready[l] === 1'b1 && tx_valid[l] === 1'b1)
      env.collect_beat(l, edge_cycle, tx_sop[l], tx_eop[l], tx_mty[l], tx_data[l], tx_side[l]);
  endfunction







  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask


  function automatic bit all_closed();
    for (int l = 0; l < LANE_COUNT; l++)
      if (rx_ready[l] !== 1'b0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_open();
    for (int l = 0; l < LANE_COUNT; l++)
      if (rx_ready[l] !== 1'b1)
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while (!env.all_idle() && waited < DRAIN_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!env.all_idle()) begin
      for (int l = 0; l < LANE_COUNT; l++)
        if (!env.lanes[l].idle())
          env.fail($sformatf("%s: lane %0d still owes %0d packets and %0d acknowledgments (%0d to send)",
                         what, l, env.lanes[l].expected.size(), env.lanes[l].commands.size(),
                         env.lanes[l].send_queue.size() + (env.lanes[l].current != null)));
      for (int l = 0; l < LANE_COUNT; l++)
        env.lanes[l].clear();
    end
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================









  // ===========================================================================
  // Sessions and rows
  // ===========================================================================







  // Spreads commands over the lanes and waits for every acknowledgment
  task automatic run_commands(command_t list[$], int want[$]);
    foreach (list[i])
      env.send_command(i % LANE_COUNT, list[i], want[i]);
    wait_idle("commands");
  endtask

  // Source addresses, rows 0 to 7 (0 to 3 IPv4 peers) and sessions_per_pipe
  // sessions in every pipe
  task automatic base_config(int sessions_per_pipe);
    command_t     list[$];
    int           want[$];
    bench_session s;
    list.push_back(source_command(32'hC633_6401, {16'h2001, 16'h0db8, 16'h00aa, 80'h1}, env.tag()));
    want.push_back(SQ_OK);
    for (int r = 0; r < 8; r++) begin
      env.plan_row(r, r < 4);
      list.push_back(env.row_command(r));
      want.push_back(SQ_OK);
    end
    run_commands(list, want);
    list.delete();
    want.delete();
    for (int p = 0; p < PIPE_COUNT; p++)
      for (int k = 0; k < sessions_per_pipe; k++) begin
        s = env.plan_session(p, 4 * (k % 2) + (p + k / 2) % 4);
        env.sessions.push_back(s);
        list.push_back(add_command(s, env.tag()));
        want.push_back(SQ_OK);
      end
    run_commands(list, want);
  endtask


  // ===========================================================================
  // Traffic generators
  // ===========================================================================





  // ===========================================================================
  // TAP
  // ===========================================================================

  longint tap_capture_cycle;
  longint tap_update_cycle;

  // TMS and TDI change at the falling edge; TDO is read just before the
  // rising edge, whether the TAP drives it from a flop or directly
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_LOW_NS - 1.0);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic tap_reset_tms();
    bit unused;
    repeat (5)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Capture and shift, LSB first, from Run-Test/Idle to Pause-DR or
  // Pause-IR, so that the update can wait. With hold the core clock stops
  // from the capture to the update.
  task automatic tap_shift(bit ir, int length, logic [63:0] value, bit hold,
                           output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_step(1, 0, out);
    if (ir)
      tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    tap_capture_cycle = cycle;
    core_hold = hold;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_step(0, 0, out);
  endtask

  // Pause, Exit2, Update (at the falling edge), Run-Test/Idle
  task automatic tap_update();
    bit out;
    core_hold = 0;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    @(negedge tck);
    tap_update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_scan(bit ir, int length, logic [63:0] value, output logic [63:0] captured,
                          input bit hold = 0);
    tap_shift(ir, length, value, hold, captured);
    tap_update();
  endtask

  task automatic tap_instruction(logic [3:0] code, bit hold = 0);
    logic [63:0] captured;
    tap_scan(1, 4, {60'b0, code}, captured, hold);
    if (captured[3:0] !== 4'b0001)
      env.fail($sformatf("TAP: IR capture %04b, want 0001", captured[3:0]));
  endtask

  // MBIST register: [0] mode, [1] start (march running), [2] done,
  // [3] core in reset, then one fail bit per macro
  task automatic mbist_access(bit mode, bit start, output logic [MBIST_BITS-1:0] status);
    logic [63:0] captured;
    tap_scan(0, MBIST_BITS, {62'b0, start, mode}, captured);
    status = captured[MBIST_BITS-1:0];
    if ($isunknown(status))
      env.fail($sformatf("TAP: MBIST status has unknown bits: %b", status));
  endtask

  // ===========================================================================
  // Engine start
  // ===========================================================================

  // Resets both domains; the TAP leaves reset first
  task automatic reset_engine();
    env.checking   = 0;
    core_rst_n = 1'b0;
    trst_n     = 1'b0;
    mup_fault_pkg::fill_count++;
    wait_cycles(40);
    trst_n     = 1'b1;
  endtask

  // Ends the core reset at a falling edge. From then on the ports stay closed
  // until the sweep is over.
  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    env.checking     = 1;
    env.ports_closed = 1;
    env.model.clear();
    env.model.clear_sources();
  endtask

  task automatic start_engine();
    reset_engine();
    tap_reset_tms();
    release_core_reset();
    wait_until_first_open("reset", RESET_OPEN);
  endtask

  // After reset or MBIST every port stays closed until all lanes open
  task automatic wait_until_first_open(string what, int bound);
    longint from;
    bit     any;
    from = cycle;
    any  = 0;
    while (!any && cycle - from < bound) begin
      @(negedge core_clk);
      for (int l = 0; l < LANE_COUNT; l++)
        any |= (rx_ready[l] === 1'b1);
    end
    env.ports_closed = 0;
    while (!all_open() && cycle - from < bound)
      @(negedge core_clk);
    if (!all_open())
      env.fail($sformatf("%s: lanes not open after %0d cycles", what, cycle - from));
    else
      env.note($sformatf("%s: lanes open after %0d cycles", what, cycle - from));
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================

  // Peak load: the heaviest minimum-size translated stream of each
  // direction, 79-byte uplink over IPv6 on lanes 0 and 2 and 79-byte
  // downlink with an SRH to IPv6 peers on lanes 1 and 3, two beats in and
  // two out. A head beat and a payload beat alternate on every data path,
  // which toggles about twice as much logic as the one-beat downlink stream.
  // Every frame is translated, and a table change every 32 cycles rotates
  // over the lanes.
  //
  // The figure is the mean over the lanes of transmit beats per cycle
  // within a window of WINDOW_CYCLES that opens once every lane has run
  // full for 128 cycles, one beat per cycle at full load. A configuration
  // frame takes an input slot without an output beat, and its
  // acknowledgment takes an output slot as a beat.
  task automatic run_workload();
    bench_session churn[LANE_COUNT];
    bit           churn_present[LANE_COUNT];
    longint       total;
    longint       window_start;
    longint       window_end;
    real          percent;
    int           latency;
    int           change;
    int           style;
    start_engine();
    base_config(16);
    for (int l = 0; l < LANE_COUNT; l++) begin
      churn[l]         = env.plan_session((l + 1) % PIPE_COUNT, env.random.below(8));
      churn_present[l] = 0;
    end
    env.latency_enforced = 0;
    env.gapless          = 1;
    for (int l = 0; l < LANE_COUNT; l++)
      env.traffic_style[l] = (l % 2 == 0) ? 9 : 13;

    // One style on every lane instead, for the peak-load variants
    if ($value$plusargs("workload_style=%d", style))
      env.traffic(style);

    change = 0;
    for (int t = 0; t < 128 + WINDOW_CYCLES; t++) begin
      if (t == 128) begin
        env.window_open  = 1;
        window_start = cycle;
      end
      if (t % 32 == 16) begin
        int l;
        l = change % LANE_COUNT;
        if (churn_present[l])
          env.send_command(l, delete_command(churn[l], env.tag()), SQ_OK);
        else
          env.send_command(l, add_command(churn[l], env.tag()), SQ_OK);
        churn_present[l] = !churn_present[l];
        change++;
      end
      @(negedge core_clk);
    end
    env.window_open = 0;
    window_end  = cycle;
    env.traffic(0);
    wait_idle("workload drain");
    total   = 0;
    latency = 0;
    for (int l = 0; l < LANE_COUNT; l++) begin
      total += env.lanes[l].window_tx_beats;
      if (env.lanes[l].latency_max > latency)
        latency = env.lanes[l].latency_max;
    end
    percent = 100.0 * real'(total) / real'(LANE_COUNT * (window_end - window_start));
    env.note($sformatf("workload: %0d table changes, window %0d cycles, %0d transmit beats",
                   change, window_end - window_start, total));
    $display("FIGURE tx_beats_per_cycle_pct %0.2f", percent);
    $display("FIGURE lane_latency_max_cycles %0d", latency);
  endtask

  // ===========================================================================
  // Run: mbist and mbist_fault
  // ===========================================================================

  function automatic void check_idle_status(logic [MBIST_BITS-1:0] status, string when);
    if (status[MBIST_BITS-1:2] !== '0)
      env.fail($sformatf("MBIST: status %b %s, want done, reset and fail bits zero", status, when));
  endfunction

  function automatic logic [MACRO_COUNT-1:0] fail_bits(logic [MBIST_BITS-1:0] status);
    return status[MBIST_BITS-1:4];
  endfunction

  // Every lane must close within MODE_CLOSE cycles of the mode's update
  task automatic close_after_mode(string what, longint update);
    while (!all_closed() && cycle - update < 64)
      @(negedge core_clk);
    if (cycle - update > MODE_CLOSE)
      env.fail($sformatf("%s: lanes closed %0d cycles after the mode rose", what, cycle - update));
    else
      env.note($sformatf("%s: lanes closed %0d cycles after the mode rose", what, cycle - update));
    env.ports_closed = 1;
  endtask

  // March after the lanes open. The IR scan and the shift of mode and start
  // run during the sweep; the update waits in Pause-DR for the lanes.
  task automatic run_mbist();
    logic [63:0]           captured;
    logic [MBIST_BITS-1:0] status;
    longint                start;
    realtime               start_ns;
    int                    polls;
    bench_frame            probe;
    reset_engine();
    tap_reset_tms();
    release_core_reset();
    fork
      begin
        tap_instruction(IR_MBIST);
        tap_shift(0, MBIST_BITS, 64'b11, 0, captured);
      end
      wait_until_first_open("reset", RESET_OPEN);
    join
    check_idle_status(captured[MBIST_BITS-1:0], "before the march");
    tap_update();
    start = tap_update_cycle;
    start_ns = $realtime;
    close_after_mode("MBIST start", start);

    // a frame waits at the last lane through the march and the sweep after it
    probe = env.data_frame(env.pass_bytes(100, 16'h0806), "probe after MBIST");
    env.send(LANE_COUNT - 1, probe);
    // A poll takes about 1,100 cycles, which bounds the figure's excess
    while (cycle - start < MARCH_CYCLES - 1100)
      @(negedge core_clk);
    polls = 0;
    do begin
      mbist_access(1, 0, status);
      polls++;
    end while (status[2] !== 1'b1 && polls < 40);
    if (status[2] !== 1'b1 || status[1:0] !== 2'b01)
      env.fail($sformatf("MBIST: status %b %0d cycles after start", status[3:0],
                         tap_capture_cycle - start));
    if (fail_bits(status) !== '0)
      env.fail($sformatf("MBIST: fail bits %06x on fault-free macros", fail_bits(status)));
    env.note($sformatf("MBIST: done seen %0d cycles after start", tap_capture_cycle - start));
    $display("FIGURE mbist_cycles %0d", tap_capture_cycle - start);
    $display("FIGURE mbist_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE mbist_done_ns %0d", $rtoi($realtime));

    // mode 0: sweep, open, translate again
    mbist_access(0, 0, status);
    env.model.clear();
    wait_until_first_open("MBIST end", OPEN_TIMEOUT);
    base_config(2);
    env.traffic(5);
    wait_cycles(100);
    env.traffic(0);
    wait_idle("traffic after MBIST");
  endtask

  // The march starts during the sweep after reset, so the lanes must stay
  // closed to the end of the run. A stuck-at-1 cell fails the first read
  // pass, which ends 6,144 cycles after the start at the deepest macros, and
  // the fail bits are read then, with the march still running (the poll
  // writes mode 1 and start 0, which leaves it running).
  task automatic run_mbist_fault();
    logic [63:0]           captured;
    logic [MBIST_BITS-1:0] status;
    longint                start;
    int                    macro;
    macro = env.random.below(MACRO_COUNT);
    mup_fault_pkg::stuck_macro   = hook_number(macro);
    mup_fault_pkg::stuck_address = env.random.below(macro >= SHADOW_MACRO ? 2048 :
                                                    (macro % 5 == 4) ? 64 : 256);
    mup_fault_pkg::stuck_bit     = env.random.below(macro >= SHADOW_MACRO ? 39 :
                                                    (macro % 5 == 4) ? 256 : 128);
    env.note($sformatf("MBIST: cell stuck at 1 in macro %0d, word %0d, bit %0d", macro,
                       mup_fault_pkg::stuck_address, mup_fault_pkg::stuck_bit));
    reset_engine();
    core_hold = 1;
    tap_reset_tms();
    tap_instruction(IR_MBIST);
    core_hold = 0;
    release_core_reset();
    tap_scan(0, MBIST_BITS, 64'b11, captured);
    start = tap_update_cycle;
    while (cycle - start < 6144 + 200)
      @(negedge core_clk);
    mbist_access(1, 0, status);
    if (fail_bits(status) !== MACRO_COUNT'(1) << macro)
      env.fail($sformatf("MBIST: fail bits %06x, want only macro %0d", fail_bits(status), macro));
    else
      env.note($sformatf("MBIST: fail bits %06x", fail_bits(status)));
    if (status[3:0] !== 4'b0011)
      env.fail($sformatf("MBIST: status %b during the march, want mode and start 1", status[3:0]));
  endtask

  // ===========================================================================
  // Run: tap
  // ===========================================================================

  // The checks that need no core run with the core clock held
  task automatic run_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [MBIST_BITS-1:0] status;
    bit          unused;

    // IDCODE straight after trst_n, core in reset
    reset_engine();
    core_hold = 1;
    tap_step(0, 0, unused);
    pattern = {env.random.next(), env.random.next()};
    tap_scan(0, 64, pattern, captured, 1);
    if (captured[31:0] !== IDCODE || captured[63:32] !== pattern[31:0])
      env.fail($sformatf("TAP: IDCODE after trst_n %08x, then %08x", captured[31:0], captured[63:32]));

    // BYPASS, from its own code and from an unused one
    tap_instruction(IR_BYPASS, 1);
    pattern = {env.random.next(), env.random.next()};
    tap_scan(0, 33, pattern, captured, 1);
    if (captured[0] !== 1'b0 || captured[32:1] !== pattern[31:0])
      env.fail($sformatf("TAP: BYPASS gave %09x for %08x", captured[32:0], pattern[31:0]));
    tap_instruction(4'b0101, 1);
    tap_scan(0, 9, 64'h0AB, captured, 1);
    if (captured[8:0] !== {8'hAB, 1'b0})
      env.fail($sformatf("TAP: unused code 0101 is not BYPASS: %03x", captured[8:0]));

    // SCAN holds a one-bit register
    tap_instruction(IR_SCAN, 1);
    tap_scan(0, 9, 64'h0C3, captured, 1);
    if (captured[8:0] !== {8'hC3, 1'b0})
      env.fail($sformatf("TAP: SCAN register is not one bit: %03x", captured[8:0]));

    // IDCODE loaded by its code, then restored by Test-Logic-Reset through TMS
    tap_instruction(IR_IDCODE, 1);
    tap_scan(0, 32, 64'h0, captured, 1);
    if (captured[31:0] !== IDCODE)
      env.fail($sformatf("TAP: IDCODE by instruction %08x", captured[31:0]));
    tap_instruction(IR_BYPASS, 1);
    tap_reset_tms();
    tap_scan(0, 32, 64'h0, captured, 1);
    if (captured[31:0] !== IDCODE)
      env.fail($sformatf("TAP: IDCODE after TMS reset %08x", captured[31:0]));

    // MBIST status shows the core reset, then clears after it
    tap_instruction(IR_MBIST, 1);
    core_hold = 0;
    wait_cycles(100);
    mbist_access(0, 0, status);
    if (status[3:0] !== 4'b1000 || fail_bits(status) !== '0)
      env.fail($sformatf("TAP: MBIST status %b during core reset", status));
    release_core_reset();
    wait_until_first_open("reset", RESET_OPEN);
    // status after reset, and a shift path: bits shifted in come out after it
    tap_scan(0, MBIST_BITS + 8, 64'hA4, captured);
    check_idle_status(captured[MBIST_BITS-1:0], "after reset");
    if (captured[MBIST_BITS +: 8] !== 8'hA4)
      env.fail($sformatf("TAP: MBIST register does not pass shifted bits to tdo, marker %02x",
                         captured[MBIST_BITS +: 8]));

    // traffic flows after scan mode
    base_config(2);
    env.traffic(5);
    wait_cycles(200);
    env.traffic(0);
    wait_idle("traffic after TAP");
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================

  task automatic core_reset_in_traffic();
    logic [MBIST_BITS-1:0] status;
    logic [63:0] captured;
    bench_frame  probe;

    tap_instruction(IR_MBIST, 1);
    mbist_access(0, 0, status);
    check_idle_status(status, "before the core reset");
    env.traffic(2);
    wait_cycles(300 + env.random.below(32));
    env.note("resets: core reset asserted in traffic");
    core_rst_n = 1'b0;
    env.checking   = 0;
    mup_fault_pkg::fill_count++;
    wait_cycles(RESET_REACH);
    env.traffic(0);
    for (int l = 0; l < LANE_COUNT; l++)
      env.lanes[l].clear();
    env.model.clear();
    env.model.clear_sources();
    env.release_reservations();
    env.sessions.delete();
    env.checking     = 1;
    env.ports_closed = 1;

    // frames wait at every lane from now through the first cycle after
    // reset, a configuration frame among them
    env.send_command(0, source_command(32'hC633_6402, {16'h2001, 16'h0db8, 16'h00cc, 80'h3},
                                       env.tag()), SQ_OK);
    for (int l = 1; l < LANE_COUNT; l++) begin
      probe = env.data_frame(env.pass_bytes(64 + 40 * l, 16'h0806), "probe after core reset");
      env.send(l, probe);
    end

    // The IR was not scanned again, so this must still be the MBIST
    // register: a scan 8 bits longer returns the first 8 bits shifted in
    // after it and leaves bits 8 and 9 of the value in mode and start.
    tap_shift(0, MBIST_BITS + 8, 64'h3A5, 0, captured);
    tap_update();
    if (captured[MBIST_BITS +: 8] !== 8'hA5)
      env.fail($sformatf("resets: MBIST register length changed, marker %02x",
                         captured[MBIST_BITS +: 8]));
    if (captured[3:1] !== 3'b100 || fail_bits(captured[MBIST_BITS-1:0]) !== '0)
      env.fail($sformatf("resets: MBIST status %b during core reset", captured[3:0]));
    wait_cycles(200);
    tap_shift(0, MBIST_BITS + 8, 64'h05A, 0, captured);
    tap_update();
    if (captured[MBIST_BITS +: 8] !== 8'h5A)
      env.fail($sformatf("resets: MBIST register length changed, marker %02x",
                         captured[MBIST_BITS +: 8]));
    if (captured[3:0] !== 4'b1001)
      env.fail($sformatf("resets: MBIST start during core reset not ignored, status %b",
                         captured[3:0]));
    wait_cycles(20);

    release_core_reset();
    env.note("resets: core reset released");
    wait_until_first_open("core reset", RESET_OPEN);
    wait_idle("probes after core reset");
  endtask

  task automatic tap_reset_in_traffic();
    logic [63:0] captured;
    bit          unused;
    env.traffic(2);
    wait_cycles(150);
    env.note("resets: TAP reset asserted in traffic");
    @(negedge tck);
    trst_n = 1'b0;
    repeat (3)
      @(negedge tck);
    trst_n = 1'b1;

    // first TCK cycle after the reset: Test-Logic-Reset to Run-Test/Idle
    tap_step(0, 0, unused);
    wait_cycles(100);
    tap_scan(0, 32, 64'h0, captured, 1);
    if (captured[31:0] !== IDCODE)
      env.fail($sformatf("resets: IDCODE after trst_n %08x", captured[31:0]));
    wait_cycles(150);
    env.traffic(0);
    wait_idle("traffic across the TAP reset");
  endtask

  task automatic run_resets();
    start_engine();
    base_config(2);
    core_reset_in_traffic();
    base_config(2);
    tap_reset_in_traffic();
  endtask

  // ===========================================================================
  // Run: backpressure
  // ===========================================================================

  task automatic run_backpressure();
    bench_session churn[LANE_COUNT];
    bit           churn_present[LANE_COUNT];
    start_engine();
    base_config(3);
    for (int l = 0; l < LANE_COUNT; l++) begin
      churn[l]              = env.plan_session(env.random.below(PIPE_COUNT), env.random.below(8));
      churn_present[l]      = 0;
      env.lanes[l].gap_percent  = 20;
      env.lanes[l].ready_mode   = (l % 4 == 3) ? 3 : 1;
      env.lanes[l].ready_percent = 30 + 10 * l;
    end
    env.traffic(2);
    for (int t = 0; t < 2400; t++) begin
      if (t % 150 == 75) begin
        int l;
        l = (t / 150) % LANE_COUNT;
        if (churn_present[l])
          env.send_command(l, delete_command(churn[l], env.tag()), SQ_OK);
        else
          env.send_command(l, add_command(churn[l], env.tag()), SQ_OK);
        churn_present[l] = !churn_present[l];
      end
      if (t == 1200)
        for (int l = 0; l < LANE_COUNT; l++)
          env.lanes[l].ready_percent = 90 - 10 * l;
      @(negedge core_clk);
    end
    env.traffic(0);
    wait_idle("backpressure drain");
  endtask

  // ===========================================================================
  // Run: onebeat
  // ===========================================================================

  // Head acceptances per cycle over a clean window, per lane
  task automatic start_rate(int style, int cycles, int want_percent, bit count_tx);
    longint heads[LANE_COUNT];
    longint beats[LANE_COUNT];
    env.traffic(style);
    wait_cycles(64);
    for (int l = 0; l < LANE_COUNT; l++) begin
      heads[l] = env.lanes[l].rx_beats;
      beats[l] = env.lanes[l].tx_beats;
    end
    wait_cycles(cycles);
    for (int l = 0; l < LANE_COUNT; l++) begin
      longint count;
      count = count_tx ? env.lanes[l].tx_beats - beats[l] : env.lanes[l].rx_beats - heads[l];
      if (100 * count < want_percent * cycles)
        env.fail($sformatf("onebeat style %0d: lane %0d %s only %0d in %0d cycles", style, l,
                       count_tx ? "sent" : "accepted", count, cycles));
    end
    env.traffic(0);
    wait_idle("onebeat stream");
  endtask

  task automatic run_onebeat();
    start_engine();
    base_config(4);
    env.latency_enforced = 1;
    env.gapless          = 1;

    // 60-byte frames to IPv4 peers stay one beat: one start per cycle
    start_rate(3, 256, 98, 0);

    // 64-byte frames to IPv6 peers grow to two beats: one beat out per cycle
    start_rate(4, 256, 98, 1);

    // both families and uplink mixed, then three-beat SRH frames that shrink
    // on a hit and keep three beats on a miss, with acknowledgments
    env.traffic(5);
    wait_cycles(300);
    env.traffic(6);
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        bench_session s;
        s = env.plan_session(env.random.below(PIPE_COUNT), env.random.below(8));
        env.send_command(l, add_command(s, env.tag()), SQ_OK);
        env.send_command(l, delete_command(s, env.tag()), SQ_OK);
      end
      wait_cycles(200);
    end
    env.traffic(0);
    wait_idle("onebeat drain");
    hold_accounting();
  endtask

  // One-beat streams on every lane and one corrected table word per pipe. A
  // lane gives up a head only for the write-back holds. A write-back that
  // has waited 16 cycles holds back one head. One
  // upset gives at most two write-backs: the first reader's, and one more
  // from a packet that read the word before the first was applied and
  // reached the select stage once the one-entry queue was free again; every
  // later reader sees the corrected word. So a lane loses at most two heads.
  //
  // Then two lanes stream while the other two send session adds and
  // deletes into the streaming lanes' pipes, one command at a time for
  // each. The stream reads the downlink ways on every cycle, so a downlink
  // entry write never finds a free edge, and admission holds back exactly
  // one head for it, with rx_ready low on one edge. The uplink entry write
  // competes with no read of the stream and costs nothing. Each add and
  // each delete is therefore allowed exactly one low edge on its streaming
  // lane, counted up to its acknowledgment. The windows follow each other
  // without a gap, so a low edge outside them is counted too. Each session
  // is read once after each of its acknowledgments has left: its entries,
  // written while the stream keeps the lookup busy, must stand at their own
  // slots, and be gone after the delete.
  //
  // Path row writes are not counted here. Under the same stream the lane
  // holds back two heads, five edges apart, for each one, against one
  // expected.
  task automatic hold_accounting();
    localparam int WINDOW   = 200;
    localparam int ALLOWED  = 2;
    localparam int COMMANDS = 8;
    bench_session fresh[LANE_COUNT][4];
    bench_session target[PIPE_COUNT];
    longint       heads[LANE_COUNT];
    longint       from;
    place_t       place;
    for (int p = 0; p < PIPE_COUNT; p++)
      target[p] = env.pick_session(p, 1);
    for (int l = 0; l < LANE_COUNT; l++)
      for (int k = 0; k < 4; k++)
        fresh[l][k] = env.plan_session(pipe_of(l), env.random.below(4));
    env.traffic(3);
    wait_cycles(64);

    // write-back holds alone: a few heads at most
    from = cycle;
    for (int l = 0; l < LANE_COUNT; l++)
      heads[l] = env.lanes[l].rx_beats;
    for (int p = 0; p < PIPE_COUNT; p++) begin
      place = env.place_of(target[p]);
      flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index, '{env.word_bit(1 + 13, 57, 2)});
    end
    wait_cycles(WINDOW);
    for (int l = 0; l < LANE_COUNT; l++) begin
      int lost;
      lost = int'(cycle - from) - int'(env.lanes[l].rx_beats - heads[l]);
      env.note($sformatf("onebeat holds: lane %0d lost %0d head slots in %0d cycles", l, lost,
                         cycle - from));
      if (lost > ALLOWED)
        env.fail($sformatf("onebeat holds: lane %0d lost %0d head slots to one write-back", l, lost));
    end

    env.traffic(0);
    wait_idle("streams with write-back holds");

    // table writes from the other lanes, one command at a time for each
    // streaming lane, and every session read once after its acknowledgment
    for (int half = 0; half < 2; half++) begin
      int     streams[2];
      longint low[2];
      longint taken[2];
      longint from_cycle;
      streams = '{2 * half, 2 * half + 1};
      foreach (streams[i])
        env.traffic_style[streams[i]] = 3;
      wait_cycles(64);
      from_cycle = cycle;
      foreach (streams[i]) begin
        low[i]   = env.lanes[streams[i]].ready_low;
        taken[i] = env.lanes[streams[i]].rx_beats;
      end
      for (int k = 0; k < COMMANDS; k++) begin
        int     waited;
        string  what;
        what = (k % 2 == 0) ? "session add" : "session delete";
        foreach (streams[i]) begin
          int sender;
          sender = (streams[i] + 2) % LANE_COUNT;
          if (k % 2 == 0)
            env.send_command(sender, add_command(fresh[streams[i]][k / 2], env.tag()), SQ_OK);
          else
            env.send_command(sender, delete_command(fresh[streams[i]][k / 2], env.tag()), SQ_OK);
        end

        // acknowledgments
        waited = 0;
        while ((!env.lanes[(streams[0] + 2) % LANE_COUNT].idle() ||
                !env.lanes[(streams[1] + 2) % LANE_COUNT].idle()) && waited < 400) begin
          @(negedge core_clk);
          waited++;
        end
        if (waited >= 400)
          env.fail($sformatf("onebeat holds: %s under the streams not acknowledged in 400 cycles", what));

        // holds since the previous acknowledgment
        foreach (streams[i]) begin
          env.check_write_holds(streams[i], what, cycle - from_cycle,
                                env.lanes[streams[i]].ready_low - low[i],
                                env.lanes[streams[i]].rx_beats - taken[i], 1);
          low[i]   = env.lanes[streams[i]].ready_low;
          taken[i] = env.lanes[streams[i]].rx_beats;
        end
        from_cycle = cycle;
        foreach (streams[i])
          env.send(streams[i], env.downlink_for(fresh[streams[i]][k / 2], -1, 0, 6, k % 4 == 0));
        wait_cycles(8);
      end
      env.traffic(0);
      wait_idle("streams with table writes");
      foreach (streams[i])
        env.note($sformatf("onebeat holds: lane %0d, %0d table write windows, rx_ready low on at most %0d edges of one",
                           streams[i], env.lanes[streams[i]].ready_windows,
                           env.lanes[streams[i]].ready_low_worst));
    end
  endtask

  // ===========================================================================
  // Run: families
  // ===========================================================================


  task automatic run_families();
    bench_session s4;
    bench_session s6;
    bench_frame   f;
    int           lane;
    int           lengths[$];
    start_engine();
    base_config(4);
    env.gapless = 1;
    lengths = '{1, 6, 20, 40, 64, 100, 150, 300};

    // every translation, tagged and untagged, inner lengths across beat ends
    for (int p = 0; p < PIPE_COUNT; p++) begin
      s4 = env.pick_session(p, 1);
      s6 = env.pick_session(p, 0);
      foreach (lengths[k]) begin
        for (int tag_on = 0; tag_on < 2; tag_on++) begin
          int tci;
          tci  = tag_on ? env.random.below(4096) : -1;
          lane = first_lane(p) + (k + tag_on) % LANES_PER_PIPE;
          for (int inner6 = 0; inner6 < 2; inner6++) begin
            env.send(lane, env.uplink_for(s4, tci, 0, lengths[k], inner6));
            env.send(lane, env.uplink_for(s6, tci, 1, lengths[k], inner6));
            env.send(lane, env.downlink_for(s4, tci, 0, lengths[k], inner6));
            env.send(lane, env.downlink_for(s4, tci, 1, lengths[k], inner6));
            env.send(lane, env.downlink_for(s6, tci, 0, lengths[k], inner6));
            env.send(lane, env.downlink_for(s6, tci, 1, lengths[k], inner6));
          end
        end
      end
    end
    wait_idle("families translations");

    // miss statuses and frames that are not candidates
    for (int p = 0; p < PIPE_COUNT; p++) begin
      for (int tag_on = 0; tag_on < 2; tag_on++) begin
        int tci;
        int o;
        tci  = tag_on ? env.random.below(4096) : -1;
        o    = env.l3(tci);
        lane = first_lane(p) + tag_on % LANES_PER_PIPE;
        s4   = env.pick_session(p, 1);
        s6   = env.pick_session(p, 0);

        // 0x10: unknown TEID and unknown argument
        f = env.uplink_for(s4, tci, 0, 30, 0);
        f.data[o + 32] = ~f.data[o + 32];
        f.label = "uplink unknown teid";
        env.send(lane, f);
        f = env.downlink_for(s6, tci, 1, 30, 1);
        f.data[o + 24 + 12] = ~f.data[o + 24 + 12];
        f.label = "downlink unknown argument";
        env.send(lane, f);

        // 0x13: function of the other family
        f = env.downlink_for(s4, tci, 0, 30, 0);
        f.data[o + 24 + 9] = 8'h66;
        f.label = "downlink GTP6 to an IPv4 peer";
        env.send(lane, f);
        f = env.downlink_for(s6, tci, 1, 30, 0);
        f.data[o + 24 + 9] = 8'h44;
        f.label = "downlink GTP4 to an IPv6 peer";
        env.send(lane, f);

        // 0x14: inner version neither 4 nor 6
        f = env.uplink_for(s4, tci, 0, 30, 0);
        f.data[o + 44] = 8'h55;
        f.label = "uplink inner version 5";
        env.send(lane, f);
        f = env.downlink_for(s6, tci, 1, 30, 0);
        f.data[o + 64] = 8'h05;
        f.label = "downlink inner version 0";
        env.send(lane, f);

        // 0x16: IP length shorter than the headers
        f = env.uplink_for(s4, tci, 0, 30, 0);
        {f.data[o + 2], f.data[o + 3]} = 16'd40;
        f.label = "uplink IPv4 length 40";
        env.send(lane, f);
        f = env.uplink_for(s6, tci, 1, 30, 1);
        {f.data[o + 4], f.data[o + 5]} = 16'd20;
        f.label = "uplink IPv6 length 20";
        env.send(lane, f);
        f = env.downlink_for(s6, tci, 1, 30, 1);
        {f.data[o + 4], f.data[o + 5]} = 16'd16;
        f.label = "downlink SRH length 16";
        env.send(lane, f);

        // not candidates
        for (int variant = 0; variant < 14; variant++) begin
          f = env.uplink_for(s4, tci, 0, 40, 0);
          case (variant)
            0:  f.data[o] = 8'h46;
            1:  f.data[o + 6] = 8'h20;
            2:  f.data[o + 7] = 8'h01;
            3:  f.data[o + 9] = 8'd6;
            4:  f.data[o + 23] = 8'h69;
            5:  f.data[o + 28] = 8'h30;
            6:  f.data[o + 29] = 8'h01;
            7:  f.data[o + 39] = 8'hC0;
            8:  f.data[o + 40] = 8'h02;
            9:  f.data[o + 43] = 8'h85;
            10: begin
              f = env.downlink_for(s4, tci, 1, 40, 0);
              f.data[o + 24 + 9] = 8'h45;
            end
            11: begin
              f = env.downlink_for(s4, tci, 1, 40, 0);
              f.data[o + 43] = 8'd1;
            end
            12: begin
              f = env.downlink_for(s4, tci, 1, 40, 0);
              f.data[o + 41] = 8'd4;
            end
            default: begin
              f = env.downlink_for(s4, tci, 0, 40, 0);
              f.data[o + 6] = 8'd6;
            end
          endcase
          f.label = $sformatf("not a candidate, variant %0d", variant);
          env.send(lane, f);
        end
        f = env.data_frame(env.pass_bytes(60, 16'h0806), "ARP");
        env.send(lane, f);
        f = env.data_frame(env.pass_bytes(500, 16'h0800), "IPv4 other");
        env.send(lane, f);
      end
    end
    wait_idle("families misses");
  endtask

  // ===========================================================================
  // Run: config
  // ===========================================================================




  task automatic run_config();
    bench_session group[$];
    bench_session a;
    bench_session b;
    bench_session s;
    command_t     c;
    logic [159:0] delta;
    hash_t        ha;
    hash_t        hb;

    start_engine();
    base_config(0);
    edge_misses();

    // one add on every lane at once, two pipes per lane pair
    for (int l = 0; l < LANE_COUNT; l++) begin
      s = env.plan_session((l + 2) % PIPE_COUNT, (2 * l) % 8);
      group.push_back(s);
      env.send_command(l, add_command(s, env.tag()), SQ_OK);
    end
    wait_idle("adds on every lane");
    foreach (group[i])
      env.exercise(group[i]);
    wait_idle("traffic after adds");

    // four commands queued on one lane: rx_ready falls while its queue is full
    a = group[0];
    env.send_command(1, add_command(a, env.tag()), SQ_DUPLICATE);
    env.send_command(1, add_command(a, env.tag()), SQ_DUPLICATE);
    c = add_command(a, env.tag());
    c.teid = a.teid ^ 32'h0000_0100;
    env.send_command(1, c, SQ_DUPLICATE);
    c = delete_command(a, env.tag());
    c.row = (a.row + 1) % 8;
    env.send_command(1, c, SQ_NOT_FOUND);
    wait_idle("refusals on one lane");

    // not found, bad commands, row in use, rows unwritten or different
    s = env.plan_session(1, 2);
    env.send_command(0, delete_command(s, env.tag()), SQ_NOT_FOUND);
    c = add_command(s, env.tag());
    c.op = 8'd7;
    env.send_command(1, c, SQ_BAD);
    c = add_command(s, env.tag());
    c.op = 8'd0;
    env.send_command(2, c, SQ_BAD);
    env.send_command(3, env.row_command(a.row), SQ_ROW_BUSY);
    c = add_command(s, env.tag());
    c.row = 40;
    env.send_command(0, c, SQ_ROW_DIFF);
    c = add_command(s, env.tag());
    c.peer = c.peer ^ 128'h1;
    env.send_command(2, c, SQ_ROW_DIFF);
    c = add_command(s, env.tag());
    c.locator = c.locator ^ 64'h100;
    env.send_command(3, c, SQ_ROW_DIFF);
    wait_idle("refusals");

    // R1 uplink: one TEID, two peers, one way-0 index, fingerprints differ
    b      = env.clone(a);
    b.row  = 10;
    delta  = 0;
    for (int k = 0; k < 4096; k++) begin
      logic [127:0] peer;
      peer = mapped_v4(env.random.next());
      ha   = key_hash(uplink_key(a.teid, a.peer));
      hb   = key_hash(uplink_key(a.teid, peer));
      if (ha.idx0 == hb.idx0 && ha.fp != hb.fp) begin
        b.peer = peer;
        delta  = 1;
        break;
      end
    end
    if (delta == 0)
      env.fail("config: no colliding uplink peer found");
    b.argument = env.random.next();
    b.locator  = {16'hFC10, 48'(env.random.wide())};
    b.peer_v4  = 1;
    env.new_row(10, b.peer, b.locator, 1, 0);
    wait_idle("row for the colliding uplink key");
    env.send_command(1, add_command(b, env.tag()), SQ_OK);
    wait_idle("colliding uplink key");
    env.sessions.push_back(a);
    env.sessions.push_back(b);
    env.exercise(a);
    env.exercise(b);
    wait_idle("traffic of colliding uplink keys");

    // R1 downlink: one argument, two locators, one way-0 index
    s          = env.clone(a);
    s.teid     = env.random.next();
    s.row      = 11;
    s.peer     = mapped_v4(env.random.next());
    s.peer_v4  = 1;
    delta      = 0;
    for (int k = 0; k < 4096; k++) begin
      logic [63:0] locator;
      locator = {16'hFC11, 48'(env.random.wide())};
      ha = key_hash(downlink_key(a.argument, a.locator));
      hb = key_hash(downlink_key(a.argument, locator));
      if (ha.idx0 == hb.idx0 && ha.fp != hb.fp) begin
        s.locator = locator;
        delta     = 1;
        break;
      end
    end
    if (delta == 0)
      env.fail("config: no colliding downlink locator found");
    env.new_row(11, s.peer, s.locator, 1, 2);
    wait_idle("row for the colliding downlink key");
    env.send_command(3, add_command(s, env.tag()), SQ_OK);
    wait_idle("colliding downlink key");
    env.sessions.push_back(s);
    env.exercise(a);
    env.exercise(s);
    wait_idle("traffic of colliding downlink keys");

    // second review case 2: equal TEID and fingerprint, equal way-0 index
    // (refused as a duplicate) and different way-0 index (both translate)
    delta = kernel_delta(160'hFFFF_FFFF, 1, 0, 0);
    s          = env.clone(a);
    s.row      = 12;
    s.peer     = a.peer ^ delta[127:0];
    s.argument = env.random.next();
    s.locator  = {16'hFC12, 48'(env.random.wide())};
    env.new_row(12, s.peer, s.locator, 1, 0);
    wait_idle("row for the equal-fingerprint key");
    env.send_command(0, add_command(s, env.tag()), SQ_DUPLICATE);
    wait_idle("equal fingerprint, shared candidates");
    // the same peer without a session confirms against a's row: 0x11
    env.send_foreign_peer(a, s.peer);
    delta = kernel_delta(160'hFFFF_FFFF, 0, 1, 0);
    b          = env.clone(a);
    b.row      = 13;
    b.peer     = a.peer ^ delta[127:0];
    b.argument = env.random.next();
    b.locator  = {16'hFC13, 48'(env.random.wide())};
    env.new_row(13, b.peer, b.locator, 1, 1);
    wait_idle("row for the equal-fingerprint key");
    env.send_command(2, add_command(b, env.tag()), SQ_OK);
    wait_idle("equal fingerprint, disjoint candidates");
    env.sessions.push_back(b);
    env.exercise(a);
    env.exercise(b);
    wait_idle("traffic of equal-fingerprint keys");

    // downlink confirm failure: a locator with a's fingerprint and index
    delta = kernel_delta(160'hFFFF_FFFF, 1, 0, 1);
    env.send_foreign_locator(a, a.locator ^ delta[63:0]);
    wait_idle("confirm failures");

    // full bucket: both uplink candidates of a new key taken
    full_bucket();

    // back-to-back add and delete on one lane, then delete and add
    s = env.plan_session(2, 3);
    env.send_command(0, add_command(s, env.tag()), SQ_OK);
    env.send_command(0, delete_command(s, env.tag()), SQ_OK);
    wait_idle("add then delete");
    env.send(first_lane(s.pipe), env.uplink_for(s, -1, !s.peer_v4, 20, 0));
    env.send(first_lane(s.pipe), env.downlink_for(s, -1, 0, 20, 0));
    wait_idle("traffic after add and delete");
    b = group[2];
    env.send_command(3, delete_command(b, env.tag()), SQ_OK);
    env.send_command(3, add_command(b, env.tag()), SQ_OK);
    wait_idle("delete then add");
    env.exercise(b);
    wait_idle("traffic after delete and add");

    // deletes on every lane at once, source change, row rewrite once free
    foreach (group[i])
      env.send_command(i, delete_command(group[i], env.tag()), SQ_OK);
    wait_idle("deletes on every lane");
    env.send_command(0, delete_command(group[0], env.tag()), SQ_NOT_FOUND);
    env.send_command(1, source_command(32'hCB00_7109, {16'h2001, 16'h0db8, 16'h00bb, 80'h2}, env.tag()),
                 SQ_OK);
    wait_idle("source change");
    foreach (group[i])
      if (i > 0)
        env.exercise(group[i]);
    env.exercise(b);
    wait_idle("traffic after deletes");
    every_row();
    command_flood();
  endtask

  // Misses whose candidates are the first and last words of every table way
  task automatic edge_misses();
    bench_session base;
    int           ends[2];
    ends = '{0, SLOTS - 1};
    for (int p = 0; p < PIPE_COUNT; p++) begin
      base = env.plan_session(p, 0);
      for (int way = 0; way < 2; way++)
        foreach (ends[i]) begin
          env.send(first_lane(p), env.uplink_for(env.edge_key(base, 0, way, ends[i]), -1, 0, 20, 0));
          env.send(first_lane(p), env.downlink_for(env.edge_key(base, 1, way, ends[i]), -1, 1, 20, 0));
        end
    end
    wait_idle("misses at the table edges");
  endtask

  // The other rows written while sessions exist, every session deleted, then
  // one session added on every row but the last written. Each row keeps its
  // own count and fingerprint shares through the writes to the others.
  task automatic every_row();
    command_t list[$];
    int       want[$];
    for (int r = 8; r < PATH_ROWS; r++) begin
      if (r >= 10 && r <= 13)
        continue;
      env.plan_row(r, r % 2);
      list.push_back(env.row_command(r));
      want.push_back(SQ_OK);
    end
    run_commands(list, want);
    env.delete_everything();
    wait_idle("every session deleted");
    env.sessions.delete();
    list.delete();
    want.delete();
    for (int r = 8; r < PATH_ROWS - 1; r++) begin
      list.push_back(add_command(env.plan_session(r % PIPE_COUNT, r), env.tag()));
      want.push_back(SQ_OK);
    end
    run_commands(list, want);
  endtask

  // Six commands on every lane at once. Each lane's command register and the
  // top's two slots fill while the sequencer serves the other lanes, and
  // the lane sends more once its first acknowledgments have left.
  task automatic command_flood();
    bench_session flood[LANE_COUNT][6];
    for (int l = 0; l < LANE_COUNT; l++)
      for (int k = 0; k < 6; k++) begin
        flood[l][k] = env.plan_session((l + k) % PIPE_COUNT, 8 + 6 * l + k);
        env.send_command(l, add_command(flood[l][k], env.tag()), SQ_OK);
      end
    wait_idle("adds from every lane at once");
    for (int l = 0; l < LANE_COUNT; l++)
      for (int k = 0; k < 6; k++)
        env.send_command(l, delete_command(flood[l][k], env.tag()), SQ_OK);
    wait_idle("deletes from every lane at once");
  endtask




  // Session d takes way 0 at k, so b (way 0 at k) goes to way 1 at j, and a
  // takes way 0 at i. A new key c whose candidates are i and j finds both
  // taken.
  task automatic full_bucket();
    bench_session c;
    bench_session d;
    bench_session b;
    bench_session a;
    hash_t        hc;
    hash_t        hb;
    c  = env.plan_session(3, 0);
    hc = key_hash(uplink_key(c.teid, c.peer));
    b  = env.variant(c, -1, hc.idx1, hc.idx0);
    hb = key_hash(uplink_key(b.teid, b.peer));
    d  = env.variant(c, hb.idx0, -1, -1);
    a  = env.variant(c, hc.idx0, -1, -1);
    env.send_command(0, add_command(d, env.tag()), SQ_OK);
    wait_idle("full bucket, first key");
    env.send_command(1, add_command(b, env.tag()), SQ_OK);
    wait_idle("full bucket, second key");
    env.send_command(2, add_command(a, env.tag()), SQ_OK);
    wait_idle("full bucket, third key");
    env.send_command(3, add_command(c, env.tag()), SQ_FULL);
    wait_idle("full bucket");
    env.exercise(a);
    env.exercise(b);
    env.exercise(d);
    wait_idle("traffic of a full bucket");
  endtask

  // ===========================================================================
  // Run: ecc
  // ===========================================================================


  // The macro models' fault hooks may number macros otherwise than the fail
  // bits do, so the bench asks the hooks' own rule, by instance path
  function automatic int hook_number(int macro);
    string role[5];
    role = '{"u_up_way0", "u_up_way1", "u_dn_way0", "u_dn_way1", "u_path"};
    if (macro >= SHADOW_MACRO)
      return mup_fault_pkg::macro_number($sformatf("dut.u_shadow.u_bank%0d.u_macro",
                                                   macro - SHADOW_MACRO));
    return mup_fault_pkg::macro_number($sformatf("dut.u_pipe%0d.u_lane%0d.u_lookup.%s.u_macro",
                                                 macro / MACROS_PER_PIPE,
                                                 (macro % MACROS_PER_PIPE) / 5, role[macro % 5]));
  endfunction

  task automatic flip(int macro, int address, int bits[$]);
    logic [255:0] mask;
    int           waited;
    mask = '0;
    foreach (bits[i])
      mask[bits[i]] = 1'b1;
    mup_fault_pkg::flip_macro   = hook_number(macro);
    mup_fault_pkg::flip_address = address;
    mup_fault_pkg::flip_mask    = mask;
    mup_fault_pkg::flip_request = 1'b1;
    env.model.note_flip(macro, address, mask);
    waited = 0;
    while (mup_fault_pkg::flip_request && waited < 64) begin
      @(negedge core_clk);
      waited++;
    end
    if (mup_fault_pkg::flip_request) begin
      env.fail($sformatf("ecc: macro %0d did not take the bit flip", macro));
      mup_fault_pkg::flip_request = 1'b0;
    end
  endtask



  task automatic shadow_flip(int address, int data_bits[$]);
    int bits[$];
    int bank;
    foreach (data_bits[i]) begin
      int w;
      w = env.word_bit(data_bits[i], 32, 3);
      if (bits.size() == 0)
        bank = w / 39;
      else if (w / 39 != bank)
        env.fail("ecc: shadow upset crosses banks");
      bits.push_back(w % 39);
    end
    flip(SHADOW_MACRO + bank, address, bits);
  endtask

  task automatic run_ecc();
    bench_session s;
    bench_session t;
    place_t       place;
    int           bits[$];
    int           address;
    int           lane;

    start_engine();
    base_config(2);

    // single upset in an uplink entry's TEID
    s     = env.pick_session(0, 1);
    lane  = first_lane(0);
    place = env.place_of(s);
    flip(lane_macro(lane, place.up_way), place.up_index, '{env.word_bit(1 + 3, 57, 2)});
    env.send(lane, env.uplink_for(s, -1, 0, 30, 0));
    env.send(lane, env.uplink_for(s, -1, 0, 90, 1));
    wait_idle("single upset in an uplink entry");

    // adjacent double upset in a downlink entry: argument and TEID bits
    bits = '{env.word_bit(5, 57, 2), env.word_bit(5, 57, 2) + 1};
    flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, bits);
    env.send(lane, env.downlink_for(s, -1, 1, 30, 0));
    wait_idle("double upset in a downlink entry");

    // single and adjacent double upsets in a path row
    flip(lane_macro(lane, 4), s.row, '{env.word_bit(1 + 20, 57, 4)});
    env.send(lane, env.downlink_for(s, -1, 0, 30, 1));
    wait_idle("single upset in a path row");
    bits = '{env.word_bit(1 + 60, 57, 4), env.word_bit(1 + 60, 57, 4) + 1};
    flip(lane_macro(lane, 4), s.row, bits);
    env.send(lane, env.uplink_for(s, -1, 0, 30, 1));
    env.send(lane, env.downlink_for(s, -1, 0, 30, 1));
    wait_idle("double upset in a path row");

    // corrected word written back under a one-beat stream: a second upset in
    // the same codeword later is still single
    s     = env.pick_session(1, 1);
    lane  = first_lane(1);
    place = env.place_of(s);
    env.traffic_style[lane] = 3;
    wait_cycles(50);
    flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, '{env.word_bit(1 + 7, 57, 2)});
    wait_cycles(120);
    flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, '{env.word_bit(1 + 9, 57, 2)});
    wait_cycles(120);
    env.traffic_style[lane] = 0;
    wait_idle("write-back under a stream");

    // uncorrectable entry: two upsets in one codeword, in bits that no
    // compare reads, then rewritten by a delete and an add
    s     = env.pick_session(2, 1);
    lane  = first_lane(2);
    place = env.place_of(s);
    bits  = '{env.word_bit(97, 57, 2), env.word_bit(98, 57, 2)};
    flip(lane_macro(lane, place.up_way), place.up_index, bits);
    env.send(lane, env.uplink_for(s, -1, 0, 30, 0));
    env.send(lane, env.downlink_for(s, -1, 0, 30, 0));
    wait_idle("uncorrectable entry");
    env.send_command(0, delete_command(s, env.tag()), SQ_OK);
    env.send_command(0, add_command(s, env.tag()), SQ_OK);
    wait_idle("entry rewritten");
    env.send(lane, env.uplink_for(s, -1, 0, 30, 0));
    wait_idle("rewritten entry");

    // uncorrectable path row, rewritten once its session is gone
    env.plan_row(20, 1);
    env.send_command(0, env.row_command(20), SQ_OK);
    wait_idle("row 20");
    t = env.plan_session(2, 20);
    env.send_command(1, add_command(t, env.tag()), SQ_OK);
    wait_idle("session on row 20");
    bits = '{env.word_bit(140, 57, 4), env.word_bit(141, 57, 4)};
    flip(lane_macro(lane, 4), 20, bits);
    env.send(lane, env.uplink_for(t, -1, 0, 30, 0));
    env.send(lane, env.downlink_for(t, -1, 1, 30, 0));
    wait_idle("uncorrectable path row");
    env.send_command(2, delete_command(t, env.tag()), SQ_OK);
    env.send_command(2, env.row_command(20), SQ_OK);
    env.send_command(2, add_command(t, env.tag()), SQ_OK);
    wait_idle("row 20 rewritten");
    env.send(lane, env.uplink_for(t, -1, 0, 30, 0));
    wait_idle("rewritten path row");

    // shadow: a single upset is corrected and written back by a refused add,
    // so a second single upset in the same codeword still lets the delete work
    s       = env.pick_session(3, 1);
    place   = env.place_of(s);
    address = mup_reference::shadow_address(3, place.up_way, place.up_index);
    shadow_flip(address, '{1});
    env.send_command(2, add_command(s, env.tag()), SQ_DUPLICATE);
    wait_idle("shadow single upset");
    shadow_flip(address, '{2});
    env.send_command(2, delete_command(s, env.tag()), SQ_OK);
    wait_idle("shadow write-back");

    // shadow: adjacent double upset across two codewords
    t       = env.pick_session(3, 0);
    place   = env.place_of(t);
    address = mup_reference::shadow_address(3, place.dn_way, place.dn_index);
    bits    = '{env.word_bit(41, 32, 3), env.word_bit(41, 32, 3) + 1};
    flip(SHADOW_MACRO + bits[0] / 39, address, '{bits[0] % 39, bits[1] % 39});
    env.send_command(3, delete_command(t, env.tag()), SQ_OK);
    env.send_command(3, add_command(t, env.tag()), SQ_OK);
    wait_idle("shadow double upset");

    // shadow: two upsets in one codeword give status 7 and change nothing
    place   = env.place_of(t);
    address = mup_reference::shadow_address(3, place.up_way, place.up_index);
    shadow_flip(address, '{3, 4});
    env.send_command(2, delete_command(t, env.tag()), SQ_SHADOW);
    wait_idle("shadow uncorrectable");
    env.exercise(t);
    wait_idle("traffic after a shadow error");

    way_one_sessions();
    row_positions();
    entry_positions();
    write_back_order();
    stalled_delete('{0, 1}, 2);
    stalled_delete('{2, 3}, 0);
    stream_write_back();
    stalled_pair();
    busy_write_back();
  endtask

  bench_session way0  [PIPE_COUNT];
  bench_session way1  [PIPE_COUNT];
  bench_session six   [PIPE_COUNT];
  bench_session plain [PIPE_COUNT];

  // Upsets in many macros on one edge: one mask per macro in a call
  task automatic upset_many(int macros[$], int addresses[$], logic [255:0] masks[$]);
    int waited;
    bit pending;
    foreach (macros[i]) begin
      int number;
      number = hook_number(macros[i]);
      mup_fault_pkg::upset_address[number] = addresses[i];
      mup_fault_pkg::upset_mask[number]    = masks[i];
      mup_fault_pkg::upset_pending[number] = 1'b1;
      env.model.note_flip(macros[i], addresses[i], masks[i]);
    end
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      pending = 0;
      foreach (macros[i])
        pending |= mup_fault_pkg::upset_pending[hook_number(macros[i])];
    end while (pending && waited < 64);
    if (pending)
      env.fail("ecc: a macro did not take its upset");
  endtask

  // way1[p] finds its way-0 candidates taken by way0[p], so it takes way 1 in
  // both tables. Both of its words get an upset before their first read, which
  // must be corrected whatever the sequencer wrote into the word.
  task automatic way_one_sessions();
    place_t place;
    int     lane;
    for (int p = 0; p < PIPE_COUNT; p++) begin
      way1[p]  = env.plan_session(p, p % 4);
      way0[p]  = env.way1_partner(way1[p]);
      six[p]   = env.plan_session(p, 4 + p % 4);
      plain[p] = env.plan_session(p, (p + 1) % 4);
      env.send_command(p, add_command(way0[p], env.tag()), SQ_OK);
      env.send_command(p, add_command(six[p], env.tag()), SQ_OK);
      env.send_command(p, add_command(plain[p], env.tag()), SQ_OK);
    end
    wait_idle("way-0 partners");
    for (int p = 0; p < PIPE_COUNT; p++)
      env.send_command(p, add_command(way1[p], env.tag()), SQ_OK);
    wait_idle("sessions in way 1");
    for (int p = 0; p < PIPE_COUNT; p++) begin
      lane  = first_lane(p);
      place = env.place_of(way1[p]);
      if (place.up_way != 1 || place.dn_way != 1) begin
        env.fail($sformatf("ecc: session in pipe %0d placed in ways %0d and %0d, want 1", p,
                           place.up_way, place.dn_way));
        continue;
      end
      flip(lane_macro(lane, 1), place.up_index, '{env.word_bit(20, 57, 2)});
      flip(lane_macro(lane, 3), place.dn_index, '{env.word_bit(20, 57, 2)});
    end
    for (int p = 0; p < PIPE_COUNT; p++) begin
      env.exercise(way1[p]);
      env.exercise(way0[p]);
    end
    wait_idle("traffic of sessions in both ways");
  endtask

  // One upset at the same position of all four codewords of an IPv4 and an
  // IPv6 row in every pipe, position by position, each read and written
  // back before the next
  task automatic row_positions();
    int           macros[$];
    int           addresses[$];
    logic [255:0] masks[$];
    logic [255:0] mask;
    for (int b = 0; b < 64; b++) begin
      mask = '0;
      for (int k = 0; k < 4; k++)
        mask[4 * b + k] = 1'b1;
      for (int pass = 0; pass < 2; pass++) begin
        macros.delete();
        addresses.delete();
        masks.delete();
        for (int p = 0; p < PIPE_COUNT; p++) begin
          macros.push_back(lane_macro(first_lane(p), 4));
          addresses.push_back(pass ? six[p].row : way1[p].row);
          masks.push_back(mask);
        end
        upset_many(macros, addresses, masks);
      end
      for (int p = 0; p < PIPE_COUNT; p++) begin
        env.send(first_lane(p), env.uplink_for(way1[p], -1, 0, 6, 0));
        env.send(first_lane(p), env.downlink_for(six[p], -1, 0, 6, 0));
      end
      wait_idle("row upsets at one position");
      wait_cycles(4);
    end
  endtask

  // One upset at the same position of both codewords of each of the four
  // session words of way0[p] (way 0 of both tables) and way1[p] (way 1 of
  // both tables) in every pipe, position by position over all 64 bits of a
  // codeword, data and check bits, each read and written back before the
  // next. Every single error must be corrected in place.
  task automatic entry_positions();
    int           macros[$];
    int           addresses[$];
    logic [255:0] masks[$];
    place_t       place;
    env.note("ecc: an upset at every position of the session words");
    // A lane has one write-back entry for its five macros, so a correction
    // found while another macro's word waits for its write-back is not
    // queued (exercise in way_one_sessions reads the uplink and then the
    // downlink word of way1[p]). One read of each word alone first writes
    // back what is still corrected only in flight.
    for (int b = -1; b < 64; b++) begin
      macros.delete();
      addresses.delete();
      masks.delete();
      for (int p = 0; p < PIPE_COUNT; p++) begin
        for (int k = 0; k < 2; k++) begin
          place = env.place_of(k ? way1[p] : way0[p]);
          if (place.up_way != k || place.dn_way != k) begin
            env.fail($sformatf("ecc: session in pipe %0d placed in ways %0d and %0d, want %0d", p,
                               place.up_way, place.dn_way, k));
            continue;
          end
          macros.push_back(lane_macro(first_lane(p), k));
          addresses.push_back(place.up_index);
          masks.push_back((b < 0) ? 256'(0) : 256'(3) << (2 * b));
          macros.push_back(lane_macro(first_lane(p), 2 + k));
          addresses.push_back(place.dn_index);
          masks.push_back((b < 0) ? 256'(0) : 256'(3) << (2 * b));
        end
      end
      if (b >= 0)
        upset_many(macros, addresses, masks);
      // one word a lane at a time, 12 cycles apart, so that each write-back
      // is applied before the next correction (the lane has a single
      // write-back entry, requested 5 cycles after the head is taken)
      for (int word = 0; word < 4; word++) begin
        for (int p = 0; p < PIPE_COUNT; p++)
          case (word)
            0: env.send(first_lane(p), env.uplink_for(way0[p], -1, 0, 6, b % 2));
            1: env.send(first_lane(p), env.downlink_for(way0[p], -1, 0, 6, 0));
            2: env.send(first_lane(p), env.uplink_for(way1[p], -1, 0, 6, 0));
            default: env.send(first_lane(p), env.downlink_for(way1[p], -1, 0, 6, b % 2));
          endcase
        wait_cycles(12);
      end
      wait_idle("entry upsets at one position");
    end
  endtask

  // A corrected word is written back, its session deleted, and another
  // session's word corrected. Only the newest correction may be written, so
  // the deleted session stays absent.
  task automatic write_back_order();
    place_t place;
    int     lane;
    for (int p = 0; p < PIPE_COUNT; p++) begin
      lane  = first_lane(p);
      place = env.place_of(way0[p]);
      flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, '{env.word_bit(30, 57, 2)});
      repeat (4)
        env.send(lane, env.downlink_for(way0[p], -1, 0, 6, 0));
    end
    wait_idle("corrected words written back");
    wait_cycles(8);
    for (int p = 0; p < PIPE_COUNT; p++)
      env.send_command(p, delete_command(way0[p], env.tag()), SQ_OK);
    wait_idle("corrected sessions deleted");
    for (int p = 0; p < PIPE_COUNT; p++) begin
      lane  = first_lane(p);
      place = env.place_of(way1[p]);
      flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, '{env.word_bit(70, 57, 2)});
      env.send(lane, env.downlink_for(way1[p], -1, 0, 6, 0));
    end
    wait_idle("second corrections");
    wait_cycles(8);
    for (int p = 0; p < PIPE_COUNT; p++) begin
      env.exercise(way0[p]);
      env.exercise(way1[p]);
    end
    wait_idle("traffic after ordered write-backs");
  endtask

  // A downlink stream of a way-1 session stalls under tx_ready just after an
  // upset in its entry, and another lane deletes the session. No stalled
  // packet may write the corrected word back once the stream moves again.
  task automatic stalled_delete(int stalled[$], int sender);
    bench_frame f;
    place_t     place;
    foreach (stalled[i])
      for (int k = 0; k < 40; k++) begin
        f = env.downlink_for(way1[pipe_of(stalled[i])], -1, 0, 6, 0);
        f.also_pass.push_back(ST_MISS);
        env.send(stalled[i], f);
      end
    wait_cycles(12);
    foreach (stalled[i]) begin
      place = env.place_of(way1[pipe_of(stalled[i])]);
      flip(lane_macro(stalled[i], 2 + place.dn_way), place.dn_index, '{env.word_bit(40, 57, 2)});
    end
    wait_cycles(3);
    foreach (stalled[i])
      env.lanes[stalled[i]].ready_mode = 2;
    wait_cycles(8);
    foreach (stalled[i])
      env.send_command(sender, delete_command(way1[pipe_of(stalled[i])], env.tag()), SQ_OK);
    while (env.lanes[sender].commands.size() != 0 || env.lanes[sender].send_queue.size() != 0 ||
           env.lanes[sender].current != null)
      @(negedge core_clk);
    wait_cycles(8);
    foreach (stalled[i])
      env.lanes[stalled[i]].ready_mode = 0;
    wait_idle("stalled streams across deletes");
    foreach (stalled[i]) begin
      env.send(stalled[i], env.downlink_for(way1[pipe_of(stalled[i])], -1, 0, 6, 0));
      env.send(stalled[i], env.downlink_for(way1[pipe_of(stalled[i])], -1, 1, 30, 1));
    end
    wait_idle("traffic after deletes under stall");
  endtask

  // One-beat streams on every lane read the downlink table on every cycle,
  // so a corrected word gets its port only through the admission hold. A
  // second upset in the same codeword then still finds a single error.
  task automatic stream_write_back();
    place_t place;
    env.sessions.delete();
    for (int p = 0; p < PIPE_COUNT; p++)
      env.sessions.push_back(plain[p]);
    env.traffic(3);
    wait_cycles(60);
    for (int p = 0; p < PIPE_COUNT; p++) begin
      place = env.place_of(plain[p]);
      flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index, '{env.word_bit(1 + 9, 57, 2)});
    end
    wait_cycles(100);
    for (int p = 0; p < PIPE_COUNT; p++) begin
      place = env.place_of(plain[p]);
      flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index, '{env.word_bit(1 + 11, 57, 2)});
    end
    wait_cycles(100);
    env.traffic(0);
    wait_idle("write-back under streams on every lane");
  endtask

  bench_session pair_x [PIPE_COUNT];
  bench_session pair_y [PIPE_COUNT];

  // Two sessions of one pipe, x and y, both in way 0 of the downlink table,
  // alternate in a one-beat stream on every lane. Just after an upset in x's
  // entry the lanes stall under tx_ready, with packets of both sessions in
  // the stalled stages, at a different phase in each trial. A stall freezes
  // every stage, so the corrected word of x must be written back to
  // x's own slot: y keeps translating, and a second upset in the same
  // codeword of x later is still a single error.
  task automatic stalled_pair();
    place_t place;
    env.note("ecc: stalled pairs of sessions");
    for (int p = 0; p < PIPE_COUNT; p++) begin
      pair_x[p] = env.plan_healthy_session(p, p % 4);
      pair_y[p] = env.plan_healthy_session(p, (p + 1) % 4);
      env.send_command(p, add_command(pair_x[p], env.tag()), SQ_OK);
      env.send_command(p, add_command(pair_y[p], env.tag()), SQ_OK);
    end
    wait_idle("sessions for stalled pairs");
    for (int p = 0; p < PIPE_COUNT; p++)
      for (int k = 0; k < 2; k++) begin
        place = env.place_of(k ? pair_y[p] : pair_x[p]);
        if (place.dn_way != 0)
          env.fail($sformatf("ecc: stalled pair session in pipe %0d in downlink way %0d, want 0",
                             p, place.dn_way));
      end
    for (int trial = 0; trial < 4; trial++) begin
      for (int p = 0; p < PIPE_COUNT; p++)
        for (int k = 0; k < 48; k++)
          env.send(first_lane(p), env.downlink_for((k % 2) ? pair_y[p] : pair_x[p], -1, 0, 6,
                                                   k % 3 == 0));
      wait_cycles(16);
      for (int p = 0; p < PIPE_COUNT; p++) begin
        place = env.place_of(pair_x[p]);
        flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index,
             '{env.word_bit(1 + 4 * trial, 57, 2)});
      end
      wait_cycles(3 + trial);
      for (int l = 0; l < LANE_COUNT; l++)
        env.lanes[l].ready_mode = 2;
      wait_cycles(12);
      for (int l = 0; l < LANE_COUNT; l++)
        env.lanes[l].ready_mode = 0;
      wait_idle("stalled pairs");
      for (int p = 0; p < PIPE_COUNT; p++) begin
        place = env.place_of(pair_x[p]);
        flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index,
             '{env.word_bit(3 + 4 * trial, 57, 2)});
        env.send(first_lane(p), env.downlink_for(pair_x[p], -1, 0, 6, 0));
        env.send(first_lane(p), env.downlink_for(pair_y[p], -1, 1, 20, 1));
        env.send(first_lane(p), env.uplink_for(pair_y[p], -1, 0, 20, 0));
      end
      wait_idle("pairs after the stall");
    end
  endtask

  // A corrected word of x waits in the write-back queue of a lane whose
  // one-beat stream reads the downlink table on every cycle, while the other
  // lanes' adds write other slots of the same pipe. A sequencer write drops
  // only a queued write-back of the slot that it writes (4.5), so x's word
  // is still written back: a second upset in the same codeword later is
  // still a single error. One pipe at a time, so that no acknowledgment or
  // configuration packet frees a lookup cycle on the streaming lane.
  task automatic busy_write_back();
    bench_session keep[$];
    bench_session fresh;
    place_t       place;
    keep = env.sessions;
    env.note("ecc: write-backs under sequencer writes");
    for (int p = 0; p < PIPE_COUNT; p++) begin
      int lane;
      lane = first_lane(p);
      env.sessions.delete();
      env.sessions.push_back(pair_y[p]);
      env.traffic_style[lane] = 3;
      wait_cycles(40);
      place = env.place_of(pair_x[p]);
      flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, '{env.word_bit(30, 57, 2)});
      for (int k = 0; k < 3; k++)
        for (int sender = 0; sender < LANE_COUNT; sender++) begin
          if (sender == lane)
            continue;
          fresh = env.plan_healthy_session(p, env.random.below(4));
          env.send_command(sender, add_command(fresh, env.tag()), SQ_OK);
        end
      wait_cycles(40 + 8 * p);
      env.send(lane, env.downlink_for(pair_x[p], -1, 0, 6, 0));
      wait_cycles(120);
      env.traffic_style[lane] = 0;
      wait_idle("write-back under sequencer writes");
      flip(lane_macro(lane, 2 + place.dn_way), place.dn_index, '{env.word_bit(32, 57, 2)});
      env.send(lane, env.downlink_for(pair_x[p], -1, 0, 6, 0));
      env.send(lane, env.uplink_for(pair_x[p], -1, 0, 6, 1));
      wait_idle("second upset after sequencer writes");
    end
    env.sessions = keep;
  endtask

  // ===========================================================================
  // Run: writeback_queue
  // ===========================================================================

  // Each table macro of a lane has a write-back queue of one entry (4.5). In
  // every pipe a session's downlink word and, two cycles later, its uplink
  // word take a single upset. A one-beat downlink stream reads the downlink
  // word on every cycle, so its write-back still waits when an uplink frame
  // in the stream corrects the uplink word. A second upset in the same
  // codeword of each word must then still be a single error.
  task automatic run_writeback_queue();
    bench_session queued [PIPE_COUNT];
    place_t       place;

    start_engine();
    base_config(2);

    // sessions
    for (int p = 0; p < PIPE_COUNT; p++) begin
      queued[p] = env.plan_healthy_session(p, p % 4);
      env.send_command(p, add_command(queued[p], env.tag()), SQ_OK);
    end
    wait_idle("sessions for queued write-backs");

    // first upsets, one macro and then another of the same lane
    for (int p = 0; p < PIPE_COUNT; p++) begin
      place = env.place_of(queued[p]);
      flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index,
           '{env.word_bit(20, 57, 2)});
      wait_cycles(2);
      flip(lane_macro(first_lane(p), place.up_way), place.up_index, '{env.word_bit(20, 57, 2)});
    end

    // both corrected reads close together
    for (int p = 0; p < PIPE_COUNT; p++)
      for (int k = 0; k < 12; k++)
        if (k == 3)
          env.send(first_lane(p), env.uplink_for(queued[p], -1, 0, 2, 0));
        else
          env.send(first_lane(p), env.downlink_for(queued[p], -1, 0, 6, 0));
    wait_idle("two corrections in one lane");
    wait_cycles(8);

    // second upset in the uplink word's codeword
    for (int p = 0; p < PIPE_COUNT; p++) begin
      place = env.place_of(queued[p]);
      flip(lane_macro(first_lane(p), place.up_way), place.up_index, '{env.word_bit(30, 57, 2)});
      env.send(first_lane(p), env.uplink_for(queued[p], -1, 0, 2, 0));
    end
    wait_idle("second upset in the uplink word");

    // second upset in the downlink word's codeword
    for (int p = 0; p < PIPE_COUNT; p++) begin
      place = env.place_of(queued[p]);
      flip(lane_macro(first_lane(p), 2 + place.dn_way), place.dn_index,
           '{env.word_bit(30, 57, 2)});
      env.send(first_lane(p), env.downlink_for(queued[p], -1, 0, 6, 0));
    end
    wait_idle("second upset in the downlink word");

    full_entries();
  endtask

  // A correction found while its macro's entry is full is not queued, and
  // the word already queued must still be written back. A one-beat downlink
  // stream of another session reads the downlink ways and a path row on
  // every cycle, so a queued word waits 16 cycles for its held head. In each
  // case the first and then the second word of one macro are corrected, the
  // second 6 cycles behind the first, while the first waits. Once the stream
  // has stopped, a second upset in the first word's codeword must still be a
  // single error. The second word was not queued and still holds its first
  // upset, so a second upset in its codeword is uncorrectable (status 0x12).
  //
  // The cases are downlink way 1, downlink way 0 and the path table, in that
  // order. A lookup reads both ways, and the way-1 sessions share their
  // way-0 slots with the sessions of the way-0 case, so those words take
  // their upsets only after the way-1 case. No packet reads a first word
  // between its case and its second upset. Uplink lookups come at most on
  // every other cycle, so an uplink entry gets its port before a second
  // correction can arrive, and the uplink ways have no case.
  task automatic full_entries();
    localparam int SPACING = 6;
    localparam int SETTLE  = 40;
    localparam int CASES   = 3;
    bench_session first  [PIPE_COUNT][CASES];
    bench_session second [PIPE_COUNT][CASES];

    // way-1 sessions, their way-0 partners, and two sessions on rows of their own
    for (int p = 0; p < PIPE_COUNT; p++) begin
      first[p][0]  = env.plan_healthy_session(p, (p + 1) % 4);
      second[p][0] = env.plan_healthy_session(p, (p + 1) % 4);
      first[p][1]  = env.free_way1_partner(first[p][0]);
      second[p][1] = env.free_way1_partner(second[p][0]);
      first[p][2]  = env.plan_healthy_session(p, (p + 2) % 4);
      second[p][2] = env.plan_healthy_session(p, (p + 3) % 4);
      // way-0 partners first
      for (int k = 0; k < CASES; k++) begin
        int c;
        c = (k == 2) ? 2 : 1 - k;
        env.send_command(first_lane(p), add_command(first[p][c], env.tag()), SQ_OK);
        env.send_command(first_lane(p), add_command(second[p][c], env.tag()), SQ_OK);
      end
    end
    wait_idle("sessions for full write-back entries");
    for (int p = 0; p < PIPE_COUNT; p++)
      for (int c = 0; c < 2; c++) begin
        if (env.place_of(first[p][c]).dn_way != 1 - c || env.place_of(second[p][c]).dn_way != 1 - c)
          env.fail($sformatf("writeback_queue: %s sessions of pipe %0d not in downlink way %0d",
                             entry_case(c), p, 1 - c));
      end

    // two corrections in each macro under the streams, the second while the first waits
    env.traffic(3);
    wait_cycles(32);
    for (int c = 0; c < CASES; c++) begin
      env.note($sformatf("writeback_queue: second correction behind a full %s entry", entry_case(c)));
      for (int p = 0; p < PIPE_COUNT; p++) begin
        upset_case_word(c, first[p][c], 22, 0);
        upset_case_word(c, second[p][c], 22, 0);
      end
      for (int p = 0; p < PIPE_COUNT; p++)
        env.send(first_lane(p), env.downlink_for(first[p][c], -1, 0, 6, 0));
      wait_cycles(SPACING);
      for (int p = 0; p < PIPE_COUNT; p++)
        env.send(first_lane(p), env.downlink_for(second[p][c], -1, 0, 6, 0));
      wait_cycles(SETTLE);
    end
    env.traffic(0);
    wait_idle("corrections behind full entries");

    // second upsets: each first word was written back, each second word was not
    for (int c = 0; c < CASES; c++)
      for (int p = 0; p < PIPE_COUNT; p++) begin
        upset_case_word(c, first[p][c], 40, 0);
        upset_case_word(c, second[p][c], 22, 1);
        upset_case_word(c, second[p][c], 40, 0);
      end
    for (int c = 0; c < CASES; c++)
      for (int p = 0; p < PIPE_COUNT; p++) begin
        env.send(first_lane(p), env.downlink_for(first[p][c], -1, 0, 6, 0));
        env.send(first_lane(p), env.downlink_for(second[p][c], -1, 0, 6, 0));
      end
    wait_idle("second upsets after full entries");
  endtask

  function automatic string entry_case(int c);
    return (c == 0) ? "downlink way 1" : (c == 1) ? "downlink way 0" : "path row";
  endfunction

  // Codeword 0 of a session's word in the lane of its pipe: downlink way 1,
  // downlink way 0 or its path row. With model_only set, the upset is one
  // that the reference model took as written back and the macro still holds.
  task automatic upset_case_word(int c, bench_session s, int data_bit, bit model_only);
    place_t       place;
    int           lane;
    int           macro;
    int           address;
    int           word_bit;
    logic [255:0] mask;
    lane  = first_lane(s.pipe);
    place = env.place_of(s);
    if (c == 2) begin
      macro    = lane_macro(lane, 4);
      address  = s.row;
      word_bit = env.word_bit(data_bit, 57, 4);
    end else begin
      macro    = lane_macro(lane, 2 + place.dn_way);
      address  = place.dn_index;
      word_bit = env.word_bit(data_bit, 57, 2);
    end
    if (model_only) begin
      mask           = '0;
      mask[word_bit] = 1'b1;
      env.model.note_flip(macro, address, mask);
    end else begin
      flip(macro, address, '{word_bit});
    end
  endtask

  // ===========================================================================
  // Run: command_ready
  // ===========================================================================

  // Sends each lane's commands in order, each one 4 to 24 cycles after the
  // acknowledgment of the one before it has left
  task automatic paced_commands(command_t list[LANE_COUNT][$], int want[LANE_COUNT][$],
                                int allowed[LANE_COUNT][$]);
    int     next[LANE_COUNT];
    int     acks[LANE_COUNT];
    bit     waiting[LANE_COUNT];
    longint due[LANE_COUNT];
    longint sent[LANE_COUNT];
    bit     busy;
    for (int l = 0; l < LANE_COUNT; l++) begin
      next[l]    = 0;
      waiting[l] = 0;
      due[l]     = cycle + env.random.range(4, 24);
    end
    do begin
      busy = 0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        if (waiting[l] && env.lanes[l].acks_out != acks[l]) begin
          waiting[l] = 0;
          due[l]     = cycle + env.random.range(4, 24);
        end else if (waiting[l] && cycle - sent[l] > 400) begin
          env.fail($sformatf("command_ready: lane %0d has no acknowledgment 400 cycles after its command",
                             l));
          waiting[l] = 0;
          next[l]    = list[l].size();
        end
        if (!waiting[l] && next[l] < list[l].size() && cycle >= due[l]) begin
          acks[l] = env.lanes[l].acks_out;
          env.send_command(l, list[l][next[l]], want[l][next[l]], -1, allowed[l][next[l]]);
          next[l]++;
          waiting[l] = 1;
          sent[l]    = cycle;
        end
        busy |= waiting[l] || next[l] < list[l].size();
      end
      @(negedge core_clk);
    end while (busy);
  endtask

  // One-beat pass frames at full rate on every lane, with single commands
  // in between. From a command head's acceptance to its acknowledgment's
  // head, rx_ready may be low only on the cycle before each slot that
  // admission keeps: one for each table write applied in the lane's pipe
  // and one for the acknowledgment beat. Nothing else that lowers rx_ready
  // occurs: no frame gains a beat, tx_ready stays high, no word is upset
  // (no write-back) and the lane never holds a second command. The allowance
  // is therefore 3 for an add or delete (two entry writes), 1 for a
  // refused command (no write) and 2 for a path row or source write (one
  // write in each pipe). Session commands name the sender's own pipe, so
  // only its own writes reach it, and the all-pipe writes go one lane at a
  // time.
  task automatic run_command_ready();
    localparam int SESSION_WRITES = 2;
    command_t     list[LANE_COUNT][$];
    int           want[LANE_COUNT][$];
    int           allowed[LANE_COUNT][$];
    bench_session first;
    bench_session second;
    command_t     c;

    start_engine();
    base_config(1);
    env.latency_enforced = 1;
    env.gapless          = 1;
    env.traffic(14);
    wait_cycles(64);

    // session commands on every lane at once
    for (int l = 0; l < LANE_COUNT; l++) begin
      first  = env.plan_session(pipe_of(l), env.random.below(8));
      second = env.plan_session(pipe_of(l), env.random.below(8));
      list[l].push_back(add_command(first, env.tag()));
      want[l].push_back(SQ_OK);
      allowed[l].push_back(SESSION_WRITES + 1);
      list[l].push_back(add_command(second, env.tag()));
      want[l].push_back(SQ_OK);
      allowed[l].push_back(SESSION_WRITES + 1);
      list[l].push_back(delete_command(first, env.tag()));
      want[l].push_back(SQ_OK);
      allowed[l].push_back(SESSION_WRITES + 1);
      list[l].push_back(delete_command(first, env.tag()));
      want[l].push_back(SQ_NOT_FOUND);
      allowed[l].push_back(1);
      c    = add_command(second, env.tag());
      c.op = 8'd7;
      list[l].push_back(c);
      want[l].push_back(SQ_BAD);
      allowed[l].push_back(1);
      list[l].push_back(delete_command(second, env.tag()));
      want[l].push_back(SQ_OK);
      allowed[l].push_back(SESSION_WRITES + 1);
    end
    paced_commands(list, want, allowed);

    // path row and source writes, one lane at a time
    for (int l = 0; l < LANE_COUNT; l++) begin
      for (int k = 0; k < LANE_COUNT; k++) begin
        list[k].delete();
        want[k].delete();
        allowed[k].delete();
      end
      env.plan_row(48 + l, l % 2);
      list[l].push_back(env.row_command(48 + l));
      want[l].push_back(SQ_OK);
      allowed[l].push_back(2);
      list[l].push_back(source_command(32'hC633_6401, {16'h2001, 16'h0db8, 16'h00aa, 80'h1},
                                       env.tag()));
      want[l].push_back(SQ_OK);
      allowed[l].push_back(2);
      paced_commands(list, want, allowed);
    end

    env.traffic(0);
    wait_idle("command_ready drain");
    for (int l = 0; l < LANE_COUNT; l++)
      env.note($sformatf("command_ready: lane %0d, %0d commands, rx_ready low on at most %0d edges of a command",
                         l, env.lanes[l].ready_windows, env.lanes[l].ready_low_worst));
  endtask

  // ===========================================================================
  // Run: inflight
  // ===========================================================================

  // A downlink stream on lane 0 stalls under tx0_ready while lane 2 deletes
  // its session and rewrites the row with another peer and the same locator.
  // Each stalled packet leaves with the old row's data, as a row-changed miss
  // or, if it had not read its entry, as a plain miss; never with the new peer.
  task automatic run_inflight();
    bench_session s;
    bench_session next;
    int           changed;
    int           old_data;
    int           missed;
    int           earlier[256];
    start_engine();
    base_config(1);
    env.plan_row(5, 1);
    env.send_command(0, env.row_command(5), SQ_OK);
    wait_idle("row 5");
    s = env.plan_session(0, 5);
    env.send_command(1, add_command(s, env.tag()), SQ_OK);
    wait_idle("session on row 5");
    changed  = 0;
    old_data = 0;
    missed   = 0;
    for (int trial = 0; trial < 3; trial++) begin
      bench_frame f;
      for (int i = 0; i < 256; i++)
        earlier[i] = env.lanes[0].status_count[i];
      env.sessions.delete();
      env.sessions.push_back(s);
      for (int k = 0; k < 60; k++) begin
        f = env.downlink_for(s, -1, 0, (k % 2) ? 6 : 10, 0);
        f.also_pass.push_back(ST_ROW_NEW);
        f.also_pass.push_back(ST_MISS);
        env.send(0, f);
      end
      wait_cycles(40 + trial);
      env.lanes[0].ready_mode = 2;
      env.send_command(2, delete_command(s, env.tag()), SQ_OK);
      next     = env.clone(s);
      next.teid = env.random.next();
      env.planned_rows[5].peer = mapped_v4({8'd11, 8'(trial), 16'(env.random.next())});
      next.peer = env.planned_rows[5].peer;
      env.send_command(2, env.row_command(5), SQ_OK);
      while (env.lanes[2].commands.size() != 0 || env.lanes[2].send_queue.size() != 0 ||
             env.lanes[2].current != null)
        @(negedge core_clk);
      wait_cycles(20);
      env.lanes[0].ready_mode = 0;
      wait_idle("stalled stream");
      changed  += env.lanes[0].status_count[ST_ROW_NEW] - earlier[ST_ROW_NEW];
      old_data += env.lanes[0].status_count[ST_DOWNLINK] - earlier[ST_DOWNLINK];
      missed   += env.lanes[0].status_count[ST_MISS] - earlier[ST_MISS];
      env.send_command(3, add_command(next, env.tag()), SQ_OK);
      wait_idle("session on the rewritten row");
      env.sessions.delete();
      env.sessions.push_back(next);
      env.send(0, env.downlink_for(next, -1, 0, 10, 0));
      env.send(0, env.downlink_for(next, -1, 1, 40, 1));
      wait_idle("traffic on the rewritten row");
      s = next;
    end
    env.note($sformatf("inflight: stalled packets left %0d with old data, %0d row changed, %0d missed",
                   old_data, changed, missed));
    if (changed == 0)
      env.note("WARNING inflight: no stalled packet left as a row-changed miss");
    stall_other_row(s);
  endtask

  // A one-beat downlink stream of s on lane 0 reads its path row on every
  // cycle, so a corrected row waits for its write-back. The row takes a
  // single upset, and the lane stalls under tx0_ready a few cycles later,
  // so that the packets in the row stages hold the upset word. Lane 2 then
  // writes a row that no session uses, which the path table takes while the
  // lane is stalled (4.5). Only a write to a packet's own row changes its
  // outcome, so every stalled packet leaves translated, its
  // single error corrected. One trial for each codeword of the row word.
  task automatic stall_other_row(bench_session s);
    env.note("inflight: stalls across writes of other rows");
    env.sessions.delete();
    env.sessions.push_back(s);
    for (int trial = 0; trial < 4; trial++) begin
      for (int k = 0; k < 60; k++)
        env.send(0, env.downlink_for(s, -1, 0, 6, k % 2));
      wait_cycles(24);
      flip(lane_macro(0, 4), s.row, '{env.word_bit(1 + 57 * trial + 8 * trial, 57, 4)});
      wait_cycles(4 + trial % 2);
      env.lanes[0].ready_mode = 2;
      wait_cycles(4);
      env.plan_row(40 + trial, trial % 2);
      env.send_command(2, env.row_command(40 + trial), SQ_OK);
      while (env.lanes[2].commands.size() != 0 || env.lanes[2].send_queue.size() != 0 ||
             env.lanes[2].current != null)
        @(negedge core_clk);
      wait_cycles(8);
      env.lanes[0].ready_mode = 0;
      wait_idle("stalled stream across a write of another row");
    end
  endtask

  // ===========================================================================
  // Run: stray_beat
  // ===========================================================================

  // Core reset held for low_cycles. Each sender goes on with the packet that
  // the reset cut, so the rest of a lane's open packet is offered again
  // without sop, and the lane takes it once it opens.
  task automatic core_reset_pulse(int low_cycles);
    bench_frame rest[LANE_COUNT];
    core_rst_n   = 1'b0;
    env.checking = 0;
    mup_fault_pkg::fill_count++;
    wait_cycles(RESET_REACH);
    for (int l = 0; l < LANE_COUNT; l++) begin
      bench_lane ln;
      ln      = env.lanes[l];
      rest[l] = null;
      if (ln.current != null && ln.beat > 0) begin
        rest[l]          = env.data_frame(slice(ln.current.data, 64 * ln.beat, ln.current.data.size()),
                                          $sformatf("rest of a packet cut at beat %0d", ln.beat));
        rest[l].headless = 1;
        rest[l].endless  = ln.current.endless;
        rest[l].tail     = ln.current.tail;
      end
      ln.clear();
      if (rest[l] != null)
        env.send(l, rest[l]);
    end
    env.model.clear();
    env.model.clear_sources();
    env.release_reservations();
    env.sessions.delete();
    env.checking     = 1;
    env.ports_closed = 1;
    wait_cycles(low_cycles - RESET_REACH - 1);
    release_core_reset();
    wait_until_first_open("core reset", RESET_OPEN);
  endtask

  // A beat without sop while no packet is open is dropped, with or without
  // eop, and the next frame leaves as usual. So are the beats of a packet cut
  // by a core reset that its sender goes on with.
  task automatic run_stray_beat();
    bench_frame f;
    start_engine();

    // stray beats between one-beat frames, 20 cycles apart
    for (int trial = 0; trial < 4; trial++) begin
      for (int l = 0; l < LANE_COUNT; l++)
        env.send(l, env.data_frame(env.pass_bytes(64, 16'h0806), "frame before stray beats"));
      wait_cycles(20);
      for (int l = 0; l < LANE_COUNT; l++) begin
        case (trial)
          0: f = env.stray_frame(env.random.range(1, 64), 1);
          1: f = env.stray_frame(64, 0);
          2: f = env.stray_frame(env.random.range(129, 192), 1);
          default: begin
            f       = env.stray_frame(64, 1);
            f.data  = config_frame(-1, source_command(32'h0A00_0001 + 32'(l),
                                                      {16'h2001, 16'h0db8, 16'h00ee, 80'(l)}, env.tag()));
            f.label = "stray beat holding a command";
          end
        endcase
        env.send(l, f);
      end
      wait_cycles(20);
      for (int l = 0; l < LANE_COUNT; l++)
        env.send(l, env.data_frame(env.pass_bytes(64, 16'h0806), "frame after stray beats"));
      wait_idle("stray beats");
    end

    // a core reset cuts a packet on every lane, and each sender goes on with it
    for (int l = 0; l < LANE_COUNT; l++)
      env.send(l, env.data_frame(env.pass_bytes(env.random.range(700, 1000), 16'h0806),
                                 "packet cut by a core reset"));
    while (env.lanes[0].beat < 3)
      @(negedge core_clk);
    env.note("stray_beat: core reset inside packets");
    core_reset_pulse(20);
    for (int l = 0; l < LANE_COUNT; l++)
      env.send(l, env.data_frame(env.pass_bytes(env.random.range(60, 200), 16'h0806),
                                 "frame after the rest of a cut packet"));
    wait_idle("rest of packets cut by a core reset");
  endtask

  // ===========================================================================
  // Run: config_short
  // ===========================================================================

  // Uplink and downlink frames of both peer families in every pipe, which
  // carry both source addresses
  task automatic source_traffic(string what);
    bench_session s4;
    bench_session s6;
    for (int p = 0; p < PIPE_COUNT; p++) begin
      s4 = env.pick_session(p, 1);
      s6 = env.pick_session(p, 0);
      env.send(first_lane(p), env.uplink_for(s4, -1, 0, 30, 0));
      env.send(first_lane(p), env.downlink_for(s4, -1, 1, 30, 0));
      env.send(first_lane(p), env.downlink_for(s6, -1, 0, 30, 1));
    end
    wait_idle(what);
  endtask

  // A configuration frame that ends before the last command byte is
  // refused with status 5 and writes nothing. Its acknowledgment carries the
  // operation and tag bytes received, zero past the frame's end. A frame
  // whose EtherType reaches into the empty bytes is not a configuration
  // frame and passes unchanged. The empty bytes hold a whole source write.
  task automatic run_config_short();
    command_t   c;
    bench_frame f;
    octets_t    whole;
    int         lengths[$];
    int         lane;
    start_engine();
    base_config(2);
    source_traffic("sources before short frames");

    // cut inside the command, the tag, the operation
    c    = source_command(32'h0A0B_0C0D, {16'h2001, 16'h0db8, 16'hdead, 80'h5}, 16'h0BAD);
    lane = 0;
    for (int tag_on = 0; tag_on < 2; tag_on++) begin
      int tci;
      int o;
      tci     = tag_on ? env.random.below(4096) : -1;
      o       = env.l3(tci);
      lengths = '{o + 26, o + 45, o + 5, o + 3, o + 2, o};
      lengths.insert(1, o + 27 + env.random.below(18));
      foreach (lengths[i]) begin
        env.send_cut_command(lane, c, tci, lengths[i]);
        lane = (lane + 1) % LANE_COUNT;
      end
    end
    wait_idle("configuration frames cut short");
    source_traffic("sources after short configuration frames");

    // EtherType 0x88B5 partly or wholly in the empty bytes
    c       = source_command(32'h0A0B_0C0E, {16'h2001, 16'h0db8, 16'hbeef, 80'h6}, env.tag());
    whole   = config_frame(-1, c);
    f       = env.data_frame(slice(whole, 0, 13), "13 bytes, 0xB5 in the empty bytes");
    f.tail  = slice(whole, 13, 64);
    env.send(0, f);
    whole   = config_frame(env.random.below(4096), c);
    lengths = '{14, 16, 17};
    foreach (lengths[i]) begin
      f      = env.data_frame(slice(whole, 0, lengths[i]),
                              $sformatf("tagged, %0d bytes, EtherType in the empty bytes", lengths[i]));
      f.tail = slice(whole, lengths[i], 64);
      env.send(i + 1, f);
    end
    wait_idle("EtherType in the empty bytes");
    source_traffic("sources after frames with the EtherType in the empty bytes");

    // A head beat without eop is full whatever its mty
    c = source_command(32'h0A0B_0C0F, {16'h2001, 16'h0db8, 16'hfee1, 80'h7}, env.tag());
    env.send_long_command(2, c, SQ_OK, -1, 6'd63);
    wait_idle("two-beat command, mty 63 on its first beat");
    c = source_command(32'h0A0B_0C10, {16'h2001, 16'h0db8, 16'hfee2, 80'h8}, env.tag());
    env.send_long_command(3, c, SQ_OK, env.random.below(4096), 6'd63);
    wait_idle("tagged two-beat command, mty 63 on its first beat");
    source_traffic("sources after two-beat commands");
  endtask

  // ===========================================================================
  // Run: source_reset
  // ===========================================================================

  // Path row with an IPv4 peer and one session on it, then its packets,
  // which carry both source addresses
  task automatic row_and_session(int row);
    bench_session s;
    env.plan_row(row, 1);
    env.send_command(0, env.row_command(row), SQ_OK);
    wait_idle("path row");
    s = env.plan_session(env.random.below(PIPE_COUNT), row);
    env.sessions.push_back(s);
    env.send_command(1, add_command(s, env.tag()), SQ_OK);
    wait_idle("session");
    env.send(first_lane(s.pipe), env.downlink_for(s, -1, 0, 30, 0));
    env.send(first_lane(s.pipe), env.downlink_for(s, -1, 1, 30, 1));
    env.send(first_lane(s.pipe), env.uplink_for(s, -1, 0, 30, 0));
    wait_idle("packets of the session");
  endtask

  // Polls with mode 1 from poll_from cycles after the start until done
  // reads 1, which must come no earlier than earliest and by latest
  task automatic wait_march_done(string what, longint start, int poll_from, int earliest,
                                 int latest, output logic [MBIST_BITS-1:0] status);
    while (cycle - start < poll_from)
      @(negedge core_clk);
    do begin
      mbist_access(1, 0, status);
      if (status[2] !== 1'b1 && status[1] !== 1'b1)
        env.fail($sformatf("%s: start reads 0 %0d cycles after the start, march not done",
                           what, tap_capture_cycle - start));
    end while (status[2] !== 1'b1 && tap_capture_cycle - start < latest);
    if (status[2] !== 1'b1)
      env.fail($sformatf("%s: done still 0 %0d cycles after the start", what,
                         tap_capture_cycle - start));
    else if (tap_capture_cycle - start < earliest)
      env.fail($sformatf("%s: done read 1 %0d cycles after the start, before a march of %0d operations",
                         what, tap_capture_cycle - start, MARCH_LENGTH));
    else if (status[1:0] !== 2'b01)
      env.fail($sformatf("%s: status %b once done", what, status[3:0]));
    if (fail_bits(status) !== '0)
      env.fail($sformatf("%s: fail bits %06x on fault-free macros", what, fail_bits(status)));
    env.note($sformatf("%s: done seen %0d cycles after the start", what, tap_capture_cycle - start));
  endtask

  // Both source addresses are 0 after a core reset and after MBIST
  task automatic run_source_reset();
    logic [MBIST_BITS-1:0] status;
    longint                start;
    start_engine();

    // core reset
    env.send_command(0, source_command(32'hC633_6405, {16'h2001, 16'h0db8, 16'h00a5, 80'h7}, env.tag()),
                     SQ_OK);
    wait_idle("source write before a core reset");
    env.note("source_reset: core reset");
    core_reset_pulse(20);
    row_and_session(9);

    // MBIST, then mode 0
    env.send_command(2, source_command(32'hC633_6406, {16'h2001, 16'h0db8, 16'h00a6, 80'h8}, env.tag()),
                     SQ_OK);
    wait_idle("source write before MBIST");
    tap_instruction(IR_MBIST);
    mbist_access(1, 1, status);
    start = tap_update_cycle;
    close_after_mode("source_reset MBIST", start);
    wait_march_done("source_reset MBIST", start, MARCH_CYCLES - 1100, 0, MARCH_CYCLES + POLL_SPAN,
                    status);
    mbist_access(0, 0, status);
    env.model.clear();
    env.model.clear_sources();
    env.release_reservations();
    env.sessions.delete();
    wait_until_first_open("MBIST end", OPEN_TIMEOUT);
    row_and_session(17);
  endtask

  // ===========================================================================
  // Run: mbist_abort
  // ===========================================================================

  // Mode 0 ends a march at once: once the lanes reopen, start reads 0 and a
  // new start runs a whole march
  task automatic run_mbist_abort();
    logic [63:0]           captured;
    logic [MBIST_BITS-1:0] status;
    longint                start;
    int                    abort_after;
    start_engine();
    tap_instruction(IR_MBIST);
    mbist_access(0, 0, status);
    check_idle_status(status, "before the march");

    // March ended by mode 0. A register scan takes about 1,000 cycles, so
    // the abort comes 1,300 cycles or more after the start, and its capture
    // 200 cycles after the start, when the march runs.
    mbist_access(1, 1, status);
    start = tap_update_cycle;
    close_after_mode("mbist_abort first march", start);
    abort_after = env.random.range(1300, 1500);
    wait_cycles(200);
    tap_shift(0, MBIST_BITS, 64'b00, 0, captured);
    while (cycle - start < abort_after)
      @(negedge core_clk);
    tap_update();
    status = captured[MBIST_BITS-1:0];
    if (status[1:0] !== 2'b11)
      env.fail($sformatf("mbist_abort: status %b with the march running, want mode and start 1",
                         status[3:0]));
    env.note($sformatf("mbist_abort: mode 0 %0d cycles after the start", tap_update_cycle - start));
    env.model.clear();
    env.model.clear_sources();
    wait_until_first_open("MBIST abort", OPEN_TIMEOUT);
    mbist_access(0, 0, status);
    if (status[1] !== 1'b0 || status[0] !== 1'b0 || status[3] !== 1'b0)
      env.fail($sformatf("mbist_abort: status %b after the lanes reopened, want start, mode and reset 0",
                         status[3:0]));

    // a new start runs a whole march
    mbist_access(1, 1, status);
    start = tap_update_cycle;
    close_after_mode("mbist_abort second march", start);
    wait_march_done("mbist_abort second march", start, 15000, MARCH_LENGTH, MARCH_CYCLES + POLL_SPAN,
                    status);
    mbist_access(0, 0, status);
    env.model.clear();
    wait_until_first_open("MBIST end", OPEN_TIMEOUT);
    base_config(1);
    env.traffic(5);
    wait_cycles(100);
    env.traffic(0);
    wait_idle("traffic after MBIST");
  endtask

  // ===========================================================================
  // Run: ack_behind_packet
  // ===========================================================================

  // A one-beat source write, then a long packet of class other offered on
  // every cycle: the lane takes one beat a cycle through the whole packet.
  // The acknowledgment then waits for the slot after the packet, longer than
  // the idle sequencer's bound.
  task automatic run_ack_behind_packet();
    bench_frame long_packet;
    int         lengths[$];
    int         lane;
    longint     cycles;
    start_engine();
    env.gapless = 1;
    lengths = '{9000, 4000};
    lengths.push_back(env.random.range(4001, 8999));
    foreach (lengths[i]) begin
      lane = i % LANE_COUNT;
      env.send_command(lane, source_command(32'hC633_6400 + 32'(i), {16'h2001, 16'h0db8, 16'h00c0, 80'(i)},
                                            env.tag()), SQ_OK);
      env.lanes[lane].send_queue[$].ack_bound = 0;
      long_packet = env.data_frame(env.pass_bytes(lengths[i], 16'h0806),
                                   $sformatf("%0d bytes behind a command", lengths[i]));
      env.send(lane, long_packet);
      wait_idle("long packet behind a command");
      if (long_packet.expectation == null) begin
        env.fail("ack_behind_packet: long packet not taken");
        continue;
      end
      cycles = long_packet.last_accept - long_packet.expectation.accept_cycle + 1;
      if (cycles != long_packet.beats())
        env.fail($sformatf("ack_behind_packet: %0d beats of a %0d-byte packet took %0d cycles behind a command",
                           long_packet.beats(), lengths[i], cycles));
      else
        env.note($sformatf("ack_behind_packet: %0d beats of a %0d-byte packet in %0d cycles",
                           long_packet.beats(), lengths[i], cycles));
    end
  endtask

  // ===========================================================================
  // Run: row_write_mark
  // ===========================================================================

  function automatic bench_frame session_frame(bench_session s);
    case (env.random.below(3))
      0:       return env.uplink_for(s, -1, !s.peer_v4, env.random.range(1, 100), env.random.chance(50));
      1:       return env.downlink_for(s, -1, 1, env.random.range(1, 100), env.random.chance(50));
      default: return env.downlink_for(s, -1, 0, env.random.range(1, 100), env.random.chance(50));
    endcase
  endfunction

  // Sixteen sessions of pipe 0 on rows 3 to 43 stream on lane 0 under
  // bursts of tx0_ready low, while lane 2 rewrites rows 51 and 59, which no
  // session names. A write marks only packets of its own row, so every
  // packet leaves translated.
  task automatic run_row_write_mark();
    localparam int ROWS_UNUSED[2] = '{51, 59};
    command_t     list[$];
    int           want[$];
    bench_session group[$];
    int           writes;
    start_engine();

    // rows 3, 11, ..., 59 and sixteen sessions on rows 3 to 43
    list.push_back(source_command(32'hC633_6401, {16'h2001, 16'h0db8, 16'h00aa, 80'h1}, env.tag()));
    want.push_back(SQ_OK);
    for (int r = 3; r < PATH_ROWS; r += 8) begin
      env.plan_row(r, (r / 8) % 2);
      list.push_back(env.row_command(r));
      want.push_back(SQ_OK);
    end
    run_commands(list, want);
    list.delete();
    want.delete();
    for (int k = 0; k < 16; k++) begin
      group.push_back(env.plan_session(0, 3 + 8 * (k % 6)));
      list.push_back(add_command(group[k], env.tag()));
      want.push_back(SQ_OK);
    end
    run_commands(list, want);
    env.sessions = group;

    // bursts of tx0_ready low, with writes of rows 51 and 59 sent so that
    // both reach the table while the lane is stalled
    writes = 0;
    for (int burst = 0; burst < 40; burst++) begin
      int high;
      int low;
      int send_at;
      high    = env.random.range(30, 60);
      low     = env.random.range(5, 80);
      send_at = high + env.random.range(-30, low / 2);
      env.lanes[0].ready_mode = 0;
      for (int t = 0; t < high + low; t++) begin
        if (t == high)
          env.lanes[0].ready_mode = 2;
        if (t == send_at)
          foreach (ROWS_UNUSED[i]) begin
            env.plan_row(ROWS_UNUSED[i], env.random.chance(50));
            env.send_command(2, env.row_command(ROWS_UNUSED[i]), SQ_OK);
            writes++;
          end
        while (env.lanes[0].send_queue.size() < 2)
          env.send(0, session_frame(group[env.random.below(group.size())]));
        @(negedge core_clk);
      end
    end
    env.lanes[0].ready_mode = 0;
    wait_idle("stream across writes of other rows");
    env.note($sformatf("row_write_mark: %0d packets, %0d row writes, %0d marked 0x15",
                       env.lanes[0].packets_out, writes, env.lanes[0].status_count[ST_ROW_NEW]));
  endtask

  // ===========================================================================
  // Run: mbist_held
  // ===========================================================================

  // Waits until the lane has kept rx_ready low for 64 cycles, then the
  // sender withdraws every frame that the lane has not begun to take
  task automatic lane_stop(int l);
    bench_lane ln;
    int        quiet;
    ln    = env.lanes[l];
    quiet = 0;
    while (quiet < 64) begin
      @(negedge core_clk);
      quiet = (rx_ready[l] === 1'b1) ? 0 : quiet + 1;
    end
    ln.send_queue.delete();
    if (ln.current != null && ln.beat == 0) begin
      ln.current    = null;
      ln.presenting = 0;
    end
  endtask

  // Packets that lane 0 holds under tx0_ready low when MBIST starts leave
  // translated once tx0_ready returns, and the march runs after them
  task automatic run_mbist_held();
    localparam int         HELD = 3000;   // mode update to tx0_ready high
    command_t              list[$];
    int                    want[$];
    bench_session          s;
    logic [MBIST_BITS-1:0] status;
    longint                start;
    longint                taken;
    int                    lead;
    bench_lane             ln;
    bench_frame            cut;
    start_engine();
    tap_instruction(IR_MBIST);
    ln = env.lanes[0];

    // one session
    env.plan_row(6, 1);
    list.push_back(source_command(32'hC633_6401, {16'h2001, 16'h0db8, 16'h00aa, 80'h1}, env.tag()));
    want.push_back(SQ_OK);
    list.push_back(env.row_command(6));
    want.push_back(SQ_OK);
    run_commands(list, want);
    s = env.plan_session(0, 6);
    env.sessions.push_back(s);
    env.send_command(1, add_command(s, env.tag()), SQ_OK);
    wait_idle("session");

    // Pass frames of the same beat counts first find whether a one-beat frame
    // must go ahead of the two-beat packets for the lane to stop between
    // packets, holding none in part. The tx0_ready that returns after each
    // trial lets a packet cut there finish.
    lead = -1;
    for (int n = 0; n < 2 && lead < 0; n++) begin
      ln.ready_mode = 2;
      if (n == 1)
        env.send(0, env.data_frame(env.pass_bytes(64, 16'h0806), "one-beat frame ahead"));
      for (int k = 0; k < 24; k++)
        env.send(0, env.data_frame(env.pass_bytes(128, 16'h0806), "two-beat trial frame"));
      lane_stop(0);
      if (ln.current == null)
        lead = n;
      ln.ready_mode = 0;
      wait_idle("trial of the lane's stop");
    end
    if (lead < 0)
      env.fail("mbist_held: lane 0 stops inside a two-beat packet with and without a frame ahead");

    // 24 two-beat packets against tx0_ready low, until the lane stops
    ln.ready_mode = 2;
    taken = ln.rx_beats;
    if (lead == 1)
      env.send(0, env.data_frame(env.pass_bytes(64, 16'h0806), "one-beat frame ahead"));
    for (int k = 0; k < 24; k++)
      if (k % 2 == 0)
        env.send(0, env.uplink_for(s, -1, 0, 20, 0));
      else
        env.send(0, env.downlink_for(s, -1, 1, 10, 0));
    lane_stop(0);
    env.note($sformatf("mbist_held: lane 0 holds %0d packets, %0d beats", ln.expected.size(),
                       ln.rx_beats - taken));
    if (ln.current != null && ln.beat != 0)
      env.fail($sformatf("mbist_held: lane 0 stopped inside a packet, at beat %0d", ln.beat));

    // Lane 1 holds the head of a two-beat pass frame whose second beat comes
    // only after the lanes reopen; the march must not wait for it
    cut = env.data_frame(env.pass_bytes(128, 16'h0806), "two-beat frame cut by the closing");
    cut.latency_check = 0;
    env.lanes[1].gap_percent = 100;
    env.send(1, cut);
    start = cycle;
    while (env.lanes[1].beat == 0 && cycle - start < 200)
      @(negedge core_clk);
    if (env.lanes[1].beat == 0)
      env.fail("mbist_held: lane 1 did not take the head of the cut frame");
    else
      env.note("mbist_held: lane 1 holds the head of a two-beat frame without its second beat");

    // MBIST starts, and tx0_ready returns HELD cycles later. Acknowledgments
    // and held packets may leave on closed lanes, so tx_valid stays free.
    mbist_access(1, 1, status);
    start = tap_update_cycle;
    while (!all_closed() && cycle - start < 64)
      @(negedge core_clk);
    if (cycle - start > MODE_CLOSE)
      env.fail($sformatf("mbist_held: lanes closed %0d cycles after the mode rose", cycle - start));
    while (cycle - start < HELD)
      @(negedge core_clk);
    ln.ready_mode = 0;
    while (ln.expected.size() != 0 && cycle - start < HELD + 500)
      @(negedge core_clk);
    if (ln.expected.size() != 0)
      env.fail($sformatf("mbist_held: %0d held packets still in lane 0 500 cycles after tx0_ready rose",
                         ln.expected.size()));
    wait_march_done("mbist_held", start, HELD + MARCH_CYCLES - 1100, 0, HELD + MARCH_CYCLES + POLL_SPAN,
                    status);

    // mode 0: sweep and open
    mbist_access(0, 0, status);
    env.model.clear();
    env.model.clear_sources();
    env.release_reservations();
    env.sessions.delete();
    wait_until_first_open("MBIST end", OPEN_TIMEOUT);

    // the cut frame's second beat, and the frame leaves unchanged
    env.lanes[1].gap_percent = 0;
    wait_idle("frame cut by the closing");
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================

  task automatic run_one(string name);
    case (name)
      "workload":     run_workload();
      "mbist":        run_mbist();
      "mbist_fault":  run_mbist_fault();
      "resets":       run_resets();
      "config":       run_config();
      "ecc":          run_ecc();
      "backpressure": run_backpressure();
      "onebeat":      run_onebeat();
      "families":     run_families();
      "tap":          run_tap();
      "inflight":     run_inflight();
      "writeback_queue": run_writeback_queue();
      "command_ready":   run_command_ready();
      "stray_beat":        run_stray_beat();
      "config_short":      run_config_short();
      "source_reset":      run_source_reset();
      "mbist_abort":       run_mbist_abort();
      "ack_behind_packet": run_ack_behind_packet();
      "row_write_mark":    run_row_write_mark();
      "mbist_held":        run_mbist_held();
      default:        env.fail($sformatf("no run named %s", name));
    endcase
  endtask

  // Names in a comma-separated list
  function automatic void split_names(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // ===========================================================================
  // Main
  // ===========================================================================

  // A run may name several tests, separated by commas, because sign-off
  // takes twelve runs at most. Each test starts from a new bench state and
  // its own core reset, and the errors add up.
  initial begin
    longint limit;
    string  names[$];
    int     errors;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    split_names(test_name, names);
    #1;
    limit = 0;
    foreach (names[i]) begin
      case (names[i])
        "mbist", "source_reset", "mbist_abort", "mbist_held":
                        limit += 40000;
        default:        limit += 20000;
      endcase
    end

    // The budget in time allows for the TAP's shifts with the core clock held
    fork
      begin
        #(real'(limit) * period_ns + 200000.0 * names.size());
        env.errors++;
        $display("ERROR watchdog: %s still running at cycle %0d", test_name, cycle);
        finish_run();
      end
    join_none
    foreach (names[i]) begin
      if (i > 0) begin
        errors = env.errors;
        env    = new(seed);
        env.errors = errors;
      end
      env.note($sformatf("run %s, seed %0d, clock %0.3f ns", names[i], seed, period_ns));
      run_one(names[i]);
      wait_idle($sformatf("end of %s", names[i]));
    end
    finish_run();
  end

endmodule
