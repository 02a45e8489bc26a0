# design
set design wte
set platform_dir $::env(PLATFORM_DIR)
set thread_count [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 8}]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [lmap m $macro_masters { string cat $platform_dir/lef/$m.lef }]
set slow_libs {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
  }
}
set macro_libs [lmap m $macro_masters { string cat $platform_dir/lib/NLDM/$m.lib }]
# the macros have one typical view, which serves every corner
proc corner_libs {corner} {
  concat [string map [list _SS_ _[string toupper $corner]_] $::slow_libs] $::macro_libs
}

# RVT is read for the port drivers that the constraints name, and no step may place it.
# the delay cells are barred here too, and freed for hold repair alone.
set dont_use_cells {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFL* SDFL*}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# floorplan
set target_utilization 0.54
set aspect_ratio 1.6
# the outline fixed at RTL freeze, derived from the measured area at 54% and 1.6 to 1
set frozen_core {179.712 110.700}
# core margin and macro y positions are multiples of 2.16 um, the common multiple of the
# row height (0.27) and the M4 track pitch (0.048), so macro pins sit on M4 tracks
set grid_step 2.16
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 20

# macros
set macro_halo 2.0
# rows in a channel must be at least 14 um wide to get taps, so the
# smallest channel between two macros is 14 um plus both halos
set min_channel 18.0
set lane_gap 1.0
set state_row_y 12.96
set fifo_channel 20.52
set macro_patterns {
  fakeregfile_64x64  {u_lane(\d)\W+u_state\W+u_sram_(lo|hi)\W}
  fakeregfile_128x64 {u_out_fifo\W+u_sram_(lo|hi)\W}
}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set corner_keepout 3.0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
# V6 cuts at the generator's default pitch break the V6 spacing rule
set m6_m7_cut_pitch {0.078 0.078}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# scan
set scan_chain_count 16
# synchronizer stages keep their plain flops, found by the stage names of their wrappers
set scan_exclude_patterns {{sync_stage[12]}}
set scan_twin {
  DFFHQNx1 {SDFHx1 direct}
  DFFHQNx2 {SDFHx2 direct}
  DFFHQNx3 {SDFHx3 direct}
  DFFHQx4  {SDFHx4 invert}
}
set clock_domains {
  core  {u_core_clk_mux\W}
  cfg   {u_cfg_clk_mux\W}
  trace {u_trace_clk_mux\W}
}

# placement
set place_density 0.62
set random_seed 1
set max_fanout 32
# SLVT is left to timing repair after the clock tree, to keep within its share of the cells
set place_dont_use {*_ASAP7_75t_SL}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# estimates of clock wires by M5, whose resistance is about a third of the platform's clock default
set clock_wire_layer M5
set clock_max_skew 40
set clock_max_slew 60
set trunk_layers M6-M7
set trunk_min_length 40.0
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set cfg_delay_buffer BUFx4_ASAP7_75t_SL
set cfg_balance_tolerance 10.0

# fill
# every threshold voltage in use needs its own fillers
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# timing repair
set setup_margin 5
# sign-off extraction read FF hold up to 5 ps worse than the flow's own
set hold_margin 12

# scan chain order after the clock tree
# A hop's expected cells count from the hold margin plus the guard, one cell a cell delay short.
# An expected cell weighs as much as the cell length of hop wire, which keeps the chains within the
# wire length budget. Beyond the free length a hop costs its flop about 1 ps of SS func setup per
# micron, and is taken only where the flop keeps the setup reserve.
set scan_order_guard 1.0
set scan_order_cell_delay 12.0
set scan_order_cell_length 20.0
set scan_order_free_length 5.0
set scan_order_setup_per_um 1.0
set scan_order_setup_reserve 30.0

# spare cells for a metal-only change
# An island is two rows of 2.7 um: a scan flop, XOR2, AOI22 and the tie-low below, OAI22, a buffer
# of x4 drive, two NAND2, two NOR2, two inverters and the tie-high above, all LVT.
set spare_pattern {^spare_\d+_}
set spare_pitch 14.0
# At half, the strip under the FIFO macros was left 11.6 um from an island.
set spare_min_share 0.4
set spare_domain_min 2
set spare_rows {
  {flop SDFHx1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
  {oai22 OAI22x1_ASAP7_75t_L buf BUFx4_ASAP7_75t_L nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
   nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L inv_0 INVx1_ASAP7_75t_L inv_1 INVx1_ASAP7_75t_L
   tiehi TIEHIx1_ASAP7_75t_L}
}
# each spare flop's clock is the root mux output of its island's domain, ahead of any gate
set spare_clock_roots {
  core  u_core_clk_mux.u_mux
  cfg   u_cfg_clk_mux.u_mux
  trace u_trace_clk_mux.u_mux
}
