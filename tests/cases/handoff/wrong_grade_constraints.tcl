# expect: wte_fast_func.ss.sdc clocks core_clk at 1000[.0-9]* ps, not at the fast grade's 909 ps
# the fast grade's functional constraints written with the mission grade's periods
set path(wte_fast_func.ss.sdc) $path(wte_mission_func.ss.sdc)
