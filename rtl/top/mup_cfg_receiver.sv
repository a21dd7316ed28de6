// =============================================================================
// mup_cfg_receiver.sv   Command words from one pipe into two slots
// =============================================================================

module mup_cfg_receiver (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Pipe bus
  input  logic          cfg_req_valid,
  input  logic          cfg_req_last,
  input  logic [63:0]   cfg_req_data,
  output logic          cfg_req_ready,

  // Oldest complete command
  output logic          cmd_valid,
  output logic          cmd_lane,
  output logic          cmd_short,
  output logic [319:0]  cmd_bytes,
  output logic          cmd_peer_v4,
  input  logic          cmd_take
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_last <= cfg_req_last;
    word_data <= cfg_req_data;
  end

  // ---------------------------------------------------------------------------
  // Slot bookkeeping
  // ---------------------------------------------------------------------------

  // Word 0 carries the lane and the short flag, words 1 to 5 the command
  // bytes 0 to 39 and word 6 the flags byte. cfg_req_last closes a command
  // whatever its count.
  localparam int WORDS = 7;

  logic [2:0]  word_count;
  logic        fill_slot;
  logic        read_slot;
  logic [1:0]  complete;
  logic        word_store;
  logic        word_close;
  logic [1:0]  complete_next;
  logic [2:0]  count_next;

  assign word_store = word_valid;
  assign word_close = word_valid & word_last;

  always_comb begin
    complete_next = complete;
    if (cmd_take) begin
      complete_next[read_slot] = 1'b0;
    end
    if (word_close) begin
      complete_next[fill_slot] = 1'b1;
    end
  end

  always_comb begin
    count_next = word_count;
    if (word_close) begin
      count_next = '0;
    end else if (word_store) begin
      count_next = word_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      fill_slot  <= 1'b0;
      read_slot  <= 1'b0;
      complete   <= '0;
    end else begin
      word_count <= count_next;
      complete   <= complete_next;
      if (word_close) begin
        fill_slot <= ~fill_slot;
      end
      if (cmd_take) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Ready stays high while at least six words fit: after its fall, the word in
  // the input register and the four that the pipe may still send arrive.
  logic [3:0] free_words;

  always_comb begin
    unique case (complete_next)
      2'b00:   free_words = 4'(2 * WORDS) - {1'b0, count_next};
      2'b11:   free_words = 4'd0;
      default: free_words = 4'(WORDS) - {1'b0, count_next};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= free_words >= 4'd6;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot storage
  // ---------------------------------------------------------------------------

  // Command bytes 0 to 39 are kept with byte 0 in the top bits, and of word 6
  // only the peer_v4 flag, bit 0 of byte 40. Each stored word has a clock
  // gate of its own.
  logic         slot_lane    [2];
  logic         slot_short   [2];
  logic [319:0] slot_bytes   [2];
  logic         slot_peer_v4 [2];

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic here;

    assign here = word_store && (fill_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (here && (word_count == 3'd0)) begin
        slot_lane[s]  <= word_data[0];
        slot_short[s] <= word_data[1];
      end
      if (here && (word_count == 3'd6)) begin
        slot_peer_v4[s] <= word_data[56];
      end
    end

    for (genvar k = 1; k <= 5; k++) begin : g_word
      logic        word_clk;
      logic [63:0] word_q;

      mup_clock_gate u_gate (
        .clk         (clk),
        .enable      (here && (word_count == 3'(k))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= word_data;
      end

      assign slot_bytes[s][320 - 64 * k +: 64] = word_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Command out
  // ---------------------------------------------------------------------------

  assign cmd_valid   = complete[read_slot];
  assign cmd_lane    = slot_lane[read_slot];
  assign cmd_short   = slot_short[read_slot];
  assign cmd_bytes   = slot_bytes[read_slot];
  assign cmd_peer_v4 = slot_peer_v4[read_slot];

endmodule
