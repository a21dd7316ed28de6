// =============================================================================
// mup_lane_rx_tb.sv     Testbench for the lane receive and admission
// =============================================================================

module mup_lane_rx_tb;

  import mup_pkg::*;

  typedef struct {
    logic [BEAT_BITS-1:0] data;
    logic [SIDE_BITS-1:0] side;
    logic                 sop;
    logic                 eop;
    logic [MTY_BITS-1:0]  mty;
    logic                 config_beat;
    logic                 extra;
    logic                 stray;
    int                   accepted;
  } beat_t;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 stall;
  logic                 rx_valid;
  logic                 rx_ready;
  logic                 rx_sop;
  logic                 rx_eop;
  logic [MTY_BITS-1:0]  rx_mty;
  logic [BEAT_BITS-1:0] rx_data;
  logic [SIDE_BITS-1:0] rx_side;
  logic                 lanes_open;
  logic                 mbist_mode = 1'b0;
  logic                 tw_hold;
  logic                 wb_hold;
  logic                 ack_valid;
  logic [31:0]          ack_data;
  logic                 cmd_valid;
  logic [CMD_BYTES*8-1:0] cmd_data;
  logic                 cmd_short;
  logic [1:0]           cmd_free;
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

  always #5 clk = ~clk;

  mup_lane_rx u_rx (.*);

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  localparam int KIND_PASS     = 0;
  localparam int KIND_UPLINK4  = 1;
  localparam int KIND_GTP6     = 2;
  localparam int KIND_GTP4     = 3;
  localparam int KIND_CONFIG   = 4;

  beat_t      source  [$];
  beat_t      expect_beats [$];
  logic [CMD_BYTES*8-1:0] expect_commands [$];
  logic        expect_shorts [$];
  logic [31:0] ack_pending [$];
  logic [31:0] expect_acks [$];
  int          errors = 0;
  int          cycle  = 0;
  int          heads  = 0;
  int          worst_wait = 0;

  function automatic void put_byte(ref logic [BEAT_BITS-1:0] data, input int index, input logic [7:0] value);
    data[BEAT_BITS-1-8*index -: 8] = value;
  endfunction

  // One frame of a kind, beats and growth as the admission must see them
  // A configuration frame holds its whole EtherType. Its command bytes past
  // the frame's end are expected as zero, and short below off + 46 bytes.
  task automatic add_frame(input int kind, input int beats, input int last_mty, input bit vlan);
    int off;
    int grow;
    int length;
    bit config_frame;
    logic [CMD_BYTES*8-1:0] command;
    off          = vlan ? 18 : 14;
    grow         = 0;
    length       = 64 * beats - last_mty;
    config_frame = (kind == KIND_CONFIG) && length >= off;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      for (int w = 0; w < BEAT_BITS / 32; w++) begin
        beat.data[w*32 +: 32] = $urandom;
      end
      beat.side = {$urandom, $urandom};
      beat.sop  = b == 0;
      beat.eop  = b == beats - 1;
      beat.mty  = beat.eop ? MTY_BITS'(last_mty) : '0;
      if (b == 0) begin
        if (vlan) begin
          put_byte(beat.data, 12, 8'h81);
          put_byte(beat.data, 13, 8'h00);
        end else begin
          put_byte(beat.data, 12, 8'h12);
        end
        case (kind)
          KIND_UPLINK4: begin
            put_byte(beat.data, off - 2, 8'h08);
            put_byte(beat.data, off - 1, 8'h00);
            put_byte(beat.data, off, 8'h45);
            put_byte(beat.data, off + 9, 8'd17);
            put_byte(beat.data, off + 22, 8'h08);
            put_byte(beat.data, off + 23, 8'h68);
            grow = 20;
          end
          KIND_GTP6, KIND_GTP4: begin
            put_byte(beat.data, off - 2, 8'h86);
            put_byte(beat.data, off - 1, 8'hDD);
            put_byte(beat.data, off + 6, ($urandom_range(0, 1) != 0) ? 8'd4 : 8'd41);
            put_byte(beat.data, off + 32, 8'h00);
            put_byte(beat.data, off + 33, (kind == KIND_GTP6) ? 8'h66 : 8'h44);
            grow = (kind == KIND_GTP6) ? 24 : 4;
          end
          KIND_CONFIG: begin
            put_byte(beat.data, off - 2, 8'h88);
            put_byte(beat.data, off - 1, 8'hB5);
            command = beat.data[BEAT_BITS-1-8*(off+2) -: CMD_BYTES*8];
            for (int k = 0; k < CMD_BYTES; k++) begin
              if (off + 2 + k >= length) begin
                command[CMD_BYTES*8-1-8*k -: 8] = 8'h00;
              end
            end
            if (config_frame) begin
              expect_commands.push_back(command);
              expect_shorts.push_back(length < off + 2 + CMD_BYTES);
            end
          end
          default: begin
            put_byte(beat.data, off - 2, 8'h08);
            put_byte(beat.data, off - 1, 8'h00);
            put_byte(beat.data, off, 8'h46);
          end
        endcase
      end
      beat.config_beat = config_frame;
      beat.extra       = beat.eop && (int'(beat.mty) < grow);
      beat.stray       = 1'b0;
      beat.accepted    = -1;
      source.push_back(beat);
    end
  endtask

  // A beat without sop between packets, which the port must drop
  task automatic add_stray();
    beat_t beat;
    for (int w = 0; w < BEAT_BITS / 32; w++) begin
      beat.data[w*32 +: 32] = $urandom;
    end
    beat.side        = {$urandom, $urandom};
    beat.sop         = 1'b0;
    beat.eop         = $urandom_range(0, 1) != 0;
    beat.mty         = MTY_BITS'($urandom);
    beat.config_beat = 1'b0;
    beat.extra       = 1'b0;
    beat.stray       = 1'b1;
    beat.accepted    = -1;
    source.push_back(beat);
  endtask

  task automatic add_random_frame();
    int kind;
    int beats;
    if ($urandom_range(0, 19) == 0) begin
      add_stray();
    end
    kind  = $urandom_range(0, 9);
    beats = ($urandom_range(0, 2) == 0) ? $urandom_range(2, 5) : 1;
    if ($urandom_range(0, 29) == 0) begin
      beats = $urandom_range(10, 40);
    end
    if (kind >= 5) begin
      kind = KIND_PASS;
    end
    if (kind == KIND_CONFIG && $urandom_range(0, 3) != 0) begin
      kind = KIND_UPLINK4;
    end
    add_frame(kind, beats, $urandom_range(0, 63), $urandom_range(0, 1) != 0);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus knobs
  // ---------------------------------------------------------------------------

  int gap_percent   = 0;
  int stall_percent = 0;
  int hold_percent  = 0;

  // ---------------------------------------------------------------------------
  // Source
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      if (rx_valid && rx_ready) begin
        beat_t sent;
        sent          = source.pop_front();
        sent.accepted = cycle;
        if (!sent.config_beat && !sent.stray) begin
          expect_beats.push_back(sent);
        end
      end
      if ((rx_valid && !rx_ready) || (source.size() > 0 && $urandom_range(1, 100) > gap_percent)) begin
        beat_t next;
        next     = source[0];
        rx_valid <= 1'b1;
        rx_sop   <= next.sop;
        rx_eop   <= next.eop;
        rx_mty   <= next.mty;
        rx_data  <= next.data;
        rx_side  <= next.side;
      end else begin
        rx_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stall, holds and command queue
  // ---------------------------------------------------------------------------

  int queue_fill = 0;
  int ack_delay  = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall     <= 1'b0;
      tw_hold   <= 1'b0;
      wb_hold   <= 1'b0;
      ack_valid <= 1'b0;
      cmd_free  <= 2'd2;
    end else begin
      stall   <= $urandom_range(1, 100) <= stall_percent;
      tw_hold <= $urandom_range(1, 100) <= hold_percent;
      wb_hold <= $urandom_range(1, 100) <= hold_percent;

      // Commands leave the queue every few cycles and come back as acknowledgments
      queue_fill = queue_fill + (cmd_valid ? 1 : 0);
      if (queue_fill > 0 && $urandom_range(0, 6) == 0) begin
        queue_fill--;
        ack_pending.push_back({1'b0, 3'($urandom), 4'($urandom), 8'h00, 16'($urandom)});
      end
      cmd_free <= 2'(2 - queue_fill);

      ack_valid <= 1'b0;
      if (ack_pending.size() > 0 && $urandom_range(0, 3) == 0) begin
        ack_valid <= 1'b1;
        ack_data  <= ack_pending[0];
        expect_acks.push_back(ack_pending.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Admission checks
  // ---------------------------------------------------------------------------

  logic in_packet  = 1'b0;
  logic extra_owed = 1'b0;

  int stall_count = 0;
  int stall_at    [int];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (stall) begin
      stall_count <= stall_count + 1;
    end
    stall_at[cycle] = stall_count;
    if (rst_n) begin
      if (!stall && extra_owed) begin
        if (adm_valid) begin
          $display("ERROR cycle %0d: beat admitted into the slot of a growing packet", cycle);
          errors++;
        end
        extra_owed <= 1'b0;
      end
      if (adm_valid && stall) begin
        $display("ERROR cycle %0d: admission under stall", cycle);
        errors++;
      end
      if (adm_valid && adm_ack) begin
        if (in_packet) begin
          $display("ERROR cycle %0d: acknowledgment inside a packet", cycle);
          errors++;
        end
        if (expect_acks.size() == 0) begin
          $display("ERROR cycle %0d: acknowledgment without request", cycle);
          errors++;
        end else begin
          logic [31:0] ack;
          ack = expect_acks.pop_front();
          if (adm_ack_fields !== {ack[30:24], ack[15:0]} || !adm_sop || !adm_eop || adm_mty !== '0) begin
            $display("ERROR cycle %0d: acknowledgment beat differs", cycle);
            errors++;
          end
        end
      end else if (adm_valid) begin
        if (expect_beats.size() == 0) begin
          $display("ERROR cycle %0d: beat admitted that was never sent", cycle);
          errors++;
        end else begin
          beat_t want;
          want = expect_beats.pop_front();
          if (peek_data !== adm_data[BEAT_BITS-1 -: 160] || peek_eop !== adm_eop || peek_mty !== adm_mty) begin
            $display("ERROR cycle %0d: second-beat view differs from the admitted beat", cycle);
            errors++;
          end
          if (adm_data !== want.data || adm_side !== want.side || adm_sop !== want.sop
              || adm_eop !== want.eop || (want.eop && adm_mty !== want.mty)) begin
            $display("ERROR cycle %0d: admitted beat differs", cycle);
            errors++;
          end
          if (want.sop) begin
            int waited;
            waited = cycle - want.accepted - 1 - (stall_at[cycle] - stall_at[want.accepted + 1]);
            heads++;
            if (waited > worst_wait) begin
              worst_wait = waited;
            end
            if (waited > 2) begin
              $display("ERROR cycle %0d: head waited %0d cycles", cycle, waited);
              errors++;
            end
          end
          in_packet  <= !want.eop;
          extra_owed <= want.extra;
        end
      end
      if (cmd_valid) begin
        if (expect_commands.size() == 0 || cmd_data !== expect_commands[0] || cmd_short !== expect_shorts[0]) begin
          $display("ERROR cycle %0d: command differs", cycle);
          errors++;
        end
        if (expect_commands.size() > 0) begin
          void'(expect_commands.pop_front());
          void'(expect_shorts.pop_front());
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
    while ((source.size() > 0 || expect_beats.size() > 0 || expect_commands.size() > 0 || expect_acks.size() > 0
            || ack_pending.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: traffic did not drain, %0d beats and %0d acknowledgments left",
               source.size() + expect_beats.size(), expect_acks.size() + ack_pending.size());
      errors++;
    end
  endtask

  int start_cycle;

  initial begin
    rst_n      = 1'b0;
    lanes_open = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    lanes_open <= 1'b1;

    // Back-to-back single beats at full rate
    for (int n = 0; n < 200; n++) begin
      add_frame(KIND_PASS, 1, 0, 1'b0);
    end
    start_cycle = cycle;
    drain(1000);
    if (cycle - start_cycle > 206) begin
      $display("ERROR: 200 single beats took %0d cycles", cycle - start_cycle);
      errors++;
    end

    // Growing single beats, one start every two cycles
    for (int n = 0; n < 100; n++) begin
      add_frame(KIND_UPLINK4, 1, 0, n % 2 == 1);
    end
    start_cycle = cycle;
    drain(1000);
    if (cycle - start_cycle > 206) begin
      $display("ERROR: 100 growing beats took %0d cycles", cycle - start_cycle);
      errors++;
    end

    // A long packet behind a command keeps one beat a cycle while the
    // acknowledgment waits for its end
    for (int n = 0; n < 4; n++) begin
      add_frame(KIND_CONFIG, 1, 0, n % 2 == 1);
      add_frame(KIND_PASS, 141, 0, 1'b0);
      add_frame(KIND_PASS, 1, 0, 1'b0);
      start_cycle = cycle;
      drain(1000);
      if (cycle - start_cycle > 150) begin
        $display("ERROR: a long packet behind a command took %0d cycles", cycle - start_cycle);
        errors++;
      end
    end

    // Beats without sop outside a packet, alone and in runs
    gap_percent = 10;
    for (int n = 0; n < 300; n++) begin
      add_frame(KIND_PASS, $urandom_range(1, 3), $urandom_range(0, 63), 1'b0);
      repeat ($urandom_range(0, 3)) begin
        add_stray();
      end
    end
    drain(3000);
    gap_percent = 0;

    // One-beat configuration frames of every length, either side of a
    // configuration frame's least length and of the whole command
    for (int mty = 0; mty < 64; mty++) begin
      add_frame(KIND_CONFIG, 1, mty, 1'b0);
      add_frame(KIND_PASS, 1, 0, 1'b0);
      add_frame(KIND_CONFIG, 1, mty, 1'b1);
      add_frame(KIND_CONFIG, 2, mty, mty % 2 == 1);
    end
    drain(3000);

    // Mixed traffic with gaps, stalls, holds, commands and acknowledgments
    gap_percent   = 20;
    stall_percent = 10;
    hold_percent  = 5;
    for (int n = 0; n < 3000; n++) begin
      add_random_frame();
    end
    drain(60000);

    // Saturated mixed traffic
    gap_percent   = 0;
    stall_percent = 3;
    hold_percent  = 2;
    for (int n = 0; n < 3000; n++) begin
      add_random_frame();
    end
    drain(60000);

    if (expect_commands.size() != 0) begin
      $display("ERROR: %0d commands never captured", expect_commands.size());
      errors++;
    end
    $display("heads %0d, worst wait %0d cycles", heads, worst_wait);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
