# the register tree
proc build_register_tree {buffers root max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew
}

# options of repair_timing -hold by which it pads only the ends that miss the margin, not those
# that meet it narrowly (the flow's hold stage at FF and the ECO's repairs)
proc missed_hold_options {} {
  return {-hold_missed_only}
}

# hold repair on extracted wires pads only the ends that miss the margin: padding the ends that met
# it narrowly put in 1,218 cells after routing in attempt a2, most of them not needed at FF or SS
proc repair_extracted_timing {rules setup_margin hold_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only}
}

# markers left after the router's last repair pass
proc count_route_markers {} {
  return [finish_route]
}

# opens, dangling wires and pins off their nets
proc count_wiring_faults {} {
  return [check_wiring]
}
