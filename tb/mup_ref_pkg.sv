// =============================================================================
// mup_ref_pkg.sv        Reference model of the lanes and sequencer
// =============================================================================

package mup_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned octets_t[$];

  // ===========================================================================
  // Engine constants
  // ===========================================================================

  localparam int LANES_PER_PIPE  = 1;
  localparam int PIPE_COUNT      = 4;
  localparam int LANE_COUNT      = LANES_PER_PIPE * PIPE_COUNT;
  localparam int SLOTS           = 256;
  localparam int PATH_ROWS       = 64;
  localparam int SHADOW_WORDS    = 2048;
  localparam int MACROS_PER_PIPE = 5 * LANES_PER_PIPE;
  localparam int SHADOW_MACRO    = PIPE_COUNT * MACROS_PER_PIPE;
  localparam int MACRO_COUNT     = SHADOW_MACRO + 3;

  function automatic int pipe_of(int lane);
    return lane / LANES_PER_PIPE;
  endfunction

  function automatic int first_lane(int pipe);
    return pipe * LANES_PER_PIPE;
  endfunction

  // Macro number of a lane's table: 0, 1 uplink ways, 2, 3 downlink ways, 4 path
  function automatic int lane_macro(int lane, int kind);
    return MACROS_PER_PIPE * pipe_of(lane) + 5 * (lane % LANES_PER_PIPE) + kind;
  endfunction

  localparam logic [15:0] ETH_IPV4   = 16'h0800;
  localparam logic [15:0] ETH_IPV6   = 16'h86DD;
  localparam logic [15:0] ETH_VLAN   = 16'h8100;
  localparam logic [15:0] ETH_CONFIG = 16'h88B5;
  localparam logic [15:0] GTPU_PORT  = 16'd2152;
  localparam logic [15:0] FUNC_GTP4  = 16'h0044;
  localparam logic [15:0] FUNC_GTP6  = 16'h0066;

  // Sideband status
  localparam logic [7:0] ST_PASS     = 8'h00;
  localparam logic [7:0] ST_UPLINK   = 8'h01;
  localparam logic [7:0] ST_DOWNLINK = 8'h02;
  localparam logic [7:0] ST_MISS     = 8'h10;
  localparam logic [7:0] ST_CONFIRM  = 8'h11;
  localparam logic [7:0] ST_ECC      = 8'h12;
  localparam logic [7:0] ST_FAMILY   = 8'h13;
  localparam logic [7:0] ST_INNER    = 8'h14;
  localparam logic [7:0] ST_ROW_NEW  = 8'h15;
  localparam logic [7:0] ST_LENGTH   = 8'h16;
  localparam logic [7:0] ST_ACK      = 8'h20;

  // Command operations
  localparam logic [7:0] OP_ADD    = 8'd1;
  localparam logic [7:0] OP_DELETE = 8'd2;
  localparam logic [7:0] OP_PATH   = 8'd3;
  localparam logic [7:0] OP_SOURCE = 8'd4;

  // Sequencer status
  localparam logic [3:0] SQ_OK        = 4'd0;
  localparam logic [3:0] SQ_DUPLICATE = 4'd1;
  localparam logic [3:0] SQ_FULL      = 4'd2;
  localparam logic [3:0] SQ_NOT_FOUND = 4'd3;
  localparam logic [3:0] SQ_ROW_BUSY  = 4'd4;
  localparam logic [3:0] SQ_BAD       = 4'd5;
  localparam logic [3:0] SQ_ROW_DIFF  = 4'd6;
  localparam logic [3:0] SQ_SHADOW    = 4'd7;

  // Header sizes
  localparam int UPLINK_V4_STRIP = 44;
  localparam int UPLINK_V6_STRIP = 64;

  // Outer IPv4 total length less the inner length, both directions
  localparam int IPV4_LENGTH_OVERHEAD = 44;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef struct packed {
    logic [7:0]   op;
    logic [7:0]   pipe;
    logic [15:0]  tag;
    logic [31:0]  teid;
    logic [31:0]  argument;
    logic [7:0]   row;
    logic [7:0]   qfi;
    logic [15:0]  func;
    logic [127:0] peer;
    logic [63:0]  locator;
    logic [7:0]   flags;
  } command_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] id;
    logic [15:0] fp;
    logic [5:0]  row;
    logic [31:0] other;
    logic [5:0]  qfi;
  } slot_t;

  typedef struct packed {
    logic         valid;
    logic [127:0] peer;
    logic [63:0]  locator;
    logic [15:0]  func;
    logic         peer_v4;
  } path_t;

  typedef struct packed {
    logic [7:0]  idx0;
    logic [15:0] fp;
    logic [7:0]  idx1;
  } hash_t;

  // Where a session's two entries sit, or -1
  typedef struct {
    int up_way;
    int up_index;
    int dn_way;
    int dn_index;
  } place_t;

  // ===========================================================================
  // Hashing
  // ===========================================================================

  function automatic logic [31:0] crc_bits(logic [159:0] message, int length,
                                           logic [31:0] poly, int width);
    logic [31:0] crc;
    logic [31:0] top;
    logic        feedback;
    crc = '0;
    top = 32'h1 << (width - 1);
    for (int i = length - 1; i >= 0; i--) begin
      feedback = ((crc & top) != 0) ^ message[i];
      crc      = crc << 1;
      if (feedback)
        crc = crc ^ poly;
    end
    if (width < 32)
      crc = crc & ((32'h1 << width) - 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32(logic [159:0] key);
    return crc_bits(key, 160, 32'h04C11DB7, 32);
  endfunction

  function automatic logic [15:0] crc16(logic [159:0] key);
    return 16'(crc_bits(key, 160, 32'h0000_1021, 16));
  endfunction

  function automatic logic [31:0] crc32c(logic [47:0] word);
    return crc_bits({112'b0, word}, 48, 32'h1EDC6F41, 32);
  endfunction

  function automatic logic [159:0] uplink_key(logic [31:0] teid, logic [127:0] peer);
    return {teid, peer};
  endfunction

  function automatic logic [159:0] downlink_key(logic [31:0] argument, logic [63:0] locator);
    return {argument, 64'b0, locator};
  endfunction

  function automatic hash_t key_hash(logic [159:0] key);
    hash_t       h;
    logic [31:0] h0;
    logic [31:0] h1;
    h0     = crc32(key);
    h.fp   = crc16(key);
    h1     = crc32c({key[159:128], h.fp});
    h.idx0 = h0[7:0];
    h.idx1 = h0[7:0] ^ h1[7:0];
    return h;
  endfunction

  function automatic logic [127:0] mapped_v4(logic [31:0] address);
    return {80'b0, 16'hFFFF, address};
  endfunction

  // Nonzero key difference, within mask, that leaves the fingerprint and
  // (when same_index) the way-0 index unchanged. Because every CRC here
  // starts from zero, hash(K ^ D) = hash(K) ^ hash(D), so a difference in
  // the kernel of the map keeps those fields. pick chooses among kernel
  // vectors; with different_index the way-0 index must change instead.
  function automatic logic [159:0] kernel_delta(logic [159:0] mask, bit same_index,
                                                bit different_index, int pick);
    logic [23:0]  image[$];
    logic [23:0]  pivot[$];
    logic [159:0] combo[$];
    logic [159:0] kernel[$];
    logic [159:0] unit;
    logic [23:0]  value;
    logic [23:0]  low;
    logic [31:0]  h0;
    logic [23:0]  keep;
    logic [159:0] mix;
    int           found;
    keep = same_index ? 24'hFFFFFF : 24'hFFFF00;
    for (int i = 0; i < 160; i++) begin
      if (!mask[i])
        continue;
      unit  = 160'b1 << i;
      h0    = crc32(unit);
      value = {crc16(unit), h0[7:0]} & keep;
      mix   = unit;
      foreach (image[j])
        if ((value & pivot[j]) != 0) begin
          value = value ^ image[j];
          mix   = mix ^ combo[j];
        end
      if (value == 0) begin
        kernel.push_back(mix);
      end else begin
        // keep the basis fully reduced on its pivot bits
        low = value & ~(value - 24'd1);
        foreach (image[j])
          if ((image[j] & low) != 0) begin
            image[j] = image[j] ^ value;
            combo[j] = combo[j] ^ mix;
          end
        image.push_back(value);
        pivot.push_back(low);
        combo.push_back(mix);
      end
    end
    found = 0;
    for (int a = 0; a < kernel.size(); a++) begin
      for (int b = a; b < kernel.size(); b++) begin
        logic [159:0] delta;
        logic [31:0]  dh;
        delta = (a == b) ? kernel[a] : (kernel[a] ^ kernel[b]);
        dh    = crc32(delta);
        if (different_index && dh[7:0] == 0)
          continue;
        if (found == pick)
          return delta;
        found++;
      end
    end
    return '0;
  endfunction

  // ===========================================================================
  // Frame building
  // ===========================================================================

  class frame_builder;
    octets_t data;

    function void add8(logic [7:0] value);
      data.push_back(value);
    endfunction

    function void add16(logic [15:0] value);
      add8(value[15:8]);
      add8(value[7:0]);
    endfunction

    function void add32(logic [31:0] value);
      add16(value[31:16]);
      add16(value[15:0]);
    endfunction

    function void add64(logic [63:0] value);
      add32(value[63:32]);
      add32(value[31:0]);
    endfunction

    function void add128(logic [127:0] value);
      add64(value[127:64]);
      add64(value[63:0]);
    endfunction

    function void append(octets_t more);
      foreach (more[i])
        data.push_back(more[i]);
    endfunction

    function void pad(int length);
      while (data.size() < length)
        data.push_back(8'h00);
    endfunction
  endclass

  function automatic logic [15:0] get16(octets_t f, int at);
    return {f[at], f[at+1]};
  endfunction

  function automatic logic [31:0] get32(octets_t f, int at);
    return {f[at], f[at+1], f[at+2], f[at+3]};
  endfunction

  function automatic logic [127:0] get128(octets_t f, int at);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < 16; i++)
      value = {value[119:0], f[at+i]};
    return value;
  endfunction

  function automatic octets_t slice(octets_t f, int from, int upto);
    octets_t part;
    for (int i = from; i < upto && i < f.size(); i++)
      part.push_back(f[i]);
    return part;
  endfunction

  function automatic logic [15:0] ipv4_checksum(octets_t header);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      if (i != 10)
        sum += {header[i], header[i+1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Ethernet header with an optional 802.1Q tag (tci below 0: untagged)
  function automatic frame_builder ethernet(int tci, logic [15:0] ethertype);
    frame_builder b;
    b = new();
    b.add16(16'h0200);
    b.add32(32'h0000_0A01);
    b.add16(16'h0200);
    b.add32(32'h0000_0B02);
    if (tci >= 0) begin
      b.add16(ETH_VLAN);
      b.add16(16'(tci));
    end
    b.add16(ethertype);
    return b;
  endfunction

  function automatic octets_t inner_packet(bit v6, int length, logic [31:0] seed);
    octets_t     q;
    logic [31:0] state;
    state = seed | 32'h1;
    for (int i = 0; i < length; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      q.push_back(state[7:0]);
    end
    if (length > 0)
      q[0] = v6 ? 8'h60 : 8'h45;
    return q;
  endfunction

  // GTP-U over UDP over IPv4 or IPv6, as the uplink receives it
  function automatic octets_t uplink_frame(int tci, bit outer_v6, logic [127:0] source,
                                           logic [127:0] destination, logic [31:0] teid,
                                           logic [5:0] qfi, octets_t inner);
    frame_builder b;
    frame_builder ip;
    int           inner_length;
    inner_length = inner.size();
    b  = ethernet(tci, outer_v6 ? ETH_IPV6 : ETH_IPV4);
    ip = new();
    if (outer_v6) begin
      ip.add32(32'h6000_0000);
      ip.add16(16'(24 + inner_length));
      ip.add8(8'd17);
      ip.add8(8'd64);
      ip.add128(source);
      ip.add128(destination);
    end else begin
      ip.add16(16'h4500);
      ip.add16(16'(IPV4_LENGTH_OVERHEAD + inner_length));
      ip.add16(16'h1D2E);
      ip.add16(16'h4000);
      ip.add8(8'd64);
      ip.add8(8'd17);
      ip.add16(16'h0000);
      ip.add32(source[31:0]);
      ip.add32(destination[31:0]);
      {ip.data[10], ip.data[11]} = ipv4_checksum(ip.data);
    end
    b.append(ip.data);
    b.add16(16'd40000 + 16'(teid[7:0]));
    b.add16(GTPU_PORT);
    b.add16(16'(24 + inner_length));
    b.add16(16'h0000);
    b.add8(8'h34);
    b.add8(8'hFF);
    b.add16(16'(8 + inner_length));
    b.add32(teid);
    b.add16(16'h0000);
    b.add8(8'h00);
    b.add8(8'h85);
    b.add8(8'h01);
    b.add8(8'h10);
    b.add8({2'b00, qfi});
    b.add8(8'h00);
    b.append(inner);
    return b.data;
  endfunction

  // IPv6 to a SID, with or without a one-segment SRH, as the downlink receives it
  function automatic logic [127:0] make_sid(logic [63:0] locator, logic [15:0] func,
                                            logic [31:0] argument, logic [15:0] low);
    return {locator, func, argument, low};
  endfunction

  function automatic octets_t downlink_frame(int tci, bit with_srh, logic [127:0] source,
                                             logic [127:0] sid, octets_t inner);
    frame_builder b;
    int           inner_length;
    logic [7:0]   inner_next;
    inner_length = inner.size();
    inner_next   = (inner_length > 0 && inner[0][7:4] == 4'd6) ? 8'd41 : 8'd4;
    b = ethernet(tci, ETH_IPV6);
    b.add32(32'h6000_0000);
    b.add16(16'((with_srh ? 24 : 0) + inner_length));
    b.add8(with_srh ? 8'd43 : inner_next);
    b.add8(8'd64);
    b.add128(source);
    b.add128(sid);
    if (with_srh) begin
      b.add8(inner_next);
      b.add8(8'd2);
      b.add8(8'd4);
      b.add8(8'd0);
      b.add8(8'd0);
      b.add8(8'd0);
      b.add16(16'h0000);
      b.add128(sid);
    end
    b.append(inner);
    return b.data;
  endfunction

  function automatic octets_t command_bytes(command_t c);
    frame_builder b;
    b = new();
    b.add8(c.op);
    b.add8(c.pipe);
    b.add16(c.tag);
    b.add32(c.teid);
    b.add32(c.argument);
    b.add8(c.row);
    b.add8(c.qfi);
    b.add16(c.func);
    b.add128(c.peer);
    b.add64(c.locator);
    b.add8(c.flags);
    b.add8(8'h00);
    b.add16(16'h0000);
    return b.data;
  endfunction

  function automatic octets_t config_frame(int tci, command_t c);
    frame_builder b;
    b = ethernet(tci, ETH_CONFIG);
    b.add16(16'h0000);
    b.append(command_bytes(c));
    b.pad(64);
    return b.data;
  endfunction

  function automatic octets_t ack_frame(logic [7:0] op, logic [3:0] status, logic [15:0] tag);
    frame_builder b;
    b = new();
    b.add16(16'hFFFF);
    b.add32(32'hFFFF_FFFF);
    b.add16(16'h0000);
    b.add32(32'h0000_0000);
    b.add16(ETH_CONFIG);
    b.add8((op >= OP_ADD && op <= OP_SOURCE) ? {5'b10000, op[2:0]} : 8'h80);
    b.add8({4'h0, status});
    b.add16(tag);
    b.pad(64);
    return b.data;
  endfunction

  // ===========================================================================
  // Lane result
  // ===========================================================================

  class lane_result;
    octets_t    data;
    logic [7:0] status;
    bit         consumed;
  endclass

  // ===========================================================================
  // Engine state
  // ===========================================================================

  class mup_reference;
    slot_t       up_slot[PIPE_COUNT][2][SLOTS];
    slot_t       dn_slot[PIPE_COUNT][2][SLOTS];
    path_t       rows[PATH_ROWS];
    int          row_sessions[PATH_ROWS];
    logic [31:0] source_v4;
    logic [127:0] source_v6;

    // Upsets per codeword not yet corrected in place
    int entry_upsets[LANE_COUNT][2][2][SLOTS][2];
    int row_upsets[LANE_COUNT][PATH_ROWS][4];
    int shadow_upsets[SHADOW_WORDS][3];

    function new();
      clear();
    endfunction

    // Reset and the sweep after MBIST leave every table word zero
    function void clear();
      for (int p = 0; p < PIPE_COUNT; p++)
        for (int w = 0; w < 2; w++)
          for (int i = 0; i < SLOTS; i++) begin
            up_slot[p][w][i] = '0;
            dn_slot[p][w][i] = '0;
          end
      for (int r = 0; r < PATH_ROWS; r++) begin
        rows[r]         = '0;
        row_sessions[r] = 0;
      end
      clear_upsets();
    endfunction

    function void clear_sources();
      source_v4 = '0;
      source_v6 = '0;
    endfunction

    function void clear_upsets();
      for (int l = 0; l < LANE_COUNT; l++) begin
        for (int d = 0; d < 2; d++)
          for (int w = 0; w < 2; w++)
            for (int i = 0; i < SLOTS; i++) begin
              entry_upsets[l][d][w][i][0] = 0;
              entry_upsets[l][d][w][i][1] = 0;
            end
        for (int r = 0; r < PATH_ROWS; r++)
          for (int k = 0; k < 4; k++)
            row_upsets[l][r][k] = 0;
      end
      for (int a = 0; a < SHADOW_WORDS; a++)
        for (int k = 0; k < 3; k++)
          shadow_upsets[a][k] = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Upsets
    // -------------------------------------------------------------------------

    function void note_flip(int macro, int address, logic [255:0] mask);
      if (macro >= SHADOW_MACRO) begin
        int bank;
        bank = macro - SHADOW_MACRO;
        for (int b = 0; b < 39; b++)
          if (mask[b])
            shadow_upsets[address][(39 * bank + b) % 3]++;
      end else begin
        int lane;
        int kind;
        lane = first_lane(macro / MACROS_PER_PIPE) + (macro % MACROS_PER_PIPE) / 5;
        kind = macro % 5;
        if (kind == 4) begin
          for (int b = 0; b < 256; b++)
            if (mask[b])
              row_upsets[lane][address][b % 4]++;
        end else begin
          for (int b = 0; b < 128; b++)
            if (mask[b])
              entry_upsets[lane][kind / 2][kind % 2][address][b % 2]++;
        end
      end
    endfunction

    function bit shadow_broken(int address);
      for (int k = 0; k < 3; k++)
        if (shadow_upsets[address][k] > 1)
          return 1;
      return 0;
    endfunction

    function void shadow_repair(int address);
      for (int k = 0; k < 3; k++)
        shadow_upsets[address][k] = 0;
    endfunction

    function bit entry_broken(int lane, int dir, int way, int index);
      return entry_upsets[lane][dir][way][index][0] > 1 ||
             entry_upsets[lane][dir][way][index][1] > 1;
    endfunction

    // A corrected read is written back by the lane
    function void entry_read(int lane, int dir, int way, int index);
      if (!entry_broken(lane, dir, way, index)) begin
        entry_upsets[lane][dir][way][index][0] = 0;
        entry_upsets[lane][dir][way][index][1] = 0;
      end
    endfunction

    function bit row_broken(int lane, int row);
      for (int k = 0; k < 4; k++)
        if (row_upsets[lane][row][k] > 1)
          return 1;
      return 0;
    endfunction

    function void row_read(int lane, int row);
      if (!row_broken(lane, row))
        for (int k = 0; k < 4; k++)
          row_upsets[lane][row][k] = 0;
    endfunction

    function void slot_written(int pipe, int dir, int way, int index);
      for (int l = first_lane(pipe); l < first_lane(pipe) + LANES_PER_PIPE; l++) begin
        entry_upsets[l][dir][way][index][0] = 0;
        entry_upsets[l][dir][way][index][1] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    static function int shadow_address(int pipe, int way, int index);
      return pipe * 512 + way * 256 + index;
    endfunction

    // Fingerprint contributions of a peer and of a locator
    static function logic [15:0] peer_part(logic [127:0] peer);
      return crc16({32'b0, peer});
    endfunction

    static function logic [15:0] locator_part(logic [63:0] locator);
      return crc16({96'b0, locator});
    endfunction

    function logic [15:0] slot_fp_up(slot_t s);
      return crc16(uplink_key(s.id, rows[s.row].peer));
    endfunction

    function logic [15:0] slot_fp_dn(slot_t s);
      return crc16(downlink_key(s.id, rows[s.row].locator));
    endfunction

    function place_t find_session(int pipe, logic [31:0] teid, logic [127:0] peer,
                                  logic [31:0] argument, logic [63:0] locator, int row);
      place_t place;
      hash_t  hu;
      hash_t  hd;
      hu = key_hash(uplink_key(teid, peer));
      hd = key_hash(downlink_key(argument, locator));
      place.up_way   = up_holds(pipe, 0, hu.idx0, teid, row, hu.fp) ? 0 :
                       up_holds(pipe, 1, hu.idx1, teid, row, hu.fp) ? 1 : -1;
      place.up_index = (place.up_way == 0) ? hu.idx0 : (place.up_way == 1) ? hu.idx1 : -1;
      place.dn_way   = dn_holds(pipe, 0, hd.idx0, argument, row, hd.fp) ? 0 :
                       dn_holds(pipe, 1, hd.idx1, argument, row, hd.fp) ? 1 : -1;
      place.dn_index = (place.dn_way == 0) ? hd.idx0 : (place.dn_way == 1) ? hd.idx1 : -1;
      return place;
    endfunction

    // A slot holds a session when valid, id, fingerprint and row are equal
    function bit up_holds(int pipe, int way, int index, logic [31:0] id, int row,
                          logic [15:0] fp);
      slot_t s;
      s = up_slot[pipe][way][index];
      return s.valid && s.id == id && s.row == row && slot_fp_up(s) == fp;
    endfunction

    function bit dn_holds(int pipe, int way, int index, logic [31:0] id, int row,
                          logic [15:0] fp);
      slot_t s;
      s = dn_slot[pipe][way][index];
      return s.valid && s.id == id && s.row == row && slot_fp_dn(s) == fp;
    endfunction

    // Status of a command, and its effect when apply is set
    function logic [3:0] execute(command_t c, bit apply);
      case (c.op)
        OP_ADD:    return session_add(c, apply);
        OP_DELETE: return session_delete(c, apply);
        OP_PATH:   return path_write(c, apply);
        OP_SOURCE: begin
          if (apply) begin
            source_v6 = c.peer;
            source_v4 = c.locator[63:32];
          end
          return SQ_OK;
        end
        default:   return SQ_BAD;
      endcase
    endfunction

    function bit candidates_broken(int pipe, hash_t hu, hash_t hd, bit repair);
      int address[4];
      bit broken;
      address[0] = shadow_address(pipe, 0, hu.idx0);
      address[1] = shadow_address(pipe, 1, hu.idx1);
      address[2] = shadow_address(pipe, 0, hd.idx0);
      address[3] = shadow_address(pipe, 1, hd.idx1);
      broken = 0;
      foreach (address[i])
        if (shadow_broken(address[i]))
          broken = 1;
      if (repair && !broken)
        foreach (address[i])
          shadow_repair(address[i]);
      return broken;
    endfunction

    function logic [3:0] session_add(command_t c, bit apply);
      int    pipe;
      int    row;
      hash_t hu;
      hash_t hd;
      int    up_way;
      int    dn_way;
      slot_t s;
      if (c.pipe > 3 || c.row > 63)
        return SQ_BAD;
      pipe = c.pipe;
      row  = c.row;
      hu   = key_hash(uplink_key(c.teid, c.peer));
      hd   = key_hash(downlink_key(c.argument, c.locator));
      if (candidates_broken(pipe, hu, hd, apply))
        return SQ_SHADOW;
      for (int w = 0; w < 2; w++) begin
        slot_t su;
        slot_t sd;
        su = up_slot[pipe][w][(w == 0) ? hu.idx0 : hu.idx1];
        sd = dn_slot[pipe][w][(w == 0) ? hd.idx0 : hd.idx1];
        if (su.valid && su.id == c.teid && slot_fp_up(su) == hu.fp)
          return SQ_DUPLICATE;
        if (sd.valid && sd.id == c.argument && slot_fp_dn(sd) == hd.fp)
          return SQ_DUPLICATE;
      end
      up_way = !up_slot[pipe][0][hu.idx0].valid ? 0 : !up_slot[pipe][1][hu.idx1].valid ? 1 : -1;
      dn_way = !dn_slot[pipe][0][hd.idx0].valid ? 0 : !dn_slot[pipe][1][hd.idx1].valid ? 1 : -1;
      if (up_way < 0 || dn_way < 0)
        return SQ_FULL;
      if (!rows[row].valid || peer_part(rows[row].peer) != peer_part(c.peer) ||
          locator_part(rows[row].locator) != locator_part(c.locator))
        return SQ_ROW_DIFF;
      if (apply) begin
        s.valid = 1'b1;
        s.id    = c.argument;
        s.fp    = hd.fp;
        s.row   = 6'(row);
        s.other = c.teid;
        s.qfi   = c.qfi[5:0];
        dn_slot[pipe][dn_way][(dn_way == 0) ? hd.idx0 : hd.idx1] = s;
        slot_written(pipe, 1, dn_way, (dn_way == 0) ? hd.idx0 : hd.idx1);
        s.id    = c.teid;
        s.fp    = hu.fp;
        s.other = c.argument;
        up_slot[pipe][up_way][(up_way == 0) ? hu.idx0 : hu.idx1] = s;
        slot_written(pipe, 0, up_way, (up_way == 0) ? hu.idx0 : hu.idx1);
        row_sessions[row]++;
      end
      return SQ_OK;
    endfunction

    function logic [3:0] session_delete(command_t c, bit apply);
      int     pipe;
      hash_t  hu;
      hash_t  hd;
      place_t place;
      if (c.pipe > 3 || c.row > 63)
        return SQ_BAD;
      pipe = c.pipe;
      hu   = key_hash(uplink_key(c.teid, c.peer));
      hd   = key_hash(downlink_key(c.argument, c.locator));
      if (candidates_broken(pipe, hu, hd, apply))
        return SQ_SHADOW;
      place = find_session(pipe, c.teid, c.peer, c.argument, c.locator, c.row);
      if (place.up_way < 0 || place.dn_way < 0)
        return SQ_NOT_FOUND;
      if (apply) begin
        up_slot[pipe][place.up_way][place.up_index] = '0;
        slot_written(pipe, 0, place.up_way, place.up_index);
        dn_slot[pipe][place.dn_way][place.dn_index] = '0;
        slot_written(pipe, 1, place.dn_way, place.dn_index);
        row_sessions[c.row]--;
      end
      return SQ_OK;
    endfunction

    function logic [3:0] path_write(command_t c, bit apply);
      if (c.row > 63)
        return SQ_BAD;
      if (row_sessions[c.row] != 0)
        return SQ_ROW_BUSY;
      if (apply) begin
        rows[c.row].valid   = 1'b1;
        rows[c.row].peer    = c.peer;
        rows[c.row].locator = c.locator;
        rows[c.row].func    = c.func;
        rows[c.row].peer_v4 = c.flags[0];
        for (int l = 0; l < LANE_COUNT; l++)
          for (int k = 0; k < 4; k++)
            row_upsets[l][c.row][k] = 0;
      end
      return SQ_OK;
    endfunction

    // -------------------------------------------------------------------------
    // Lane
    // -------------------------------------------------------------------------

    // One way of a lookup: whether it holds the key, and whether its word is
    // uncorrectable (then it matches nothing). A corrected read is written back.
    function bit way_matches(int lane, int dir, int way, int index, logic [159:0] key,
                             logic [15:0] fp, output bit broken);
      slot_t s;
      s      = (dir == 0) ? up_slot[pipe_of(lane)][way][index] : dn_slot[pipe_of(lane)][way][index];
      broken = entry_broken(lane, dir, way, index);
      entry_read(lane, dir, way, index);
      return !broken && s.valid && s.id == key[159:128] && s.fp == fp;
    endfunction

    // Table lookup of one lane: hit way, or -1 with a miss status, 0x12 when
    // no way hits and a candidate word is uncorrectable
    function int lookup(int lane, int dir, logic [159:0] key, output logic [7:0] status);
      hash_t h;
      bit    match0;
      bit    match1;
      bit    broken0;
      bit    broken1;
      h      = key_hash(key);
      match0 = way_matches(lane, dir, 0, h.idx0, key, h.fp, broken0);
      match1 = way_matches(lane, dir, 1, h.idx1, key, h.fp, broken1);
      status = (broken0 || broken1) ? ST_ECC : ST_MISS;
      if (match0)
        return 0;
      if (match1)
        return 1;
      return -1;
    endfunction

    function lane_result translate(int lane, octets_t f);
      lane_result  r;
      logic [15:0] ethertype;
      int          off;
      r           = new();
      r.data      = f;
      r.status    = ST_PASS;
      r.consumed  = 0;
      off         = 14;
      if (f.size() < off)
        return r;
      ethertype   = get16(f, 12);
      if (ethertype == ETH_VLAN) begin
        off       = 18;
        if (f.size() < off)
          return r;
        ethertype = get16(f, 16);
      end
      if (ethertype == ETH_CONFIG) begin
        r.consumed = 1;
        return r;
      end
      if (ethertype == ETH_IPV4 && f.size() > off + UPLINK_V4_STRIP && f[off] == 8'h45 &&
          f[off+9] == 8'd17 &&
          (get16(f, off + 6) & 16'h3FFF) == 0 && get16(f, off + 22) == GTPU_PORT &&
          gtp_ok(f, off + 28)) begin
        translate_uplink(lane, f, off, 0, r);
      end else if (ethertype == ETH_IPV6 && f.size() > off + UPLINK_V6_STRIP &&
                   f[off][7:4] == 4'd6 && f[off+6] == 8'd17 &&
                   get16(f, off + 42) == GTPU_PORT && gtp_ok(f, off + 48)) begin
        translate_uplink(lane, f, off, 1, r);
      end else if (ethertype == ETH_IPV6 && f[off][7:4] == 4'd6) begin
        translate_downlink(lane, f, off, r);
      end
      return r;
    endfunction

    static function bit gtp_ok(octets_t f, int at);
      return f[at] == 8'h34 && f[at+1] == 8'hFF && f[at+11] == 8'h85 &&
             f[at+12] == 8'h01 && f[at+15] == 8'h00;
    endfunction

    static function octets_t splice(octets_t f, int off, int strip, logic [15:0] ethertype,
                                    octets_t header);
      octets_t out;
      out = slice(f, 0, off - 2);
      out.push_back(ethertype[15:8]);
      out.push_back(ethertype[7:0]);
      foreach (header[i])
        out.push_back(header[i]);
      for (int i = off + strip; i < f.size(); i++)
        out.push_back(f[i]);
      return out;
    endfunction

    function void translate_uplink(int lane, octets_t f, int off, bit outer_v6, lane_result r);
      int           strip;
      int           inner_length;
      logic [31:0]  teid;
      logic [127:0] peer;
      logic [7:0]   status;
      logic [3:0]   inner_version;
      int           way;
      hash_t        h;
      slot_t        s;
      path_t        row;
      logic [127:0] sid;
      frame_builder b;
      strip         = outer_v6 ? UPLINK_V6_STRIP : UPLINK_V4_STRIP;
      teid          = get32(f, off + strip - 12);
      peer          = outer_v6 ? get128(f, off + 8) : mapped_v4(get32(f, off + 12));
      inner_length  = outer_v6 ? int'(get16(f, off + 4)) - 24
                               : int'(get16(f, off + 2)) - IPV4_LENGTH_OVERHEAD;
      inner_version = f[off + strip][7:4];
      if (inner_version != 4'd4 && inner_version != 4'd6) begin
        r.status = ST_INNER;
        return;
      end
      if (inner_length < 0) begin
        r.status = ST_LENGTH;
        return;
      end
      way = lookup(lane, 0, uplink_key(teid, peer), status);
      if (way < 0) begin
        r.status = status;
        return;
      end
      h   = key_hash(uplink_key(teid, peer));
      s   = up_slot[pipe_of(lane)][way][(way == 0) ? h.idx0 : h.idx1];
      row = rows[s.row];
      if (row_broken(lane, s.row)) begin
        r.status = ST_ECC;
        return;
      end
      row_read(lane, s.row);
      if (!row.valid || row.peer != peer) begin
        r.status = ST_CONFIRM;
        return;
      end
      sid = {row.locator, row.func, s.other, s.qfi, 10'b0};
      b   = new();
      b.add32(32'h6000_0000);
      b.add16(16'(24 + inner_length));
      b.add8(8'd43);
      b.add8(8'd64);
      b.add128(source_v6);
      b.add128(sid);
      b.add8((inner_version == 4'd4) ? 8'd4 : 8'd41);
      b.add8(8'd2);
      b.add8(8'd4);
      b.add8(8'd0);
      b.add8(8'd0);
      b.add8(8'd0);
      b.add16(16'h0000);
      b.add128(sid);
      r.data   = splice(f, off, strip, ETH_IPV6, b.data);
      r.status = ST_UPLINK;
    endfunction

    function void translate_downlink(int lane, octets_t f, int off, lane_result r);
      int           strip;
      int           inner_length;
      logic [7:0]   next_header;
      logic [127:0] sid;
      logic [15:0]  func;
      logic [31:0]  argument;
      logic [63:0]  locator;
      logic [7:0]   status;
      int           way;
      hash_t        h;
      slot_t        s;
      path_t        row;
      bit           to_v4;
      frame_builder b;
      frame_builder ip;
      next_header = f[off + 6];
      if (next_header == 8'd43 && f[off+41] == 8'd2 && f[off+42] == 8'd4 && f[off+43] == 8'd0)
        strip = 64;
      else if (next_header == 8'd4 || next_header == 8'd41)
        strip = 40;
      else
        return;
      if (f.size() <= off + strip)
        return;
      sid      = get128(f, off + 24);
      func     = sid[63:48];
      argument = sid[47:16];
      locator  = sid[127:64];
      if (func != FUNC_GTP4 && func != FUNC_GTP6)
        return;
      to_v4         = (func == FUNC_GTP4);
      inner_length  = int'(get16(f, off + 4)) - ((strip == 64) ? 24 : 0);
      if (inner_length < 0) begin
        r.status = ST_LENGTH;
        return;
      end
      way = lookup(lane, 1, downlink_key(argument, locator), status);
      if (way < 0) begin
        r.status = status;
        return;
      end
      h   = key_hash(downlink_key(argument, locator));
      s   = dn_slot[pipe_of(lane)][way][(way == 0) ? h.idx0 : h.idx1];
      row = rows[s.row];
      if (row_broken(lane, s.row)) begin
        r.status = ST_ECC;
        return;
      end
      row_read(lane, s.row);
      if (!row.valid || row.locator != locator) begin
        r.status = ST_CONFIRM;
        return;
      end
      if (row.peer_v4 != to_v4) begin
        r.status = ST_FAMILY;
        return;
      end
      ip = new();
      if (to_v4) begin
        ip.add16(16'h4500);
        ip.add16(16'(IPV4_LENGTH_OVERHEAD + inner_length));
        ip.add16(16'h0000);
        ip.add16(16'h4000);
        ip.add8(8'd64);
        ip.add8(8'd17);
        ip.add16(16'h0000);
        ip.add32(source_v4);
        ip.add32(row.peer[31:0]);
        {ip.data[10], ip.data[11]} = ipv4_checksum(ip.data);
      end else begin
        ip.add32(32'h6000_0000);
        ip.add16(16'(24 + inner_length));
        ip.add8(8'd17);
        ip.add8(8'd64);
        ip.add128(source_v6);
        ip.add128(row.peer);
      end
      b = new();
      b.append(ip.data);
      b.add16(GTPU_PORT);
      b.add16(GTPU_PORT);
      b.add16(16'(24 + inner_length));
      b.add16(16'h0000);
      b.add8(8'h34);
      b.add8(8'hFF);
      b.add16(16'(8 + inner_length));
      b.add32(s.other);
      b.add16(16'h0000);
      b.add8(8'h00);
      b.add8(8'h85);
      b.add8(8'h01);
      b.add8(8'h00);
      b.add8({2'b00, s.qfi});
      b.add8(8'h00);
      r.data   = splice(f, off, strip, to_v4 ? ETH_IPV4 : ETH_IPV6, b.data);
      r.status = ST_DOWNLINK;
    endfunction
  endclass

endpackage
