# The registers that take the wide input buses straight from their ports are clocked ahead of the
# register mean. Their hold check counts from the mean arrival taken early, against their own
# clock taken late; in route-18 they hung 12 to 16 ps after the mean at FF, and the chains that
# mended that were two thirds of the block's hold cells (runs/hold_repair.rst).
#
# Asking the tree builder for the skew (a latency on their clock pins) delayed every other
# register instead and made the tree 250 buffers larger (attempt a1). Here the built tree is
# kept, and each leaf buffer that drives mostly port registers takes its input from an earlier
# net of the same branch: a tree net ahead of it, behind the same clock gates, whose arrival
# brings the leaf's registers nearest to the target. The delay behind the new tap is fitted from
# each pass, as for the macros' clocks in flow/cts.tcl, and the best choice seen is kept.
#
# Needs: the tree built and propagated, placement parasitics, and the settings'
# port_register_patterns, port_register_offset, port_register_share and port_register_reach.

proc clock_cell_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  return NULL
}

# the clock gates above a cell, from the cell up to the clock port
proc clock_domain {inst} {
  set gates {}
  while {1} {
    set input [clock_cell_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $gates
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $gates
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_sink_arrival {leaf} {
  set values {}
  foreach term [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend values [get_property [hold_pin $term] arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc hold_pin {term} {
  return [get_pins "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
}

proc move_port_register_clocks {} {
  set block [ord::get_db_block]
  set buffers [concat $::clock_buffers $::clock_root_buffer]

  # the register mean, as the port budgets take it, and the target
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $::clock_net] -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean + $::port_register_offset}]

  # port registers and the leaf buffers that drive them
  set port_pins {}
  foreach pattern $::port_register_patterns {
    set pins [get_pins $pattern/CLK]
    if {![llength $pins]} {
      error "no register clock pin matches $pattern"
    }
    foreach pin $pins {
      dict set port_pins [get_full_name $pin] 1
    }
  }
  set leaves {}
  foreach name [dict keys $port_pins] {
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      error "no pin $name in the design"
    }
    set driver [[$term getNet] getFirstOutput]
    set leaf [$driver getInst]
    if {[lsearch -exact $buffers [[$leaf getMaster] getName]] < 0} {
      continue
    }
    dict set leaves [$leaf getName] $leaf
  }

  # leaves whose registers are mostly port registers and arrive late enough to move
  set moving {}
  foreach leaf [dict values $leaves] {
    set sinks 0
    set ports 0
    foreach term [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      incr sinks
      if {[dict exists $port_pins "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"]} {
        incr ports
      }
    }
    if {$sinks == 0 || $ports < $::port_register_share * $sinks} {
      continue
    }
    lappend moving $leaf
  }

  # candidate taps: tree buffers' output nets, each with its clock gates, place and arrival
  set taps {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [cell_centre $inst] x y
    lappend taps [list $net $inst $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
      [clock_domain $inst]]
  }

  set reach [ord::microns_to_dbu $::port_register_reach]
  set delay_base 0.0
  set delay_per_um 0.5
  set best {}
  set originals {}
  set behind {}
  foreach leaf $moving {
    dict set originals [$leaf getName] [[[$leaf findITerm A] getNet] getName]
    # what the leaf and its wires take, from its input to its registers
    dict set behind [$leaf getName] \
      [expr {[leaf_sink_arrival $leaf] - [get_property [hold_pin [$leaf findITerm A]] arrival_max_rise]}]
  }
  foreach pass {1 2 3 4} {
    set samples {}
    foreach leaf $moving {
      set input [$leaf findITerm A]
      set current [$input getNet]
      set domain [clock_domain $leaf]
      lassign [cell_centre $leaf] x y
      set sink_arrival [leaf_sink_arrival $leaf]
      set leaf_delay [dict get $behind [$leaf getName]]
      if {$pass == 4} {
        set choice [lindex [dict get $best [$leaf getName]] 1]
      } else {
        if {$pass == 1 && $sink_arrival - $target < 3.0} {
          dict set best [$leaf getName] [list [expr {$sink_arrival - $target}] $current]
          continue
        }
        # the leaf's own subtree may not feed it
        set choice $current
        set choice_cost [expr {abs($sink_arrival - $target)}]
        foreach tap $taps {
          lassign $tap net inst tap_x tap_y arrival gates
          if {$gates ne $domain || $inst eq $leaf} {
            continue
          }
          set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
          if {$distance > $reach} {
            continue
          }
          if {[lsearch -exact [clock_domain_chain $inst] [$leaf getName]] >= 0} {
            continue
          }
          set microns [ord::dbu_to_microns $distance]
          set predicted [expr {$arrival + $leaf_delay + $delay_base + $delay_per_um * $microns}]
          set cost [expr {abs($predicted - $target) + 0.02 * $microns}]
          if {$cost < $choice_cost} {
            set choice $net
            set choice_cost $cost
          }
        }
      }
      if {$choice ne $current} {
        $input disconnect
        $input connect $choice
      }
    }
    estimate_parasitics -placement
    set errors {}
    foreach leaf $moving {
      set input [$leaf findITerm A]
      set net [$input getNet]
      set sink_arrival [leaf_sink_arrival $leaf]
      set error [expr {$sink_arrival - $target}]
      lappend errors $error
      if {![dict exists $best [$leaf getName]] || abs($error) < abs([lindex [dict get $best [$leaf getName]] 0])} {
        dict set best [$leaf getName] [list $error $net]
      }
      # the fit: tap to registers, less what the leaf took before, against the wire's length
      set tap [[$net getFirstOutput] getInst]
      lassign [cell_centre $tap] tap_x tap_y
      lassign [cell_centre $leaf] x y
      set tap_arrival [get_property [get_pins [$tap getName]/Y] arrival_max_rise]
      lappend samples [list [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] \
        [expr {$sink_arrival - $tap_arrival - [dict get $behind [$leaf getName]]}]]
    }
    set count [llength $samples]
    if {$count} {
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
      set worst [tcl::mathfunc::max {*}[lmap e $errors {expr {abs($e)}}]]
      puts [format "port clocks pass %d: %d leaves, worst %.1f ps off the target %.1f ps (mean %.1f ps), fit %.1f ps + %.2f ps/um" \
        $pass [llength $moving] $worst $target $mean $delay_base $delay_per_um]
    }
  }
  set moved 0
  foreach leaf $moving {
    if {[[[$leaf findITerm A] getNet] getName] ne [dict get $originals [$leaf getName]]} {
      incr moved
    }
  }
  puts "port clocks: $moved of [llength $moving] leaf buffers take an earlier tap"
}

# the cells from a cell up to the clock port
proc clock_domain_chain {inst} {
  set chain {}
  while {1} {
    set input [clock_cell_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $chain
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $chain
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
  }
}
