set eco_input eco_repair.odb
source [file join [file dirname [info script]] eco_common.tcl]
read_frozen $results_dir/frozen_cells.txt
set_layer_adjustments

# A pin without an access point (DRT-1231) can stop the route on a net that the ECO did not
# touch. Such nets lose their wires too, and the route runs once more.
proc route_detailed {} {
  set drc $::reports_dir/eco_route_drc.rpt
  if {![catch {detailed_route -output_drc $drc -verbose 1} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regsub -all {[,;:()]} $message { }] {
    set net [[ord::get_db_block] findNet $word]
    if {$net ne "NULL"} {
      lappend blocked $net
    }
  }
  if {$blocked eq ""} {
    error "DRT-1231 names no net: $message"
  }
  global_route -start_incremental
  puts "nets without pin access: [llength $blocked], wires cleared: [clear_wires $blocked]"
  global_route -end_incremental
  detailed_route -output_drc $drc -verbose 1
}

# touched nets lose their wires, get new global routes and are routed again
proc route_touched {} {
  set touched [touched_nets]
  puts "touched nets: [llength $touched], wires cleared: [clear_wires $touched]"
  global_route -end_incremental
  route_detailed
}

global_route -start_incremental
route_touched
time_extracted $results_dir/eco_route.spef
report_slack eco_route_detailed

# Repair on extracted wires while a corner misses its margin, at most three rounds. A round
# that takes the worst miss less than 0.5 ps closer ends the repair.
proc worst_miss {} {
  return [expr {min([worst_slack -max] - $::eco_routed_setup_margin, [worst_slack -min] - $::eco_hold_margin)}]
}

set round 0
while {$round < 3 && [worst_miss] < 0} {
  incr round
  set miss_before [worst_miss]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning {*}[in_place_repair_options]
  repair_hold -hold_margin $eco_hold_margin {*}[missed_hold_options] -skip_pin_swap -skip_gate_cloning {*}[in_place_repair_options]
  legalize_changed
  route_touched
  time_extracted $results_dir/eco_route.spef
  report_slack eco_route_round_$round
  if {[worst_miss] < $miss_before + 0.5} {
    puts "repair round $round gained under 0.5 ps"
    break
  }
}

# fillers, then the last markers
filler_placement $filler_cells
global_connect
check_placement -verbose
set markers [count_route_markers]
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports_dir/eco_antenna.rpt]

set stream [open $reports_dir/route_summary.rpt w]
puts $stream "router_violations $markers"
puts $stream "wiring_faults $faults"
puts $stream "antenna_violations $antennas"
close $stream
puts "router violations $markers, wiring faults $faults, antenna violations $antennas"

time_extracted $results_dir/eco_route.spef
report_slack eco_route
count_changes

write_db $results_dir/eco_route.odb
