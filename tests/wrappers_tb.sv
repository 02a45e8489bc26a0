`timescale 1ns/1ps

module wrappers_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // four-state simulators show X, Verilator does not
  function automatic bit unknown(input logic [63:0] value);
`ifdef VERILATOR
    return 1'b1;
`else
    return $isunknown(value);
`endif
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic trace_clk = 1'b0;
  logic scan_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.5;
    forever begin
      trace_clk = 1'b1;
      #0.625 trace_clk = 1'b0;
      #0.625;
    end
  end
  always #5 scan_clk = ~scan_clk;

  // state memory
  logic        state_rd_en = 1'b0;
  logic [5:0]  state_rd_addr = '0;
  logic [63:0] state_rd_data;
  logic        state_wr_en = 1'b0;
  logic [5:0]  state_wr_addr = '0;
  logic [63:0] state_wr_data = '0;

  wte_sram_64x64 u_state (
    .clk     (core_clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data)
  );

  // output fifo memory
  logic        fifo_wr_en = 1'b0;
  logic [6:0]  fifo_wr_addr = '0;
  logic [63:0] fifo_wr_data = '0;
  logic        fifo_rd_en = 1'b0;
  logic [6:0]  fifo_rd_addr = '0;
  logic [63:0] fifo_rd_data;

  wte_sram_128x64 u_fifo (
    .wr_clk  (core_clk),
    .wr_en   (fifo_wr_en),
    .wr_addr (fifo_wr_addr),
    .wr_data (fifo_wr_data),
    .rd_clk  (trace_clk),
    .rd_en   (fifo_rd_en),
    .rd_addr (fifo_rd_addr),
    .rd_data (fifo_rd_data)
  );

  // memories on edges less than 1 ns apart
  logic        edge_clk = 1'b0;
  logic        edge_read_clk = 1'b0;
  logic        edge_rd_en = 1'b0;
  logic        edge_wr_en = 1'b0;
  logic [63:0] edge_wr_data = '0;
  logic [63:0] edge_state_data;
  logic [63:0] edge_fifo_data;

  wte_sram_64x64 u_state_edges (
    .clk     (edge_clk),
    .rd_en   (edge_rd_en),
    .rd_addr (6'd9),
    .rd_data (edge_state_data),
    .wr_en   (edge_wr_en),
    .wr_addr (6'd9),
    .wr_data (edge_wr_data)
  );

  wte_sram_128x64 u_fifo_edges (
    .wr_clk  (edge_clk),
    .wr_en   (edge_wr_en),
    .wr_addr (7'd9),
    .wr_data (edge_wr_data),
    .rd_clk  (edge_read_clk),
    .rd_en   (edge_rd_en),
    .rd_addr (7'd9),
    .rd_data (edge_fifo_data)
  );

  // clock gate and mux
  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  logic scan_mode = 1'b0;
  logic muxed_clk;
  int   gated_edges = 0;
  int   muxed_edges = 0;

  wte_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  wte_clock_mux u_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (muxed_clk)
  );

  always @(posedge gated_clk) gated_edges++;
  always @(posedge muxed_clk) muxed_edges++;

  // synchronizers
  logic [7:0] pointer_in = '0;
  logic [7:0] pointer_out;
  logic       reset_in = 1'b0;
  logic       reset_out;

  wte_sync #(.WIDTH(8)) u_sync (
    .clk (trace_clk),
    .d   (pointer_in),
    .q   (pointer_out)
  );

  wte_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (reset_in),
    .rst_n_out (reset_out)
  );

  // state memory: write, read back, hold, same-edge collision
  task automatic test_state_memory();
    @(negedge core_clk);
    state_wr_en = 1'b1;
    state_wr_addr = 6'd5;
    state_wr_data = 64'h0123_4567_89ab_cdef;
    @(negedge core_clk);
    state_wr_addr = 6'd6;
    state_wr_data = 64'hfedc_ba98_7654_3210;
    state_rd_en = 1'b1;
    state_rd_addr = 6'd5;
    @(negedge core_clk);
    check(state_rd_data === 64'h0123_4567_89ab_cdef, "state read after write");
    state_wr_en = 1'b0;
    state_rd_en = 1'b0;
    state_rd_addr = 6'd6;
    @(negedge core_clk);
    check(state_rd_data === 64'h0123_4567_89ab_cdef, "state read data holds without rd_en");
    state_rd_en = 1'b1;
    @(negedge core_clk);
    check(state_rd_data === 64'hfedc_ba98_7654_3210, "state read of second word");
    state_wr_en = 1'b1;
    state_wr_addr = 6'd6;
    state_wr_data = 64'h1111_2222_3333_4444;
    @(negedge core_clk);
    check(unknown(state_rd_data), "state read during write of the same word is unknown");
    state_wr_en = 1'b0;
    @(negedge core_clk);
    check(state_rd_data === 64'h1111_2222_3333_4444, "state write during read lands");
    state_wr_en = 1'b1;
    state_wr_addr = 6'd7;
    state_wr_data = 64'h5555_6666_7777_8888;
    state_rd_addr = 6'd5;
    @(negedge core_clk);
    check(state_rd_data === 64'h0123_4567_89ab_cdef, "state read beside a write of another word");
    state_wr_en = 1'b0;
    state_rd_addr = 6'd40;
    @(negedge core_clk);
    check(unknown(state_rd_data), "unwritten state word is unknown");
    state_rd_en = 1'b0;
  endtask

  // fifo memory: two clocks, rising together every 5 ns
  task automatic test_fifo_memory();
    real now;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge core_clk);
      fifo_wr_en = 1'b1;
      fifo_wr_addr = 7'(beat + 100);
      fifo_wr_data = {32'(beat), 32'hcafe_0000 + 32'(beat)};
    end
    @(negedge core_clk);
    fifo_wr_en = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge trace_clk);
      fifo_rd_en = 1'b1;
      fifo_rd_addr = 7'(beat + 100);
      @(negedge trace_clk);
      fifo_rd_en = 1'b0;
      check(fifo_rd_data === {32'(beat), 32'hcafe_0000 + 32'(beat)}, "fifo read on the trace clock");
      @(negedge trace_clk);
      check(fifo_rd_data === {32'(beat), 32'hcafe_0000 + 32'(beat)}, "fifo read data holds");
    end
    do begin
      @(posedge core_clk);
      now = $realtime;
    end while ($rtoi(now * 1000.0) % 5000 != 500);
    #4.1;
    fifo_wr_en = 1'b1;
    fifo_wr_addr = 7'd101;
    fifo_wr_data = 64'h9999_0000_9999_0000;
    fifo_rd_en = 1'b1;
    fifo_rd_addr = 7'd101;
    #1.0;
    fifo_wr_en = 1'b0;
    fifo_rd_en = 1'b0;
    #0.1;
    check(unknown(fifo_rd_data), "fifo read on a write edge of the same word is unknown");
  endtask

  // clock gate: off, on, test enable
  task automatic test_clock_gate();
    @(negedge core_clk);
    gated_edges = 0;
    repeat (4) @(negedge core_clk);
    check(gated_edges == 0, "gate off passes no edge");
    gate_enable = 1'b1;
    gated_edges = 0;
    repeat (4) @(negedge core_clk);
    check(gated_edges == 4, "gate on passes every edge");
    gate_enable = 1'b0;
    gate_test_enable = 1'b1;
    gated_edges = 0;
    repeat (4) @(negedge core_clk);
    check(gated_edges == 4, "test enable opens the gate");
    gate_test_enable = 1'b0;
    // an enable pulse in the high phase must not reach the output
    gated_edges = 0;
    @(posedge core_clk);
    #0.1 gate_enable = 1'b1;
    #0.2 gate_enable = 1'b0;
    repeat (2) @(negedge core_clk);
    check(gated_edges == 0, "enable in the high phase is ignored");
    check(gated_clk === 1'b0, "gated clock low while off");
  endtask

  // clock mux: scan_mode picks scan_clk
  task automatic test_clock_mux();
    @(negedge scan_clk);
    muxed_edges = 0;
    #20;
    check(muxed_edges == 20, "mux passes the functional clock");
    scan_mode = 1'b1;
    @(negedge scan_clk);
    muxed_edges = 0;
    #40;
    check(muxed_edges == 4, "mux passes the scan clock");
    scan_mode = 1'b0;
  endtask

  // synchronizers: two edges of latency
  task automatic test_synchronizers();
    @(negedge trace_clk);
    pointer_in = 8'ha5;
    @(negedge trace_clk);
    check(pointer_out !== 8'ha5, "pointer not through after one edge");
    @(negedge trace_clk);
    check(pointer_out === 8'ha5, "pointer through after two edges");
    @(negedge core_clk);
    reset_in = 1'b1;
    @(negedge core_clk);
    check(reset_out === 1'b0, "reset release not through after one edge");
    @(negedge core_clk);
    check(reset_out === 1'b1, "reset release through after two edges");
    reset_in = 1'b0;
    repeat (2) @(negedge core_clk);
    check(reset_out === 1'b0, "reset assertion through after two edges");
  endtask

  // separate edges that fall in one whole ns must not count as one edge
  task automatic pulse(ref logic clk, input realtime at);
    #(at - $realtime);
    clk = 1'b1;
    #0.05 clk = 1'b0;
  endtask

  task automatic test_close_edges();
    realtime base = $ceil($realtime) + 10.0;
    edge_wr_en = 1'b1;
    edge_wr_data = 64'h0a0a_0b0b_0c0c_0d0d;
    pulse(edge_clk, base + 0.504);
    edge_wr_en = 1'b0;
    edge_rd_en = 1'b1;
    pulse(edge_clk, base + 1.496);
    edge_rd_en = 1'b0;
    #0.1;
    check(edge_state_data === 64'h0a0a_0b0b_0c0c_0d0d, "state read one edge after its write, both in one whole ns");
    edge_rd_en = 1'b1;
    pulse(edge_clk, base + 10.504);
    edge_rd_en = 1'b0;
    edge_wr_en = 1'b1;
    edge_wr_data = 64'h1212_3434_5656_7878;
    pulse(edge_clk, base + 11.496);
    edge_wr_en = 1'b0;
    edge_rd_en = 1'b1;
    pulse(edge_clk, base + 13.0);
    edge_rd_en = 1'b0;
    #0.1;
    check(edge_state_data === 64'h1212_3434_5656_7878, "state read after a write that followed a read in one whole ns");
    edge_wr_en = 1'b1;
    edge_wr_data = 64'h2323_4545_6767_8989;
    pulse(edge_clk, base + 20.6);
    edge_wr_en = 1'b0;
    edge_rd_en = 1'b1;
    pulse(edge_read_clk, base + 21.4);
    edge_rd_en = 1'b0;
    #0.1;
    check(edge_fifo_data === 64'h2323_4545_6767_8989, "fifo read 0.8 ns after its write, both in one whole ns");
  endtask

  initial begin
    #1000;
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    repeat (3) @(negedge core_clk);
    test_state_memory();
    test_fifo_memory();
    test_clock_gate();
    test_clock_mux();
    test_synchronizers();
    test_close_edges();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
