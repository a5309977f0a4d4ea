source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# The flow's margins are sized for the closure of the frozen design against the kit update.
# The ECO repairs to its own, smaller ones, so that only paths that need it change. The routed
# setup margin covers the sign-off's extraction, which read 4 ps less slack than the flow's.
set eco_setup_margin 10
set eco_routed_setup_margin 5
# 5 ps for the sign-off's extraction, as routed_hold_margin in flow/settings.tcl
set eco_hold_margin 5

# updated kit
set kit_dir $::env(KIT_UPDATE)
source $kit_dir/dont_use.tcl
set kit_rc_script $kit_dir/setRC.tcl
set kit_extraction_rules $kit_dir/rcx_patterns.rules

proc kit_liberty {lib} {
  return $::kit_dir/lib/[regsub {\.gz$} [file tail $lib] {}]
}

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow [kit_liberty $lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast [kit_liberty $lib]
}
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $results_dir/$eco_input
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $kit_rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use_cells $kit_banned_cells]

foreach hooks {PNR_HOOKS ECO_HOOKS} {
  if {![info exists ::env($hooks)] || ![file isfile $::env($hooks)]} {
    error "$hooks names no file of the router's own steps"
  }
  source $::env($hooks)
}
estimate_from_rules $kit_extraction_rules

set block [ord::get_db_block]
set db [ord::get_db]

# cells and nets of the start database
proc write_frozen {file} {
  set stream [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    puts $stream [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    puts $stream [list net [$net getName] [net_pins $net]]
  }
  close $stream
}

proc read_frozen {file} {
  global frozen_master frozen_place frozen_pins
  array unset frozen_master
  array unset frozen_place
  array unset frozen_pins
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
      lassign $line kind name master x y orient
      set frozen_master($name) $master
      set frozen_place($name) [list $x $y $orient]
    } else {
      set frozen_pins([lindex $line 1]) [lindex $line 2]
    }
  }
  close $stream
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_banned {master} {
  return [expr {[lsearch -exact $::kit_banned_cells $master] >= 0}]
}

# a cell is unchanged while it has its start name, master and place
proc is_unchanged {inst} {
  global frozen_master frozen_place
  set name [$inst getName]
  if {![info exists frozen_master($name)] || $frozen_master($name) ne [[$inst getMaster] getName]} {
    return 0
  }
  return [expr {$frozen_place($name) eq [list {*}[$inst getLocation] [$inst getOrient]]}]
}

# counts against the start database
proc count_changes {{file ""}} {
  global frozen_master frozen_place
  array set count {banned 0 swapped 0 replacements 0 resized 0 moved 0 added 0 removed 0}
  array set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    set present($name) 1
    if {[is_banned $master]} {
      incr count(banned)
    }
    if {[info exists frozen_master($name)]} {
      if {$frozen_master($name) ne $master} {
        incr count([expr {[is_banned $frozen_master($name)] ? "swapped" : "resized"}])
      } elseif {$frozen_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr count(moved)
      }
    } elseif {[regexp {^(.*)_eco[0-9]+$} $name -> original] && [info exists frozen_master($original)]
              && [is_banned $frozen_master($original)]} {
      incr count(replacements)
    } else {
      incr count(added)
    }
  }
  set total 0
  foreach name [array names frozen_master] {
    if {![string match TAPCELL* $frozen_master($name)]} {
      incr total
    }
    if {![info exists present($name)] && ![is_banned $frozen_master($name)]} {
      incr count(removed)
    }
  }
  set others [expr {$count(resized) + $count(added) + $count(removed)}]
  set lines [list \
    [format "cells: banned left %d, swapped %d, replacements %d, resized %d, moved %d, added %d, removed %d" \
      $count(banned) $count(swapped) $count(replacements) $count(resized) $count(moved) $count(added) $count(removed)] \
    [format "other changes (resized, added, removed): %d of %d start cells (%.2f%%)" \
      $others $total [expr {100.0 * $others / $total}]]]
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set stream [open $file w]
    foreach key {banned swapped replacements resized moved added removed} {
      puts $stream "cells_$key $count($key)"
    }
    puts $stream "start_cells $total"
    puts $stream "other_changes $others"
    close $stream
  }
  return [array get count]
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s slack %s: setup %.1f hold %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# timing on wires extracted with the updated rules
# The port budgets take their reference register, the one nearest the mean clock arrival, when
# the constraints are read, so they are read again once the wires are timed; a second read
# replaces the first.
proc constrain_on_wires {} {
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::kit_extraction_rules
  write_spef $spef
  read_spef $spef
  constrain_on_wires
}

# cells that differ from the start in name, master or place
proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![is_unchanged $inst]} {
      lappend changed [$inst getName]
    }
  }
  return $changed
}

# nets whose pins changed, or that reach a changed cell
proc touched_nets {} {
  global frozen_pins
  array set changed {}
  foreach name [changed_cells] {
    set changed($name) 1
  }
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [net_pins $net]
    if {![info exists frozen_pins([$net getName])] || $frozen_pins([$net getName]) ne $pins} {
      lappend touched $net
      continue
    }
    foreach pin $pins {
      if {[info exists changed([string range $pin 0 [string last / $pin]-1])]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Until the route, new nets are timed on global routes and the rest on their old wires,
# extracted with the updated rules. The unwired nets are left out of the file, so that they
# keep their estimate.
proc time_on_wires {spef} {
  estimate_parasitics -global_routing
  extract_routed_nets $::kit_extraction_rules
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      lappend wired [$net getName]
    }
  }
  write_spef -nets $wired $spef
  read_spef $spef
  constrain_on_wires
}

# unchanged placed cells are locked, so that only new and resized cells move
proc lock_unchanged {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A cell that kept its master goes back to its start place before legalization, since repair
# can move cells along a late path.
proc legalize_changed {} {
  global frozen_master frozen_place
  set returned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists frozen_master($name)]
        && $frozen_master($name) eq [[$inst getMaster] getName]
        && $frozen_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lassign $frozen_place($name) x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
    }
  }
  puts "cells returned to their start place: $returned"
  set locked [lock_unchanged]
  detailed_placement
  release $locked
  check_placement -verbose
}

proc set_layer_adjustments {} {
  global signal_layers layer_adjustment layer_adjustments
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
