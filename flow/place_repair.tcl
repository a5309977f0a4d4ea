source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/scan_stitch.odb
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design

# setup repair on placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# placed timing at SS
estimate_parasitics -placement
set report $reports_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
