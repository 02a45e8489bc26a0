module wte #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         trace_clk,
  input  logic         trace_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // scan chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,
  input  logic         sm0_ev_valid,
  output logic         sm0_ev_ready,
  input  logic [5:0]   sm0_ev_warp,
  input  logic [44:0]  sm0_ev_pc,
  input  logic [31:0]  sm0_ev_mask,
  input  logic [2:0]   sm0_ev_kind,
  input  logic         sm0_ev_taken,
  input  logic [44:0]  sm0_ev_target,
  input  logic         sm1_ev_valid,
  output logic         sm1_ev_ready,
  input  logic [5:0]   sm1_ev_warp,
  input  logic [44:0]  sm1_ev_pc,
  input  logic [31:0]  sm1_ev_mask,
  input  logic [2:0]   sm1_ev_kind,
  input  logic         sm1_ev_taken,
  input  logic [44:0]  sm1_ev_target,
  input  logic         sm2_ev_valid,
  output logic         sm2_ev_ready,
  input  logic [5:0]   sm2_ev_warp,
  input  logic [44:0]  sm2_ev_pc,
  input  logic [31:0]  sm2_ev_mask,
  input  logic [2:0]   sm2_ev_kind,
  input  logic         sm2_ev_taken,
  input  logic [44:0]  sm2_ev_target,
  input  logic         sm3_ev_valid,
  output logic         sm3_ev_ready,
  input  logic [5:0]   sm3_ev_warp,
  input  logic [44:0]  sm3_ev_pc,
  input  logic [31:0]  sm3_ev_mask,
  input  logic [2:0]   sm3_ev_kind,
  input  logic         sm3_ev_taken,
  input  logic [44:0]  sm3_ev_target,
  input  logic [19:0]  sm_timestamp,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  // clock roots
  logic core_clk_root;
  logic cfg_clk_root;
  logic trace_clk_root;

  wte_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  wte_clock_mux u_cfg_clk_mux (
    .func_clk  (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk_root)
  );

  wte_clock_mux u_trace_clk_mux (
    .func_clk  (trace_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (trace_clk_root)
  );

  // resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic trace_rst_sync_n;

  wte_reset_sync u_core_rst_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  wte_reset_sync u_cfg_rst_sync (
    .clk       (cfg_clk_root),
    .rst_n_in  (cfg_rst_n),
    .rst_n_out (cfg_rst_sync_n)
  );

  wte_reset_sync u_trace_rst_sync (
    .clk       (trace_clk_root),
    .rst_n_in  (trace_rst_n),
    .rst_n_out (trace_rst_sync_n)
  );

  // settings and control
  logic capturing;
  logic capture_start;
  logic flush_start;
  logic counter_clear;
  logic [3:0] sm_enable;
  logic [63:0] warp_mask;
  logic addr_filter;
  logic [44:0] addr_low;
  logic [44:0] addr_high;
  logic [15:0] sync_interval;
  logic pad_request;
  logic link_down;
  logic [3:0] counter_select;
  logic [47:0] counter_value;
  logic [3:0] dropped;

  // lanes
  logic [3:0] walk_busy;
  logic [3:0] walk_done;
  logic [3:0] event_taken;
  logic lane0_pkt_valid;
  logic [159:0] lane0_pkt_data;
  logic [5:0] lane0_pkt_len;
  logic lane0_pkt_full;
  logic lane0_pkt_stale;
  logic [5:0] lane0_pkt_warp;
  logic lane0_drop_valid;
  logic [5:0] lane0_drop_warp;
  logic [3:0] lane0_queue_free;
  logic lane1_pkt_valid;
  logic [159:0] lane1_pkt_data;
  logic [5:0] lane1_pkt_len;
  logic lane1_pkt_full;
  logic lane1_pkt_stale;
  logic [5:0] lane1_pkt_warp;
  logic lane1_drop_valid;
  logic [5:0] lane1_drop_warp;
  logic [3:0] lane1_queue_free;
  logic lane2_pkt_valid;
  logic [159:0] lane2_pkt_data;
  logic [5:0] lane2_pkt_len;
  logic lane2_pkt_full;
  logic lane2_pkt_stale;
  logic [5:0] lane2_pkt_warp;
  logic lane2_drop_valid;
  logic [5:0] lane2_drop_warp;
  logic [3:0] lane2_queue_free;
  logic lane3_pkt_valid;
  logic [159:0] lane3_pkt_data;
  logic [5:0] lane3_pkt_len;
  logic lane3_pkt_full;
  logic lane3_pkt_stale;
  logic [5:0] lane3_pkt_warp;
  logic lane3_drop_valid;
  logic [5:0] lane3_drop_warp;
  logic [3:0] lane3_queue_free;

  wte_lane #(
    .LANE(0)
  ) u_lane0 (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ev_valid      (sm0_ev_valid),
    .ev_ready      (sm0_ev_ready),
    .ev_warp       (sm0_ev_warp),
    .ev_pc         (sm0_ev_pc),
    .ev_mask       (sm0_ev_mask),
    .ev_kind       (sm0_ev_kind),
    .ev_taken      (sm0_ev_taken),
    .ev_target     (sm0_ev_target),
    .timestamp     (sm_timestamp),
    .capturing     (capturing),
    .capture_start (capture_start),
    .sm_enable     (sm_enable[0]),
    .warp_mask     (warp_mask),
    .addr_filter   (addr_filter),
    .addr_low      (addr_low),
    .addr_high     (addr_high),
    .flush_start   (flush_start),
    .walk_busy     (walk_busy[0]),
    .walk_done     (walk_done[0]),
    .link_down     (link_down),
    .event_taken   (event_taken[0]),
    .pkt_valid     (lane0_pkt_valid),
    .pkt_data      (lane0_pkt_data),
    .pkt_len       (lane0_pkt_len),
    .pkt_full      (lane0_pkt_full),
    .pkt_stale     (lane0_pkt_stale),
    .pkt_warp      (lane0_pkt_warp),
    .drop_valid    (lane0_drop_valid),
    .drop_warp     (lane0_drop_warp),
    .queue_free    (lane0_queue_free)
  );

  wte_lane #(
    .LANE(1)
  ) u_lane1 (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ev_valid      (sm1_ev_valid),
    .ev_ready      (sm1_ev_ready),
    .ev_warp       (sm1_ev_warp),
    .ev_pc         (sm1_ev_pc),
    .ev_mask       (sm1_ev_mask),
    .ev_kind       (sm1_ev_kind),
    .ev_taken      (sm1_ev_taken),
    .ev_target     (sm1_ev_target),
    .timestamp     (sm_timestamp),
    .capturing     (capturing),
    .capture_start (capture_start),
    .sm_enable     (sm_enable[1]),
    .warp_mask     (warp_mask),
    .addr_filter   (addr_filter),
    .addr_low      (addr_low),
    .addr_high     (addr_high),
    .flush_start   (flush_start),
    .walk_busy     (walk_busy[1]),
    .walk_done     (walk_done[1]),
    .link_down     (link_down),
    .event_taken   (event_taken[1]),
    .pkt_valid     (lane1_pkt_valid),
    .pkt_data      (lane1_pkt_data),
    .pkt_len       (lane1_pkt_len),
    .pkt_full      (lane1_pkt_full),
    .pkt_stale     (lane1_pkt_stale),
    .pkt_warp      (lane1_pkt_warp),
    .drop_valid    (lane1_drop_valid),
    .drop_warp     (lane1_drop_warp),
    .queue_free    (lane1_queue_free)
  );

  wte_lane #(
    .LANE(2)
  ) u_lane2 (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ev_valid      (sm2_ev_valid),
    .ev_ready      (sm2_ev_ready),
    .ev_warp       (sm2_ev_warp),
    .ev_pc         (sm2_ev_pc),
    .ev_mask       (sm2_ev_mask),
    .ev_kind       (sm2_ev_kind),
    .ev_taken      (sm2_ev_taken),
    .ev_target     (sm2_ev_target),
    .timestamp     (sm_timestamp),
    .capturing     (capturing),
    .capture_start (capture_start),
    .sm_enable     (sm_enable[2]),
    .warp_mask     (warp_mask),
    .addr_filter   (addr_filter),
    .addr_low      (addr_low),
    .addr_high     (addr_high),
    .flush_start   (flush_start),
    .walk_busy     (walk_busy[2]),
    .walk_done     (walk_done[2]),
    .link_down     (link_down),
    .event_taken   (event_taken[2]),
    .pkt_valid     (lane2_pkt_valid),
    .pkt_data      (lane2_pkt_data),
    .pkt_len       (lane2_pkt_len),
    .pkt_full      (lane2_pkt_full),
    .pkt_stale     (lane2_pkt_stale),
    .pkt_warp      (lane2_pkt_warp),
    .drop_valid    (lane2_drop_valid),
    .drop_warp     (lane2_drop_warp),
    .queue_free    (lane2_queue_free)
  );

  wte_lane #(
    .LANE(3)
  ) u_lane3 (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .ev_valid      (sm3_ev_valid),
    .ev_ready      (sm3_ev_ready),
    .ev_warp       (sm3_ev_warp),
    .ev_pc         (sm3_ev_pc),
    .ev_mask       (sm3_ev_mask),
    .ev_kind       (sm3_ev_kind),
    .ev_taken      (sm3_ev_taken),
    .ev_target     (sm3_ev_target),
    .timestamp     (sm_timestamp),
    .capturing     (capturing),
    .capture_start (capture_start),
    .sm_enable     (sm_enable[3]),
    .warp_mask     (warp_mask),
    .addr_filter   (addr_filter),
    .addr_low      (addr_low),
    .addr_high     (addr_high),
    .flush_start   (flush_start),
    .walk_busy     (walk_busy[3]),
    .walk_done     (walk_done[3]),
    .link_down     (link_down),
    .event_taken   (event_taken[3]),
    .pkt_valid     (lane3_pkt_valid),
    .pkt_data      (lane3_pkt_data),
    .pkt_len       (lane3_pkt_len),
    .pkt_full      (lane3_pkt_full),
    .pkt_stale     (lane3_pkt_stale),
    .pkt_warp      (lane3_pkt_warp),
    .drop_valid    (lane3_drop_valid),
    .drop_warp     (lane3_drop_warp),
    .queue_free    (lane3_queue_free)
  );

  // packet queues
  logic fifo_below_half;
  logic [3:0] enq_pulse;
  logic [3:0] drop_pulse;
  logic [3:0] queue_empty;
  logic queue0_out_valid;
  logic queue0_out_ready;
  logic [159:0] queue0_out_data;
  logic [5:0] queue0_out_len;
  logic queue1_out_valid;
  logic queue1_out_ready;
  logic [159:0] queue1_out_data;
  logic [5:0] queue1_out_len;
  logic queue2_out_valid;
  logic queue2_out_ready;
  logic [159:0] queue2_out_data;
  logic [5:0] queue2_out_len;
  logic queue3_out_valid;
  logic queue3_out_ready;
  logic [159:0] queue3_out_data;
  logic [5:0] queue3_out_len;

  wte_packet_queue #(
    .DEPTH(QUEUE_DEPTH),
    .SM(0)
  ) u_queue0 (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pkt_valid       (lane0_pkt_valid),
    .pkt_data        (lane0_pkt_data),
    .pkt_len         (lane0_pkt_len),
    .pkt_full        (lane0_pkt_full),
    .pkt_stale       (lane0_pkt_stale),
    .pkt_warp        (lane0_pkt_warp),
    .fifo_below_half (fifo_below_half),
    .link_down       (link_down),
    .drop_valid      (lane0_drop_valid),
    .drop_warp       (lane0_drop_warp),
    .queue_free      (lane0_queue_free),
    .enq_pulse       (enq_pulse[0]),
    .drop_pulse      (drop_pulse[0]),
    .empty           (queue_empty[0]),
    .out_valid       (queue0_out_valid),
    .out_ready       (queue0_out_ready),
    .out_data        (queue0_out_data),
    .out_len         (queue0_out_len)
  );

  wte_packet_queue #(
    .DEPTH(QUEUE_DEPTH),
    .SM(1)
  ) u_queue1 (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pkt_valid       (lane1_pkt_valid),
    .pkt_data        (lane1_pkt_data),
    .pkt_len         (lane1_pkt_len),
    .pkt_full        (lane1_pkt_full),
    .pkt_stale       (lane1_pkt_stale),
    .pkt_warp        (lane1_pkt_warp),
    .fifo_below_half (fifo_below_half),
    .link_down       (link_down),
    .drop_valid      (lane1_drop_valid),
    .drop_warp       (lane1_drop_warp),
    .queue_free      (lane1_queue_free),
    .enq_pulse       (enq_pulse[1]),
    .drop_pulse      (drop_pulse[1]),
    .empty           (queue_empty[1]),
    .out_valid       (queue1_out_valid),
    .out_ready       (queue1_out_ready),
    .out_data        (queue1_out_data),
    .out_len         (queue1_out_len)
  );

  wte_packet_queue #(
    .DEPTH(QUEUE_DEPTH),
    .SM(2)
  ) u_queue2 (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pkt_valid       (lane2_pkt_valid),
    .pkt_data        (lane2_pkt_data),
    .pkt_len         (lane2_pkt_len),
    .pkt_full        (lane2_pkt_full),
    .pkt_stale       (lane2_pkt_stale),
    .pkt_warp        (lane2_pkt_warp),
    .fifo_below_half (fifo_below_half),
    .link_down       (link_down),
    .drop_valid      (lane2_drop_valid),
    .drop_warp       (lane2_drop_warp),
    .queue_free      (lane2_queue_free),
    .enq_pulse       (enq_pulse[2]),
    .drop_pulse      (drop_pulse[2]),
    .empty           (queue_empty[2]),
    .out_valid       (queue2_out_valid),
    .out_ready       (queue2_out_ready),
    .out_data        (queue2_out_data),
    .out_len         (queue2_out_len)
  );

  wte_packet_queue #(
    .DEPTH(QUEUE_DEPTH),
    .SM(3)
  ) u_queue3 (
    .clk             (core_clk_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pkt_valid       (lane3_pkt_valid),
    .pkt_data        (lane3_pkt_data),
    .pkt_len         (lane3_pkt_len),
    .pkt_full        (lane3_pkt_full),
    .pkt_stale       (lane3_pkt_stale),
    .pkt_warp        (lane3_pkt_warp),
    .fifo_below_half (fifo_below_half),
    .link_down       (link_down),
    .drop_valid      (lane3_drop_valid),
    .drop_warp       (lane3_drop_warp),
    .queue_free      (lane3_queue_free),
    .enq_pulse       (enq_pulse[3]),
    .drop_pulse      (drop_pulse[3]),
    .empty           (queue_empty[3]),
    .out_valid       (queue3_out_valid),
    .out_ready       (queue3_out_ready),
    .out_data        (queue3_out_data),
    .out_len         (queue3_out_len)
  );

  // packing tree
  logic node01_out_valid;
  logic node01_out_ready;
  logic [319:0] node01_out_data;
  logic [6:0] node01_out_len;
  logic node01_empty;
  logic node23_out_valid;
  logic node23_out_ready;
  logic [319:0] node23_out_data;
  logic [6:0] node23_out_len;
  logic node23_empty;

  wte_pack_node u_node01 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .link_down (link_down),
    .a_valid   (queue0_out_valid),
    .a_ready   (queue0_out_ready),
    .a_data    (queue0_out_data),
    .a_len     (queue0_out_len),
    .b_valid   (queue1_out_valid),
    .b_ready   (queue1_out_ready),
    .b_data    (queue1_out_data),
    .b_len     (queue1_out_len),
    .out_valid (node01_out_valid),
    .out_ready (node01_out_ready),
    .out_data  (node01_out_data),
    .out_len   (node01_out_len),
    .empty     (node01_empty)
  );

  wte_pack_node u_node23 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .link_down (link_down),
    .a_valid   (queue2_out_valid),
    .a_ready   (queue2_out_ready),
    .a_data    (queue2_out_data),
    .a_len     (queue2_out_len),
    .b_valid   (queue3_out_valid),
    .b_ready   (queue3_out_ready),
    .b_data    (queue3_out_data),
    .b_len     (queue3_out_len),
    .out_valid (node23_out_valid),
    .out_ready (node23_out_ready),
    .out_data  (node23_out_data),
    .out_len   (node23_out_len),
    .empty     (node23_empty)
  );

  logic root_empty;
  logic beat_written;
  logic fifo_wr_valid;
  logic fifo_wr_ready;
  logic [127:0] fifo_wr_data;
  logic fifo_wr_last;

  wte_pack_root u_root (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .link_down     (link_down),
    .a_valid       (node01_out_valid),
    .a_ready       (node01_out_ready),
    .a_data        (node01_out_data),
    .a_len         (node01_out_len),
    .b_valid       (node23_out_valid),
    .b_ready       (node23_out_ready),
    .b_data        (node23_out_data),
    .b_len         (node23_out_len),
    .sync_request  (capture_start),
    .sync_interval (sync_interval),
    .pad_request   (pad_request),
    .empty         (root_empty),
    .wr_valid      (fifo_wr_valid),
    .wr_ready      (fifo_wr_ready),
    .wr_data       (fifo_wr_data),
    .wr_last       (fifo_wr_last),
    .beat_written  (beat_written)
  );

  // output fifo and stream
  logic fifo_rd_valid;
  logic fifo_rd_ready;
  logic [127:0] fifo_rd_data;
  logic fifo_rd_last;

  wte_out_fifo u_out_fifo (
    .core_clk    (core_clk_root),
    .core_rst_n  (core_rst_sync_n),
    .wr_valid    (fifo_wr_valid),
    .wr_ready    (fifo_wr_ready),
    .wr_data     (fifo_wr_data),
    .wr_last     (fifo_wr_last),
    .below_half  (fifo_below_half),
    .link_down   (link_down),
    .trace_clk   (trace_clk_root),
    .trace_rst_n (trace_rst_sync_n),
    .rd_valid    (fifo_rd_valid),
    .rd_ready    (fifo_rd_ready),
    .rd_data     (fifo_rd_data),
    .rd_last     (fifo_rd_last)
  );

  wte_axis_master u_axis (
    .clk           (trace_clk_root),
    .rst_n         (trace_rst_sync_n),
    .in_valid      (fifo_rd_valid),
    .in_ready      (fifo_rd_ready),
    .in_data       (fifo_rd_data),
    .in_last       (fifo_rd_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // registers and counters
  logic queues_empty;
  logic nodes_empty;

  assign queues_empty = &queue_empty;
  assign nodes_empty = node01_empty && node23_empty;

  wte_csr u_csr (
    .cfg_clk        (cfg_clk_root),
    .cfg_rst_n      (cfg_rst_sync_n),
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
    .core_clk       (core_clk_root),
    .core_rst_n     (core_rst_sync_n),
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
    .walk_busy      (walk_busy),
    .walk_done      (walk_done),
    .queues_empty   (queues_empty),
    .nodes_empty    (nodes_empty),
    .root_empty     (root_empty),
    .link_down      (link_down),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .dropped        (dropped)
  );

  wte_counters u_counters (
    .clk           (core_clk_root),
    .rst_n         (core_rst_sync_n),
    .counter_clear (counter_clear),
    .event_taken   (event_taken),
    .enq_pulse     (enq_pulse),
    .drop_pulse    (drop_pulse),
    .beat_written  (beat_written),
    .read_select   (counter_select),
    .read_value    (counter_value),
    .dropped       (dropped)
  );

  assign scan_out = '0;

endmodule
