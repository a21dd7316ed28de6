// =============================================================================
// mup_sequencer.sv      Session and path row configuration sequencer
// =============================================================================

module mup_sequencer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          mbist_mode,

  // Pipe buses
  input  logic [3:0]    cfg_req_valid,
  input  logic [3:0]    cfg_req_last,
  input  logic [255:0]  cfg_req_data,
  output logic [3:0]    cfg_req_ready,
  output logic [3:0]    tbl_wr_valid,
  output logic [3:0]    tbl_wr_cmd,
  output logic [255:0]  tbl_wr_data,
  input  logic [3:0]    tbl_wr_done,
  output logic [3:0]    ack_valid,
  output logic [127:0]  ack_data,

  // Shadow
  output logic          shadow_req_valid,
  output logic          shadow_req_write,
  output logic [10:0]   shadow_req_addr,
  output logic [95:0]   shadow_req_data,
  input  logic          shadow_rsp_valid,
  input  logic [95:0]   shadow_rsp_data,
  input  logic          shadow_rsp_corrected,
  input  logic          shadow_rsp_uncorrectable
);

  import mup_pkg::*;
  import mup_crc_pkg::*;

  // ---------------------------------------------------------------------------
  // Command receivers
  // ---------------------------------------------------------------------------

  logic [PIPES-1:0] cmd_valid;
  logic [PIPES-1:0] cmd_lane;
  logic [PIPES-1:0] cmd_short;
  logic [319:0]     cmd_bytes [PIPES];
  logic [PIPES-1:0] cmd_peer_v4;
  logic [PIPES-1:0] cmd_take;

  mup_cfg_receiver u_receiver0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_last  (cfg_req_last[0]),
    .cfg_req_data  (cfg_req_data[63:0]),
    .cfg_req_ready (cfg_req_ready[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_lane      (cmd_lane[0]),
    .cmd_short     (cmd_short[0]),
    .cmd_bytes     (cmd_bytes[0]),
    .cmd_peer_v4   (cmd_peer_v4[0]),
    .cmd_take      (cmd_take[0])
  );

  mup_cfg_receiver u_receiver1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_last  (cfg_req_last[1]),
    .cfg_req_data  (cfg_req_data[127:64]),
    .cfg_req_ready (cfg_req_ready[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_lane      (cmd_lane[1]),
    .cmd_short     (cmd_short[1]),
    .cmd_bytes     (cmd_bytes[1]),
    .cmd_peer_v4   (cmd_peer_v4[1]),
    .cmd_take      (cmd_take[1])
  );

  mup_cfg_receiver u_receiver2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_last  (cfg_req_last[2]),
    .cfg_req_data  (cfg_req_data[191:128]),
    .cfg_req_ready (cfg_req_ready[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_lane      (cmd_lane[2]),
    .cmd_short     (cmd_short[2]),
    .cmd_bytes     (cmd_bytes[2]),
    .cmd_peer_v4   (cmd_peer_v4[2]),
    .cmd_take      (cmd_take[2])
  );

  mup_cfg_receiver u_receiver3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_last  (cfg_req_last[3]),
    .cfg_req_data  (cfg_req_data[255:192]),
    .cfg_req_ready (cfg_req_ready[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_lane      (cmd_lane[3]),
    .cmd_short     (cmd_short[3]),
    .cmd_bytes     (cmd_bytes[3]),
    .cmd_peer_v4   (cmd_peer_v4[3]),
    .cmd_take      (cmd_take[3])
  );

  // ---------------------------------------------------------------------------
  // Engine modes
  // ---------------------------------------------------------------------------

  // After reset and after MBIST every table and the shadow are swept before
  // the pipes open their lanes. MBIST closes the lanes between commands.
  typedef enum logic [2:0] {
    MODE_START,
    MODE_SWEEP,
    MODE_FINISH,
    MODE_OPEN,
    MODE_RUN,
    MODE_CLOSED
  } mode_state_t;

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_ENCODE,
    FRONT_READ,
    FRONT_COLLECT,
    FRONT_DECIDE,
    FRONT_UPDATE
  } front_state_t;

  mode_state_t  mode;
  front_state_t front;
  logic         writer_idle;
  logic         decide;
  logic         accepted;
  logic [95:0]  updated [4];
  logic [10:0]  write_addr;
  logic         sweep_last;

  assign sweep_last = &write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_START;
    end else begin
      unique case (mode)
        MODE_START: begin
          mode <= MODE_SWEEP;
        end
        MODE_SWEEP: begin
          if (sweep_last) begin
            mode <= MODE_FINISH;
          end
        end
        MODE_FINISH: begin
          if (writer_idle && mbist_mode) begin
            mode <= MODE_CLOSED;
          end else if (writer_idle) begin
            mode <= MODE_OPEN;
          end
        end
        MODE_OPEN: begin
          if (writer_idle) begin
            mode <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (mbist_mode && (front == FRONT_IDLE) && writer_idle) begin
            mode <= MODE_CLOSED;
          end
        end
        MODE_CLOSED: begin
          if (writer_idle && !mbist_mode) begin
            mode <= MODE_START;
          end
        end
        default: mode <= MODE_START;
      endcase
    end
  end

  logic        mode_job;
  logic [63:0] mode_command;

  always_comb begin
    mode_job     = 1'b0;
    mode_command = '0;
    unique case (mode)
      MODE_START: begin
        mode_job            = 1'b1;
        mode_command[63:60] = TW_SWEEP;
      end
      MODE_FINISH: begin
        mode_job            = writer_idle;
        mode_command[63:60] = mbist_mode ? TW_CLOSE : TW_OPEN;
      end
      MODE_RUN: begin
        mode_job            = mbist_mode & (front == FRONT_IDLE) & writer_idle;
        mode_command[63:60] = TW_CLOSE;
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Round robin over the pipes
  // ---------------------------------------------------------------------------

  // The chosen command is copied into the command registers a cycle ahead of
  // its take, so that it is hashed from registers. The receiver keeps it until
  // the take.
  logic [1:0] turn;
  logic [1:0] next_choice;
  logic [1:0] chosen;
  logic       head_valid;
  logic       head_load;
  logic       take;

  always_comb begin
    next_choice = turn;
    for (int step = 3; step >= 0; step--) begin
      if (cmd_valid[2'(turn + 2'(step))]) begin
        next_choice = 2'(turn + 2'(step));
      end
    end
  end

  assign head_load = (front == FRONT_IDLE) & ~head_valid & (|cmd_valid);
  assign take      = (mode == MODE_RUN) & ~mbist_mode & (front == FRONT_IDLE) & head_valid;
  assign cmd_take  = take ? PIPES'(1) << chosen : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn       <= '0;
      chosen     <= '0;
      head_valid <= 1'b0;
    end else if (take) begin
      turn       <= chosen + 2'd1;
      head_valid <= 1'b0;
    end else if (head_load) begin
      chosen     <= next_choice;
      head_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  logic         source_lane;
  logic [7:0]   op;
  logic [7:0]   pipe_byte;
  logic [15:0]  tag;
  logic [31:0]  teid;
  logic [31:0]  argument;
  logic [7:0]   row_byte;
  logic [5:0]   qfi;
  logic [15:0]  function_code;
  logic [127:0] peer;
  logic [63:0]  locator;
  logic         peer_v4;
  logic [63:0]  row_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [319:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_clk;

  assign head = cmd_bytes[next_choice];

  mup_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    source_lane   <= cmd_lane[next_choice];
    op            <= head[319:312];
    pipe_byte     <= head[311:304];
    tag           <= head[303:288];
    teid          <= head[287:256];
    argument      <= head[255:224];
    row_byte      <= head[223:216];
    qfi           <= head[213:208];
    function_code <= head[207:192];
    peer          <= head[191:64];
    locator       <= head[63:0];
    peer_v4       <= cmd_peer_v4[next_choice];
    row_select    <= 64'(1) << head[221:216];
  end

  logic [1:0] source_pipe;
  logic [1:0] pipe;
  logic [5:0] row;

  assign source_pipe = chosen;
  assign pipe        = pipe_byte[1:0];
  assign row         = row_byte[5:0];

  logic op_add;
  logic op_delete;
  logic op_path;

  assign op_add    = op == OP_ADD;
  assign op_delete = op == OP_DELETE;
  assign op_path   = op == OP_PATH;

  // ---------------------------------------------------------------------------
  // Hash stage
  // ---------------------------------------------------------------------------

  // The key hashes are built from their id and peer parts, so the peer and
  // locator parts serve both the candidate indexes and the row check.
  logic [15:0] up_fp_part;
  logic [7:0]  up_index_part;
  logic [15:0] dn_fp_part;
  logic [7:0]  dn_index_part;
  logic [15:0] up_fp;
  logic [7:0]  up_index0;
  logic [15:0] dn_fp;
  logic [7:0]  dn_index0;
  logic [7:0]  up_index1;
  logic [7:0]  dn_index1;
  logic        op_source;
  logic        bad;
  logic        row_known;
  logic [15:0] row_up_fp;
  logic [7:0]  row_up_index;
  logic [15:0] row_dn_fp;
  logic [7:0]  row_dn_index;
  logic [15:0] new_up_fp;
  logic [7:0]  new_up_index;
  logic [15:0] new_dn_fp;
  logic [7:0]  new_dn_index;
  logic        row_busy;
  logic [11:0] row_count;
  logic [11:0] row_count_next;
  logic        row_match;

  logic        read_valid;
  logic [7:0]  read_up_index;
  logic [7:0]  read_dn_index;
  logic [11:0] read_count;
  logic [15:0] read_up_fp;
  logic [15:0] read_dn_fp;

  assign op_source = op == OP_SOURCE;

  // The receiver holds the chosen command until its take, so the short flag
  // is read from it there, off the select of the command registers.
  logic short_command;

  assign short_command = cmd_short[chosen];

  // The command and its hashes are held from the take to the next take. A
  // second copy of the peer and locator parts feeds the 64 row registers, so
  // that their load stays off the row check.
  logic take_clk;

  mup_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    up_fp_part     <= fp_peer_part(peer);
    up_index_part  <= idx0_peer_part(peer);
    dn_fp_part     <= fp_peer_part({64'b0, locator});
    dn_index_part  <= idx0_peer_part({64'b0, locator});
    new_up_fp      <= fp_peer_part(peer);
    new_up_index   <= idx0_peer_part(peer);
    new_dn_fp      <= fp_peer_part({64'b0, locator});
    new_dn_index   <= idx0_peer_part({64'b0, locator});
    up_fp          <= fp_id_part(teid) ^ fp_peer_part(peer);
    up_index0      <= idx0_id_part(teid) ^ idx0_peer_part(peer);
    dn_fp          <= fp_id_part(argument) ^ fp_peer_part({64'b0, locator});
    dn_index0      <= idx0_id_part(argument) ^ idx0_peer_part({64'b0, locator});
    bad            <= short_command
                      | ~(op_add | op_delete | op_path | op_source)
                      | ((op_add | op_delete) & (pipe_byte > 8'd3))
                      | ((op_add | op_delete | op_path) & (row_byte > 8'd63));
    row_known      <= read_valid;
    row_up_fp      <= read_up_fp;
    row_up_index   <= read_up_index;
    row_dn_fp      <= read_dn_fp;
    row_dn_index   <= read_dn_index;
    row_busy       <= read_count != '0;
    row_count      <= read_count;
  end

  // The second index and the row check take the first read cycle.
  logic [1:0] read_step;

  always_ff @(posedge clk) begin
    if ((front == FRONT_READ) && (read_step == 2'd0)) begin
      up_index1 <= index1(up_index0, teid, up_fp);
      dn_index1 <= index1(dn_index0, argument, dn_fp);
      row_match <= row_known
                 & (row_up_fp == up_fp_part) & (row_up_index == up_index_part)
                 & (row_dn_fp == dn_fp_part) & (row_dn_index == dn_index_part);
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate reads
  // ---------------------------------------------------------------------------

  // Candidate k: 0 uplink way 0, 1 downlink way 0, 2 uplink way 1, 3 downlink
  // way 1. A shadow word holds the uplink slot in bits 38:0 and the downlink
  // slot in bits 77:39 of the same table position.
  logic [10:0] candidate_addr [4];

  assign candidate_addr[0] = {pipe, 1'b0, up_index0};
  assign candidate_addr[1] = {pipe, 1'b0, dn_index0};
  assign candidate_addr[2] = {pipe, 1'b1, up_index1};
  assign candidate_addr[3] = {pipe, 1'b1, dn_index1};

  logic [1:0] reply_step;
  logic       reply_last;

  assign reply_last = shadow_rsp_valid & (reply_step == 2'd3);

  always_ff @(posedge clk) begin
    if (front == FRONT_IDLE) begin
      read_step  <= '0;
      reply_step <= '0;
    end else begin
      if (front == FRONT_READ) begin
        read_step <= read_step + 2'd1;
      end
      if (shadow_rsp_valid) begin
        reply_step <= reply_step + 2'd1;
      end
    end
  end

  // A stored slot duplicates the command's key when the id and the row's
  // fingerprint part agree, since the fingerprint is the sum of both parts.
  // Both halves of a reply are judged at once, and each candidate keeps the
  // half of its own table. The decision replaces the words with their
  // updated form for the writes.
  logic        up_valid;
  logic [5:0]  up_row;
  logic [15:0] up_row_fp;
  logic        up_id_equal;
  logic        dn_valid;
  logic [5:0]  dn_row;
  logic [15:0] dn_row_fp;
  logic        dn_id_equal;
  logic [1:0]  reply_free;
  logic [1:0]  reply_same;
  logic [1:0]  reply_found;
  logic [95:0] candidate_word  [4];
  logic [3:0]  candidate_fixed;
  logic [3:0]  candidate_broken;
  logic [3:0]  candidate_same;
  logic [3:0]  candidate_free;
  logic [3:0]  candidate_found;

  assign up_valid       = shadow_rsp_data[SH_UP_VALID];
  assign up_row         = shadow_rsp_data[SH_UP_ROW_LO +: 6];
  assign up_id_equal    = shadow_rsp_data[SH_TEID_LO +: 32] == teid;
  assign dn_valid       = shadow_rsp_data[SH_DN_VALID];
  assign dn_row         = shadow_rsp_data[SH_DN_ROW_LO +: 6];
  assign dn_id_equal    = shadow_rsp_data[SH_ARG_LO +: 32] == argument;
  assign reply_free     = {~dn_valid, ~up_valid};
  assign reply_same[0]  = up_valid & up_id_equal & (up_row_fp == up_fp_part);
  assign reply_same[1]  = dn_valid & dn_id_equal & (dn_row_fp == dn_fp_part);
  assign reply_found[0] = up_valid & up_id_equal & (up_row == row);
  assign reply_found[1] = dn_valid & dn_id_equal & (dn_row == row);

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    logic        reply_here;
    logic        candidate_clk;
    logic [95:0] word_q;
    logic        fixed_q;
    logic        broken_q;
    logic        same_q;
    logic        free_q;
    logic        found_q;

    assign reply_here = shadow_rsp_valid && (reply_step == 2'(k));

    mup_clock_gate u_gate (
      .clk         (clk),
      .enable      (reply_here | decide),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      if (decide) begin
        word_q <= updated[k];
      end else begin
        word_q   <= shadow_rsp_data;
        fixed_q  <= shadow_rsp_corrected;
        broken_q <= shadow_rsp_uncorrectable;
        same_q   <= reply_same[k % 2];
        free_q   <= reply_free[k % 2];
        found_q  <= reply_found[k % 2];
      end
    end

    assign candidate_word[k]   = word_q;
    assign candidate_fixed[k]  = fixed_q;
    assign candidate_broken[k] = broken_q;
    assign candidate_same[k]   = same_q;
    assign candidate_free[k]   = free_q;
    assign candidate_found[k]  = found_q;
  end

  // ---------------------------------------------------------------------------
  // Path rows
  // ---------------------------------------------------------------------------

  mup_row_table u_rows (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (mode == MODE_START),
    .read_select   (row_select),
    .read_valid    (read_valid),
    .read_up_fp    (read_up_fp),
    .read_up_index (read_up_index),
    .read_dn_fp    (read_dn_fp),
    .read_dn_index (read_dn_index),
    .read_count    (read_count),
    .up_lookup_row (up_row),
    .up_lookup_fp  (up_row_fp),
    .dn_lookup_row (dn_row),
    .dn_lookup_fp  (dn_row_fp),
    .row_write     (decide & accepted & op_path),
    .row_select    (row),
    .row_up_fp     (new_up_fp),
    .row_up_index  (new_up_index),
    .row_dn_fp     (new_dn_fp),
    .row_dn_index  (new_dn_index),
    .count_write   (decide & accepted & (op_add | op_delete)),
    .count_row     (row),
    .count_value   (row_count_next)
  );

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic       any_broken;
  logic       up_same;
  logic       dn_same;
  logic       up_free;
  logic       dn_free;
  logic       up_found;
  logic       dn_found;
  logic [3:0] status;

  assign any_broken = |candidate_broken;
  assign up_same    = candidate_same[0] | candidate_same[2];
  assign dn_same    = candidate_same[1] | candidate_same[3];
  assign up_free    = candidate_free[0] | candidate_free[2];
  assign dn_free    = candidate_free[1] | candidate_free[3];
  assign up_found   = candidate_found[0] | candidate_found[2];
  assign dn_found   = candidate_found[1] | candidate_found[3];

  always_comb begin
    status = SEQ_OK;
    if (bad) begin
      status = SEQ_BAD;
    end else if (op_add) begin
      if (any_broken) begin
        status = SEQ_SHADOW;
      end else if (up_same || dn_same) begin
        status = SEQ_DUPLICATE;
      end else if (!up_free || !dn_free) begin
        status = SEQ_FULL;
      end else if (!row_match) begin
        status = SEQ_ROW_DIFF;
      end
    end else if (op_delete) begin
      if (any_broken) begin
        status = SEQ_SHADOW;
      end else if (!row_match || !up_found || !dn_found) begin
        status = SEQ_NOT_FOUND;
      end
    end else if (op_path) begin
      if (row_busy) begin
        status = SEQ_ROW_BUSY;
      end
    end
  end

  assign decide   = (front == FRONT_DECIDE) & writer_idle;
  assign accepted = status == SEQ_OK;

  // An add takes way 0 where it is free, a delete the way that holds the key.
  logic       up_way;
  logic       dn_way;
  logic [7:0] up_index;
  logic [7:0] dn_index;

  assign up_way   = op_add ? ~candidate_free[0] : ~candidate_found[0];
  assign dn_way   = op_add ? ~candidate_free[1] : ~candidate_found[1];
  assign up_index = up_way ? up_index1 : up_index0;
  assign dn_index = dn_way ? dn_index1 : dn_index0;

  // ---------------------------------------------------------------------------
  // Table codewords
  // ---------------------------------------------------------------------------

  logic [113:0] up_entry;
  logic [113:0] dn_entry;
  logic [227:0] path_entry;
  logic [56:0]  code_data [4];
  logic [63:0]  code      [4];

  assign up_entry   = {21'b0, qfi, argument, row, up_fp, teid, 1'b1};
  assign dn_entry   = {21'b0, qfi, teid, row, dn_fp, argument, 1'b1};
  assign path_entry = {18'b0, peer_v4, function_code, locator, peer, 1'b1};

  // Encoders 0 and 1 serve the downlink entry and encoders 2 and 3 the uplink
  // entry, or all four the path row.
  assign code_data[0] = op_path ? path_entry[56:0]    : dn_entry[56:0];
  assign code_data[1] = op_path ? path_entry[113:57]  : dn_entry[113:57];
  assign code_data[2] = op_path ? path_entry[170:114] : up_entry[56:0];
  assign code_data[3] = op_path ? path_entry[227:171] : up_entry[113:57];

  for (genvar k = 0; k < 4; k++) begin : g_encode
    mup_secded_enc #(
      .DATA (57)
    ) u_encode (
      .data (code_data[k]),
      .code (code[k])
    );
  end

  // The codewords are registered in the cycle after the take, which every
  // command passes through on its way to the decision.
  logic        code_load;
  logic        code_clk;
  logic [63:0] code_q [4];

  assign code_load = (front == FRONT_ENCODE) | ((front == FRONT_READ) & (read_step == 2'd0));

  mup_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_load),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_q         <= code;
    row_count_next <= op_add ? row_count + 12'd1 : row_count - 12'd1;
  end

  logic [127:0] dn_word;
  logic [127:0] up_word;
  logic [255:0] path_word;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      dn_word[i] = code_q[i % 2][i / 2];
      up_word[i] = code_q[2 + i % 2][i / 2];
    end
    for (int i = 0; i < 256; i++) begin
      path_word[i] = code_q[i % 4][i / 4];
    end
  end

  // ---------------------------------------------------------------------------
  // Writer job
  // ---------------------------------------------------------------------------

  // An add writes the downlink entry before the uplink one, and a delete
  // clears the uplink entry first, so a lane never holds a forward entry
  // without its reverse one.
  logic         job_load;
  logic [3:0]   job_pipes;
  logic         job_first;
  logic [2:0]   job_first_words;
  logic [255:0] job_first_data;
  logic [63:0]  job_first_command;
  logic         job_second;
  logic [127:0] job_second_data;
  logic [63:0]  job_second_command;
  logic [31:0]  job_ack_data;

  // A bad operation is acknowledged as operation 0
  logic [2:0] ack_op;

  assign ack_op       = (op_add | op_delete | op_path | op_source) ? op[2:0] : 3'd0;
  assign job_ack_data = {source_lane, ack_op, status, 8'b0, tag};

  // The data and commands follow the operation alone, so the late status
  // reaches only the job's valid bits.
  always_comb begin
    job_load           = mode_job | decide;
    job_first          = mode_job | accepted;
    job_pipes          = 4'hF;
    job_first_words    = 3'd0;
    job_first_data     = '0;
    job_first_command  = mode_command;
    job_second         = 1'b0;
    job_second_data    = '0;
    job_second_command = '0;
    if (!mode_job && op_add) begin
      job_pipes          = PIPES'(1) << pipe;
      job_first_words    = 3'd2;
      job_first_data     = {128'b0, dn_word};
      job_first_command  = {TW_DOWNLINK, dn_way, 3'b0, dn_index, 48'b0};
      job_second         = 1'b1;
      job_second_data    = up_word;
      job_second_command = {TW_UPLINK, up_way, 3'b0, up_index, 48'b0};
    end else if (!mode_job && op_delete) begin
      job_pipes          = PIPES'(1) << pipe;
      job_first_words    = 3'd2;
      job_first_command  = {TW_UPLINK, up_way, 3'b0, up_index, 48'b0};
      job_second         = 1'b1;
      job_second_command = {TW_DOWNLINK, dn_way, 3'b0, dn_index, 48'b0};
    end else if (!mode_job && op_path) begin
      job_first_words    = 3'd4;
      job_first_data     = path_word;
      job_first_command  = {TW_PATH, 4'b0, 2'b0, row, 48'b0};
    end else if (!mode_job) begin
      job_first_words    = 3'd3;
      job_first_data     = {96'b0, locator[63:32], peer};
      job_first_command  = {TW_SOURCE, 60'b0};
    end
  end

  mup_table_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .job_load           (job_load),
    .job_pipes          (job_pipes),
    .job_first          (job_first),
    .job_first_words    (job_first_words),
    .job_first_data     (job_first_data),
    .job_first_command  (job_first_command),
    .job_second         (job_second),
    .job_second_data    (job_second_data),
    .job_second_command (job_second_command),
    .job_ack            (decide),
    .job_ack_pipe       (source_pipe),
    .job_ack_data       (job_ack_data),
    .idle               (writer_idle),
    .tbl_wr_valid       (tbl_wr_valid),
    .tbl_wr_cmd         (tbl_wr_cmd),
    .tbl_wr_data        (tbl_wr_data),
    .tbl_wr_done        (tbl_wr_done),
    .ack_valid          (ack_valid),
    .ack_data           (ack_data)
  );

  // ---------------------------------------------------------------------------
  // Shadow update
  // ---------------------------------------------------------------------------

  // Every candidate word is rewritten with the changed slot halves, or as
  // corrected. A downlink candidate at the same position as the uplink one of
  // its way is the same word and is written once.
  logic [10:0] up_target;
  logic [10:0] dn_target;
  logic [38:0] up_half;
  logic [38:0] dn_half;
  logic [3:0]  rewrite;

  assign up_target = {pipe, up_way, up_index};
  assign dn_target = {pipe, dn_way, dn_index};
  assign up_half   = op_add ? {row, teid, 1'b1} : '0;
  assign dn_half   = op_add ? {row, argument, 1'b1} : '0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic up_hit;
      logic dn_hit;
      logic repeat_word;
      up_hit      = accepted & (op_add | op_delete) & (candidate_addr[k] == up_target);
      dn_hit      = accepted & (op_add | op_delete) & (candidate_addr[k] == dn_target);
      repeat_word = (k % 2 == 1) && (candidate_addr[k] == candidate_addr[k - k % 2]);
      updated[k]  = candidate_word[k];
      if (up_hit) begin
        updated[k][38:0] = up_half;
      end
      if (dn_hit) begin
        updated[k][77:39] = dn_half;
      end
      rewrite[k] = (op_add | op_delete) & ~bad & ~candidate_broken[k] & ~repeat_word
                 & (candidate_fixed[k] | up_hit | dn_hit);
    end
  end

  // Writes leave one a cycle from a register, lowest candidate first. The
  // sweep counts its addresses in the same register and writes zeros.
  logic [95:0] write_data;
  logic [3:0]  write_left;
  logic [3:0]  write_pick;
  logic [1:0]  write_next;

  assign write_pick = decide ? rewrite : write_left;

  always_comb begin
    write_next = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (write_pick[k]) begin
        write_next = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_left <= '0;
    end else if (decide || (front == FRONT_UPDATE)) begin
      write_left <= write_pick & ~(4'(1) << write_next);
    end
  end

  always_ff @(posedge clk) begin
    if (mode == MODE_START) begin
      write_addr <= '0;
      write_data <= '0;
    end else if (mode == MODE_SWEEP) begin
      write_addr <= write_addr + 11'd1;
    end else if (decide) begin
      write_addr <= candidate_addr[write_next];
      write_data <= updated[write_next];
    end else if (front == FRONT_UPDATE) begin
      write_addr <= candidate_addr[write_next];
      write_data <= candidate_word[write_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Front sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front <= FRONT_IDLE;
    end else begin
      unique case (front)
        FRONT_IDLE: begin
          if (take && !short_command && (op_add || op_delete) && (pipe_byte <= 8'd3) && (row_byte <= 8'd63)) begin
            front <= FRONT_READ;
          end else if (take) begin
            front <= FRONT_ENCODE;
          end
        end
        FRONT_ENCODE: begin
          front <= FRONT_DECIDE;
        end
        FRONT_READ: begin
          if (read_step == 2'd3) begin
            front <= FRONT_COLLECT;
          end
        end
        FRONT_COLLECT: begin
          if (reply_last) begin
            front <= FRONT_DECIDE;
          end
        end
        FRONT_DECIDE: begin
          if (decide && (rewrite != '0)) begin
            front <= FRONT_UPDATE;
          end else if (decide) begin
            front <= FRONT_IDLE;
          end
        end
        FRONT_UPDATE: begin
          if (write_left == '0) begin
            front <= FRONT_IDLE;
          end
        end
        default: front <= FRONT_IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow port
  // ---------------------------------------------------------------------------

  logic sweeping;
  logic reading;
  logic updating;

  assign sweeping = mode == MODE_SWEEP;
  assign reading  = front == FRONT_READ;
  assign updating = front == FRONT_UPDATE;

  assign shadow_req_valid = sweeping | reading | updating;
  assign shadow_req_write = sweeping | updating;
  assign shadow_req_addr  = reading ? candidate_addr[read_step] : write_addr;
  assign shadow_req_data  = write_data;

endmodule
