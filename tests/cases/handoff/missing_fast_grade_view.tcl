# expect: wte_fast_func.ss.lib is missing
# the fast grade's functional view at ss was never written
set path(wte_fast_func.ss.lib) $out/absent/wte_fast_func.ss.lib
