# expect: wte_shift.ff.lib is missing
# the fast shift view was never written
set path(wte_shift.ff.lib) $out/absent/wte_shift.ff.lib
