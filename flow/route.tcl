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
read_db $results_dir/grouted_hold.odb
set ::clock_tree_built 1
# port budgets against the clock on estimated wires, as in the hold stage
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_extraction_rules_file $extraction_rules
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# the router's own repair and finishing steps come from a hook file of the tool set
if {![info exists ::env(PNR_HOOKS)]} {
  error "route: PNR_HOOKS names no file with the steps repair_extracted_timing, count_route_markers and count_wiring_faults"
}
source $::env(PNR_HOOKS)

detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1

# timing on extracted wires
# hold cells freed as in repair_hold: the routed repair mends setup and hold in rounds
unset_dont_use $hold_cells
repair_extracted_timing $extraction_rules $routed_setup_margin $routed_hold_margin
set_dont_use $hold_cells

# fillers, then the last markers
filler_placement $filler_cells
global_connect
check_placement -verbose
set markers [count_route_markers]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports_dir/antenna.rpt]

set stream [open $reports_dir/route_summary.rpt w]
puts $stream "router_violations $markers"
puts $stream "wiring_faults $faults"
puts $stream "antenna_violations $antennas"
close $stream
puts "router violations $markers, wiring faults $faults, antenna violations $antennas"

write_db $results_dir/routed.odb
