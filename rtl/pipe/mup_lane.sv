// =============================================================================
// mup_lane.sv           One lane, stages 0 to 12
// =============================================================================

module mup_lane
  import mup_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rx_valid,
  output logic                   rx_ready,
  input  logic                   rx_sop,
  input  logic                   rx_eop,
  input  logic [MTY_BITS-1:0]    rx_mty,
  input  logic [BEAT_BITS-1:0]   rx_data,
  input  logic [SIDE_BITS-1:0]   rx_side,

  output logic                   tx_valid,
  input  logic                   tx_ready,
  output logic                   tx_sop,
  output logic                   tx_eop,
  output logic [MTY_BITS-1:0]    tx_mty,
  output logic [BEAT_BITS-1:0]   tx_data,
  output logic [SIDE_BITS-1:0]   tx_side,

  input  logic                   ack_valid,
  input  logic [31:0]            ack_data,
  output logic                   cmd_valid,
  output logic [CMD_BYTES*8-1:0] cmd_data,
  output logic                   cmd_short,
  input  logic [1:0]             cmd_free,

  input  logic                   lanes_open,
  input  logic                   tw_hold,
  input  logic                   tw_go,
  input  logic [1:0]             tw_target,
  input  logic                   tw_way,
  input  logic [7:0]             tw_index,
  input  logic [255:0]           tw_code,
  input  logic                   sweep,
  output logic                   tw_free,
  input  logic [31:0]            src_v4,
  input  logic [127:0]           src_v6,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic                   mbist_mode,
  input  logic                   mbist_valid,
  input  logic                   mbist_write,
  input  logic [10:0]            mbist_addr,
  input  logic                   mbist_data,
  input  logic                   mbist_clear,
  output logic [4:0]             mbist_fail,
  output logic                   mbist_idle
);

  // Stall copies by load group
  localparam int STALL_RX        = 0;
  localparam int STALL_PARSER    = 1;
  localparam int STALL_HASH      = 2;
  localparam int STALL_DELAY     = 3;
  localparam int STALL_LOOKUP    = 4;
  localparam int STALL_BUILDER   = 5;
  localparam int STALL_REALIGNER = 6;
  localparam int STALL_COPIES    = 7;

  localparam int DESC_BITS = 37;

  logic [STALL_COPIES-1:0] stall;

  // ---------------------------------------------------------------------------
  // Stage 0, receive and admission
  // ---------------------------------------------------------------------------

  logic                 wb_hold;
  logic                 adm_valid;
  logic                 adm_sop;
  logic                 adm_eop;
  logic [MTY_BITS-1:0]  adm_mty;
  logic [BEAT_BITS-1:0] adm_data;
  logic [SIDE_BITS-1:0] adm_side;
  logic                 adm_ack;
  logic [22:0]          adm_ack_fields;
  logic [159:0]         peek_data;
  logic                 peek_eop;
  logic [MTY_BITS-1:0]  peek_mty;
  logic                 beat_held;

  mup_lane_rx u_rx (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall          (stall[STALL_RX]),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .rx_mty         (rx_mty),
    .rx_data        (rx_data),
    .rx_side        (rx_side),
    .lanes_open     (lanes_open),
    .mbist_mode     (mbist_mode),
    .tw_hold        (tw_hold),
    .wb_hold        (wb_hold),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_short      (cmd_short),
    .cmd_free       (cmd_free),
    .adm_valid      (adm_valid),
    .adm_sop        (adm_sop),
    .adm_eop        (adm_eop),
    .adm_mty        (adm_mty),
    .adm_data       (adm_data),
    .adm_side       (adm_side),
    .adm_ack        (adm_ack),
    .adm_ack_fields (adm_ack_fields),
    .peek_data      (peek_data),
    .peek_eop       (peek_eop),
    .peek_mty       (peek_mty),
    .beat_held      (beat_held)
  );

  // ---------------------------------------------------------------------------
  // Stages 1 and 2, parse and hash
  // ---------------------------------------------------------------------------

  logic                 parse_valid;
  logic                 parse_sop;
  logic                 parse_eop;
  logic [MTY_BITS-1:0]  parse_mty;
  logic [BEAT_BITS-1:0] parse_data;
  logic [SIDE_BITS-1:0] parse_side;
  logic                 pd_candidate;
  logic [7:0]           pd_status;
  logic                 pd_dir;
  logic                 pd_tagged;
  logic                 pd_outer_v4;
  logic [6:0]           pd_strip;
  logic [15:0]          pd_inner_len;
  logic                 pd_inner_v6;
  logic                 pd_family_v4;
  logic [31:0]          key_id;
  logic [127:0]         key_low;

  mup_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall          (stall[STALL_PARSER]),
    .scan_en        (scan_en),
    .adm_valid      (adm_valid),
    .adm_sop        (adm_sop),
    .adm_eop        (adm_eop),
    .adm_mty        (adm_mty),
    .adm_data       (adm_data),
    .adm_side       (adm_side),
    .adm_ack        (adm_ack),
    .adm_ack_fields (adm_ack_fields),
    .peek_data      (peek_data),
    .peek_eop       (peek_eop),
    .peek_mty       (peek_mty),
    .out_valid      (parse_valid),
    .out_sop        (parse_sop),
    .out_eop        (parse_eop),
    .out_mty        (parse_mty),
    .out_data       (parse_data),
    .out_side       (parse_side),
    .pd_candidate   (pd_candidate),
    .pd_status      (pd_status),
    .pd_dir         (pd_dir),
    .pd_tagged      (pd_tagged),
    .pd_outer_v4    (pd_outer_v4),
    .pd_strip       (pd_strip),
    .pd_inner_len   (pd_inner_len),
    .pd_inner_v6    (pd_inner_v6),
    .pd_family_v4   (pd_family_v4),
    .key_id         (key_id),
    .key_low        (key_low)
  );

  logic         lk_valid;
  logic         lk_dir;
  logic [7:0]   lk_idx0;
  logic [7:0]   lk_idx1;
  logic [31:0]  lk_id;
  logic [15:0]  lk_fp;
  logic [127:0] lk_peer;
  logic [63:0]  lk_locator;
  logic         lk_family_v4;

  mup_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall[STALL_HASH]),
    .head_move    (parse_valid & parse_sop),
    .candidate    (pd_candidate),
    .dir          (pd_dir),
    .family_v4    (pd_family_v4),
    .key_id       (key_id),
    .key_low      (key_low),
    .lk_valid     (lk_valid),
    .lk_dir       (lk_dir),
    .lk_idx0      (lk_idx0),
    .lk_idx1      (lk_idx1),
    .lk_id        (lk_id),
    .lk_fp        (lk_fp),
    .lk_peer      (lk_peer),
    .lk_locator   (lk_locator),
    .lk_family_v4 (lk_family_v4)
  );

  // ---------------------------------------------------------------------------
  // Stages 2 to 9, delay line
  // ---------------------------------------------------------------------------

  logic [DESC_BITS-1:0] parse_desc;
  logic                 desc_valid;
  logic [DESC_BITS-1:0] desc;
  logic                 early_head;
  logic                 beat_valid;
  logic                 beat_sop;
  logic                 beat_eop;
  logic [MTY_BITS-1:0]  beat_mty;
  logic [BEAT_BITS-1:0] beat_data;
  logic [SIDE_BITS-1:0] beat_side;

  assign parse_desc = {pd_candidate, pd_status, pd_dir, pd_tagged, pd_outer_v4, pd_strip, pd_inner_len,
                       pd_inner_v6, pd_family_v4};

  mup_delay_line #(
    .DESC_BITS (DESC_BITS)
  ) u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall      (stall[STALL_DELAY]),
    .scan_en    (scan_en),
    .in_valid   (parse_valid),
    .in_sop     (parse_sop),
    .in_eop     (parse_eop),
    .in_mty     (parse_mty),
    .in_data    (parse_data),
    .in_side    (parse_side),
    .in_desc    (parse_desc),
    .desc_valid (desc_valid),
    .desc       (desc),
    .early_head (early_head),
    .out_valid  (beat_valid),
    .out_sop    (beat_sop),
    .out_eop    (beat_eop),
    .out_mty    (beat_mty),
    .out_data   (beat_data),
    .out_side   (beat_side)
  );

  logic        desc_candidate;
  logic [7:0]  desc_status;
  logic        desc_dir;
  logic        desc_tagged;
  logic        desc_outer_v4;
  logic [6:0]  desc_strip;
  logic [15:0] desc_inner_len;
  logic        desc_inner_v6;
  logic        desc_family_v4;

  assign {desc_candidate, desc_status, desc_dir, desc_tagged, desc_outer_v4, desc_strip, desc_inner_len,
          desc_inner_v6, desc_family_v4} = desc;

  // ---------------------------------------------------------------------------
  // Stages 3 to 7, lookup
  // ---------------------------------------------------------------------------

  logic         lr_valid;
  logic         lr_hit;
  logic [7:0]   lr_status;
  logic [31:0]  lr_other_id;
  logic [5:0]   lr_qfi;
  logic [63:0]  lr_locator;
  logic [15:0]  lr_function;
  logic [127:0] lr_peer;
  logic         lr_peer_v4;

  mup_lookup u_lookup (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall[STALL_LOOKUP]),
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .mbist_mode   (mbist_mode),
    .mbist_valid  (mbist_valid),
    .mbist_write  (mbist_write),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_clear  (mbist_clear),
    .mbist_fail   (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Stages 8 and 9, builder
  // ---------------------------------------------------------------------------

  logic                 build_valid;
  logic [4:0]           sp_off;
  logic [6:0]           sp_strip;
  logic [6:0]           sp_insert;
  logic [BEAT_BITS-1:0] sp_hdr;
  logic                 sp_ethertype_en;
  logic [15:0]          sp_ethertype;
  logic [7:0]           sp_status;

  mup_builder u_builder (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall[STALL_BUILDER]),
    .in_valid        (desc_valid),
    .in_candidate    (desc_candidate),
    .in_status       (desc_status),
    .in_dir          (desc_dir),
    .in_tagged       (desc_tagged),
    .in_outer_v4     (desc_outer_v4),
    .in_strip        (desc_strip),
    .in_inner_len    (desc_inner_len),
    .in_inner_v6     (desc_inner_v6),
    .in_family_v4    (desc_family_v4),
    .lr_hit          (lr_hit),
    .lr_status       (lr_status),
    .lr_other_id     (lr_other_id),
    .lr_qfi          (lr_qfi),
    .lr_locator      (lr_locator),
    .lr_function     (lr_function),
    .lr_peer         (lr_peer),
    .lr_peer_v4      (lr_peer_v4),
    .src_v4          (src_v4),
    .src_v6          (src_v6),
    .out_valid       (build_valid),
    .sp_off          (sp_off),
    .sp_strip        (sp_strip),
    .sp_insert       (sp_insert),
    .sp_hdr          (sp_hdr),
    .sp_ethertype_en (sp_ethertype_en),
    .sp_ethertype    (sp_ethertype),
    .sp_status       (sp_status)
  );

  // ---------------------------------------------------------------------------
  // Stages 10 and 11, realigner
  // ---------------------------------------------------------------------------

  logic                 out_valid;
  logic                 out_sop;
  logic                 out_eop;
  logic [MTY_BITS-1:0]  out_mty;
  logic [BEAT_BITS-1:0] out_data;
  logic [SIDE_BITS-1:0] out_side;

  mup_realigner u_realigner (
    .clk             (clk),
    .rst_n           (rst_n),
    .stall           (stall[STALL_REALIGNER]),
    .in_valid        (beat_valid),
    .in_sop          (beat_sop),
    .in_eop          (beat_eop),
    .in_mty          (beat_mty),
    .in_data         (beat_data),
    .in_side         (beat_side),
    .sp_off          (sp_off),
    .sp_strip        (sp_strip),
    .sp_insert       (sp_insert),
    .sp_hdr          (sp_hdr),
    .sp_ethertype_en (sp_ethertype_en),
    .sp_ethertype    (sp_ethertype),
    .sp_status       (sp_status),
    .out_valid       (out_valid),
    .out_sop         (out_sop),
    .out_eop         (out_eop),
    .out_mty         (out_mty),
    .out_data        (out_data),
    .out_side        (out_side)
  );

  // ---------------------------------------------------------------------------
  // Stage 12, transmit
  // ---------------------------------------------------------------------------

  mup_lane_tx #(
    .STALL_COPIES (STALL_COPIES)
  ) u_tx (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (out_valid),
    .in_sop   (out_sop),
    .in_eop   (out_eop),
    .in_mty   (out_mty),
    .in_data  (out_data),
    .in_side  (out_side),
    .tx_valid (tx_valid),
    .tx_ready (tx_ready),
    .tx_sop   (tx_sop),
    .tx_eop   (tx_eop),
    .tx_mty   (tx_mty),
    .tx_data  (tx_data),
    .tx_side  (tx_side),
    .stall    (stall)
  );

  // ---------------------------------------------------------------------------
  // Idle for the MBIST start
  // ---------------------------------------------------------------------------

  // The lane is idle once no head can read the tables again: no beat waits
  // at the port, stage 1 holds no one-beat head, and stages 2 to 6 hold no
  // head. A longer head leaves stage 1 only with its second beat, which
  // counts while it waits at the port. A head whose second beat was not
  // taken before the lane closed stays until the lanes reopen and is looked
  // up then, so it does not hold the march back.
  logic single_head;

  // Stage 1 holds a one-beat head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_head <= 1'b0;
    end else if (adm_valid) begin
      single_head <= adm_sop & adm_eop;
    end else if (parse_valid) begin
      single_head <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_idle <= 1'b0;
    end else begin
      mbist_idle <= ~beat_held & ~single_head & ~early_head;
    end
  end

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

  // Lookup result meets its descriptor in stage 7
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) lr_valid == (desc_valid && desc_candidate));

  // Builder output meets its head beat in stage 9
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) build_valid == (beat_valid && beat_sop));
`endif

endmodule
