// =============================================================================
// gate_engine_tb.sv     Scan shift and reset runs on the engine netlist
// =============================================================================

module gate_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real    TCK_HALF_NS = 10.0;
  localparam int     CHAINS      = 24;
  localparam int     PIPES       = 4;
  localparam longint RESET_REACH = 8;      // core_rst_n falling to every port at its reset value
  localparam int     RESET_HOLD  = 40;
  localparam longint RESET_OPEN  = 2500;   // core_rst_n rising to every lane open

  localparam logic [3:0] IR_SCAN = 4'b0010;

  real    period_ns;
  string  test_name;
  longint cycle = 0;
  int     errors = 0;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic rx0_valid, rx0_ready, rx0_sop, rx0_eop;
  logic rx1_valid, rx1_ready, rx1_sop, rx1_eop;
  logic rx2_valid, rx2_ready, rx2_sop, rx2_eop;
  logic rx3_valid, rx3_ready, rx3_sop, rx3_eop;
  logic [5:0]   rx0_mty, rx1_mty, rx2_mty, rx3_mty;
  logic [511:0] rx0_data, rx1_data, rx2_data, rx3_data;
  logic [63:0]  rx0_side, rx1_side, rx2_side, rx3_side;

  logic tx0_valid, tx0_ready, tx0_sop, tx0_eop;
  logic tx1_valid, tx1_ready, tx1_sop, tx1_eop;
  logic tx2_valid, tx2_ready, tx2_sop, tx2_eop;
  logic tx3_valid, tx3_ready, tx3_sop, tx3_eop;
  logic [5:0]   tx0_mty, tx1_mty, tx2_mty, tx3_mty;
  logic [511:0] tx0_data, tx1_data, tx2_data, tx3_data;
  logic [63:0]  tx0_side, tx1_side, tx2_side, tx3_side;

  mup_engine dut (.*);

  initial begin
    {rx0_valid, rx0_sop, rx0_eop, rx0_mty, rx0_data, rx0_side} = '0;
    {rx1_valid, rx1_sop, rx1_eop, rx1_mty, rx1_data, rx1_side} = '0;
    {rx2_valid, rx2_sop, rx2_eop, rx2_mty, rx2_data, rx2_side} = '0;
    {rx3_valid, rx3_sop, rx3_eop, rx3_mty, rx3_data, rx3_side} = '0;
    {tx0_ready, tx1_ready, tx2_ready, tx3_ready} = '1;
    core_rst_n = 1'b0;
    trst_n     = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
  end

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cycle++;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // ===========================================================================
  // TAP
  // ===========================================================================

  // TMS and TDI change at the falling edge of TCK, and TDO is read just
  // before the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS - 1.0);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  // From Test-Logic-Reset through Shift-IR and Update-IR to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    logic       out;
    logic [3:0] captured;
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0001) begin
      $display("ERROR TAP: IR capture %b, want 0001", captured);
      errors++;
    end
  endtask

  // ===========================================================================
  // Run: scan
  // ===========================================================================

  // Every chain takes its own pseudo-random stream. Each cycle the stream
  // bits are applied at the falling edge and scan_out is read a quarter
  // period later, after the lockup latches have opened, so row m of the
  // record holds scan_in of cycle m and scan_out of cycle m.
  task automatic run_scan();
    int          cycles;
    int          record;
    string       path;
    logic [31:0] stream [CHAINS];
    if (!$value$plusargs("shift_cycles=%d", cycles))
      cycles = 4600;
    if (!$value$plusargs("record=%s", path))
      path = "scan_record.txt";
    record = $fopen(path, "w");
    for (int k = 0; k < CHAINS; k++)
      stream[k] = 32'h9E37_79B9 * 32'(2 * k + 1);

    repeat (4) @(negedge core_clk);
    trst_n = 1'b1;
    tap_instruction(IR_SCAN);

    // scan_mode crosses a two-flop synchronizer on core_clk
    repeat (4) @(negedge core_clk);
    if ({dut.u_pipe0.scan_mode, dut.u_pipe1.scan_mode,
         dut.u_pipe2.scan_mode, dut.u_pipe3.scan_mode} !== 4'b1111) begin
      $display("ERROR scan: scan_mode did not reach every pipe after the SCAN instruction");
      errors++;
    end
    scan_en = 1'b1;
    for (int m = 0; m < cycles; m++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        stream[k] ^= stream[k] << 13;
        stream[k] ^= stream[k] >> 17;
        stream[k] ^= stream[k] << 5;
        scan_in[k] = stream[k][0];
      end
      #(period_ns / 4.0);
      $fwrite(record, "%b %b\n", scan_in, scan_out);
    end
    $fclose(record);
    $display("scan: %0d shift cycles recorded in %s", cycles, path);
  endtask

  // ===========================================================================
  // Run: reset
  // ===========================================================================

  // Control outputs of the engine and of every pipe, sampled a quarter
  // period before each rising edge. Data buses, whose reset value is
  // undefined, and scan_out, which carries the last flop of each chain, are
  // left out.
  localparam int CONTROLS = 17 + PIPES * 9;

  function automatic logic [CONTROLS-1:0] controls();
    return {rx0_ready, rx1_ready, rx2_ready, rx3_ready,
            tx0_valid, tx1_valid, tx2_valid, tx3_valid,
            tx0_sop, tx1_sop, tx2_sop, tx3_sop,
            tx0_eop, tx1_eop, tx2_eop, tx3_eop, tdo,
            dut.u_pipe0.core_rst_done, dut.u_pipe0.cfg_req_valid, dut.u_pipe0.cfg_req_last,
            dut.u_pipe0.tbl_wr_done, dut.u_pipe0.mbist_fail,
            dut.u_pipe1.core_rst_done, dut.u_pipe1.cfg_req_valid, dut.u_pipe1.cfg_req_last,
            dut.u_pipe1.tbl_wr_done, dut.u_pipe1.mbist_fail,
            dut.u_pipe2.core_rst_done, dut.u_pipe2.cfg_req_valid, dut.u_pipe2.cfg_req_last,
            dut.u_pipe2.tbl_wr_done, dut.u_pipe2.mbist_fail,
            dut.u_pipe3.core_rst_done, dut.u_pipe3.cfg_req_valid, dut.u_pipe3.cfg_req_last,
            dut.u_pipe3.tbl_wr_done, dut.u_pipe3.mbist_fail};
  endfunction

  function automatic string control_name(int index);
    string engine [17];
    string pipe [9];
    int    bit_index;
    engine = '{"rx0_ready", "rx1_ready", "rx2_ready", "rx3_ready",
               "tx0_valid", "tx1_valid", "tx2_valid", "tx3_valid",
               "tx0_sop", "tx1_sop", "tx2_sop", "tx3_sop",
               "tx0_eop", "tx1_eop", "tx2_eop", "tx3_eop", "tdo"};
    pipe = '{"core_rst_done", "cfg_req_valid", "cfg_req_last", "tbl_wr_done",
             "mbist_fail[4]", "mbist_fail[3]", "mbist_fail[2]", "mbist_fail[1]", "mbist_fail[0]"};
    bit_index = CONTROLS - 1 - index;
    if (bit_index < 17)
      return engine[bit_index];
    return $sformatf("u_pipe%0d.%s", (bit_index - 17) / 9, pipe[(bit_index - 17) % 9]);
  endfunction

  task automatic run_reset();
    int                  run_cycles;
    int                  unknown_samples;
    int                  checked_samples;
    int                  scan_unknown;
    longint              release_cycle;
    longint              open_cycle;
    logic [CONTROLS-1:0] sample;
    bit [CONTROLS-1:0]   reported;
    string               fault;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;

    // A pipe whose reset input is unknown, for the negative run
    if ($value$plusargs("reset_fault=%s", fault)) begin
      $display("reset: u_pipe1.core_rst_n forced unknown");
      force dut.u_pipe1.core_rst_n = 1'bx;
    end

    unknown_samples = 0;
    checked_samples = 0;
    reported        = '0;
    open_cycle      = -1;
    release_cycle   = -1;
    fork
      begin
        repeat (RESET_HOLD) @(negedge core_clk);
        trst_n        = 1'b1;
        core_rst_n    = 1'b1;
        release_cycle = cycle;
      end
      begin
        repeat (RESET_HOLD + run_cycles) begin
          @(negedge core_clk);
          #(period_ns / 4.0);
          if (cycle < RESET_REACH)
            continue;
          sample = controls();
          checked_samples++;
          for (int i = 0; i < CONTROLS; i++) begin
            if ($isunknown(sample[CONTROLS-1-i]) && !reported[i]) begin
              $display("ERROR reset: %s is %b at cycle %0d", control_name(i), sample[CONTROLS-1-i],
                       cycle);
              reported[i] = 1'b1;
            end
          end
          if ($isunknown(sample))
            unknown_samples++;
          if (open_cycle < 0 && release_cycle >= 0
              && {rx0_ready, rx1_ready, rx2_ready, rx3_ready} === 4'b1111)
            open_cycle = cycle - release_cycle;
        end
      end
    join

    scan_unknown = 0;
    for (int k = 0; k < CHAINS; k++)
      scan_unknown += $isunknown(scan_out[k]);
    errors += $countones(reported);
    if (longint'(run_cycles) > RESET_OPEN && (open_cycle < 0 || open_cycle > RESET_OPEN)) begin
      $display("ERROR reset: lanes not open %0d cycles after the reset", RESET_OPEN);
      errors++;
    end
    $display("FIGURE reset_controls_checked %0d", CONTROLS);
    $display("FIGURE reset_cycles_checked %0d", checked_samples);
    $display("FIGURE reset_unknown_controls %0d", $countones(reported));
    $display("FIGURE reset_unknown_samples %0d", unknown_samples);
    $display("FIGURE reset_scan_out_unknown_bits %0d", scan_unknown);
    if (open_cycle >= 0)
      $display("FIGURE reset_lanes_open_cycles %0d", open_cycle);
    if (errors == 0)
      $display("GATE reset PASS");
    else
      $display("GATE reset FAIL %0d control outputs unknown after the reset reached them, %0d errors",
               $countones(reported), errors);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    #1;
    case (test_name)
      "scan":  run_scan();
      "reset": run_reset();
      default: begin
        $display("ERROR no run named %s", test_name);
        errors++;
      end
    endcase
    if (errors != 0)
      $error("%0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
