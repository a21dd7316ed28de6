// =============================================================================
// mup_lookup.sv         Session and path table lookup, stages 3 to 7
// =============================================================================

module mup_lookup
  import mup_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,

  input  logic         lk_valid,
  input  logic         lk_dir,
  input  logic [7:0]   lk_idx0,
  input  logic [7:0]   lk_idx1,
  input  logic [31:0]  lk_id,
  input  logic [15:0]  lk_fp,
  input  logic [127:0] lk_peer,
  input  logic [63:0]  lk_locator,
  input  logic         lk_family_v4,

  output logic         lr_valid,
  output logic         lr_hit,
  output logic [7:0]   lr_status,
  output logic [31:0]  lr_other_id,
  output logic [5:0]   lr_qfi,
  output logic [63:0]  lr_locator,
  output logic [15:0]  lr_function,
  output logic [127:0] lr_peer,
  output logic         lr_peer_v4,

  output logic         wb_hold,

  input  logic         tw_go,
  input  logic [1:0]   tw_target,
  input  logic         tw_way,
  input  logic [7:0]   tw_index,
  input  logic [255:0] tw_code,
  input  logic         sweep,
  output logic         tw_free,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         mbist_mode,
  input  logic         mbist_valid,
  input  logic         mbist_write,
  input  logic [10:0]  mbist_addr,
  input  logic         mbist_data,
  input  logic         mbist_clear,
  output logic [4:0]   mbist_fail
);

  localparam logic [1:0] TARGET_UPLINK   = TW_UPLINK[1:0];
  localparam logic [1:0] TARGET_DOWNLINK = TW_DOWNLINK[1:0];
  localparam logic [1:0] TARGET_PATH     = TW_PATH[1:0];

  // ---------------------------------------------------------------------------
  // Sequencer write decode
  // ---------------------------------------------------------------------------

  logic [1:0] select_up;
  logic [1:0] select_down;
  logic       select_path;
  logic [1:0] entry_write_up;
  logic [1:0] entry_write_down;
  logic       path_write;

  for (genvar w = 0; w < 2; w++) begin : g_select
    assign select_up[w]        = sweep | ((tw_target == TARGET_UPLINK) & (tw_way == w[0]));
    assign select_down[w]      = sweep | ((tw_target == TARGET_DOWNLINK) & (tw_way == w[0]));
    assign entry_write_up[w]   = tw_go & select_up[w];
    assign entry_write_down[w] = tw_go & select_down[w];
  end

  assign select_path = sweep | (tw_target == TARGET_PATH);
  assign path_write  = tw_go & select_path;

  // Path row written on this edge, one bit for each row
  logic [ROWS-1:0] rows_written_now;

  assign rows_written_now = {ROWS{path_write}} & (ROWS'(1) << tw_index[ROW_BITS-1:0]);

  // ---------------------------------------------------------------------------
  // Lookup reads and the free signal
  // ---------------------------------------------------------------------------

  logic read_up;
  logic read_down;
  logic read_path;
  logic s5_valid;

  assign read_up   = lk_valid & ~lk_dir;
  assign read_down = lk_valid & lk_dir;
  assign read_path = s5_valid & ~stall;

  assign tw_free = ~(read_up & (select_up[0] | select_up[1]))
                 & ~(read_down & (select_down[0] | select_down[1]))
                 & ~(read_path & select_path);

  // ===========================================================================
  // Stage 3: table read
  // ===========================================================================

  logic             s3_valid;
  logic             s3_dir;
  logic [1:0][7:0]  s3_index;
  logic [31:0]      s3_id;
  logic [15:0]      s3_fingerprint;
  logic [127:0]     s3_key;
  logic             s3_family_v4;
  logic [1:0]       s3_written;
  logic [1:0]       s3_written_now;
  logic [ROWS-1:0]  s3_rows;
  logic [ROWS-1:0]  s3_rows_next;

  // Request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s3_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_dir         <= lk_dir;
      s3_index       <= {lk_idx1, lk_idx0};
      s3_id          <= lk_id;
      s3_fingerprint <= lk_fp;
      s3_key         <= lk_dir ? {64'b0, lk_locator} : lk_peer;
      s3_family_v4   <= lk_family_v4;
    end
  end

  // Writes seen since the read
  for (genvar w = 0; w < 2; w++) begin : g_s3_written
    assign s3_written_now[w] = (s3_dir ? entry_write_down[w] : entry_write_up[w]) & (tw_index == s3_index[w]);
  end

  // Path rows written before the packet's row is known
  assign s3_rows_next = s3_rows | rows_written_now;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s3_written <= '0;
      s3_rows    <= '0;
    end else begin
      s3_written <= s3_written | s3_written_now;
      s3_rows    <= s3_rows_next;
    end
  end

  // Read data capture
  // The macro output is valid only in the cycle after the read, so it is
  // taken on that edge even under stall and kept in a holding copy.
  logic         read_done;
  logic [127:0] up_read   [2];
  logic [127:0] down_read [2];
  logic [255:0] table_read;
  logic [255:0] table_held;
  logic [255:0] s4_words;

  assign table_read = s3_dir ? {down_read[1], down_read[0]} : {up_read[1], up_read[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stall && read_done) begin
      table_held <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s4_words <= read_done ? table_read : table_held;
    end
  end

  // ===========================================================================
  // Stage 4: check
  // ===========================================================================

  logic             s4_valid;
  logic             s4_dir;
  logic [1:0][7:0]  s4_index;
  logic [31:0]      s4_id;
  logic [15:0]      s4_fingerprint;
  logic [127:0]     s4_key;
  logic             s4_family_v4;
  logic [1:0]       s4_written;
  logic [1:0]       s4_written_now;
  logic [ROWS-1:0]  s4_rows;
  logic [ROWS-1:0]  s4_rows_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (!stall) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s4_dir         <= s3_dir;
      s4_index       <= s3_index;
      s4_id          <= s3_id;
      s4_fingerprint <= s3_fingerprint;
      s4_key         <= s3_key;
      s4_family_v4   <= s3_family_v4;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_s4_written
    assign s4_written_now[w] = (s4_dir ? entry_write_down[w] : entry_write_up[w]) & (tw_index == s4_index[w]);
  end

  assign s4_rows_next = s4_rows | rows_written_now;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s4_written <= s3_written | s3_written_now;
      s4_rows    <= s3_rows_next;
    end else begin
      s4_written <= s4_written | s4_written_now;
      s4_rows    <= s4_rows_next;
    end
  end

  // Correction of both ways
  logic [127:0] way_fixed_word [2];
  logic [1:0]   way_key_bad;
  logic [1:0]   way_data_bad;
  logic [1:0]   way_fixed;

  for (genvar w = 0; w < 2; w++) begin : g_correct
    mup_entry_correct u_entry_correct (
      .word       (s4_words[128*w +: 128]),
      .fixed_word (way_fixed_word[w]),
      .key_bad    (way_key_bad[w]),
      .data_bad   (way_data_bad[w]),
      .fixed      (way_fixed[w])
    );
  end

  // ===========================================================================
  // Stage 5: select
  // ===========================================================================

  logic             s5_dir;
  logic [1:0][7:0]  s5_index;
  logic [31:0]      s5_id;
  logic [15:0]      s5_fingerprint;
  logic [127:0]     s5_key;
  logic             s5_family_v4;
  logic [1:0]       s5_written;
  logic [1:0]       s5_written_now;
  logic [1:0]       s5_targeted;
  logic [ROWS-1:0]  s5_rows;
  logic [127:0]     s5_word [2];
  logic [1:0]       s5_key_bad;
  logic [1:0]       s5_data_bad;
  logic [1:0]       s5_fixed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (!stall) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s5_dir         <= s4_dir;
      s5_index       <= s4_index;
      s5_id          <= s4_id;
      s5_fingerprint <= s4_fingerprint;
      s5_key         <= s4_key;
      s5_family_v4   <= s4_family_v4;
      s5_word        <= way_fixed_word;
      s5_key_bad     <= way_key_bad;
      s5_data_bad    <= way_data_bad;
      s5_fixed       <= way_fixed;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_s5_written
    assign s5_targeted[w]    = (s5_dir ? select_down[w] : select_up[w]) & (tw_index == s5_index[w]);
    assign s5_written_now[w] = tw_go & s5_targeted[w];
  end

  // Way select
  // The selected row addresses the path macro on the next edge. At most one
  // way matches, because a key pair is stored once and both candidates of
  // an id and fingerprint are checked on add.
  logic [1:0]  way_match;
  logic [5:0]  way_row      [2];
  logic [31:0] way_other_id [2];
  logic [5:0]  way_qfi      [2];
  logic        s5_hit;
  logic        s5_way;
  logic [5:0]  s5_row;

  for (genvar w = 0; w < 2; w++) begin : g_way
    mup_way_check u_way_check (
      .fixed_word  (s5_word[w]),
      .key_bad     (s5_key_bad[w]),
      .id          (s5_id),
      .fingerprint (s5_fingerprint),
      .match       (way_match[w]),
      .row         (way_row[w]),
      .other_id    (way_other_id[w]),
      .qfi         (way_qfi[w])
    );
  end

  assign s5_hit = |way_match;
  assign s5_way = ~way_match[0];
  assign s5_row = way_match[0] ? way_row[0] : way_row[1];

  // Path row writes while waiting
  // Each way looks up its own row straight from the stage register, and the
  // 64-to-1 mux feeds the mark register directly. The way select and the
  // status change wait for stage 6, because the key compare fills stage 5.
  logic [1:0] way_row_written;

  for (genvar w = 0; w < 2; w++) begin : g_way_row
    assign way_row_written[w] = s5_rows[way_row[w]];
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s5_written <= s4_written | s4_written_now;
      s5_rows    <= s4_rows_next;
    end else begin
      s5_written <= s5_written | s5_written_now;
      s5_rows    <= s5_rows | rows_written_now;
    end
  end

  // Table status
  logic [7:0] s5_status;

  always_comb begin
    if (!s5_hit) begin
      s5_status = (|s5_key_bad) ? ST_ECC : ST_MISS;
    end else if (s5_data_bad[s5_way]) begin
      s5_status = ST_ECC;
    end else begin
      s5_status = ST_PASS;
    end
  end

  // Table write-back requests, one for each way
  logic [1:0] table_back;

  for (genvar w = 0; w < 2; w++) begin : g_table_back
    assign table_back[w] = ~stall & s5_valid & s5_fixed[w] & ~s5_written[w];
  end

  // ===========================================================================
  // Stage 6: row read
  // ===========================================================================

  logic         s6_valid;
  logic         s6_dir;
  logic [127:0] s6_key;
  logic         s6_family_v4;
  logic [7:0]   s6_status;
  logic         s6_way;
  logic [1:0]   s6_marked;
  logic [7:0]   s6_table_status;
  logic [31:0]  s6_other_id;
  logic [5:0]   s6_qfi;
  logic [5:0]   s6_row;
  logic         s6_row_written;
  logic         s6_row_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (!stall) begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s6_dir       <= s5_dir;
      s6_key       <= s5_key;
      s6_family_v4 <= s5_family_v4;
      s6_status    <= s5_status;
      s6_way       <= s5_way;
      s6_marked    <= way_row_written;
      s6_other_id  <= way_other_id[s5_way];
      s6_qfi       <= way_qfi[s5_way];
      s6_row       <= s5_row;
    end
  end

  // Row mark
  assign s6_table_status = ((s6_status == ST_PASS) && s6_marked[s6_way]) ? ST_ROW_CHANGED : s6_status;

  assign s6_row_now = path_write & (tw_index[ROW_BITS-1:0] == s6_row);

  always_ff @(posedge clk) begin
    if (!stall) begin
      s6_row_written <= 1'b0;
    end else begin
      s6_row_written <= s6_row_written | s6_row_now;
    end
  end

  // Row data capture, as for the table words
  // The syndromes are taken behind the macro, because correction and the
  // 128-bit compare fill stage 7. They are held like the word, with the
  // choice after the trees so that the trees start at the macro output.
  logic            row_read_done;
  logic [255:0]    path_read;
  logic [255:0]    row_held;
  logic [3:0][5:0] read_syndrome;
  logic [3:0]      read_parity;
  logic [3:0][5:0] held_syndrome;
  logic [3:0]      held_parity;
  logic [255:0]    s7_word;
  logic [3:0][5:0] s7_syndrome;
  logic [3:0]      s7_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read_done <= 1'b0;
    end else begin
      row_read_done <= read_path;
    end
  end

  mup_row_syndrome u_row_syndrome (
    .word     (path_read),
    .syndrome (read_syndrome),
    .parity   (read_parity)
  );

  always_ff @(posedge clk) begin
    if (stall && row_read_done) begin
      row_held      <= path_read;
      held_syndrome <= read_syndrome;
      held_parity   <= read_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s7_word     <= row_read_done ? path_read : row_held;
      s7_syndrome <= row_read_done ? read_syndrome : held_syndrome;
      s7_parity   <= row_read_done ? read_parity : held_parity;
    end
  end

  // ===========================================================================
  // Stage 7: confirm
  // ===========================================================================

  logic         s7_valid;
  logic         s7_dir;
  logic [127:0] s7_key;
  logic         s7_family_v4;
  logic [7:0]   s7_status;
  logic [5:0]   s7_row;
  logic         s7_row_written;
  logic         s7_row_now;
  logic         s7_targeted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else if (!stall) begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s7_dir       <= s6_dir;
      s7_key       <= s6_key;
      s7_family_v4 <= s6_family_v4;
      s7_status    <= s6_table_status;
      lr_other_id  <= s6_other_id;
      lr_qfi       <= s6_qfi;
      s7_row       <= s6_row;
    end
  end

  assign s7_targeted = select_path & (tw_index[ROW_BITS-1:0] == s7_row);
  assign s7_row_now  = tw_go & s7_targeted;

  always_ff @(posedge clk) begin
    if (!stall) begin
      s7_row_written <= s6_row_written | s6_row_now;
    end else begin
      s7_row_written <= s7_row_written | s7_row_now;
    end
  end

  // Row check
  logic         row_confirmed;
  logic         row_bad;
  logic         row_fixed;
  logic [255:0] row_fixed_word;
  logic         family_differs;
  logic [7:0]   row_status;

  mup_row_check u_row_check (
    .word          (s7_word),
    .syndrome      (s7_syndrome),
    .parity        (s7_parity),
    .downlink      (s7_dir),
    .confirm_key   (s7_key),
    .confirmed     (row_confirmed),
    .peer          (lr_peer),
    .locator       (lr_locator),
    .function_code (lr_function),
    .peer_v4       (lr_peer_v4),
    .bad           (row_bad),
    .fixed         (row_fixed),
    .fixed_word    (row_fixed_word)
  );

  assign family_differs = s7_dir & (lr_peer_v4 != s7_family_v4);

  always_comb begin
    if (row_bad) begin
      row_status = ST_ECC;
    end else if (!row_confirmed) begin
      row_status = ST_CONFIRM;
    end else if (family_differs) begin
      row_status = ST_FAMILY;
    end else begin
      row_status = s7_dir ? ST_DOWNLINK : ST_UPLINK;
    end
  end

  // Result
  assign lr_valid  = s7_valid;
  assign lr_status = (s7_status != ST_PASS) ? s7_status : row_status;
  assign lr_hit    = (s7_status == ST_PASS) & ~row_bad & row_confirmed & ~family_differs;

  // Path row write-back request
  logic path_back;

  assign path_back = ~stall & s7_valid & (s7_status == ST_PASS) & row_fixed & ~s7_row_written;

  // ===========================================================================
  // Write-back and macro ports
  // ===========================================================================

  // Each macro has its own entry
  logic [1:0]       back_up;
  logic [1:0]       back_down;
  logic             back_path;
  logic [1:0][7:0]  back_up_index;
  logic [1:0][7:0]  back_down_index;
  logic [5:0]       back_path_row;
  logic [127:0]     back_up_word   [2];
  logic [127:0]     back_down_word [2];
  logic [255:0]     back_path_word;
  logic [1:0]       back_go_up;
  logic [1:0]       back_go_down;
  logic             back_go_path;
  logic [4:0]       back_hold;

  for (genvar w = 0; w < 2; w++) begin : g_back
    mup_write_back #(
      .ADDRESS_BITS     (8),
      .WIDTH            (128)
    ) u_back_up (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .mbist_mode       (mbist_mode),
      .write_go         (tw_go),
      .write_select     (select_up[w]),
      .write_address    (tw_index),
      .request          (table_back[w] & ~s5_dir),
      .request_targeted (s5_targeted[w]),
      .request_address  (s5_index[w]),
      .request_word     (s5_word[w]),
      .applied          (back_go_up[w]),
      .back_valid       (back_up[w]),
      .back_address     (back_up_index[w]),
      .back_word        (back_up_word[w]),
      .back_hold        (back_hold[w])
    );

    mup_write_back #(
      .ADDRESS_BITS     (8),
      .WIDTH            (128)
    ) u_back_down (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .mbist_mode       (mbist_mode),
      .write_go         (tw_go),
      .write_select     (select_down[w]),
      .write_address    (tw_index),
      .request          (table_back[w] & s5_dir),
      .request_targeted (s5_targeted[w]),
      .request_address  (s5_index[w]),
      .request_word     (s5_word[w]),
      .applied          (back_go_down[w]),
      .back_valid       (back_down[w]),
      .back_address     (back_down_index[w]),
      .back_word        (back_down_word[w]),
      .back_hold        (back_hold[2+w])
    );
  end

  mup_write_back #(
    .ADDRESS_BITS     (ROW_BITS),
    .WIDTH            (256)
  ) u_back_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mbist_mode       (mbist_mode),
    .write_go         (tw_go),
    .write_select     (select_path),
    .write_address    (tw_index[ROW_BITS-1:0]),
    .request          (path_back),
    .request_targeted (s7_targeted),
    .request_address  (s7_row),
    .request_word     (row_fixed_word),
    .applied          (back_go_path),
    .back_valid       (back_path),
    .back_address     (back_path_row),
    .back_word        (back_path_word),
    .back_hold        (back_hold[4])
  );

  assign wb_hold = |back_hold;

  // Session table macros
  logic [4:0]   port_ce;
  logic [4:0]   port_we;
  logic [7:0]   port_addr [4];
  logic [127:0] port_wd   [4];
  logic [5:0]   path_addr;
  logic [255:0] path_wd;

  for (genvar w = 0; w < 2; w++) begin : g_up
    mup_table_port #(
      .ADDRESS_BITS  (8),
      .WIDTH         (128)
    ) u_port (
      .read          (read_up),
      .read_address  (w == 0 ? lk_idx0 : lk_idx1),
      .write_select  (select_up[w]),
      .write_go      (tw_go),
      .write_address (tw_index),
      .write_data    (tw_code[127:0]),
      .back_select   (back_up[w]),
      .back_address  (back_up_index[w]),
      .back_data     (back_up_word[w]),
      .back_go       (back_go_up[w]),
      .ce            (port_ce[w]),
      .we            (port_we[w]),
      .addr          (port_addr[w]),
      .wd            (port_wd[w])
    );
  end

  for (genvar w = 0; w < 2; w++) begin : g_down
    mup_table_port #(
      .ADDRESS_BITS  (8),
      .WIDTH         (128)
    ) u_port (
      .read          (read_down),
      .read_address  (w == 0 ? lk_idx0 : lk_idx1),
      .write_select  (select_down[w]),
      .write_go      (tw_go),
      .write_address (tw_index),
      .write_data    (tw_code[127:0]),
      .back_select   (back_down[w]),
      .back_address  (back_down_index[w]),
      .back_data     (back_down_word[w]),
      .back_go       (back_go_down[w]),
      .ce            (port_ce[2+w]),
      .we            (port_we[2+w]),
      .addr          (port_addr[2+w]),
      .wd            (port_wd[2+w])
    );
  end

  mup_table_port #(
    .ADDRESS_BITS  (6),
    .WIDTH         (256)
  ) u_port_path (
    .read          (read_path),
    .read_address  (s5_row),
    .write_select  (select_path),
    .write_go      (tw_go),
    .write_address (tw_index[ROW_BITS-1:0]),
    .write_data    (tw_code),
    .back_select   (back_path),
    .back_address  (back_path_row),
    .back_data     (back_path_word),
    .back_go       (back_go_path),
    .ce            (port_ce[4]),
    .we            (port_we[4]),
    .addr          (path_addr),
    .wd            (path_wd)
  );

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  sram_256x128 u_up_way0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[0]),
    .we          (port_we[0]),
    .addr        (port_addr[0]),
    .wd          (port_wd[0]),
    .rd          (up_read[0]),
    .scan_mode   (scan_mode),
    .mbist_mode  (mbist_mode),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[0])
  );

  sram_256x128 u_up_way1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[1]),
    .we          (port_we[1]),
    .addr        (port_addr[1]),
    .wd          (port_wd[1]),
    .rd          (up_read[1]),
    .scan_mode   (scan_mode),
    .mbist_mode  (mbist_mode),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[1])
  );

  sram_256x128 u_dn_way0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[2]),
    .we          (port_we[2]),
    .addr        (port_addr[2]),
    .wd          (port_wd[2]),
    .rd          (down_read[0]),
    .scan_mode   (scan_mode),
    .mbist_mode  (mbist_mode),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[2])
  );

  sram_256x128 u_dn_way1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[3]),
    .we          (port_we[3]),
    .addr        (port_addr[3]),
    .wd          (port_wd[3]),
    .rd          (down_read[1]),
    .scan_mode   (scan_mode),
    .mbist_mode  (mbist_mode),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[3])
  );

  sram_64x256 u_path (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (port_ce[4]),
    .we          (port_we[4]),
    .addr        (path_addr),
    .wd          (path_wd),
    .rd          (path_read),
    .scan_mode   (scan_mode),
    .mbist_mode  (mbist_mode),
    .mbist_valid (mbist_valid),
    .mbist_write (mbist_write),
    .mbist_addr  (mbist_addr),
    .mbist_data  (mbist_data),
    .mbist_clear (mbist_clear),
    .mbist_fail  (mbist_fail[4])
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Simulation checks, compiled with MUP_CHECKS alone (the benches define it).
  // They start once a reset has been seen: before it, the registers hold
  // their power-up values, and the pipe's reset arrives through the top's
  // synchronizer stages several cycles after the clock starts.
`ifdef MUP_CHECKS
  logic chk_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      chk_reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) lk_valid |-> !stall);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) tw_go |-> tw_free);
`endif

endmodule
