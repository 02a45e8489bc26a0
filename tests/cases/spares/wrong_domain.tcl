# expect: is clocked by the trace domain, its island's is core
# the flop of the first core island moves onto the trace clock's root net
set block [ord::get_db_block]
regexp -line {^island (\d+) \w+ core } $record_text -> index
set flop [$block findInst [format spare_%02d_flop $index]]
[$flop findITerm CLK] connect [[[$block findInst u_trace_clk_mux.u_mux] findITerm Y] getNet]
