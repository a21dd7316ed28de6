// =============================================================================
// mup_mbist_ctrl_tb.sv  Testbench for the March C- controller
// =============================================================================

module mup_mbist_ctrl_tb;

  import mup_fault_pkg::*;

  localparam int STAGES_OUT = 2;
  localparam int STAGES_IN  = 2;
  localparam int STAGES     = STAGES_OUT + STAGES_IN;
  localparam int OPERATIONS = 20480;
  localparam int START_TO_DONE = OPERATIONS + 1 + STAGES + 4;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic        busy;
  logic        done;
  logic        mbist_valid;
  logic        mbist_write;
  logic [10:0] mbist_addr;
  logic        mbist_data;
  logic        mbist_clear;

  always #5 clk = ~clk;

  mup_mbist_ctrl #(
    .STAGES (STAGES)
  ) u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .mode        (1'b1),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear)
  );

  // ---------------------------------------------------------------------------
  // Broadcast and fail stages
  // ---------------------------------------------------------------------------

  logic [14:0] broadcast [STAGES_OUT + 1];
  logic [2:0]  fail_return [STAGES_IN + 1];
  logic [14:0] at_collar;
  logic [2:0]  collar_fail;
  logic [2:0]  fail;

  assign broadcast[0] = {mbist_valid, mbist_write, mbist_addr, mbist_data, mbist_clear};
  assign at_collar    = broadcast[STAGES_OUT];
  assign fail_return[0] = collar_fail;
  assign fail         = fail_return[STAGES_IN];

  for (genvar s = 0; s < STAGES_OUT; s++) begin : g_out
    always_ff @(posedge clk) begin
      broadcast[s + 1] <= rst_n ? broadcast[s] : '0;
    end
  end

  for (genvar s = 0; s < STAGES_IN; s++) begin : g_in
    always_ff @(posedge clk) begin
      fail_return[s + 1] <= rst_n ? fail_return[s] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // One wrapper of each kind
  // ---------------------------------------------------------------------------

  logic [127:0] rd_way;
  logic [255:0] rd_path;
  logic [38:0]  rd_bank;

  sram_256x128 u_up_way0 (
    .clk (clk), .rst_n (rst_n), .ce (1'b0), .we (1'b0), .addr ('0), .wd ('0), .rd (rd_way),
    .scan_mode (1'b0), .mbist_mode (1'b1), .mbist_valid (at_collar[14]), .mbist_write (at_collar[13]),
    .mbist_addr (at_collar[12:2]), .mbist_data (at_collar[1]), .mbist_clear (at_collar[0]),
    .mbist_fail (collar_fail[0])
  );

  sram_64x256 u_path (
    .clk (clk), .rst_n (rst_n), .ce (1'b0), .we (1'b0), .addr ('0), .wd ('0), .rd (rd_path),
    .scan_mode (1'b0), .mbist_mode (1'b1), .mbist_valid (at_collar[14]), .mbist_write (at_collar[13]),
    .mbist_addr (at_collar[12:2]), .mbist_data (at_collar[1]), .mbist_clear (at_collar[0]),
    .mbist_fail (collar_fail[1])
  );

  sram_2048x39 u_bank1 (
    .clk (clk), .rst_n (rst_n), .ce (1'b0), .we (1'b0), .addr ('0), .wd ('0), .rd (rd_bank),
    .scan_mode (1'b0), .mbist_mode (1'b1), .mbist_valid (at_collar[14]), .mbist_write (at_collar[13]),
    .mbist_addr (at_collar[12:2]), .mbist_data (at_collar[1]), .mbist_clear (at_collar[0]),
    .mbist_fail (collar_fail[2])
  );

  // ---------------------------------------------------------------------------
  // Reference sequence and operation monitor
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic fail_check(input string what);
    $display("FAIL %s at %0t", what, $time);
    errors++;
  endtask

  // Operation n of March C- as {write, address, data}
  function automatic logic [12:0] reference_op(input int n);
    int element_ops [6] = '{2048, 4096, 4096, 4096, 4096, 2048};
    int first = 0;
    int element;
    int offset;
    int address;
    logic write;
    logic data;
    for (element = 0; element < 6; element++) begin
      if (n < first + element_ops[element]) begin
        break;
      end
      first += element_ops[element];
    end
    offset = n - first;
    if ((element == 0) || (element == 5)) begin
      address = offset;
      write   = (element == 0);
      data    = 1'b0;
    end else begin
      address = offset / 2;
      write   = (offset % 2) == 1;
      data    = ((element == 2) || (element == 4)) ^ write;
    end
    if ((element == 3) || (element == 4)) begin
      address = 2047 - address;
    end
    return {write, 11'(address), data};
  endfunction

  int  operations;
  int  cycles;
  bit  cleared;
  bit  counting;

  always @(posedge clk) begin
    if (counting) begin
      cycles++;
    end
    if (mbist_clear) begin
      cleared = 1'b1;
      if (operations != 0) begin
        fail_check("clear after the first operation");
      end
    end
    if (mbist_valid) begin
      if (!cleared) begin
        fail_check("operation before clear");
      end
      if ({mbist_write, mbist_addr, mbist_data} !== reference_op(operations)) begin
        fail_check($sformatf("operation %0d: %b %0d %b", operations, mbist_write, mbist_addr, mbist_data));
      end
      operations++;
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // Runs one march from a start pulse; fail_at_done is the fail vector seen
  // with done, fail_before the one a cycle earlier.
  task automatic run_march(output int length, output logic [2:0] fail_at_done, output logic [2:0] fail_before,
                           input int late_flip);
    operations = 0;
    cleared    = 1'b0;
    cycles     = 0;
    start      = 1'b1;
    counting   = 1'b1;
    tick();
    start = 1'b0;
    if (!busy || done) begin
      fail_check("busy or done after start");
    end
    while (!done) begin
      fail_before = fail;
      if (late_flip >= 0 && operations == late_flip) begin
        flip_macro   = 21;
        flip_address = 2047;
        flip_mask    = 256'h1;
        flip_request = 1'b1;
      end
      if (operations == 100) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      tick();
      if (cycles > 30000) begin
        fail_check("no done");
        break;
      end
    end
    counting     = 1'b0;
    length       = cycles;
    fail_at_done = fail;
    if (busy) begin
      fail_check("busy with done");
    end
    if (operations != OPERATIONS) begin
      fail_check($sformatf("%0d operations", operations));
    end
  endtask

  int         length;
  logic [2:0] fail_at_done;
  logic [2:0] fail_before;

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    tick();
    if (busy || done || mbist_valid) begin
      fail_check("state after reset");
    end

    // Clean run, with a start pulse while busy that must be ignored
    run_march(length, fail_at_done, fail_before, -1);
    $display("start to done %0d cycles, %0d operations", length, OPERATIONS);
    if (length != START_TO_DONE) begin
      fail_check($sformatf("start to done %0d, expected %0d", length, START_TO_DONE));
    end
    if (fail_at_done !== 3'b000) begin
      fail_check("fail on fault-free macros");
    end
    repeat (20) tick();
    if (!done || busy || mbist_valid) begin
      fail_check("done not sticky");
    end

    // Stuck cells in each macro
    for (int m = 0; m < 3; m++) begin
      stuck_macro   = (m == 0) ? 0 : (m == 1) ? 4 : 21;
      stuck_address = (m == 0) ? 200 : (m == 1) ? 63 : 1500;
      stuck_bit     = 7;
      run_march(length, fail_at_done, fail_before, -1);
      if (fail_at_done !== 3'(1 << m)) begin
        fail_check($sformatf("stuck cell in macro %0d gives fail %b", stuck_macro, fail_at_done));
      end
    end
    stuck_macro = -1;

    // An upset seen only by the last read must reach fail before done
    run_march(length, fail_at_done, fail_before, OPERATIONS - 20);
    if ((fail_at_done !== 3'b100) || (fail_before !== 3'b100)) begin
      fail_check($sformatf("last read upset: fail %b at done, %b before", fail_at_done, fail_before));
    end

    // Reset in the middle of a march
    operations = 0;
    cleared    = 1'b0;
    start      = 1'b1;
    tick();
    start = 1'b0;
    repeat (500) tick();
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    tick();
    if (busy || done || mbist_valid) begin
      fail_check("reset during a march");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
