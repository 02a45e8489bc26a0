package wte_ref_pkg;

  typedef bit [3:0] nibble_t;

  typedef struct {
    bit [3:0]  ptype;
    bit [7:0]  warp;
    bit [1:0]  sm;
    bit [15:0] count;
    bit [19:0] ts;
    int        atom_count;
    bit [15:0] atoms;
    bit [44:0] addr;
    bit [31:0] mask;
    int        nibbles;
  } packet_t;

  typedef enum int {ITEM_EVENT, ITEM_CLEAR, ITEM_FLUSH} item_kind_e;

  typedef struct {
    item_kind_e kind;
    int         seq;
    longint     cycle;
    longint     rotation;
    bit [19:0]  ts;
    bit         pass;
    bit [2:0]   branch;
    bit         taken;
    bit [44:0]  pc;
    bit [44:0]  target;
    bit [31:0]  mask;
  } item_t;

  typedef struct {
    bit        synced;
    bit [44:0] last_addr;
    bit [31:0] last_mask;
    bit [19:0] last_ts;
    int        atom_count;
    bit [15:0] atoms;
    bit        seen;
    longint    seen_rotation;
  } warp_state_t;

  typedef struct {
    bit        valid;
    bit [44:0] addr;
    bit [31:0] mask;
    bit [19:0] ts;
  } decoder_view_t;

  typedef struct {
    longint start;
    longint stop;
  } loss_region_t;

  localparam longint OPEN_REGION = 64'sh7fff_ffff_ffff_ffff;

  // core cycles within which a reset or capture start explains a sync beat,
  // enough for a sync beat to pass a stalled stream
  localparam longint SYNC_CAUSE_REACH = 3000;

  // core cycles behind a dropped packet in which an event may still have read
  // its warp's synced bit before the drop cleared it
  localparam longint DROP_REACH = 8;

  function automatic packet_t empty_packet();
    packet_t p;
    p.ptype = 0;
    p.warp = 0;
    p.sm = 0;
    p.count = 0;
    p.ts = 0;
    p.atom_count = 0;
    p.atoms = 0;
    p.addr = 0;
    p.mask = 0;
    p.nibbles = 0;
    return p;
  endfunction

  function automatic item_t empty_item();
    item_t it;
    it.kind = ITEM_EVENT;
    it.seq = 0;
    it.cycle = 0;
    it.rotation = 0;
    it.ts = 0;
    it.pass = 0;
    it.branch = 0;
    it.taken = 0;
    it.pc = 0;
    it.target = 0;
    it.mask = 0;
    return it;
  endfunction

  function automatic bit is_indirect(bit [2:0] branch);
    return branch == 3'd2 || branch == 3'd3 || branch == 3'd4;
  endfunction

  function automatic bit [44:0] resume_address(item_t it);
    if (is_indirect(it.branch) || it.taken)
      return it.target;
    return it.pc;
  endfunction

  function automatic bit has_atom_field(bit [3:0] ptype);
    return ptype == 4'h3 || (ptype >= 4'h9 && ptype[0]);
  endfunction

  function automatic bit has_addr_delta(bit [3:0] ptype);
    return ptype >= 4'h9 && ptype[1];
  endfunction

  function automatic bit has_mask_delta(bit [3:0] ptype);
    return ptype >= 4'h9 && ptype[2];
  endfunction

  function automatic bit is_full(bit [3:0] ptype);
    return ptype == 4'h2 || ptype == 4'h3;
  endfunction

  // A dropped full packet of an event is refused, and no marker counts it,
  // unless the link was down when it reached its queue
  function automatic bit may_be_marked(item_kind_e kind, bit [3:0] ptype, bit link_down);
    return !is_full(ptype) || kind != ITEM_EVENT || link_down;
  endfunction

  // field lengths

  function automatic int unsigned_length(bit [63:0] value);
    int n = 1;
    while (n < 21 && (value >> (3 * n)) != 0)
      n++;
    return n;
  endfunction

  function automatic longint sign_extend_45(bit [44:0] value);
    return longint'({{19{value[44]}}, value});
  endfunction

  function automatic int signed_length(bit [44:0] value);
    longint v = sign_extend_45(value);
    int n = 1;
    while (n < 15) begin
      longint limit = longint'(1) << (3 * n - 1);
      if (v >= -limit && v < limit)
        break;
      n++;
    end
    return n;
  endfunction

  function automatic bit [63:0] atom_bits(int count, bit [15:0] atoms);
    return (64'(atoms) & ((64'd1 << count) - 64'd1)) | (64'd1 << count);
  endfunction

  function automatic int mask_length(bit [31:0] value);
    int n = 8;
    while (n > 1 && value[4 * (n - 1) +: 4] == 4'h0)
      n--;
    return n;
  endfunction

  // encoder

  function automatic void put_fixed(ref nibble_t stream[$], input bit [63:0] value, input int count);
    for (int i = 0; i < count; i++)
      stream.push_back(nibble_t'(value >> (4 * i)));
  endfunction

  function automatic void put_var(ref nibble_t stream[$], input bit [63:0] value, input int count);
    for (int i = 0; i < count; i++)
      stream.push_back({i != count - 1, 3'(value >> (3 * i))});
  endfunction

  function automatic void encode(input packet_t p, ref nibble_t stream[$]);
    bit [63:0] bits;
    stream.push_back(p.ptype);
    if (p.ptype == 4'h1) begin
      put_fixed(stream, 64'(p.sm), 1);
      put_fixed(stream, 64'(p.count), 4);
    end else if (is_full(p.ptype)) begin
      put_fixed(stream, 64'(p.warp), 2);
      put_fixed(stream, 64'(p.ts), 5);
      put_fixed(stream, 64'(p.addr), 12);
      put_fixed(stream, 64'(p.mask), 8);
    end else if (p.ptype >= 4'h9) begin
      put_fixed(stream, 64'(p.warp), 2);
      put_var(stream, 64'(p.ts), unsigned_length(64'(p.ts)));
    end
    if (has_atom_field(p.ptype)) begin
      bits = atom_bits(p.atom_count, p.atoms);
      put_var(stream, bits, unsigned_length(bits));
    end
    if (has_addr_delta(p.ptype))
      put_var(stream, 64'(p.addr), signed_length(p.addr));
    if (has_mask_delta(p.ptype)) begin
      int n = mask_length(p.mask);
      stream.push_back(nibble_t'(n - 1));
      put_fixed(stream, 64'(p.mask), n);
    end
  endfunction

  function automatic int packet_length(packet_t p);
    nibble_t stream[$];
    encode(p, stream);
    return stream.size();
  endfunction

  function automatic string packet_text(packet_t p);
    string s;
    case (p.ptype)
      4'h0: return "pad";
      4'h1: return $sformatf("marker sm%0d count %0d", p.sm, p.count);
      default: ;
    endcase
    s = $sformatf("type %h warp %02h ts %05h", p.ptype, p.warp, p.ts);
    if (has_atom_field(p.ptype))
      s = {s, $sformatf(" atoms %0d:%04h", p.atom_count, p.atoms & ((32'd1 << p.atom_count) - 1))};
    if (is_full(p.ptype))
      s = {s, $sformatf(" addr %012h mask %08h", p.addr, p.mask)};
    if (has_addr_delta(p.ptype))
      s = {s, $sformatf(" addr_delta %0d", sign_extend_45(p.addr))};
    if (has_mask_delta(p.ptype))
      s = {s, $sformatf(" mask_xor %08h", p.mask)};
    return s;
  endfunction

  function automatic string item_text(item_t it);
    case (it.kind)
      ITEM_CLEAR: return $sformatf("clear at cycle %0d", it.cycle);
      ITEM_FLUSH: return $sformatf("flush at cycle %0d ts %05h", it.cycle, it.ts);
      default: ;
    endcase
    return $sformatf("event #%0d cycle %0d ts %05h rot %0d %s kind %0d taken %0d pc %012h target %012h mask %08h",
                     it.seq, it.cycle, it.ts, it.rotation, it.pass ? "pass" : "filtered",
                     it.branch, it.taken, it.pc, it.target, it.mask);
  endfunction

  // every field that the packet type carries, the walk's timestamp aside
  function automatic bit packets_match(packet_t expected, packet_t actual, bit any_ts);
    if (expected.ptype != actual.ptype || expected.warp != actual.warp)
      return 0;
    if (!any_ts && expected.ts != actual.ts)
      return 0;
    if (has_atom_field(expected.ptype)) begin
      bit [15:0] keep = 16'((32'd1 << expected.atom_count) - 1);
      if (expected.atom_count != actual.atom_count || (expected.atoms & keep) != (actual.atoms & keep))
        return 0;
    end
    if ((is_full(expected.ptype) || has_addr_delta(expected.ptype)) && expected.addr != actual.addr)
      return 0;
    if ((is_full(expected.ptype) || has_mask_delta(expected.ptype)) && expected.mask != actual.mask)
      return 0;
    return 1;
  endfunction

  // encoding rules for one warp, giving 0 for no packet, 1 for a packet and 2
  // for a walk packet whose timestamp the design picks
  function automatic int model_step(ref warp_state_t st, input item_t it, input int sm, input int warp,
                                    output packet_t p);
    bit recent;
    bit [44:0] resume;
    bit address_changed;
    bit mask_changed;
    p = empty_packet();
    p.warp = {2'(sm), 6'(warp)};

    if (it.kind == ITEM_CLEAR) begin
      st.synced = 0;
      st.seen = 0;
      return 0;
    end

    recent = st.seen && (it.rotation - st.seen_rotation <= 1);

    // pending atoms that no event of their own carries
    if (it.kind == ITEM_FLUSH || !it.pass) begin
      int result = 0;
      if (st.synced && st.atom_count > 0) begin
        if (recent) begin
          p.ptype = 4'h9;
          p.ts = it.ts - st.last_ts;
        end else begin
          p.ptype = 4'h3;
          p.ts = it.ts;
          p.addr = st.last_addr;
          p.mask = st.last_mask;
        end
        p.atom_count = st.atom_count;
        p.atoms = st.atoms;
        st.seen = 1;
        st.seen_rotation = it.rotation;
        result = 1;
      end
      if (it.kind == ITEM_FLUSH) begin
        st.atom_count = 0;
        st.atoms = 0;
        return result == 1 ? 2 : 0;
      end
      st.synced = 0;
      return result;
    end

    resume = resume_address(it);

    if (!st.synced || !recent) begin
      p.ptype = (st.synced && st.atom_count > 0) ? 4'h3 : 4'h2;
      p.ts = it.ts;
      p.addr = resume;
      p.mask = it.mask;
      if (p.ptype == 4'h3) begin
        p.atom_count = st.atom_count;
        p.atoms = st.atoms;
      end
      st.synced = 1;
      st.last_addr = resume;
      st.last_mask = it.mask;
      st.last_ts = it.ts;
      st.atom_count = 0;
      st.atoms = 0;
      st.seen = 1;
      st.seen_rotation = it.rotation;
      return 1;
    end

    if (!is_indirect(it.branch)) begin
      st.atoms[st.atom_count] = it.taken;
      st.atom_count++;
    end
    address_changed = is_indirect(it.branch);
    mask_changed = it.mask != st.last_mask;

    if (address_changed || mask_changed) begin
      p.ptype = {1'b1, mask_changed, address_changed, st.atom_count > 0};
      p.ts = it.ts - st.last_ts;
      p.atom_count = st.atom_count;
      p.atoms = st.atoms;
      if (address_changed) begin
        p.addr = it.target - st.last_addr;
        st.last_addr = it.target;
      end
      if (mask_changed) begin
        p.mask = it.mask ^ st.last_mask;
        st.last_mask = it.mask;
      end
      st.last_ts = it.ts;
      st.atom_count = 0;
      st.atoms = 0;
      st.seen = 1;
      st.seen_rotation = it.rotation;
      return 1;
    end

    if (st.atom_count == 16) begin
      p.ptype = 4'h9;
      p.ts = it.ts - st.last_ts;
      p.atom_count = 16;
      p.atoms = st.atoms;
      st.last_ts = it.ts;
      st.atom_count = 0;
      st.atoms = 0;
      st.seen = 1;
      st.seen_rotation = it.rotation;
      return 1;
    end

    return 0;
  endfunction

  // stream decoder

  typedef enum int {
    FIELD_WARP, FIELD_TS, FIELD_ADDR, FIELD_MASK, FIELD_SM, FIELD_COUNT,
    FIELD_TS_DELTA, FIELD_ATOMS, FIELD_ADDR_DELTA, FIELD_MASK_DELTA
  } field_e;

  class stream_decoder;
    packet_t   packets[$];
    string     errors[$];
    int        beats;
    int        sync_beats;
    int        pads;
    int        partial_discards;
    bit        pad_rule;

    local bit        busy;
    local bit        padded;
    local bit        lost;
    local packet_t   current;
    local field_e    fields[$];
    local bit [63:0] value;
    local int        count;
    local int        xor_length;

    function new();
      beats = 0;
      sync_beats = 0;
      pads = 0;
      partial_discards = 0;
      pad_rule = 1;
      busy = 0;
      padded = 0;
      lost = 0;
    endfunction

    function bit in_packet();
      return busy;
    endfunction

    local function void fail(string text);
      errors.push_back(text);
      busy = 0;
      lost = 1;
      fields.delete();
    endfunction

    local function void next_field();
      void'(fields.pop_front());
      value = 0;
      count = 0;
      xor_length = -1;
      if (fields.size() == 0) begin
        packets.push_back(current);
        busy = 0;
      end
    endfunction

    local function void start(nibble_t n);
      current = empty_packet();
      current.ptype = n;
      current.nibbles = 1;
      fields.delete();
      value = 0;
      count = 0;
      xor_length = -1;
      case (n)
        4'h1: begin
          fields.push_back(FIELD_SM);
          fields.push_back(FIELD_COUNT);
        end
        4'h2, 4'h3: begin
          fields.push_back(FIELD_WARP);
          fields.push_back(FIELD_TS);
          fields.push_back(FIELD_ADDR);
          fields.push_back(FIELD_MASK);
          if (n == 4'h3)
            fields.push_back(FIELD_ATOMS);
        end
        4'h4: begin
          fail($sformatf("sync type inside a beat, beat %0d", beats));
          return;
        end
        4'h5, 4'h6, 4'h7, 4'h8: begin
          fail($sformatf("reserved packet type %h, beat %0d", n, beats));
          return;
        end
        default: begin
          fields.push_back(FIELD_WARP);
          fields.push_back(FIELD_TS_DELTA);
          if (n[0])
            fields.push_back(FIELD_ATOMS);
          if (n[1])
            fields.push_back(FIELD_ADDR_DELTA);
          if (n[2])
            fields.push_back(FIELD_MASK_DELTA);
        end
      endcase
      busy = 1;
    endfunction

    local function int fixed_width(field_e f);
      case (f)
        FIELD_WARP: return 2;
        FIELD_TS: return 5;
        FIELD_ADDR: return 12;
        FIELD_MASK: return 8;
        FIELD_SM: return 1;
        default: return 4;
      endcase
    endfunction

    local function void store_fixed(field_e f);
      case (f)
        FIELD_WARP: current.warp = 8'(value);
        FIELD_TS: current.ts = 20'(value);
        FIELD_ADDR: begin
          if (value[47:45] != 3'b000)
            errors.push_back($sformatf("full packet address bits 47:45 not zero, beat %0d", beats));
          current.addr = 45'(value);
        end
        FIELD_MASK: current.mask = 32'(value);
        FIELD_SM: begin
          if (value > 3)
            errors.push_back($sformatf("marker SM field %0d, beat %0d", value, beats));
          current.sm = 2'(value);
        end
        default: current.count = 16'(value);
      endcase
    endfunction

    local function bit store_variable(field_e f);
      case (f)
        FIELD_TS_DELTA: begin
          if (count > 7 || value >= 64'd1 << 20) begin
            fail($sformatf("timestamp delta too long, beat %0d", beats));
            return 0;
          end
          if (unsigned_length(value) != count)
            errors.push_back($sformatf("timestamp delta %0d in %0d nibbles, beat %0d", value, count, beats));
          current.ts = 20'(value);
        end
        FIELD_ATOMS: begin
          int stop = 63;
          while (stop > 0 && !value[stop])
            stop--;
          if (value == 0 || stop < 1 || stop > 16) begin
            fail($sformatf("atom field %h in %0d nibbles, beat %0d", value, count, beats));
            return 0;
          end
          if (stop < 3 * (count - 1))
            errors.push_back($sformatf("atom field longer than needed, beat %0d", beats));
          current.atom_count = stop;
          current.atoms = 16'(value & ((64'd1 << stop) - 1));
        end
        default: begin
          bit [44:0] delta;
          int top = 3 * count - 1;
          delta = 45'(value);
          if (top < 44 && value[top])
            delta = delta | ~45'((64'd1 << (top + 1)) - 1);
          if (signed_length(delta) != count)
            errors.push_back($sformatf("address delta %0d in %0d nibbles, beat %0d",
                                       sign_extend_45(delta), count, beats));
          current.addr = delta;
        end
      endcase
      return 1;
    endfunction

    function void push_nibble(nibble_t n);
      field_e f;
      if (!busy) begin
        if (n == 4'h0) begin
          pads++;
          padded = 1;
          return;
        end
        // packets are written back to back and a beat is padded only at its end
        if (padded && pad_rule)
          errors.push_back($sformatf("packet type %h after a pad in beat %0d", n, beats));
        start(n);
        return;
      end
      current.nibbles++;
      f = fields[0];
      case (f)
        FIELD_TS_DELTA, FIELD_ATOMS, FIELD_ADDR_DELTA: begin
          int limit = (f == FIELD_TS_DELTA) ? 7 : (f == FIELD_ATOMS) ? 6 : 15;
          value = value | (64'(n[2:0]) << (3 * count));
          count++;
          if (!n[3]) begin
            if (store_variable(f))
              next_field();
          end else if (count >= limit) begin
            fail($sformatf("field %s runs past %0d nibbles, beat %0d", f.name(), limit, beats));
          end
        end
        FIELD_MASK_DELTA: begin
          if (xor_length < 0) begin
            if (n[3])
              errors.push_back($sformatf("mask length nibble %h, beat %0d", n, beats));
            xor_length = int'(n[2:0]) + 1;
          end else begin
            value = value | (64'(n) << (4 * count));
            count++;
            if (count == xor_length) begin
              if (n == 4'h0)
                errors.push_back($sformatf("mask delta longer than needed, beat %0d", beats));
              current.mask = 32'(value);
              next_field();
            end
          end
        end
        default: begin
          value = value | (64'(n) << (4 * count));
          count++;
          if (count == fixed_width(f)) begin
            store_fixed(f);
            next_field();
          end
        end
      endcase
    endfunction

    // returns 1 when a partial packet was discarded
    function bit push_beat(bit [127:0] data, bit last);
      bit discarded = 0;
      beats++;
      if (last) begin
        sync_beats++;
        if (data != 128'h4)
          errors.push_back($sformatf("sync beat %0d carries %032h", beats, data));
        if (busy) begin
          partial_discards++;
          discarded = 1;
        end
        busy = 0;
        lost = 0;
        fields.delete();
        return discarded;
      end
      if (lost)
        return 0;
      padded = 0;
      for (int j = 0; j < 32; j++)
        push_nibble(data[4 * j +: 4]);
      return 0;
    endfunction

  endclass

  // decoded stream against the events sent

  class trace_checker;
    stream_decoder decoder;

    item_t         items[4][64][$];
    warp_state_t   state[4][64];
    decoder_view_t view[4][64];
    longint        warp_last_cycle[4][64];
    int            warp_marker_mark[4][64];
    bit            second_full_allowed[4][64];
    int            last_seq[4];
    int            next_seq[4];
    loss_region_t  regions[$];

    int            markers[4];
    longint        marker_drops[4];
    longint        packets[4];
    longint        lost_packets[4];
    longint        lost_low[4];
    longint        lost_full_high[4];
    longint        lost_delta_sure[4];
    longint        lost_marked_high[4];
    longint        packets_at_sync[4];
    longint        walk_packets;
    longint        lost_full;
    longint        lost_delta;
    longint        full_packets;
    longint        second_full_packets;
    longint        matched;
    int            errors;
    bit            partial_allowed;
    bit            expect_sync;
    int            sync_interval;
    int            beats_since_sync;
    longint        sync_cause_cycle;
    longint        now;
    bit [19:0]     current_ts;
    int            watch = -1;

    longint        window_start;
    longint        window_stop;
    longint        window_packets;
    longint        window_bits;
    longint        window_lost;

    // sync beats and markers in the stream between the window's first and
    // last packet
    bit            window_begun;
    longint        window_sync_beats;
    longint        window_markers;
    longint        sync_beats_since_begun;
    longint        markers_since_begun;

    // what the model knows of STATUS.DROPPED since the last counter clear
    longint        clear_from;
    longint        clear_after;
    bit            drop_sure[4];
    bit            drop_read[4];
    bit            zero_read[4];
    longint        zero_read_lost[4];
    longint        lost_since_clear[4];
    bit            asked_quiet[4];
    longint        asked_lost[4];
    longint        flag_set_answered[4];

    function new();
      decoder = new();
      for (int s = 0; s < 4; s++) begin
        markers[s] = 0;
        marker_drops[s] = 0;
        packets[s] = 0;
        lost_packets[s] = 0;
        lost_low[s] = 0;
        lost_full_high[s] = 0;
        lost_delta_sure[s] = 0;
        lost_marked_high[s] = 0;
        packets_at_sync[s] = 0;
        drop_sure[s] = 0;
        drop_read[s] = 0;
        zero_read[s] = 0;
        zero_read_lost[s] = 0;
        lost_since_clear[s] = 0;
        asked_quiet[s] = 0;
        asked_lost[s] = 0;
        flag_set_answered[s] = -1;
        last_seq[s] = -1;
        next_seq[s] = 0;
        for (int w = 0; w < 64; w++) begin
          state[s][w].synced = 0;
          state[s][w].seen = 0;
          state[s][w].atom_count = 0;
          state[s][w].atoms = 0;
          state[s][w].last_addr = 0;
          state[s][w].last_mask = 0;
          state[s][w].last_ts = 0;
          state[s][w].seen_rotation = 0;
          view[s][w].valid = 0;
          view[s][w].addr = 0;
          view[s][w].mask = 0;
          view[s][w].ts = 0;
          warp_last_cycle[s][w] = -1;
          warp_marker_mark[s][w] = 0;
          second_full_allowed[s][w] = 0;
        end
      end
      matched = 0;
      walk_packets = 0;
      lost_full = 0;
      lost_delta = 0;
      full_packets = 0;
      second_full_packets = 0;
      errors = 0;
      partial_allowed = 0;
      expect_sync = 0;
      sync_interval = -1;
      beats_since_sync = 0;
      sync_cause_cycle = 0;
      now = 0;
      current_ts = 0;
      window_start = OPEN_REGION;
      window_stop = OPEN_REGION;
      window_packets = 0;
      window_bits = 0;
      window_lost = 0;
      window_begun = 0;
      window_sync_beats = 0;
      window_markers = 0;
      sync_beats_since_begun = 0;
      markers_since_begun = 0;
      clear_from = OPEN_REGION;
      clear_after = OPEN_REGION;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20)
        $display("BENCH FAIL %s", text);
    endfunction

    // what the bench sent

    function void add_event(int sm, int warp, item_t it);
      it.kind = ITEM_EVENT;
      it.seq = next_seq[sm];
      next_seq[sm]++;
      items[sm][warp].push_back(it);
    endfunction

    // the clear goes ahead of every event taken at or after the given cycle
    function void add_clear(longint cycle);
      item_t it = empty_item();
      it.kind = ITEM_CLEAR;
      it.cycle = cycle;
      sync_cause_cycle = now;
      for (int s = 0; s < 4; s++) begin
        it.seq = next_seq[s];
        for (int w = 0; w < 64; w++) begin
          int k = items[s][w].size();
          while (k > 0 && items[s][w][k - 1].kind == ITEM_EVENT && items[s][w][k - 1].cycle >= cycle)
            k--;
          items[s][w].insert(k, it);
        end
      end
    endfunction

    function void add_flush(longint cycle, bit [19:0] ts, longint rotation);
      item_t it = empty_item();
      it.kind = ITEM_FLUSH;
      it.cycle = cycle;
      it.ts = ts;
      it.rotation = rotation;
      for (int s = 0; s < 4; s++) begin
        it.seq = next_seq[s];
        next_seq[s]++;
        for (int w = 0; w < 64; w++)
          items[s][w].push_back(it);
      end
    endfunction

    function void begin_loss(longint cycle);
      loss_region_t r;
      r.start = cycle;
      r.stop = OPEN_REGION;
      regions.push_back(r);
      partial_allowed = 1;
    endfunction

    function void end_loss(longint cycle);
      if (regions.size() > 0 && regions[$].stop == OPEN_REGION)
        regions[$].stop = cycle;
    endfunction

    function bit in_loss_region(longint cycle);
      foreach (regions[i])
        if (cycle >= regions[i].start && cycle <= regions[i].stop)
          return 1;
      return 0;
    endfunction

    function bit lost_by_reset(int s, int w, item_t it);
      foreach (regions[i])
        if (regions[i].start >= warp_last_cycle[s][w] && it.cycle <= regions[i].stop)
          return 1;
      return 0;
    endfunction

    // a full packet of an event may be refused for FIFO room, which sends no
    // marker, so the drop counters account for it instead
    function bit loss_allowed(int s, int w, item_t it, packet_t expected);
      if (markers[s] != warp_marker_mark[s][w])
        return 1;
      if (it.kind == ITEM_EVENT && is_full(expected.ptype))
        return 1;
      return lost_by_reset(s, w, it);
    endfunction

    // Bounds the drops behind a gap in a warp's packets. The first packet
    // missing is a drop. A lost packet's own state write may still be read
    // as synced by events less than DROP_REACH cycles behind it, which then
    // follow that state, while later events see the warp unsynced.
    function void count_loss(int s, int w, warp_state_t start_state, item_t gap[$]);
      warp_state_t kept = start_state;
      warp_state_t cut;
      longint last = -1;
      longint last_sure = -1;
      bit by_reset = 0;
      int low = 0;
      int high = 0;
      int full_high = 0;
      int marked_high = 0;
      int high_since_clear = 0;
      foreach (gap[i]) begin
        item_t it = gap[i];
        bit link_down = in_loss_region(it.cycle);
        packet_t kept_packet;
        packet_t cut_packet;
        int kept_outcome;
        int cut_outcome;
        if (last < 0) begin
          if (model_step(kept, it, s, w, kept_packet) == 0)
            continue;
          last = it.cycle;
          by_reset = lost_by_reset(s, w, it);
          low++;
          high++;
          last_sure = it.cycle;
          if (it.cycle >= clear_from)
            high_since_clear++;
          if (is_full(kept_packet.ptype))
            full_high++;
          else if (!by_reset)
            lost_delta_sure[s]++;
          if (may_be_marked(it.kind, kept_packet.ptype, link_down))
            marked_high++;
          cut = kept;
          cut.synced = 0;
          continue;
        end
        cut_outcome = model_step(cut, it, s, w, cut_packet);
        if (it.cycle > last + DROP_REACH) begin
          if (cut_outcome != 0) begin
            low++;
            high++;
            last_sure = it.cycle;
            if (it.cycle >= clear_from)
              high_since_clear++;
            if (is_full(cut_packet.ptype))
              full_high++;
            if (may_be_marked(it.kind, cut_packet.ptype, link_down))
              marked_high++;
            last = it.cycle;
            kept = cut;
          end
          cut.synced = 0;
          continue;
        end
        kept_outcome = model_step(kept, it, s, w, kept_packet);
        if (kept_outcome != 0 && cut_outcome != 0) begin
          low++;
          last_sure = it.cycle;
        end
        if (kept_outcome != 0 || cut_outcome != 0) begin
          high++;
          last = it.cycle;
          if (it.cycle >= clear_from)
            high_since_clear++;
        end
        if ((kept_outcome != 0 && is_full(kept_packet.ptype)) || (cut_outcome != 0 && is_full(cut_packet.ptype)))
          full_high++;
        if ((kept_outcome != 0 && may_be_marked(it.kind, kept_packet.ptype, link_down)) || (cut_outcome != 0 && may_be_marked(it.kind, cut_packet.ptype, link_down)))
          marked_high++;
        if (cut_outcome != 0)
          kept = cut;
        cut.synced = 0;
      end
      // packets that a reset discarded are not drops
      if (!by_reset)
        lost_low[s] += low;
      lost_packets[s] += high;
      lost_full_high[s] += full_high;
      lost_marked_high[s] += marked_high;
      lost_since_clear[s] += high_since_clear;
      // a sure drop counts into the cleared counter when its event came after
      // the clear and after every reset's loss region
      if (!by_reset && low > 0 && last_sure >= clear_after
          && (regions.size() == 0 || last_sure > regions[$].stop))
        drop_sure[s] = 1;
    endfunction

    // drop flags

    // A COUNTER_CLEAR write or a core reset. Drops of events taken from cycle
    // `from` on may count into the cleared counters, and every read asked from
    // cycle `after` on sees the clear. Until end_clear the flags are unknown.
    function void begin_clear(longint from);
      clear_from = from;
      clear_after = OPEN_REGION;
      for (int s = 0; s < 4; s++) begin
        drop_sure[s] = 0;
        drop_read[s] = 0;
        zero_read[s] = 0;
        lost_since_clear[s] = 0;
        flag_set_answered[s] = -1;
      end
    endfunction

    function void end_clear(longint from, longint after);
      clear_from = from;
      clear_after = after;
    endfunction

    // True when an event of SM s taken in cycles from..to-1 may still send a
    // packet that the stream has not shown. Events that send nothing by the
    // model do not count, unless an earlier event of the warp sends a packet
    // whose loss would change the warp's state.
    function bit packets_owed(int s, longint from, longint to);
      for (int w = 0; w < 64; w++) begin
        warp_state_t st = state[s][w];
        bit owed = 0;
        foreach (items[s][w][i]) begin
          item_t it = items[s][w][i];
          packet_t p;
          int outcome;
          if (it.cycle >= to)
            break;
          outcome = model_step(st, it, s, w, p);
          if (it.kind != ITEM_EVENT)
            continue;
          owed |= outcome != 0;
          if (owed && it.cycle >= from)
            return 1;
        end
      end
      return 0;
    endfunction

    // A read of SMn_DROPS. A value above zero holds until the next clear. Zero
    // holds while nothing is owed or lost, so the state is taken when the read
    // is asked.
    function void drops_asked(int s);
      asked_quiet[s] = !packets_owed(s, 0, OPEN_REGION);
      asked_lost[s] = lost_packets[s];
    endfunction

    function void drops_read(int s, longint value, longint asked);
      if (asked < clear_after)
        return;
      if (value == 0 && flag_set_answered[s] >= 0 && asked >= flag_set_answered[s])
        fail($sformatf("SM%0d_DROPS reads 0 at cycle %0d, after STATUS.DROPPED showed SM%0d's flag set by cycle %0d",
                       s, asked, s, flag_set_answered[s]));
      if (value != 0)
        drop_read[s] = 1;
      else if (asked_quiet[s]) begin
        zero_read[s] = 1;
        zero_read_lost[s] = asked_lost[s];
      end
    endfunction

    // A set flag means a drop counter above zero, which only a clear brings
    // back, so a later read of that counter must not give zero.
    function void flags_read(bit [3:0] flags, longint asked, longint answered);
      if (asked < clear_after)
        return;
      for (int s = 0; s < 4; s++)
        if (flags[s] && flag_set_answered[s] < 0)
          flag_set_answered[s] = answered;
    endfunction

    // flags known to be set when a STATUS read is asked
    function bit [3:0] flags_set(longint asked);
      bit [3:0] set = 0;
      if (asked >= clear_after)
        for (int s = 0; s < 4; s++)
          set[s] = drop_sure[s] || drop_read[s];
      return set;
    endfunction

    // STATUS.DROPPED for a read asked at cycle `asked` and answered at cycle
    // `answered`: bit s of `known` is set where the model can tell bit s, and
    // `value` gives it
    function void dropped_flags(longint asked, longint answered, bit [3:0] set_at_ask,
                                output bit [3:0] known, output bit [3:0] value);
      known = set_at_ask;
      value = set_at_ask;
      if (asked < clear_after)
        return;
      for (int s = 0; s < 4; s++) begin
        if (set_at_ask[s])
          continue;
        if (zero_read[s] && lost_packets[s] == zero_read_lost[s] && !packets_owed(s, 0, answered))
          known[s] = 1;
        else if (lost_since_clear[s] == 0 && !packets_owed(s, clear_from, answered))
          known[s] = 1;
      end
    endfunction

    function bit in_window(item_t it);
      return it.kind == ITEM_EVENT && it.cycle >= window_start && it.cycle < window_stop;
    endfunction

    function bit warps_synced(int s, int first, int count);
      for (int w = first; w < first + count; w++)
        if (!state[s][w].synced)
          return 0;
      return 1;
    endfunction

    function int pending_items();
      int n = 0;
      for (int s = 0; s < 4; s++)
        for (int w = 0; w < 64; w++)
          n += items[s][w].size();
      return n;
    endfunction

    // what the design sent

    function void push_beat(bit [127:0] data, bit last);
      bit discarded;
      if (expect_sync && !last)
        fail($sformatf("beat %0d is not the sync beat that must follow", decoder.beats + 1));
      expect_sync = 0;
      // a periodic sync beat may trail its interval by the six beats that the
      // root can still hold when the interval is reached
      if (last) begin
        packets_at_sync = packets;
        if (window_begun)
          sync_beats_since_begun++;
        if (sync_interval > 0 && beats_since_sync > 0 && beats_since_sync < sync_interval - 1
            && now - sync_cause_cycle > SYNC_CAUSE_REACH)
          fail($sformatf("sync beat after %0d beats with no reset or capture start, interval %0d",
                         beats_since_sync, sync_interval));
        beats_since_sync = 0;
      end else begin
        beats_since_sync++;
        if (sync_interval > 0 && beats_since_sync > sync_interval + 6)
          fail($sformatf("%0d beats without a sync beat, interval %0d", beats_since_sync, sync_interval));
      end
      discarded = decoder.push_beat(data, last);
      if (discarded && !partial_allowed)
        fail($sformatf("sync beat %0d cut a packet short with no reset", decoder.beats));
      if (last)
        partial_allowed = 0;
      while (decoder.errors.size() > 0)
        fail({"stream: ", decoder.errors.pop_front()});
      while (decoder.packets.size() > 0)
        on_packet(decoder.packets.pop_front());
    endfunction

    function void on_packet(packet_t p);
      if (p.ptype == 4'h1) begin
        markers[p.sm]++;
        if (window_begun)
          markers_since_begun++;
        marker_drops[p.sm] += p.count;
        if (p.count == 0)
          fail($sformatf("overflow marker of SM%0d with a zero count", p.sm));
        return;
      end
      on_event_packet(p);
    endfunction

    function void on_event_packet(packet_t p);
      int s = int'(p.warp[7:6]);
      int w = int'(p.warp[5:0]);
      item_t popped[$];
      warp_state_t start_state = state[s][w];
      string first_miss = "";
      int skipped = 0;
      packets[s]++;
      forever begin
        item_t it;
        packet_t expected;
        int outcome;
        if (items[s][w].size() == 0) begin
          while (popped.size() > 0)
            items[s][w].push_front(popped.pop_back());
          state[s][w] = start_state;
          if (!unexpected_resync(s, w, p)) begin
            if (first_miss == "")
              fail($sformatf("SM%0d warp %0d: packet [%s] with no event left to explain it", s, w, packet_text(p)));
            else
              fail($sformatf("SM%0d warp %0d: got [%s], no sent event explains it; first expected %s",
                             s, w, packet_text(p), first_miss));
          end
          return;
        end
        it = items[s][w].pop_front();
        popped.push_back(it);
        outcome = model_step(state[s][w], it, s, w, expected);
        if (watch == s * 64 + w)
          $display("watch: got [%s] step %s -> %0d [%s]", packet_text(p), item_text(it), outcome, packet_text(expected));
        if (outcome == 0)
          continue;
        if (packets_match(expected, p, outcome == 2)) begin
          if (skipped > 0) begin
            void'(popped.pop_back());
            count_loss(s, w, start_state, popped);
          end
          accept(s, w, it, p);
          return;
        end
        if (first_miss == "")
          first_miss = $sformatf("[%s] for %s", packet_text(expected), item_text(it));
        if (loss_allowed(s, w, it, expected)) begin
          skipped++;
          if (is_full(expected.ptype))
            lost_full++;
          else
            lost_delta++;
          if (in_window(it))
            window_lost++;
          state[s][w].synced = 0;
          continue;
        end
        while (popped.size() > 0)
          items[s][w].push_front(popped.pop_back());
        state[s][w] = start_state;
        if (!unexpected_resync(s, w, p))
          fail($sformatf("SM%0d warp %0d: got [%s], expected %s", s, w, packet_text(p), first_miss));
        return;
      end
    endfunction

    // a full packet for the next event of a warp that the model holds synced is
    // reported once, then the model follows the design so that later packets
    // of the warp are still checked
    function bit unexpected_resync(int s, int w, packet_t p);
      warp_state_t st = state[s][w];
      item_t popped[$];
      if (!is_full(p.ptype))
        return 0;
      if (second_full_allowed[s][w])
        return late_resync(s, w, p);
      while (items[s][w].size() > 0) begin
        item_t it = items[s][w].pop_front();
        warp_state_t cleared = st;
        packet_t expected;
        popped.push_back(it);
        cleared.synced = 0;
        if (model_step(cleared, it, s, w, expected) == 1 && packets_match(expected, p, 0)) begin
          fail($sformatf("SM%0d warp %0d: full packet [%s] for %s although every earlier packet of the warp arrived",
                         s, w, packet_text(p), item_text(it)));
          state[s][w] = cleared;
          accept(s, w, it, p);
          return 1;
        end
        if (model_step(st, it, s, w, expected) != 0)
          break;
      end
      while (popped.size() > 0)
        items[s][w].push_front(popped.pop_back());
      return 0;
    endfunction

    // The warp's last full packet was built while the link was down, so the
    // design may still hold the warp unsynced. Its next events then send full
    // packets, and each of them may be refused.
    function bit late_resync(int s, int w, packet_t p);
      warp_state_t start_state = state[s][w];
      warp_state_t st;
      item_t popped[$];
      int refused = 0;
      int refused_in_window = 0;
      start_state.synced = 0;
      st = start_state;
      while (items[s][w].size() > 0) begin
        item_t it = items[s][w].pop_front();
        packet_t expected;
        int outcome;
        popped.push_back(it);
        outcome = model_step(st, it, s, w, expected);
        if (outcome == 0)
          continue;
        if (outcome == 1 && packets_match(expected, p, 0)) begin
          if (refused > 0) begin
            void'(popped.pop_back());
            count_loss(s, w, start_state, popped);
            lost_full += refused;
            window_lost += refused_in_window;
          end
          second_full_packets++;
          state[s][w] = st;
          accept(s, w, it, p);
          return 1;
        end
        if (it.kind != ITEM_EVENT || !is_full(expected.ptype))
          break;
        refused++;
        if (in_window(it))
          refused_in_window++;
        st.synced = 0;
      end
      while (popped.size() > 0)
        items[s][w].push_front(popped.pop_back());
      return 0;
    endfunction

    function void accept(int s, int w, item_t it, packet_t p);
      decoder_view_t v = view[s][w];
      string where = $sformatf("SM%0d warp %0d [%s] for %s", s, w, packet_text(p), item_text(it));

      if (it.seq < last_seq[s] || (it.seq == last_seq[s] && it.kind != ITEM_FLUSH))
        fail({"packet out of order: ", where});
      last_seq[s] = it.seq;
      warp_last_cycle[s][w] = it.cycle;
      warp_marker_mark[s][w] = markers[s];

      // a full packet built while the link was down leaves its warp unsynced,
      // so the warp's next packet may be full as well
      second_full_allowed[s][w] = is_full(p.ptype) && it.kind == ITEM_EVENT && it.pass && in_loss_region(it.cycle);

      if (is_full(p.ptype) && (it.kind == ITEM_FLUSH || !it.pass)) begin
        full_packets++;
        if (v.valid && (p.addr != v.addr || p.mask != v.mask))
          fail({"full packet of pending atoms does not hold the last address and mask: ", where});
        if (it.kind == ITEM_FLUSH) begin
          if (20'(p.ts - it.ts) > 20'(current_ts - it.ts))
            fail($sformatf("walk packet timestamp %05h outside %05h..%05h: %s", p.ts, it.ts, current_ts, where));
          state[s][w].last_ts = p.ts;
        end else if (p.ts != it.ts) begin
          fail({"full packet of a filtered event does not hold its timestamp: ", where});
        end
        v.valid = it.kind == ITEM_FLUSH;
        v.addr = p.addr;
        v.mask = p.mask;
        v.ts = p.ts;
      end else if (is_full(p.ptype)) begin
        full_packets++;
        v.valid = 1;
        v.addr = p.addr;
        v.mask = p.mask;
        v.ts = p.ts;
        if (p.addr != resume_address(it) || p.mask != it.mask || p.ts != it.ts)
          fail({"full packet does not hold the event: ", where});
      end else begin
        if (!v.valid)
          fail({"delta packet for a warp without a full packet: ", where});
        v.ts = v.ts + p.ts;
        if (has_addr_delta(p.ptype))
          v.addr = v.addr + p.addr;
        if (has_mask_delta(p.ptype))
          v.mask = v.mask ^ p.mask;
        if (it.kind == ITEM_FLUSH) begin
          if (20'(v.ts - it.ts) > 20'(current_ts - it.ts))
            fail($sformatf("walk packet timestamp %05h outside %05h..%05h: %s", v.ts, it.ts, current_ts, where));
          state[s][w].last_ts = v.ts;
        end else begin
          if (v.ts != it.ts)
            fail($sformatf("rebuilt timestamp %05h: %s", v.ts, where));
          if (it.pass && has_addr_delta(p.ptype) && v.addr != it.target)
            fail($sformatf("rebuilt address %012h: %s", v.addr, where));
          if (it.pass && v.mask != it.mask)
            fail($sformatf("rebuilt mask %08h: %s", v.mask, where));
          if (!it.pass)
            v.valid = 0;
        end
      end
      view[s][w] = v;
      matched++;
      if (it.kind == ITEM_FLUSH)
        walk_packets++;
      if (in_window(it)) begin
        window_packets++;
        window_bits += 4 * p.nibbles;
        window_begun = 1;
        window_sync_beats = sync_beats_since_begun;
        window_markers = markers_since_begun;
      end
    endfunction

    // Settles a warp's remaining events, whose packets never arrived. Gives
    // the first packet that could not have been lost, or an empty string.
    function string settle_owed(int s, int w, warp_state_t start_state, item_t gap[$]);
      warp_state_t st = start_state;
      int lost = 0;
      int lost_full_here = 0;
      int lost_in_window = 0;
      foreach (gap[i]) begin
        item_t it = gap[i];
        packet_t expected;
        if (model_step(st, it, s, w, expected) == 0)
          continue;
        if (!loss_allowed(s, w, it, expected))
          return $sformatf("SM%0d warp %0d: packet [%s] never arrived, %s", s, w,
                           packet_text(expected), item_text(it));
        lost++;
        if (is_full(expected.ptype))
          lost_full_here++;
        if (in_window(it))
          lost_in_window++;
        st.synced = 0;
      end
      state[s][w] = st;
      lost_full += lost_full_here;
      lost_delta += lost - lost_full_here;
      window_lost += lost_in_window;
      if (lost > 0)
        count_loss(s, w, start_state, gap);
      return "";
    endfunction

    // every packet still owed must have arrived by now
    function void drain();
      for (int s = 0; s < 4; s++)
        for (int w = 0; w < 64; w++) begin
          warp_state_t start_state = state[s][w];
          item_t gap[$] = items[s][w];
          string missing;
          if (gap.size() == 0)
            continue;
          items[s][w].delete();
          missing = settle_owed(s, w, start_state, gap);
          // a warp whose last full packet was built while the link was down
          // may be unsynced, and its later full packets refused
          if (missing != "" && second_full_allowed[s][w]) begin
            start_state.synced = 0;
            missing = settle_owed(s, w, start_state, gap);
          end
          if (missing != "")
            fail(missing);
        end
    endfunction

  endclass

  // xorshift, so that a run repeats exactly whatever the simulator seeds
  class random_source;
    local bit [63:0] x;

    function new(longint seed);
      x = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (x == 0)
        x = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      return x;
    endfunction

    function int below(int n);
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_256);
      return below(256) < per_256;
    endfunction
  endclass

  function automatic string nibble_text(nibble_t stream[$]);
    string s = "";
    foreach (stream[i])
      s = {s, $sformatf("%h", stream[i])};
    return s;
  endfunction

  function automatic packet_t random_packet(random_source r);
    packet_t p = empty_packet();
    int pick = r.below(6);
    p.warp = 8'(r.next());
    case (pick)
      0: begin
        p.ptype = 4'h1;
        p.warp = 0;
        p.sm = 2'(r.next());
        p.count = 16'(r.range(1, 65535));
      end
      1, 2: begin
        p.ptype = pick == 1 ? 4'h2 : 4'h3;
        p.ts = 20'(r.next());
        p.addr = 45'(r.next());
        p.mask = 32'(r.next());
      end
      default: begin
        p.ptype = 4'(r.range(9, 15));
        p.ts = 20'(r.next() >> r.below(60));
        p.addr = 45'(r.next() >> r.below(64));
        if (r.chance(128))
          p.addr = -p.addr;
        if (p.addr == 0)
          p.addr = 1;
        p.mask = 32'(r.next() >> r.below(32));
        if (p.mask == 0)
          p.mask = 32'h8000_0000;
      end
    endcase
    if (has_atom_field(p.ptype)) begin
      p.atom_count = r.range(1, 16);
      p.atoms = 16'(r.next()) & 16'((32'd1 << p.atom_count) - 1);
    end
    return p;
  endfunction

  // specification examples, then random packets through the encoder and the decoder
  function automatic int self_test(longint seed);
    int failures = 0;
    nibble_t stream[$];
    warp_state_t st;
    item_t it = empty_item();
    packet_t p;
    packet_t sent[$];
    random_source r = new(seed);
    stream_decoder decoder = new();

    st.synced = 1;
    st.last_addr = 45'h0000_1234_5670;
    st.last_mask = 32'hFFFF_FFFF;
    st.last_ts = 20'h0_0100;
    st.atom_count = 0;
    st.atoms = 0;
    st.seen = 1;
    st.seen_rotation = 0;
    it.pass = 1;
    it.branch = 3'd4;
    it.pc = 45'h0000_2000_0000;
    it.target = st.last_addr + 8;
    it.mask = 32'hFFFF_FFFF;
    it.ts = 20'h0_0103;
    void'(model_step(st, it, 1, 5, p));
    encode(p, stream);
    if (nibble_text(stream) != "a54381") begin
      $display("BENCH FAIL self test: return example encodes as %s", nibble_text(stream));
      failures++;
    end

    stream.delete();
    st.last_ts = 20'h0_0200;
    st.atom_count = 4;
    st.atoms = 16'b1101;
    it.pass = 0;
    it.branch = 3'd0;
    it.ts = 20'h0_0202;
    void'(model_step(st, it, 0, 2, p));
    encode(p, stream);
    if (nibble_text(stream) != "9202d3" || st.synced) begin
      $display("BENCH FAIL self test: atom example encodes as %s", nibble_text(stream));
      failures++;
    end

    // a pad may only end a beat
    for (int k = 0; k < 2; k++) begin
      stream_decoder strict = new();
      bit [127:0] beat = 0;
      beat[4 * k +: 24] = 24'h3d_2029;
      void'(strict.push_beat(beat, 0));
      if (strict.errors.size() != k || strict.packets.size() != 1) begin
        $display("BENCH FAIL self test: %0d errors and %0d packets for a beat %032h", strict.errors.size(),
                 strict.packets.size(), beat);
        failures++;
      end
    end

    // pads between packets here test the decoder's skipping alone
    stream.delete();
    decoder.pad_rule = 0;
    for (int i = 0; i < 400; i++) begin
      p = random_packet(r);
      p.nibbles = packet_length(p);
      if (p.nibbles > 40) begin
        $display("BENCH FAIL self test: %0d nibbles for [%s]", p.nibbles, packet_text(p));
        failures++;
      end
      encode(p, stream);
      sent.push_back(p);
      if (r.chance(16))
        stream.push_back(4'h0);
    end
    while (stream.size() % 32 != 0)
      stream.push_back(4'h0);
    for (int b = 0; b < stream.size() / 32; b++) begin
      bit [127:0] beat;
      for (int j = 0; j < 32; j++)
        beat[4 * j +: 4] = stream[32 * b + j];
      void'(decoder.push_beat(beat, 0));
    end
    void'(decoder.push_beat(128'h4, 1));
    if (decoder.errors.size() != 0) begin
      $display("BENCH FAIL self test: decoder says %s", decoder.errors[0]);
      failures++;
    end
    if (decoder.packets.size() != sent.size()) begin
      $display("BENCH FAIL self test: %0d packets sent, %0d decoded", sent.size(), decoder.packets.size());
      failures++;
    end else begin
      foreach (sent[i])
        if (!packets_match(sent[i], decoder.packets[i], 0) || sent[i].nibbles != decoder.packets[i].nibbles
            || (sent[i].ptype == 4'h1 && (sent[i].sm != decoder.packets[i].sm || sent[i].count != decoder.packets[i].count))) begin
          $display("BENCH FAIL self test: sent [%s] decoded [%s]", packet_text(sent[i]), packet_text(decoder.packets[i]));
          failures++;
        end
    end
    return failures;
  endfunction

endpackage
