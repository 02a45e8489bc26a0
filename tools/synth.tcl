set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set top wte
file mkdir $out_dir

set threads 4
if {[info exists env(SYNTH_THREADS)]} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# libraries
# The slow corner's LVT and SLVT cells come first because the first library sets the units (ps).
# The RVT buffers are read only for the port drivers that the constraints name.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty {*}$cell_libs

# the macros' views are in ns, so they come last
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeregfile_128x64.lef

# cells
# Plain flops are limited to DFFHQN, which the layout swaps for SDFH, because DFFHQx4 has no scan twin.
# Scan flops, latches, clock gates and asynchronous flops come only from the RTL.
set_dont_use {
  *_ASAP7_75t_R
  DFFHQx4_*
  DFFLQ*
  DFFASRHQNx1_*
  SDF*
  DHL*
  DLL*
  ICG*
  *x1p*_ASAP7*
  *xp*_ASAP7*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers keep their names and polarity so that the netlist pairs with the RTL flop by flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# queue depth trials
set parameters {}
if {[info exists env(QUEUE_DEPTH)]} { lappend parameters -parameter QUEUE_DEPTH=$env(QUEUE_DEPTH) }

read_rtl -top $top {*}$parameters {*}$sources

# clock cells
# Clock gates that are always enabled in some mode and the clock muxes must survive as placed cells.
link_design
set_dont_touch [get_cells -hierarchical {*u_icg *u_mux *u_select_inv}]

read_sdc -read_dir /opt/signoff $sdc_file

# margin for the layout
# The synthesizer keeps no margin of its own, and at the fast grade's core period its estimate met
# paths that missed by up to 50 ps after the clock tree. A late cell derate 5% over the layout's
# leaves that room.
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.synth.v
report_cell_usage > $out_dir/$top.cells.rpt
report_design_area > $out_dir/$top.area.rpt
report_estimate -path_count 10 > $out_dir/$top.estimate.rpt
report_checks -path_delay max -group_path_count 5 > $out_dir/$top.timing.rpt
report_checks -path_delay min -group_path_count 5 >> $out_dir/$top.timing.rpt
report_wns > $out_dir/$top.wns.rpt
report_tns >> $out_dir/$top.wns.rpt
