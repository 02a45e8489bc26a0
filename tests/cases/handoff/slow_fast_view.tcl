# expect: wte_shift.ff.lib clock-to-output is not below
# a fast view written with the slow corner's delays, as a session with both corners loaded writes it
file mkdir $out/work/cases
set file [open $path(wte_shift.ss.lib)]
set text [read $file]
close $file
set path(wte_shift.ff.lib) $out/work/cases/wte_shift.ff.lib
set file [open $path(wte_shift.ff.lib) w]
puts -nonewline $file [string map {wte_shift_ss wte_shift_ff} $text]
close $file
