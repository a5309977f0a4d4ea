source [file join [file dirname [info script]] views_read.tcl]

read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_port_slacks

write_sdc -digits 4 $::env(VIEW_RAW_SDC)

# The view's port delays count from the clock port, so each takes the derated arrival at the reference
# register of its clock: late for input -max and output -min, early for the others.
set arrivals [open $::env(VIEW_ARRIVALS) w]
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  if {[llength $reference] != 4} {
    error "no reference register for clock [get_name $clock]"
  }
  set pin [lindex $reference 3]
  puts $arrivals [format "%s %s %.4f %.4f" [get_name $clock] [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrivals
