# expect: wte_mission_shift.ff.lib is missing
# the mission grade's shift view at ff was never written
set path(wte_mission_shift.ff.lib) $out/absent/wte_mission_shift.ff.lib
