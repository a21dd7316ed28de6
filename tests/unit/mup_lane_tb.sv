// =============================================================================
// mup_lane_tb.sv        Smoke test of one lane, pass and lookup miss traffic
// =============================================================================

module mup_lane_tb;

  import mup_pkg::*;

  localparam int FRAME_PASS   = 0;
  localparam int FRAME_CONFIG = 1;
  localparam int FRAME_UPLINK = 2;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [SIDE_BITS-1:0] side;
    logic                 sop;
    logic                 eop;
    logic [MTY_BITS-1:0]  mty;
    logic                 config_beat;
    logic [7:0]           status;
    int                   accepted;
  } beat_t;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   rx_valid;
  logic                   rx_ready;
  logic                   rx_sop;
  logic                   rx_eop;
  logic [MTY_BITS-1:0]    rx_mty;
  logic [BEAT_BITS-1:0]   rx_data;
  logic [SIDE_BITS-1:0]   rx_side;
  logic                   tx_valid;
  logic                   tx_ready;
  logic                   tx_sop;
  logic                   tx_eop;
  logic [MTY_BITS-1:0]    tx_mty;
  logic [BEAT_BITS-1:0]   tx_data;
  logic [SIDE_BITS-1:0]   tx_side;
  logic                   ack_valid;
  logic [31:0]            ack_data;
  logic                   cmd_valid;
  logic [CMD_BYTES*8-1:0] cmd_data;
  logic [1:0]             cmd_free;
  logic                   sweep = 1'b0;
  logic                   tw_go = 1'b0;
  logic [7:0]             tw_index = 8'd0;
  logic                   tw_free;
  logic [4:0]             mbist_fail;
  logic                   mbist_idle;

  always #5 clk = ~clk;

  mup_lane u_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_mty      (rx_mty),
    .rx_data     (rx_data),
    .rx_side     (rx_side),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_sop      (tx_sop),
    .tx_eop      (tx_eop),
    .tx_mty      (tx_mty),
    .tx_data     (tx_data),
    .tx_side     (tx_side),
    .ack_valid   (ack_valid),
    .ack_data    (ack_data),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_free    (cmd_free),
    .lanes_open  (1'b1),
    .tw_hold     (1'b0),
    .tw_go       (tw_go),
    .tw_target   (2'd0),
    .tw_way      (1'b0),
    .tw_index    (tw_index),
    .tw_code     (256'd0),
    .sweep       (sweep),
    .tw_free     (tw_free),
    .src_v4      (32'd0),
    .src_v6      (128'd0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .mbist_mode  (1'b0),
    .mbist_valid (1'b0),
    .mbist_write (1'b0),
    .mbist_addr  (11'd0),
    .mbist_data  (1'b0),
    .mbist_clear (1'b0),
    .mbist_fail  (mbist_fail),
    .mbist_idle  (mbist_idle)
  );

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  beat_t       source [$];
  beat_t       expect_beats [$];
  logic [31:0] expect_acks [$];
  int          cycle = 0;
  int          errors = 0;
  int          packets = 0;
  int          candidates = 0;
  int          acks = 0;
  int          latency_max = 0;
  int          latency_min = 1000;
  int          gap_percent = 0;
  int          ready_percent = 100;

  // An uplink GTP-U frame over IPv4 is a lookup candidate, and it misses in
  // the swept tables, so it leaves unchanged with the miss status.
  task automatic add_frame(input int beats, input int kind);
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      for (int w = 0; w < BEAT_BITS / 32; w++) begin
        beat.data[w*32 +: 32] = $urandom;
      end
      beat.side        = {$urandom, $urandom};
      beat.sop         = b == 0;
      beat.eop         = b == beats - 1;
      beat.mty         = '0;
      beat.config_beat = kind == FRAME_CONFIG;
      beat.status      = (kind == FRAME_UPLINK) ? ST_MISS : ST_PASS;
      beat.accepted    = -1;
      if (beat.eop) begin
        beat.mty = MTY_BITS'($urandom_range(0, (beats > 1) ? 63 : (kind == FRAME_UPLINK) ? 5 : 20));
      end
      if (b == 0 && kind == FRAME_UPLINK) begin
        beat.data[415:400] = ETHERTYPE_IPV4;
        beat.data[399:392] = 8'h45;
        beat.data[383:368] = 16'(64 * beats - int'(beat.mty) - 14);
        beat.data[351:336] = 16'h4000;
        beat.data[327:320] = 8'd17;
        beat.data[223:208] = GTPU_PORT;
        beat.data[175:168] = 8'h34;
        beat.data[167:160] = 8'hFF;
        beat.data[87:80]   = 8'h85;
        beat.data[79:72]   = 8'h01;
        beat.data[55:48]   = 8'h00;
        beat.data[47:44]   = ($urandom_range(0, 1) == 0) ? 4'd4 : 4'd6;
      end else if (b == 0) begin
        beat.data[415:400] = (kind == FRAME_CONFIG) ? ETHERTYPE_CONFIG : ETHERTYPE_IPV4;
        beat.data[399:392] = 8'h46;
      end
      source.push_back(beat);
    end
  endtask

  function automatic int frame_kind();
    if ($urandom_range(0, 19) == 0) begin
      return FRAME_CONFIG;
    end
    return ($urandom_range(0, 2) == 0) ? FRAME_UPLINK : FRAME_PASS;
  endfunction

  // ---------------------------------------------------------------------------
  // Source, command queue and acknowledgments
  // ---------------------------------------------------------------------------

  int queue_fill = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rx_valid  <= 1'b0;
      tx_ready  <= 1'b0;
      ack_valid <= 1'b0;
      cmd_free  <= 2'd2;
    end else begin
      if (rx_valid && rx_ready) begin
        beat_t sent;
        sent          = source.pop_front();
        sent.accepted = cycle;
        if (!sent.config_beat) begin
          expect_beats.push_back(sent);
        end
      end
      if ((rx_valid && !rx_ready) || (source.size() > 0 && $urandom_range(1, 100) > gap_percent)) begin
        rx_valid <= 1'b1;
        rx_sop   <= source[0].sop;
        rx_eop   <= source[0].eop;
        rx_mty   <= source[0].mty;
        rx_data  <= source[0].data;
        rx_side  <= source[0].side;
      end else begin
        rx_valid <= 1'b0;
      end
      tx_ready <= $urandom_range(1, 100) <= ready_percent;

      // Each command is answered a few cycles after it leaves the queue
      queue_fill = queue_fill + (cmd_valid ? 1 : 0);
      ack_valid <= 1'b0;
      if (queue_fill > 0 && $urandom_range(0, 7) == 0) begin
        logic [31:0] ack;
        ack = {1'b0, 3'($urandom), 4'($urandom), 8'h00, 16'($urandom)};
        queue_fill--;
        ack_valid <= 1'b1;
        ack_data  <= ack;
        expect_acks.push_back(ack);
      end
      cmd_free <= 2'(2 - queue_fill);
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit checks
  // ---------------------------------------------------------------------------

  function automatic logic [BEAT_BITS-1:0] valid_bytes(input logic [BEAT_BITS-1:0] data, input logic eop,
                                                       input logic [MTY_BITS-1:0] mty);
    logic [BEAT_BITS-1:0] mask;
    mask = '1;
    if (eop) begin
      mask = mask << (8 * int'(mty));
    end
    return data & mask;
  endfunction

  logic in_ack = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && tx_valid && tx_ready) begin
      if (tx_sop && tx_side[63:56] == ST_ACK) begin
        logic [31:0]          ack;
        logic [BEAT_BITS-1:0] image;
        acks++;
        ack   = expect_acks.pop_front();
        image = {48'hFFFF_FFFF_FFFF, 48'h0, ETHERTYPE_CONFIG, 5'b10000, ack[30:28], 4'h0, ack[27:24], ack[15:0],
                 368'b0};
        if (tx_data !== image || tx_side !== {ST_ACK, 56'b0} || !tx_eop || tx_mty !== '0) begin
          $display("ERROR cycle %0d: acknowledgment beat differs", cycle);
          errors++;
        end
      end else if (expect_beats.size() == 0) begin
        $display("ERROR cycle %0d: beat sent that was never received", cycle);
        errors++;
      end else begin
        beat_t want;
        want = expect_beats.pop_front();
        if (valid_bytes(tx_data, tx_eop, tx_mty) !== valid_bytes(want.data, want.eop, want.mty)
            || tx_sop !== want.sop || tx_eop !== want.eop || (want.eop && tx_mty !== want.mty)
            || (want.sop && tx_side !== {want.status, want.side[55:0]})) begin
          $display("ERROR cycle %0d: beat differs (sop %b eop %b mty %0d side %h)", cycle, tx_sop, tx_eop,
                   tx_mty, tx_side);
          errors++;
        end
        if (want.sop) begin
          packets++;
          candidates += int'(want.status == ST_MISS);
          if (cycle - want.accepted > latency_max) begin
            latency_max = cycle - want.accepted;
          end
          if (cycle - want.accepted < latency_min) begin
            latency_min = cycle - want.accepted;
          end
          if (ready_percent == 100 && cycle - want.accepted > 15) begin
            $display("ERROR cycle %0d: head latency %0d cycles", cycle, cycle - want.accepted);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((source.size() > 0 || expect_beats.size() > 0 || expect_acks.size() > 0 || queue_fill > 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: traffic did not drain, %0d beats and %0d acknowledgments left",
               source.size() + expect_beats.size(), expect_acks.size());
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Zero codewords into every table word, lanes idle
    sweep <= 1'b1;
    tw_go <= 1'b1;
    for (int index = 0; index < 256; index++) begin
      tw_index <= 8'(index);
      @(posedge clk);
    end
    sweep <= 1'b0;
    tw_go <= 1'b0;
    repeat (4) @(posedge clk);

    // Back-to-back packets, full rate out
    for (int n = 0; n < 300; n++) begin
      add_frame(($urandom_range(0, 2) == 0) ? $urandom_range(2, 4) : 1, frame_kind());
    end
    drain(20000);
    $display("full rate: %0d packets, %0d candidates, %0d acknowledgments, latency %0d to %0d cycles", packets,
             candidates, acks, latency_min, latency_max);
    if (latency_min != 13) begin
      $display("ERROR: least head latency %0d cycles, expected 13", latency_min);
      errors++;
    end

    // Gaps and random transmit backpressure
    gap_percent   = 20;
    ready_percent = 60;
    for (int n = 0; n < 500; n++) begin
      add_frame(($urandom_range(0, 2) == 0) ? $urandom_range(2, 4) : 1, frame_kind());
    end
    drain(40000);
    $display("backpressure: %0d packets, %0d candidates, %0d acknowledgments", packets, candidates, acks);
    if (candidates == 0) begin
      $display("ERROR: no lookup candidate reached the transmit port");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
