{
  "top": "wte",
  "files": [
    "rtl/wte_sync.sv",
    "rtl/wte_reset_sync.sv",
    "rtl/wte_clock_gate.sv",
    "rtl/wte_clock_mux.sv",
    "rtl/wte_sram_64x64.sv",
    "rtl/wte_sram_128x64.sv",
    "rtl/wte_event_port.sv",
    "rtl/wte_filter.sv",
    "rtl/wte_state_stage.sv",
    "rtl/wte_encoder.sv",
    "rtl/wte_lane.sv",
    "rtl/wte_packet_queue.sv",
    "rtl/wte_pack_node.sv",
    "rtl/wte_pack_root.sv",
    "rtl/wte_out_fifo.sv",
    "rtl/wte_axis_master.sv",
    "rtl/wte_counters.sv",
    "rtl/wte_csr.sv",
    "rtl/wte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "trace_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "trace_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wte_tb",
    "files": ["tb/wte_ref_pkg.sv", "tb/wte_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_trace +seed=3",
      "+test=reset_cfg +seed=4",
      "+test=overflow +seed=5",
      "+test=stalls +seed=6",
      "+test=flush +seed=7",
      "+test=flush_reset +seed=8",
      "+test=filter +seed=9",
      "+test=atoms +seed=10",
      "+test=ages +seed=11",
      "+test=axil +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wte_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/wte_func.sdc", "constraints/wte_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
