// =============================================================================
// mup_lane_tx.sv        Lane transmit skid and pipeline stall
// =============================================================================

module mup_lane_tx
  import mup_pkg::*;
#(
  parameter int STALL_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_sop,
  input  logic                    in_eop,
  input  logic [MTY_BITS-1:0]     in_mty,
  input  logic [BEAT_BITS-1:0]    in_data,
  input  logic [SIDE_BITS-1:0]    in_side,

  output logic                    tx_valid,
  input  logic                    tx_ready,
  output logic                    tx_sop,
  output logic                    tx_eop,
  output logic [MTY_BITS-1:0]     tx_mty,
  output logic [BEAT_BITS-1:0]    tx_data,
  output logic [SIDE_BITS-1:0]    tx_side,

  output logic [STALL_COPIES-1:0] stall
);

  localparam int BEAT_WIDTH = 1 + 1 + MTY_BITS + BEAT_BITS + SIDE_BITS;

  // ---------------------------------------------------------------------------
  // Skid entry
  // ---------------------------------------------------------------------------

  logic                  own_stall;
  logic                  accept;
  logic                  spare_valid;
  logic [BEAT_WIDTH-1:0] spare;
  logic [BEAT_WIDTH-1:0] incoming;

  assign incoming = {in_sop, in_eop, in_mty, in_data, in_side};
  assign accept   = in_valid & ~own_stall;

  always_ff @(posedge clk) begin
    if (accept) begin
      spare <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // The tx_ready pin itself loads the output register, so a beat is replaced
  // exactly on the edge that takes it.
  logic output_free;
  logic output_valid_next;
  logic spare_valid_next;

  assign output_free       = ~tx_valid | tx_ready;
  assign output_valid_next = output_free ? (spare_valid | accept) : tx_valid;
  assign spare_valid_next  = output_free ? (spare_valid & accept) : (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (output_free) begin
      {tx_sop, tx_eop, tx_mty, tx_data, tx_side} <= spare_valid ? spare : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tx_valid    <= output_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stall
  // ---------------------------------------------------------------------------

  // Registered copies, one per group of loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_stall <= 1'b0;
      stall     <= '0;
    end else begin
      own_stall <= output_valid_next & spare_valid_next;
      stall     <= {STALL_COPIES{output_valid_next & spare_valid_next}};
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) !(accept && tx_valid && !tx_ready && spare_valid));
`endif

endmodule
