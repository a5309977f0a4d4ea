source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $results_dir/scan_reorder.odb
# the spare flops are held now that the tree has taken them as sinks
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_DFF* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set ::clock_tree_built 1
# the port budgets' reference register is taken when the constraints are read, so on the tree's
# estimated wires (flow/groute_hold.tcl)
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_timing -setup
if {$hold_at_clock_tree} {
  repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $reports_dir/cts_timing.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area

write_db $results_dir/cts.odb
write_def $results_dir/cts.def
