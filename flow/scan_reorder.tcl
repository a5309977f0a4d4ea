source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results_dir/cts_tree.odb

set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# the next flop of a chain, also behind the buffers and inverter pairs that repair put on the link
proc next_flop {net depth {inverted 0}} {
  if {!$inverted} {
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        return [$term getInst]
      }
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![$term isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
    set found [next_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}] $flip]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# flops of a chain, from its scan input to the last flop
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [next_flop $net 6]
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [output_net $next QN]
    if {[llength $flops] > 100000} {
      error "chain $index does not end"
    }
  }
  return $flops
}

# buffers and inverters left without a load
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst findITerm Y] getSigType] eq "CLOCK" || \
          [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      [$inst findITerm A] disconnect
      if {$output ne "NULL"} {
        [$inst findITerm Y] disconnect
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

# The chains were cut by location before the clock tree existed, so neighbours on a chain often
# hang on different leaves of the tree, and every such link needed hold buffers. Each chain keeps
# its flops, which are now taken leaf by leaf: leaves in the strip's order (up the west half, down
# the east half), and the flops of a leaf nearest first.
proc leaf_order {flops} {
  set leaves [dict create]
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] $inst
  }
  set groups {}
  foreach {name members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend groups [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  set groups [lsort -integer -index 0 $groups]
  set half [expr {[llength $groups] / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $groups 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $groups $half end]]
  set order {}
  set here [list 0 0]
  foreach group [concat $west $east] {
    set left [lindex $group 2]
    if {[llength $order] == 0} {
      set here [centre [lindex $left 0]]
    }
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      for {set k 0} {$k < [llength $left]} {incr k} {
        set d [distance $here [centre [lindex $left $k]]]
        if {$best_distance < 0 || $d < $best_distance} {
          set best $k
          set best_distance $d
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [centre $inst]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

proc settle_tail {order} {
  for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
    if {![string match $::sync_first_stage_pattern [plain_name [lindex $order $k]]]} {
      break
    }
  }
  if {$k < 0} {
    error "a chain holds only synchronizer first stages"
  }
  set tail [lindex $order $k]
  return [concat [lreplace $order $k $k] [list $tail]]
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set chain_count [expr {$scan_chains_core + 1}]
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [chain_flops $index]
  set buffer [$block findInst "scan_out_buffer_$index"]
  if {[llength $flops] == 0 || $buffer eq "NULL"} {
    error "chain $index is not stitched as the scan stage leaves it"
  }
  set before [leaf_changes $flops]
  set order [settle_tail [leaf_order $flops]]

  # the chain keeps the net that fed its first flop, behind the scan input's port buffer
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  puts "chain $index: [llength $order] flops, leaf changes $before before, [leaf_changes $order] after"
}

puts "buffers left without a load and removed: [remove_idle_buffers]"

write_db $results_dir/scan_reorder.odb
