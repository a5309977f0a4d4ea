source [file join [file dirname [info script]] views_read.tcl]
set out $::env(VIEW_OUT)

# every layer in use is blocked over the whole block, so the top routes around it
write_abstract_lef -bloat_occupied_layers $out/knickpoint_tl.lef

write_verilog -include_pwr_gnd $out/knickpoint_tl.v
write_verilog -remove_cells [concat $filler_cells $tap_master] $out/knickpoint_tl_logic.v
