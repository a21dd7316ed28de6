// =============================================================================
// mup_realigner.sv      Header splice and beat realignment
// =============================================================================

module mup_realigner
  import mup_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stall,

  input  logic                 in_valid,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [MTY_BITS-1:0]  in_mty,
  input  logic [BEAT_BITS-1:0] in_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SIDE_BITS-1:0] in_side,         // status byte replaced
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [4:0]           sp_off,
  input  logic [6:0]           sp_strip,
  input  logic [6:0]           sp_insert,
  input  logic [BEAT_BITS-1:0] sp_hdr,
  input  logic                 sp_ethertype_en,
  input  logic [15:0]          sp_ethertype,
  input  logic [7:0]           sp_status,

  output logic                 out_valid,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic [MTY_BITS-1:0]  out_mty,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int PLAIN_OFF    = 14;
  localparam int TAGGED_OFF   = 18;
  localparam int SECOND_BYTES = TAGGED_OFF;     // new header ends by byte 81

  // ---------------------------------------------------------------------------
  // Head parameters
  // ---------------------------------------------------------------------------

  logic       head;
  logic       tag_present;
  logic [7:0] delta;
  logic       grow;
  logic       shrink;
  logic [6:0] limit;
  logic [6:0] header_end;
  logic [5:0] head_amount;

  assign head        = in_valid & in_sop;
  assign tag_present = (sp_off == 5'(TAGGED_OFF));
  assign delta       = {1'b0, sp_insert} - {1'b0, sp_strip};
  assign grow        = ~delta[7] & (delta != 8'd0);
  assign shrink      = delta[7];
  assign header_end  = {2'b00, sp_off} + sp_insert;
  assign head_amount = sp_insert[5:0] - sp_strip[5:0];

  // A growing packet needs an extra beat when its last beat has fewer empty
  // bytes than delta, and a shrinking one loses its last beat when that beat
  // has at least 64 + delta empty bytes, so one threshold serves both.
  assign limit = grow ? delta[6:0] : {1'b0, delta[5:0]};

  // ---------------------------------------------------------------------------
  // Byte lane masks
  // ---------------------------------------------------------------------------

  logic [BEAT_BYTES-1:0]   below_limit;
  logic [BEAT_BYTES-1:0]   first_mask;
  logic [SECOND_BYTES-1:0] second_mask;

  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_mask
    assign below_limit[b] = (7'(b) < limit);
    assign first_mask[b]  = (7'(b) < header_end);
  end

  for (genvar b = 0; b < SECOND_BYTES; b++) begin : g_second_mask
    assign second_mask[b] = (7'(b + BEAT_BYTES) < header_end);
  end

  // ---------------------------------------------------------------------------
  // Head overlay bytes
  // ---------------------------------------------------------------------------

  logic [BEAT_BITS-1:0]      first_bytes;
  logic [8*SECOND_BYTES-1:0] second_bytes;

  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_first_bytes
    localparam int HIGH = BEAT_BITS - 1 - 8 * b;

    logic [7:0] plain;
    logic [7:0] with_tag;

    if (b < PLAIN_OFF - 2) begin : g_plain_mac
      assign plain = in_data[HIGH -: 8];
    end else if (b < PLAIN_OFF) begin : g_plain_ethertype
      assign plain = sp_ethertype_en ? sp_ethertype[8 * (PLAIN_OFF - 1 - b) +: 8] : in_data[HIGH -: 8];
    end else begin : g_plain_header
      assign plain = sp_hdr[HIGH + 8 * PLAIN_OFF -: 8];
    end

    if (b < TAGGED_OFF - 2) begin : g_tagged_mac
      assign with_tag = in_data[HIGH -: 8];
    end else if (b < TAGGED_OFF) begin : g_tagged_ethertype
      assign with_tag = sp_ethertype_en ? sp_ethertype[8 * (TAGGED_OFF - 1 - b) +: 8] : in_data[HIGH -: 8];
    end else begin : g_tagged_header
      assign with_tag = sp_hdr[HIGH + 8 * TAGGED_OFF -: 8];
    end

    assign first_bytes[HIGH -: 8] = tag_present ? with_tag : plain;
  end

  // Header byte 64 - off + b lands in lane b of output beat 1. Untagged
  // headers fill 14 lanes at most, so the last four take the tagged source.
  for (genvar b = 0; b < SECOND_BYTES; b++) begin : g_second_bytes
    localparam int TAGGED_HIGH = BEAT_BITS - 1 - 8 * (BEAT_BYTES - TAGGED_OFF + b);
    localparam int PLAIN_HIGH  = BEAT_BITS - 1 - 8 * (BEAT_BYTES - PLAIN_OFF + b);

    if (b < PLAIN_OFF) begin : g_both
      assign second_bytes[8 * (SECOND_BYTES - b) - 1 -: 8] = tag_present ? sp_hdr[TAGGED_HIGH -: 8]
                                                                         : sp_hdr[PLAIN_HIGH -: 8];
    end else begin : g_tagged
      assign second_bytes[8 * (SECOND_BYTES - b) - 1 -: 8] = sp_hdr[TAGGED_HIGH -: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Input rotator
  // ---------------------------------------------------------------------------

  logic [5:0]           amount_q;
  logic [5:0]           amount;
  logic [BEAT_BITS-1:0] level [0:6];
  logic [BEAT_BITS-1:0] rotated;

  // Byte b of the rotated beat is input byte (b - delta) mod 64. Bit 5 of the
  // head's amount settles last, so it drives the last level.
  assign amount   = in_sop ? head_amount : amount_q;
  assign level[0] = in_data;

  for (genvar i = 0; i < 6; i++) begin : g_rotate
    localparam int SPAN = 8 << i;
    assign level[i + 1] = amount[i] ? {level[i][SPAN - 1:0], level[i][BEAT_BITS - 1:SPAN]} : level[i];
  end

  assign rotated = level[6];

  // ---------------------------------------------------------------------------
  // Packet registers
  // ---------------------------------------------------------------------------

  logic                    grow_q;
  logic                    shrink_q;
  logic [6:0]              limit_q;
  logic [BEAT_BYTES-1:0]   below_limit_q;
  logic [BEAT_BYTES-1:0]   first_mask_q;
  logic [SECOND_BYTES-1:0] second_mask_q;
  logic [SIDE_BITS-1:0]    side_q;

  always_ff @(posedge clk) begin
    if (!stall && head) begin
      amount_q      <= head_amount;
      grow_q        <= grow;
      shrink_q      <= shrink;
      limit_q       <= limit;
      below_limit_q <= below_limit;
      first_mask_q  <= first_mask;
      second_mask_q <= second_mask;
      side_q        <= {sp_status, in_side[55:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat registers
  // ---------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] beat_load;
  logic [BEAT_BITS-1:0] beat_q;
  logic [BEAT_BITS-1:0] previous_q;
  logic                 beat_sop_q;
  logic                 beat_second_q;
  logic                 beat_eop_q;
  logic [MTY_BITS-1:0]  beat_mty_q;

  // The head's overlay rides in previous_q, whose old beat the head output
  // never reads. Header bytes bound for output beat 1 replace the first lanes
  // of the rotated head, which no output reads either, and reach output beat 1
  // through previous_q or, as the extra beat, straight from beat_q.
  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_beat_load
    localparam int HIGH = BEAT_BITS - 1 - 8 * b;

    if (b < SECOND_BYTES) begin : g_second
      assign beat_load[HIGH -: 8] = (head & second_mask[b]) ? second_bytes[8 * (SECOND_BYTES - b) - 1 -: 8]
                                                            : rotated[HIGH -: 8];
    end else begin : g_tail
      assign beat_load[HIGH -: 8] = rotated[HIGH -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && in_valid) begin
      beat_q        <= beat_load;
      previous_q    <= in_sop ? first_bytes : beat_q;
      beat_sop_q    <= in_sop;
      beat_second_q <= ~in_sop & beat_sop_q;
      beat_eop_q    <= in_eop;
      beat_mty_q    <= in_mty;
    end
  end

  // ---------------------------------------------------------------------------
  // Emission control
  // ---------------------------------------------------------------------------

  logic                pending_q;
  logic                extra_q;
  logic                needs_extra;
  logic                absorbed;
  logic                next_absorbed;
  logic                hold;
  logic                drop;
  logic                emit_beat;
  logic                emit;
  logic                last;
  logic                first_beat;
  logic                second_beat;
  logic [MTY_BITS-1:0] mty;

  assign needs_extra   = grow_q & ({1'b0, beat_mty_q} < limit_q);
  assign absorbed      = shrink_q & ~({1'b0, beat_mty_q} < limit_q);
  assign next_absorbed = shrink_q & in_valid & in_eop & ~({1'b0, in_mty} < limit_q);

  // A shrinking beat waits for its successor, whose first bytes it needs.
  assign hold      = pending_q & shrink_q & ~beat_eop_q & ~in_valid;
  assign drop      = pending_q & beat_eop_q & absorbed;
  assign emit_beat = pending_q & ~extra_q & ~hold & ~drop;
  assign emit      = extra_q | emit_beat;
  assign last      = beat_eop_q ? (extra_q | ~needs_extra) : next_absorbed;
  assign mty       = (beat_eop_q ? beat_mty_q : in_mty) - amount_q;

  assign first_beat  = ~extra_q & beat_sop_q;
  assign second_beat = ~extra_q & beat_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      extra_q   <= 1'b0;
    end else if (!stall) begin
      pending_q <= in_valid | (pending_q & ~emit_beat & ~drop);
      extra_q   <= emit_beat & beat_eop_q & needs_extra;
    end
  end

  // Admission keeps the slot after a growing packet free for its extra beat.
  // A simulation check, compiled with MUP_CHECKS alone (the benches define
  // it), from the first reset on: before it, the registers hold their
  // power-up values, and the pipe's reset arrives through the top's
  // synchronizer stages several cycles after the clock starts.
`ifdef MUP_CHECKS
  logic chk_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      chk_reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen)
                   !stall |-> !(extra_q && pending_q));
`endif

  // ---------------------------------------------------------------------------
  // Byte merge
  // ---------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] merged;

  for (genvar b = 0; b < BEAT_BYTES; b++) begin : g_merge
    localparam int HIGH = BEAT_BITS - 1 - 8 * b;

    logic take_second;
    logic take_previous;
    logic take_next;

    if (b < SECOND_BYTES) begin : g_second
      assign take_second = second_beat & second_mask_q[b];
    end else begin : g_tail
      assign take_second = 1'b0;
    end

    // A shrinking packet fills its last lanes from the beat now at the input,
    // which is the next beat of the same packet whenever the lanes are valid.
    assign take_previous = (first_beat & first_mask_q[b]) | take_second | (~extra_q & grow_q & below_limit_q[b]);
    assign take_next     = shrink_q & ~below_limit_q[b];

    assign merged[HIGH -: 8] = take_previous ? previous_q[HIGH -: 8] :
                               take_next     ? rotated[HIGH -: 8] :
                                               beat_q[HIGH -: 8];
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sop   <= 1'b0;
      out_eop   <= 1'b0;
      out_mty   <= '0;
      out_side  <= '0;
    end else if (!stall) begin
      out_valid <= emit;
      out_sop   <= emit & first_beat;
      out_eop   <= emit & last;
      out_mty   <= (emit & last) ? mty : '0;
      out_side  <= (emit & first_beat) ? side_q : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      out_data <= merged;
    end
  end

endmodule
