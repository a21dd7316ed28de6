// =============================================================================
// mup_write_back.sv     Write-back entry of one table macro
// =============================================================================

module mup_write_back #(
  parameter int ADDRESS_BITS = 8,
  parameter int WIDTH        = 128
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    mbist_mode,

  input  logic                    write_go,
  input  logic                    write_select,
  input  logic [ADDRESS_BITS-1:0] write_address,

  input  logic                    request,
  input  logic                    request_targeted,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic [WIDTH-1:0]        request_word,

  input  logic                    applied,

  output logic                    back_valid,
  output logic [ADDRESS_BITS-1:0] back_address,
  output logic [WIDTH-1:0]        back_word,
  output logic                    back_hold
);

  localparam int WAIT_LIMIT = 16;

  logic       targeted;
  logic       take;
  logic       keep;
  logic       kill;
  logic [4:0] wait_count;

  // ---------------------------------------------------------------------------
  // Drop on a sequencer write to the same slot
  // ---------------------------------------------------------------------------

  // The go signal comes late, so the slot test is made without it and the go
  // only gates the valid bit at the end
  assign targeted = write_select & (write_address == back_address);

  // ---------------------------------------------------------------------------
  // Entry
  // ---------------------------------------------------------------------------

  // Only an empty entry takes a word. A correction found while it is full is
  // not queued, since the stored word stays correctable and its next read
  // asks again.
  assign take = ~back_valid & request;

  always_comb begin
    if (!back_valid) begin
      keep = request;
      kill = request_targeted;
    end else begin
      keep = ~applied;
      kill = targeted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_mode) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= keep & ~(write_go & kill);
    end
  end

  // The word register is clocked only when it takes a word, since it is idle
  // on nearly every cycle
  logic entry_clk;

  mup_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    back_address <= request_address;
    back_word    <= request_word;
  end

  // ---------------------------------------------------------------------------
  // Wait count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take) begin
      wait_count <= '0;
    end else if (back_valid && (wait_count != WAIT_LIMIT[4:0])) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign back_hold = back_valid & (wait_count == WAIT_LIMIT[4:0]);

endmodule
