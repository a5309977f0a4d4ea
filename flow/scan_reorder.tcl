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

# The next flop of a chain, also behind the buffers and inverter pairs that repair put on the
# link. Repair can bury a link deep in the buffer tree of a flop that also drives wide logic (run
# route-14: eight levels under a read-bank select), so the search is breadth first and has no
# depth limit. Only a scan link reaches an SI pin through buffers and inverters alone.
proc next_flop {net} {
  set level [list [list $net 0]]
  set seen [dict create]
  while {[llength $level] > 0} {
    set following {}
    foreach item $level {
      lassign $item net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {!$inverted} {
        foreach term [$net getITerms] {
          if {[[$term getMTerm] getName] eq "SI"} {
            return [$term getInst]
          }
        }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        lappend following [list $output [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
    set level $following
  }
  return ""
}

# flops of a chain, from its scan input to the last flop
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [next_flop $net]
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
# its flops, which are now taken down the clock tree: from the root, each branch in turn, the one
# nearest the last flop first, and the flops of a leaf nearest first. Two flops of a link then hang
# on one leaf or on sibling branches, whose clocks part low in the tree. In route-13, ordered by
# location, 714 of the 723 links with hold buffers had clocks that parted three or more levels up.
proc clock_parent {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

proc leaf_order {flops} {
  set members [dict create]
  set children [dict create]
  set points [dict create]
  set roots {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend members [$net getName] $inst
    set child ""
    while {$net ne ""} {
      set name [$net getName]
      dict lappend points $name [centre $inst]
      if {$child ne "" && (![dict exists $children $name] || [lsearch -exact [dict get $children $name] $child] < 0)} {
        dict lappend children $name $child
      }
      set child $name
      set net [clock_parent $net]
    }
    if {[lsearch -exact $roots $child] < 0} {
      lappend roots $child
    }
  }
  set centroids [dict create]
  dict for {name list} $points {
    set x 0
    set y 0
    foreach point $list {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set centroids $name [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
  }

  set order {}
  set here [centre [lindex $flops 0]]
  set stack [lreverse $roots]
  while {[llength $stack] > 0} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $members $name]} {
      set left [dict get $members $name]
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
    # branches nearest the last flop first: pushed farthest first
    set branches {}
    if {![dict exists $children $name]} {
      continue
    }
    foreach child [dict get $children $name] {
      lappend branches [list [distance $here [dict get $centroids $child]] $child]
    }
    foreach branch [lsort -integer -decreasing -index 0 $branches] {
      lappend stack [lindex $branch 1]
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "the tree order holds [llength $order] of [llength $flops] flops"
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

# every scan flop must be found on a chain, or a link that the walk missed would be left behind
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flop_count
  }
}
set chain_count [expr {$scan_chains_core + 1}]
set chained {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend chained [chain_flops $index]
}
set chained_count [llength [join $chained]]
if {$chained_count != $scan_flop_count} {
  error "the chains hold $chained_count of $scan_flop_count scan flops"
}

for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $chained $index]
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
