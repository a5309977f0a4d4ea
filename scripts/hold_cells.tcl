# Hold-repair cells of a layout, each with the chain it belongs to and the endpoint class that the
# chain serves, timed at one corner alone (the SDC's derates, the layout's SPEF).
#
#   HOLD_DB     the layout's database
#   HOLD_SPEF   its parasitics
#   HOLD_CORNER fast (FF, the default) or slow (SS)
#   HOLD_KIT    the kit update's folder, for an ECO layout: its Liberty files stand in for the
#               kit's, as in the ECO's stages
#   HOLD_OUT    a TSV file: one row for each hold cell
#   HOLD_NAMES  instead of the above, only write the names of the hold cells of HOLD_DB to HOLD_OUT
#
# A hold cell is an instance that the repair named hold<number>. A chain is a tree of hold cells
# joined output to input; its head is the cell whose input no hold cell drives. Its source is
# the driver of the head's input (a port, through the port's buffer or directly, or a cell pin),
# and its loads are the pins of other cells, and ports, on the tree's nets. Each row carries the
# chain's worst hold slack at its loads with the chain, and the same less the chain's delay (the
# earliest arrival at a load less that at the head's input), which is what the loads would have
# without the chain, save for the one wire that would then join source and loads.
#
# Exit status: 0 with the file written, 2 where the layout could not be read or timed.

if {[catch {
  foreach name {RESULTS_DIR REPORTS_DIR SYNTH_NETLIST_FILES SDC_FILE} {
    if {![info exists ::env($name)]} {
      set ::env($name) ""
    }
  }
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set_thread_count $thread_count
  foreach name {HOLD_DB HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {![file readable $::env(HOLD_DB)]} {
    error "$::env(HOLD_DB) is not readable"
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $::env(HOLD_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$::env(HOLD_DB) holds no design"
  }

  proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
  }

  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
      lappend hold_cells $inst
    }
  }

  if {[info exists ::env(HOLD_NAMES)] && $::env(HOLD_NAMES) ne ""} {
    set stream [open $::env(HOLD_OUT) w]
    foreach inst $hold_cells {
      puts $stream [$inst getName]
    }
    close $stream
    puts "hold cells: [llength $hold_cells] names written to $::env(HOLD_OUT)"
    exit 0
  }

  if {![info exists ::env(HOLD_SPEF)] || ![file readable $::env(HOLD_SPEF)]} {
    error "HOLD_SPEF names no readable file"
  }
  set corner fast
  if {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne ""} {
    set corner $::env(HOLD_CORNER)
  }
  if {$corner eq "fast"} {
    set libs $fast_libs
  } elseif {$corner eq "slow"} {
    set libs $slow_libs
  } else {
    error "HOLD_CORNER is $corner, not fast or slow"
  }
  if {[info exists ::env(HOLD_KIT)] && $::env(HOLD_KIT) ne ""} {
    set libs [lmap lib $libs {file join $::env(HOLD_KIT) lib [regsub {\.gz$} [file tail $lib] {}]}]
  }
  foreach lib [concat $libs $macro_libs] {
    if {![file readable $lib]} {
      error "$lib is not readable"
    }
    read_liberty $lib
  }
  set ::clock_tree_built 1
  # wires first: the port budgets' reference register is taken when the constraints are read
  read_spef $::env(HOLD_SPEF)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  proc plain {name} {
    return [string map {\\ {}} $name]
  }

  # the input and output pins of a hold cell: one of each
  proc cell_pins {inst} {
    set in ""
    set out ""
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isOutputSignal]} {
        set out $term
      } elseif {[$term isInputSignal]} {
        set in $term
      }
    }
    if {$in eq "" || $out eq ""} {
      error "[$inst getName] ([[$inst getMaster] getName]) is no buffer"
    }
    return [list $in $out]
  }

  proc term_name {term} {
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
  }

  # the source of a net: a port, a port seen through its buffer and the hold cells before that
  # buffer, or a cell pin
  proc net_source {net} {
    while {1} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [plain [$bterm getName]]]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list none ""]
      }
      set inst [$driver getInst]
      if {![string match *_port_buffer [$inst getName]] && ![is_hold $inst]} {
        break
      }
      set net [[lindex [cell_pins $inst] 0] getNet]
      if {$net eq "NULL"} {
        return [list none ""]
      }
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list macro [term_name $driver]]
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return [list flop [term_name $driver]]
    }
    return [list cell [term_name $driver]]
  }

  # a load's kind: the pin of a flop (D, SI, SE), a macro pin, an output port, or another cell
  proc load_kind {term} {
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
      return macro
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return [[$term getMTerm] getName]
    }
    return logic
  }

  proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double -strict $value]} {
      return ""
    }
    return $value
  }

  set rows {}
  set chains 0
  foreach head $hold_cells {
    lassign [cell_pins $head] head_in head_out
    set in_net [$head_in getNet]
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
      continue
    }
    incr chains
    lassign [net_source $in_net] source_kind source_name
    set members {}
    set loads {}
    set ports {}
    set queue [list $head]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend members $inst
      lassign [cell_pins $inst] cell_in cell_out
      set net [$cell_out getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[is_hold [$term getInst]]} {
          lappend queue [$term getInst]
        } else {
          lappend loads $term
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ports [plain [$bterm getName]]
      }
    }

    # timing at the loads, with the chain and less its delay
    set head_pin [get_pins [term_name $head_in]]
    set head_arrival [pin_value $head_pin arrival_min_rise]
    set head_fall [pin_value $head_pin arrival_min_fall]
    set worst_with ""
    set worst_without ""
    set kinds {}
    set load_pins {}
    foreach term $loads {
      dict incr kinds [load_kind $term]
      lappend load_pins [get_pins [term_name $term]]
    }
    foreach port $ports {
      dict incr kinds port
      lappend load_pins [get_ports $port]
    }
    foreach pin $load_pins {
      set slack [pin_value $pin slack_min]
      if {$slack eq "" || $head_arrival eq ""} {
        continue
      }
      set delay_rise [expr {[pin_value $pin arrival_min_rise] - $head_arrival}]
      set delay_fall [expr {[pin_value $pin arrival_min_fall] - $head_fall}]
      set without [expr {$slack - min($delay_rise, $delay_fall)}]
      if {$worst_with eq "" || $slack < $worst_with} {
        set worst_with $slack
      }
      if {$worst_without eq "" || $without < $worst_without} {
        set worst_without $without
      }
    }
    set kind_text [join [lmap {kind count} $kinds {string cat $kind : $count}] ,]
    set first_load [expr {[llength $loads] ? [term_name [lindex $loads 0]] : [lindex $ports 0]}]
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
      lappend rows [list [$inst getName] [$master getName] [format %.5f $area] [$head getName] \
        $source_kind $source_name $kind_text $first_load [llength $members] \
        [expr {$worst_with eq "" ? "" : [format %.2f $worst_with]}] \
        [expr {$worst_without eq "" ? "" : [format %.2f $worst_without]}]]
    }
  }

  set stream [open $::env(HOLD_OUT) w]
  puts $stream [join {cell master area_um2 chain_head source_kind source loads first_load chain_cells slack_with_ps slack_without_ps} \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
  if {[llength $rows] != [llength $hold_cells]} {
    error "[llength $rows] rows for [llength $hold_cells] hold cells: a chain has no head"
  }
  puts "hold cells: [llength $hold_cells] in $chains chains, written to $::env(HOLD_OUT)"
} failure]} {
  puts "hold-cells: $failure"
  exit 2
}
