// =============================================================================
// mup_lookup_tb.sv      Unit testbench of the table lookup
// =============================================================================

module mup_lookup_tb;

  import mup_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         stall = 1'b0;
  logic         lk_valid = 1'b0;
  logic         lk_dir = 1'b0;
  logic [7:0]   lk_idx0 = '0;
  logic [7:0]   lk_idx1 = '0;
  logic [31:0]  lk_id = '0;
  logic [15:0]  lk_fp = '0;
  logic [127:0] lk_peer = '0;
  logic [63:0]  lk_locator = '0;
  logic         lk_family_v4 = 1'b0;

  logic         lr_valid;
  logic         lr_hit;
  logic [7:0]   lr_status;
  logic [31:0]  lr_other_id;
  logic [5:0]   lr_qfi;
  logic [63:0]  lr_locator;
  logic [15:0]  lr_function;
  logic [127:0] lr_peer;
  logic         lr_peer_v4;
  logic         wb_hold;

  logic         tw_pending = 1'b0;
  logic         tw_go;
  logic [1:0]   tw_target = '0;
  logic         tw_way = 1'b0;
  logic [7:0]   tw_index = '0;
  logic [255:0] tw_code = '0;
  logic         sweep = 1'b0;
  logic         tw_free;
  logic [4:0]   mbist_fail;

  assign tw_go = tw_pending & tw_free;

  mup_lookup dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .lk_valid     (lk_valid),
    .lk_dir       (lk_dir),
    .lk_idx0      (lk_idx0),
    .lk_idx1      (lk_idx1),
    .lk_id        (lk_id),
    .lk_fp        (lk_fp),
    .lk_peer      (lk_peer),
    .lk_locator   (lk_locator),
    .lk_family_v4 (lk_family_v4),
    .lr_valid     (lr_valid),
    .lr_hit       (lr_hit),
    .lr_status    (lr_status),
    .lr_other_id  (lr_other_id),
    .lr_qfi       (lr_qfi),
    .lr_locator   (lr_locator),
    .lr_function  (lr_function),
    .lr_peer      (lr_peer),
    .lr_peer_v4   (lr_peer_v4),
    .wb_hold      (wb_hold),
    .tw_go        (tw_go),
    .tw_target    (tw_target),
    .tw_way       (tw_way),
    .tw_index     (tw_index),
    .tw_code      (tw_code),
    .sweep        (sweep),
    .tw_free      (tw_free),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .mbist_mode   (1'b0),
    .mbist_valid  (1'b0),
    .mbist_write  (1'b0),
    .mbist_addr   (11'd0),
    .mbist_data   (1'b0),
    .mbist_clear  (1'b0),
    .mbist_fail   (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Codeword helpers
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] encode(input logic [56:0] data);
    logic [6:0] check;
    int position;
    check    = '0;
    position = 2;
    for (int j = 0; j < 57; j++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < 6; i++) begin
        if (position[i]) begin
          check[i] ^= data[j];
        end
      end
    end
    check[6] = ^data ^ ^check[5:0];
    return {check, data};
  endfunction

  function automatic logic [127:0] entry_word(input logic [113:0] entry);
    logic [63:0]  code0;
    logic [63:0]  code1;
    logic [127:0] word;
    code0 = encode(entry[56:0]);
    code1 = encode(entry[113:57]);
    for (int b = 0; b < 64; b++) begin
      word[2*b]   = code0[b];
      word[2*b+1] = code1[b];
    end
    return word;
  endfunction

  function automatic logic [255:0] row_word(input logic [227:0] row);
    logic [63:0]  code;
    logic [255:0] word;
    for (int k = 0; k < 4; k++) begin
      code = encode(row[57*k +: 57]);
      for (int b = 0; b < 64; b++) begin
        word[4*b+k] = code[b];
      end
    end
    return word;
  endfunction

  function automatic logic [113:0] entry(input logic [31:0] id, input logic [15:0] fp, input logic [5:0] row,
                                         input logic [31:0] other, input logic [5:0] qfi);
    return {21'b0, qfi, other, row, fp, id, 1'b1};
  endfunction

  function automatic logic [227:0] path_row(input logic [127:0] peer, input logic [63:0] locator,
                                            input logic [15:0] function_code, input logic peer_v4);
    return {18'b0, peer_v4, function_code, locator, peer, 1'b1};
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer writes
  // ---------------------------------------------------------------------------

  task automatic table_write(input logic [1:0] target, input logic way, input logic [7:0] index,
                             input logic [255:0] code);
    @(negedge clk);
    tw_target  = target;
    tw_way     = way;
    tw_index   = index;
    tw_code    = code;
    tw_pending = 1'b1;
    @(posedge clk);
    while (!tw_go) begin
      @(posedge clk);
    end
    #1;
    tw_pending = 1'b0;
    tw_target  = '0;
    @(negedge clk);
  endtask

  task automatic sweep_tables();
    tw_code    = '0;
    sweep      = 1'b1;
    tw_pending = 1'b1;
    for (int i = 0; i < 256; i++) begin
      tw_index = i[7:0];
      @(posedge clk);
      while (!tw_go) begin
        @(posedge clk);
      end
      #1;
    end
    tw_pending = 1'b0;
    sweep      = 1'b0;
    @(negedge clk);
  endtask

  task automatic write_entry(input logic downlink, input logic way, input logic [7:0] index,
                             input logic [127:0] word);
    table_write(downlink ? TW_DOWNLINK[1:0] : TW_UPLINK[1:0], way, index, {128'b0, word});
  endtask

  task automatic write_row(input logic [5:0] row, input logic [255:0] word);
    table_write(TW_PATH[1:0], 1'b0, {2'b00, row}, word);
  endtask

  // ---------------------------------------------------------------------------
  // Requests and expected results
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [7:0]   status;
    logic [31:0]  other;
    logic [5:0]   qfi;
    logic [127:0] peer;
    logic [63:0]  locator;
    logic [15:0]  function_code;
  } result_t;

  result_t expected [$];
  int      errors = 0;
  int      checked = 0;

  task automatic request(input logic downlink, input logic [7:0] index0, input logic [7:0] index1,
                         input logic [31:0] id, input logic [15:0] fp, input logic [127:0] peer,
                         input logic [63:0] locator, input logic family_v4, input result_t result);
    while (stall) begin
      @(negedge clk);
    end
    lk_valid     = 1'b1;
    lk_dir       = downlink;
    lk_idx0      = index0;
    lk_idx1      = index1;
    lk_id        = id;
    lk_fp        = fp;
    lk_peer      = peer;
    lk_locator   = locator;
    lk_family_v4 = family_v4;
    expected.push_back(result);
    @(negedge clk);
    lk_valid = 1'b0;
  endtask

  function automatic result_t miss(input logic [7:0] status);
    result_t result;
    result        = '{default: '0};
    result.status = status;
    return result;
  endfunction

  function automatic result_t hit(input logic [7:0] status, input logic [31:0] other, input logic [5:0] qfi,
                                  input logic [127:0] peer, input logic [63:0] locator,
                                  input logic [15:0] function_code);
    result_t result;
    result.status        = status;
    result.other         = other;
    result.qfi           = qfi;
    result.peer          = peer;
    result.locator       = locator;
    result.function_code = function_code;
    return result;
  endfunction

  // Result check
  always @(posedge clk) begin
    if (rst_n && lr_valid && !stall) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result, status %02h", lr_status);
        errors++;
      end else begin
        result_t want;
        want = expected.pop_front();
        checked++;
        if (lr_status !== want.status) begin
          $display("ERROR result %0d status %02h, expected %02h", checked, lr_status, want.status);
          errors++;
        end else if (lr_hit !== (want.status == ST_UPLINK || want.status == ST_DOWNLINK)) begin
          $display("ERROR result %0d hit flag %b with status %02h", checked, lr_hit, lr_status);
          errors++;
        end else if (lr_hit && (lr_other_id !== want.other || lr_qfi !== want.qfi || lr_peer !== want.peer
                     || lr_locator !== want.locator || lr_function !== want.function_code)) begin
          $display("ERROR result %0d fields other %h qfi %h peer %h locator %h", checked, lr_other_id,
                   lr_qfi, lr_peer, lr_locator);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back monitor
  // ---------------------------------------------------------------------------

  // Writes that the sequencer did not start are write-backs
  int           backs = 0;
  int           back_macro;
  logic [7:0]   back_address;
  logic [255:0] back_data;

  always @(posedge clk) begin
    if (rst_n && !tw_go) begin
      if (dut.u_up_way0.ce && dut.u_up_way0.we) begin
        backs++; back_macro = 0; back_address = dut.u_up_way0.addr; back_data = {128'b0, dut.u_up_way0.wd};
      end
      if (dut.u_up_way1.ce && dut.u_up_way1.we) begin
        backs++; back_macro = 1; back_address = dut.u_up_way1.addr; back_data = {128'b0, dut.u_up_way1.wd};
      end
      if (dut.u_dn_way0.ce && dut.u_dn_way0.we) begin
        backs++; back_macro = 2; back_address = dut.u_dn_way0.addr; back_data = {128'b0, dut.u_dn_way0.wd};
      end
      if (dut.u_dn_way1.ce && dut.u_dn_way1.we) begin
        backs++; back_macro = 3; back_address = dut.u_dn_way1.addr; back_data = {128'b0, dut.u_dn_way1.wd};
      end
      if (dut.u_path.ce && dut.u_path.we) begin
        backs++; back_macro = 4; back_address = {2'b00, dut.u_path.addr}; back_data = dut.u_path.wd;
      end
    end
  end

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $display("ERROR %s", text);
      errors++;
    end
  endtask

  task automatic drain();
    repeat (12) @(negedge clk);
    check(expected.size() == 0, "results missing");
  endtask

  task automatic expect_back(input int macro, input logic [7:0] address, input logic [255:0] data,
                             input string text);
    int backs_before;
    backs_before = backs;
    repeat (40) begin
      @(negedge clk);
      if (backs != backs_before) begin
        break;
      end
    end
    check(backs == backs_before + 1 && back_macro == macro && back_address == address && back_data == data, text);
  endtask

  // ---------------------------------------------------------------------------
  // Test data
  // ---------------------------------------------------------------------------

  localparam logic [127:0] PEER_A    = 128'h2001_0db8_0000_0000_0000_0000_0000_00a1;
  localparam logic [127:0] PEER_B    = 128'h0000_0000_0000_0000_0000_ffff_0a00_0002;
  localparam logic [127:0] PEER_C    = 128'h2001_0db8_0000_0000_0000_0000_0000_00c3;
  localparam logic [63:0]  LOCATOR_A = 64'hfc00_0001_0000_0000;
  localparam logic [63:0]  LOCATOR_B = 64'hfc00_0002_0000_0000;
  localparam logic [15:0]  FUNCTION  = 16'h0044;
  localparam logic [31:0]  TEID      = 32'h1234_5678;
  localparam logic [31:0]  ARGUMENT  = 32'h9abc_def0;

  logic [127:0] word;
  logic [255:0] row;
  logic [255:0] flipped;
  int           backs_before;

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Sweep to zero codewords
    sweep_tables();

    // Path rows and entries
    write_row(6'd5, row_word(path_row(PEER_A, LOCATOR_A, FUNCTION, 1'b0)));
    write_row(6'd6, row_word(path_row(PEER_B, LOCATOR_B, FUNCTION, 1'b1)));
    write_row(6'd7, row_word(path_row(PEER_C, LOCATOR_A, FUNCTION, 1'b0)));
    write_entry(1'b0, 1'b0, 8'd10, entry_word(entry(TEID, 16'h1111, 6'd5, ARGUMENT, 6'd9)));
    write_entry(1'b1, 1'b1, 8'd40, entry_word(entry(ARGUMENT, 16'h2222, 6'd6, TEID, 6'd9)));

    // Colliding ids, told apart by the fingerprint
    write_entry(1'b0, 1'b0, 8'd11, entry_word(entry(TEID, 16'h3333, 6'd5, 32'hA1, 6'd1)));
    write_entry(1'b0, 1'b1, 8'd21, entry_word(entry(TEID, 16'h4444, 6'd6, 32'hA2, 6'd2)));

    // Uplink hit, miss and confirm failure
    request(1'b0, 8'd10, 8'd20, TEID, 16'h1111, PEER_A, '0, 1'b0,
            hit(ST_UPLINK, ARGUMENT, 6'd9, PEER_A, LOCATOR_A, FUNCTION));
    request(1'b0, 8'd10, 8'd20, TEID, 16'h1112, PEER_A, '0, 1'b0, miss(ST_MISS));
    request(1'b0, 8'd10, 8'd20, TEID, 16'h1111, PEER_C, '0, 1'b0, miss(ST_CONFIRM));
    request(1'b0, 8'd11, 8'd21, TEID, 16'h4444, PEER_B, '0, 1'b0,
            hit(ST_UPLINK, 32'hA2, 6'd2, PEER_B, LOCATOR_B, FUNCTION));
    request(1'b0, 8'd11, 8'd21, TEID, 16'h3333, PEER_A, '0, 1'b0,
            hit(ST_UPLINK, 32'hA1, 6'd1, PEER_A, LOCATOR_A, FUNCTION));

    // Downlink hit, family and locator checks
    request(1'b1, 8'd41, 8'd40, ARGUMENT, 16'h2222, '0, LOCATOR_B, 1'b1,
            hit(ST_DOWNLINK, TEID, 6'd9, PEER_B, LOCATOR_B, FUNCTION));
    request(1'b1, 8'd41, 8'd40, ARGUMENT, 16'h2222, '0, LOCATOR_B, 1'b0, miss(ST_FAMILY));
    request(1'b1, 8'd41, 8'd40, ARGUMENT, 16'h2222, '0, LOCATOR_A, 1'b1, miss(ST_CONFIRM));
    request(1'b1, 8'd10, 8'd40, TEID, 16'h1111, '0, LOCATOR_A, 1'b1, miss(ST_MISS));
    drain();
    check(backs == 0, "write-back without an error");

    // Single errors in each codeword of an uplink entry, way 0 and way 1
    word = entry_word(entry(TEID, 16'h5555, 6'd5, 32'hB1, 6'd3));
    for (int way = 0; way < 2; way++) begin
      for (int bit_index = 0; bit_index < 128; bit_index += 37) begin
        write_entry(1'b0, way[0], 8'd30, word ^ (128'd1 << bit_index));
        request(1'b0, 8'd30, 8'd30, TEID, 16'h5555, PEER_A, '0, 1'b0,
                hit(ST_UPLINK, 32'hB1, 6'd3, PEER_A, LOCATOR_A, FUNCTION));
        expect_back(way, 8'd30, {128'b0, word}, $sformatf("entry write-back, way %0d bit %0d", way, bit_index));
        backs_before = backs;
        request(1'b0, 8'd30, 8'd30, TEID, 16'h5555, PEER_A, '0, 1'b0,
                hit(ST_UPLINK, 32'hB1, 6'd3, PEER_A, LOCATOR_A, FUNCTION));
        drain();
        check(backs == backs_before, "second write-back of a repaired word");
        write_entry(1'b0, way[0], 8'd30, '0);
      end
    end

    // Adjacent double upset: one bit in each codeword, so both are corrected
    write_entry(1'b1, 1'b0, 8'd50, entry_word(entry(ARGUMENT, 16'h6666, 6'd7, TEID, 6'd4)) ^ (128'd3 << 40));
    request(1'b1, 8'd50, 8'd51, ARGUMENT, 16'h6666, '0, LOCATOR_A, 1'b0,
            hit(ST_DOWNLINK, TEID, 6'd4, PEER_C, LOCATOR_A, FUNCTION));
    expect_back(2, 8'd50, {128'b0, entry_word(entry(ARGUMENT, 16'h6666, 6'd7, TEID, 6'd4))}, "adjacent pair repaired");

    // Double error in the key codeword, and in the data codeword of the hit way
    word = entry_word(entry(TEID, 16'h7777, 6'd5, 32'hC1, 6'd5));
    write_entry(1'b0, 1'b1, 8'd60, word ^ (128'd5 << 20));
    request(1'b0, 8'd61, 8'd60, TEID, 16'h7777, PEER_A, '0, 1'b0, miss(ST_ECC));
    write_entry(1'b0, 1'b1, 8'd60, word ^ (128'd5 << 21));
    request(1'b0, 8'd61, 8'd60, TEID, 16'h7777, PEER_A, '0, 1'b0, miss(ST_ECC));
    write_entry(1'b0, 1'b0, 8'd61, word);
    write_entry(1'b0, 1'b1, 8'd60, entry_word(entry(TEID, 16'h7778, 6'd5, 32'hC1, 6'd5)) ^ (128'd5 << 20));
    request(1'b0, 8'd61, 8'd60, TEID, 16'h7777, PEER_A, '0, 1'b0,
            hit(ST_UPLINK, 32'hC1, 6'd5, PEER_A, LOCATOR_A, FUNCTION));
    drain();

    // Path row: single error in each codeword, then a double error
    row = row_word(path_row(PEER_C, LOCATOR_A, FUNCTION, 1'b0));
    for (int k = 0; k < 4; k++) begin
      write_row(6'd7, row ^ (256'd1 << (4 * (9 + 11 * k) + k)));
      request(1'b1, 8'd50, 8'd51, ARGUMENT, 16'h6666, '0, LOCATOR_A, 1'b0,
              hit(ST_DOWNLINK, TEID, 6'd4, PEER_C, LOCATOR_A, FUNCTION));
      expect_back(4, 8'd7, row, $sformatf("row write-back, codeword %0d", k));
    end
    write_row(6'd7, row ^ (256'd17 << 8));
    request(1'b1, 8'd50, 8'd51, ARGUMENT, 16'h6666, '0, LOCATOR_A, 1'b0, miss(ST_ECC));
    drain();
    write_row(6'd7, row);

    // Write-back dropped: the sequencer rewrites the slot while the packet waits
    word = entry_word(entry(TEID, 16'h8888, 6'd5, 32'hD1, 6'd6));
    write_entry(1'b0, 1'b0, 8'd70, word ^ (128'd1 << 3));
    backs_before = backs;
    request(1'b0, 8'd70, 8'd71, TEID, 16'h8888, PEER_A, '0, 1'b0,
            hit(ST_UPLINK, 32'hD1, 6'd6, PEER_A, LOCATOR_A, FUNCTION));
    stall = 1'b1;
    write_entry(1'b0, 1'b0, 8'd70, entry_word(entry(TEID, 16'h8888, 6'd5, 32'hD2, 6'd6)));
    repeat (3) @(negedge clk);
    stall = 1'b0;
    drain();
    check(backs == backs_before, "write-back applied after a sequencer write");
    request(1'b0, 8'd70, 8'd71, TEID, 16'h8888, PEER_A, '0, 1'b0,
            hit(ST_UPLINK, 32'hD2, 6'd6, PEER_A, LOCATOR_A, FUNCTION));
    drain();

    // Write-back held off by a lookup every cycle, then released
    write_entry(1'b0, 1'b1, 8'd80, entry_word(entry(TEID, 16'h9999, 6'd5, 32'hE1, 6'd7)) ^ (128'd1 << 100));
    backs_before = backs;
    request(1'b0, 8'd81, 8'd80, TEID, 16'h9999, PEER_A, '0, 1'b0,
            hit(ST_UPLINK, 32'hE1, 6'd7, PEER_A, LOCATOR_A, FUNCTION));
    for (int i = 0; i < 24; i++) begin
      request(1'b0, 8'd1, 8'd2, 32'd0, 16'd0, '0, '0, 1'b0, miss(ST_MISS));
    end
    check(wb_hold == 1'b1, "hold after 16 cycles of waiting");
    check(backs == backs_before, "write-back during lookup reads");
    drain();
    check(backs == backs_before + 1 && wb_hold == 1'b0, "write-back after the reads");

    // Path row squash: the row is rewritten while the packet is stalled in
    // each of stages 3, 4 and 5
    for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
      request(1'b0, 8'd11, 8'd21, TEID, 16'h4444, PEER_B, '0, 1'b0,
              hit(ST_UPLINK, 32'hA2, 6'd2, PEER_B, LOCATOR_B, FUNCTION));
      request(1'b0, 8'd10, 8'd20, TEID, 16'h1111, PEER_A, '0, 1'b0, miss(ST_ROW_CHANGED));
      repeat (wait_cycles) @(negedge clk);
      stall = 1'b1;
      write_row(6'd5, row_word(path_row(PEER_A, LOCATOR_A, FUNCTION, 1'b0)));
      repeat (2) @(negedge clk);
      stall = 1'b0;
      drain();
    end

    // Path row squash by row: a packet of row 19 held across writes of rows
    // 51 and 59 keeps its row, and one held across a write of row 19 among
    // them is marked. Way 0 and way 1, held in each of stages 3, 4 and 5.
    row = row_word(path_row(PEER_C, LOCATOR_B, FUNCTION, 1'b0));
    write_row(6'd19, row);
    write_row(6'd51, row_word(path_row(PEER_A, LOCATOR_A, FUNCTION, 1'b0)));
    write_row(6'd59, row_word(path_row(PEER_B, LOCATOR_B, FUNCTION, 1'b1)));
    write_entry(1'b0, 1'b0, 8'd90, entry_word(entry(TEID, 16'hAAAA, 6'd19, 32'hF1, 6'd8)));
    write_entry(1'b0, 1'b1, 8'd92, entry_word(entry(TEID, 16'hBBBB, 6'd19, 32'hF2, 6'd9)));
    for (int own = 0; own < 2; own++) begin
      for (int way = 0; way < 2; way++) begin
        for (int wait_cycles = 0; wait_cycles < 3; wait_cycles++) begin
          request(1'b0, 8'd11, 8'd21, TEID, 16'h4444, PEER_B, '0, 1'b0,
                  hit(ST_UPLINK, 32'hA2, 6'd2, PEER_B, LOCATOR_B, FUNCTION));
          if (way == 0) begin
            request(1'b0, 8'd90, 8'd91, TEID, 16'hAAAA, PEER_C, '0, 1'b0,
                    own ? miss(ST_ROW_CHANGED) : hit(ST_UPLINK, 32'hF1, 6'd8, PEER_C, LOCATOR_B, FUNCTION));
          end else begin
            request(1'b0, 8'd93, 8'd92, TEID, 16'hBBBB, PEER_C, '0, 1'b0,
                    own ? miss(ST_ROW_CHANGED) : hit(ST_UPLINK, 32'hF2, 6'd9, PEER_C, LOCATOR_B, FUNCTION));
          end
          repeat (wait_cycles) @(negedge clk);
          stall = 1'b1;
          write_row(6'd51, row_word(path_row(PEER_A, LOCATOR_A, FUNCTION, 1'b0)));
          if (own) begin
            write_row(6'd19, row);
          end
          write_row(6'd59, row_word(path_row(PEER_B, LOCATOR_B, FUNCTION, 1'b1)));
          repeat (2) @(negedge clk);
          stall = 1'b0;
          drain();
        end
      end
    end

    // A write of its own row in stage 3 stays with the packet into stage 4,
    // and writes of other rows in both stages leave it unmarked
    request(1'b0, 8'd90, 8'd91, TEID, 16'hAAAA, PEER_C, '0, 1'b0, miss(ST_ROW_CHANGED));
    stall = 1'b1;
    write_row(6'd19, row);
    stall = 1'b0;
    @(negedge clk);
    stall = 1'b1;
    write_row(6'd51, row_word(path_row(PEER_A, LOCATOR_A, FUNCTION, 1'b0)));
    stall = 1'b0;
    drain();
    request(1'b0, 8'd90, 8'd91, TEID, 16'hAAAA, PEER_C, '0, 1'b0,
            hit(ST_UPLINK, 32'hF1, 6'd8, PEER_C, LOCATOR_B, FUNCTION));
    stall = 1'b1;
    write_row(6'd59, row_word(path_row(PEER_B, LOCATOR_B, FUNCTION, 1'b1)));
    stall = 1'b0;
    @(negedge clk);
    stall = 1'b1;
    write_row(6'd51, row_word(path_row(PEER_A, LOCATOR_A, FUNCTION, 1'b0)));
    stall = 1'b0;
    drain();

    // Random stalls over a mixed stream
    for (int i = 0; i < 60; i++) begin
      case (i % 3)
        0: request(1'b0, 8'd10, 8'd20, TEID, 16'h1111, PEER_A, '0, 1'b0,
                   hit(ST_UPLINK, ARGUMENT, 6'd9, PEER_A, LOCATOR_A, FUNCTION));
        1: request(1'b1, 8'd41, 8'd40, ARGUMENT, 16'h2222, '0, LOCATOR_B, 1'b1,
                   hit(ST_DOWNLINK, TEID, 6'd9, PEER_B, LOCATOR_B, FUNCTION));
        default: request(1'b0, 8'd10, 8'd20, TEID, 16'h1112, PEER_A, '0, 1'b0, miss(ST_MISS));
      endcase
      if ($urandom_range(0, 3) == 0) begin
        stall = 1'b1;
        repeat ($urandom_range(1, 3)) @(negedge clk);
        stall = 1'b0;
      end
    end
    drain();

    // Sweep clears every table
    sweep_tables();
    request(1'b0, 8'd10, 8'd20, TEID, 16'h1111, PEER_A, '0, 1'b0, miss(ST_MISS));
    request(1'b1, 8'd41, 8'd40, ARGUMENT, 16'h2222, '0, LOCATOR_B, 1'b1, miss(ST_MISS));
    drain();

    check(checked > 100, "too few results checked");
    if (errors == 0) begin
      $display("BENCH PASS (%0d results)", checked);
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
