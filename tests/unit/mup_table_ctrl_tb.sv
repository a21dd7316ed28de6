// =============================================================================
// mup_table_ctrl_tb.sv  Unit testbench of the table write control
// =============================================================================

module mup_table_ctrl_tb;

  import mup_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic             tbl_wr_valid = 1'b0;
  logic             tbl_wr_cmd = 1'b0;
  logic [63:0]      tbl_wr_data = '0;
  logic             tbl_wr_done;
  logic             mbist_mode = 1'b0;
  logic             tw_go;
  logic [1:0]       tw_target;
  logic             tw_way;
  logic [7:0]       tw_index;
  logic [255:0]     tw_code;
  logic [LANES-1:0] tw_free = '1;

  // The first lane busy, any others free
  localparam logic [LANES-1:0] FIRST_BUSY = {LANES{1'b1}} << 1;
  logic             tw_hold;
  logic             sweep;
  logic [31:0]      src_v4;
  logic [127:0]     src_v6;
  logic             lanes_open;

  mup_table_ctrl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tbl_wr_valid (tbl_wr_valid),
    .tbl_wr_cmd   (tbl_wr_cmd),
    .tbl_wr_data  (tbl_wr_data),
    .tbl_wr_done  (tbl_wr_done),
    .mbist_mode   (mbist_mode),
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
  // Monitors
  // ---------------------------------------------------------------------------

  int errors = 0;
  int dones = 0;
  int goes = 0;
  int sweep_goes = 0;
  int next_sweep_index = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      dones += int'(tbl_wr_done);
      goes  += int'(tw_go);
      if (tw_go && !(&tw_free)) begin
        $display("ERROR go without both lanes free");
        errors++;
      end
      if (tw_go && sweep) begin
        if (tw_index != next_sweep_index[7:0] || tw_code != '0) begin
          $display("ERROR sweep step %0d at index %0d", next_sweep_index, tw_index);
          errors++;
        end
        next_sweep_index++;
        sweep_goes++;
      end
    end
  end

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  task automatic send(input logic command, input logic [63:0] data);
    @(negedge clk);
    tbl_wr_valid = 1'b1;
    tbl_wr_cmd   = command;
    tbl_wr_data  = data;
    @(negedge clk);
    tbl_wr_valid = 1'b0;
    tbl_wr_cmd   = 1'b0;
  endtask

  function automatic logic [63:0] command_word(input logic [3:0] operation, input logic way,
                                               input logic [7:0] index);
    return {operation, way, 3'b0, index, 48'b0};
  endfunction

  task automatic wait_done(input int limit, input string text);
    int cycles;
    cycles = 0;
    while (!tbl_wr_done && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    check(tbl_wr_done, text);
    @(negedge clk);
    check(!tbl_wr_done, {text, ": done longer than a cycle"});
  endtask

  localparam logic [63:0] WORD0 = 64'h0101_0202_0303_0404;
  localparam logic [63:0] WORD1 = 64'h1111_2222_3333_4444;
  localparam logic [63:0] WORD2 = 64'haaaa_bbbb_cccc_dddd;
  localparam logic [63:0] WORD3 = 64'hf0f0_e1e1_d2d2_c3c3;

  int commands = 0;
  int goes_before;

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    repeat (3) @(negedge clk);
    check(lanes_open == 1'b0 && tbl_wr_done == 1'b0, "outputs in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(lanes_open == 1'b0 && tw_hold == 1'b0 && sweep == 1'b0, "closed and idle after reset");

    // Uplink entry waits for every lane
    send(1'b0, WORD0);
    send(1'b0, WORD1);
    tw_free = FIRST_BUSY;
    goes_before = goes;
    send(1'b1, command_word(TW_UPLINK, 1'b1, 8'h33));
    commands++;
    check(tw_target == TW_UPLINK[1:0] && tw_way && tw_index == 8'h33, "uplink command decode");
    check(tw_code[127:0] == {WORD1, WORD0}, "entry staging order");
    check(!tw_hold, "no hold on the write's first edge");
    repeat (2) @(negedge clk);
    check(tw_hold, "hold after two edges without a free one");
    repeat (3) @(negedge clk);
    check(goes == goes_before, "go with one lane busy");
    tw_free = '1;
    wait_done(4, "uplink entry done");
    check(goes == goes_before + 1 && tw_target == '0 && !tw_hold, "one go for the entry");

    // Downlink entry with every lane free
    send(1'b0, WORD2);
    send(1'b0, WORD3);
    send(1'b1, command_word(TW_DOWNLINK, 1'b0, 8'h07));
    commands++;
    wait_done(4, "downlink entry done");

    // Path row from four words
    send(1'b0, WORD0);
    send(1'b0, WORD1);
    send(1'b0, WORD2);
    send(1'b0, WORD3);
    tw_free = FIRST_BUSY;
    send(1'b1, command_word(TW_PATH, 1'b0, 8'd42));
    commands++;
    check(tw_target == TW_PATH[1:0] && tw_index == 8'd42, "path command decode");
    check(tw_code == {WORD3, WORD2, WORD1, WORD0}, "row staging order");
    tw_free = '1;
    wait_done(4, "path row done");

    // Source addresses at once
    send(1'b0, WORD0);
    send(1'b0, WORD1);
    send(1'b0, {32'h0, 32'hc0a8_0001});
    goes_before = goes;
    send(1'b1, command_word(TW_SOURCE, 1'b0, 8'd0));
    commands++;
    check(tbl_wr_done, "source done at once");
    check(src_v6 == {WORD1, WORD0} && src_v4 == 32'hc0a8_0001, "source addresses");
    check(goes == goes_before, "no table write for source addresses");

    // Open and close
    send(1'b1, command_word(TW_OPEN, 1'b0, 8'd0));
    commands++;
    check(lanes_open, "open");
    send(1'b1, command_word(TW_CLOSE, 1'b0, 8'd0));
    commands++;
    check(!lanes_open, "close");
    send(1'b1, command_word(TW_OPEN, 1'b0, 8'd0));
    commands++;

    // Sweep with lanes busy now and then
    send(1'b0, WORD3);
    send(1'b1, command_word(TW_SWEEP, 1'b0, 8'd99));
    commands++;
    check(sweep && !lanes_open && tw_code == '0, "sweep starts closed with a zero word");
    for (int i = 0; i < 600 && sweep; i++) begin
      tw_free = LANES'({($urandom_range(0, 4) != 0), ($urandom_range(0, 4) != 0)});
      @(negedge clk);
      if (tbl_wr_done) begin
        check(sweep_goes == 256, "sweep done before its last write");
      end
    end
    tw_free = '1;
    repeat (2) @(negedge clk);
    check(!sweep && sweep_goes == 256, "sweep of 256 writes");
    check(!lanes_open, "closed after the sweep");
    check(src_v6 == '0 && src_v4 == '0, "source addresses cleared by the sweep");

    // Test mode closes the lanes until the next open
    send(1'b1, command_word(TW_OPEN, 1'b0, 8'd0));
    commands++;
    check(lanes_open, "open after the sweep");
    mbist_mode = 1'b1;
    #1;
    check(!lanes_open, "closed during test mode");
    repeat (3) @(negedge clk);
    mbist_mode = 1'b0;
    repeat (2) @(negedge clk);
    check(!lanes_open, "closed after test mode");
    send(1'b1, command_word(TW_OPEN, 1'b0, 8'd0));
    commands++;
    check(lanes_open, "open again");

    // Unknown operation still completes
    send(1'b1, command_word(4'd0, 1'b0, 8'd0));
    commands++;

    repeat (3) @(negedge clk);
    check(dones == commands, $sformatf("%0d completions for %0d commands", dones, commands));

    // Reset clears the source addresses
    send(1'b0, WORD2);
    send(1'b0, WORD3);
    send(1'b0, {32'h0, 32'h0a00_0001});
    send(1'b1, command_word(TW_SOURCE, 1'b0, 8'd0));
    check(src_v6 == {WORD3, WORD2} && src_v4 == 32'h0a00_0001, "source addresses before the reset");
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(src_v6 == '0 && src_v4 == '0, "source addresses cleared by the reset");
    check(!lanes_open && !sweep && tw_target == '0, "closed and idle after the second reset");
    if (errors == 0) begin
      $display("BENCH PASS (%0d commands)", commands);
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
