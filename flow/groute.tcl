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
read_db $results_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# routing resources
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $reports_dir/congestion.rpt -allow_congestion -verbose

# repair on global routes
estimate_parasitics -global_routing
# the port budgets' reference register is taken again on the routes' clock wires
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# The test pins are held by case analysis, so their nets have no timing arcs and the slew
# repair would pass them by. They are freed for the slew and load repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
# hold at both corners, setup kept; the next stage takes out what the passes left unneeded and
# times the ports' hold at the fast corner alone (flow/groute_hold.tcl)
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
file delete -force $reports_dir/congestion_repaired.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt

# overflow left after repair, summed from the congestion report
set overflow 0
if {[file exists $reports_dir/congestion_repaired.rpt]} {
  set stream [open $reports_dir/congestion_repaired.rpt]
  foreach {match value} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
    incr overflow $value
  }
  close $stream
}
puts "overflow after repair: $overflow"

estimate_parasitics -global_routing
set report $reports_dir/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
set stream [open $report a]
puts $stream "overflow after repair: $overflow"
close $stream
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area

write_db $results_dir/grouted.odb
write_guides $results_dir/grouted.guide
