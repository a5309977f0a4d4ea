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
read_db $results_dir/grid_fixed.odb
set ::clock_tree_built 1
source $rc_script

# the layout before extraction
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

# The port budgets take their reference register, the one nearest the mean clock arrival, when
# the constraints are read, so they are read on the extracted wires, as the sign-off reads them.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc $results_dir/final.sdc

set report $reports_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_design_area
