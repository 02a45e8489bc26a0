`timescale 1ns/1ps

module xprop_tb;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic trace_clk = 1'b0;
  always #0.5 core_clk = ~core_clk;
  always #1.0 cfg_clk = ~cfg_clk;
  initial begin
    #0.31;
    forever #0.625 trace_clk = ~trace_clk;
  end

  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trace_rst_n = 1'b0;

  // event ports, idle unless an event is sent
  logic [3:0] ev_valid = '0;
  logic [3:0] ev_ready;
  logic [5:0] ev_warp [4];
  logic [44:0] ev_pc [4];
  logic [31:0] ev_mask [4];
  logic [2:0] ev_kind [4];
  logic [3:0] ev_taken = '0;
  logic [44:0] ev_target [4];
  logic [19:0] sm_timestamp = '0;
  initial begin
    for (int sm = 0; sm < 4; sm++) begin
      ev_warp[sm] = '0;
      ev_pc[sm] = '0;
      ev_mask[sm] = '0;
      ev_kind[sm] = '0;
      ev_target[sm] = '0;
    end
  end
  always @(posedge core_clk) begin
    sm_timestamp <= sm_timestamp + 20'd1;
  end

  // stream and control ports
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [15:0] scan_out;

  wte dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .trace_clk      (trace_clk),
    .trace_rst_n    (trace_rst_n),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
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

  // unknown outputs
  // tdata, tlast, bresp and rresp count only while their valid is high, as the protocols define them.
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int unknowns_in_reset = 0;
  int beats = 0;
  task automatic expect_known(input logic [127:0] value, input string name);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("xprop: %0.2f ns %s is unknown", $realtime, name);
      end
    end
  endtask
  always #0.05 begin
    if (!checking && $isunknown({ev_ready, m_axis_tvalid, s_axil_awready, s_axil_bvalid})) begin
      unknowns_in_reset++;
    end
    if (checking) begin
      samples++;
      expect_known(ev_ready, "smN_ev_ready");
      expect_known(m_axis_tvalid, "m_axis_tvalid");
      expect_known(s_axil_awready, "s_axil_awready");
      expect_known(s_axil_wready, "s_axil_wready");
      expect_known(s_axil_arready, "s_axil_arready");
      expect_known(s_axil_bvalid, "s_axil_bvalid");
      expect_known(s_axil_rvalid, "s_axil_rvalid");
      expect_known(scan_out, "scan_out");
      if (m_axis_tvalid === 1'b1) begin
        expect_known(m_axis_tlast, "m_axis_tlast");
        expect_known(m_axis_tdata, "m_axis_tdata");
      end
      if (s_axil_bvalid === 1'b1) begin
        expect_known(s_axil_bresp, "s_axil_bresp");
      end
      if (s_axil_rvalid === 1'b1) begin
        expect_known(s_axil_rresp, "s_axil_rresp");
      end
    end
  end
  always @(posedge trace_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats++;
    end
  end

  // register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < 20 && (s_axil_awvalid || s_axil_wvalid); cycle++) begin
      @(posedge cfg_clk);
      if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
      @(negedge cfg_clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  task automatic read_register(input logic [11:0] address);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    for (int cycle = 0; cycle < 20 && s_axil_arvalid; cycle++) begin
      @(posedge cfg_clk);
      if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
      @(negedge cfg_clk);
    end
    s_axil_arvalid = 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  // a few events on each SM, to a handful of warps that were never written
  task automatic send_events(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int sm = 0; sm < 4; sm++) begin
        ev_valid[sm] = ($urandom_range(0, 3) == 0);
        ev_warp[sm] = 6'($urandom_range(0, 7));
        ev_pc[sm] = {13'($urandom), $urandom};
        ev_mask[sm] = $urandom;
        ev_kind[sm] = 3'($urandom_range(0, 4));
        ev_taken[sm] = 1'($urandom);
        ev_target[sm] = {13'($urandom), $urandom};
      end
    end
    @(negedge core_clk);
    ev_valid = '0;
  endtask

  task automatic reset_domain(input string domain);
    @(negedge cfg_clk);
    case (domain)
      "core": core_rst_n = 1'b0;
      "cfg": cfg_rst_n = 1'b0;
      default: trace_rst_n = 1'b0;
    endcase
    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trace_rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // every domain starts unknown and in reset, and the check begins once each reset has
    // passed its synchronizer and reached the output registers
    fork
      repeat (6) @(posedge core_clk);
      repeat (6) @(posedge cfg_clk);
      repeat (6) @(posedge trace_clk);
    join
    checking = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge trace_clk) trace_rst_n = 1'b1;
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    repeat (10) @(posedge cfg_clk);

    // idle, then a capture with events and a flush
    read_register(12'h000);
    write_register(12'h004, 32'h1);
    send_events(50);
    read_register(12'h008);
    write_register(12'h004, 32'h2);
    repeat (100) @(posedge core_clk);
    read_register(12'h008);
    read_register(12'h100);

    // each reset alone, with a capture and events after it
    reset_domain("core");
    send_events(20);
    reset_domain("trace");
    send_events(20);
    reset_domain("cfg");
    write_register(12'h004, 32'h1);
    send_events(20);
    repeat (50) @(posedge cfg_clk);

    $display("xprop: %0d unknown samples before reset acted", unknowns_in_reset);
    $display("xprop: %0d samples after, %0d unknown, %0d beats taken", samples, unknowns, beats);
    // a simulator that starts from known values proves nothing here
    if (unknowns_in_reset == 0) begin
      $error("xprop: FAIL, the outputs were never unknown before reset, so the start was not four-state");
    end else if (unknowns > 0) begin
      $error("xprop: FAIL, an output was unknown after reset");
    end else if (beats == 0) begin
      $error("xprop: FAIL, no beat left the block, so the stream was not exercised");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
