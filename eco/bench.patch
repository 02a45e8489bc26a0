--- a/tb/wte_ref_pkg.sv
+++ b/tb/wte_ref_pkg.sv
@@ -651,6 +651,17 @@
     longint        window_bits;
     longint        window_lost;
 
+    // what the model knows of STATUS.DROPPED since the last counter clear
+    longint        clear_from;
+    longint        clear_after;
+    bit            drop_sure[4];
+    bit            drop_read[4];
+    bit            zero_read[4];
+    longint        zero_read_lost[4];
+    longint        lost_since_clear[4];
+    bit            asked_quiet[4];
+    longint        asked_lost[4];
+
     function new();
       decoder = new();
       for (int s = 0; s < 4; s++) begin
@@ -661,6 +672,13 @@
         lost_low[s] = 0;
         lost_full_high[s] = 0;
         lost_delta_sure[s] = 0;
+        drop_sure[s] = 0;
+        drop_read[s] = 0;
+        zero_read[s] = 0;
+        zero_read_lost[s] = 0;
+        lost_since_clear[s] = 0;
+        asked_quiet[s] = 0;
+        asked_lost[s] = 0;
         last_seq[s] = -1;
         next_seq[s] = 0;
         for (int w = 0; w < 64; w++) begin
@@ -700,6 +718,8 @@
       window_packets = 0;
       window_bits = 0;
       window_lost = 0;
+      clear_from = OPEN_REGION;
+      clear_after = OPEN_REGION;
     endfunction
 
     function void fail(string text);
@@ -793,10 +813,12 @@
       warp_state_t kept = start_state;
       warp_state_t cut;
       longint last = -1;
+      longint last_sure = -1;
       bit by_reset = 0;
       int low = 0;
       int high = 0;
       int full_high = 0;
+      int high_since_clear = 0;
       foreach (gap[i]) begin
         item_t it = gap[i];
         packet_t kept_packet;
@@ -810,6 +832,9 @@
           by_reset = lost_by_reset(s, w, it);
           low++;
           high++;
+          last_sure = it.cycle;
+          if (it.cycle >= clear_from)
+            high_since_clear++;
           if (is_full(kept_packet.ptype))
             full_high++;
           else if (!by_reset)
@@ -823,6 +848,9 @@
           if (cut_outcome != 0) begin
             low++;
             high++;
+            last_sure = it.cycle;
+            if (it.cycle >= clear_from)
+              high_since_clear++;
             if (is_full(cut_packet.ptype))
               full_high++;
             last = it.cycle;
@@ -832,11 +860,15 @@
           continue;
         end
         kept_outcome = model_step(kept, it, s, w, kept_packet);
-        if (kept_outcome != 0 && cut_outcome != 0)
+        if (kept_outcome != 0 && cut_outcome != 0) begin
           low++;
+          last_sure = it.cycle;
+        end
         if (kept_outcome != 0 || cut_outcome != 0) begin
           high++;
           last = it.cycle;
+          if (it.cycle >= clear_from)
+            high_since_clear++;
         end
         if ((kept_outcome != 0 && is_full(kept_packet.ptype)) || (cut_outcome != 0 && is_full(cut_packet.ptype)))
           full_high++;
@@ -849,6 +881,105 @@
         lost_low[s] += low;
       lost_packets[s] += high;
       lost_full_high[s] += full_high;
+      lost_since_clear[s] += high_since_clear;
+      // a sure drop counts into the cleared counter when its event came after
+      // the clear and after every reset's loss region
+      if (!by_reset && low > 0 && last_sure >= clear_after
+          && (regions.size() == 0 || last_sure > regions[$].stop))
+        drop_sure[s] = 1;
+    endfunction
+
+    // drop flags
+
+    // A COUNTER_CLEAR write or a core reset. Drops of events taken from cycle
+    // `from` on may count into the cleared counters, and every read asked from
+    // cycle `after` on sees the clear. Until end_clear the flags are unknown.
+    function void begin_clear(longint from);
+      clear_from = from;
+      clear_after = OPEN_REGION;
+      for (int s = 0; s < 4; s++) begin
+        drop_sure[s] = 0;
+        drop_read[s] = 0;
+        zero_read[s] = 0;
+        lost_since_clear[s] = 0;
+      end
+    endfunction
+
+    function void end_clear(longint from, longint after);
+      clear_from = from;
+      clear_after = after;
+    endfunction
+
+    // True when an event of SM s taken in cycles from..to-1 may still send a
+    // packet that the stream has not shown. Events that send nothing by the
+    // model do not count, unless an earlier event of the warp sends a packet
+    // whose loss would change the warp's state.
+    function bit packets_owed(int s, longint from, longint to);
+      for (int w = 0; w < 64; w++) begin
+        warp_state_t st = state[s][w];
+        bit owed = 0;
+        foreach (items[s][w][i]) begin
+          item_t it = items[s][w][i];
+          packet_t p;
+          int outcome;
+          if (it.cycle >= to)
+            break;
+          outcome = model_step(st, it, s, w, p);
+          if (it.kind != ITEM_EVENT)
+            continue;
+          owed |= outcome != 0;
+          if (owed && it.cycle >= from)
+            return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // A read of SMn_DROPS. A value above zero holds until the next clear. Zero
+    // holds while nothing is owed or lost, so the state is taken when the read
+    // is asked.
+    function void drops_asked(int s);
+      asked_quiet[s] = !packets_owed(s, 0, OPEN_REGION);
+      asked_lost[s] = lost_packets[s];
+    endfunction
+
+    function void drops_read(int s, longint value, longint asked);
+      if (asked < clear_after)
+        return;
+      if (value != 0)
+        drop_read[s] = 1;
+      else if (asked_quiet[s]) begin
+        zero_read[s] = 1;
+        zero_read_lost[s] = asked_lost[s];
+      end
+    endfunction
+
+    // flags known to be set when a STATUS read is asked
+    function bit [3:0] flags_set(longint asked);
+      bit [3:0] set = 0;
+      if (asked >= clear_after)
+        for (int s = 0; s < 4; s++)
+          set[s] = drop_sure[s] || drop_read[s];
+      return set;
+    endfunction
+
+    // STATUS.DROPPED for a read asked at cycle `asked` and answered at cycle
+    // `answered`: bit s of `known` is set where the model can tell bit s, and
+    // `value` gives it
+    function void dropped_flags(longint asked, longint answered, bit [3:0] set_at_ask,
+                                output bit [3:0] known, output bit [3:0] value);
+      known = set_at_ask;
+      value = set_at_ask;
+      if (asked < clear_after)
+        return;
+      for (int s = 0; s < 4; s++) begin
+        if (set_at_ask[s])
+          continue;
+        if (zero_read[s] && lost_packets[s] == zero_read_lost[s] && !packets_owed(s, 0, answered))
+          known[s] = 1;
+        else if (lost_since_clear[s] == 0 && !packets_owed(s, clear_from, answered))
+          known[s] = 1;
+      end
     endfunction
 
     function bit in_window(item_t it);
--- a/tb/wte_tb.sv
+++ b/tb/wte_tb.sv
@@ -264,6 +264,13 @@
   int          cfg_run_cycles = 0;
   longint      response_cycle = 0;
 
+  // STATUS.DROPPED as the model gave it for the last STATUS read
+  bit [3:0]    dropped_known = 0;
+  bit [3:0]    dropped_model = 0;
+  int          status_reads = 0;
+  int          flags_checked = 0;
+  int          flags_set_checked = 0;
+
   // events this many cycles ahead of a reset may still be in the lanes when it
   // lands, so the model clears the warps ahead of them and lets them be lost
   int          reset_reach = 8;
@@ -568,8 +575,13 @@
     bit address_done = 0;
     bit data_done = 0;
     int wait_cycles = 0;
+    bit clear = addr[11:2] == ADDR_COUNTER_CLEAR[11:2] && data[0] && strb[0];
+    longint requested;
     resp = 2'bxx;
     cfg_tick();
+    requested = cycle + 1;
+    if (clear)
+      scoreboard.begin_clear(requested - reset_reach);
     s_axil_awaddr = addr;
     s_axil_wdata = data;
     s_axil_wstrb = strb;
@@ -610,13 +622,22 @@
     end
     resp = s_axil_bresp;
     response_cycle = cycle + 1;
+    if (clear && resp === OKAY)
+      scoreboard.end_clear(requested - reset_reach, response_cycle);
   endtask
 
-  task automatic axil_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
+  // with `now` set the caller stands at a cfg tick already
+  task automatic axil_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp,
+                           input bit now = 0);
     int wait_cycles = 0;
+    longint asked;
+    bit [3:0] set_at_ask;
     data = 0;
     resp = 2'bxx;
-    cfg_tick();
+    if (!now)
+      cfg_tick();
+    asked = cycle + 1;
+    set_at_ask = scoreboard.flags_set(asked);
     s_axil_araddr = addr;
     s_axil_arvalid = 1;
     while (s_axil_arready !== 1'b1) begin
@@ -639,8 +660,35 @@
     data = s_axil_rdata;
     resp = s_axil_rresp;
     response_cycle = cycle + 1;
+    if (addr[11:2] == ADDR_STATUS[11:2] && resp === OKAY)
+      check_dropped(data[7:4], asked, set_at_ask);
   endtask
 
+  function automatic string flags_text(bit [3:0] known, bit [3:0] value);
+    string text = "";
+    for (int s = 3; s >= 0; s--)
+      text = {text, known[s] ? (value[s] ? "1" : "0") : "x"};
+    return text;
+  endfunction
+
+  // every STATUS read is held to the drop flags that the model can tell
+  function automatic void check_dropped(bit [3:0] flags, longint asked, bit [3:0] set_at_ask);
+    bit [3:0] known;
+    bit [3:0] value;
+    scoreboard.dropped_flags(asked, response_cycle, set_at_ask, known, value);
+    dropped_known = known;
+    dropped_model = value;
+    status_reads++;
+    for (int s = 0; s < 4; s++)
+      if (known[s]) begin
+        flags_checked++;
+        if (value[s])
+          flags_set_checked++;
+      end
+    if (((flags ^ value) & known) != 0)
+      error($sformatf("STATUS.DROPPED reads %b where the model gives %s", flags, flags_text(known, value)));
+  endfunction
+
   task automatic write_ok(input bit [11:0] addr, input bit [31:0] data);
     bit [1:0] resp;
     axil_write(addr, data, 4'hF, resp);
@@ -665,11 +713,17 @@
   task automatic read_counter(input bit [11:0] addr, output longint value);
     bit [31:0] low;
     bit [31:0] high;
+    longint asked = cycle + 1;
+    int drops_sm = addr[11:7] == 5'b00010 && addr[4:0] == 5'h10 ? int'(addr[6:5]) : -1;
+    if (drops_sm >= 0)
+      scoreboard.drops_asked(drops_sm);
     read_ok(addr, low);
     read_ok(addr + 12'h4, high);
     if (high[31:16] != 0)
       error($sformatf("counter %03h high word %08h has bits above 47", addr, high));
     value = longint'({high[15:0], low});
+    if (drops_sm >= 0)
+      scoreboard.drops_read(drops_sm, value, asked);
   endtask
 
   // settings that the lanes use are changed with the events held off
@@ -813,6 +867,7 @@
 
   task automatic check_counters(input string label, input bit all = 1);
     longint value;
+    bit [31:0] status;
     for (int s = 0; s < 4; s++) begin
       read_counter(12'h100 + 12'(32 * s), value);
       if (value != events_recorded[s] - base_events[s])
@@ -825,6 +880,7 @@
       if (value != scoreboard.packets[s] - base_packets[s])
         error($sformatf("%s: SM%0d_PACKETS %0d, stream held %0d", label, s, value, scoreboard.packets[s] - base_packets[s]));
     end
+    read_ok(ADDR_STATUS, status);
     if (!all)
       return;
     read_counter(ADDR_BEATS_LO, value);
@@ -843,13 +899,24 @@
 
   // resets
 
+  // a core reset clears every counter, so the model knows no flag until it ends
+  task automatic core_reset_on();
+    core_rst_n = 0;
+    scoreboard.begin_clear(OPEN_REGION);
+  endtask
+
+  task automatic core_reset_off();
+    core_rst_n = 1;
+    scoreboard.end_clear(cycle + 1, cycle + 1);
+  endtask
+
   task automatic reset_all();
     core_rst_n = 0;
     cfg_rst_n = 0;
     trace_rst_n = 0;
     clocks_running = 1;
     repeat (8) @(posedge core_clk);
-    @(negedge core_clk) core_rst_n = 1;
+    @(negedge core_clk) core_reset_off();
     @(negedge cfg_clk) cfg_rst_n = 1;
     @(negedge trace_clk) trace_rst_n = 1;
     resets_applied = 1;
@@ -871,6 +938,117 @@
     end while (!status[3]);
   endtask
 
+  // drop flags
+
+  // a STATUS read where the run has made every flag known
+  task automatic expect_dropped(input bit [3:0] flags, input string label);
+    bit [31:0] data;
+    dropped_known = 0;
+    read_ok(ADDR_STATUS, data);
+    if (dropped_known != 4'hF || dropped_model != flags)
+      error($sformatf("%s: the model gives %s for STATUS.DROPPED, where the run meant %b", label,
+                      flags_text(dropped_known, dropped_model), flags));
+  endtask
+
+  // the SMs in `sms` send at full rate into a stalled stream until they drop,
+  // the others stay idle
+  task automatic drops_on(input bit [3:0] sms, input string label);
+    longint settled;
+    for (int s = 0; s < 4; s++)
+      gen_rate[s] = sms[s] ? 256 : 0;
+    ready_mode = READY_LOW;
+    wait_cycles(1000);
+    ready_mode = READY_HIGH;
+    wait_drops_settle(label, 3000, settled);
+  endtask
+
+  // A STATUS read beside a COUNTER_CLEAR write, offered `delay` cfg cycles
+  // after the write, or with a negative delay in the cycle that first shows
+  // BVALID, with BREADY held low until then. A read whose address is taken at
+  // or before the edge that raises BVALID returns the flags from before the
+  // clear, a later one the cleared flags.
+  task automatic status_beside_clear(input int delay, input bit [3:0] flags_before, input string label);
+    int tick = 0;
+    int read_tick = -1;
+    int bvalid_tick = -1;
+    bit read_done = 0;
+    bit write_done = 0;
+    bit [31:0] data = 0;
+    bit [1:0] read_resp = 2'bxx;
+    bit [1:0] write_resp = 2'bxx;
+    bit [3:0] expected;
+    longint requested;
+
+    cfg_tick();
+    requested = cycle + 1;
+    scoreboard.begin_clear(requested - reset_reach);
+    s_axil_awaddr = ADDR_COUNTER_CLEAR;
+    s_axil_wdata = 1;
+    s_axil_wstrb = 4'hF;
+    s_axil_awvalid = 1;
+    s_axil_wvalid = 1;
+    s_axil_bready = 0;
+    s_axil_araddr = ADDR_STATUS;
+    s_axil_arvalid = delay == 0;
+    while (!(read_done && write_done)) begin
+      // handshakes at the coming cfg edge, which is edge number `tick`
+      bit aw_now = s_axil_awvalid && s_axil_awready === 1'b1;
+      bit w_now = s_axil_wvalid && s_axil_wready === 1'b1;
+      bit ar_now = s_axil_arvalid && s_axil_arready === 1'b1;
+      bit r_now = read_tick >= 0 && s_axil_rvalid === 1'b1 && s_axil_rready;
+      bit b_now = s_axil_bvalid === 1'b1 && s_axil_bready;
+      if (ar_now)
+        read_tick = tick;
+      if (r_now) begin
+        data = s_axil_rdata;
+        read_resp = s_axil_rresp;
+        read_done = 1;
+      end
+      if (b_now) begin
+        write_resp = s_axil_bresp;
+        write_done = 1;
+        response_cycle = cycle + 1;
+      end
+      if (tick > 400) begin
+        error($sformatf("%s: STATUS read or COUNTER_CLEAR not answered", label));
+        break;
+      end
+      cfg_tick();
+      tick++;
+      if (aw_now)
+        s_axil_awvalid = 0;
+      if (w_now)
+        s_axil_wvalid = 0;
+      if (ar_now)
+        s_axil_arvalid = 0;
+      if (tick == delay)
+        s_axil_arvalid = 1;
+      if (bvalid_tick < 0 && s_axil_bvalid === 1'b1) begin
+        bvalid_tick = tick - 1;
+        s_axil_bready = 1;
+        if (delay < 0)
+          s_axil_arvalid = 1;
+      end
+    end
+    s_axil_awvalid = 0;
+    s_axil_wvalid = 0;
+    s_axil_arvalid = 0;
+    s_axil_bready = 1;
+    if (!(read_done && write_done))
+      return;
+    if (write_resp !== OKAY || read_resp !== OKAY)
+      error($sformatf("%s: COUNTER_CLEAR answered %b, STATUS %b", label, write_resp, read_resp));
+    scoreboard.end_clear(requested - reset_reach, response_cycle);
+
+    // BVALID follows the write by a cycle or more
+    if ((delay == 0 && read_tick > bvalid_tick) || (delay < 0 && read_tick <= bvalid_tick))
+      error($sformatf("%s: the read was taken at edge %0d and BVALID rose at edge %0d", label, read_tick, bvalid_tick));
+    expected = read_tick <= bvalid_tick ? flags_before : 4'b0000;
+    if (data[7:4] !== expected)
+      error($sformatf("STATUS.DROPPED reads %b for a read taken %s the clear's BVALID edge, expected %b (%s)", data[7:4],
+                      read_tick <= bvalid_tick ? "at or before" : "after", expected, label));
+  endtask
+
   // runs
 
   task automatic warm_up();
@@ -954,6 +1132,8 @@
     bit offered_valid;
     longint drops_before;
     longint drops_after;
+    bit [31:0] status;
+    bit [1:0] resp;
 
     ts_period = 5;
     gen_direct = 40;
@@ -961,6 +1141,10 @@
     start_capture();
     resume_events();
     warm_up();
+
+    // flags of SM1 and SM2 set, for the core reset to clear
+    drops_on(4'b0110, "drops on SM1 and SM2");
+    expect_dropped(4'b0110, "before the core reset");
     for (int s = 0; s < 4; s++)
       gen_rate[s] = 200;
     wait_cycles(300);
@@ -973,12 +1157,19 @@
     offered = m_axis_tdata;
     if (!offered_valid)
       error("no beat offered before the core reset");
-    core_rst_n = 0;
+    core_reset_on();
     scoreboard.begin_loss(cycle - reset_reach);
     scoreboard.add_clear(cycle - reset_reach);
     sync_after_offered = 1;
     wait_cycles(12);
-    @(negedge core_clk) core_rst_n = 1;
+
+    // released just before a cfg edge, which takes a STATUS read in the first
+    // cycle after the reset
+    cfg_tick();
+    core_reset_off();
+    axil_read(ADDR_STATUS, status, resp, 1);
+    if (resp !== OKAY || status[7:4] !== 4'b0000)
+      error($sformatf("STATUS.DROPPED reads %b in the first cycle after a core reset, answered %b", status[7:4], resp));
     wait_link_up(2000);
     scoreboard.end_loss(cycle);
     $display("core reset from cycle %0d, link up by cycle %0d", scoreboard.regions[$].start + reset_reach, cycle);
@@ -991,6 +1182,7 @@
     drain("after core reset");
     write_ok(ADDR_COUNTER_CLEAR, 1);
     set_counter_base();
+    expect_dropped(4'b0000, "after COUNTER_CLEAR");
 
     // the window after the resync must be free of drops
     read_drops(drops_before);
@@ -1098,6 +1290,17 @@
         error($sformatf("link down: 8 packets of SM%0d sent, SM%0d_DROPS %0d, markers count %0d", s, s, drops, markers));
     end
     check_counters("events while the link is down", 0);
+
+    // a trace reset alone leaves the flags
+    @(negedge trace_clk) trace_rst_n = 0;
+    scoreboard.begin_loss(cycle - reset_reach);
+    scoreboard.add_clear(cycle - reset_reach);
+    scoreboard.expect_sync = 1;
+    repeat (12) @(negedge trace_clk);
+    trace_rst_n = 1;
+    wait_link_up(2000);
+    scoreboard.end_loss(cycle);
+    expect_dropped(4'b1111, "after a trace reset alone");
   endtask
 
   task automatic rated_load();
@@ -1241,6 +1444,18 @@
     for (int s = 0; s < 4; s++)
       if (scoreboard.marker_drops[s] == 0)
         error($sformatf("SM%0d never dropped, so the run did not load it", s));
+    expect_dropped(4'b1111, "overflow");
+
+    // COUNTER_CLEAR clears every flag, then SM0 and SM2 alone drop
+    write_ok(ADDR_COUNTER_CLEAR, 1);
+    set_counter_base();
+    expect_dropped(4'b0000, "after COUNTER_CLEAR");
+    drops_on(4'b0101, "drops on SM0 and SM2");
+    for (int s = 0; s < 4; s++)
+      gen_rate[s] = 0;
+    drain("drops on SM0 and SM2");
+    check_counters("drops on SM0 and SM2");
+    expect_dropped(4'b0101, "drops on SM0 and SM2");
 
     // Refused full packets are drops that no marker counts. Warps 32 to 39
     // have never sent, so each of their events needs a full packet, and the
@@ -1276,6 +1491,7 @@
       if (drops - drops_before[s] != 8)
         error($sformatf("SM%0d_DROPS grew by %0d for 8 refused full packets", s, drops - drops_before[s]));
     end
+    expect_dropped(4'b1111, "refused full packets");
     ready_mode = READY_HIGH;
     wait_cycles(300);
     read_fifo_level(level);
@@ -1431,12 +1647,19 @@
     drain("before the cfg reset");
     write_ok(ADDR_COUNTER_CLEAR, 1);
     set_counter_base();
+    expect_dropped(4'b0000, "after COUNTER_CLEAR");
     wait_cycles(8);
     paused = 0;
+
+    // flags of SM0 and SM3 set, for the cfg reset to leave
+    drops_on(4'b1001, "drops on SM0 and SM3");
+    gen_rate[0] = 200;
+    gen_rate[3] = 200;
     wait_cycles(300);
 
     // the capture stops when the reset lands, so events are held off around it
     pause_events();
+    expect_dropped(4'b1001, "before the cfg reset");
     @(negedge cfg_clk) cfg_rst_n = 0;
     repeat (6) @(posedge cfg_clk);
     fork
@@ -1448,6 +1671,7 @@
     join
     if (resp !== OKAY || data !== 32'hFFFF_FFFF)
       error($sformatf("first read after the cfg reset: %08h, %b", data, resp));
+    expect_dropped(4'b1001, "after the cfg reset");
     reg_enable = 0;
     reg_addr_filter = 0;
     reg_sm_enable = 4'hF;
@@ -1461,6 +1685,9 @@
     write_ok(ADDR_COUNTER_CLEAR, 1);
     set_counter_base();
     check_counters("clear after the cfg reset");
+    expect_dropped(4'b0000, "COUNTER_CLEAR after the cfg reset");
+    for (int s = 0; s < 4; s++)
+      gen_rate[s] = 200;
     wait_cycles(4);
     paused = 0;
 
@@ -1722,11 +1949,11 @@
       gen_rate[s] = 0;
     drain("before the reset");
 
-    @(negedge core_clk) core_rst_n = 0;
+    @(negedge core_clk) core_reset_on();
     scoreboard.begin_loss(cycle - reset_reach);
     scoreboard.add_clear(cycle - reset_reach);
     wait_cycles(10);
-    @(negedge core_clk) core_rst_n = 1;
+    @(negedge core_clk) core_reset_off();
     wait_link_up(2000);
     scoreboard.end_loss(cycle);
     wait_cycles(40);
@@ -2152,6 +2379,36 @@
       gen_rate[s] = 0;
     drain("axil end");
     check_counters("axil");
+
+    // STATUS reads beside COUNTER_CLEAR, before and after its BVALID edge
+    write_ok(ADDR_COUNTER_CLEAR, 1);
+    set_counter_base();
+    expect_dropped(4'b0000, "after COUNTER_CLEAR");
+    drops_on(4'b0100, "drops on SM2");
+    for (int s = 0; s < 4; s++)
+      gen_rate[s] = 0;
+    drain("drops on SM2");
+    expect_dropped(4'b0100, "drops on SM2");
+    status_beside_clear(0, 4'b0100, "read offered with COUNTER_CLEAR");
+    set_counter_base();
+    expect_dropped(4'b0000, "after a COUNTER_CLEAR beside a read");
+    drops_on(4'b0010, "drops on SM1");
+    for (int s = 0; s < 4; s++)
+      gen_rate[s] = 0;
+    drain("drops on SM1");
+    expect_dropped(4'b0010, "drops on SM1");
+    status_beside_clear(1, 4'b0010, "read offered a cycle after COUNTER_CLEAR");
+    set_counter_base();
+    expect_dropped(4'b0000, "after a COUNTER_CLEAR ahead of a read");
+    drops_on(4'b1011, "drops on SM0, SM1 and SM3");
+    for (int s = 0; s < 4; s++)
+      gen_rate[s] = 0;
+    drain("drops on SM0, SM1 and SM3");
+    expect_dropped(4'b1011, "drops on SM0, SM1 and SM3");
+    status_beside_clear(-1, 4'b1011, "read offered after BVALID");
+    set_counter_base();
+    expect_dropped(4'b0000, "after a COUNTER_CLEAR with BVALID held");
+    check_counters("axil, drops cleared");
   endtask
 
   // main
@@ -2207,6 +2464,8 @@
       $error("bench failed");
       $finish;
     end
+    $display("drop flags: %0d STATUS reads, %0d flags known to the model and checked, %0d of them set",
+             status_reads, flags_checked, flags_set_checked);
     $display("run %s seed %0d: %0d events, %0d packets, %0d beats, %0d lost, %0d cycles",
              test_name, seed, events_recorded[0] + events_recorded[1] + events_recorded[2] + events_recorded[3],
              scoreboard.matched, scoreboard.decoder.beats,
