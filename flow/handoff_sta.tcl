source [file join [file dirname [info script]] handoff_layout.tcl]

read_sdc $::env(HANDOFF_STA_SDC)
report_endpoints $::env(HANDOFF_STA_OUT)
