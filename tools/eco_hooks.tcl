# The router's extraction refuses a layout with unrouted nets, which the ECO has until its
# route. Routed nets are extracted, and the timer keeps its estimates for the others.
proc extract_routed_nets {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# estimates of placement and global routes scaled to the extraction rules
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}

# The router's repair also moves cells along late paths, which the ECO leaves in place.
proc in_place_repair_options {} {
  return {-skip_cell_moves}
}
