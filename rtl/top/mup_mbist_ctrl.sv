// =============================================================================
// mup_mbist_ctrl.sv     March C- sequencer for every macro collar
// =============================================================================

module mup_mbist_ctrl #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        mbist_valid,
  output logic        mbist_write,
  output logic [10:0] mbist_addr,
  output logic        mbist_data,
  output logic        mbist_clear
);

  // ---------------------------------------------------------------------------
  // Drain length
  // ---------------------------------------------------------------------------

  // STAGES counts every register between these outputs and a collar input plus
  // every register on the fail path back to the point where fail is read. The
  // collar adds three cycles from its input to its fail bit, and one more
  // cycle keeps done behind the last fail change when both are synchronized.
  localparam int COLLAR_LATENCY = 3;
  localparam int DRAIN          = STAGES + COLLAR_LATENCY + 1;
  localparam int DRAIN_BITS     = $clog2(DRAIN + 1);

  localparam logic [2:0]  LAST_ELEMENT = 3'd5;
  localparam logic [10:0] LAST_ADDRESS = 11'd2047;

  // ---------------------------------------------------------------------------
  // March position
  // ---------------------------------------------------------------------------

  logic                  running;
  logic [2:0]            element;
  logic [10:0]           count;
  logic                  phase;
  logic [DRAIN_BITS-1:0] drain;
  logic                  accept;
  logic                  pair_element;
  logic                  element_end;
  logic                  word_end;
  logic                  march_end;

  assign busy         = running | (drain != '0);
  assign accept       = start & ~busy;
  assign pair_element = (element != 3'd0) & (element != LAST_ELEMENT);
  assign word_end     = ~pair_element | phase;
  assign element_end  = word_end & (count == LAST_ADDRESS);
  assign march_end    = element_end & (element == LAST_ELEMENT);

  // A fall of mbist_mode abandons the march at once. Done stays low for it,
  // and the collars keep their fail bits until the next start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      count   <= 11'd0;
      phase   <= 1'b0;
    end else if (!mode) begin
      running <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
      element <= 3'd0;
      count   <= 11'd0;
      phase   <= 1'b0;
    end else if (running) begin
      phase <= pair_element & ~phase;
      if (word_end) begin
        count <= count + 11'd1;
      end
      if (element_end) begin
        element <= element + 3'd1;
      end
      if (march_end) begin
        running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain and done
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
      done  <= 1'b0;
    end else if (!mode) begin
      drain <= '0;
    end else if (accept) begin
      drain <= '0;
      done  <= 1'b0;
    end else if (running & march_end) begin
      drain <= DRAIN_BITS'(DRAIN);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
      if (drain == DRAIN_BITS'(1)) begin
        done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation decode
  // ---------------------------------------------------------------------------

  // Elements 1 to 4 read the background that the previous element wrote and
  // then write its complement. Elements 3 and 4 run the address down.
  logic        read_background;
  logic        op_write;
  logic        op_data;
  logic [10:0] op_addr;

  assign read_background = (element == 3'd2) | (element == 3'd4);
  assign op_write        = ~pair_element ? (element == 3'd0) : phase;
  assign op_data         = pair_element & (read_background ^ phase);
  assign op_addr         = ((element == 3'd3) | (element == 3'd4)) ? ~count : count;

  // ---------------------------------------------------------------------------
  // Broadcast registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_valid <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_valid <= running & mode;
      mbist_clear <= accept;
    end
  end

  always_ff @(posedge clk) begin
    mbist_write <= op_write;
    mbist_addr  <= op_addr;
    mbist_data  <= op_data;
  end

endmodule
