// =============================================================================
// mup_sequencer_tb.sv   Testbench for the sequencer against a table model
// =============================================================================

module mup_sequencer_tb;

  import mup_pkg::*;
  import mup_crc_pkg::*;
  import mup_fault_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic mbist_mode;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [3:0]   cfg_req_valid;
  logic [3:0]   cfg_req_last;
  logic [255:0] cfg_req_data;
  logic [3:0]   cfg_req_ready;
  logic [3:0]   tbl_wr_valid;
  logic [3:0]   tbl_wr_cmd;
  logic [255:0] tbl_wr_data;
  logic [3:0]   tbl_wr_done;
  logic [3:0]   ack_valid;
  logic [127:0] ack_data;
  logic         shadow_req_valid;
  logic         shadow_req_write;
  logic [10:0]  shadow_req_addr;
  logic [95:0]  shadow_req_data;
  logic         shadow_rsp_valid;
  logic [95:0]  shadow_rsp_data;
  logic         shadow_rsp_corrected;
  logic         shadow_rsp_uncorrectable;
  logic [2:0]   shadow_fail;

  mup_sequencer u_sequencer (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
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

  // The shadow runs in functional mode throughout, so MBIST here only
  // exercises the sequencer's close and sweep order.
  mup_shadow u_shadow (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .req_valid         (shadow_req_valid),
    .req_write         (shadow_req_write),
    .req_addr          (shadow_req_addr),
    .req_data          (shadow_req_data),
    .rsp_valid         (shadow_rsp_valid),
    .rsp_data          (shadow_rsp_data),
    .rsp_corrected     (shadow_rsp_corrected),
    .rsp_uncorrectable (shadow_rsp_uncorrectable),
    .scan_mode         (1'b0),
    .mbist_mode        (1'b0),
    .mbist_valid       (1'b0),
    .mbist_write       (1'b0),
    .mbist_addr        (11'd0),
    .mbist_data        (1'b0),
    .mbist_clear       (1'b0),
    .mbist_fail        (shadow_fail)
  );

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Independent code model
  // ---------------------------------------------------------------------------

  function automatic int hamming_position(input int j);
    int count;
    int candidate;
    count     = -1;
    candidate = 2;
    while (count < j) begin
      candidate++;
      if ((candidate & (candidate - 1)) != 0) begin
        count++;
      end
    end
    return candidate;
  endfunction

  // Check bit i covers the data bits whose position has bit i set
  logic [56:0] check_mask [6];

  initial begin
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 57; j++) begin
        check_mask[i][j] = ((hamming_position(j) >> i) & 1) == 1;
      end
    end
  end

  function automatic logic [63:0] encode57(input logic [56:0] data);
    logic [6:0] check;
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & check_mask[i]);
    end
    check[6] = ^{data, check[5:0]};
    return {check, data};
  endfunction

  function automatic logic [38:0] encode32(input logic [31:0] data);
    logic [6:0] check;
    for (int i = 0; i < 6; i++) begin
      check[i] = ^(data & check_mask[i][31:0]);
    end
    check[6] = ^{data, check[5:0]};
    return {check, data};
  endfunction

  function automatic logic [127:0] entry_word(input logic [113:0] data);
    logic [63:0]  code0;
    logic [63:0]  code1;
    logic [127:0] word;
    code0 = encode57(data[56:0]);
    code1 = encode57(data[113:57]);
    for (int i = 0; i < 128; i++) begin
      word[i] = (i % 2 == 0) ? code0[i / 2] : code1[i / 2];
    end
    return word;
  endfunction

  function automatic logic [255:0] path_word(input logic [227:0] data);
    logic [63:0]  code [4];
    logic [255:0] word;
    for (int k = 0; k < 4; k++) begin
      code[k] = encode57(data[57 * k +: 57]);
    end
    for (int i = 0; i < 256; i++) begin
      word[i] = code[i % 4][i / 4];
    end
    return word;
  endfunction

  // Bank k of the shadow word, as stored in its macro
  function automatic logic [38:0] shadow_bank(input logic [95:0] data, input int bank);
    logic [38:0]  code [3];
    logic [116:0] word;
    for (int k = 0; k < 3; k++) begin
      code[k] = encode32(data[32 * k +: 32]);
    end
    for (int i = 0; i < 117; i++) begin
      word[i] = code[i % 3][i / 3];
    end
    return word[39 * bank +: 39];
  endfunction

  // ---------------------------------------------------------------------------
  // Pipe models: command sender
  // ---------------------------------------------------------------------------

  // Ready passes three registers before the sender sees it, so up to four
  // words follow its fall, the most that the pipe may send.
  logic [64:0] send_queue [4][$];
  logic [2:0]  ready_delay [4];
  logic        send_valid  [4];
  logic [64:0] send_word   [4];

  for (genvar p = 0; p < 4; p++) begin : g_sender
    always @(posedge clk) begin
      ready_delay[p] <= {ready_delay[p][1:0], cfg_req_ready[p]};
      if (!rst_n) begin
        send_valid[p] <= 1'b0;
        send_word[p]  <= '0;
      end else if (ready_delay[p][2] && send_queue[p].size() > 0) begin
        send_valid[p] <= 1'b1;
        send_word[p]  <= send_queue[p].pop_front();
      end else begin
        send_valid[p] <= 1'b0;
      end
    end

    assign cfg_req_valid[p]           = send_valid[p];
    assign cfg_req_last[p]            = send_word[p][64];
    assign cfg_req_data[64 * p +: 64] = send_word[p][63:0];
  end

  // ---------------------------------------------------------------------------
  // Pipe models: table write receiver
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]   op;
    logic         way;
    logic [7:0]   index;
    logic [255:0] code;
  } table_write_t;

  table_write_t seen_writes [4][$];
  logic [255:0] staging     [4];
  int           fill        [4];
  int           countdown   [4];
  bit           lanes_open  [4];
  int           done_wait_max = 3;

  logic done_pulse [4];

  for (genvar p = 0; p < 4; p++) begin : g_table
    assign tbl_wr_done[p] = done_pulse[p];

    always @(posedge clk) begin
      done_pulse[p] <= 1'b0;
      if (!rst_n) begin
        fill[p]      = 0;
        countdown[p] = 0;
      end else begin
        if (countdown[p] > 0) begin
          countdown[p]--;
          if (countdown[p] == 0) begin
            done_pulse[p] <= 1'b1;
          end
        end
        if (tbl_wr_valid[p]) begin
          logic [63:0] word;
          word = tbl_wr_data[64 * p +: 64];
          if (countdown[p] > 0) begin
            fail($sformatf("pipe %0d got a word while a command was pending", p));
          end
          if (!tbl_wr_cmd[p]) begin
            staging[p][64 * (fill[p] % 4) +: 64] = word;
            fill[p]++;
          end else begin
            table_write_t write;
            write.op    = word[63:60];
            write.way   = word[59];
            write.index = word[55:48];
            write.code  = staging[p];
            if (write.op == TW_SWEEP) begin
              write.code = '0;
            end
            if (write.op == TW_UPLINK || write.op == TW_DOWNLINK) begin
              write.code[255:128] = '0;
            end
            if (write.op == TW_SOURCE) begin
              write.code[255:160] = '0;
            end
            if (write.op == TW_OPEN) begin
              lanes_open[p] = 1'b1;
            end
            if (write.op == TW_CLOSE || write.op == TW_SWEEP) begin
              lanes_open[p] = 1'b0;
            end
            seen_writes[p].push_back(write);
            fill[p]      = 0;
            countdown[p] = 3 + $urandom_range(done_wait_max);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipe models: acknowledgments
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  pipe;
    logic [31:0] data;
    int          cycle;
  } ack_t;

  ack_t seen_acks [$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && ack_valid[p] === 1'b1) begin
        seen_acks.push_back('{pipe: 2'(p), data: ack_data[32 * p +: 32], cycle: cycle});
      end
    end
    if (rst_n && $countones(ack_valid) > 1) begin
      fail("two acknowledgments in one cycle");
    end
  end

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    logic [31:0] id;
    logic [15:0] fp;
    logic [5:0]  row;
    logic [31:0] other;
    logic [5:0]  qfi;
  } slot_t;

  typedef struct {
    bit           valid;
    logic [127:0] peer;
    logic [63:0]  locator;
    logic [15:0]  function_code;
    bit           peer_v4;
    int           count;
  } row_t;

  slot_t        up_slot  [4][2][256];
  slot_t        dn_slot  [4][2][256];
  row_t         rows     [64];
  table_write_t expected_writes [4][$];

  function automatic logic [113:0] slot_data(input slot_t slot);
    if (!slot.valid) begin
      return '0;
    end
    return {21'b0, slot.qfi, slot.other, slot.row, slot.fp, slot.id, 1'b1};
  endfunction

  function automatic void model_clear();
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < 256; i++) begin
          up_slot[p][w][i] = '{default: '0};
          dn_slot[p][w][i] = '{default: '0};
        end
      end
    end
    for (int r = 0; r < 64; r++) begin
      rows[r] = '{default: '0};
    end
  endfunction

  typedef struct {
    logic [7:0]   op;
    logic [7:0]   pipe;
    logic [15:0]  tag;
    logic [31:0]  teid;
    logic [31:0]  argument;
    logic [7:0]   row;
    logic [5:0]   qfi;
    logic [15:0]  function_code;
    logic [127:0] peer;
    logic [63:0]  locator;
    bit           peer_v4;
    bit           short_frame;
  } command_t;

  // Applies a command to the model and returns its status
  function automatic logic [3:0] model_apply(input command_t c);
    logic [159:0] up_key;
    logic [159:0] dn_key;
    logic [7:0]   up_index [2];
    logic [7:0]   dn_index [2];
    logic [15:0]  up_fp;
    logic [15:0]  dn_fp;
    int           up_way;
    int           dn_way;
    int           p;
    table_write_t write;
    slot_t        slot;

    if (c.short_frame
        || !(c.op inside {OP_ADD, OP_DELETE, OP_PATH, OP_SOURCE})
        || (c.op inside {OP_ADD, OP_DELETE} && c.pipe > 3)
        || (c.op inside {OP_ADD, OP_DELETE, OP_PATH} && c.row > 63)) begin
      return SEQ_BAD;
    end

    if (c.op == OP_SOURCE) begin
      write = '{op: TW_SOURCE, way: 1'b0, index: 8'd0, code: {96'b0, c.locator[63:32], c.peer}};
      for (int q = 0; q < 4; q++) begin
        expected_writes[q].push_back(write);
      end
      return SEQ_OK;
    end

    if (c.op == OP_PATH) begin
      if (rows[c.row].count != 0) begin
        return SEQ_ROW_BUSY;
      end
      rows[c.row] = '{valid: 1'b1, peer: c.peer, locator: c.locator, function_code: c.function_code,
                      peer_v4: c.peer_v4, count: 0};
      write = '{op: TW_PATH, way: 1'b0, index: c.row,
                code: path_word({18'b0, c.peer_v4, c.function_code, c.locator, c.peer, 1'b1})};
      for (int q = 0; q < 4; q++) begin
        expected_writes[q].push_back(write);
      end
      return SEQ_OK;
    end

    p           = int'(c.pipe);
    up_key      = {c.teid, c.peer};
    dn_key      = {c.argument, 64'b0, c.locator};
    up_fp       = fingerprint(up_key);
    dn_fp       = fingerprint(dn_key);
    up_index[0] = index0(up_key);
    dn_index[0] = index0(dn_key);
    up_index[1] = index1(up_index[0], c.teid, up_fp);
    dn_index[1] = index1(dn_index[0], c.argument, dn_fp);
    up_way      = -1;
    dn_way      = -1;

    if (c.op == OP_ADD) begin
      for (int w = 0; w < 2; w++) begin
        slot = up_slot[p][w][up_index[w]];
        if (slot.valid && slot.id == c.teid && slot.fp == up_fp) begin
          return SEQ_DUPLICATE;
        end
        slot = dn_slot[p][w][dn_index[w]];
        if (slot.valid && slot.id == c.argument && slot.fp == dn_fp) begin
          return SEQ_DUPLICATE;
        end
      end
      for (int w = 1; w >= 0; w--) begin
        if (!up_slot[p][w][up_index[w]].valid) begin
          up_way = w;
        end
        if (!dn_slot[p][w][dn_index[w]].valid) begin
          dn_way = w;
        end
      end
      if (up_way < 0 || dn_way < 0) begin
        return SEQ_FULL;
      end
      if (!rows[c.row].valid || rows[c.row].peer != c.peer || rows[c.row].locator != c.locator) begin
        return SEQ_ROW_DIFF;
      end
      up_slot[p][up_way][up_index[up_way]] = '{valid: 1'b1, id: c.teid, fp: up_fp, row: c.row[5:0],
                                                other: c.argument, qfi: c.qfi};
      dn_slot[p][dn_way][dn_index[dn_way]] = '{valid: 1'b1, id: c.argument, fp: dn_fp, row: c.row[5:0],
                                                other: c.teid, qfi: c.qfi};
      rows[c.row].count++;
      write = '{op: TW_DOWNLINK, way: 1'(dn_way), index: dn_index[dn_way],
                code: {128'b0, entry_word(slot_data(dn_slot[p][dn_way][dn_index[dn_way]]))}};
      expected_writes[p].push_back(write);
      write = '{op: TW_UPLINK, way: 1'(up_way), index: up_index[up_way],
                code: {128'b0, entry_word(slot_data(up_slot[p][up_way][up_index[up_way]]))}};
      expected_writes[p].push_back(write);
      return SEQ_OK;
    end

    // Delete
    if (!rows[c.row].valid || rows[c.row].peer != c.peer || rows[c.row].locator != c.locator) begin
      return SEQ_NOT_FOUND;
    end
    for (int w = 1; w >= 0; w--) begin
      slot = up_slot[p][w][up_index[w]];
      if (slot.valid && slot.id == c.teid && slot.row == c.row[5:0]) begin
        up_way = w;
      end
      slot = dn_slot[p][w][dn_index[w]];
      if (slot.valid && slot.id == c.argument && slot.row == c.row[5:0]) begin
        dn_way = w;
      end
    end
    if (up_way < 0 || dn_way < 0) begin
      return SEQ_NOT_FOUND;
    end
    up_slot[p][up_way][up_index[up_way]] = '{default: '0};
    dn_slot[p][dn_way][dn_index[dn_way]] = '{default: '0};
    rows[c.row].count--;
    write = '{op: TW_UPLINK, way: 1'(up_way), index: up_index[up_way], code: '0};
    expected_writes[p].push_back(write);
    write = '{op: TW_DOWNLINK, way: 1'(dn_way), index: dn_index[dn_way], code: '0};
    expected_writes[p].push_back(write);
    return SEQ_OK;
  endfunction

  // ---------------------------------------------------------------------------
  // Command tasks
  // ---------------------------------------------------------------------------

  logic [15:0] next_tag = 16'h100;

  function automatic command_t session(input logic [7:0] op, input int pipe, input logic [31:0] teid,
                                       input logic [31:0] argument, input int row);
    command_t c;
    c               = '{default: '0};
    c.op            = op;
    c.pipe          = 8'(pipe);
    c.teid          = teid;
    c.argument      = argument;
    c.row           = 8'(row);
    c.qfi           = 6'(teid ^ argument);
    c.peer          = (row < 64) ? rows[row].peer : '0;
    c.locator       = (row < 64) ? rows[row].locator : '0;
    return c;
  endfunction

  task automatic queue_command(input int from_pipe, input bit lane, input command_t c);
    logic [383:0] bytes;
    bytes = '0;
    bytes[383:376] = c.op;
    bytes[375:368] = c.pipe;
    bytes[367:352] = c.tag;
    bytes[351:320] = c.teid;
    bytes[319:288] = c.argument;
    bytes[287:280] = c.row;
    bytes[279:272] = {2'b0, c.qfi};
    bytes[271:256] = c.function_code;
    bytes[255:128] = c.peer;
    bytes[127:64]  = c.locator;
    bytes[63:56]   = {7'b0, c.peer_v4};
    send_queue[from_pipe].push_back({1'b0, 62'b0, c.short_frame, lane});
    for (int k = 0; k < 6; k++) begin
      send_queue[from_pipe].push_back({k == 5, bytes[383 - 64 * k -: 64]});
    end
  endtask

  // Waits for the acknowledgment of one tag and checks it
  task automatic expect_ack(input int from_pipe, input bit lane, input command_t c, input logic [3:0] status,
                            input int limit, output int ack_cycle);
    int   waited;
    int   place;
    bit   found;
    ack_t ack;
    waited    = 0;
    found     = 1'b0;
    ack_cycle = 0;
    while (!found && waited < limit) begin
      place = -1;
      foreach (seen_acks[i]) begin
        if (place < 0 && seen_acks[i].data[15:0] == c.tag) begin
          place = i;
        end
      end
      if (place >= 0) begin
        ack   = seen_acks[place];
        found = 1'b1;
        seen_acks.delete(place);
      end else begin
        @(posedge clk);
        waited++;
      end
    end
    if (!found) begin
      fail($sformatf("no acknowledgment for tag %h", c.tag));
      return;
    end
    ack_cycle = ack.cycle;
    if (ack.pipe != 2'(from_pipe)) begin
      fail($sformatf("tag %h acknowledged to pipe %0d", c.tag, ack.pipe));
    end
    if (ack.data[31] !== lane || ack.data[23:16] !== 8'd0
        || ack.data[30:28] !== (c.op inside {OP_ADD, OP_DELETE, OP_PATH, OP_SOURCE} ? c.op[2:0] : 3'd0)) begin
      fail($sformatf("tag %h acknowledgment fields %h for lane %0d op %0d", c.tag, ack.data, lane, c.op));
    end
    if (ack.data[27:24] !== status) begin
      fail($sformatf("tag %h op %0d status %0d, expected %0d", c.tag, c.op, ack.data[27:24], status));
    end
  endtask

  // Compares the writes each pipe has taken with the model's, in order
  task automatic check_writes();
    table_write_t seen;
    table_write_t want;
    for (int p = 0; p < 4; p++) begin
      while (expected_writes[p].size() > 0 && seen_writes[p].size() > 0) begin
        seen = seen_writes[p].pop_front();
        want = expected_writes[p].pop_front();
        if (seen !== want) begin
          fail($sformatf("pipe %0d write op %0d way %0d index %0d, expected op %0d way %0d index %0d%s",
                         p, seen.op, seen.way, seen.index, want.op, want.way, want.index,
                         seen.code === want.code ? "" : ", codeword differs"));
        end
      end
      if (expected_writes[p].size() != 0 || seen_writes[p].size() != 0) begin
        fail($sformatf("pipe %0d writes left: %0d expected, %0d seen", p,
                       expected_writes[p].size(), seen_writes[p].size()));
        expected_writes[p].delete();
        seen_writes[p].delete();
      end
    end
  endtask

  // One command on its own: sent, acknowledged and its writes checked. A
  // forced status leaves the model as it is.
  int worst_latency = 0;

  task automatic run(input int from_pipe, input bit lane, input command_t c, input logic [3:0] forced = 4'hF);
    logic [3:0] status;
    int         sent;
    int         acked;
    c.tag     = next_tag;
    next_tag += 16'd1;
    status    = (forced == 4'hF) ? model_apply(c) : forced;
    queue_command(from_pipe, lane, c);
    while (send_queue[from_pipe].size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
    sent = cycle;
    expect_ack(from_pipe, lane, c, status, 200, acked);
    if (c.op == OP_ADD && status == SEQ_OK && acked - sent > worst_latency) begin
      worst_latency = acked - sent;
    end
    repeat (12) @(posedge clk);
    check_writes();
  endtask

  function automatic command_t path_row(input int row, input logic [127:0] peer, input logic [63:0] locator,
                                        input bit peer_v4);
    command_t c;
    c               = '{default: '0};
    c.op            = OP_PATH;
    c.row           = 8'(row);
    c.peer          = peer;
    c.locator       = locator;
    c.function_code = 16'h0044 + 16'(row);
    c.peer_v4       = peer_v4;
    return c;
  endfunction

  // ---------------------------------------------------------------------------
  // Key searches
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] up_index_of(input logic [31:0] teid, input int row, input int way);
    logic [159:0] key;
    logic [7:0]   i0;
    key = {teid, rows[row].peer};
    i0  = index0(key);
    return way == 0 ? i0 : index1(i0, teid, fingerprint(key));
  endfunction

  function automatic logic [7:0] dn_index_of(input logic [31:0] argument, input int row, input int way);
    logic [159:0] key;
    logic [7:0]   i0;
    key = {argument, 64'b0, rows[row].locator};
    i0  = index0(key);
    return way == 0 ? i0 : index1(i0, argument, fingerprint(key));
  endfunction

  function automatic logic [31:0] teid_at(input logic [31:0] start, input int row, input int way,
                                          input logic [7:0] index);
    logic [31:0] teid;
    teid = start;
    while (up_index_of(teid, row, way) != index) begin
      teid++;
    end
    return teid;
  endfunction

  // ---------------------------------------------------------------------------
  // Shadow faults
  // ---------------------------------------------------------------------------

  task automatic upset_shadow(input logic [10:0] addr, input int bank, input logic [38:0] mask);
    @(negedge clk);
    flip_macro   = 20 + bank;
    flip_address = int'(addr);
    flip_mask    = 256'(mask);
    flip_request = 1'b1;
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sweep and open after reset or MBIST
  // ---------------------------------------------------------------------------

  int sweep_writes = 0;

  always @(posedge clk) begin
    if (shadow_req_valid && shadow_req_write && shadow_req_data == '0) begin
      sweep_writes <= sweep_writes + 1;
    end
  end

  task automatic expect_opened();
    table_write_t write;
    int           waited;
    waited = 0;
    while (!(lanes_open[0] && lanes_open[1] && lanes_open[2] && lanes_open[3]) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    if (sweep_writes != 2048) begin
      fail($sformatf("%0d shadow sweep writes", sweep_writes));
    end
    for (int p = 0; p < 4; p++) begin
      if (seen_writes[p].size() != 2) begin
        fail($sformatf("pipe %0d took %0d commands at start", p, seen_writes[p].size()));
      end else begin
        write = seen_writes[p].pop_front();
        if (write.op != TW_SWEEP) begin
          fail($sformatf("pipe %0d first command %0d", p, write.op));
        end
        write = seen_writes[p].pop_front();
        if (write.op != TW_OPEN) begin
          fail($sformatf("pipe %0d second command %0d", p, write.op));
        end
      end
      seen_writes[p].delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  command_t    c;
  command_t    batch [$];
  int          unused_latency;
  logic [31:0] teid_a;
  logic [31:0] teid_b;
  logic [31:0] teid_c;
  logic [31:0] teid_k;
  logic [31:0] argument;
  logic [7:0]  index_b0;
  logic [10:0] shadow_addr;
  logic [38:0] clean_bank;

  initial begin
    rst_n      = 1'b0;
    mbist_mode = 1'b0;
    model_clear();
    for (int p = 0; p < 4; p++) begin
      ready_delay[p] = '0;
      lanes_open[p]  = 1'b0;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Sweep, then open
    expect_opened();

    // Path rows and source addresses
    run(0, 0, path_row(1, 128'h2001_0db8_0000_0000_0000_0000_0000_0001, 64'hfc00_0001_0000_0000, 1'b0));
    run(1, 1, path_row(2, {96'h0000_0000_0000_ffff, 32'h0a00_0002}, 64'hfc00_0002_0000_0000, 1'b1));
    run(2, 0, path_row(3, 128'h2001_0db8_0000_0000_0000_0000_0000_0003, 64'hfc00_0003_0000_0000, 1'b0));
    c               = '{default: '0};
    c.op            = OP_SOURCE;
    c.peer          = 128'h2001_0db8_ffff_0000_0000_0000_0000_00ee;
    c.locator       = {32'hc0a8_0001, 32'h0};
    run(3, 1, c);

    // Adds in every pipe, from both lanes
    for (int i = 0; i < 8; i++) begin
      run(i % 4, i[0], session(OP_ADD, (i + 1) % 4, 32'h1000 + 32'(i), 32'h5000 + 32'(i), 1 + i % 2));
    end

    // Duplicates: the whole key, the uplink key alone, the downlink key alone
    run(0, 0, session(OP_ADD, 1, 32'h1000, 32'h5000, 1));
    run(0, 0, session(OP_ADD, 1, 32'h1000, 32'h6000, 1));
    run(0, 1, session(OP_ADD, 1, 32'h7000, 32'h5000, 1));

    // A new key sharing a TEID with another peer is a new session
    run(1, 0, session(OP_ADD, 1, 32'h1000, 32'h6001, 3));

    // Full bucket: way 0 holds A, way 1 holds B, which C pushed out of way 0
    teid_k   = 32'h2000_0000;
    teid_a   = teid_at(32'h2100_0000, 1, 0, up_index_of(teid_k, 1, 0));
    teid_b   = teid_at(32'h2200_0000, 1, 1, up_index_of(teid_k, 1, 1));
    index_b0 = up_index_of(teid_b, 1, 0);
    teid_c   = teid_at(32'h2300_0000, 1, 0, index_b0);
    run(2, 0, session(OP_ADD, 2, teid_a, 32'h3000_0001, 1));
    if (index_b0 != up_index_of(teid_k, 1, 0)) begin
      run(2, 0, session(OP_ADD, 2, teid_c, 32'h3000_0003, 1));
    end
    run(2, 1, session(OP_ADD, 2, teid_b, 32'h3000_0002, 1));
    run(2, 1, session(OP_ADD, 2, teid_k, 32'h3000_0004, 1), SEQ_FULL);

    // Both way-0 candidates at one shadow position
    argument = 32'h4000_0000;
    while (dn_index_of(argument, 2, 0) != up_index_of(32'h3333, 2, 0)) begin
      argument++;
    end
    run(3, 0, session(OP_ADD, 3, 32'h3333, argument, 2));
    run(3, 0, session(OP_ADD, 3, 32'h3334, argument + 32'd1, 2));
    run(3, 1, session(OP_DELETE, 3, 32'h3333, argument, 2));
    run(3, 1, session(OP_ADD, 3, 32'h3333, argument, 2));

    // Deletes: present, absent, under another row, in way 1
    run(0, 0, session(OP_DELETE, 1, 32'h1000, 32'h5000, 1));
    run(0, 0, session(OP_DELETE, 1, 32'h1000, 32'h5000, 1));
    run(1, 1, session(OP_DELETE, 2, 32'h1001, 32'h5001, 1));
    run(2, 1, session(OP_DELETE, 2, teid_b, 32'h3000_0002, 1));
    run(2, 1, session(OP_ADD, 2, teid_k, 32'h3000_0004, 1));

    // Row rules: in use, unwritten, peer differs, locator differs
    run(0, 0, path_row(1, 128'h2001_0db8_0000_0000_0000_0000_0000_00aa, 64'hfc00_0001_0000_0000, 1'b0));
    run(0, 1, session(OP_ADD, 0, 32'h9000, 32'h9000, 9));
    c      = session(OP_ADD, 0, 32'h9001, 32'h9001, 1);
    c.peer = 128'h2001_0db8_0000_0000_0000_0000_0000_00bb;
    run(1, 0, c);
    c         = session(OP_ADD, 0, 32'h9002, 32'h9002, 1);
    c.locator = 64'hfc00_0009_0000_0000;
    run(1, 0, c);

    // Bad commands
    c    = session(OP_ADD, 0, 32'h9003, 32'h9003, 1);
    c.op = 8'd9;
    run(0, 0, c);
    run(0, 0, session(OP_ADD, 5, 32'h9004, 32'h9004, 1));
    run(0, 1, session(OP_DELETE, 0, 32'h9005, 32'h9005, 70));
    run(0, 1, path_row(64, 128'h1, 64'h1, 1'b0));

    // Commands of frames that end before the last command byte write nothing
    c             = path_row(4, 128'h2001_0db8_0000_0000_0000_0000_0000_0004, 64'hfc00_0004_0000_0000, 1'b0);
    c.short_frame = 1'b1;
    run(2, 0, c);
    run(2, 0, session(OP_ADD, 1, 32'h9006, 32'h9006, 4));
    c             = session(OP_ADD, 1, 32'h9007, 32'h9007, 3);
    c.short_frame = 1'b1;
    run(3, 1, c);
    c.short_frame = 1'b0;
    run(3, 1, c);
    c             = session(OP_DELETE, 1, 32'h9007, 32'h9007, 3);
    c.short_frame = 1'b1;
    run(1, 0, c);
    c.short_frame = 1'b0;
    run(1, 0, c);
    c               = '{default: '0};
    c.op            = OP_SOURCE;
    c.peer          = 128'h2001_0db8_ffff_0000_0000_0000_0000_0bad;
    c.locator       = {32'hc0a8_0bad, 32'h0};
    c.short_frame   = 1'b1;
    run(0, 1, c);

    // A row is free again once its last session is gone
    run(1, 0, session(OP_DELETE, 2, 32'h1001, 32'h5001, 2));
    run(1, 0, session(OP_DELETE, 0, 32'h1003, 32'h5003, 2));
    run(1, 0, session(OP_DELETE, 2, 32'h1005, 32'h5005, 2));
    run(1, 0, session(OP_DELETE, 0, 32'h1007, 32'h5007, 2));
    run(1, 0, session(OP_DELETE, 3, 32'h3333, argument, 2));
    run(1, 1, path_row(2, {96'h0000_0000_0000_ffff, 32'h0a00_0022}, 64'hfc00_0002_0000_0000, 1'b1));
    run(1, 1, session(OP_DELETE, 3, 32'h3334, argument + 32'd1, 2));
    run(1, 1, path_row(2, {96'h0000_0000_0000_ffff, 32'h0a00_0022}, 64'hfc00_0002_0000_0000, 1'b1));

    // Shadow upsets: one cell is corrected and written back
    shadow_addr = {2'd1, 1'b0, up_index_of(32'h1004, 1, 0)};
    clean_bank  = u_shadow.u_bank1.u_macro.memory[shadow_addr];
    upset_shadow(shadow_addr, 1, 39'h8);
    run(0, 0, session(OP_ADD, 1, 32'h1004, 32'h5004, 1));
    if (u_shadow.u_bank1.u_macro.memory[shadow_addr] !== clean_bank) begin
      fail("corrected shadow word not written back");
    end

    // Two cells of one codeword stop the command, and clear on a rewrite
    upset_shadow(shadow_addr, 1, 39'h9);
    run(0, 0, session(OP_DELETE, 1, 32'h1004, 32'h5004, 1), SEQ_SHADOW);
    upset_shadow(shadow_addr, 1, 39'h9);
    run(0, 0, session(OP_DELETE, 1, 32'h1004, 32'h5004, 1));

    // Commands from every pipe and lane at once, and a burst from one pipe
    // that runs into ready
    done_wait_max = 6;
    batch.delete();
    for (int i = 0; i < 12; i++) begin
      c     = session(OP_ADD, i < 8 ? i % 4 : 0, 32'h8000 + 32'(i), 32'hc000 + 32'(i), 3);
      c.tag = next_tag;
      next_tag += 16'd1;
      batch.push_back(c);
      if (model_apply(c) != SEQ_OK) begin
        fail("batch command would not be accepted");
      end
    end
    for (int i = 0; i < 12; i++) begin
      queue_command(i < 8 ? i % 4 : 0, i[2], batch[i]);
    end
    foreach (batch[i]) begin
      expect_ack(i < 8 ? i % 4 : 0, i[2], batch[i], SEQ_OK, 2000, unused_latency);
    end
    repeat (12) @(posedge clk);
    check_writes();

    // MBIST closes the lanes, and its end sweeps and opens them again
    @(negedge clk);
    mbist_mode = 1'b1;
    repeat (30) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (seen_writes[p].size() != 1 || seen_writes[p][0].op != TW_CLOSE) begin
        fail($sformatf("pipe %0d not closed for MBIST", p));
      end
      seen_writes[p].delete();
    end
    @(negedge clk);
    mbist_mode   = 1'b0;
    sweep_writes = 0;
    expect_opened();
    model_clear();
    run(0, 0, session(OP_ADD, 0, 32'h1000, 32'h5000, 1));

    $display("add acknowledged %0d cycles after its last word", worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
