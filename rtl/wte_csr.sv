module wte_csr (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  // the two low address bits are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        capturing,
  output logic        capture_start,
  output logic        flush_start,
  output logic        counter_clear,
  output logic [3:0]  sm_enable,
  output logic [63:0] warp_mask,
  output logic        addr_filter,
  output logic [44:0] addr_low,
  output logic [44:0] addr_high,
  output logic [15:0] sync_interval,
  output logic        pad_request,
  input  logic [3:0]  walk_busy,
  input  logic [3:0]  walk_done,
  input  logic        queues_empty,
  input  logic        nodes_empty,
  input  logic        root_empty,
  input  logic        link_down,
  output logic [3:0]  counter_select,
  input  logic [47:0] counter_value,
  input  logic [3:0]  dropped
);

  localparam logic [31:0] BLOCK_ID = 32'h5754_4501;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SM_ENABLE = 10'h003;
  localparam logic [9:0] WORD_WARP_MASK_LO = 10'h004;
  localparam logic [9:0] WORD_WARP_MASK_HI = 10'h005;
  localparam logic [9:0] WORD_ADDR_LOW_LO = 10'h006;
  localparam logic [9:0] WORD_ADDR_LOW_HI = 10'h007;
  localparam logic [9:0] WORD_ADDR_HIGH_LO = 10'h008;
  localparam logic [9:0] WORD_ADDR_HIGH_HI = 10'h009;
  localparam logic [9:0] WORD_SYNC_INTERVAL = 10'h00A;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h00B;
  localparam logic [9:0] WORD_BEATS_LO = 10'h010;
  localparam logic [9:0] WORD_BEATS_HI = 10'h011;

  // the counter select holds the sm in bits 3:2 and the counter in bits 1:0, with 3 for the beats
  localparam logic [1:0] SELECT_BEATS = 2'd3;

  function automatic logic is_sm_counter(input logic [4:0] block, input logic [1:0] counter);
    is_sm_counter = (block == 5'b00010) && (counter != 2'b11);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // write channel
  logic        awready_q;
  logic        wready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_fire;
  logic        aw_mapped;

  assign write_fire = aw_held_q && w_held_q;
  assign aw_mapped = (aw_word_q <= WORD_COUNTER_CLEAR) || (aw_word_q == WORD_BEATS_LO) || (aw_word_q == WORD_BEATS_HI) || is_sm_counter(aw_word_q[9:5], aw_word_q[2:1]);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (s_axil_awvalid && awready_q) begin
        awready_q <= 1'b0;
        aw_held_q <= 1'b1;
      end
      if (s_axil_wvalid && wready_q) begin
        wready_q <= 1'b0;
        w_held_q <= 1'b1;
      end
      if (write_fire) begin
        aw_held_q <= 1'b0;
        w_held_q <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_q <= aw_mapped ? RESP_OKAY : RESP_DECERR;
      end
      if (bvalid_q && s_axil_bready) begin
        bvalid_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end

      // the first cycle out of reset is the only idle state with both readies low
      if (!awready_q && !aw_held_q && !bvalid_q) begin
        awready_q <= 1'b1;
      end
      if (!wready_q && !w_held_q && !bvalid_q) begin
        wready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid && awready_q) begin
      aw_word_q <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && wready_q) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // registers
  logic        enable_q;
  logic        addr_filter_q;
  logic [3:0]  sm_enable_q;
  logic [63:0] warp_mask_q;
  logic [44:0] addr_low_q;
  logic [44:0] addr_high_q;
  logic [15:0] sync_interval_q;
  logic        flush_toggle_q;
  logic        clear_toggle_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      enable_q <= 1'b0;
      addr_filter_q <= 1'b0;
      sm_enable_q <= 4'hF;
      warp_mask_q <= {64{1'b1}};
      addr_low_q <= '0;
      addr_high_q <= {45{1'b1}};
      sync_interval_q <= 16'h1000;
      flush_toggle_q <= 1'b0;
      clear_toggle_q <= 1'b0;
    end else if (write_fire) begin
      case (aw_word_q)
        WORD_CTRL: begin
          if (w_strb_q[0]) begin
            enable_q <= w_data_q[0] && !w_data_q[1];
            addr_filter_q <= w_data_q[2];
            flush_toggle_q <= flush_toggle_q ^ w_data_q[1];
          end
        end
        WORD_SM_ENABLE: begin
          if (w_strb_q[0]) begin
            sm_enable_q <= w_data_q[3:0];
          end
        end
        WORD_WARP_MASK_LO: warp_mask_q[31:0] <= merge_bytes(warp_mask_q[31:0], w_data_q, w_strb_q);
        WORD_WARP_MASK_HI: warp_mask_q[63:32] <= merge_bytes(warp_mask_q[63:32], w_data_q, w_strb_q);
        WORD_ADDR_LOW_LO: addr_low_q[31:0] <= merge_bytes(addr_low_q[31:0], w_data_q, w_strb_q);
        WORD_ADDR_LOW_HI: begin
          if (w_strb_q[0]) begin
            addr_low_q[39:32] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            addr_low_q[44:40] <= w_data_q[12:8];
          end
        end
        WORD_ADDR_HIGH_LO: addr_high_q[31:0] <= merge_bytes(addr_high_q[31:0], w_data_q, w_strb_q);
        WORD_ADDR_HIGH_HI: begin
          if (w_strb_q[0]) begin
            addr_high_q[39:32] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            addr_high_q[44:40] <= w_data_q[12:8];
          end
        end
        WORD_SYNC_INTERVAL: begin
          if (w_strb_q[0]) begin
            sync_interval_q[7:0] <= w_data_q[7:0];
          end
          if (w_strb_q[1]) begin
            sync_interval_q[15:8] <= w_data_q[15:8];
          end
        end
        WORD_COUNTER_CLEAR: begin
          if (w_strb_q[0]) begin
            clear_toggle_q <= clear_toggle_q ^ w_data_q[0];
          end
        end
        default: ;
      endcase
    end
  end

  // core-side copies
  // these flops sample cfg flops without a synchronizer, because the clocks are
  // synchronous 2:1 and edge-aligned and each path is timed as one core cycle
  logic       enable_copy_q;
  logic       flush_sample_q;
  logic       flush_seen_q;
  logic       clear_sample_q;
  logic       clear_seen_q;
  logic [1:0] cfg_live_q;

  always_ff @(posedge core_clk) begin
    enable_copy_q <= enable_q;
    sm_enable <= sm_enable_q;
    warp_mask <= warp_mask_q;
    addr_filter <= addr_filter_q;
    addr_low <= addr_low_q;
    addr_high <= addr_high_q;
    sync_interval <= sync_interval_q;
    flush_sample_q <= flush_toggle_q;
    flush_seen_q <= flush_sample_q;
    clear_sample_q <= clear_toggle_q;
    clear_seen_q <= clear_sample_q;
    cfg_live_q <= {cfg_live_q[0], cfg_rst_n};
  end

  // toggle detection
  // a cfg reset returns the toggles to 0, which must not read as a request.
  // No edge counts while the cfg reset is seen now or one cycle ago, nor in the
  // first core cycle after a core reset.
  logic core_live_q;
  logic toggle_valid;
  logic flush_request;
  logic clear_request;

  assign toggle_valid = core_live_q && cfg_live_q[0] && cfg_live_q[1];
  assign flush_request = toggle_valid && (flush_sample_q != flush_seen_q);
  assign clear_request = toggle_valid && (clear_sample_q != clear_seen_q);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_live_q <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      core_live_q <= 1'b1;
      counter_clear <= clear_request;
    end
  end

  // flush sequence
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_ARM,
    FLUSH_START,
    FLUSH_WALK,
    FLUSH_DRAIN,
    FLUSH_PAD
  } flush_state_t;

  flush_state_t flush_state_q;
  flush_state_t flush_state_next;
  logic         flush_done_q;
  logic         walk_hold;
  logic         capture_allowed;
  logic         capturing_q;
  logic         capture_start_q;
  logic         link_up_q;

  assign walk_hold = (flush_state_q == FLUSH_ARM) || (flush_state_q == FLUSH_START) || (flush_state_q == FLUSH_WALK) || (|walk_busy);
  assign capture_allowed = enable_copy_q && !walk_hold;

  // a flush written during the walk joins it, because the capture is stopped
  // and no atoms can gather. A capture start ends a draining flush, since its
  // sync beat pads the last beat anyway.
  always_comb begin
    flush_state_next = flush_state_q;
    case (flush_state_q)
      FLUSH_IDLE: begin
        if (flush_request) begin
          flush_state_next = FLUSH_ARM;
        end
      end
      FLUSH_ARM: flush_state_next = FLUSH_START;
      FLUSH_START: flush_state_next = FLUSH_WALK;
      FLUSH_WALK: begin
        if (&walk_done) begin
          flush_state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (flush_request) begin
          flush_state_next = FLUSH_ARM;
        end else if (capture_start_q) begin
          flush_state_next = FLUSH_IDLE;
        end else if (queues_empty && nodes_empty) begin
          flush_state_next = FLUSH_PAD;
        end
      end
      FLUSH_PAD: begin
        if (flush_request) begin
          flush_state_next = FLUSH_ARM;
        end else if (capture_start_q || root_empty) begin
          flush_state_next = FLUSH_IDLE;
        end
      end
      default: flush_state_next = FLUSH_IDLE;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_state_q <= FLUSH_IDLE;
      flush_done_q <= 1'b0;
      flush_start <= 1'b0;
      pad_request <= 1'b0;
    end else begin
      flush_state_q <= flush_state_next;
      flush_start <= flush_state_q == FLUSH_ARM;
      pad_request <= flush_state_next == FLUSH_PAD;
      if (flush_request || capture_start_q || !cfg_live_q[0]) begin
        flush_done_q <= 1'b0;
      end else if ((flush_state_q == FLUSH_PAD) && root_empty) begin
        flush_done_q <= 1'b1;
      end
    end
  end

  // capture control
  // capture_start leads capturing by one cycle, so the synced and age vectors
  // are clear before the first event is accepted. A core reset holds the
  // capture state at ENABLE, because the port takes events from the first
  // cycle after the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capturing_q <= enable_copy_q;
      capture_start_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      capture_start_q <= capture_allowed && !capturing_q && !capture_start_q && core_live_q;
      capturing_q <= capture_allowed && (capturing_q || capture_start_q || !core_live_q);
      link_up_q <= !link_down;
    end
  end

  assign capturing = capturing_q;
  assign capture_start = capture_start_q;

  // read channel
  logic        arready_q;
  logic        ar_held_q;
  logic        rvalid_q;
  logic [9:0]  ar_word_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      arready_q <= 1'b0;
      ar_held_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (s_axil_arvalid && arready_q) begin
        arready_q <= 1'b0;
        ar_held_q <= 1'b1;
      end
      if (ar_held_q) begin
        ar_held_q <= 1'b0;
        rvalid_q <= 1'b1;
      end
      if (rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end
      if (!arready_q && !ar_held_q && !rvalid_q) begin
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arvalid && arready_q) begin
      ar_word_q <= s_axil_araddr[11:2];
    end
  end

  // counter read and holding registers
  logic [15:0] beats_hold_q;
  logic [15:0] sm_hold_q [4][3];
  logic        ar_sm_counter;
  logic        ar_mapped;
  logic        read_counter_lo;
  logic [15:0] hold_value;

  assign ar_sm_counter = is_sm_counter(ar_word_q[9:5], ar_word_q[2:1]);
  assign ar_mapped = (ar_word_q <= WORD_COUNTER_CLEAR) || (ar_word_q == WORD_BEATS_LO) || (ar_word_q == WORD_BEATS_HI) || ar_sm_counter;
  assign counter_select = ar_sm_counter ? {ar_word_q[4:3], ar_word_q[2:1]} : {2'd0, SELECT_BEATS};
  assign read_counter_lo = ((ar_word_q == WORD_BEATS_LO) || ar_sm_counter) && !ar_word_q[0];

  always_comb begin
    hold_value = beats_hold_q;
    for (int sm = 0; sm < 4; sm++) begin
      for (int counter = 0; counter < 3; counter++) begin
        if (ar_sm_counter && (counter_select == 4'(sm * 4 + counter))) begin
          hold_value = sm_hold_q[sm][counter];
        end
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      beats_hold_q <= '0;
      for (int sm = 0; sm < 4; sm++) begin
        for (int counter = 0; counter < 3; counter++) begin
          sm_hold_q[sm][counter] <= '0;
        end
      end
    end else if (ar_held_q && read_counter_lo) begin
      if (!ar_sm_counter) begin
        beats_hold_q <= counter_value[47:32];
      end
      for (int sm = 0; sm < 4; sm++) begin
        for (int counter = 0; counter < 3; counter++) begin
          if (ar_sm_counter && (counter_select == 4'(sm * 4 + counter))) begin
            sm_hold_q[sm][counter] <= counter_value[47:32];
          end
        end
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (ar_word_q)
      WORD_ID: read_data = BLOCK_ID;
      WORD_CTRL: read_data = {29'b0, addr_filter_q, 1'b0, enable_q};
      WORD_STATUS: read_data = {24'b0, dropped, link_up_q, flush_done_q, flush_state_q != FLUSH_IDLE, capturing_q && core_rst_n};
      WORD_SM_ENABLE: read_data = {28'b0, sm_enable_q};
      WORD_WARP_MASK_LO: read_data = warp_mask_q[31:0];
      WORD_WARP_MASK_HI: read_data = warp_mask_q[63:32];
      WORD_ADDR_LOW_LO: read_data = addr_low_q[31:0];
      WORD_ADDR_LOW_HI: read_data = {19'b0, addr_low_q[44:32]};
      WORD_ADDR_HIGH_LO: read_data = addr_high_q[31:0];
      WORD_ADDR_HIGH_HI: read_data = {19'b0, addr_high_q[44:32]};
      WORD_SYNC_INTERVAL: read_data = {16'b0, sync_interval_q};
      default: begin
        if (read_counter_lo) begin
          read_data = counter_value[31:0];
        end else if ((ar_word_q == WORD_BEATS_HI) || ar_sm_counter) begin
          read_data = {16'b0, hold_value};
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else if (ar_held_q) begin
      rdata_q <= read_data;
      rresp_q <= ar_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;

endmodule
