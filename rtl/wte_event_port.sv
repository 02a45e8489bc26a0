module wte_event_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capturing,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [5:0]  ev_warp,
  input  logic [44:0] ev_pc,
  input  logic [31:0] ev_mask,
  input  logic [2:0]  ev_kind,
  input  logic        ev_taken,
  input  logic [44:0] ev_target,
  input  logic [19:0] timestamp,
  output logic        port_valid,
  output logic [5:0]  port_warp,
  output logic [44:0] port_pc,
  output logic [31:0] port_mask,
  output logic [2:0]  port_kind,
  output logic        port_taken,
  output logic [44:0] port_target,
  output logic [19:0] port_timestamp
);

  // ready is the synchronized reset itself, so it is high in the first cycle after the reset ends
  assign ev_ready = rst_n;

  // events of a stopped capture are rejected here
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= ev_valid & capturing;
  end

  // the timestamp is sampled in every cycle, with or without an event
  always_ff @(posedge clk) begin
    port_warp      <= ev_warp;
    port_pc        <= ev_pc;
    port_mask      <= ev_mask;
    port_kind      <= ev_kind;
    port_taken     <= ev_taken;
    port_target    <= ev_target;
    port_timestamp <= timestamp;
  end

endmodule
