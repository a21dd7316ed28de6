// =============================================================================
// mup_cfg_queue.sv      Lane command queues onto the request bus
// =============================================================================

module mup_cfg_queue
  import mup_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 cmd_valid,
  input  logic [1:0][CMD_BYTES*8-1:0] cmd_data,
  input  logic [1:0]                 cmd_short,
  output logic [1:0][1:0]            cmd_free,

  output logic                       req_valid,
  output logic                       req_last,
  output logic [63:0]                req_data,
  input  logic                       req_ready
);

  localparam int DEPTH    = 2;
  localparam int CMD_BITS = CMD_BYTES * 8;

  // ---------------------------------------------------------------------------
  // Per-lane queues
  // ---------------------------------------------------------------------------

  logic [CMD_BITS-1:0] entry       [2][DEPTH];
  logic                entry_short [2][DEPTH];
  logic [1:0]          write_index;
  logic [1:0]          read_index;
  logic [1:0][1:0]     count;
  logic [1:0]          pop;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (cmd_valid[lane]) begin
        entry[lane][write_index[lane]]       <= cmd_data[lane];
        entry_short[lane][write_index[lane]] <= cmd_short[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[lane] <= 1'b0;
        read_index[lane]  <= 1'b0;
        count[lane]       <= '0;
      end else begin
        write_index[lane] <= write_index[lane] ^ cmd_valid[lane];
        read_index[lane]  <= read_index[lane] ^ pop[lane];
        count[lane]       <= count[lane] + {1'b0, cmd_valid[lane]} - {1'b0, pop[lane]};
      end
    end

    assign cmd_free[lane] = 2'(DEPTH) - count[lane];
  end

  // ---------------------------------------------------------------------------
  // Round robin by whole command
  // ---------------------------------------------------------------------------

  logic       busy;
  logic       lane;
  logic [2:0] word;
  logic       send;
  logic       done;
  logic [1:0] waiting;

  assign send = busy & req_ready;
  assign done = send & (word == 3'(CMD_WORDS - 1));
  assign pop  = {done & lane, done & ~lane};

  // Lanes with a command left once this cycle's command is out
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      waiting[index] = (count[index] - {1'b0, pop[index]}) != 2'd0;
    end
  end

  // The lane register remembers the last lane served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      lane <= 1'b1;
      word <= '0;
    end else if (!busy || done) begin
      busy <= waiting != 2'b00;
      word <= '0;
      if (waiting == 2'b11) begin
        lane <= ~lane;
      end else if (waiting != 2'b00) begin
        lane <= waiting[1];
      end
    end else if (send) begin
      word <= word + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  // Word 0 names the lane and flags a short command, words 1 to 6 carry the
  // command and four zero bytes
  logic [CMD_BITS-1:0]          current;
  logic                         current_short;
  logic [CMD_WORDS-2:0][63:0]   command_words;

  assign current       = entry[lane][read_index[lane]];
  assign current_short = entry_short[lane][read_index[lane]];
  assign command_words = {current, 32'b0};

  always_comb begin
    case (word)
      3'd0:    req_data = {62'b0, current_short, lane};
      3'd1:    req_data = command_words[5];
      3'd2:    req_data = command_words[4];
      3'd3:    req_data = command_words[3];
      3'd4:    req_data = command_words[2];
      3'd5:    req_data = command_words[1];
      default: req_data = command_words[0];
    endcase
  end

  assign req_valid = send;
  assign req_last  = word == 3'(CMD_WORDS - 1);

endmodule
