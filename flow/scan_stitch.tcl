source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/place.odb
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[plain_name $inst]_$pin"]
  }
  return [$iterm getNet]
}

# scan flops by clock
set chain_flops {}
set clock_of {}
foreach clock {clk reg_clk} {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_of $inst]} {
      error "scan flop [plain_name $inst] is on both clocks"
    }
    dict set clock_of $inst $clock
    lappend members $inst
  }
  dict set chain_flops $clock $members
  puts "$clock: [llength $members] scan flops"
}
set on_chains [concat [dict get $chain_flops clk] [dict get $chain_flops reg_clk]]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $clock_of $inst]} {
    error "scan flop [plain_name $inst] is on neither clock"
  }
}

# each chain takes a vertical strip of equal flop count, up its west half and down its east half,
# so that both of its ends lie at the south edge, near the scan pins
proc order_strip {flops} {
  set points {}
  foreach inst $flops {
    lappend points [concat [centre $inst] [list $inst]]
  }
  set points [lsort -integer -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 2]
  }
  return $order
}

proc split_strips {flops count} {
  set points {}
  foreach inst $flops {
    lappend points [concat [centre $inst] [list $inst]]
  }
  set points [lsort -integer -index 0 $points]
  set strips {}
  set total [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip {}
    foreach point [lrange $points $first $last] {
      lappend strip [lindex $point 2]
    }
    lappend strips $strip
  }
  return $strips
}

set chains [split_strips [dict get $chain_flops clk] $scan_chains_core]
lappend chains [dict get $chain_flops reg_clk]

# a chain never ends on the first stage of a synchronizer, whose output would then reach a port
# with no second flop behind it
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

# scan ports: drop the ties that held the scan outputs
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set input_net [$other getNet]
          $other disconnect
          if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
            odb::dbNet_destroy $input_net
          }
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

set scan_buffer_master [$db findMaster $scan_buffer]
set index 0
foreach chain $chains {
  set order [settle_tail [order_strip $chain]]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [new_net "scan_in\[$index\]"]
  }
  if {[$out_port getNet] eq "NULL"} {
    $out_port connect [new_net "scan_out\[$index\]"]
  }

  set previous [$in_port getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # the tail reaches its port through a buffer of its own, off the functional net
  set out_net [$out_port getNet]
  clear_drivers $out_net
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "chain $index: [llength $order] flops, from [plain_name [lindex $order 0]] to [plain_name [lindex $order end]]"
  incr index
}

# ties left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
}

# scan_en tree: the loads are split by location into groups of at most scan_fanout, level by level
proc clusters {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set split [expr {$count * ($groups / 2) / $groups}]
  return [concat [clusters [lrange $points 0 [expr {$split - 1}]] $limit] [clusters [lrange $points $split end] $limit]]
}

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [new_net scan_en]
  [$block findBTerm scan_en] connect $enable_net
}
set loads {}
foreach inst $on_chains {
  lappend loads [concat [centre $inst] [list [$inst findITerm SE]]]
}
# placement buffers the clock gates' test enables on scan_en with inverter chains. the chains
# are taken out and their leaf pins join the tree, so that the port's buffer drives only the
# tree's top level
proc enable_leaves {net inverted} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend ::enable_repeaters $inst
      set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [concat $leaves [enable_leaves [$output getNet] $next]]
        }
      }
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

set enable_repeaters {}
set gate_leaves [enable_leaves $enable_net 0]
foreach inst $enable_repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $gate_leaves {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lappend loads [concat [centre [$iterm getInst]] [list $iterm]]
}
set gate_loads [llength $gate_leaves]
puts "scan_en tree: [llength $enable_repeaters] placement repeaters taken out"
puts "scan_en tree: [llength $on_chains] flop loads and $gate_loads other loads"
set level 0
set buffers 0
while {[llength $loads] > $scan_fanout} {
  set next {}
  set group 0
  foreach cluster [clusters $loads $scan_fanout] {
    # buffers and their nets take different names, since a netlist reader refuses a cell and a
    # net of one name
    set name "scan_en_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $scan_buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $cluster {
      [lindex $load 2] connect $net
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group
    incr buffers
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 2] connect $enable_net
}
puts "scan_en tree: $buffers buffers in $level levels"

global_connect
write_db $results_dir/scan_stitch.odb
