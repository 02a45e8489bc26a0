module wte_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [5:0]   ev_warp,
  input  logic [44:0]  ev_pc,
  input  logic [31:0]  ev_mask,
  input  logic [2:0]   ev_kind,
  input  logic         ev_taken,
  input  logic [44:0]  ev_target,
  input  logic [19:0]  timestamp,

  input  logic         capturing,
  input  logic         capture_start,
  input  logic         sm_enable,
  input  logic [63:0]  warp_mask,
  input  logic         addr_filter,
  input  logic [44:0]  addr_low,
  input  logic [44:0]  addr_high,
  input  logic         flush_start,
  output logic         walk_busy,
  output logic         walk_done,
  input  logic         link_down,
  output logic         event_taken,

  output logic         pkt_valid,
  output logic [159:0] pkt_data,
  output logic [5:0]   pkt_len,
  output logic         pkt_full,
  output logic         pkt_stale,
  output logic [5:0]   pkt_warp,
  input  logic         drop_valid,
  input  logic [5:0]   drop_warp,
  input  logic [3:0]   queue_free
);

  logic        port_valid;
  logic [5:0]  port_warp;
  logic [44:0] port_pc;
  logic [31:0] port_mask;
  logic [2:0]  port_kind;
  logic        port_taken;
  logic [44:0] port_target;
  logic [19:0] port_timestamp;
  logic        filter_pass;

  wte_event_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .capturing      (capturing),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_warp        (ev_warp),
    .ev_pc          (ev_pc),
    .ev_mask        (ev_mask),
    .ev_kind        (ev_kind),
    .ev_taken       (ev_taken),
    .ev_target      (ev_target),
    .timestamp      (timestamp),
    .port_valid     (port_valid),
    .port_warp      (port_warp),
    .port_pc        (port_pc),
    .port_mask      (port_mask),
    .port_kind      (port_kind),
    .port_taken     (port_taken),
    .port_target    (port_target),
    .port_timestamp (port_timestamp)
  );

  assign event_taken = port_valid;

  wte_filter u_filter (
    .warp        (port_warp),
    .pc          (port_pc),
    .sm_enable   (sm_enable),
    .warp_mask   (warp_mask),
    .addr_filter (addr_filter),
    .addr_low    (addr_low),
    .addr_high   (addr_high),
    .pass        (filter_pass)
  );

  logic        update_valid;
  logic [3:0]  update_type;
  logic [5:0]  update_warp;
  logic        update_walk;
  logic        update_stale;
  logic [19:0] update_timestamp;
  logic [19:0] update_time_delta;
  logic [15:0] update_atoms;
  logic [4:0]  update_atom_count;
  logic [44:0] update_addr;
  logic [44:0] update_addr_old;
  logic [31:0] update_mask;
  logic [31:0] update_mask_old;
  logic [1:0]  encoder_pending;

  wte_state_stage u_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_valid        (port_valid),
    .port_warp         (port_warp),
    .port_pc           (port_pc),
    .port_mask         (port_mask),
    .port_kind         (port_kind),
    .port_taken        (port_taken),
    .port_target       (port_target),
    .port_timestamp    (port_timestamp),
    .filter_pass       (filter_pass),
    .capture_start     (capture_start),
    .link_down         (link_down),
    .flush_start       (flush_start),
    .walk_busy         (walk_busy),
    .walk_done         (walk_done),
    .queue_free        (queue_free),
    .encoder_pending   (encoder_pending),
    .drop_valid        (drop_valid),
    .drop_warp         (drop_warp),
    .update_valid      (update_valid),
    .update_type       (update_type),
    .update_warp       (update_warp),
    .update_walk       (update_walk),
    .update_stale      (update_stale),
    .update_timestamp  (update_timestamp),
    .update_time_delta (update_time_delta),
    .update_atoms      (update_atoms),
    .update_atom_count (update_atom_count),
    .update_addr       (update_addr),
    .update_addr_old   (update_addr_old),
    .update_mask       (update_mask),
    .update_mask_old   (update_mask_old)
  );

  wte_encoder #(
    .LANE (LANE)
  ) u_encoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .update_valid      (update_valid),
    .update_type       (update_type),
    .update_warp       (update_warp),
    .update_walk       (update_walk),
    .update_stale      (update_stale),
    .update_timestamp  (update_timestamp),
    .update_time_delta (update_time_delta),
    .update_atoms      (update_atoms),
    .update_atom_count (update_atom_count),
    .update_addr       (update_addr),
    .update_addr_old   (update_addr_old),
    .update_mask       (update_mask),
    .update_mask_old   (update_mask_old),
    .drop_valid        (drop_valid),
    .drop_warp         (drop_warp),
    .pending           (encoder_pending),
    .pkt_valid         (pkt_valid),
    .pkt_data          (pkt_data),
    .pkt_len           (pkt_len),
    .pkt_full          (pkt_full),
    .pkt_stale         (pkt_stale),
    .pkt_warp          (pkt_warp)
  );

endmodule
