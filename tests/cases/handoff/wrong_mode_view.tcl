# expect: wte_fast_shift.tt.lib has no setup arc from scan_clk to scan_en
# the functional view handed off in place of the shift view
set path(wte_fast_shift.tt.lib) $path(wte_fast_func.tt.lib)
