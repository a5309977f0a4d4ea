# Hold repair pads an end in passes and takes nothing out. A chain that an early pass put at a
# register's D pin keeps its cells when a later pass pads the net that the whole bus bit shares
# ahead of the port's buffer, or when resizing makes its path slower; once routed, 1,513 of
# route-18's 3,283 chains (1,896 cells) met hold at FF and SS without their cells
# (runs/hold_repair.rst). This pass takes such cells out again on the current parasitics.
#
# A chain is a run of hold cells (instances named hold<number>), each driving the next alone. Its
# spare slack is the worst hold slack at the pins that its last cell drives, over every corner of
# the session, less the margin. Cells whose delays (from a cell's input to the next one's, the
# larger of rise and fall) fit in the spare slack are removed, largest first. Chains are taken one
# at a time and the timer updates before the next, so that two chains in series never spend the
# same slack. A chain that branches, or whose loads have no hold check, is left as it is.

proc hold_cell_pins {inst} {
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
  return [list $in $out]
}

proc hold_term_pin {term} {
  return [get_pins "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
}

proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc trim_hold_cells {margin} {
  set block [ord::get_db_block]
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
      continue
    }
    set driver [[[lindex [hold_cell_pins $inst] 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} {
      lappend heads $inst
    }
  }
  set removed 0
  set trimmed 0
  set branched 0
  set unchecked 0
  foreach head $heads {
    # the run of cells from the head, and the pins that its last cell drives
    set run {}
    set inst $head
    set loads {}
    set branches 0
    while {1} {
      lappend run $inst
      set net [[lindex [hold_cell_pins $inst] 1] getNet]
      set next ""
      set loads {}
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[is_hold_cell [$term getInst]]} {
          if {$next ne ""} {
            set branches 1
          }
          set next [$term getInst]
        } else {
          lappend loads [hold_term_pin $term]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [get_ports [string map {\\ {}} [$bterm getName]]]
      }
      if {$next eq ""} {
        break
      }
      if {[llength $loads]} {
        set branches 1
      }
      set inst $next
    }
    if {$branches} {
      incr branched
      continue
    }
    set worst ""
    foreach pin $loads {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || ![string is double -strict $slack] || $slack > 1e20} {
        set worst ""
        break
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      incr unchecked
      continue
    }
    set spare [expr {$worst - $margin}]
    if {$spare <= 0} {
      continue
    }
    # each cell's delay to the next pin: the next cell's input, or the worst-timed load
    set delays {}
    set count [llength $run]
    for {set index 0} {$index < $count} {incr index} {
      set from [hold_term_pin [lindex [hold_cell_pins [lindex $run $index]] 0]]
      if {$index + 1 < $count} {
        set to [hold_term_pin [lindex [hold_cell_pins [lindex $run [expr {$index + 1}]]] 0]]
      } else {
        set to [lindex $loads 0]
      }
      set rise [expr {[get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]}]
      set fall [expr {[get_property $to arrival_min_fall] - [get_property $from arrival_min_fall]}]
      lappend delays [list [lindex $run $index] [expr {max($rise, $fall)}]]
    }
    set chosen {}
    foreach entry [lsort -real -decreasing -index 1 $delays] {
      lassign $entry inst delay
      if {$delay <= $spare} {
        lappend chosen [string map {\\ {}} [$inst getName]]
        set spare [expr {$spare - $delay}]
      }
    }
    if {[llength $chosen]} {
      # remove_buffers with no instance removes every buffer: the names must all match
      set cells [get_cells $chosen]
      if {[llength $cells] != [llength $chosen]} {
        error "hold trim: [llength $cells] instances match the [llength $chosen] names $chosen"
      }
      remove_buffers $cells
      incr removed [llength $chosen]
      incr trimmed
    }
  }
  puts "hold trim: [llength $heads] chains, $trimmed trimmed, $removed cells removed, $branched branched and $unchecked without a hold check left"
  return $removed
}
