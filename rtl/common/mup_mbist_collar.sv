// =============================================================================
// mup_mbist_collar.sv   March test and scan bypass around a macro
// =============================================================================

module mup_mbist_collar #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128,
  parameter int ADDR  = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // User port
  input  logic             ce,
  input  logic             we,
  input  logic [ADDR-1:0]  addr,
  input  logic [WIDTH-1:0] wd,
  output logic [WIDTH-1:0] rd,

  // Test control
  input  logic             scan_mode,
  input  logic             mbist_mode,
  input  logic             mbist_valid,
  input  logic             mbist_write,
  input  logic [10:0]      mbist_addr,
  input  logic             mbist_data,
  input  logic             mbist_clear,
  output logic             mbist_fail,

  // Macro port
  output logic             macro_ce,
  output logic             macro_we,
  output logic [ADDR-1:0]  macro_addr,
  output logic [WIDTH-1:0] macro_wd,
  input  logic [WIDTH-1:0] macro_rd
);

  // ---------------------------------------------------------------------------
  // Broadcast operation register
  // ---------------------------------------------------------------------------

  // An operation seen at the collar input in cycle n reaches the macro pins in
  // cycle n+1, its read word is compared in cycle n+2, and mbist_fail shows a
  // mismatch from cycle n+3. The controller's drain count relies on this.
  logic             op_valid;
  logic             op_write;
  logic [ADDR-1:0]  op_addr;
  logic             op_data;
  logic             in_range;

  assign in_range = {1'b0, mbist_addr} < 12'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= mbist_mode & mbist_valid & in_range;
    end
  end

  always_ff @(posedge clk) begin
    op_write <= mbist_write;
    op_addr  <= mbist_addr[ADDR-1:0];
    op_data  <= mbist_data;
  end

  // ---------------------------------------------------------------------------
  // Macro input select
  // ---------------------------------------------------------------------------

  // The collar takes the macro only for its own operations, so packets
  // admitted before mbist_mode rose still finish their reads and the
  // sequencer's last write still lands before the march begins.
  assign macro_ce   = op_valid | ce;
  assign macro_we   = op_valid ? op_write : we;
  assign macro_addr = op_valid ? op_addr : addr;
  assign macro_wd   = op_valid ? {WIDTH{op_data}} : wd;

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  logic compare_valid;
  logic compare_data;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= mbist_mode & op_valid & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= op_data;
  end

  // Compare through the two reductions so that the background bit drives one
  // mux rather than every bit of the word.
  assign mismatch = compare_valid & (compare_data ? ~&macro_rd : |macro_rd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mismatch) begin
      mbist_fail <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------

  // Every bypass bit folds in one address bit and alternately we or ce, so a
  // fault on any macro input pin reaches a scan flop.
  logic [WIDTH-1:0] bypass_d;
  logic [WIDTH-1:0] bypass_q;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bypass_d[i] = macro_wd[i] ^ macro_addr[i % ADDR] ^ ((i % 2 == 0) ? macro_ce : macro_we);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_mode) begin
      bypass_q <= bypass_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign rd = scan_mode ? bypass_q : macro_rd;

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

  // No read of the macro comes from the first march operation to the fall
  // of mbist_mode
  logic chk_march_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || mbist_mode !== 1'b1)
      chk_march_seen <= 1'b0;
    else if (op_valid === 1'b1)
      chk_march_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen)
                   !((op_valid || chk_march_seen) && ce && !we));

  // An operation still on its way when mbist_mode falls never meets the sweep
  // after it
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) !(op_valid && ce && !mbist_mode));
`endif

endmodule
