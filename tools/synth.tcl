# words: output folder, header lanes, threads, then the Liberty files with the macros last
lassign $argv out lanes threads
set libraries [lrange $argv 3 end]
file mkdir $out
set_thread_count $threads

# libraries
read_liberty $libraries
# RVT is read only for the board driver of the constraints and the wrapper's clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
# The flow swaps DFFHQN for SDFH after the floorplan, so flops without a scan twin
# (DFFHQx4, DFFLQx4) are barred, and scan flops are left to that step.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}

# sources
set sources [list rtl/tl_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_rtl -top knickpoint_tl -parameter HEADER_LANES=$lanes $sources

# Registers that are constant or equal from reset on stay, because the sign-off register
# check pairs them by name with the RTL and cannot follow a merge.
set_reset_inputs {rst_n reg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff constraints/knickpoint_tl_func.sdc

# the wrappers' clock gates stay, also those whose enable is constant, and so do the reset
# synchronizers' bypass gates and the stepping byte's tie cells
set_dont_touch [get_cells *.u_icg]
set_dont_touch [get_cells *.u_bypass]
set_dont_touch [get_cells *.u_stepping]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv

# netlist statistics
array set count {cells 0 buffers 0 inverters 0 flops 0 macros 0 clock_gates 0 slvt 0}
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr count(cells)
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  } elseif {[get_property $cell is_macro]} {
    incr count(macros)
  } elseif {[string match ICG* $master]} {
    incr count(clock_gates)
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr count(flops)
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr count(slvt)
  }
}
set logic [expr {$count(cells) - $count(buffers) - $count(flops) - $count(macros) - $count(clock_gates)}]
set statistics [open $out/statistics.txt w]
puts $statistics "header_lanes $lanes"
foreach name {cells buffers inverters flops macros clock_gates} {
  puts $statistics "$name $count($name)"
}
puts $statistics "logic_without_buffers $logic"
puts $statistics [format "slvt_share_pct %.1f" [expr {100.0 * $count(slvt) / $count(cells)}]]
puts $statistics [format "area_um2 %.1f" $area]
close $statistics

write_netlist $out/knickpoint_tl_synth.v
