// =============================================================================
// mup_delay_line.sv     Payload beats and descriptors, stages 2 to 9
// =============================================================================

module mup_delay_line
  import mup_pkg::*;
#(
  parameter int DESC_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stall,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_sop,
  input  logic                 in_eop,
  input  logic [MTY_BITS-1:0]  in_mty,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [SIDE_BITS-1:0] in_side,
  input  logic [DESC_BITS-1:0] in_desc,

  output logic                 desc_valid,
  output logic [DESC_BITS-1:0] desc,
  output logic                 early_head,

  output logic                 out_valid,
  output logic                 out_sop,
  output logic                 out_eop,
  output logic [MTY_BITS-1:0]  out_mty,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam int FIRST     = 2;
  localparam int ROW_READ  = 6;
  localparam int DESC_LAST = 7;
  localparam int LAST      = 9;

  // ---------------------------------------------------------------------------
  // Stage valid chain
  // ---------------------------------------------------------------------------

  logic [LAST:FIRST-1] valid;

  assign valid[FIRST-1] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[LAST:FIRST] <= '0;
    end else if (!stall) begin
      valid[LAST:FIRST] <= valid[LAST-1:FIRST-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  localparam int BEAT_WIDTH = 1 + 1 + MTY_BITS + BEAT_BITS + SIDE_BITS;

  logic [BEAT_WIDTH-1:0] beat [LAST:FIRST-1];
  logic [DESC_BITS-1:0]  info [DESC_LAST:FIRST-1];

  assign beat[FIRST-1] = {in_sop, in_eop, in_mty, in_data, in_side};
  assign info[FIRST-1] = in_desc;

  // Each stage loads only when a beat moves into it
  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
    logic                  stage_clk;
    logic [BEAT_WIDTH-1:0] stage_beat;

    mup_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1] & ~stall),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_beat <= beat[stage-1];
    end

    assign beat[stage] = stage_beat;

    if (stage <= DESC_LAST) begin : g_desc
      logic [DESC_BITS-1:0] stage_info;

      always_ff @(posedge stage_clk) begin
        stage_info <= info[stage-1];
      end

      assign info[stage] = stage_info;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign desc_valid = valid[DESC_LAST] & beat[DESC_LAST][BEAT_WIDTH-1];
  assign desc       = info[DESC_LAST];

  // A head up to its path row read, which still needs the tables
  always_comb begin
    early_head = 1'b0;
    for (int stage = FIRST; stage <= ROW_READ; stage++) begin
      early_head = early_head | (valid[stage] & beat[stage][BEAT_WIDTH-1]);
    end
  end

  assign out_valid  = valid[LAST];

  assign {out_sop, out_eop, out_mty, out_data, out_side} = beat[LAST];

endmodule
