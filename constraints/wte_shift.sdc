# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_mode high puts scan_clk on every root mux, and scan_en high opens every clock gate and scan path
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {core_clk cfg_clk trace_clk scan_clk}]
set functional_clock_ports [get_ports {core_clk cfg_clk trace_clk}]
set event_inputs [get_ports {sm*_ev_valid sm*_ev_warp* sm*_ev_pc* sm*_ev_mask* sm*_ev_kind* sm*_ev_taken sm*_ev_target* sm_timestamp*}]
set stream_inputs [get_ports {m_axis_tready}]
set control_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set reset_inputs [get_ports {core_rst_n cfg_rst_n trace_rst_n}]
set scan_inputs [get_ports {scan_in*}]
set test_inputs [get_ports {scan_mode scan_en}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $event_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $control_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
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

# every port but scan_clk and the two mode pins is held to half the scan period
set scan_outside [at_mean_arrival scan_clk]
foreach inputs [list $scan_inputs $event_inputs $stream_inputs $control_inputs $reset_inputs $functional_clock_ports] {
  set_input_delay {*}$scan_outside -max 5000 $inputs
  set_input_delay {*}$scan_outside -min 0 $inputs
}
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
