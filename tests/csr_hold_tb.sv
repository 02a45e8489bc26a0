`timescale 1ns/1ps

module csr_hold_tb;

  // clocks, edge-aligned 2:1
  logic core_clk = 1'b1;
  logic cfg_clk = 1'b1;
  always #0.5 core_clk = ~core_clk;
  always #1.0 cfg_clk = ~cfg_clk;

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // control port
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;

  // unused core-side outputs
  logic        capturing;
  logic        capture_start;
  logic        flush_start;
  logic        counter_clear;
  logic [3:0]  sm_enable;
  logic [63:0] warp_mask;
  logic        addr_filter;
  logic [44:0] addr_low;
  logic [44:0] addr_high;
  logic [15:0] sync_interval;
  logic        pad_request;

  logic [3:0]  counter_select;
  logic [47:0] counter_value;

  wte_csr dut (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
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
    .s_axil_rready  (s_axil_rready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .capturing      (capturing),
    .capture_start  (capture_start),
    .flush_start    (flush_start),
    .counter_clear  (counter_clear),
    .sm_enable      (sm_enable),
    .warp_mask      (warp_mask),
    .addr_filter    (addr_filter),
    .addr_low       (addr_low),
    .addr_high      (addr_high),
    .sync_interval  (sync_interval),
    .pad_request    (pad_request),
    .walk_busy      (4'h0),
    .walk_done      (4'h0),
    .queues_empty   (1'b1),
    .nodes_empty    (1'b1),
    .root_empty     (1'b1),
    .link_down      (1'b0),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

  // counter bank
  // Slots 0 to 11 are SM n's events, packets and drops at 3n to 3n+2, and slot 12 is the
  // beats counter. Every counter counts in every core cycle, and the bench can load any of
  // them so that its value lies just below a carry into bit 32.
  localparam int COUNTERS = 13;
  localparam int BEATS = 12;
  localparam int SM1_PACKETS = 4;
  localparam int SM2_DROPS = 8;

  logic [47:0] counter_q [COUNTERS];
  logic        load_request = 1'b0;
  int          load_slot = 0;
  logic [47:0] load_value = '0;

  function automatic int slot_of_select(input logic [3:0] select);
    return (select[1:0] == 2'd3) ? BEATS : 3 * int'(select[3:2]) + int'(select[1:0]);
  endfunction

  always @(posedge core_clk) begin
    for (int slot = 0; slot < COUNTERS; slot++) begin
      if (!core_rst_n) begin
        counter_q[slot] <= '0;
      end else if (load_request && (load_slot == slot)) begin
        counter_q[slot] <= load_value;
      end else begin
        counter_q[slot] <= counter_q[slot] + 48'd1;
      end
    end
  end

  assign counter_value = counter_q[slot_of_select(counter_select)];

  function automatic logic [11:0] lo_address(input int slot);
    return (slot == BEATS) ? 12'h040 : 12'(256 + 32 * (slot / 3) + 8 * (slot % 3));
  endfunction

  function automatic string counter_name(input int slot);
    string kinds [3] = '{"EVENTS", "PACKETS", "DROPS"};
    return (slot == BEATS) ? "BEATS" : $sformatf("SM%0d_%s", slot / 3, kinds[slot % 3]);
  endfunction

  // distinct bits 47:32 for every counter and round, so a holding register loaded from
  // another counter or left from an earlier round never matches
  function automatic logic [15:0] upper_bits(input int round, input int slot);
    return 16'(16'h1111 * (slot + 1) + 16'h0022 * round);
  endfunction

  task automatic load_counter(input int slot, input logic [47:0] value);
    @(negedge core_clk);
    load_slot = slot;
    load_value = value;
    load_request = 1'b1;
    @(negedge core_clk);
    load_request = 1'b0;
  endtask

  // control port reads
  int failures = 0;
  int pairs = 0;
  int straddles = 0;
  int carried = 0;

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge cfg_clk); while (!s_axil_arready);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) begin
      $display("csr_hold: mismatch at 0x%03h, response %b instead of OKAY", address, s_axil_rresp);
      failures++;
    end
  endtask

  // A _LO read samples the counter somewhere between the request and the response, and the
  // counter only counts up in between, so the low word names exactly one value in that span.
  logic [47:0] lo_value [COUNTERS];

  task automatic read_lo(input int slot);
    logic [47:0] first;
    logic [31:0] lo_word;
    first = counter_q[slot];
    read_word(lo_address(slot), lo_word);
    lo_value[slot] = {first[47:32], lo_word};
    if (lo_value[slot] < first) begin
      lo_value[slot] += 48'h1_0000_0000;
    end
    if ($isunknown(lo_word) || (lo_value[slot] > counter_q[slot])) begin
      $display("csr_hold: mismatch %s, _LO gave 0x%08h, the counter was 0x%012h to 0x%012h",
               counter_name(slot), lo_word, first, counter_q[slot]);
      failures++;
    end
  endtask

  // _HI returns bits 47:32 as they were at the last _LO read of the same counter
  task automatic read_hi(input int slot);
    logic [31:0] hi_word;
    read_word(lo_address(slot) + 12'h004, hi_word);
    pairs++;
    if (hi_word !== {16'h0000, lo_value[slot][47:32]}) begin
      $display("csr_hold: mismatch %s, _HI gave 0x%08h, the last _LO read 0x%012h",
               counter_name(slot), hi_word, lo_value[slot]);
      failures++;
    end
    if (counter_q[slot][47:32] != lo_value[slot][47:32]) begin
      straddles++;
    end
  endtask

  // the stimulus must place the carries where each step below says
  task automatic expect_straddles(input string step, input int count);
    if (straddles != count) begin
      $display("csr_hold: mismatch in the stimulus, %s had %0d _HI reads after a carry instead of %0d",
               step, straddles, count);
      failures++;
    end
    carried += straddles;
    straddles = 0;
  endtask

  // the carry into bit 32 falls between the _LO and the _HI read
  task automatic pair_across_carry(input int round, input int slot);
    load_counter(slot, {upper_bits(round, slot) - 16'd1, 32'hFFFF_FFFA});
    read_lo(slot);
    read_hi(slot);
  endtask

  // watchdog
  initial begin
    #100us;
    $fatal(1, "csr_hold: FAIL, watchdog, the reads had not ended after 100 us");
  end

  initial begin
    int lo_order [COUNTERS];
    int hi_order [COUNTERS];

    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // each counter alone
    for (int slot = 0; slot < COUNTERS; slot++) begin
      pair_across_carry(0, slot);
    end
    expect_straddles("each counter alone", COUNTERS);

    // every _LO first, then every _HI after all carries, twice
    // The orders differ, so every holding register is read after others were loaded.
    for (int index = 0; index < COUNTERS; index++) begin
      lo_order[index] = (5 * index) % COUNTERS;
      hi_order[index] = (8 * index) % COUNTERS;
    end
    for (int slot = 0; slot < COUNTERS; slot++) begin
      load_counter(slot, {upper_bits(1, slot) - 16'd1, 32'hFFFF_FF00 - 32'(16 * slot)});
    end
    for (int index = 0; index < COUNTERS; index++) begin
      read_lo(lo_order[index]);
    end
    repeat (400) @(posedge core_clk);
    for (int index = 0; index < COUNTERS; index++) begin
      read_hi(hi_order[index]);
    end
    for (int index = COUNTERS - 1; index >= 0; index--) begin
      read_hi(lo_order[index]);
    end
    expect_straddles("every _LO then every _HI", 2 * COUNTERS);

    // two SM counters of different kinds and the beats counter, interleaved across their carries
    load_counter(BEATS, {upper_bits(2, BEATS) - 16'd1, 32'hFFFF_FFF0});
    load_counter(SM1_PACKETS, {upper_bits(2, SM1_PACKETS) - 16'd1, 32'hFFFF_FFF0});
    load_counter(SM2_DROPS, {upper_bits(2, SM2_DROPS) - 16'd1, 32'hFFFF_FFBC});
    read_lo(BEATS);
    read_lo(SM1_PACKETS);
    repeat (40) @(posedge core_clk);
    read_hi(BEATS);
    read_lo(SM2_DROPS);
    read_hi(SM1_PACKETS);
    read_hi(SM2_DROPS);
    read_lo(SM1_PACKETS);
    read_hi(BEATS);
    read_hi(SM1_PACKETS);
    expect_straddles("the interleaved reads", 4);

    if (failures != 0) begin
      $fatal(1, "csr_hold: FAIL, %0d mismatches in %0d _HI reads", failures, pairs);
    end
    $display("csr_hold: PASS, %0d _HI reads over %0d counters, %0d of them after a carry since their _LO",
             pairs, COUNTERS, carried);
    $finish;
  end

endmodule
