source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Hold at the fast corner alone, as the sign-off times each corner in a session of its own.
#
# Here the hold cells that the previous stage's passes left unneeded are taken out
# (flow/hold_trim.tcl: chains whose loads keep the margin at FF without them), and every end
# that misses the margin at FF is padded, on the global routes. FF is where hold binds: with their
# cells, every chain of route-18 and of attempts a1 and a5 had 25 ps or more of hold slack at SS
# (runs/hold_repair.rst), and the repair after routing times both corners again. Setup is not
# timed in this session; taking cells out only helps it,
# the padding goes on hold paths that miss (mostly from input ports, with setup slack of 100 ps
# and more at SS), and the next stage's repair on extracted wires times setup at both corners.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/grouted.odb
set ::clock_tree_built 1
# The port budgets take their reference register, the one nearest the mean clock arrival, when
# the constraints are read, so the clock wires are estimated first. Read on bare wires, the
# reference sat 8 to 9 ps from the mean at FF, a different register with one corner or two.
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# the hold repair's option for missing ends alone comes from a hook file of the tool set
if {![info exists ::env(PNR_HOOKS)]} {
  error "groute_hold: PNR_HOOKS names no file with the step missed_hold_options"
}
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] hold_trim.tcl]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
# Two rounds: the padding of the first often goes ahead of a port's buffer, on the net that all
# the bit's registers share, and leaves the chains behind the buffer with slack to spare (in
# attempt a5, 446 of the 967 chains from mc_rd_data), which the second trim takes out.
# The trim keeps hold_trim_margin, over the repair's margin, for what legalizing and the new
# routes change: trimmed to the repair's margin, attempt a6 came out at -2.2 ps on the new routes.
foreach round {1 2} {
  trim_hold_cells $hold_trim_margin
  # only the ends that miss the margin: otherwise the repair pads every end that meets it
  # narrowly, and put back 1,868 of the 2,160 cells just taken out (attempt a2)
  repair_hold -hold_margin $hold_margin {*}[missed_hold_options]
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# the ends that legalizing and the new routes left short are padded once more
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_hold -hold_margin $hold_margin {*}[missed_hold_options]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set report $reports_dir/groute_hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_design_area >> $report
report_worst_slack -min -digits 1
report_design_area

write_db $results_dir/grouted_hold.odb
