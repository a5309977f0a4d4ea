set key clock_skew
set clocks {clk reg_clk}
set port_limit 30.0
set control_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}

proc role {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  foreach prefix {BUF INV CKINV HB} {
    if {[string match $prefix* $master]} {
      return repeater
    }
  }
  return other
}

proc control_port {name} {
  foreach pattern $::control_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers with a path through logic alone from or to a data port
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![control_port [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![control_port [get_name $port]]} {
      lappend outputs $port
    }
  }
  set found {}
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
    dict set found [get_full_name $inst] 1
  }
  return $found
}

# clock pins below a port, and whether a buffer lies on the way
proc tree_sinks {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port_name"
  }
  set sinks {}
  set repeaters 0
  set pending [list [list [$bterm getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net buffered
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [role $inst]
      if {$kind eq "other"} {
        dict set sinks "[plain_name $inst]/[[$iterm getMTerm] getName]" $buffered
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL"} {
        continue
      }
      if {$kind eq "repeater"} {
        incr repeaters
        lappend pending [list $next 1]
      } else {
        lappend pending [list $next $buffered]
      }
    }
  }
  return [list $sinks $repeaters]
}

# arrival of the rising edge at a clock pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising arrival of $clock from its rising edge at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 {} {} {} {}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high [expr {$high - $low}]]
}

proc group_line {clock label values} {
  set fields [lassign [statistics $values] count]
  set line [format "%-8s %-16s %6d" $clock $label $count]
  foreach value $fields {
    if {$value eq ""} {
      append line [format " %9s" -]
    } else {
      append line [format " %9.1f" $value]
    }
  }
  say $line
}

if {[catch {
  source [file join [file dirname [info script]] layout_read.tcl]

  suppress_message STA 1212
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_layout REPORT_DEF
  set block [ord::get_db_block]
  if {$sdc_file eq "" || ![file readable $sdc_file]} {
    error "SDC_FILE names no readable constraints"
  }
  read_sdc $sdc_file

  set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
  if {$spef ne ""} {
    if {![file readable $spef]} {
      error "no SPEF at $spef"
    }
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation}
    set parasitics "read from $spef ([string map {\n { }} [string trim $annotation]])"
  } else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # a clock counts as built when a buffer or inverter stands between its port and every sink
  foreach clock $clocks {
    lassign [tree_sinks $clock] sinks repeaters
    set bare [llength [lmap {pin buffered} $sinks {expr {$buffered ? [continue] : $pin}}]]
    if {![dict size $sinks]} {
      error "clock $clock reaches no clock pin"
    }
    if {$bare} {
      error "the clock tree of $clock is not built ($bare of [dict size $sinks] clock pins hang on the port or a clock gate without a buffer, $repeaters buffers and inverters)"
    }
    set tree_repeaters($clock) $repeaters
  }

  set_propagated_clock [all_clocks]
  set port_flops [port_registers]
  set macro_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_names [plain_name $inst]
    }
  }

  foreach clock $clocks {
    if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
      error "$clock has registers on its falling edge, which the report does not measure"
    }
    set groups [dict create port {} other {} macro {}]
    set names [dict create port {} other {} macro {}]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [get_full_name [$pin instance]]
      if {$inst in $macro_names} {
        continue
      }
      set group [expr {[dict exists $port_flops $inst] ? "port" : "other"}]
      dict lappend groups $group [arrival $pin $clock]
      dict lappend names $group [get_full_name $pin]
    }
    foreach name $macro_names {
      set inst [sta::find_instance $name]
      if {$inst eq "NULL" || $inst eq ""} {
        error "the timer has no macro $name"
      }
      foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[get_property $pin is_clock] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
          dict lappend groups macro [arrival $pin $clock]
          dict lappend names macro [get_full_name $pin]
        }
      }
    }
    if {![llength [dict get $groups port]]} {
      error "no port register on $clock"
    }
    set measured($clock) $groups
    set pin_names($clock) $names
  }
} failure]} {
  give_up $key $failure
}

say "layout $::env(REPORT_DEF)"
say "constraints $sdc_file, slow corner, parasitics $parasitics, clocks propagated"
say ""
say [format "%-8s %-16s %6s %9s %9s %9s %9s" clock sinks count min mean max skew]
set passed 1
set figure {}
foreach clock $clocks {
  set groups $measured($clock)
  set registers [concat [dict get $groups port] [dict get $groups other]]
  set register_mean($clock) [lindex [statistics $registers] 2]
  foreach {group label} [list port {port registers} other {other registers} macro {macro clock pins}] {
    group_line $clock $label [dict get $groups $group]
  }
  group_line $clock {all registers} $registers

  set offsets {}
  foreach value [dict get $groups port] pin [dict get $pin_names($clock) port] {
    lappend offsets [list [expr {$value - $register_mean($clock)}] $pin $value]
  }
  set ranked($clock) [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 0]) < abs([lindex $b 0]) ? -1 : abs([lindex $a 0]) > abs([lindex $b 0])}
  }}} $offsets]
  set largest($clock) [expr {abs([lindex $ranked($clock) 0 0])}]
  set outside($clock) 0
  foreach entry $offsets {
    if {abs([lindex $entry 0]) > $port_limit} {
      incr outside($clock)
    }
  }
  if {$outside($clock)} {
    set passed 0
  }
  lappend figure [format "%s %.1f ps" $clock $largest($clock)]
}
say ""
say "Arrivals (insertion delays) are in ps from the rising edge at the clock port, midway between early and late, so the 5% derate drops out."
say "A port register has a path through logic alone from a port to its D, or from its output to a port. Clock, reset and scan ports do not count."
foreach clock $clocks {
  say [format "%s: %d buffers and inverters in the tree, %d of %d port registers beyond %.0f ps of the register mean %.1f ps, largest offset %.1f ps" \
    $clock $tree_repeaters($clock) $outside($clock) [llength $ranked($clock)] $port_limit $register_mean($clock) $largest($clock)]
}
say ""
say "port registers farthest from their clock's register mean"
foreach clock $clocks {
  foreach entry [lrange $ranked($clock) 0 4] {
    lassign $entry offset pin value
    say [format "  %-8s %9.1f ps (%+.1f) %s" $clock $value $offset $pin]
  }
}
finish $key $passed "port registers off their register mean by at most [join $figure {, }] (limit [format %.0f $port_limit] ps)"
