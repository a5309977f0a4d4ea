set eco_input eco_grid_fixed.odb
source [file join [file dirname [info script]] eco_common.tcl]
read_frozen $results_dir/frozen_cells.txt

# the layout before extraction
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# The port budgets take their reference register when the constraints are read, so they are
# read again on the extracted wires before the SDC is written.
time_extracted $results_dir/final.spef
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
report_slack eco_final
count_changes $reports_dir/eco_changes.rpt
report_design_area
