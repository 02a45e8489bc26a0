module filter_tb;

  logic [5:0]  warp;
  logic [44:0] pc;
  logic        sm_enable;
  logic [63:0] warp_mask;
  logic        addr_filter;
  logic [44:0] addr_low;
  logic [44:0] addr_high;
  logic        pass;

  wte_filter dut (
    .warp        (warp),
    .pc          (pc),
    .sm_enable   (sm_enable),
    .warp_mask   (warp_mask),
    .addr_filter (addr_filter),
    .addr_low    (addr_low),
    .addr_high   (addr_high),
    .pass        (pass)
  );

  localparam logic [44:0] ONES = '1;
  localparam int SHOWN = 16;
  localparam int RANDOM_VECTORS = 4000;

  // The bench keeps its own xorshift generator, so both simulators see the same vectors.
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic logic [44:0] random_pc();
    return 45'(next_random() >> 19);
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic logic [44:0] low_mask(input int bit_index);
    return (45'd1 << bit_index) - 45'd1;
  endfunction

  // reference model
  function automatic logic model_pass();
    logic in_range;
    in_range = (pc >= addr_low) && (pc <= addr_high);
    return sm_enable && warp_mask[warp] && (!addr_filter || in_range);
  endfunction

  int checks = 0;
  int failures = 0;
  bit failed_steps [string];

  // the first mismatch of each step is shown, up to SHOWN steps
  task automatic check(input string step);
    logic expected;
    #1;
    expected = model_pass();
    checks++;
    if (pass !== expected) begin
      failures++;
      if (!failed_steps.exists(step) && (failed_steps.num() < SHOWN)) begin
        failed_steps[step] = 1'b1;
        $display("filter_range: FAIL %s: warp %0d pc 0x%012h addr_low 0x%012h addr_high 0x%012h sm_enable %b warp_mask 0x%016h addr_filter %b, expected %b, got %b",
                 step, warp, pc, addr_low, addr_high, sm_enable, warp_mask, addr_filter, expected, pass);
      end
    end
  endtask

  task automatic open_event(input logic [44:0] event_pc);
    warp = 6'(next_random());
    warp_mask = '1;
    sm_enable = 1'b1;
    addr_filter = 1'b1;
    pc = event_pc;
  endtask

  // pc and the bound agree above bit_index and differ at it
  // Fill 0 and 1 give the upper bits as all zeros and all ones. Fill 2 and 3 set the lower bits
  // so that they alone would decide the opposite way or the same way.
  task automatic first_difference(input bit high_bound, input int bit_index, input bit pc_greater, input int fill);
    logic [44:0] upper;
    logic [44:0] pc_lower;
    logic [44:0] bound_lower;
    logic [44:0] bound;
    logic [44:0] at_bit;
    string relation;
    string bound_name;

    upper = (fill == 0) ? '0 : (fill == 1) ? ONES : random_pc();
    pc_lower = random_pc();
    bound_lower = random_pc();
    if (fill == 2) begin
      pc_lower = pc_greater ? '0 : ONES;
      bound_lower = ~pc_lower;
    end else if (fill == 3) begin
      pc_lower = pc_greater ? ONES : '0;
      bound_lower = ~pc_lower;
    end
    upper &= ~(low_mask(bit_index) | (45'd1 << bit_index));
    at_bit = 45'd1 << bit_index;

    open_event(upper | (pc_greater ? at_bit : '0) | (pc_lower & low_mask(bit_index)));
    bound = upper | (pc_greater ? '0 : at_bit) | (bound_lower & low_mask(bit_index));
    addr_low = high_bound ? '0 : bound;
    addr_high = high_bound ? bound : ONES;
    relation = pc_greater ? ">" : "<";
    bound_name = "addr_low";
    if (high_bound) begin
      bound_name = "addr_high";
    end
    check($sformatf("pc %s %s, first difference at bit %0d", relation, bound_name, bit_index));
  endtask

  task automatic against_bound(input bit high_bound, input logic [44:0] event_pc, input logic [44:0] bound, input string step);
    open_event(event_pc);
    addr_low = high_bound ? '0 : bound;
    addr_high = high_bound ? bound : ONES;
    check(step);
  endtask

  initial begin
    logic [44:0] base;
    logic [44:0] extremes [4];
    logic [44:0] low;
    logic [44:0] high;
    int choice;

    // first difference at every bit, from the top
    for (int high_bound = 0; high_bound < 2; high_bound++) begin
      for (int bit_index = 44; bit_index >= 0; bit_index--) begin
        for (int fill = 0; fill < 12; fill++) begin
          first_difference(1'(high_bound), bit_index, 1'b1, fill);
          first_difference(1'(high_bound), bit_index, 1'b0, fill);
        end
      end
    end

    // pc equal to the bound
    for (int high_bound = 0; high_bound < 2; high_bound++) begin
      for (int bit_index = 0; bit_index < 45; bit_index++) begin
        base = 45'd1 << bit_index;
        against_bound(1'(high_bound), base, base, "pc equal to the bound, one bit set");
        against_bound(1'(high_bound), ~base, ~base, "pc equal to the bound, one bit clear");
      end
      for (int vector = 0; vector < 32; vector++) begin
        base = random_pc();
        against_bound(1'(high_bound), base, base, "pc equal to the bound, random");
      end
    end

    // one apart, across a carry out of every bit
    for (int high_bound = 0; high_bound < 2; high_bound++) begin
      for (int bit_index = 0; bit_index < 45; bit_index++) begin
        base = (random_pc() & ~low_mask(bit_index)) | (45'd1 << bit_index);
        against_bound(1'(high_bound), base - 45'd1, base, "pc one below the bound");
        against_bound(1'(high_bound), base, base - 45'd1, "pc one above the bound");
      end
    end

    // extremes
    extremes = '{45'd0, 45'd1, ONES - 45'd1, ONES};
    for (int pc_index = 0; pc_index < 4; pc_index++) begin
      for (int low_index = 0; low_index < 4; low_index++) begin
        for (int high_index = 0; high_index < 4; high_index++) begin
          open_event(extremes[pc_index]);
          addr_low = extremes[low_index];
          addr_high = extremes[high_index];
          check("extremes");
        end
      end
    end

    // empty range, addr_low above addr_high
    for (int vector = 0; vector < 64; vector++) begin
      high = random_pc() >> (vector % 45);
      low = high + 45'd1 + (random_pc() >> (vector % 45 + 1));
      if (low <= high) begin
        low = high + 45'd1;
      end
      if (low == '0) begin
        {low, high} = {ONES, ONES - 45'd1};
      end
      case (vector % 4)
        0: open_event(high);
        1: open_event(low);
        2: open_event(high + ((low - high) >> 1));
        default: open_event(random_pc());
      endcase
      addr_low = low;
      addr_high = high;
      addr_filter = vector[4];
      check("empty range");
    end

    // address filter off, pc outside the range
    for (int vector = 0; vector < 32; vector++) begin
      low = random_pc() | 45'h100_0000_0000;
      open_event(vector[0] ? low - 45'd1 - (random_pc() & 45'hFF_FFFF) : low + 45'h80_0000_0000);
      addr_low = low;
      addr_high = low + 45'h7F_FFFF_FFFF;
      addr_filter = 1'b0;
      check("address filter off");
    end

    // SM disabled, pc inside the range
    for (int vector = 0; vector < 32; vector++) begin
      low = random_pc() >> 1;
      open_event(low + (random_pc() >> 4));
      addr_low = low;
      addr_high = pc + (random_pc() >> 4);
      addr_filter = vector[0];
      sm_enable = 1'b0;
      check("SM disabled");
    end

    // every warp mask bit alone, set and clear
    for (int mask_index = 0; mask_index < 64; mask_index++) begin
      for (int variant = 0; variant < 4; variant++) begin
        low = random_pc() >> 1;
        open_event(low + (random_pc() >> 2));
        addr_low = low;
        addr_high = pc;
        addr_filter = variant[1];
        warp = 6'(mask_index);
        warp_mask = variant[0] ? (64'd1 << mask_index) : ~(64'd1 << mask_index);
        check("warp mask bit");
        warp = 6'(mask_index + 1 + random_below(63));
        check("warp mask, other warp");
      end
    end

    // random, with pc often near a bound or sharing its upper bits
    for (int vector = 0; vector < RANDOM_VECTORS; vector++) begin
      low = random_pc();
      high = random_pc();
      if ((random_below(4) != 0) && (low > high)) begin
        {low, high} = {high, low};
      end
      choice = random_below(6);
      case (choice)
        0: pc = random_pc();
        1: pc = low + 45'(random_below(5)) - 45'd2;
        2: pc = high + 45'(random_below(5)) - 45'd2;
        3: pc = (low & ~low_mask(random_below(45))) | (random_pc() & low_mask(random_below(45)));
        4: pc = (high & ~low_mask(random_below(45))) | (random_pc() & low_mask(random_below(45)));
        default: pc = low + ((high - low) >> 1);
      endcase
      warp = 6'(next_random());
      warp_mask = next_random() | next_random();
      sm_enable = random_below(8) != 0;
      addr_filter = random_below(4) != 0;
      addr_low = low;
      addr_high = high;
      check("random");
    end

    if (failures != 0) begin
      $fatal(1, "filter_range: FAIL, %0d of %0d checks mismatched", failures, checks);
    end
    $display("filter_range: PASS, %0d checks", checks);
    $finish;
  end

endmodule
