# expect: wte_fast_func.ss.sdc line [0-9]+ does not stand alone: source
# the project's constraints, which source the sign-off command's procedures from this machine
set path(wte_fast_func.ss.sdc) constraints/wte_func.sdc
