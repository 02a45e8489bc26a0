# expect: wte_fast_func.tt.lib has a setup arc from core_clk to core_rst_n
# a functional view in which core_rst_n keeps the single-cycle setup and hold of a data input
file mkdir $out/work/cases
set file [open $path(wte_fast_func.tt.lib)]
set text [read $file]
close $file
set text [string map {pin("core_rst_n") pin("sm0_ev_valid") pin("sm0_ev_valid") pin("core_rst_n")} $text]
set path(wte_fast_func.tt.lib) $out/work/cases/wte_fast_func.tt.lib
set file [open $path(wte_fast_func.tt.lib) w]
puts -nonewline $file $text
close $file
