source [file join [file dirname [info script]] views_read.tcl]

read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
report_port_slacks

write_timing_model -library_name knickpoint_tl_$corner -cell_name knickpoint_tl $::env(VIEW_MODEL)
