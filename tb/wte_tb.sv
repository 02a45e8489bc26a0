`timescale 1ns/1ps

module wte_tb;
  import wte_ref_pkg::*;

  typedef struct {
    bit        valid;
    bit [5:0]  warp;
    bit [44:0] pc;
    bit [31:0] mask;
    bit [2:0]  kind;
    bit        taken;
    bit [44:0] target;
  } sm_event_t;

  typedef struct {
    bit        set_ts;
    bit [19:0] ts;
    sm_event_t ev[4];
  } step_t;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_e;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_SM_ENABLE = 12'h00C;
  localparam bit [11:0] ADDR_WARP_MASK_LO = 12'h010;
  localparam bit [11:0] ADDR_WARP_MASK_HI = 12'h014;
  localparam bit [11:0] ADDR_ADDR_LOW_LO = 12'h018;
  localparam bit [11:0] ADDR_ADDR_LOW_HI = 12'h01C;
  localparam bit [11:0] ADDR_ADDR_HIGH_LO = 12'h020;
  localparam bit [11:0] ADDR_ADDR_HIGH_HI = 12'h024;
  localparam bit [11:0] ADDR_SYNC_INTERVAL = 12'h028;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h02C;
  localparam bit [11:0] ADDR_BEATS_LO = 12'h040;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] DECERR = 2'b11;

  // clocks and resets

  real period_ns = 1.0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic trace_clk = 0;
  logic trace_bench_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic trace_rst_n = 0;
  bit   clocks_running = 0;
  bit   clocks_held = 0;
  bit   resets_applied = 0;

  // Edges are placed at absolute times in ps, so that a period that is no whole number of ps keeps
  // its average. trace_clk starts at a seeded phase, and its period differs from 1.25 core periods
  // by trace_drift_ps, whose sign the seed draws unless a plusarg gives it. The default of 0.25 ps
  // moves each of the four phases against core_clk by 1 ps every four trace cycles, so that a run
  // visits every offset in about 1.25 core cycles per ps of the core period, and costs the link
  // 0.02% of its rate.
  real    trace_drift_ps = 0.25;
  longint core_period_fs = 1000000;
  longint trace_period_fs = 1250000;
  longint core_start_ps = 0;
  longint trace_start_ps = 0;
  longint core_rise_ps = 0;
  longint trace_rise_ps = 0;
  longint core_rises = 0;
  longint trace_rises = 0;

  // $realtime is copied before it is scaled, because the sign-off bench build drops its fraction of
  // a ns inside a product
  function automatic longint now_ps();
    real now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint core_edge_ps(longint half);
    return core_start_ps + (half * core_period_fs + 1000) / 2000;
  endfunction

  function automatic longint trace_edge_ps(longint half);
    return trace_start_ps + (half * trace_period_fs + 1000) / 2000;
  endfunction

  function automatic bit on_core_edge(longint time_ps);
    longint half = (time_ps - core_start_ps) * 2000 / core_period_fs;
    return core_edge_ps(half) == time_ps || core_edge_ps(half + 1) == time_ps;
  endfunction

  task automatic wait_until_ps(input string clock, input longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
    if (now_ps() != time_ps)
      error($sformatf("%s edge at %0d ps, planned for %0d ps", clock, now_ps(), time_ps));
  endtask

  initial begin
    wait (clocks_running);
    forever begin
      wait (!clocks_held);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      core_rise_ps = now_ps();
      core_rises++;
      wait_until_ps("core_clk", core_edge_ps(2 * core_rises - 1));
      core_clk = 0;
      wait_until_ps("core_clk", core_edge_ps(2 * core_rises));
    end
  end

  // The bench's own trace-side processes run on trace_bench_clk, a copy of trace_clk whose edges
  // move 1 ps later where they fall on a core_clk edge. No bench process of the one clock then
  // shares a time step with one of the other, so their order never matters.
  initial begin
    longint edge_ps;
    longint half;
    wait (clocks_running);
    half = 0;
    forever begin
      edge_ps = trace_edge_ps(half);
      wait_until_ps("trace_clk", edge_ps);
      if (half % 2 == 0) begin
        wait (!clocks_held);
        trace_rise_ps = edge_ps;
        trace_rises++;
      end
      trace_clk = half % 2 == 0;
      if (on_core_edge(edge_ps))
        #0.001;
      trace_bench_clk = trace_clk;
      half++;
    end
  end

  // offsets of trace_clk rising edges from the last core_clk rising edge, in 1 ps bins
  int     phase_bins = 1000;
  bit     phase_seen [];
  int     phase_bins_visited = 0;
  longint phase_cover_cycles = -1;
  longint trace_phase_ps = 0;

  function automatic void plan_clocks(int seed);
    random_source clock_rng = new(seed + 2000);

    // the first draws of neighbouring seeds are alike, and lean to one sign of the drift
    repeat (8)
      void'(clock_rng.next());

    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_fs = longint'(period_ns * 1.0e6);
    phase_bins = int'(core_period_fs / 1000);
    phase_seen = new[phase_bins];
    foreach (phase_seen[i])
      phase_seen[i] = 0;
    trace_phase_ps = clock_rng.below(phase_bins);
    if (!$value$plusargs("trace_drift_ps=%f", trace_drift_ps) && clock_rng.chance(128))
      trace_drift_ps = -trace_drift_ps;
    trace_period_fs = (5 * core_period_fs + 2) / 4 + longint'(trace_drift_ps * 1000.0);
    core_start_ps = now_ps();
    trace_start_ps = core_start_ps + trace_phase_ps;
  endfunction

  // A period of a fraction of a ps leaves a gap of one ps more now and then, whose last ps shares
  // the top bin.
  always @(posedge trace_bench_clk) begin
    longint offset;
    offset = trace_rise_ps - core_rise_ps;
    if (offset == phase_bins && core_period_fs % 1000 != 0)
      offset--;
    if (offset < 0 || offset >= phase_bins)
      error($sformatf("trace_clk rose %0d ps after core_clk, outside the core period", offset));
    else if (!phase_seen[offset]) begin
      phase_seen[offset] = 1;
      phase_bins_visited++;
      if (phase_bins_visited == phase_bins)
        phase_cover_cycles = core_rises;
    end
  end

  // design

  logic        ev_valid [4];
  logic        ev_ready [4];
  logic [5:0]  ev_warp [4];
  logic [44:0] ev_pc [4];
  logic [31:0] ev_mask [4];
  logic [2:0]  ev_kind [4];
  logic        ev_taken [4];
  logic [44:0] ev_target [4];
  logic [19:0] sm_timestamp = 0;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 0;

  logic [11:0] s_axil_awaddr = 0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0]  s_axil_wstrb = 0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1;
  logic [11:0] s_axil_araddr = 0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1;

  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  initial
    for (int s = 0; s < 4; s++) begin
      ev_valid[s] = 0;
      ev_warp[s] = 0;
      ev_pc[s] = 0;
      ev_mask[s] = 0;
      ev_kind[s] = 0;
      ev_taken[s] = 0;
      ev_target[s] = 0;
    end

  wte dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .trace_clk      (trace_clk),
    .trace_rst_n    (trace_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sm0_ev_valid   (ev_valid[0]),
    .sm0_ev_ready   (ev_ready[0]),
    .sm0_ev_warp    (ev_warp[0]),
    .sm0_ev_pc      (ev_pc[0]),
    .sm0_ev_mask    (ev_mask[0]),
    .sm0_ev_kind    (ev_kind[0]),
    .sm0_ev_taken   (ev_taken[0]),
    .sm0_ev_target  (ev_target[0]),
    .sm1_ev_valid   (ev_valid[1]),
    .sm1_ev_ready   (ev_ready[1]),
    .sm1_ev_warp    (ev_warp[1]),
    .sm1_ev_pc      (ev_pc[1]),
    .sm1_ev_mask    (ev_mask[1]),
    .sm1_ev_kind    (ev_kind[1]),
    .sm1_ev_taken   (ev_taken[1]),
    .sm1_ev_target  (ev_target[1]),
    .sm2_ev_valid   (ev_valid[2]),
    .sm2_ev_ready   (ev_ready[2]),
    .sm2_ev_warp    (ev_warp[2]),
    .sm2_ev_pc      (ev_pc[2]),
    .sm2_ev_mask    (ev_mask[2]),
    .sm2_ev_kind    (ev_kind[2]),
    .sm2_ev_taken   (ev_taken[2]),
    .sm2_ev_target  (ev_target[2]),
    .sm3_ev_valid   (ev_valid[3]),
    .sm3_ev_ready   (ev_ready[3]),
    .sm3_ev_warp    (ev_warp[3]),
    .sm3_ev_pc      (ev_pc[3]),
    .sm3_ev_mask    (ev_mask[3]),
    .sm3_ev_kind    (ev_kind[3]),
    .sm3_ev_taken   (ev_taken[3]),
    .sm3_ev_target  (ev_target[3]),
    .sm_timestamp   (sm_timestamp),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // run state

  string         test_name = "workload";
  int            seed = 1;
  trace_checker  scoreboard;
  random_source  rng;
  random_source  ready_rng;
  int            bench_errors = 0;

  longint      cycle = 0;
  longint      rotation = 0;
  bit [19:0]   ts_previous = 0;
  bit [19:0]   ts_value = 0;
  int          ts_period = 4;
  int          ts_step = 1;

  bit          paused = 1;
  step_t       plan[$];
  int          gen_rate [4];
  int          gen_first_warp [4];
  int          gen_warps [4];
  int          gen_direct = 0;
  int          gen_mask_change = 0;
  int          gen_mask_nibbles = 8;
  int          gen_small = 64;
  int          gen_far = 31;
  int          warp_order [4][$];
  bit [44:0]   cur_addr [4][64];
  bit [31:0]   cur_mask [4][64];

  bit          reg_enable = 0;
  bit          reg_addr_filter = 0;
  bit [3:0]    reg_sm_enable = 4'hF;
  bit [63:0]   reg_warp_mask = '1;
  bit [44:0]   reg_addr_low = 0;
  bit [44:0]   reg_addr_high = '1;

  longint      events_taken [4];
  longint      events_recorded [4];
  longint      events_rejected = 0;
  longint      window_start = -1;
  longint      window_stop = -1;
  longint      window_events = 0;
  longint      last_taken [4];

  // the sustained window's sync interval, and the sync beats it must hold
  int          window_interval = 64;
  int          window_syncs = 40;

  ready_mode_e ready_mode = READY_HIGH;
  int          ready_chance = 192;
  longint      trace_cycles = 0;
  longint      beats_accepted = 0;
  bit          beat_window = 0;
  longint      beat_window_beats = 0;
  longint      beat_window_cycles = 0;
  bit          sync_after_offered = 0;
  bit          previous_tvalid = 0;
  bit          previous_tready = 0;
  bit          previous_tlast = 0;
  bit [127:0]  previous_tdata = 0;
  longint      last_beat_cycle = 0;

  int          core_reset_cycles = 0;
  int          core_run_cycles = 0;
  bit          ready_seen [4];
  int          trace_reset_cycles = 0;
  int          trace_run_cycles = 0;
  int          cfg_reset_cycles = 0;
  int          cfg_run_cycles = 0;
  longint      response_cycle = 0;
  longint      read_taken = 0;

  // handshakes at each port since its ready was last low, and the cycles at
  // which the reset pin and the ready outputs last changed
  longint      port_taken [4];
  longint      first_taken [4];
  bit          ready_previous [4];
  longint      ready_fell [4];
  longint      ready_rose [4];
  longint      reset_fell = -1;
  longint      reset_rose = -1;

  // STATUS.DROPPED as the model gave it for the last STATUS read
  bit [3:0]    dropped_known = 0;
  bit [3:0]    dropped_model = 0;
  int          status_reads = 0;
  int          flags_checked = 0;
  int          flags_set_checked = 0;

  // events this many cycles ahead of a reset may still be in the lanes when it
  // lands, so the model clears the warps ahead of them and lets them be lost
  int          reset_reach = 8;

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endfunction

  function automatic int total_errors();
    return bench_errors + scoreboard.errors;
  endfunction

  // event generator

  function automatic void init_generator();
    for (int s = 0; s < 4; s++) begin
      gen_rate[s] = 0;
      gen_first_warp[s] = 0;
      gen_warps[s] = 16;
      events_taken[s] = 0;
      last_taken[s] = -1;
      events_recorded[s] = 0;
      ready_seen[s] = 0;
      port_taken[s] = 0;
      first_taken[s] = -1;
      ready_previous[s] = 0;
      ready_fell[s] = -1;
      ready_rose[s] = -1;
      for (int w = 0; w < 64; w++) begin
        cur_addr[s][w] = (45'(s * 64 + w) << 28) ^ 45'h1A00_0000_0000 ^ 45'(rng.below(4096) * 16);
        cur_mask[s][w] = rng.chance(128) ? 32'hFFFF_FFFF : 32'(rng.next()) | 32'h1;
      end
    end
  endfunction

  function automatic bit [31:0] changed_mask(bit [31:0] mask);
    int nibble = rng.below(gen_mask_nibbles);
    bit [3:0] flip = 4'(rng.range(1, 15));
    return mask ^ (32'(flip) << (4 * nibble));
  endfunction

  function automatic sm_event_t make_direct(int s, int w, bit taken);
    sm_event_t ev;
    ev.valid = 1;
    ev.warp = 6'(w);
    ev.kind = rng.chance(32) ? 3'(rng.range(5, 7)) : 3'(rng.below(2));
    ev.taken = taken;
    ev.pc = cur_addr[s][w] + 45'(4 * rng.range(1, 4));
    ev.target = ev.pc + 45'(4 * rng.range(1, 16));
    cur_addr[s][w] = taken ? ev.target : ev.pc;
    ev.mask = cur_mask[s][w];
    return ev;
  endfunction

  function automatic sm_event_t make_indirect(int s, int w, int distance);
    sm_event_t ev;
    ev.valid = 1;
    ev.warp = 6'(w);
    ev.kind = rng.chance(160) ? 3'd4 : 3'(rng.range(2, 3));
    ev.taken = rng.chance(128);
    ev.pc = cur_addr[s][w];
    ev.target = cur_addr[s][w] + 45'(distance);
    cur_addr[s][w] = ev.target;
    ev.mask = cur_mask[s][w];
    return ev;
  endfunction

  function automatic sm_event_t make_event(int s, int w);
    sm_event_t ev;
    if (rng.chance(gen_direct))
      ev = make_direct(s, w, rng.chance(128));
    else
      ev = make_indirect(s, w, rng.chance(gen_small) ? rng.range(1, 3) : rng.range(4, gen_far));
    if (rng.chance(gen_mask_change)) begin
      cur_mask[s][w] = changed_mask(cur_mask[s][w]);
      ev.mask = cur_mask[s][w];
    end
    return ev;
  endfunction

  function automatic int next_warp(int s);
    if (warp_order[s].size() == 0) begin
      int list[$];
      for (int i = 0; i < gen_warps[s]; i++)
        list.push_back(gen_first_warp[s] + i);
      while (list.size() > 0) begin
        int k = rng.below(list.size());
        warp_order[s].push_back(list[k]);
        list.delete(k);
      end
    end
    return warp_order[s].pop_front();
  endfunction

  function automatic step_t idle_step();
    step_t st;
    st.set_ts = 0;
    st.ts = 0;
    for (int s = 0; s < 4; s++) begin
      st.ev[s].valid = 0;
      st.ev[s].warp = 0;
      st.ev[s].pc = 0;
      st.ev[s].mask = 0;
      st.ev[s].kind = 0;
      st.ev[s].taken = 0;
      st.ev[s].target = 0;
    end
    return st;
  endfunction

  function automatic step_t generate_step();
    step_t st = idle_step();
    for (int s = 0; s < 4; s++)
      if (gen_rate[s] > 0 && rng.chance(gen_rate[s]))
        st.ev[s] = make_event(s, next_warp(s));
    return st;
  endfunction

  function automatic bit filter_pass(int s, sm_event_t ev);
    if (!reg_sm_enable[s] || !reg_warp_mask[ev.warp])
      return 0;
    if (reg_addr_filter && (ev.pc < reg_addr_low || ev.pc > reg_addr_high))
      return 0;
    return 1;
  endfunction

  function automatic void take_event(int s, longint taken_at, bit [19:0] ts, sm_event_t ev);
    item_t it;
    events_taken[s]++;
    last_taken[s] = taken_at;
    if (!reg_enable) begin
      events_rejected++;
      return;
    end
    events_recorded[s]++;
    if (taken_at >= window_start && taken_at < window_stop)
      window_events++;
    it = empty_item();
    it.cycle = taken_at;
    it.rotation = rotation;
    it.ts = ts;
    it.pass = filter_pass(s, ev);
    it.branch = ev.kind;
    it.taken = ev.taken;
    it.pc = ev.pc;
    it.target = ev.target;
    it.mask = ev.mask;
    scoreboard.add_event(s, int'(ev.warp), it);
  endfunction

  // ports are driven and sampled at the falling edge before the rising edge
  // that takes them, which leaves no race in any simulator

  always @(posedge core_clk)
    cycle++;

  always @(negedge core_clk) begin
    step_t st;
    longint taken_at;
    taken_at = cycle + 1;

    if (core_rst_n === 1'b0) begin
      core_reset_cycles++;
      core_run_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end
    for (int s = 0; s < 4; s++) begin
      if (core_reset_cycles >= 4 && ev_ready[s] !== 1'b0)
        error($sformatf("sm%0d_ev_ready is %b during core reset", s, ev_ready[s]));
      if (core_reset_cycles > 0)
        ready_seen[s] = 0;
      else if (ev_ready[s] === 1'b1)
        ready_seen[s] = 1;
      else if (ready_seen[s] || core_run_cycles > 8)
        error($sformatf("sm%0d_ev_ready is %b out of reset", s, ev_ready[s]));
      if (ev_ready[s] === 1'b0) begin
        if (ready_previous[s])
          ready_fell[s] = cycle;
        ready_previous[s] = 0;
        port_taken[s] = 0;
        first_taken[s] = -1;
      end else if (ev_ready[s] === 1'b1 && !ready_previous[s]) begin
        ready_previous[s] = 1;
        ready_rose[s] = cycle;
      end
    end

    st = idle_step();
    if (!paused) begin
      if (plan.size() > 0)
        st = plan.pop_front();
      else
        st = generate_step();
    end
    if (st.set_ts) begin
      if (20'(st.ts - ts_value) >= 20'h8_0000)
        error("plan steps the timestamp by half its range or more");
      ts_value = st.ts;
    end else if (ts_period > 0 && taken_at % ts_period == 0) begin
      ts_value = ts_value + 20'(ts_step);
    end
    if (ts_value[19] != ts_previous[19])
      rotation++;
    ts_previous = ts_value;
    scoreboard.current_ts = ts_value;
    scoreboard.now = cycle;

    sm_timestamp = ts_value;
    for (int s = 0; s < 4; s++) begin
      ev_valid[s] = st.ev[s].valid;
      ev_warp[s] = st.ev[s].warp;
      ev_pc[s] = st.ev[s].pc;
      ev_mask[s] = st.ev[s].mask;
      ev_kind[s] = st.ev[s].kind;
      ev_taken[s] = st.ev[s].taken;
      ev_target[s] = st.ev[s].target;
      if (st.ev[s].valid && ev_ready[s] === 1'b1) begin
        take_event(s, taken_at, ts_value, st.ev[s]);
        port_taken[s]++;
        if (first_taken[s] < 0)
          first_taken[s] = taken_at;
      end
    end
  end

  // trace domain

  always @(negedge trace_bench_clk) begin
    bit ready;
    bit accept;
    trace_cycles++;
    if (trace_rst_n === 1'b0) begin
      trace_reset_cycles++;
      trace_run_cycles = 0;
    end else begin
      trace_reset_cycles = 0;
      trace_run_cycles++;
    end

    if ((trace_reset_cycles >= 4 || trace_run_cycles == 1) && m_axis_tvalid !== 1'b0)
      error($sformatf("m_axis_tvalid is %b in trace reset or the cycle after it", m_axis_tvalid));
    if (trace_run_cycles > 4 && $isunknown({m_axis_tvalid, m_axis_tlast}))
      error($sformatf("m_axis_tvalid %b, m_axis_tlast %b after trace reset", m_axis_tvalid, m_axis_tlast));

    if (previous_tvalid && !previous_tready && trace_rst_n === 1'b1 && trace_run_cycles > 1) begin
      if (m_axis_tvalid !== 1'b1)
        error("offered beat withdrawn");
      else if (m_axis_tdata !== previous_tdata || m_axis_tlast !== previous_tlast)
        error("offered beat changed before it was taken");
    end

    // no beat is taken before the first resets have acted, since the
    // registers start from any value
    if (!resets_applied)
      ready = 0;
    else
      case (ready_mode)
        READY_HIGH: ready = 1;
        READY_LOW: ready = 0;
        default: ready = ready_rng.chance(ready_chance);
      endcase
    m_axis_tready <= ready;

    accept = m_axis_tvalid === 1'b1 && ready;
    if (accept) begin
      beats_accepted++;
      last_beat_cycle = cycle;
      if ($isunknown(m_axis_tdata))
        error("unknown bits in an accepted beat");
      scoreboard.push_beat(m_axis_tdata, m_axis_tlast);
      if (sync_after_offered) begin
        sync_after_offered = 0;
        scoreboard.expect_sync = 1;
      end
    end
    if (beat_window) begin
      beat_window_cycles++;
      if (accept)
        beat_window_beats++;
    end

    previous_tvalid = m_axis_tvalid === 1'b1;
    previous_tready = ready;
    previous_tlast = m_axis_tlast;
    previous_tdata = m_axis_tdata;
  end

  // cfg domain

  // the core falling edge with cfg_clk low comes just before a cfg rising edge
  task automatic cfg_tick();
    do
      @(negedge core_clk);
    while (cfg_clk !== 1'b0);
  endtask

  always @(negedge core_clk) if (cfg_clk === 1'b0) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_reset_cycles++;
      cfg_run_cycles = 0;
    end else begin
      cfg_reset_cycles = 0;
      cfg_run_cycles++;
    end
    if (cfg_reset_cycles >= 4 && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000)
      error($sformatf("AXI4-Lite ready %b during cfg reset", {s_axil_awready, s_axil_wready, s_axil_arready}));
    if (cfg_run_cycles > 4 && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      error("AXI4-Lite control output unknown");
    if (core_run_cycles > 4)
      for (int s = 0; s < 4; s++)
        if ($isunknown(ev_ready[s]))
          error($sformatf("sm%0d_ev_ready unknown", s));
  end

  // AXI4-Lite master

  // order 1 offers the data three cycles ahead of the address, order 2 the
  // address ahead of the data
  task automatic axil_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                            output bit [1:0] resp, input int order = 0);
    bit address_done = 0;
    bit data_done = 0;
    int wait_cycles = 0;
    bit clear = addr[11:2] == ADDR_COUNTER_CLEAR[11:2] && data[0] && strb[0];
    longint requested;
    resp = 2'bxx;
    cfg_tick();
    requested = cycle + 1;
    if (clear)
      scoreboard.begin_clear(requested - reset_reach);
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = order != 1;
    s_axil_wvalid = order != 2;
    forever begin
      bit address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      bit data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      address_done |= address_now;
      data_done |= data_now;
      if (address_done && data_done)
        break;
      if (++wait_cycles > 400) begin
        error($sformatf("write to %03h not taken", addr));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        return;
      end
      cfg_tick();
      if (address_now)
        s_axil_awvalid = 0;
      if (data_now)
        s_axil_wvalid = 0;
      if (wait_cycles == 3 && order == 1 && !address_done)
        s_axil_awvalid = 1;
      if (wait_cycles == 3 && order == 2 && !data_done)
        s_axil_wvalid = 1;
    end
    cfg_tick();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    while (!(s_axil_bvalid === 1'b1 && s_axil_bready)) begin
      if (++wait_cycles > 400) begin
        error($sformatf("no write response from %03h", addr));
        return;
      end
      cfg_tick();
    end
    resp = s_axil_bresp;
    response_cycle = cycle + 1;
    if (clear && resp === OKAY)
      scoreboard.end_clear(requested - reset_reach, response_cycle);
  endtask

  // with `now` set the caller stands at a cfg tick already
  task automatic axil_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
                           input bit now = 0);
    int wait_cycles = 0;
    longint asked;
    bit [3:0] set_at_ask;
    data = 0;
    resp = 2'bxx;
    if (!now)
      cfg_tick();
    asked = cycle + 1;
    set_at_ask = scoreboard.flags_set(asked);
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    while (s_axil_arready !== 1'b1) begin
      if (++wait_cycles > 400) begin
        error($sformatf("read of %03h not taken", addr));
        s_axil_arvalid = 0;
        return;
      end
      cfg_tick();
    end
    read_taken = cycle + 1;
    cfg_tick();
    s_axil_arvalid = 0;
    while (!(s_axil_rvalid === 1'b1 && s_axil_rready)) begin
      if (++wait_cycles > 400) begin
        error($sformatf("no read data from %03h", addr));
        return;
      end
      cfg_tick();
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    response_cycle = cycle + 1;
    if (addr[11:2] == ADDR_STATUS[11:2] && resp === OKAY)
      check_dropped(data[7:4], asked, set_at_ask);
  endtask

  function automatic string flags_text(bit [3:0] known, bit [3:0] value);
    string text = "";
    for (int s = 3; s >= 0; s--)
      text = {text, known[s] ? (value[s] ? "1" : "0") : "x"};
    return text;
  endfunction

  // every STATUS read is held to the drop flags that the model can tell
  function automatic void check_dropped(bit [3:0] flags, longint asked, bit [3:0] set_at_ask);
    bit [3:0] known;
    bit [3:0] value;
    scoreboard.dropped_flags(asked, response_cycle, set_at_ask, known, value);
    dropped_known = known;
    dropped_model = value;
    scoreboard.flags_read(flags, asked, response_cycle);
    status_reads++;
    for (int s = 0; s < 4; s++)
      if (known[s]) begin
        flags_checked++;
        if (value[s])
          flags_set_checked++;
      end
    if (((flags ^ value) & known) != 0)
      error($sformatf("STATUS.DROPPED reads %b where the model gives %s", flags, flags_text(known, value)));
  endfunction

  task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
    bit [1:0] resp;
    axil_write(addr, data, 4'hF, resp);
    if (resp !== OKAY)
      error($sformatf("write %08h to %03h answered %b", data, addr, resp));
  endtask

  task automatic read_ok(input bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== OKAY)
      error($sformatf("read of %03h answered %b", addr, resp));
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    read_ok(addr, data);
    if (data !== value)
      error($sformatf("%s: %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic read_counter(input bit [11:0] addr, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    longint asked = cycle + 1;
    int drops_sm = addr[11:7] == 5'b00010 && addr[4:0] == 5'h10 ? int'(addr[6:5]) : -1;
    if (drops_sm >= 0)
      scoreboard.drops_asked(drops_sm);
    read_ok(addr, low);
    read_ok(addr + 12'h4, high);
    if (high[31:16] != 0)
      error($sformatf("counter %03h high word %08h has bits above 47", addr, high));
    value = longint'({high[15:0], low});
    if (drops_sm >= 0)
      scoreboard.drops_read(drops_sm, value, asked);
  endtask

  // settings that the lanes use are changed with the events held off

  // bench flags change at rising edges, the driver reads them at falling edges
  task automatic pause_events();
    @(posedge core_clk);
    paused = 1;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic resume_events();
    // events taken from the third core cycle after the response see the new setting
    while (cycle < response_cycle + 2)
      @(posedge core_clk);
    paused = 0;
  endtask

  task automatic write_setting(input bit [11:0] addr, input bit [31:0] data);
    bit was_paused = paused;
    if (!was_paused)
      pause_events();
    write_ok(addr, data);
    case (addr)
      ADDR_CTRL: begin
        if (data[1])
          reg_enable = 0;
        else begin
          if (data[0] && !reg_enable)
            scoreboard.add_clear(cycle);
          reg_enable = data[0];
        end
        reg_addr_filter = data[2];
      end
      ADDR_SM_ENABLE: reg_sm_enable = data[3:0];
      ADDR_WARP_MASK_LO: reg_warp_mask[31:0] = data;
      ADDR_WARP_MASK_HI: reg_warp_mask[63:32] = data;
      ADDR_ADDR_LOW_LO: reg_addr_low[31:0] = data;
      ADDR_ADDR_LOW_HI: reg_addr_low[44:32] = data[12:0];
      ADDR_ADDR_HIGH_LO: reg_addr_high[31:0] = data;
      ADDR_ADDR_HIGH_HI: reg_addr_high[44:32] = data[12:0];
      default: ;
    endcase
    if (!was_paused)
      resume_events();
  endtask

  task automatic start_capture();
    write_setting(ADDR_CTRL, {29'd0, reg_addr_filter, 1'b0, 1'b1});
  endtask

  task automatic stop_capture();
    write_setting(ADDR_CTRL, {29'd0, reg_addr_filter, 1'b0, 1'b0});
  endtask

  // waits

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_synced(int limit);
    longint start = cycle;
    bit done = 0;
    while (!done) begin
      @(posedge core_clk);
      done = 1;
      for (int s = 0; s < 4; s++)
        for (int w = gen_first_warp[s]; w < gen_first_warp[s] + gen_warps[s]; w++)
          if (reg_sm_enable[s] && reg_warp_mask[w] && !scoreboard.warps_synced(s, w, 1))
            done = 0;
      if (cycle - start > limit) begin
        error($sformatf("warps not synced %0d cycles after the start", limit));
        return;
      end
    end
  endtask

  // no events, stream drained, every owed packet checked
  task automatic drain(input string label);
    bit was_paused = paused;
    ready_mode_e saved_ready = ready_mode;
    if (!was_paused)
      pause_events();
    ready_mode = READY_HIGH;
    last_beat_cycle = cycle;
    while (cycle - last_beat_cycle < 200)
      @(posedge core_clk);
    scoreboard.drain();
    if (scoreboard.decoder.in_packet())
      error($sformatf("%s: stream stops inside a packet", label));
    ready_mode = saved_ready;
    if (!was_paused)
      @(posedge core_clk) paused = 0;
  endtask

  // counters against what the bench counted since the last clear
  longint base_events [4];
  longint base_packets [4];
  longint base_drops [4];
  longint base_lost_low [4];
  longint base_lost_high [4];
  longint base_lost_full [4];
  longint base_lost_delta [4];
  longint base_lost_marked [4];
  longint base_beats = 0;

  task automatic set_counter_base();
    for (int s = 0; s < 4; s++) begin
      base_events[s] = events_recorded[s];
      base_packets[s] = scoreboard.packets[s];
      base_drops[s] = scoreboard.marker_drops[s];
      base_lost_low[s] = scoreboard.lost_low[s];
      base_lost_high[s] = scoreboard.lost_packets[s];
      base_lost_full[s] = scoreboard.lost_full_high[s];
      base_lost_delta[s] = scoreboard.lost_delta_sure[s];
      base_lost_marked[s] = scoreboard.lost_marked_high[s];
    end
    base_beats = scoreboard.decoder.beats;
  endtask

  // Drops are held to the packets that the stream lacks. A refused full
  // packet is a drop without a marker, so only the drops beyond the markers
  // may be full packets, and the markers count no full packet of an event
  // unless the link was down. Packets and beats that a reset discards were
  // counted and are no drops, so across a reset the drops are only bounded
  // from above.
  task automatic check_drops(input string label, input int s, input longint drops, input bit all);
    longint markers = scoreboard.marker_drops[s] - base_drops[s];
    longint low = scoreboard.lost_low[s] - base_lost_low[s];
    longint high = scoreboard.lost_packets[s] - base_lost_high[s];
    longint full = scoreboard.lost_full_high[s] - base_lost_full[s];
    longint delta = scoreboard.lost_delta_sure[s] - base_lost_delta[s];
    longint marked = scoreboard.lost_marked_high[s] - base_lost_marked[s];
    if (markers > drops)
      error($sformatf("%s: SM%0d markers count %0d, SM%0d_DROPS only %0d", label, s, markers, s, drops));
    if (drops - markers > full)
      error($sformatf("%s: SM%0d_DROPS %0d against markers of %0d, but at most %0d lost packets were full",
                      label, s, drops, markers, full));
    if (markers < delta)
      error($sformatf("%s: SM%0d markers count %0d, but %0d delta or atom packets were dropped", label, s, markers, delta));
    if (markers > marked)
      error($sformatf("%s: SM%0d markers count %0d, but at most %0d lost packets were not refused full packets",
                      label, s, markers, marked));
    if (drops > high || (all && drops < low))
      error($sformatf("%s: SM%0d_DROPS %0d, stream lacks %0d to %0d packets", label, s, drops, low, high));
  endtask

  task automatic check_counters(input string label, input bit all = 1);
    longint value;
    bit [31:0] status;
    for (int s = 0; s < 4; s++) begin
      read_counter(12'h100 + 12'(32 * s), value);
      if (value != events_recorded[s] - base_events[s])
        error($sformatf("%s: SM%0d_EVENTS %0d, bench took %0d", label, s, value, events_recorded[s] - base_events[s]));
      read_counter(12'h110 + 12'(32 * s), value);
      check_drops(label, s, value, all);
      if (!all)
        continue;
      read_counter(12'h108 + 12'(32 * s), value);
      if (value != scoreboard.packets[s] - base_packets[s])
        error($sformatf("%s: SM%0d_PACKETS %0d, stream held %0d", label, s, value, scoreboard.packets[s] - base_packets[s]));
    end
    read_ok(ADDR_STATUS, status);
    if (!all)
      return;
    read_counter(ADDR_BEATS_LO, value);
    if (value != scoreboard.decoder.beats - base_beats)
      error($sformatf("%s: BEATS %0d, stream held %0d", label, value, scoreboard.decoder.beats - base_beats));
  endtask

  task automatic read_drops(output longint total);
    longint value;
    total = 0;
    for (int s = 0; s < 4; s++) begin
      read_counter(12'h110 + 12'(32 * s), value);
      total += value;
    end
  endtask

  // resets

  // a core reset clears every counter, so the model knows no flag until it ends
  task automatic core_reset_on();
    core_rst_n = 0;
    reset_fell = cycle;
    scoreboard.begin_clear(OPEN_REGION);
  endtask

  task automatic core_reset_off();
    core_rst_n = 1;
    reset_rose = cycle;
    scoreboard.end_clear(cycle + 1, cycle + 1);
  endtask

  task automatic reset_all();
    core_rst_n = 0;
    cfg_rst_n = 0;
    trace_rst_n = 0;
    clocks_running = 1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk) core_reset_off();
    @(negedge cfg_clk) cfg_rst_n = 1;
    @(negedge trace_bench_clk) trace_rst_n = 1;
    resets_applied = 1;
    scoreboard.expect_sync = 1;
    scoreboard.sync_interval = 4096;
    wait_link_up(2000);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_link_up(int limit);
    bit [31:0] status;
    longint start = cycle;
    do begin
      read_ok(ADDR_STATUS, status);
      if (cycle - start > limit) begin
        error("STATUS.LINK_UP stays low");
        return;
      end
    end while (!status[3]);
  endtask

  // drop flags

  // a STATUS read where the run has made every flag known
  task automatic expect_dropped(input bit [3:0] flags, input string label);
    bit [31:0] data;
    dropped_known = 0;
    read_ok(ADDR_STATUS, data);
    if (dropped_known != 4'hF || dropped_model != flags)
      error($sformatf("%s: the model gives %s for STATUS.DROPPED, where the run meant %b", label,
                      flags_text(dropped_known, dropped_model), flags));
  endtask

  // the SMs in `sms` send at full rate into a stalled stream until they drop,
  // the others stay idle
  task automatic drops_on(input bit [3:0] sms, input string label);
    longint settled;
    for (int s = 0; s < 4; s++)
      gen_rate[s] = sms[s] ? 256 : 0;
    ready_mode = READY_LOW;
    wait_cycles(1000);
    ready_mode = READY_HIGH;
    wait_drops_settle(label, 3000, settled);
  endtask

  // A STATUS read beside a COUNTER_CLEAR write, offered `delay` cfg cycles
  // after the write, or with a negative delay in the cycle that first shows
  // BVALID, with BREADY held low until then. A read whose address is taken at
  // or before the edge that raises BVALID returns the flags from before the
  // clear, a later one the cleared flags.
  task automatic status_beside_clear(input int delay, input bit [3:0] flags_before, input string label);
    int tick = 0;
    int read_tick = -1;
    int bvalid_tick = -1;
    bit read_done = 0;
    bit write_done = 0;
    bit [31:0] data = 0;
    bit [1:0] read_resp = 2'bxx;
    bit [1:0] write_resp = 2'bxx;
    bit [3:0] expected;
    longint requested;

    cfg_tick();
    requested = cycle + 1;
    scoreboard.begin_clear(requested - reset_reach);
    s_axil_awaddr = ADDR_COUNTER_CLEAR;
    s_axil_wdata = 1;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 0;
    s_axil_araddr = ADDR_STATUS;
    s_axil_arvalid = delay == 0;
    while (!(read_done && write_done)) begin
      // handshakes at the coming cfg edge, which is edge number `tick`
      bit aw_now = s_axil_awvalid && s_axil_awready === 1'b1;
      bit w_now = s_axil_wvalid && s_axil_wready === 1'b1;
      bit ar_now = s_axil_arvalid && s_axil_arready === 1'b1;
      bit r_now = read_tick >= 0 && s_axil_rvalid === 1'b1 && s_axil_rready;
      bit b_now = s_axil_bvalid === 1'b1 && s_axil_bready;
      if (ar_now)
        read_tick = tick;
      if (r_now) begin
        data = s_axil_rdata;
        read_resp = s_axil_rresp;
        read_done = 1;
      end
      if (b_now) begin
        write_resp = s_axil_bresp;
        write_done = 1;
        response_cycle = cycle + 1;
      end
      if (tick > 400) begin
        error($sformatf("%s: STATUS read or COUNTER_CLEAR not answered", label));
        break;
      end
      cfg_tick();
      tick++;
      if (aw_now)
        s_axil_awvalid = 0;
      if (w_now)
        s_axil_wvalid = 0;
      if (ar_now)
        s_axil_arvalid = 0;
      if (tick == delay)
        s_axil_arvalid = 1;
      if (bvalid_tick < 0 && s_axil_bvalid === 1'b1) begin
        bvalid_tick = tick - 1;
        s_axil_bready = 1;
        if (delay < 0)
          s_axil_arvalid = 1;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 1;
    if (!(read_done && write_done))
      return;
    if (write_resp !== OKAY || read_resp !== OKAY)
      error($sformatf("%s: COUNTER_CLEAR answered %b, STATUS %b", label, write_resp, read_resp));
    scoreboard.end_clear(requested - reset_reach, response_cycle);

    // BVALID follows the write by a cycle or more
    if ((delay == 0 && read_tick > bvalid_tick) || (delay < 0 && read_tick <= bvalid_tick))
      error($sformatf("%s: the read was taken at edge %0d and BVALID rose at edge %0d", label, read_tick, bvalid_tick));
    expected = read_tick <= bvalid_tick ? flags_before : 4'b0000;
    if (data[7:4] !== expected)
      error($sformatf("STATUS.DROPPED reads %b for a read taken %s the clear's BVALID edge, expected %b (%s)", data[7:4],
                      read_tick <= bvalid_tick ? "at or before" : "after", expected, label));
  endtask

  // runs

  task automatic warm_up();
    int saved [4];
    for (int s = 0; s < 4; s++) begin
      saved[s] = gen_rate[s];
      gen_rate[s] = gen_warps[s] > 0 ? 32 : 0;
    end
    wait_synced(20000);
    for (int s = 0; s < 4; s++)
      gen_rate[s] = saved[s];
  endtask

  task automatic run_workload();
    longint drops_start;
    longint drops_stop;
    longint window_length;
    bit [31:0] status;
    real bits_mean;
    real events_rate;
    real beat_rate;

    // the window runs at the smallest interval that the rated load allows, set
    // ahead of the capture start so that every interval is a whole one
    write_ok(ADDR_SYNC_INTERVAL, window_interval);
    scoreboard.sync_interval = window_interval;

    // Every warp of every SM returns once in each round of 64 cycles, so a
    // timestamp tick every 12 cycles keeps most deltas to one nibble and the
    // packets at 22 to 24 bits.
    for (int s = 0; s < 4; s++)
      gen_warps[s] = 64;
    ts_period = 12;
    gen_small = 72;
    gen_far = 31;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 256;
    wait_cycles(300);
    read_drops(drops_start);

    // Long enough for window_syncs + 1 intervals at 22 bits per packet, the
    // shortest mean allowed, since longer packets fill an interval sooner.
    window_length = longint'(window_syncs + 1) * (window_interval + 1) * 128 / 88;
    @(posedge core_clk);
    window_start = cycle + 2;
    window_stop = window_start + window_length;
    scoreboard.window_start = window_start;
    scoreboard.window_stop = window_stop;
    while (cycle < window_stop) begin
      read_ok(ADDR_STATUS, status);
      wait_cycles(250);
    end
    wait_cycles(100);
    read_drops(drops_stop);

    // overload with mask changes on every event
    gen_mask_change = 256;
    gen_mask_nibbles = 8;
    gen_small = 0;
    gen_far = 4000;
    wait_cycles(400);
    @(posedge trace_bench_clk) beat_window = 1;
    wait_cycles(1500);
    @(posedge trace_bench_clk) beat_window = 0;
    gen_mask_change = 0;
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("workload");
    check_counters("workload");

    events_rate = real'(window_events) / real'(window_stop - window_start);
    bits_mean = scoreboard.window_packets > 0 ? real'(scoreboard.window_bits) / real'(scoreboard.window_packets) : 0.0;
    beat_rate = beat_window_cycles > 0 ? real'(beat_window_beats) / real'(beat_window_cycles) : 0.0;
    $display("FIGURE events_per_cycle %0.3f", events_rate);
    $display("FIGURE dropped_packets %0d", (drops_stop - drops_start) + scoreboard.window_lost);
    $display("FIGURE packet_bits_mean %0.2f", bits_mean);
    $display("FIGURE trace_beats_per_cycle %0.3f", beat_rate);
    $display("FIGURE window_sync_beats %0d", scoreboard.window_sync_beats);
    $display("FIGURE cycles %0d", cycle);
    $display("sustained window: %0d cycles from cycle %0d, sync interval %0d, %0d packets, %0d sync beats, %0d markers",
             window_stop - window_start, window_start, window_interval, scoreboard.window_packets,
             scoreboard.window_sync_beats, scoreboard.window_markers);
    if (events_rate < 4.0)
      error($sformatf("%0.3f events per cycle in the sustained window", events_rate));
    if (drops_stop != drops_start || scoreboard.window_lost != 0 || scoreboard.window_markers != 0)
      error($sformatf("%0d drops, %0d packets lost and %0d markers in the sustained window",
                      drops_stop - drops_start, scoreboard.window_lost, scoreboard.window_markers));
    if (bits_mean < 22.0 || bits_mean > 24.0)
      error($sformatf("packets average %0.2f bits in the sustained window", bits_mean));
    if (scoreboard.window_sync_beats < window_syncs)
      error($sformatf("%0d sync beats in the sustained window, where %0d were planned",
                      scoreboard.window_sync_beats, window_syncs));
    if (beat_rate < 1.0)
      error($sformatf("%0.3f beats per trace cycle under overload", beat_rate));
    if (scoreboard.window_packets == 0)
      error("no packet decoded in the sustained window");
  endtask

  task automatic run_reset_core();
    bit [127:0] offered;
    bit offered_valid;
    longint drops_before;
    longint drops_after;
    bit [31:0] status;
    bit [1:0] resp;

    ts_period = 5;
    gen_direct = 40;
    gen_mask_change = 8;
    start_capture();
    resume_events();
    warm_up();

    // Flags of SM1 and SM2 set, for the core reset to clear. The counters are
    // cleared first, because a full packet of the warm-up may have been
    // refused on any SM.
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("warm-up");
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    drops_on(4'b0110, "drops on SM1 and SM2");
    expect_dropped(4'b0110, "before the core reset");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 200;
    wait_cycles(300);

    // offered beat held across the reset
    ready_mode = READY_LOW;
    wait_cycles(60);
    @(negedge core_clk);
    offered_valid = m_axis_tvalid === 1'b1;
    offered = m_axis_tdata;
    if (!offered_valid)
      error("no beat offered before the core reset");
    core_reset_on();
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    sync_after_offered = 1;
    wait_cycles(12);

    // released just before a cfg edge, which takes a STATUS read in the first
    // cycle after the reset
    cfg_tick();
    core_reset_off();
    axil_read(ADDR_STATUS, status, resp, 1);
    if (resp !== OKAY || status[7:4] !== 4'b0000)
      error($sformatf("STATUS.DROPPED reads %b in the first cycle after a core reset, answered %b", status[7:4], resp));
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    $display("core reset from cycle %0d, link up by cycle %0d", scoreboard.regions[$].start + reset_reach, cycle);
    wait_cycles(40);
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== offered)
      error("offered beat lost or changed over the core reset");
    ready_mode = READY_HIGH;
    wait_cycles(3000);
    pause_events();
    drain("after core reset");
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    expect_dropped(4'b0000, "after COUNTER_CLEAR");

    // the window after the resync must be free of drops
    read_drops(drops_before);
    @(posedge core_clk) paused = 0;
    wait_cycles(2000);
    read_drops(drops_after);
    if (drops_after != drops_before)
      error($sformatf("%0d drops after the resync from a core reset", drops_after - drops_before));
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("end");
    check_counters("end");
  endtask

  // Core resets of 3 to 12 cycles while every SM offers an event in every
  // cycle. The event taken in the first cycle after each reset counts like
  // every later one, so the counters must match the handshakes at the ports.
  task automatic run_reset_core_first();
    int lengths [$];

    // no periodic sync beat, so the last sync beat is the reset's own
    write_ok(ADDR_SYNC_INTERVAL, 0);
    scoreboard.sync_interval = 0;
    ts_period = 5;
    gen_direct = 0;
    gen_mask_change = 0;
    start_capture();
    resume_events();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 256;
    wait_cycles(300);

    // the shortest and the longest reset, then lengths from the seed
    lengths = '{3, 12};
    repeat (3)
      lengths.push_back(rng.range(3, 12));
    foreach (lengths[i]) begin
      wait_cycles(rng.range(40, 160));
      first_cycle_reset($sformatf("core reset %0d of %0d cycles", i + 1, lengths[i]), lengths[i]);
    end
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("end");
  endtask

  task automatic first_cycle_reset(input string label, input int length);
    longint events;
    longint packets;
    longint drops;
    longint decoded;
    bit [31:0] status = 0;
    bit [31:0] status_after;
    bit [1:0] resp = 2'bxx;
    longint status_taken = -1;
    longint status_answered = -1;

    // a long reset also takes a STATUS read, which must show the capture stopped
    @(negedge core_clk) core_reset_on();
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    fork
      begin
        repeat (length) @(negedge core_clk);
        core_reset_off();
      end
      if (length >= 10) begin
        do
          cfg_tick();
        while (cycle < reset_fell + 2);
        axil_read(ADDR_STATUS, status, resp, 1);
        status_taken = read_taken;
        status_answered = response_cycle;
      end
    join
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    read_ok(ADDR_STATUS, status_after);
    if (status_after[0] !== 1'b1)
      error($sformatf("%s: STATUS.CAPTURING reads 0 after the reset with ENABLE set", label));
    wait_cycles(200);
    pause_events();
    drain(label);

    // ready follows the reset pin through the synchronizer, the same delay at both edges
    for (int s = 0; s < 4; s++) begin
      if (ready_fell[s] <= reset_fell || ready_rose[s] <= reset_rose) begin
        error($sformatf("%s: sm%0d_ev_ready did not fall and rise with core_rst_n", label, s));
        continue;
      end
      if (ready_rose[s] - ready_fell[s] != length || ready_fell[s] - reset_fell > 3)
        error($sformatf("%s: sm%0d_ev_ready low for %0d cycles from %0d cycles after core_rst_n fell",
                        label, s, ready_rose[s] - ready_fell[s], ready_fell[s] - reset_fell));
      if (first_taken[s] != ready_rose[s] + 1)
        error($sformatf("%s: SM%0d offered no event in the first cycle after the reset", label, s));
    end

    // the read data is loaded at an edge from the one that takes the address
    // to the one before the response, all while ready is low
    if (length >= 10) begin
      if (status_taken <= ready_fell[0] || status_answered - 1 > ready_rose[0])
        error($sformatf("%s: STATUS read from cycle %0d to %0d, not within the reset seen at the port from %0d to %0d",
                        label, status_taken, status_answered, ready_fell[0], ready_rose[0]));
      else if (resp !== OKAY || status[0] !== 1'b0)
        error($sformatf("%s: STATUS reads %08h during the reset, answered %b, where CAPTURING must read 0",
                        label, status, resp));
    end

    // the reset cleared every counter, and each event taken sends one packet
    for (int s = 0; s < 4; s++) begin
      read_counter(12'h100 + 12'(32 * s), events);
      read_counter(12'h108 + 12'(32 * s), packets);
      read_counter(12'h110 + 12'(32 * s), drops);
      decoded = scoreboard.packets[s] - scoreboard.packets_at_sync[s];
      if (events != port_taken[s])
        error($sformatf("%s: SM%0d_EVENTS %0d, the port took %0d events from the first cycle after the reset",
                        label, s, events, port_taken[s]));
      if (packets + drops != port_taken[s])
        error($sformatf("%s: SM%0d_PACKETS %0d and SM%0d_DROPS %0d make %0d, for %0d events taken that send a packet each",
                        label, s, packets, s, drops, packets + drops, port_taken[s]));
      if (packets != decoded)
        error($sformatf("%s: SM%0d_PACKETS %0d, the stream held %0d after the reset's sync beat",
                        label, s, packets, decoded));
    end
    @(posedge core_clk) paused = 0;
  endtask

  task automatic run_reset_trace();
    longint drops_before;
    longint drops_after;

    ts_period = 5;
    gen_direct = 40;
    gen_mask_change = 8;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 200;
    wait_cycles(300);

    ready_mode = READY_LOW;
    wait_cycles(60);
    @(negedge trace_bench_clk) trace_rst_n = 0;
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    scoreboard.expect_sync = 1;
    repeat (12) @(negedge trace_bench_clk);
    trace_rst_n = 1;
    ready_mode = READY_HIGH;
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    $display("trace reset from cycle %0d, link up by cycle %0d", scoreboard.regions[$].start + reset_reach, cycle);
    wait_cycles(3000);
    pause_events();
    drain("after trace reset");
    check_counters("after trace reset", 0);
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();

    read_drops(drops_before);
    @(posedge core_clk) paused = 0;
    wait_cycles(2000);
    read_drops(drops_after);
    if (drops_after != drops_before)
      error($sformatf("%0d drops after the resync from a trace reset", drops_after - drops_before));
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("end");
    check_counters("end");
    status_in_drop_cycle();
    link_down_drops();
  endtask

  // One trial for a STATUS read in the cycle of a drop. The counters are
  // cleared, and one event per SM is taken `delay` cycles after the trial's
  // start, while the read's address is taken at the seventh cfg edge. Gives
  // the read data and the event's cycle less the read's.
  task automatic drop_trial(input int delay, input bit [11:0] addr, output bit [31:0] data, output longint offset);
    step_t st = idle_step();
    write_ok(ADDR_COUNTER_CLEAR, 1);
    wait_cycles(4);
    cfg_tick();
    @(posedge core_clk);
    plan_idle(delay);
    for (int s = 0; s < 4; s++)
      st.ev[s] = make_indirect(s, 0, 8);
    plan.push_back(st);
    repeat (6) cfg_tick();
    read_ok(addr, data);
    wait_plan();
    offset = last_taken[0] - read_taken;
  endtask

  // While the link is down, every packet is dropped a fixed number of cycles
  // after its event. The event is moved one cycle later in each round, so
  // that one round puts the drop on the edge that loads the read data. Each
  // round reads STATUS and each SMn_DROPS_LO in trials of their own, and
  // DROPPED must agree with the counter read at the same distance.
  task automatic status_in_drop_cycle();
    bit [31:0] data;
    bit [3:0] previous = 4'hF;
    bit [3:0] seen_set = 0;
    bit [3:0] seen_clear = 0;

    @(negedge trace_bench_clk) trace_rst_n = 0;
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    scoreboard.expect_sync = 1;
    do
      read_ok(ADDR_STATUS, data);
    while (data[3] && cycle < scoreboard.regions[$].start + 200);
    if (data[3])
      error("STATUS.LINK_UP stays set in trace reset");
    @(posedge core_clk) paused = 0;

    for (int delay = 0; delay < 20; delay++) begin
      longint offset;
      longint counter_offset;
      bit [3:0] flags;
      bit [3:0] counted;
      drop_trial(delay, ADDR_STATUS, data, offset);
      flags = data[7:4];
      wait_cycles(20);
      read_ok(ADDR_STATUS, data);
      if (data[7:4] !== 4'hF)
        error($sformatf("STATUS.DROPPED reads %b in the read after a drop on every SM", data[7:4]));
      for (int s = 0; s < 4; s++) begin
        drop_trial(delay, 12'h110 + 12'(32 * s), data, counter_offset);
        counted[s] = data != 0;
        if (counter_offset != offset)
          error($sformatf("drop trial %0d: the event came %0d cycles after the STATUS read, %0d after the SM%0d_DROPS_LO read",
                          delay, offset, counter_offset, s));
      end
      if (flags !== counted)
        error($sformatf("STATUS.DROPPED reads %b with the drops' events %0d cycles after the read, SMn_DROPS_LO reads non-zero for %b",
                        flags, offset, counted));
      if ((flags & ~previous) != 0)
        error($sformatf("STATUS.DROPPED reads %b with the drops' events %0d cycles after the read, %b a cycle earlier",
                        flags, offset, previous));
      if (flags == 0 && previous == 4'hF)
        $display("drop counted at the edge that loads the STATUS read data: event %0d cycles after the read's address", offset);
      seen_set |= flags;
      seen_clear |= ~flags;
      previous = flags;
    end
    if (seen_set != 4'hF || seen_clear != 4'hF)
      error($sformatf("drop trials never crossed the drop's cycle: flags seen set %b, seen clear %b", seen_set, seen_clear));

    // the reset was held far longer than a sync beat's cause is kept
    @(negedge trace_bench_clk) trace_rst_n = 1;
    scoreboard.sync_cause_cycle = cycle;
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    drain("drops beside STATUS reads");
  endtask

  // Events while the link is down, with the FIFO empty and every queue free,
  // are dropped and counted, and none of them is a refusal. The markers after
  // the resync must therefore carry every one of them.
  task automatic link_down_drops();
    bit [31:0] status;
    longint drops;
    longint markers;

    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    @(negedge trace_bench_clk) trace_rst_n = 0;
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    scoreboard.expect_sync = 1;
    do
      read_ok(ADDR_STATUS, status);
    while (status[3] && cycle < scoreboard.regions[$].start + 200);
    if (status[3])
      error("STATUS.LINK_UP stays set in trace reset");

    // returns ten cycles apart per warp, so that each one after the first is a full packet
    paused = 1;
    for (int round = 0; round < 4; round++)
      for (int w = 0; w < 2; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++)
          st.ev[s] = make_indirect(s, w, rng.range(4, 24));
        plan.push_back(st);
        plan_idle(4);
      end
    paused = 0;
    wait_plan();
    read_ok(ADDR_STATUS, status);
    if (status[3])
      error("STATUS.LINK_UP set while the trace reset is held");

    @(negedge trace_bench_clk) trace_rst_n = 1;
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    drain("events while the link is down");
    for (int s = 0; s < 4; s++) begin
      read_counter(12'h110 + 12'(32 * s), drops);
      markers = scoreboard.marker_drops[s] - base_drops[s];
      if (drops != 8 || markers != 8)
        error($sformatf("link down: 8 packets of SM%0d sent, SM%0d_DROPS %0d, markers count %0d", s, s, drops, markers));
    end
    check_counters("events while the link is down", 0);

    // a trace reset alone leaves the flags
    @(negedge trace_bench_clk) trace_rst_n = 0;
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    scoreboard.expect_sync = 1;
    repeat (12) @(negedge trace_bench_clk);
    trace_rst_n = 1;
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    expect_dropped(4'b1111, "after a trace reset alone");
  endtask

  task automatic rated_load();
    ts_period = 5;
    gen_small = 72;
    gen_far = 31;
    gen_direct = 0;
    gen_mask_change = 0;
  endtask

  // polls the drop counters until two reads agree
  task automatic wait_drops_settle(input string label, input int limit, output longint settled);
    longint first;
    longint second;
    bit [31:0] status;
    longint start = cycle;
    read_drops(first);
    forever begin
      wait_cycles(200);
      read_drops(second);
      read_ok(ADDR_STATUS, status);
      if (second == first)
        break;
      first = second;
      if (cycle - start > limit) begin
        error($sformatf("%s: still dropping %0d cycles on", label, limit));
        break;
      end
    end
    settled = cycle - start;
    begin
      int unsynced = 0;
      for (int s = 0; s < 4; s++)
        for (int w = gen_first_warp[s]; w < gen_first_warp[s] + gen_warps[s]; w++)
          if (gen_rate[s] > 0 && scoreboard.warp_last_cycle[s][w] < cycle - 1000)
            unsynced++;
      $display("%s: %0d warps without a packet for 1000 cycles, %0d full packets decoded, %0d full and %0d delta packets lost so far",
               label, unsynced, scoreboard.full_packets, scoreboard.lost_full, scoreboard.lost_delta);
    end
  endtask

  task automatic expect_no_drops(input string label, input int length);
    longint first;
    longint second;
    bit [31:0] status;
    read_drops(first);
    repeat (length / 1000) begin
      wait_cycles(1000);
      read_ok(ADDR_STATUS, status);
    end
    read_drops(second);
    if (second != first)
      error($sformatf("%s: %0d drops in a window that must have none", label, second - first));
  endtask

  // beats written and not yet taken, the stream registers included
  task automatic read_fifo_level(output longint level);
    longint written;
    read_counter(ADDR_BEATS_LO, written);
    level = written - (scoreboard.decoder.beats - base_beats);
  endtask

  // One return for each warp with the stream running, checked in the stream.
  // Four full packets take about 4.4 core cycles of the link, so the returns
  // are five cycles apart.
  task automatic sync_warps(input int first, input int count, input string label);
    ready_mode = READY_HIGH;
    for (int w = first; w < first + count; w++) begin
      step_t st = idle_step();
      for (int s = 0; s < 4; s++)
        st.ev[s] = make_indirect(s, w, rng.range(4, 24));
      plan.push_back(st);
      plan_idle(4);
    end
    wait_plan();
    drain(label);
    for (int s = 0; s < 4; s++)
      if (!scoreboard.warps_synced(s, first, count))
        error($sformatf("%s: SM%0d has warps that are not synced", label, s));
  endtask

  // Small returns of synced warps fill the stalled FIFO, eight events per SM
  // between readings so that the level is not overshot by much. Each reading
  // waits for the lanes and the tree to empty and the last beat to be padded.
  task automatic fill_fifo(input int first, input int count, input int target, output longint level);
    int next = 0;
    read_fifo_level(level);
    for (int chunk = 0; chunk < 100 && level < target; chunk++) begin
      for (int k = 0; k < 8; k++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++)
          st.ev[s] = make_indirect(s, first + next, rng.range(1, 3));
        next = (next + 1) % count;
        plan.push_back(st);
      end
      wait_plan();
      wait_cycles(30);
      read_fifo_level(level);
    end
  endtask

  // Drops after a capture start or a stall must stop within this bound, which
  // follows from the warps driven. Full packets are refused while the FIFO
  // holds 64 beats, so it first drains from at most 130 beats (the FIFO and
  // the two stream registers) to 63 at 0.8 beats per core cycle. Each warp
  // driven then needs one full packet of 112 bits, in what the link's 102.4
  // bits per cycle leave beside the deltas of at most 24 bits that each SM
  // driven sends per cycle (6.4 bits with all four SMs, 256 warps in 4,480
  // cycles). A warp's next event comes within two rounds of the generator,
  // and the drop counters are polled every 200 cycles and nine reads of about
  // six cycles, two polls of which must agree.
  function automatic int resync_limit();
    int warps = 0;
    int round = 0;
    int spare_tenths = 1024;
    for (int s = 0; s < 4; s++)
      if (gen_rate[s] > 0) begin
        warps += gen_warps[s];
        spare_tenths -= 240;
        if (2 * gen_warps[s] > round)
          round = 2 * gen_warps[s];
      end
    return ((130 - 63) * 5 + 3) / 4 + warps * 1120 / spare_tenths + round + 2 * (200 + 9 * 6);
  endfunction

  // no drop may follow for this long once drops have stopped
  localparam int QUIET_CYCLES = 10000;

  task automatic run_overflow();
    longint settled;
    longint level;
    longint level_after;
    longint drops_before [4];
    longint markers_before [4];
    longint lost_before [4];

    // a capture at rated load with every warp unsynced
    rated_load();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 256;
    start_capture();
    resume_events();
    wait_drops_settle("capture start at rated load", resync_limit(), settled);
    $display("drops stop %0d cycles after a capture start at rated load, bound %0d", settled, resync_limit());
    expect_no_drops("after the capture start", QUIET_CYCLES);

    // the link stalled for 2 us at full load
    ready_mode = READY_LOW;
    wait_cycles(2000);
    ready_mode = READY_HIGH;
    wait_drops_settle("after a 2 us stall", resync_limit(), settled);
    $display("drops stop %0d cycles after a 2 us stall, bound %0d", settled, resync_limit());
    expect_no_drops("after the stall", QUIET_CYCLES);

    // one SM at one packet per cycle, after a short stall, must not starve its marker
    for (int s = 1; s < 4; s++)
      gen_rate[s] = 0;
    wait_cycles(200);
    ready_mode = READY_LOW;
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_drops_settle("one SM after a short stall", resync_limit(), settled);
    $display("drops stop %0d cycles after a short stall of one SM, bound %0d", settled, resync_limit());
    expect_no_drops("one SM after the short stall", QUIET_CYCLES);

    gen_rate[0] = 0;
    drain("overflow");
    check_counters("overflow");
    for (int s = 0; s < 4; s++)
      if (scoreboard.marker_drops[s] == 0)
        error($sformatf("SM%0d never dropped, so the run did not load it", s));
    expect_dropped(4'b1111, "overflow");

    // COUNTER_CLEAR clears every flag, then SM0 and SM2 alone drop
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    expect_dropped(4'b0000, "after COUNTER_CLEAR");
    drops_on(4'b0101, "drops on SM0 and SM2");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("drops on SM0 and SM2");
    check_counters("drops on SM0 and SM2");
    expect_dropped(4'b0101, "drops on SM0 and SM2");

    // Refused full packets are drops that no marker counts. Warps 32 to 39
    // have never sent, so each of their events needs a full packet, and the
    // stalled FIFO is held above 64 beats by returns of warps 0 to 15. The
    // events are four cycles apart and the queues are empty, so FIFO room is
    // the only reason for a refusal.
    sync_warps(0, 16, "warps synced before the refusals");
    for (int s = 0; s < 4; s++) begin
      markers_before[s] = scoreboard.marker_drops[s];
      lost_before[s] = scoreboard.lost_packets[s];
      read_counter(12'h110 + 12'(32 * s), drops_before[s]);
    end
    ready_mode = READY_LOW;
    fill_fifo(0, 16, 72, level);
    if (level < 68 || level > 110)
      error($sformatf("stalled FIFO holds %0d beats, where 68 to 110 were planned", level));
    for (int k = 0; k < 8; k++) begin
      step_t st = idle_step();
      for (int s = 0; s < 4; s++)
        st.ev[s] = make_indirect(s, 32 + k, 8);
      plan.push_back(st);
      plan_idle(3);
    end
    wait_plan();
    wait_cycles(40);
    read_fifo_level(level_after);
    // one periodic sync beat may fall in this time
    if (level_after > level + 1)
      error($sformatf("stalled FIFO grew from %0d to %0d beats with every full packet refused", level, level_after));
    for (int s = 0; s < 4; s++) begin
      longint drops;
      read_counter(12'h110 + 12'(32 * s), drops);
      if (drops - drops_before[s] != 8)
        error($sformatf("SM%0d_DROPS grew by %0d for 8 refused full packets", s, drops - drops_before[s]));
    end
    expect_dropped(4'b1111, "refused full packets");
    ready_mode = READY_HIGH;
    wait_cycles(300);
    read_fifo_level(level);
    if (level >= 64)
      error($sformatf("FIFO still holds %0d beats before the resync", level));

    // The warps' next events resync them. They are five cycles apart, as in
    // sync_warps, so that no queue is short of room and none is refused.
    for (int k = 0; k < 8; k++) begin
      step_t st = idle_step();
      for (int s = 0; s < 4; s++)
        st.ev[s] = make_indirect(s, 32 + k, 8);
      plan.push_back(st);
      plan_idle(4);
    end
    wait_plan();
    drain("refused full packets");
    for (int s = 0; s < 4; s++) begin
      if (scoreboard.marker_drops[s] != markers_before[s])
        error($sformatf("SM%0d markers count %0d drops for refused full packets", s,
                        scoreboard.marker_drops[s] - markers_before[s]));
      if (scoreboard.lost_packets[s] - lost_before[s] != 8)
        error($sformatf("SM%0d stream lacks %0d packets, where 8 full packets were refused", s,
                        scoreboard.lost_packets[s] - lost_before[s]));
      if (!scoreboard.warps_synced(s, 32, 8))
        error($sformatf("SM%0d warps 32 to 39 not synced after the refusals", s));
    end
    check_counters("refusals");
  endtask

  // A full packet of an event that finds fewer than two free entries in its
  // queue is refused, and no marker counts it. SM3 alternates deltas of
  // synced warps with full packets of unsynced ones while the other SMs send
  // a full packet in every cycle, so its queue fills. Every warp sends once,
  // so that each gap in the stream is one packet and the model knows whether
  // it was a delta or a refused full packet. A third round stalls the stream
  // behind a nearly full FIFO, so that deltas are dropped as well.
  task automatic run_refused_full();
    write_ok(ADDR_SYNC_INTERVAL, 0);
    scoreboard.sync_interval = 0;
    ts_period = 4;
    for (int round = 0; round < 3; round++) begin
      pause_events();
      stop_capture();
      start_capture();
      drain("capture start");
      write_ok(ADDR_COUNTER_CLEAR, 1);
      set_counter_base();
      resume_events();
      if (round < 2)
        refused_full_round(round);
      else
        refused_full_stalled();
    end
  endtask

  longint refusal_drops [4];
  longint refusal_markers [4];
  longint refusal_low [4];
  longint refusal_high [4];
  longint refusal_delta [4];
  longint refusal_full [4];

  task automatic refusal_base();
    for (int s = 0; s < 4; s++) begin
      refusal_markers[s] = scoreboard.marker_drops[s];
      refusal_low[s] = scoreboard.lost_low[s];
      refusal_high[s] = scoreboard.lost_packets[s];
      refusal_delta[s] = scoreboard.lost_delta_sure[s];
      refusal_full[s] = scoreboard.lost_full_high[s];
      read_counter(12'h110 + 12'(32 * s), refusal_drops[s]);
    end
  endtask

  // markers against the dropped deltas and SMn_DROPS against every drop, SM3 first so that its verdict leads
  task automatic check_refusals(input string label, output longint delta_sm3, output longint full_sm3);
    for (int i = 0; i < 4; i++) begin
      int s = (i + 3) % 4;
      longint drops;
      longint markers = scoreboard.marker_drops[s] - refusal_markers[s];
      longint low = scoreboard.lost_low[s] - refusal_low[s];
      longint high = scoreboard.lost_packets[s] - refusal_high[s];
      longint delta = scoreboard.lost_delta_sure[s] - refusal_delta[s];
      longint full = scoreboard.lost_full_high[s] - refusal_full[s];
      read_counter(12'h110 + 12'(32 * s), drops);
      drops -= refusal_drops[s];
      if (low != high)
        error($sformatf("%s: SM%0d lost %0d to %0d packets, where each warp sent once", label, s, low, high));
      if (markers != delta)
        error($sformatf("%s: SM%0d overflow markers carry %0d drops, but %0d delta packets were dropped beside %0d refused full packets",
                        label, s, markers, delta, full));
      if (drops != high)
        error($sformatf("%s: SM%0d_DROPS grew by %0d, but %0d delta and %0d full packets were dropped",
                        label, s, drops, delta, full));
      if (s == 3) begin
        delta_sm3 = delta;
        full_sm3 = full;
        $display("%s: SM3 dropped %0d delta and %0d full packets, markers carry %0d", label, delta, full, markers);
      end
    end
  endtask

  // warps 0 to length - 1 of SM0 to SM2, each in its own random order
  function automatic void shuffled_warps(input int length, output int order [3][$]);
    for (int s = 0; s < 3; s++) begin
      int list [$];
      order[s].delete();
      for (int w = 0; w < length; w++)
        list.push_back(w);
      while (list.size() > 0) begin
        int k = rng.below(list.size());
        order[s].push_back(list[k]);
        list.delete(k);
      end
    end
  endfunction

  task automatic sync_sm3(input int count);
    for (int w = 0; w < count; w++) begin
      step_t st = idle_step();
      st.ev[3] = make_indirect(3, w, rng.range(4, 24));
      plan.push_back(st);
      plan_idle(11);
    end
    wait_plan();
  endtask

  task automatic refused_full_round(input int round);
    string label = $sformatf("refused full packets, round %0d", round + 1);
    int order [3][$];
    longint delta_sm3;
    longint full_sm3;

    // SM3's warps 0 to 31 synced, 12 cycles apart
    sync_sm3(32);
    drain({label, ", warps synced"});
    if (!scoreboard.warps_synced(3, 0, 32))
      error($sformatf("%s: SM3 warps 0 to 31 not synced", label));
    refusal_base();

    // 64 cycles, the first round with a delta of SM3 first, the second with a full packet
    shuffled_warps(64, order);
    for (int k = 0; k < 64; k++) begin
      step_t st = idle_step();
      for (int s = 0; s < 3; s++)
        st.ev[s] = make_indirect(s, order[s][k], rng.range(4, 24));
      st.ev[3] = make_indirect(3, k % 2 == round ? k / 2 : 32 + k / 2, rng.range(4, 24));
      plan.push_back(st);
    end
    wait_plan();
    drain(label);
    check_refusals(label, delta_sm3, full_sm3);
    if (full_sm3 == 0)
      error($sformatf("%s: no full packet of SM3 was refused, so its queue never filled", label));
    check_counters(label);
  endtask

  // The stalled FIFO is filled to about 120 of its 130 beats by returns of
  // warps 56 to 63, and SM3 then sends deltas of warps 0 to 39, each too long
  // to share a queue entry, and full packets of warps 40 to 55. The deltas
  // that find the queue full are dropped and marked, and the full packets are
  // refused for FIFO room or queue room.
  task automatic refused_full_stalled();
    string label = "refused full packets, stalled stream";
    int order [3][$];
    longint level;
    longint delta_sm3;
    longint full_sm3;

    sync_sm3(40);
    sync_warps(56, 8, {label, ", warps synced"});
    if (!scoreboard.warps_synced(3, 0, 40))
      error($sformatf("%s: SM3 warps 0 to 39 not synced", label));
    refusal_base();
    ready_mode = READY_LOW;
    fill_fifo(56, 8, 120, level);
    if (level < 116 || level > 128)
      error($sformatf("%s: stalled FIFO holds %0d beats, where about 120 were planned", label, level));

    // five deltas of 25 nibbles or more and two full packets in every seven cycles
    shuffled_warps(56, order);
    for (int k = 0; k < 56; k++) begin
      step_t st = idle_step();
      int group = k / 7;
      int place = k % 7;
      for (int s = 0; s < 3; s++)
        st.ev[s] = make_indirect(s, order[s][k], rng.range(4, 24));
      if (place < 5) begin
        int w = 5 * group + place;
        cur_mask[3][w] = cur_mask[3][w] ^ 32'hF000_0000;
        st.ev[3] = make_indirect(3, w, -(1 << 30) - rng.below(1 << 20));
      end else begin
        st.ev[3] = make_indirect(3, 40 + 2 * group + place - 5, rng.range(4, 24));
      end
      plan.push_back(st);
    end
    wait_plan();
    wait_cycles(20);
    drain(label);
    check_refusals(label, delta_sm3, full_sm3);
    if (delta_sm3 == 0 || full_sm3 == 0)
      error($sformatf("%s: SM3 dropped %0d deltas and %0d full packets, so its queue never filled", label,
                      delta_sm3, full_sm3));
    check_counters(label);
  endtask

  task automatic run_stalls();
    write_ok(ADDR_SYNC_INTERVAL, 16);
    expect_read(ADDR_SYNC_INTERVAL, 16, "sync interval");
    scoreboard.sync_interval = 16;
    ts_period = 3;
    gen_direct = 64;
    gen_mask_change = 24;
    gen_small = 96;
    gen_far = 200;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 160;
    ready_mode = READY_RANDOM;
    ready_chance = 170;
    wait_cycles(3000);
    ready_chance = 40;
    wait_cycles(1000);
    ready_chance = 230;
    wait_cycles(2000);
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("stalls");
    check_counters("stalls");
    scan_shift_stream();
  endtask

  // In scan shift every flop runs on scan_clk, and the chains exist only in
  // the layout, so the RTL shifts nothing out. The stream still moves on
  // scan_clk alone, which shows that the trace flops take that clock. This
  // ends the run, because the domains leave it out of step.
  task automatic scan_shift_stream();
    bit [127:0] offered;
    int moves = 0;

    ready_mode = READY_LOW;
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 128;
    wait_cycles(200);
    pause_events();
    wait_cycles(20);
    if (m_axis_tvalid !== 1'b1) begin
      error("no beat offered before scan shift");
      return;
    end
    offered = m_axis_tdata;

    // functional clocks stop low, then the muxes switch to scan_clk
    clocks_held = 1;
    #(period_ns * 4.0);
    scan_mode = 1;
    scan_en = 1;
    #(period_ns * 4.0);
    m_axis_tready = 1;
    repeat (20) begin
      #5.0 scan_clk = 1;
      #5.0 scan_clk = 0;
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== offered)
        moves++;
    end
    $display("scan shift: stream changed after %0d of 20 scan_clk edges", moves);
    if (moves == 0)
      error("offered beat not taken in 20 scan_clk cycles of scan shift");
  endtask

  // planned steps move the timestamp by less than half its range

  bit [19:0] plan_ts = 0;

  task automatic plan_idle(input int count);
    repeat (count)
      plan.push_back(idle_step());
  endtask

  task automatic plan_ts_to(input bit [19:0] target);
    while (plan_ts != target) begin
      step_t st = idle_step();
      bit [19:0] gap = target - plan_ts;
      st.set_ts = 1;
      st.ts = gap > 20'h4_0000 ? plan_ts + 20'h4_0000 : target;
      plan_ts = st.ts;
      plan.push_back(st);
    end
  endtask

  task automatic plan_event(input int s, input sm_event_t ev);
    step_t st = idle_step();
    st.set_ts = ts_period == 0;
    st.ts = plan_ts;
    st.ev[s] = ev;
    plan.push_back(st);
  endtask

  task automatic wait_plan();
    while (plan.size() > 0)
      @(posedge core_clk);
    wait_cycles(4);
  endtask

  // cfg reset alone

  task automatic run_reset_cfg();
    bit [31:0] data;
    bit [1:0] resp;
    longint events_before;

    write_setting(ADDR_WARP_MASK_LO, 32'hFFFF_FFFE);
    write_setting(ADDR_ADDR_HIGH_HI, 32'h0000_1FFE);
    ts_period = 5;
    gen_direct = 40;
    gen_mask_change = 8;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 200;
    wait_cycles(500);

    // One clear is written ahead of the cfg reset, so that the reset returns
    // COUNTER_CLEAR's write history. The counters must count on across it.
    pause_events();
    drain("before the cfg reset");
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    expect_dropped(4'b0000, "after COUNTER_CLEAR");
    wait_cycles(8);
    paused = 0;

    // flags of SM0 and SM3 set, for the cfg reset to leave
    drops_on(4'b1001, "drops on SM0 and SM3");
    gen_rate[0] = 200;
    gen_rate[3] = 200;
    wait_cycles(300);

    // the capture stops when the reset lands, so events are held off around it
    pause_events();
    expect_dropped(4'b1001, "before the cfg reset");
    @(negedge cfg_clk) cfg_rst_n = 0;
    repeat (6) @(posedge cfg_clk);
    fork
      begin
        repeat (2) @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
      axil_read(ADDR_WARP_MASK_LO, data, resp);
    join
    if (resp !== OKAY || data !== 32'hFFFF_FFFF)
      error($sformatf("first read after the cfg reset: %08h, %b", data, resp));
    expect_dropped(4'b1001, "after the cfg reset");
    reg_enable = 0;
    reg_addr_filter = 0;
    reg_sm_enable = 4'hF;
    reg_warp_mask = '1;
    reg_addr_low = 0;
    reg_addr_high = '1;
    drain("over the cfg reset");
    check_counters("over the cfg reset");

    // a clear after the reset still acts
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    check_counters("clear after the cfg reset");
    expect_dropped(4'b0000, "COUNTER_CLEAR after the cfg reset");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 200;
    wait_cycles(4);
    paused = 0;

    expect_read(ADDR_CTRL, 0, "CTRL after the cfg reset");
    expect_read(ADDR_SM_ENABLE, 32'hF, "SM_ENABLE after the cfg reset");
    expect_read(ADDR_WARP_MASK_HI, 32'hFFFF_FFFF, "WARP_MASK_HI after the cfg reset");
    expect_read(ADDR_ADDR_LOW_LO, 0, "ADDR_LOW_LO after the cfg reset");
    expect_read(ADDR_ADDR_LOW_HI, 0, "ADDR_LOW_HI after the cfg reset");
    expect_read(ADDR_ADDR_HIGH_LO, 32'hFFFF_FFFF, "ADDR_HIGH_LO after the cfg reset");
    expect_read(ADDR_ADDR_HIGH_HI, 32'h1FFF, "ADDR_HIGH_HI after the cfg reset");
    expect_read(ADDR_SYNC_INTERVAL, 32'h1000, "SYNC_INTERVAL after the cfg reset");
    read_ok(ADDR_STATUS, data);
    if (data[0])
      error("STATUS.CAPTURING still set after the cfg reset");

    // events of the stopped capture are neither traced nor counted
    wait_cycles(300);
    drain("after cfg reset");
    check_counters("after cfg reset");

    start_capture();
    resume_events();
    wait_cycles(2000);
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("end");
    check_counters("end");
    if (events_rejected == 0)
      error("no event was offered to the stopped capture");
  endtask

  // flush

  task automatic poll_flush_done(input int limit, output longint done_cycle);
    bit [31:0] status;
    longint start = cycle;
    done_cycle = -1;
    forever begin
      read_ok(ADDR_STATUS, status);
      if (status[2]) begin
        if (status[1] || status[0])
          error($sformatf("STATUS %h with FLUSH_DONE", status));
        done_cycle = cycle;
        return;
      end
      if (cycle - start > limit) begin
        error($sformatf("FLUSH_DONE not set %0d cycles after the flush", limit));
        return;
      end
    end
  endtask

  task automatic flush_now();
    bit [19:0] ts_low = ts_value;
    longint rotation_at = rotation;
    write_setting(ADDR_CTRL, {29'd0, reg_addr_filter, 2'b10});
    scoreboard.add_flush(cycle, ts_low, rotation_at);
  endtask

  // about 235 cycles at a queue depth of 2, the smallest accepted and the
  // slowest, with a third more for the status polling
  localparam int FLUSH_LIMIT = 315;

  // Packets that the queues and the tree can hold at a queue depth of 8, the
  // deepest accepted: 32 entries of 40 nibbles, a group of 80 nibbles in each
  // node and 191 nibbles in the root, 1,631 nibbles or 51 beats. A stalled
  // FIFO filled to 110 beats leaves less room than 80 beats of walk packets
  // need beside them.
  localparam int WALK_HELD_BEATS = 51;
  localparam int WALK_HELD_FILL = 110;

  // a few beats short of the 130 that the FIFO and the stream registers hold
  localparam int AGED_WALK_FILL = 120;

  task automatic run_flush();
    longint done_cycle;
    longint flush_cycle;
    longint beats_at_done;
    longint drops_first;
    longint drops_second;
    longint level;
    longint walks_before;
    longint fulls_before;
    bit [31:0] data;

    for (int s = 0; s < 4; s++)
      gen_warps[s] = 32;
    ts_period = 4;
    gen_direct = 128;
    gen_mask_change = 8;
    start_capture();
    resume_events();
    warm_up();

    // flush while all four SMs send at full rate
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 256;
    wait_cycles(400);
    flush_now();
    read_ok(ADDR_STATUS, data);
    if (data[0])
      error("STATUS.CAPTURING set after a flush");
    poll_flush_done(3000, done_cycle);
    wait_cycles(200);
    drain("flush at full rate");

    // nothing pending
    flush_now();
    poll_flush_done(3000, done_cycle);
    drain("empty flush");

    // a capture start during the walk takes effect when the walk ends
    start_capture();
    resume_events();
    wait_cycles(400);
    pause_events();
    flush_now();
    write_ok(ADDR_CTRL, {29'd0, reg_addr_filter, 2'b01});
    expect_read(ADDR_CTRL, 1, "CTRL right after a capture start during a flush");
    do
      read_ok(ADDR_STATUS, data);
    while (!data[0] && cycle < done_cycle + 20000);
    if (!data[0])
      error("capture did not start after the walk");
    reg_enable = 1;
    scoreboard.add_clear(cycle);
    paused = 0;
    wait_cycles(600);

    // every warp of every SM with 15 pending atoms, the stream stalled
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("capture start during a flush");
    for (int s = 0; s < 4; s++) begin
      gen_warps[s] = 64;
      gen_rate[s] = 32;
      warp_order[s].delete();
    end
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("64 warps synced");

    // flush time with two atoms pending in every warp and the stream running
    for (int round = 0; round < 2; round++)
      for (int w = 0; w < 64; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++)
          st.ev[s] = make_direct(s, (w + 16 * s) % 64, round == 0);
        plan.push_back(st);
      end
    wait_plan();
    flush_now();
    flush_cycle = response_cycle;
    poll_flush_done(3000, done_cycle);
    $display("FIGURE flush_cycles %0d", done_cycle - flush_cycle);
    if (done_cycle - flush_cycle > FLUSH_LIMIT)
      error($sformatf("flush of 256 warps with atoms took %0d cycles", done_cycle - flush_cycle));
    drain("flush of two atoms per warp");
    start_capture();
    resume_events();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 32;
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("64 warps synced again");

    // Every warp is synced first with the stream running, because a full
    // packet is refused while the FIFO holds 64 beats. The stalled FIFO is
    // then filled and every warp given 15 atoms. The walk's 256 atom packets
    // of at least 40 bits (80 beats) must not fit behind the fill in the 128
    // FIFO entries, the 2 stream registers and what the queues and the tree
    // hold at a queue depth of 8 (WALK_HELD_BEATS).
    sync_warps(0, 64, "64 warps synced before the stalled flush");
    read_drops(drops_first);
    ready_mode = READY_LOW;
    fill_fifo(0, 64, WALK_HELD_FILL, level);
    for (int round = 0; round < 15; round++)
      for (int w = 0; w < 64; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++)
          st.ev[s] = make_direct(s, (w + 16 * s) % 64, round % 3 != 1);
        plan.push_back(st);
      end
    wait_plan();
    read_fifo_level(level);
    read_drops(drops_second);
    if (drops_second != drops_first)
      error($sformatf("%0d drops while the atoms were built", drops_second - drops_first));
    if (level + 80 <= 130 + WALK_HELD_BEATS)
      error($sformatf("stalled FIFO holds %0d beats, so the walk could fit behind them", level));
    walks_before = scoreboard.walk_packets;
    flush_now();
    wait_cycles(600);
    read_ok(ADDR_STATUS, data);
    if (data[2])
      error("FLUSH_DONE set while the walk packets cannot all have been written");
    ready_mode = READY_HIGH;
    poll_flush_done(5000, done_cycle);
    beats_at_done = beats_accepted;
    drain("flush of 15 atoms per warp");
    if (beats_accepted - beats_at_done > 132)
      error($sformatf("%0d beats arrived after FLUSH_DONE, more than the FIFO holds", beats_accepted - beats_at_done));
    if (scoreboard.walk_packets - walks_before != 256)
      error($sformatf("%0d walk packets for 256 warps with 15 atoms", scoreboard.walk_packets - walks_before));
    read_drops(drops_second);
    if (drops_second != drops_first)
      error($sformatf("%0d packets dropped in a flush", drops_second - drops_first));
    check_counters("flush");

    // A capture start written while a walk is held up by a full FIFO. Events
    // offered meanwhile must be rejected, and every warp's atoms must still
    // be walked, so the synced vectors are not cleared before the walk ends.
    start_capture();
    resume_events();
    sync_warps(0, 64, "64 warps synced before a capture start in a walk");
    read_drops(drops_first);
    ready_mode = READY_LOW;
    fill_fifo(0, 64, WALK_HELD_FILL, level);
    for (int round = 0; round < 15; round++)
      for (int w = 0; w < 64; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++)
          st.ev[s] = make_direct(s, w, round % 3 != 1);
        plan.push_back(st);
      end
    wait_plan();
    read_fifo_level(level);
    if (level + 80 <= 130 + WALK_HELD_BEATS)
      error($sformatf("stalled FIFO holds %0d beats, so the held walk could fit behind them", level));
    walks_before = scoreboard.walk_packets;
    flush_now();
    write_ok(ADDR_CTRL, {29'd0, reg_addr_filter, 2'b01});
    expect_read(ADDR_CTRL, 1, "CTRL after a capture start in a held walk");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 64;
    wait_cycles(300);
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    wait_cycles(10);
    read_ok(ADDR_STATUS, data);
    if (data[1:0] !== 2'b10)
      error($sformatf("STATUS %h while a held walk runs", data));
    ready_mode = READY_HIGH;
    flush_cycle = cycle;
    do
      read_ok(ADDR_STATUS, data);
    while (!data[0] && cycle < flush_cycle + 5000);
    if (!data[0])
      error("capture did not start after the held walk");
    reg_enable = 1;
    scoreboard.add_clear(cycle);
    drain("capture start in a held walk");
    if (scoreboard.walk_packets - walks_before != 256)
      error($sformatf("%0d walk packets for 256 warps with atoms after a capture start in the walk",
                      scoreboard.walk_packets - walks_before));
    read_drops(drops_second);
    if (drops_second != drops_first)
      error($sformatf("%0d packets dropped around a capture start in a walk", drops_second - drops_first));
    check_counters("capture start in a held walk");

    // Walk packets of warps that are no longer recent are full packets with
    // atoms, too long for two to share a queue entry. Two SMs, one on each
    // node, walk 32 warps without atoms first, while the other two fill the
    // few beats left in the stalled FIFO and stop the tree. The late SMs then
    // meet an empty queue that the tree no longer takes from, where a read
    // beyond the queue's room drops a walk packet.
    for (int trial = 0; trial < 2; trial++) begin
      int walked = 0;
      if (trial > 0) begin
        start_capture();
        resume_events();
      end
      sync_warps(0, 64, "64 warps synced before an aged walk");
      read_drops(drops_first);
      ready_mode = READY_LOW;
      fill_fifo(0, 64, AGED_WALK_FILL - 4 * trial, level);
      if (level >= 130)
        error($sformatf("aged walk %0d: stalled FIFO full before the walk", trial));
      for (int w = 0; w < 64; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++)
          if (w >= 32 || s % 2 == trial) begin
            st.ev[s] = make_direct(s, w, rng.chance(128));
            walked++;
          end
        plan.push_back(st);
      end
      wait_plan();
      ts_period = 0;
      plan_ts = ts_value;
      plan_ts_to(plan_ts + 20'h8_0000);
      plan_ts_to(plan_ts + 20'h8_0000);
      plan_idle(8);
      wait_plan();
      walks_before = scoreboard.walk_packets;
      fulls_before = scoreboard.full_packets;
      flush_now();
      wait_cycles(300);
      ready_mode = READY_HIGH;
      poll_flush_done(5000, done_cycle);
      drain("aged walk");
      if (scoreboard.walk_packets - walks_before != walked)
        error($sformatf("aged walk %0d: %0d walk packets for %0d warps with atoms", trial,
                        scoreboard.walk_packets - walks_before, walked));
      if (scoreboard.full_packets - fulls_before != walked)
        error($sformatf("aged walk %0d: %0d full packets in a walk of %0d aged warps", trial,
                        scoreboard.full_packets - fulls_before, walked));
      read_drops(drops_second);
      if (drops_second != drops_first)
        error($sformatf("aged walk %0d: %0d packets dropped", trial, drops_second - drops_first));
      check_counters("aged walk");
      ts_period = 4;
    end
  endtask

  // flush after a core reset with half the warps active
  task automatic run_flush_reset();
    longint done_cycle;
    for (int s = 0; s < 4; s++)
      gen_warps[s] = 32;
    ts_period = 4;
    gen_direct = 128;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("before the reset");

    @(negedge core_clk) core_reset_on();
    scoreboard.begin_loss(cycle - reset_reach);
    scoreboard.add_clear(cycle - reset_reach);
    wait_cycles(10);
    @(negedge core_clk) core_reset_off();
    wait_link_up(2000);
    scoreboard.end_loss(cycle);
    wait_cycles(40);

    for (int s = 0; s < 4; s++)
      gen_rate[s] = 48;
    wait_cycles(1500);
    flush_now();
    poll_flush_done(3000, done_cycle);
    drain("flush after a core reset");
  endtask

  // filters in mid-traffic

  task automatic run_filter();
    bit [44:0] low;
    bit [44:0] high;
    for (int s = 0; s < 4; s++)
      gen_warps[s] = 24;
    ts_period = 5;
    gen_direct = 96;
    gen_mask_change = 12;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 220;
    wait_cycles(300);

    write_setting(ADDR_WARP_MASK_LO, 32'hFFFF_FF0F);
    wait_cycles(400);
    write_setting(ADDR_WARP_MASK_LO, 32'hFFFF_FFFF);
    wait_cycles(400);

    write_setting(ADDR_SM_ENABLE, 32'hB);
    wait_cycles(400);
    write_setting(ADDR_SM_ENABLE, 32'hF);
    wait_cycles(400);

    // range around one warp, with both bounds hit exactly
    pause_events();
    low = cur_addr[0][3] + 45'h100;
    high = low + 45'h400;
    write_setting(ADDR_ADDR_LOW_LO, low[31:0]);
    write_setting(ADDR_ADDR_LOW_HI, {19'd0, low[44:32]});
    write_setting(ADDR_ADDR_HIGH_LO, high[31:0]);
    write_setting(ADDR_ADDR_HIGH_HI, {19'd0, high[44:32]});
    write_setting(ADDR_CTRL, 32'h5);
    plan_ts = ts_value;
    begin
      bit [44:0] pcs [4];
      pcs[0] = low - 1;
      pcs[1] = low;
      pcs[2] = high;
      pcs[3] = high + 1;
      for (int k = 0; k < 4; k++) begin
        sm_event_t ev = make_indirect(0, 3, 1);
        ev.pc = pcs[k];
        ev.target = pcs[k];
        cur_addr[0][3] = pcs[k];
        plan_event(0, ev);
        plan_idle(3);
      end
    end
    paused = 0;
    wait_plan();
    wait_cycles(400);
    write_setting(ADDR_CTRL, 32'h1);
    wait_cycles(400);

    stop_capture();
    wait_cycles(300);
    start_capture();
    wait_cycles(600);
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("filter");
    check_counters("filter");
    if (events_rejected == 0)
      error("no event was offered to the stopped capture");
  endtask

  // atoms at full rate, and an aged warp with pending atoms

  task automatic run_atoms();
    longint drops_first;
    longint drops_second;
    longint lost_first;
    for (int s = 0; s < 4; s++)
      gen_warps[s] = 64;
    ts_period = 32;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("64 warps synced");

    // every event of the second half of each round flushes an atom, on all SMs
    read_drops(drops_first);
    lost_first = scoreboard.lost_full + scoreboard.lost_delta;
    // the direct events move no traced address, so each return lands a few
    // bytes past the last target and every packet is 24 bits
    for (int round = 0; round < 6; round++) begin
      bit [44:0] base [4][64];
      for (int w = 0; w < 64; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++) begin
          base[s][w] = cur_addr[s][w];
          st.ev[s] = make_direct(s, w, round[0]);
        end
        plan.push_back(st);
      end
      for (int w = 0; w < 64; w++) begin
        step_t st = idle_step();
        for (int s = 0; s < 4; s++) begin
          cur_addr[s][w] = base[s][w];
          st.ev[s] = make_indirect(s, w, rng.range(1, 3));
        end
        plan.push_back(st);
      end
    end
    wait_plan();
    drain("every event flushes atoms");
    read_drops(drops_second);
    if (drops_second != drops_first || scoreboard.lost_full + scoreboard.lost_delta != lost_first)
      error($sformatf("%0d drops and %0d packets lost while every event flushed atoms", drops_second - drops_first,
                      scoreboard.lost_full + scoreboard.lost_delta - lost_first));

    // a synced warp with pending atoms ages out and sends them in its full packet
    ts_period = 0;
    plan_ts = ts_value;
    for (int s = 0; s < 4; s++) begin
      plan_event(s, make_indirect(s, 5, 4));
      plan_event(s, make_direct(s, 5, 1));
      plan_event(s, make_direct(s, 5, 0));
      plan_event(s, make_direct(s, 5, 1));
    end
    plan_ts_to(plan_ts + 20'h8_0000);
    plan_ts_to(plan_ts + 20'h8_0000);
    plan_ts_to(plan_ts + 20'h4_0000);
    for (int s = 0; s < 4; s++)
      plan_event(s, make_indirect(s, 5, 8));
    paused = 0;
    wait_plan();
    drain("aged warp with atoms");
    check_counters("atoms");
  endtask

  // half-range boundaries and an idle lane

  task automatic run_ages();
    bit [19:0] boundary;
    longint done_cycle;
    for (int s = 0; s < 4; s++)
      gen_warps[s] = 8;
    ts_period = 0;
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("synced");
    paused = 1;
    plan_ts = ts_value;

    // events just before and just after half-range boundaries
    boundary = (plan_ts & 20'h8_0000) + 20'h8_0000;
    plan_ts_to(boundary - 1);
    plan_event(0, make_indirect(0, 0, 4));
    plan_ts_to(boundary);
    plan_event(0, make_indirect(0, 1, 4));
    plan_event(1, make_indirect(1, 0, 4));
    plan_ts_to(boundary + 1);
    plan_event(2, make_indirect(2, 0, 4));
    // 2^20 - 1 later is still recent, a delta of seven nibbles
    plan_ts_to(boundary + 20'hF_FFFF);
    plan_event(0, make_indirect(0, 1, 4));
    // 2^20 and 2^20 + 1 later must be full
    plan_ts_to(boundary - 1 + 20'hF_FFFF + 1);
    plan_event(0, make_indirect(0, 0, 4));
    plan_ts_to(boundary + 20'hF_FFFF + 2);
    plan_event(1, make_indirect(1, 0, 4));
    plan_ts_to(boundary + 20'hF_FFFF + 3);
    plan_event(2, make_indirect(2, 0, 4));
    plan_idle(20);
    paused = 0;
    wait_plan();

    // SM3 idle for a whole range, then a warp it saw recently
    paused = 1;
    plan_event(3, make_indirect(3, 2, 4));
    plan_idle(8);
    for (int k = 0; k < 10; k++) begin
      plan_ts_to(plan_ts + 20'h3_0000);
      plan_event(0, make_indirect(0, 2 + k % 4, 3));
    end
    plan_event(3, make_indirect(3, 2, 4));
    plan_idle(20);
    paused = 0;
    wait_plan();

    // warps 6 and 7 of every SM keep atoms over more than a timestamp range
    paused = 1;
    for (int s = 0; s < 4; s++) begin
      plan_event(s, make_indirect(s, 6, 4));
      plan_event(s, make_direct(s, 6, 1));
      plan_event(s, make_direct(s, 6, 0));
      plan_event(s, make_indirect(s, 7, 4));
      plan_event(s, make_direct(s, 7, 1));
    end
    plan_ts_to(plan_ts + 20'h6_0000);
    plan_ts_to(plan_ts + 20'h6_0000);
    plan_ts_to(plan_ts + 20'h6_0000);
    plan_idle(4);
    paused = 0;
    wait_plan();

    // a filtered event sends them in a full packet with atoms
    write_setting(ADDR_WARP_MASK_LO, 32'hFFFF_FFBF);
    paused = 1;
    plan_ts = ts_value;
    plan_event(0, make_direct(0, 6, 1));
    plan_event(1, make_indirect(1, 6, 8));
    // warp 7 of SM0 is recent again and keeps one atom
    plan_event(0, make_indirect(0, 7, 4));
    plan_event(0, make_direct(0, 7, 0));
    plan_idle(20);
    paused = 0;
    wait_plan();

    // the walk sends full packets for the rest, an atom packet for SM0 warp 7
    flush_now();
    poll_flush_done(3000, done_cycle);
    drain("ages");
    check_counters("ages");

    // every warp of every SM, first recent by the previous half, then not recent
    write_setting(ADDR_WARP_MASK_LO, 32'hFFFF_FFFF);
    for (int s = 0; s < 4; s++) begin
      gen_warps[s] = 64;
      warp_order[s].delete();
    end
    start_capture();
    resume_events();
    warm_up();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("64 warps synced");
    paused = 1;
    plan_ts = ts_value;
    boundary = (plan_ts & 20'h8_0000) + 20'h8_0000;
    plan_ts_to(boundary + 20'h10);
    plan_every_warp(1);
    plan_ts_to(boundary + 20'h8_0010);
    plan_ts_to(boundary + 20'h10);
    plan_every_warp(4);
    paused = 0;
    wait_plan();
    drain("ages of every warp");
    check_counters("ages of every warp");
  endtask

  // one return for every warp of every SM at the planned timestamp
  task automatic plan_every_warp(input int gap);
    for (int w = 0; w < 64; w++) begin
      step_t st = idle_step();
      st.set_ts = 1;
      st.ts = plan_ts;
      for (int s = 0; s < 4; s++)
        st.ev[s] = make_indirect(s, w, 4);
      plan.push_back(st);
      plan_idle(gap);
    end
  endtask

  // AXI4-Lite corner cases

  task automatic run_axil();
    bit [11:0] unmapped [7] = '{12'h030, 12'h03C, 12'h048, 12'h0FC, 12'h118, 12'h180, 12'hFFC};
    bit [11:0] read_only [5] = '{ADDR_ID, ADDR_STATUS, ADDR_BEATS_LO, 12'h104, 12'h128};
    bit [31:0] data;
    bit [31:0] old;
    bit [1:0] resp;
    longint low_value;
    longint value;

    expect_read(ADDR_ID, 32'h5754_4501, "ID");
    expect_read(12'h001, 32'h5754_4501, "ID with low address bits set");
    expect_read(ADDR_CTRL, 0, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h8, "STATUS after reset");
    expect_read(ADDR_SM_ENABLE, 32'hF, "SM_ENABLE reset value");
    expect_read(ADDR_WARP_MASK_LO, 32'hFFFF_FFFF, "WARP_MASK_LO reset value");
    expect_read(ADDR_WARP_MASK_HI, 32'hFFFF_FFFF, "WARP_MASK_HI reset value");
    expect_read(ADDR_ADDR_HIGH_HI, 32'h1FFF, "ADDR_HIGH_HI reset value");
    expect_read(ADDR_SYNC_INTERVAL, 32'h1000, "SYNC_INTERVAL reset value");
    expect_read(ADDR_COUNTER_CLEAR, 0, "COUNTER_CLEAR");

    // unmapped addresses
    foreach (unmapped[i]) begin
      bit [11:0] addr = unmapped[i];
      axil_read(addr, data, resp);
      if (resp !== DECERR || data !== 0)
        error($sformatf("read of unmapped %03h: %08h, %b", addr, data, resp));
      axil_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== DECERR)
        error($sformatf("write to unmapped %03h answered %b", addr, resp));
    end
    expect_read(ADDR_SM_ENABLE, 32'hF, "SM_ENABLE after unmapped writes");
    expect_read(ADDR_SYNC_INTERVAL, 32'h1000, "SYNC_INTERVAL after unmapped writes");

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      bit [11:0] addr = read_only[i];
      axil_read(addr, old, resp);
      axil_write(addr, ~old, 4'hF, resp);
      if (resp !== OKAY)
        error($sformatf("write to read-only %03h answered %b", addr, resp));
      expect_read(addr, old, "read-only register after a write");
    end

    // byte strobes, unused bits, write orders
    write_ok(ADDR_WARP_MASK_LO, 32'h0000_0000);
    axil_write(ADDR_WARP_MASK_LO, 32'h1122_3344, 4'b0101, resp);
    expect_read(ADDR_WARP_MASK_LO, 32'h0022_0044, "WARP_MASK_LO after strobes 0101");
    axil_write(ADDR_WARP_MASK_LO, 32'hAABB_CCDD, 4'b1000, resp, 1);
    expect_read(ADDR_WARP_MASK_LO, 32'hAA22_0044, "WARP_MASK_LO after strobe 1000, data first");
    axil_write(ADDR_WARP_MASK_LO, 32'hFFFF_FFFF, 4'b0000, resp, 2);
    expect_read(ADDR_WARP_MASK_LO, 32'hAA22_0044, "WARP_MASK_LO after no strobe, address first");
    write_ok(ADDR_SM_ENABLE, 32'hFFFF_FFF5);
    expect_read(ADDR_SM_ENABLE, 32'h5, "SM_ENABLE unused bits");
    write_ok(ADDR_ADDR_LOW_HI, 32'hFFFF_FFFF);
    expect_read(ADDR_ADDR_LOW_HI, 32'h1FFF, "ADDR_LOW_HI unused bits");
    write_ok(ADDR_SYNC_INTERVAL, 32'hFFFF_1234);
    expect_read(ADDR_SYNC_INTERVAL, 32'h1234, "SYNC_INTERVAL unused bits");
    write_ok(ADDR_CTRL, 32'hFFFF_FFF8);
    expect_read(ADDR_CTRL, 0, "CTRL unused bits");

    // a read beside a write of the same register sees the old value
    write_ok(ADDR_WARP_MASK_HI, 32'h1234_5678);
    cfg_tick();
    s_axil_araddr = ADDR_WARP_MASK_HI;
    s_axil_arvalid = 1;
    fork
      axil_write(ADDR_WARP_MASK_HI, 32'h8765_4321, 4'hF, resp);
      begin
        while (s_axil_arready !== 1'b1)
          cfg_tick();
        cfg_tick();
        s_axil_arvalid = 0;
        while (s_axil_rvalid !== 1'b1)
          cfg_tick();
        if (s_axil_rdata !== 32'h1234_5678)
          error($sformatf("read beside a write returned %08h", s_axil_rdata));
      end
    join
    expect_read(ADDR_WARP_MASK_HI, 32'h8765_4321, "WARP_MASK_HI after the write beside a read");

    // slow ready on the response channels
    s_axil_bready = 0;
    s_axil_rready = 0;
    fork
      begin
        repeat (6) cfg_tick();
        s_axil_bready = 1;
      end
      write_ok(ADDR_WARP_MASK_HI, 32'hFFFF_FFFF);
    join
    fork
      begin
        repeat (6) cfg_tick();
        s_axil_rready = 1;
      end
      expect_read(ADDR_WARP_MASK_HI, 32'hFFFF_FFFF, "read with a slow rready");
    join
    write_ok(ADDR_WARP_MASK_LO, 32'hFFFF_FFFF);
    write_ok(ADDR_SM_ENABLE, 32'hF);
    write_ok(ADDR_ADDR_LOW_HI, 0);
    write_ok(ADDR_SYNC_INTERVAL, 32'h1000);

    // counters while they count
    ts_period = 5;
    start_capture();
    resume_events();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 128;
    wait_cycles(500);
    for (int k = 0; k < 3; k++) begin
      longint taken_before = events_recorded[1];
      bit [31:0] high;
      read_ok(12'h120, data);
      low_value = data;
      if (low_value < taken_before - base_events[1] - 8 || low_value > events_recorded[1] - base_events[1])
        error($sformatf("SM1_EVENTS_LO %0d outside %0d..%0d", low_value, taken_before - base_events[1], events_recorded[1] - base_events[1]));
      read_ok(12'h124, high);
      if (high !== 0)
        error($sformatf("SM1_EVENTS_HI %08h", high));
    end
    begin
      longint taken_before = events_recorded[1];
      write_ok(ADDR_COUNTER_CLEAR, 1);
      wait_cycles(40);
      read_ok(12'h120, data);
      if (data > events_recorded[1] - taken_before)
        error($sformatf("SM1_EVENTS_LO %0d after COUNTER_CLEAR, only %0d events since", data, events_recorded[1] - taken_before));
      if (data == 0)
        error("SM1_EVENTS_LO not counting after COUNTER_CLEAR");
    end
    stop_capture();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("axil");
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    for (int s = 0; s < 4; s++) begin
      read_counter(12'h100 + 12'(32 * s), value);
      if (value != 0)
        error($sformatf("SM%0d_EVENTS %0d after COUNTER_CLEAR", s, value));
    end
    start_capture();
    resume_events();
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 200;
    wait_cycles(800);
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("axil end");
    check_counters("axil");

    // STATUS reads beside COUNTER_CLEAR, before and after its BVALID edge
    write_ok(ADDR_COUNTER_CLEAR, 1);
    set_counter_base();
    expect_dropped(4'b0000, "after COUNTER_CLEAR");
    drops_on(4'b0100, "drops on SM2");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("drops on SM2");
    expect_dropped(4'b0100, "drops on SM2");
    status_beside_clear(0, 4'b0100, "read offered with COUNTER_CLEAR");
    set_counter_base();
    expect_dropped(4'b0000, "after a COUNTER_CLEAR beside a read");
    drops_on(4'b0010, "drops on SM1");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("drops on SM1");
    expect_dropped(4'b0010, "drops on SM1");
    status_beside_clear(1, 4'b0010, "read offered a cycle after COUNTER_CLEAR");
    set_counter_base();
    expect_dropped(4'b0000, "after a COUNTER_CLEAR ahead of a read");
    drops_on(4'b1011, "drops on SM0, SM1 and SM3");
    for (int s = 0; s < 4; s++)
      gen_rate[s] = 0;
    drain("drops on SM0, SM1 and SM3");
    expect_dropped(4'b1011, "drops on SM0, SM1 and SM3");
    status_beside_clear(-1, 4'b1011, "read offered after BVALID");
    set_counter_base();
    expect_dropped(4'b0000, "after a COUNTER_CLEAR with BVALID held");
    check_counters("axil, drops cleared");
  endtask

  // main

  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_interval=%d", window_interval));
    void'($value$plusargs("window_syncs=%d", window_syncs));
    scoreboard = new();
    void'($value$plusargs("watch=%d", scoreboard.watch));
    plan_clocks(seed);
    rng = new(seed);
    ready_rng = new(seed + 1000);
    init_generator();

    failures = self_test(seed);
    if (failures != 0)
      error($sformatf("%0d reference model self-test failures", failures));

    set_counter_base();
    reset_all();
    case (test_name)
      "workload": run_workload();
      "reset_core": begin
        run_reset_core();
        run_reset_core_first();
      end
      "reset_core_first": run_reset_core_first();
      "reset_trace": run_reset_trace();
      "overflow": begin
        run_overflow();
        run_refused_full();
      end
      "refused_full": run_refused_full();
      "stalls": run_stalls();
      "reset_cfg": run_reset_cfg();
      "flush": run_flush();
      "flush_reset": run_flush_reset();
      "filter": run_filter();
      "atoms": run_atoms();
      "ages": run_ages();
      "axil": run_axil();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    longint limit_ns;
    limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    error($sformatf("watchdog: run not finished after %0d ns", limit_ns));
    finish_run();
  end

  // the run fails when some offset of trace_clk from core_clk was never visited
  function automatic void check_phases();
    real core_period = core_rises > 1 ? real'(core_rise_ps - core_start_ps) / real'(core_rises - 1) : 0.0;
    real trace_period = trace_rises > 1 ? real'(trace_rise_ps - trace_start_ps) / real'(trace_rises - 1) : 0.0;
    $display("FIGURE core_period_ps %0.4f", core_period);
    $display("FIGURE trace_period_ps %0.4f", trace_period);
    $display("FIGURE trace_drift_ps %0.4f", trace_period - 1.25 * core_period);
    $display("FIGURE trace_start_phase_ps %0d", trace_phase_ps);
    $display("FIGURE phase_bins %0d", phase_bins);
    $display("FIGURE phase_bins_visited %0d", phase_bins_visited);
    $display("FIGURE phase_cover_cycles %0d", phase_cover_cycles);
    if (phase_bins_visited < phase_bins)
      error($sformatf("trace_clk rose at %0d of the %0d offsets in ps from core_clk", phase_bins_visited, phase_bins));
  endfunction

  task automatic finish_run();
    check_phases();
    if (scoreboard.decoder.beats == 0)
      error("no beat seen in the whole run");
    if (total_errors() != 0) begin
      $display("BENCH FAIL %s seed %0d: %0d errors", test_name, seed, total_errors());
      $error("bench failed");
      $finish;
    end
    $display("drop flags: %0d STATUS reads, %0d flags known to the model and checked, %0d of them set",
             status_reads, flags_checked, flags_set_checked);
    $display("run %s seed %0d: %0d events, %0d packets, %0d beats, %0d lost, %0d cycles",
             test_name, seed, events_recorded[0] + events_recorded[1] + events_recorded[2] + events_recorded[3],
             scoreboard.matched, scoreboard.decoder.beats,
             scoreboard.lost_packets[0] + scoreboard.lost_packets[1] + scoreboard.lost_packets[2] + scoreboard.lost_packets[3],
             cycle);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
