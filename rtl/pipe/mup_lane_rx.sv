// =============================================================================
// mup_lane_rx.sv        Lane receive port, skid buffer and admission
// =============================================================================

module mup_lane_rx
  import mup_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 stall,

  input  logic                 rx_valid,
  output logic                 rx_ready,
  input  logic                 rx_sop,
  input  logic                 rx_eop,
  input  logic [MTY_BITS-1:0]  rx_mty,
  input  logic [BEAT_BITS-1:0] rx_data,
  input  logic [SIDE_BITS-1:0] rx_side,

  input  logic                 lanes_open,
  input  logic                 mbist_mode,
  input  logic                 tw_hold,
  input  logic                 wb_hold,

  input  logic                 ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          ack_data,            // lane bit and zero byte unused
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                 cmd_valid,
  output logic [CMD_BYTES*8-1:0] cmd_data,
  output logic                 cmd_short,
  input  logic [1:0]           cmd_free,

  output logic                 adm_valid,
  output logic                 adm_sop,
  output logic                 adm_eop,
  output logic [MTY_BITS-1:0]  adm_mty,
  output logic [BEAT_BITS-1:0] adm_data,
  output logic [SIDE_BITS-1:0] adm_side,
  output logic                 adm_ack,
  output logic [22:0]          adm_ack_fields,

  output logic [159:0]         peek_data,
  output logic                 peek_eop,
  output logic [MTY_BITS-1:0]  peek_mty,

  output logic                 beat_held
);

  localparam int WIDE_BITS    = BEAT_BITS + SIDE_BITS;
  localparam int COPIES       = 8;
  localparam int SLICE        = WIDE_BITS / COPIES;
  localparam int ACK_DEPTH    = 4;
  localparam int ACK_BITS     = 23;    // op, status and tag
  localparam int QUIET_CYCLES = 3;
  localparam int PEEK_BITS    = 160;   // first 20 bytes, all that a second beat can hold of a header

  // Growth of a translated packet, in bytes
  localparam logic [1:0] GROW_NONE  = 2'd0;
  localparam logic [1:0] GROW_GTP4  = 2'd1;    // SRv6 without SRH to IPv4 GTP-U, 4 bytes
  localparam logic [1:0] GROW_SRV6  = 2'd2;    // IPv4 GTP-U to SRv6, 20 bytes
  localparam logic [1:0] GROW_GTP6  = 2'd3;    // SRv6 without SRH to IPv6 GTP-U, 24 bytes

  function automatic logic [7:0] beat_byte(input logic [BEAT_BITS-1:0] data, input int index);
    return data[BEAT_BITS-1-8*index -: 8];
  endfunction

  function automatic logic [15:0] beat_word(input logic [BEAT_BITS-1:0] data, input int index);
    return data[BEAT_BITS-1-8*index -: 16];
  endfunction

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic                 port_seen;
  logic                 port_taken;
  logic                 port_sop;
  logic                 port_eop;
  logic [MTY_BITS-1:0]  port_mty;
  logic [WIDE_BITS-1:0] port_wide;
  logic                 port_valid;
  logic                 port_open;
  logic                 port_open_next;
  logic                 port_admit;

  // Packet open at the port. A beat without sop outside a packet is dropped
  // here. The qualifier is registered from rx_sop at the pins, so that
  // port_valid, which drives the wide selects, stays an AND of flops.
  assign port_open_next = port_valid ? ~port_eop : port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
      port_open  <= 1'b0;
      port_admit <= 1'b0;
    end else begin
      port_taken <= rx_ready;
      port_open  <= port_open_next;
      port_admit <= rx_sop | port_open_next;
    end
  end

  always_ff @(posedge clk) begin
    port_seen  <= rx_valid;
    port_sop   <= rx_sop;
    port_eop   <= rx_eop;
    port_mty   <= rx_mty;
    port_wide  <= {rx_data, rx_side};
  end

  assign port_valid = port_seen & port_taken & port_admit;

  // ---------------------------------------------------------------------------
  // Head classification on the port beat
  // ---------------------------------------------------------------------------

  logic [BEAT_BITS-1:0] port_data;
  logic                 port_tagged;
  logic [15:0]          port_ethertype;
  logic                 holds_ethertype;
  logic                 holds_tagged_ethertype;
  logic                 head_config;
  logic [1:0]           head_grow;
  logic                 packet_config;
  logic [1:0]           packet_grow;
  logic                 port_config;
  logic [1:0]           port_grow;
  logic                 port_extra;

  assign port_data      = port_wide[WIDE_BITS-1 -: BEAT_BITS];
  assign port_tagged    = beat_word(port_data, 12) == ETHERTYPE_VLAN;
  assign port_ethertype = port_tagged ? beat_word(port_data, 16) : beat_word(port_data, 12);

  // A configuration head holds its whole EtherType within the frame. The
  // tagged case needs no check that the tag itself is within it.
  assign holds_ethertype        = ~port_eop | (port_mty <= 6'(BEAT_BYTES - 14));
  assign holds_tagged_ethertype = ~port_eop | (port_mty <= 6'(BEAT_BYTES - 18));
  assign head_config            = port_tagged ? (beat_word(port_data, 16) == ETHERTYPE_CONFIG) & holds_tagged_ethertype
                                              : (beat_word(port_data, 12) == ETHERTYPE_CONFIG) & holds_ethertype;

  // Growth is judged as if the packet hits, from the first beat alone
  always_comb begin
    logic [7:0]  version;
    logic [7:0]  protocol;
    logic [15:0] port;
    logic [7:0]  next_header;
    logic [15:0] function_field;
    if (port_tagged) begin
      version        = beat_byte(port_data, 18);
      protocol       = beat_byte(port_data, 27);
      port           = beat_word(port_data, 40);
      next_header    = beat_byte(port_data, 24);
      function_field = beat_word(port_data, 50);
    end else begin
      version        = beat_byte(port_data, 14);
      protocol       = beat_byte(port_data, 23);
      port           = beat_word(port_data, 36);
      next_header    = beat_byte(port_data, 20);
      function_field = beat_word(port_data, 46);
    end
    head_grow = GROW_NONE;
    if (port_ethertype == ETHERTYPE_IPV4 && version == 8'h45 && protocol == 8'd17 && port == GTPU_PORT) begin
      head_grow = GROW_SRV6;
    end else if (port_ethertype == ETHERTYPE_IPV6 && (next_header == 8'd4 || next_header == 8'd41)) begin
      if (function_field == FUNC_GTP4) begin
        head_grow = GROW_GTP4;
      end else if (function_field == FUNC_GTP6) begin
        head_grow = GROW_GTP6;
      end
    end
  end

  // Packet state at the port, for the beats behind the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_config <= 1'b0;
      packet_grow   <= GROW_NONE;
    end else if (port_valid && port_sop) begin
      packet_config <= head_config;
      packet_grow   <= head_grow;
    end
  end

  assign port_config = port_sop ? head_config : packet_config;
  assign port_grow   = port_sop ? head_grow : packet_grow;

  // The last beat takes one more output slot when its bytes and the growth exceed a beat
  always_comb begin
    case (port_grow)
      GROW_GTP4: port_extra = port_mty < 6'd4;
      GROW_SRV6: port_extra = port_mty < 6'd20;
      GROW_GTP6: port_extra = port_mty < 6'd24;
      default:   port_extra = 1'b0;
    endcase
    port_extra = port_extra & port_eop & ~port_config;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [WIDE_BITS-1:0] skid_wide   [2];
  logic                 skid_sop    [2];
  logic                 skid_eop    [2];
  logic [MTY_BITS-1:0]  skid_mty    [2];
  logic                 skid_extra  [2];
  logic                 skid_config [2];
  logic                 skid_tagged [2];
  logic [1:0]           skid_age    [2];
  logic [1:0]           skid_count;
  logic                 read_pointer;
  logic                 write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    always_ff @(posedge clk) begin
      if (port_valid && write_pointer == entry) begin
        skid_wide[entry]   <= port_wide;
        skid_sop[entry]    <= port_sop;
        skid_eop[entry]    <= port_eop;
        skid_mty[entry]    <= port_mty;
        skid_extra[entry]  <= port_extra;
        skid_config[entry] <= port_config;
        skid_tagged[entry] <= port_tagged;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue front
  // ---------------------------------------------------------------------------

  // One-hot front select, replicated by slice of the beat to bound fanout
  logic [COPIES-1:0]    select_port;
  logic [COPIES-1:0]    select_skid0;
  logic [COPIES-1:0]    select_skid1;
  logic [WIDE_BITS-1:0] front_wide;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_front
    assign front_wide[copy*SLICE +: SLICE] = ({SLICE{select_port[copy]}}  & port_wide[copy*SLICE +: SLICE])
                                           | ({SLICE{select_skid0[copy]}} & skid_wide[0][copy*SLICE +: SLICE])
                                           | ({SLICE{select_skid1[copy]}} & skid_wide[1][copy*SLICE +: SLICE]);
  end

  logic                front_valid;
  logic                front_sop;
  logic                front_eop;
  logic [MTY_BITS-1:0] front_mty;
  logic                front_extra;
  logic                front_config;
  logic                front_tagged;
  logic [1:0]          front_age;
  logic                skid_any;
  logic [1:0]          items;

  assign skid_any = skid_count != 2'd0;
  assign items    = skid_count + {1'b0, port_valid};

  // Port register or skid buffer occupied
  assign beat_held = skid_any | port_valid;

  always_comb begin
    if (skid_any) begin
      front_valid  = 1'b1;
      front_sop    = skid_sop[read_pointer];
      front_eop    = skid_eop[read_pointer];
      front_mty    = skid_mty[read_pointer];
      front_extra  = skid_extra[read_pointer];
      front_config = skid_config[read_pointer];
      front_tagged = skid_tagged[read_pointer];
      front_age    = skid_age[read_pointer];
    end else begin
      front_valid  = port_valid;
      front_sop    = port_sop;
      front_eop    = port_eop;
      front_mty    = port_mty;
      front_extra  = port_extra;
      front_config = port_config;
      front_tagged = port_tagged;
      front_age    = 2'd0;
    end
  end

  // The parser reads the head of a second beat through its own select copy
  logic peek_port;
  logic peek_skid0;
  logic peek_skid1;

  assign peek_data = ({PEEK_BITS{peek_port}}  & port_wide[WIDE_BITS-1 -: PEEK_BITS])
                   | ({PEEK_BITS{peek_skid0}} & skid_wide[0][WIDE_BITS-1 -: PEEK_BITS])
                   | ({PEEK_BITS{peek_skid1}} & skid_wide[1][WIDE_BITS-1 -: PEEK_BITS]);
  assign peek_eop  = front_eop;
  assign peek_mty  = front_mty;

  // ---------------------------------------------------------------------------
  // Acknowledgment queue
  // ---------------------------------------------------------------------------

  logic [ACK_BITS-1:0] ack_entry [ACK_DEPTH];
  logic [1:0]          ack_write;
  logic [1:0]          ack_read;
  logic [2:0]          ack_count;
  logic                ack_waiting;
  logic                ack_take;
  logic [2:0]          outstanding;

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_entry[ack_write] <= {ack_data[30:24], ack_data[15:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_write <= '0;
      ack_read  <= '0;
      ack_count <= '0;
    end else begin
      ack_write <= ack_write + {1'b0, ack_valid};
      ack_read  <= ack_read + {1'b0, ack_take};
      ack_count <= ack_count + {2'b0, ack_valid} - {2'b0, ack_take};
    end
  end

  assign ack_waiting = ack_count != 3'd0;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------

  logic       extra_pending;
  logic       in_packet;
  logic       table_pending;
  logic       back_pending;
  logic       front_may_wait;
  logic       hold_take;
  logic       pop;
  logic       pop_data;
  logic       pop_config;
  logic       served;

  // The front head may give up this cycle only while it is alone and has waited
  // at most one cycle, so no accepted head waits more than two.
  assign front_may_wait = (items == 2'd1) & front_sop & (front_age <= 2'd1);

  assign ack_take   = ~stall & ~extra_pending & ack_waiting & ~in_packet & (~front_valid | front_may_wait);
  // A one-beat head that gains a beat is admitted even with a hold pending,
  // because its extra beat leaves the next cycle free of heads anyway.
  assign hold_take  = ~stall & ~extra_pending & ~ack_take & (table_pending | back_pending) & front_may_wait
                    & ~(front_eop & front_extra);
  assign pop        = ~stall & ~extra_pending & ~ack_take & ~hold_take & front_valid;
  assign pop_data   = pop & ~front_config;
  assign pop_config = pop & front_config;

  // Any cycle that admits no head leaves a lookup cycle free
  assign served = ~stall & ~(pop_data & front_sop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
      in_packet     <= 1'b0;
    end else if (!stall) begin
      extra_pending <= pop_data & front_eop & front_extra;
      if (pop_data) begin
        in_packet <= ~front_eop;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold requests
  // ---------------------------------------------------------------------------

  // Both requests are levels that stay up until the write is done, a few cycles
  // after the free slot. A request is taken once, then ignored for three cycles.
  logic [1:0] table_quiet;
  logic [1:0] back_quiet;
  logic       table_served;
  logic       back_served;
  logic       table_pending_next;
  logic       back_pending_next;

  assign table_served       = served & table_pending;
  assign back_served        = served & back_pending & ~table_pending;
  assign table_pending_next = table_pending ? ~table_served : tw_hold & (table_quiet == 2'd0);
  assign back_pending_next  = back_pending ? ~back_served : wb_hold & (back_quiet == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      back_pending  <= 1'b0;
      table_quiet   <= '0;
      back_quiet    <= '0;
    end else begin
      table_pending <= table_pending_next;
      back_pending  <= back_pending_next;
      if (table_served) begin
        table_quiet <= 2'(QUIET_CYCLES);
      end else if (table_quiet != 2'd0) begin
        table_quiet <= table_quiet - 2'd1;
      end
      if (back_served) begin
        back_quiet <= 2'(QUIET_CYCLES);
      end else if (back_quiet != 2'd0) begin
        back_quiet <= back_quiet - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------

  logic       skid_pop;
  logic       port_pop;
  logic       port_keep;
  logic [1:0] skid_count_next;
  logic       read_pointer_next;

  assign skid_pop          = pop & skid_any;
  assign port_pop          = pop & ~skid_any;
  assign port_keep         = port_valid & ~port_pop;
  assign skid_count_next   = skid_count - {1'b0, skid_pop} + {1'b0, port_keep};
  assign read_pointer_next = read_pointer ^ skid_pop;

  // Skid empty after this edge, written out by case for the select copies
  logic skid_empty_next;

  always_comb begin
    case (skid_count)
      2'd0:    skid_empty_next = ~port_valid | pop;
      2'd1:    skid_empty_next = pop & ~port_valid;
      default: skid_empty_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count    <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      select_port   <= '1;
      select_skid0  <= '0;
      select_skid1  <= '0;
      peek_port     <= 1'b1;
      peek_skid0    <= 1'b0;
      peek_skid1    <= 1'b0;
    end else begin
      skid_count    <= skid_count_next;
      read_pointer  <= read_pointer_next;
      write_pointer <= write_pointer ^ port_keep;
      select_port   <= {COPIES{skid_empty_next}};
      select_skid0  <= {COPIES{!skid_empty_next && !read_pointer_next}};
      select_skid1  <= {COPIES{!skid_empty_next && read_pointer_next}};
      peek_port     <= skid_empty_next;
      peek_skid0    <= !skid_empty_next && !read_pointer_next;
      peek_skid1    <= !skid_empty_next && read_pointer_next;
    end
  end

  // Cycles waited, not counting stalls
  for (genvar entry = 0; entry < 2; entry++) begin : g_age
    always_ff @(posedge clk) begin
      if (port_valid && write_pointer == entry) begin
        skid_age[entry] <= {1'b0, ~stall};
      end else if (!stall && skid_age[entry] != 2'd3) begin
        skid_age[entry] <= skid_age[entry] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat into stage 1
  // ---------------------------------------------------------------------------

  // The acknowledgment's header is built in stage 1 from its fields
  assign adm_valid      = pop_data | ack_take;
  assign adm_sop        = ack_take | front_sop;
  assign adm_eop        = ack_take | front_eop;
  assign adm_mty        = ack_take ? '0 : front_mty;
  assign adm_ack        = ack_take;
  assign adm_ack_fields = ack_entry[ack_read];

  assign {adm_data, adm_side} = front_wide;

  // ---------------------------------------------------------------------------
  // Command capture
  // ---------------------------------------------------------------------------

  localparam int COMMAND_AREA = (BEAT_BYTES - 16) * 8;    // bytes 16 to 63

  logic                    command_take;
  logic [COMMAND_AREA-1:0] command_area;
  logic [CMD_BYTES-1:0]    keep_untagged;
  logic [CMD_BYTES-1:0]    keep_tagged;
  logic [CMD_BYTES*8-1:0]  command_bytes;
  logic                    command_short;

  assign command_take = pop_config & front_sop;
  assign command_area = front_wide[WIDE_BITS-1-16*8 -: COMMAND_AREA];

  // Command bytes past the frame's end are taken as zero. Command byte k
  // stands at beat byte 16 + k, or 20 + k behind a tag.
  for (genvar index = 0; index < CMD_BYTES; index++) begin : g_keep
    assign keep_untagged[CMD_BYTES-1-index] = ~front_eop | (front_mty < 6'(BEAT_BYTES - 16 - index));
    assign keep_tagged[CMD_BYTES-1-index]   = ~front_eop | (front_mty < 6'(BEAT_BYTES - 20 - index));
  end

  always_comb begin
    for (int index = 0; index < CMD_BYTES; index++) begin
      if (front_tagged) begin
        command_bytes[8*index +: 8] = command_area[8*index +: 8] & {8{keep_tagged[index]}};
      end else begin
        command_bytes[8*index +: 8] = command_area[8*(index+4) +: 8] & {8{keep_untagged[index]}};
      end
    end
  end

  // A head beat that ends before the last command byte
  assign command_short = front_eop & (front_tagged ? (front_mty != 6'd0) : (front_mty > 6'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= command_take;
    end
  end

  // Command bytes follow the EtherType and two pad bytes
  always_ff @(posedge clk) begin
    if (command_take) begin
      cmd_data  <= command_bytes;
      cmd_short <= command_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {2'b0, command_take} - {2'b0, ack_take};
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // rx_ready set now admits a beat two edges later, so the latency and skid
  // bounds assume that a beat already on its way is a growing last beat. The
  // command and acknowledgment bounds read that beat's class at the pins
  // instead, so that one command waiting never lowers rx_ready.
  logic [2:0]  slots_next;
  logic [1:0]  holds_next;
  logic        packet_stays_open;
  logic [1:0]  config_heads;
  logic        fits_latency;
  logic        fits_skid;
  logic [1:0]  fits_command;
  logic [1:0]  fits_ack;
  logic [1:0]  ready_next;
  logic        arriving_config;
  logic        arriving_command;

  // Command head taken on this edge. The pins come late, so the class
  // selects between two precomputed decisions at the end. The class here
  // ignores the frame's length, so a frame too short to be a command can
  // lower rx_ready for one cycle that it did not need.
  assign arriving_config  = (beat_word(rx_data, 12) == ETHERTYPE_CONFIG)
                          | ((beat_word(rx_data, 12) == ETHERTYPE_VLAN) & (beat_word(rx_data, 16) == ETHERTYPE_CONFIG));
  assign arriving_command = rx_valid & rx_ready & rx_sop & arriving_config;

  always_comb begin
    slots_next = {2'b0, extra_pending & stall} + {2'b0, pop_data & front_eop & front_extra}
               + {1'b0, skid_count_next};
    if (skid_count != 2'd0 && !skid_pop) begin
      slots_next = slots_next + {2'b0, skid_extra[read_pointer]};
    end
    if (skid_count == 2'd2) begin
      slots_next = slots_next + {2'b0, skid_extra[~read_pointer]};
    end
    if (port_keep) begin
      slots_next = slots_next + {2'b0, port_extra};
    end
  end

  // An acknowledgment cannot leave inside a packet, so it keeps no slot while
  // the packet at admission stays open. It counts again from its eop on.
  assign packet_stays_open = pop_data ? ~front_eop : in_packet;

  always_comb begin
    holds_next = {1'b0, table_pending_next} + {1'b0, back_pending_next};
    if (holds_next != 2'd2 && !packet_stays_open && (ack_count - {2'b0, ack_take} + {2'b0, ack_valid}) != 3'd0) begin
      holds_next = holds_next + 2'd1;
    end
  end

  always_comb begin
    config_heads = {1'b0, port_valid & port_config & port_sop};
    if (skid_count != 2'd0) begin
      config_heads = config_heads + {1'b0, skid_config[read_pointer] & skid_sop[read_pointer]};
    end
    if (skid_count == 2'd2) begin
      config_heads = config_heads + {1'b0, skid_config[~read_pointer] & skid_sop[~read_pointer]};
    end
  end

  assign fits_latency = ({1'b0, slots_next} + {2'b0, rx_ready, 1'b0} + {2'b0, holds_next}) <= 4'd2;
  assign fits_skid    = ({1'b0, skid_count_next} + {2'b0, rx_ready}) <= 3'd1;

  // Index 0 without a command head on its way, index 1 with one
  for (genvar arriving = 0; arriving < 2; arriving++) begin : g_fits
    assign fits_command[arriving] = ({1'b0, cmd_free}) >= ({2'b0, cmd_valid} + {1'b0, config_heads} + 3'(arriving + 1));
    assign fits_ack[arriving]     = ({1'b0, outstanding} + {2'b0, config_heads} + 4'(arriving)) < 4'(ACK_DEPTH);
    assign ready_next[arriving]   = lanes_open & ~mbist_mode & fits_latency & fits_skid
                                  & fits_command[arriving] & fits_ack[arriving];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= arriving_command ? ready_next[1] : ready_next[0];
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

  // An accepted head waits at most two cycles, stalls aside
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) (pop && front_sop) |-> front_age <= 2'd2);

  // A beat without sop is admitted only inside a packet
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) (pop_data && !front_sop) |-> in_packet);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) skid_count_next <= 2'd2);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) !(ack_valid && ack_count == 3'(ACK_DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) !(ack_take && outstanding == 3'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !chk_reset_seen) !(cmd_valid && cmd_free == 2'd0));
`endif

endmodule
