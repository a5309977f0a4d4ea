source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/scan_swap.odb
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results_dir/place.odb
