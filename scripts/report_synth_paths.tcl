foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach library $env(SLOW_LIBS) {
  read_liberty $library
}
read_verilog $env(NETLIST)
link_design knickpoint_tl
read_sdc $env(SDC)

# netlist as written, ideal clocks and no wires
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end -digits 1

# Synthesis leaves the buffering of wide nets to the layout, so the same netlist is also
# timed after slew and fan-out repair, still unplaced and with no wires.
repair_design
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
check_setup -verbose
