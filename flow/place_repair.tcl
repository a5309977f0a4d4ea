source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/spares.odb
set block [ord::get_db_block]
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Every input port but the clocks gets a buffer of its own, held against later repair, which
# otherwise removed some and put logic on others (runs route-8 and route-9). Ports that reach
# only fixed flops keep their direct wiring, so the crossing's inputs still land straight on
# their flops.
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || \
      [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set meets_logic 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[[$term getInst] getPlacementStatus] ne "FIRM"} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master "${name}_port_buffer"]
  set inner [odb::dbNet_create $block "${name}_port"]
  foreach term [$net getITerms] {
    set held [[$term getInst] isDoNotTouch]
    [$term getInst] setDoNotTouch 0
    $term disconnect
    $term connect $inner
    [$term getInst] setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
global_connect
puts "input ports given a buffer: $buffered"
detailed_placement

# The scan outputs' buffers are held through the repair, which took one out in the route-20
# trial, and the chains are found by them after the clock tree.
set scan_out_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_out_buffer_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend scan_out_buffers $inst
  }
}

estimate_parasitics -placement
# The test pins are held by case analysis, so their nets have no timing arcs and the slew
# repair would pass them by. They are freed for the slew and load repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair on placement parasitics; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup

foreach inst $scan_out_buffers {
  $inst setDoNotTouch 0
}

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# placed timing at SS
estimate_parasitics -placement
set report $reports_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v
