# expect: skew
# one core register clocked through four delay cells, far behind the rest of its tree
set late_pin [get_pins {u_lane0.u_state.p1_pass$_DFF_P_/CLK}]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $late_pin \
    -buffer_name late_clock_$stage -net_name late_clock_$stage
}
