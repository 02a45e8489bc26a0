# expect: wte_mission_shift.ff.lib clock-to-output is not below
# an ff view written with the ss corner's delays, as a session with both corners loaded writes it
file mkdir $out/work/cases
set file [open $path(wte_mission_shift.ss.lib)]
set text [read $file]
close $file
set path(wte_mission_shift.ff.lib) $out/work/cases/wte_mission_shift.ff.lib
set file [open $path(wte_mission_shift.ff.lib) w]
puts -nonewline $file [string map {wte_mission_shift_ss wte_mission_shift_ff} $text]
close $file
