source [file join [file dirname [info script]] views_read.tcl]

extract_parasitics -ext_model_file $::env(VIEW_SPEF_RULES)
write_spef $::env(VIEW_SPEF)
