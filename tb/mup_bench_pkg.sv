// =============================================================================
// mup_bench_pkg.sv      Frames, expectations and lane state for the bench
// =============================================================================

package mup_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mup_ref_pkg::*;

  // ===========================================================================
  // Random source, the same sequence in every simulator
  // ===========================================================================

  class bench_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
      if (state == 0)
        state = 32'h1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ===========================================================================
  // Frames and expectations
  // ===========================================================================

  typedef class bench_expect;

  // A frame offered to one lane
  class bench_frame;
    octets_t     data;
    logic [63:0] side;
    int          serial;
    bit          is_command;
    command_t    command;
    int          want_status = -1;   // sequencer status the test intends, or -1
    logic [7:0]  also_pass[$];       // extra accepted outcomes: unchanged with these statuses
    int          ready_allowance = -1;  // rx_ready low cycles allowed to its acknowledgment, or -1
    bit          latency_check = 1;
    bit          headless;           // first beat without sop, nothing may leave for it
    bit          endless;            // last beat without eop
    bit          cut;                // command cut short by the frame's end, refused with 5
    bit          ack_bound = 1;      // acknowledgment held to the idle sequencer's bound
    octets_t     tail;               // empty bytes of the last beat, junk beyond
    logic [5:0]  full_mty;           // mty on the beats without eop, which the lane ignores
    string       label;
    bench_expect expectation;        // set when its head is taken
    longint      last_accept;

    function int beats();
      return (data.size() + 63) / 64;
    endfunction

    function logic [511:0] beat_data(int index);
      logic [511:0] value;
      value = '0;
      for (int i = 0; i < 64; i++) begin
        int at;
        at = 64 * index + i;
        if (at < data.size())
          value[511 - 8 * i -: 8] = data[at];
      end
      return value;
    endfunction

    function logic [5:0] beat_mty(int index);
      if (index != beats() - 1)
        return full_mty;
      return 6'((64 - data.size() % 64) % 64);
    endfunction
  endclass

  class bench_outcome;
    octets_t    data;
    logic [7:0] status;
  endclass

  class bench_expect;
    bench_outcome outcomes[$];
    logic [55:0]  side;
    int           serial;
    longint       accept_cycle;
    bit           latency_check;
    bit           input_gap;         // its beats were not taken on consecutive cycles
    string        label;
  endclass

  class bench_command;
    command_t command;
    int       want_status;
    int       serial;
    longint   accept_cycle;
    bit       alone;               // no other command outstanding when taken
    bit       cut;
    int       ready_allowance;
    longint   ready_low_at_accept;
    longint   rx_beats_at_accept;
  endclass

  // ===========================================================================
  // One lane: receive driver, transmit collector, scoreboard queues
  // ===========================================================================

  class bench_lane;
    int           index;

    // receive driver
    bench_frame   send_queue[$];
    bench_frame   current;
    int           beat;
    bit           presenting;
    int           gap_percent;
    int           serial;

    // transmit side
    int           ready_mode;        // 0 always, 1 random, 2 held low, 3 alternate
    int           ready_percent = 50;
    bit           ready_now = 1;
    longint       last_ready_low = -1;
    octets_t      assembly;
    logic [63:0]  assembly_side;
    longint       assembly_head;
    longint       last_beat;
    bit           assembling;

    // port rule violations, reported once with a count
    int           port_errors;
    longint       port_first;
    string        port_text;

    // scoreboard
    bench_expect  expected[$];
    bench_command commands[$];

    // statistics
    longint       rx_beats;
    longint       tx_beats;
    longint       ready_low;         // sampled edges with rx_ready not 1
    int           ready_windows;
    int           ready_low_worst;
    longint       window_tx_beats;
    int           packets_out;
    int           acks_out;
    int           latency_max;
    int           status_count[256];

    function new(int lane);
      index = lane;
      clear();
    endfunction

    function void clear();
      send_queue.delete();
      current    = null;
      beat       = 0;
      presenting = 0;
      assembly.delete();
      assembling = 0;
      expected.delete();
      commands.delete();
    endfunction

    function bit idle();
      return send_queue.size() == 0 && current == null && expected.size() == 0 &&
             commands.size() == 0 && !assembling;
    endfunction

    function void push(bench_frame f);
      f.serial = serial;
      f.side   = {f.side[63:56], 8'(index), 32'(serial), f.side[15:0]};
      serial++;
      send_queue.push_back(f);
    endfunction
  endclass

  // ===========================================================================
  // Sessions and path rows planned by the tests
  // ===========================================================================

  class bench_session;
    int          pipe;
    logic [31:0] teid;
    logic [31:0] argument;
    int          row;
    logic [5:0]  qfi;
    logic [127:0] peer;
    logic [63:0] locator;
    bit          peer_v4;
  endclass

  function automatic command_t add_command(bench_session s, logic [15:0] tag);
    command_t c;
    c          = '0;
    c.op       = OP_ADD;
    c.pipe     = 8'(s.pipe);
    c.tag      = tag;
    c.teid     = s.teid;
    c.argument = s.argument;
    c.row      = 8'(s.row);
    c.qfi      = {2'b00, s.qfi};
    c.peer     = s.peer;
    c.locator  = s.locator;
    return c;
  endfunction

  function automatic command_t delete_command(bench_session s, logic [15:0] tag);
    command_t c;
    c    = add_command(s, tag);
    c.op = OP_DELETE;
    c.qfi = '0;
    return c;
  endfunction

  function automatic command_t path_command(int row, logic [127:0] peer, logic [63:0] locator,
                                            logic [15:0] func, bit peer_v4, logic [15:0] tag);
    command_t c;
    c         = '0;
    c.op      = OP_PATH;
    c.tag     = tag;
    c.row     = 8'(row);
    c.func    = func;
    c.peer    = peer;
    c.locator = locator;
    c.flags   = {7'b0, peer_v4};
    return c;
  endfunction

  function automatic command_t source_command(logic [31:0] v4, logic [127:0] v6,
                                              logic [15:0] tag);
    command_t c;
    c         = '0;
    c.op      = OP_SOURCE;
    c.tag     = tag;
    c.peer    = v6;
    c.locator = {v4, 32'b0};
    return c;
  endfunction

  // A command as a lane takes it from a frame that ends after count of its
  // bytes, every later byte read as zero
  function automatic command_t cut_command(command_t c, int count);
    logic [$bits(command_t)-1:0] keep;
    if (count <= 0)
      return '0;
    keep = '1;
    if (count < $bits(command_t) / 8)
      keep = ~(keep >> (8 * count));
    return c & keep;
  endfunction

  // ===========================================================================
  // Bench environment: scoreboard, frames, sessions and traffic
  // ===========================================================================

  localparam int LATENCY_LIMIT = 15;
  localparam int ERROR_LIMIT   = 25;

  // Every function without timing lives here, so that the simulator compiles
  // each once instead of once for every call in the runs.
  class bench_env;
    mup_reference model;
    bench_random  random;
    bench_lane    lanes[LANE_COUNT];
    longint       cycle;
    int           errors;
    bit           checking;            // scoreboard and port rules active
    bit           ports_closed;        // rx_ready and tx_valid must stay low
    bit           latency_enforced;
    bit           gapless;             // no receive gaps: output beats follow each other
    bit           window_open;
    int           traffic_style[LANE_COUNT];
    logic [15:0]  next_tag;
    bench_session sessions[$];         // added and expected present
    path_t        planned_rows[PATH_ROWS];
    bit           reserved[PIPE_COUNT][2][2][SLOTS];

    function new(int seed);
      model  = new();
      random = new(seed);
      for (int l = 0; l < LANE_COUNT; l++) begin
        lanes[l]         = new(l);
        traffic_style[l] = 0;
      end
      next_tag = 16'h1000;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("ERROR [cycle %0d] %s", cycle, message);
    endfunction

    function void port_fail(int l, string message);
      if (lanes[l].port_errors == 0) begin
        errors++;
        lanes[l].port_first = cycle;
        lanes[l].port_text  = message;
      end
      lanes[l].port_errors++;
    endfunction

    function void note(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    function void accept_head(int l, bench_frame f, longint edge_cycle);
      lane_result   r;
      bench_expect  e;
      bench_outcome o;
      bench_command c;
      if (!checking)
        return;
      if (f.is_command) begin
        c             = new();
        c.command     = f.command;
        c.want_status  = f.want_status;
        c.serial       = f.serial;
        c.accept_cycle = edge_cycle;
        c.alone        = f.ack_bound;
        c.cut          = f.cut;
        c.ready_allowance     = f.ready_allowance;
        c.ready_low_at_accept = lanes[l].ready_low;
        c.rx_beats_at_accept  = lanes[l].rx_beats;
        foreach (lanes[k])
          foreach (lanes[k].commands[j]) begin
            c.alone                    = 0;
            lanes[k].commands[j].alone = 0;
          end
        lanes[l].commands.push_back(c);
        return;
      end
      r = model.translate(l, f.data);
      if (r.consumed) begin
        fail($sformatf("lane %0d: bench sent an unmarked configuration frame %s", l, f.label));
        return;
      end
      e               = new();
      o               = new();
      o.data          = r.data;
      o.status        = r.status;
      e.outcomes.push_back(o);
      foreach (f.also_pass[i]) begin
        o        = new();
        o.data   = f.data;
        o.status = f.also_pass[i];
        e.outcomes.push_back(o);
      end
      e.side          = f.side[55:0];
      e.serial        = f.serial;
      e.accept_cycle  = edge_cycle;
      e.latency_check = f.latency_check;
      e.label         = f.label;
      f.expectation   = e;
      lanes[l].expected.push_back(e);
    endfunction

    function void collect_beat(int l, longint edge_cycle, logic sop, logic eop, logic [5:0] mty,
                              logic [511:0] data, logic [63:0] side);
      bench_lane ln;
      int        count;
      ln = lanes[l];
      ln.tx_beats++;
      if (window_open)
        ln.window_tx_beats++;
      if (!checking)
        return;
      if (sop) begin
        if (ln.assembling)
          fail($sformatf("lane %0d: sop inside a packet", l));
        ln.assembling    = 1;
        ln.assembly.delete();
        ln.assembly_side = side;
        ln.assembly_head = edge_cycle;
      end else if (!ln.assembling) begin
        fail($sformatf("lane %0d: beat without sop", l));
        return;
      end else if (gapless && edge_cycle != ln.last_beat + 1 &&
                   ln.last_ready_low < ln.assembly_head && ln.expected.size() != 0 &&
                   !ln.expected[0].input_gap) begin
        fail($sformatf("lane %0d: gap of %0d cycles inside output packet %0d (%s)", l,
                       edge_cycle - ln.last_beat - 1,
                       (ln.expected.size() != 0) ? ln.expected[0].serial : -1,
                       (ln.expected.size() != 0) ? ln.expected[0].label : "none"));
      end
      ln.last_beat = edge_cycle;
      count = eop ? 64 - int'(mty) : 64;
      for (int i = 0; i < count; i++)
        ln.assembly.push_back(data[511 - 8 * i -: 8]);
      if (ln.assembly.size() > 16384) begin
        fail($sformatf("lane %0d: packet without eop", l));
        ln.assembling = 0;
        return;
      end
      if (eop) begin
        ln.assembling = 0;
        check_packet(l);
      end
    endfunction

    function string bytes_text(octets_t q, int from, int count);
      string text;
      text = "";
      for (int i = from; i < from + count && i < q.size(); i++)
        text = {text, $sformatf("%02x", q[i])};
      return text;
    endfunction

    function string difference(octets_t want, octets_t got);
      int at;
      at = -1;
      for (int i = 0; i < want.size() && i < got.size(); i++)
        if (want[i] != got[i]) begin
          at = i;
          break;
        end
      if (at < 0 && want.size() == got.size())
        return "same bytes";
      if (at < 0)
        at = (want.size() < got.size()) ? want.size() : got.size();
      return $sformatf("length %0d/%0d, first difference at byte %0d: want %s got %s",
                       want.size(), got.size(), at, bytes_text(want, at, 16), bytes_text(got, at, 16));
    endfunction

    function bit same_bytes(octets_t a, octets_t b);
      if (a.size() != b.size())
        return 0;
      foreach (a[i])
        if (a[i] != b[i])
          return 0;
      return 1;
    endfunction

    function void check_packet(int l);
      bench_lane    ln;
      bench_expect  e;
      bench_command c;
      logic [7:0]   status;
      logic [3:0]   result;
      octets_t      want;
      bit           matched;
      int           latency;
      ln     = lanes[l];
      status = ln.assembly_side[63:56];
      ln.status_count[status]++;

      // acknowledgment
      if (status == ST_ACK) begin
        ln.acks_out++;
        if (ln.commands.size() == 0) begin
          fail($sformatf("lane %0d: acknowledgment with no command outstanding: %s", l,
                         bytes_text(ln.assembly, 0, 20)));
          return;
        end
        c      = ln.commands.pop_front();
        result = c.cut ? SQ_BAD : model.execute(c.command, 1);
        if (c.want_status >= 0 && int'(result) != c.want_status)
          fail($sformatf("lane %0d: model gives status %0d for command %0d, test intends %0d",
                         l, result, c.serial, c.want_status));
        want = ack_frame(c.command.op, result, c.command.tag);
        if (ln.expected.size() != 0 && ln.expected[0].serial < c.serial)
          fail($sformatf("lane %0d: acknowledgment of command %0d overtook packet %0d", l,
                         c.serial, ln.expected[0].serial));
        if (c.alone && ln.last_ready_low < c.accept_cycle && ln.assembly_head - c.accept_cycle > 80)
          fail($sformatf("lane %0d: acknowledgment of command %0d took %0d cycles, sequencer idle",
                         l, c.serial, ln.assembly_head - c.accept_cycle));
        if (!same_bytes(want, ln.assembly) || ln.assembly_side != {ST_ACK, 56'b0})
          fail($sformatf("lane %0d: acknowledgment of command %0d (op %0d tag %04x): want status %0d, %s side %016x",
                         l, c.serial, c.command.op, c.command.tag, result,
                         difference(want, ln.assembly), ln.assembly_side));
        if (c.ready_allowance >= 0)
          check_ready_window(l, c);
        return;
      end

      // data packet
      ln.packets_out++;
      if (ln.expected.size() == 0) begin
        fail($sformatf("lane %0d: unexpected packet, status %02x side %014x length %0d", l, status,
                       ln.assembly_side[55:0], ln.assembly.size()));
        return;
      end
      e       = ln.expected.pop_front();
      matched = 0;
      foreach (e.outcomes[i])
        if (e.outcomes[i].status == status && same_bytes(e.outcomes[i].data, ln.assembly))
          matched = 1;
      if (ln.assembly_side[55:0] != e.side) begin
        fail($sformatf("lane %0d: packet %0d (%s) out of order or lost: side %014x, want %014x",
                       l, e.serial, e.label, ln.assembly_side[55:0], e.side));
      end else if (!matched) begin
        fail($sformatf("lane %0d: packet %0d (%s): want status %02x got %02x, %s", l, e.serial,
                       e.label, e.outcomes[0].status, status,
                       difference(e.outcomes[0].data, ln.assembly)));
      end

      // latency, counted only while tx_ready stayed high
      latency = int'(ln.assembly_head - e.accept_cycle);
      if (e.latency_check && ln.last_ready_low < e.accept_cycle) begin
        if (latency > ln.latency_max)
          ln.latency_max = latency;
        if (latency_enforced && latency > LATENCY_LIMIT)
          fail($sformatf("lane %0d: packet %0d (%s) latency %0d cycles", l, e.serial, e.label,
                         latency));
      end
    endfunction

    // rx_ready low edges from a command head's acceptance to its
    // acknowledgment's head. Every edge with rx_ready high must also have
    // taken a beat, else the stream paused and the count says nothing.
    function void check_ready_window(int l, bench_command c);
      bench_lane ln;
      longint    edges;
      longint    low;
      longint    taken;
      ln    = lanes[l];
      edges = ln.assembly_head - c.accept_cycle;
      low   = ln.ready_low - c.ready_low_at_accept;
      taken = ln.rx_beats - c.rx_beats_at_accept - 1;
      ln.ready_windows++;
      if (low > ln.ready_low_worst)
        ln.ready_low_worst = int'(low);
      if (taken + low != edges)
        fail($sformatf("lane %0d: stream paused while command %0d waited: %0d beats taken on %0d edges with rx_ready high",
                       l, c.serial, taken, edges - low));
      else if (low > c.ready_allowance)
        fail($sformatf("lane %0d: rx_ready low on %0d of %0d edges from command %0d (op %0d) at cycle %0d to its acknowledgment, %0d allowed",
                       l, low, edges, c.serial, c.command.op, c.accept_cycle, c.ready_allowance));
    endfunction

    // rx_ready low edges of a streaming lane over one table write's window,
    // against its reservations. A one-beat stream takes a beat on every edge
    // with rx_ready high, else it paused and the count says nothing.
    function void check_write_holds(int l, string what, longint edges, longint low, longint taken,
                                    int allowed);
      if (taken + low != edges)
        fail($sformatf("onebeat holds: lane %0d stream paused in a %s window: %0d beats taken on %0d edges with rx_ready high",
                       l, what, taken, edges - low));
      else if (low != allowed)
        fail($sformatf("onebeat holds: lane %0d rx_ready low on %0d of %0d edges for one %s, want %0d",
                       l, low, edges, what, allowed));
      if (low > lanes[l].ready_low_worst)
        lanes[l].ready_low_worst = int'(low);
      lanes[l].ready_windows++;
    endfunction

    function bit all_idle();
      for (int l = 0; l < LANE_COUNT; l++)
        if (!lanes[l].idle())
          return 0;
      return 1;
    endfunction

    function bench_frame data_frame(octets_t data, string label);
      bench_frame f;
      f       = new();
      f.data  = data;
      f.side  = {random.next(), random.next()};
      f.label = label;
      return f;
    endfunction

    function void send(int l, bench_frame f);
      lanes[l].push(f);
    endfunction

    function void send_command(int l, command_t c, int want, int tci = -1, int ready_allowance = -1);
      bench_frame f;
      f                 = data_frame(config_frame(tci, c), $sformatf("command op %0d", c.op));
      f.is_command      = 1;
      f.command         = c;
      f.want_status     = want;
      f.ready_allowance = ready_allowance;
      lanes[l].push(f);
    endfunction

    // A configuration frame of two beats, with junk in the mty of its first
    function void send_long_command(int l, command_t c, int want, int tci, logic [5:0] first_mty);
      bench_frame f;
      octets_t    whole;
      whole = config_frame(tci, c);
      for (int i = 0; i < 36; i++)
        whole.push_back(random.next());
      f             = data_frame(whole, $sformatf("command op %0d, two beats, first mty %0d", c.op, first_mty));
      f.full_mty    = first_mty;
      f.is_command  = 1;
      f.command     = c;
      f.want_status = want;
      lanes[l].push(f);
    endfunction

    // A configuration frame cut to length bytes, the rest of its command in
    // the empty bytes of the beat
    function void send_cut_command(int l, command_t c, int tci, int length);
      bench_frame f;
      octets_t    whole;
      whole         = config_frame(tci, c);
      f             = data_frame(slice(whole, 0, length),
                                 $sformatf("command op %0d cut to %0d bytes", c.op, length));
      f.tail        = slice(whole, length, 64);
      f.is_command  = 1;
      f.cut         = 1;
      f.command     = cut_command(c, length - l3(tci) - 2);
      f.want_status = SQ_BAD;
      lanes[l].push(f);
    endfunction

    // Beats without sop outside a packet, or one full beat without eop
    function bench_frame stray_frame(int length, bit with_eop);
      bench_frame f;
      octets_t    data;
      if (!with_eop)
        length = 64;
      for (int i = 0; i < length; i++)
        data.push_back(random.next());
      f          = data_frame(data, $sformatf("stray %0d bytes", length));
      f.headless = 1;
      f.endless  = !with_eop;
      return f;
    endfunction

    function logic [15:0] tag();
      next_tag++;
      return next_tag;
    endfunction

    function octets_t inner(bit v6, int length);
      return inner_packet(v6, length, random.next());
    endfunction

    function octets_t pass_bytes(int length, logic [15:0] ethertype);
      frame_builder b;
      b = ethernet(-1, ethertype);
      while (b.data.size() < length)
        b.add8(random.next());
      return b.data;
    endfunction

    function bench_frame uplink_for(bench_session s, int tci, bit outer_v6,
                                              int inner_length, bit inner_v6);
      logic [127:0] source;
      logic [127:0] destination;
      source      = s.peer;
      destination = outer_v6 ? {16'h2001, 16'h0db8, 64'h0, 32'h0000_0001}
                             : mapped_v4(32'hC0A8_0101);
      return data_frame(uplink_frame(tci, outer_v6, source, destination, s.teid, random.next(),
                                     inner(inner_v6, inner_length)),
                        $sformatf("uplink teid %08x", s.teid));
    endfunction

    function bench_frame downlink_for(bench_session s, int tci, bit with_srh,
                                                int inner_length, bit inner_v6);
      logic [127:0] sid;
      sid = make_sid(s.locator, s.peer_v4 ? FUNC_GTP4 : FUNC_GTP6, s.argument, random.next());
      return data_frame(downlink_frame(tci, with_srh, {16'h2001, 16'h0db8, 96'(random.wide())}, sid,
                                       inner(inner_v6, inner_length)),
                        $sformatf("downlink argument %08x", s.argument));
    endfunction

    function bit slots_free(int pipe, hash_t hu, hash_t hd);
      return !reserved[pipe][0][0][hu.idx0] && !reserved[pipe][0][1][hu.idx1] &&
             !reserved[pipe][1][0][hd.idx0] && !reserved[pipe][1][1][hd.idx1];
    endfunction

    function void reserve(int pipe, hash_t hu, hash_t hd);
      reserved[pipe][0][0][hu.idx0] = 1;
      reserved[pipe][0][1][hu.idx1] = 1;
      reserved[pipe][1][0][hd.idx0] = 1;
      reserved[pipe][1][1][hd.idx1] = 1;
    endfunction

    function void release_reservations();
      for (int p = 0; p < PIPE_COUNT; p++)
        for (int d = 0; d < 2; d++)
          for (int w = 0; w < 2; w++)
            for (int i = 0; i < SLOTS; i++)
              reserved[p][d][w][i] = 0;
    endfunction

    // A session whose four candidate slots no other planned session uses,
    // so that adds and deletes in flight together commute
    function bench_session plan_session(int pipe, int row);
      bench_session s;
      hash_t        hu;
      hash_t        hd;
      s         = new();
      s.pipe    = pipe;
      s.row     = row;
      s.peer    = planned_rows[row].peer;
      s.locator = planned_rows[row].locator;
      s.peer_v4 = planned_rows[row].peer_v4;
      s.qfi     = random.next();
      do begin
        s.teid     = random.next();
        s.argument = random.next();
        hu = key_hash(uplink_key(s.teid, s.peer));
        hd = key_hash(downlink_key(s.argument, s.locator));
      end while (!slots_free(pipe, hu, hd) || hu.idx0 == hu.idx1 || hd.idx0 == hd.idx1);
      reserve(pipe, hu, hd);
      return s;
    endfunction

    // As plan_session, for an add that must succeed after upsets that left a
    // shadow word uncorrectable (status 7): none of its candidate shadow
    // words is broken
    function bench_session plan_healthy_session(int pipe, int row);
      bench_session s;
      hash_t        hu;
      hash_t        hd;
      do begin
        s  = plan_session(pipe, row);
        hu = key_hash(uplink_key(s.teid, s.peer));
        hd = key_hash(downlink_key(s.argument, s.locator));
      end while (model.candidates_broken(pipe, hu, hd, 0));
      return s;
    endfunction

    function void plan_row(int row, bit peer_v4);
      planned_rows[row].valid   = 1;
      planned_rows[row].peer    = peer_v4 ? mapped_v4({8'd10, 8'(row), 16'(random.next())})
                                          : {16'h2001, 16'h0db8, 8'(row), 88'(random.wide())};
      planned_rows[row].locator = {16'hFC00, 8'(row), 40'(random.wide())};
      planned_rows[row].func    = 16'h0100 + 16'(row);
      planned_rows[row].peer_v4 = peer_v4;
    endfunction

    function command_t row_command(int row);
      return path_command(row, planned_rows[row].peer, planned_rows[row].locator,
                          planned_rows[row].func, planned_rows[row].peer_v4, tag());
    endfunction

    function bench_session pick_session(int pipe, int want_v4);
      bench_session choice[$];
      foreach (sessions[i])
        if (sessions[i].pipe == pipe && (want_v4 < 0 || sessions[i].peer_v4 == want_v4))
          choice.push_back(sessions[i]);
      if (choice.size() == 0 && want_v4 >= 0)
        return pick_session(pipe, -1);
      if (choice.size() == 0) begin
        fail($sformatf("bench: no session planned in pipe %0d", pipe));
        return null;
      end
      return choice[random.below(choice.size())];
    endfunction

    // Styles: 1 64-byte translated (the first peak load), 2 mixed sizes and
    // classes, 3 one-beat downlink to IPv4 peers, 4 one-beat downlink to IPv6
    // peers, 5 one-beat mix of both families and uplink, 6 three-beat SRH
    // downlink with misses, 7 pass frames, 8 to 13 the smallest translated
    // frame of each kind (minimum_frame), 14 one-beat pass frames
    function void refill(int l);
      while (traffic_style[l] != 0 && lanes[l].send_queue.size() < 2)
        lanes[l].push(make_traffic(l, traffic_style[l]));
    endfunction

    function bench_frame make_traffic(int l, int style);
      bench_session s;
      bench_session v4;
      int           pick;
      v4 = pick_session(pipe_of(l), 1);
      s  = pick_session(pipe_of(l), -1);
      case (style)
        1: begin
          if (random.chance(50))
            return uplink_for(v4, -1, 0, 6, random.chance(50));
          return downlink_for(s, -1, 0, 10, random.chance(50));
        end
        3: return downlink_for(v4, -1, 0, 6, random.chance(50));
        4: return downlink_for(pick_session(pipe_of(l), 0), -1, 0, 10, random.chance(50));
        5: begin
          pick = random.below(3);
          if (pick == 0)
            return downlink_for(v4, -1, 0, 6, random.chance(50));
          if (pick == 1)
            return downlink_for(pick_session(pipe_of(l), 0), -1, 0, 10, random.chance(50));
          return uplink_for(v4, -1, 0, 6, random.chance(50));
        end
        6: begin
          bench_frame f;
          f = downlink_for(v4, -1, 1, 62, random.chance(50));
          if (random.chance(40)) begin
            // argument that no session holds: a miss that keeps all three beats
            f = downlink_for(v4, -1, 1, 62, 0);
            f.data[14 + 24 + 10] = f.data[14 + 24 + 10] ^ 8'h5A;
            f.data[14 + 40 + 8 + 10] = f.data[14 + 24 + 10];
            f.label = "downlink miss";
          end
          return f;
        end
        7: return data_frame(pass_bytes(random.range(60, 200), 16'h0806), "pass");
        8, 9, 10, 11, 12, 13: return minimum_frame(l, style - 8);
        14: return data_frame(pass_bytes(random.range(60, 64), 16'h0806), "pass");
        default: return mixed_frame(l);
      endcase
    endfunction

    // The smallest legal translated frame of each kind (60 bytes is the
    // smallest frame on the lane, and a candidate needs off plus its header
    // stack plus one byte), untagged, with its session's peer family:
    //   0 uplink, IPv4 outer:  60 bytes (2 inner) in 1 beat, 80 out in 2
    //   1 uplink, IPv6 outer:  79 bytes (1 inner) in 2 beats, 79 out in 2
    //   2 downlink, no SRH, IPv4 peer: 60 bytes (6 inner) in 1, 64 out in 1
    //   3 downlink, no SRH, IPv6 peer: 60 bytes in 1, 84 out in 2
    //   4 downlink, SRH, IPv4 peer:    79 bytes (1 inner) in 2, 59 out in 1
    //   5 downlink, SRH, IPv6 peer:    79 bytes in 2, 79 out in 2
    function bench_frame minimum_frame(int l, int kind);
      bench_session s;
      bench_frame   f;
      s = pick_session(pipe_of(l), (kind == 1 || kind == 3 || kind == 5) ? 0 : 1);
      case (kind)
        0:       f = uplink_for(s, -1, 0, 2, random.chance(50));
        1:       f = uplink_for(s, -1, 1, 1, random.chance(50));
        2:       f = downlink_for(s, -1, 0, 6, random.chance(50));
        3:       f = downlink_for(s, -1, 0, 6, random.chance(50));
        4:       f = downlink_for(s, -1, 1, 1, random.chance(50));
        default: f = downlink_for(s, -1, 1, 1, random.chance(50));
      endcase
      return f;
    endfunction

    // Any class, any size, tagged or not
    function bench_frame mixed_frame(int l);
      bench_session s;
      bench_frame   f;
      int           tci;
      int           kind;
      s    = pick_session(pipe_of(l), -1);
      tci  = random.chance(25) ? random.below(4096) : -1;
      kind = random.below(10);
      case (kind)
        0, 1: begin
          s = pick_session(pipe_of(l), 1);
          f = uplink_for(s, tci, 0, random.range(1, 300), random.chance(50));
        end
        2: begin
          s = pick_session(pipe_of(l), 0);
          f = uplink_for(s, tci, 1, random.range(1, 300), random.chance(50));
        end
        3, 4: f = downlink_for(s, tci, 1, random.range(1, 300), random.chance(50));
        5, 6: f = downlink_for(s, tci, 0, random.range(1, 300), random.chance(50));
        7: begin
          f = downlink_for(s, tci, random.chance(50), random.range(1, 100), 0);
          // locator that no row holds
          f.data[(tci >= 0 ? 18 : 14) + 24] = ~f.data[(tci >= 0 ? 18 : 14) + 24];
          f.label = "downlink miss";
        end
        default: f = data_frame(pass_bytes(random.range(60, 400), 16'(random.next()) | 16'h9000),
                                "pass");
      endcase
      return f;
    endfunction

    function void traffic(int style);
      for (int l = 0; l < LANE_COUNT; l++)
        traffic_style[l] = style;
    endfunction


    // Byte offset of the L3 header
    function int l3(int tci);
      return (tci >= 0) ? 18 : 14;
    endfunction

    function bench_session clone(bench_session s);
      bench_session c;
      c          = new();
      c.pipe     = s.pipe;
      c.teid     = s.teid;
      c.argument = s.argument;
      c.row      = s.row;
      c.qfi      = s.qfi;
      c.peer     = s.peer;
      c.locator  = s.locator;
      c.peer_v4  = s.peer_v4;
      return c;
    endfunction

    // Uplink and downlink frames of a session on both lanes of its pipe
    function void exercise(bench_session s);
      for (int l = first_lane(s.pipe); l < first_lane(s.pipe) + LANES_PER_PIPE; l++) begin
        if (s.peer_v4)
          send(l, uplink_for(s, -1, 0, 40, 0));
        else
          send(l, uplink_for(s, -1, 1, 40, 1));
        send(l, downlink_for(s, -1, 1, 40, 0));
      end
    endfunction

    function void new_row(int row, logic [127:0] peer, logic [63:0] locator, bit peer_v4,
                           int lane);
      planned_rows[row].valid   = 1;
      planned_rows[row].peer    = peer;
      planned_rows[row].locator = locator;
      planned_rows[row].func    = 16'h0200 + 16'(row);
      planned_rows[row].peer_v4 = peer_v4;
      send_command(lane, row_command(row), SQ_OK);
    endfunction

    // Uplink frame for a's TEID from a peer that shares a's fingerprint and index
    function void send_foreign_peer(bench_session a, logic [127:0] peer);
      bench_session x;
      x      = clone(a);
      x.peer = peer;
      send(first_lane(a.pipe), uplink_for(x, -1, 0, 30, 0));
    endfunction

    function void send_foreign_locator(bench_session a, logic [63:0] locator);
      bench_session x;
      x         = clone(a);
      x.locator = locator;
      send(first_lane(a.pipe) + LANES_PER_PIPE - 1, downlink_for(x, -1, 1, 30, 0));
    endfunction

    // A session clone with a new TEID whose uplink candidates pass the test,
    // and a new argument whose downlink candidates are free
    function bench_session variant(bench_session base, int want_idx0, int want_idx1,
                                             int avoid_idx0);
      bench_session v;
      hash_t        hu;
      hash_t        hd;
      int           tries;
      v     = clone(base);
      tries = 0;
      do begin
        v.teid = random.next();
        hu     = key_hash(uplink_key(v.teid, v.peer));
        tries++;
      end while (((want_idx0 >= 0 && hu.idx0 != want_idx0) ||
                  (want_idx1 >= 0 && hu.idx1 != want_idx1) ||
                  (avoid_idx0 >= 0 && (hu.idx0 == avoid_idx0 ||
                                       reserved[v.pipe][0][0][hu.idx0]))) && tries < 200000);
      if (tries >= 200000)
        fail("config: no key found for the full bucket");
      do begin
        v.argument = random.next();
        hd         = key_hash(downlink_key(v.argument, v.locator));
      end while (reserved[v.pipe][1][0][hd.idx0] || reserved[v.pipe][1][1][hd.idx1]);
      reserve(v.pipe, hu, hd);
      return v;
    endfunction

    // A session whose way-0 candidates are those of c in both tables, so
    // that c, added after it, takes way 1 in both
    function bench_session way1_partner(bench_session c);
      bench_session d;
      hash_t        hc;
      hash_t        h;
      d  = clone(c);
      hc = key_hash(uplink_key(c.teid, c.peer));
      do begin
        d.teid = random.next();
        h      = key_hash(uplink_key(d.teid, d.peer));
      end while (h.idx0 != hc.idx0 || d.teid == c.teid);
      hc = key_hash(downlink_key(c.argument, c.locator));
      do begin
        d.argument = random.next();
        h          = key_hash(downlink_key(d.argument, d.locator));
      end while (h.idx0 != hc.idx0 || d.argument == c.argument);
      return d;
    endfunction

    // As way1_partner, with second candidates that no planned session uses,
    // so that a lookup of the partner reads no other planned session's way-1
    // word
    function bench_session free_way1_partner(bench_session c);
      bench_session d;
      hash_t        hu;
      hash_t        hd;
      do begin
        d  = way1_partner(c);
        hu = key_hash(uplink_key(d.teid, d.peer));
        hd = key_hash(downlink_key(d.argument, d.locator));
      end while (reserved[d.pipe][0][1][hu.idx1] || reserved[d.pipe][1][1][hd.idx1]);
      reserve(d.pipe, hu, hd);
      return d;
    endfunction

    // A key of no session whose candidate in the given way has the given index
    function bench_session edge_key(bench_session base, bit downlink, int way, int index);
      bench_session x;
      hash_t        h;
      x = clone(base);
      do begin
        if (downlink) begin
          x.argument = random.next();
          h          = key_hash(downlink_key(x.argument, x.locator));
        end else begin
          x.teid = random.next();
          h      = key_hash(uplink_key(x.teid, x.peer));
        end
      end while (int'(way ? h.idx1 : h.idx0) != index);
      return x;
    endfunction

    // Delete commands for every session that the model holds
    function void delete_everything();
      int lane;
      lane = 0;
      for (int p = 0; p < PIPE_COUNT; p++)
        for (int w = 0; w < 2; w++)
          for (int i = 0; i < SLOTS; i++) begin
            slot_t    s;
            command_t c;
            s = model.up_slot[p][w][i];
            if (!s.valid)
              continue;
            c          = '0;
            c.op       = OP_DELETE;
            c.pipe     = 8'(p);
            c.tag      = tag();
            c.teid     = s.id;
            c.argument = s.other;
            c.row      = 8'(s.row);
            c.peer     = model.rows[s.row].peer;
            c.locator  = model.rows[s.row].locator;
            send_command(lane, c, SQ_OK);
            lane = (lane + 1) % LANE_COUNT;
          end
    endfunction

    // Word bit of data bit d in a macro that interleaves n codewords of k data bits
    function int word_bit(int d, int k, int n);
      return n * (d % k) + d / k;
    endfunction


    function place_t place_of(bench_session s);
      return model.find_session(s.pipe, s.teid, s.peer, s.argument, s.locator, s.row);
    endfunction
  endclass

endpackage
