proc repair_extracted_timing {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin
}

# markers left after the router's last repair pass
proc count_route_markers {} {
  return [finish_route]
}

# opens, dangling wires and pins off their nets
proc count_wiring_faults {} {
  return [check_wiring]
}
