set eco_input eco_swap.odb
source [file join [file dirname [info script]] eco_common.tcl]
read_frozen $results_dir/frozen_cells.txt

set_layer_adjustments
global_route -start_incremental
time_on_wires $results_dir/eco_repair.spef
report_slack eco_swap

# the pass-through flops keep their masters
set held {}
foreach inst [$block getInsts] {
  if {[string match $passthru_pattern [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning {*}[in_place_repair_options]
repair_hold -hold_margin $eco_hold_margin {*}[missed_hold_options] -skip_pin_swap -skip_gate_cloning {*}[in_place_repair_options]

foreach inst $held {
  $inst setDoNotTouch 0
}
legalize_changed
global_route -end_incremental

time_on_wires $results_dir/eco_repair.spef
report_slack eco_repair
count_changes

write_db $results_dir/eco_repair.odb
