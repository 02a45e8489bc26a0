# speed grade
# One file serves both grades. WTE_GRADE, which the layout flow and each sign-off configuration set,
# selects the functional periods: the mission grade (core 1,000, cfg 2,000, trace 1,250 ps) or the
# fast grade (core 909, cfg 1,818, trace 1,136 ps). cfg_clk stays core_clk divided by two and
# edge-aligned at both. Uncertainties, port budgets and bounds are absolute and the same at both.
if {![info exists ::env(WTE_GRADE)]} {
  error "constraints: WTE_GRADE is not set (mission or fast)"
}
switch -- $::env(WTE_GRADE) {
  mission { lassign {1000 2000 1250} core_period cfg_period trace_period }
  fast    { lassign {909 1818 1136} core_period cfg_period trace_period }
  default { error "constraints: unknown WTE_GRADE '$::env(WTE_GRADE)' (mission or fast)" }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name trace_clk -period $trace_period [get_ports trace_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks trace_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_mode low selects the functional clock at each root mux, and scan_en low closes the scan paths
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {core_clk cfg_clk trace_clk scan_clk}]
set event_inputs [get_ports {sm*_ev_valid sm*_ev_warp* sm*_ev_pc* sm*_ev_mask* sm*_ev_kind* sm*_ev_taken sm*_ev_target* sm_timestamp*}]
set event_outputs [get_ports {sm*_ev_ready}]
set stream_inputs [get_ports {m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set reset_inputs [get_ports {core_rst_n cfg_rst_n trace_rst_n}]
set test_inputs [get_ports {scan_mode scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $event_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $control_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4.0 [all_outputs]

# on-chip variation
# The state and FIFO macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# bottom edge, event ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs
set_output_delay {*}$core_outside -max 500 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# right edge, axi4-stream master
set trace_outside [at_mean_arrival trace_clk]
set_input_delay {*}$trace_outside -max 550 $stream_inputs
set_input_delay {*}$trace_outside -min 0 $stream_inputs
set_output_delay {*}$trace_outside -max 500 $stream_outputs
set_output_delay {*}$trace_outside -min 0 $stream_outputs

# left edge, axi4-lite slave
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 900 $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs
set_output_delay {*}$cfg_outside -max 800 $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs

# crossing bound
# The Gray pointer bits, the reset indications, the last flags and the raw resets take one bound at both
# grades. It is set with -ignore_clock_latency, so it leaves room for the spread of the launch and capture
# clocks (skew up to 80 ps) and for jitter (30 ps) within the fast core period: 909 - 80 - 30, about 800 ps.
set crossing_bound 800

# raw resets
# Each raw reset is asynchronous to its clock and reaches only the first stage of its own synchronizer.
# The bound keeps the wire short, and the hold check is removed because the synchronizer absorbs any arrival.
# Each raw reset is referred to its own clock so that the timer checks the path at all; the bound below
# replaces the single-cycle requirement that this reference alone would set.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_input_delay {*}$trace_outside 0 [get_ports trace_rst_n]
set reset_first_stages [get_pins {u_core_rst_sync.sync_stage1*/D u_cfg_rst_sync.sync_stage1*/D u_trace_rst_sync.sync_stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs -to $reset_first_stages
set_false_path -hold -from $reset_inputs -to $reset_first_stages

# trace_clk crossings
# trace_clk is asynchronous to core_clk. The FIFO's Gray pointers and reset indications cross into the first
# stage of a two-flop synchronizer. The crossing bound keeps a pointer's bits within one core_clk period of
# each other, clock spread and jitter included, and hold is not checked because the synchronizer resolves it.
set crossing_first_stages [get_pins {u_out_fifo.*sync_stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $crossing_first_stages
set_false_path -hold -to $crossing_first_stages

# The FIFO's last flags are core_clk registers that trace_clk reads behind the synchronized write pointer,
# as it reads the macro words, so they take the same bound.
set last_flags [get_cells {u_out_fifo.last_flags*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $last_flags -to [get_clocks trace_clk]
set_false_path -hold -from $last_flags -to [get_clocks trace_clk]

# scan ports
# Each chain stays inside one functional domain, so its scan_in and scan_out bits are timed as ports of that domain.
set trace_chains {0}
set cfg_chains {15}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set outside $core_outside
  if {$chain in $trace_chains} { set outside $trace_outside }
  if {$chain in $cfg_chains} { set outside $cfg_outside }
  set_input_delay {*}$outside -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
