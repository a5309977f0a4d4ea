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
read_db $results_dir/placed.odb
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# macro clock pins off the net while the register tree is built
set macro_clock_terms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[lsearch -exact $macro_clock_pins [[$term getMTerm] getName]] < 0} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] ne $clock_net} {
      error "[$inst getName]/[[$term getMTerm] getName] is not on $clock_net"
    }
    $term disconnect
    lappend macro_clock_terms $term
  }
}
puts "macro clock pins taken off: [llength $macro_clock_terms]"

# the tree builder's own call comes from a hook file of the tool set
if {![info exists ::env(PNR_HOOKS)]} {
  error "cts: PNR_HOOKS names no file with the step build_register_tree"
}
source $::env(PNR_HOOKS)

# register tree
build_register_tree $clock_buffers $clock_root_buffer $clock_max_skew
set_propagated_clock [all_clocks]

# Each macro clock pin joins the tree net nearest to it among those that arrive about
# macro_clock_lead ahead of the registers' mean, so that the RAM inputs' 50 ps hold is mostly
# met by the clock and the read paths gain the same time.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks $clock_net] -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set total 0.0
foreach value $arrivals {
  set total [expr {$total + $value}]
}
set register_mean [expr {$total / [llength $arrivals]}]
set macro_target [expr {$register_mean - $macro_clock_lead}]
puts [format "register clock arrival mean %.1f ps over %d pins, macro target %.1f ps" \
  $register_mean [llength $arrivals] $macro_target]

proc on_open_tree {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $::clock_net}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [concat $::clock_buffers $::clock_root_buffer] $master] < 0} {
      return 0
    }
  }
}

proc clock_taps {target window} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [concat $::clock_buffers $::clock_root_buffer] $master] < 0 || \
        [string match *_clock_driver [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![on_open_tree $inst]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {abs($arrival - $target) > $window} {
      continue
    }
    set box [$inst getBBox]
    lappend taps [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
  }
  if {[llength $taps] == 0} {
    error "no tree net arrives within $window ps of $target ps"
  }
  return $taps
}

proc nearest_tap {taps x y} {
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# one driver beside each macro's clock pins, since a register file's two clock pins load 50 fF
set driver_master [[ord::get_db] findMaster $macro_clock_driver]
set macro_drivers {}
foreach inst [lsort -unique [lmap term $macro_clock_terms {$term getInst}]] {
  set name [string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set driver [odb::dbInst_create $block $driver_master "${name}_clock_driver"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  set pins_x {}
  set pins_y {}
  foreach term $macro_clock_terms {
    if {[$term getInst] eq $inst} {
      $term connect $net
      lassign [$term getAvgXY] found x y
      lappend pins_x $x
      lappend pins_y $y
    }
  }
  set box [$inst getBBox]
  set pin_x [lindex $pins_x 0]
  set pin_y [lindex $pins_y 0]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - [ord::microns_to_dbu $macro_clock_driver_gap]}]
  } else {
    set x [expr {[$box xMax] + [ord::microns_to_dbu $macro_clock_driver_gap]}]
  }
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
  lappend macro_drivers [list $inst $driver $x $pin_y]
}
global_connect
detailed_placement

# Each pass measures how far every macro's clock lands behind its tap, fits that delay as a
# constant plus a share for the stub's length, and takes the tap that the fit brings nearest
# to the target. The best assignment seen is kept.
set taps [clock_taps $macro_target 200]
set delay_base $macro_clock_driver_delay
set delay_per_um $macro_clock_stub_delay
set best {}
foreach pass {1 2 3 4 5} {
  foreach entry $macro_drivers {
    lassign $entry inst driver x y
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    if {$pass == 5} {
      $input connect [lindex [dict get $best $inst] 1]
      continue
    }
    set choice ""
    set choice_cost 0
    foreach tap $taps {
      lassign $tap net tap_x tap_y arrival
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      set cost [expr {abs($arrival + $delay_base + $delay_per_um * $distance - $macro_target) + 0.05 * $distance}]
      if {$choice eq "" || $cost < $choice_cost} {
        set choice $net
        set choice_cost $cost
      }
    }
    $input connect $choice
  }
  estimate_parasitics -placement
  set samples {}
  foreach entry $macro_drivers {
    lassign $entry inst driver x y
    set net [[$driver findITerm A] getNet]
    set tap [[$net getFirstOutput] getInst]
    set tap_arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
    set box [$tap getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    set arrival 0.0
    foreach term [$inst getITerms] {
      if {[lsearch -exact $macro_clock_pins [[$term getMTerm] getName]] >= 0} {
        set arrival [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] arrival_max_rise]
      }
    }
    set error [expr {$arrival - $macro_target}]
    lappend samples [list $distance [expr {$arrival - $tap_arrival}]]
    if {![dict exists $best $inst] || abs($error) < abs([lindex [dict get $best $inst] 0])} {
      dict set best $inst [list $error $net]
    }
    puts [format "pass %d: %s clock %.1f ps, %+.1f ps from target, tap %s %.0f um away" $pass \
      [$inst getName] $arrival $error [$net getName] $distance]
  }

  # least squares fit of the delay behind the tap
  set count [llength $samples]
  set sum_d 0.0
  set sum_o 0.0
  set sum_dd 0.0
  set sum_do 0.0
  foreach sample $samples {
    lassign $sample d o
    set sum_d [expr {$sum_d + $d}]
    set sum_o [expr {$sum_o + $o}]
    set sum_dd [expr {$sum_dd + $d * $d}]
    set sum_do [expr {$sum_do + $d * $o}]
  }
  set spread [expr {$count * $sum_dd - $sum_d * $sum_d}]
  if {$spread > 1e-6} {
    set delay_per_um [expr {max(0.0, ($count * $sum_do - $sum_d * $sum_o) / $spread)}]
  }
  set delay_base [expr {($sum_o - $delay_per_um * $sum_d) / $count}]
  puts [format "pass %d: delay behind the tap %.1f ps + %.2f ps/um" $pass $delay_base $delay_per_um]
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach term $macro_clock_terms {
  set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  puts [format "%s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

write_db $results_dir/cts_tree.odb
