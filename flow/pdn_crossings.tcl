# full crossings between M8 and M9
# the grid builder ends an M8 strap at a macro's halo wherever the halo edge falls, often inside
# an M9 strap of the same net, and it centres each stack on the part of the M9 strap that lies
# over its rail or bar. those vias cover only part of the strap, off its centre line, and the
# sign-off's drop analysis then joins the strap's nodes wrongly. this pass runs each such M8 end
# on to the strap's far edge and puts every M8 to M9 via on its strap's centre line. with
# macro_stacks_full_width, a macro stack's top via gets the full row of cuts of a strap crossing,
# so that every via on an M9 strap has the same cut columns.
# where an M9 strap lies partly over a macro's body and partly over the rows beside it, the ends
# run on and the widened macro stacks meet the rail stacks on one stretch of strap and break the
# kit's M8 and V8 rules; flow/grid_fix.tcl mends those straps after routing, in M8 and V8 alone.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set m8_space [$m8 getSpacing]
set strap_height [expr {round($m8_width * [$block getDbUnitsPerMicron])}]
set supply_nets {VDD VSS}

proc via_boxes {via layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc shifted {boxes dx dy} {
  lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  }
}

proc cut_count {via} {
  set count 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr count
    }
  }
  return $count
}

# M8 shapes by 1 um band of y, for the spacing check against the other net
proc index_add {net box} {
  lassign $box x0 y0 x1 y1
  for {set band [expr {($y0 - $::m8_space) / 1000}]} {$band <= ($y1 + $::m8_space) / 1000} {incr band} {
    lappend ::m8_index($net,$band) $box
  }
}

proc clashes {net box} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  lassign $box x0 y0 x1 y1
  for {set band [expr {$y0 / 1000}]} {$band <= $y1 / 1000} {incr band} {
    if {![info exists ::m8_index($other,$band)]} {
      continue
    }
    foreach shape $::m8_index($other,$band) {
      lassign $shape a0 b0 a1 b1
      if {$a0 < $x1 + $::m8_space && $x0 < $a1 + $::m8_space && $b0 < $y1 + $::m8_space && $y0 < $b1 + $::m8_space} {
        return 1
      }
    }
  }
  return 0
}

proc strap_at {net x y} {
  foreach strap $::m9_straps($net) {
    lassign $strap x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      return $strap
    }
  }
  return {}
}

proc over_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x && $x < $x1 && $y0 < $y && $y < $y1} {
      return 1
    }
  }
  return 0
}

# shapes of the grid
set macro_boxes {}
lassign [lmap value $macro_halo {expr {round($value * [$block getDbUnitsPerMicron])}}] halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach net_name $supply_nets {
  set m9_straps($net_name) {}
  set m8_straps($net_name) {}
  set v8_vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        } elseif {[via_boxes $via $m9] ne {} && [via_boxes $via $m8] ne {}} {
          lappend v8_vias($net_name) $box
        }
        lassign [$box getViaXY] x y
        foreach shape [shifted [via_boxes $via $m8] $x $y] {
          index_add $net_name $shape
        }
        continue
      }
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq $m9 && [$box getWireShapeType] eq "STRIPE"} {
        lappend m9_straps($net_name) $corners
      } elseif {$layer eq $m8} {
        index_add $net_name $corners
        if {[$box getWireShapeType] eq "STRIPE" && [$box getDY] == $strap_height} {
          lappend m8_straps($net_name) $box
        }
      }
    }
  }
}

# the full via of each kind: strap crossings and stacks, by the height of their M9 cut row
foreach net_name $supply_nets {
  foreach box $v8_vias($net_name) {
    set via [$box getBlockVia]
    set top [lindex [via_boxes $via $m9] 0]
    set bottom [lindex [via_boxes $via $m8] 0]
    set kind [expr {[lindex $bottom 3] - [lindex $bottom 1] == $strap_height ? "strap" : "stack[expr {[lindex $top 3] - [lindex $top 1]}]"}]
    set strap [strap_at $net_name {*}[$box getViaXY]]
    if {$strap eq {}} {
      puts "error: via [$via getName] of $net_name at [$box getViaXY] lies on no M9 strap"
      exit 1
    }
    if {[lindex $top 2] - [lindex $top 0] == [lindex $strap 2] - [lindex $strap 0]} {
      if {![info exists full_via($kind)] || [cut_count $via] > [cut_count $full_via($kind)]} {
        set full_via($kind) $via
      }
    }
  }
}
if {![info exists full_via(strap)]} {
  puts "error: no full M8 to M9 crossing to copy"
  exit 1
}

# M8 ends run on across their M9 strap
set ends 0
foreach net_name $supply_nets {
  foreach box $m8_straps($net_name) {
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach strap $m9_straps($net_name) {
      lassign $strap left bottom right top
      if {$y < $bottom || $y > $top} {
        continue
      }
      if {$left < $x0 && $x0 < $right} {
        set x0 $left
      }
      if {$left < $x1 && $x1 < $right} {
        set x1 $right
      }
    }
    if {$x0 == [$box xMin] && $x1 == [$box xMax]} {
      continue
    }
    foreach piece [list [list $x0 [$box yMin] [$box xMin] [$box yMax]] [list [$box xMax] [$box yMin] $x1 [$box yMax]]] {
      if {[lindex $piece 0] < [lindex $piece 2] && [clashes $net_name $piece]} {
        puts "error: the M8 strap of $net_name at y $y would come within $m8_space of the other net at $piece"
        exit 1
      }
    }
    set swire [$box getSWire]
    set corners [list $x0 [$box yMin] $x1 [$box yMax]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m8 {*}$corners STRIPE
    index_add $net_name $corners
    incr ends
  }
}

# every via on its strap's centre line
set centred 0
set widened 0
set narrow 0
foreach net_name $supply_nets {
  foreach box $v8_vias($net_name) {
    set via [$box getBlockVia]
    lassign [$box getViaXY] x y
    lassign [strap_at $net_name $x $y] left bottom right top
    set centre [expr {($left + $right) / 2}]
    set bottom_box [lindex [via_boxes $via $m8] 0]
    set top_box [lindex [via_boxes $via $m9] 0]
    set is_strap [expr {[lindex $bottom_box 3] - [lindex $bottom_box 1] == $strap_height}]
    set is_full [expr {[lindex $top_box 2] - [lindex $top_box 0] == $right - $left && $x == $centre}]
    set is_macro [expr {!$is_strap && [over_macro $x $y]}]
    if {$is_strap && $is_full} {
      continue
    }
    if {!$is_strap && $is_full && !($is_macro && $macro_stacks_full_width)} {
      continue
    }

    # candidates, best first
    if {$is_strap} {
      set choices [list $full_via(strap)]
    } elseif {$is_macro && $macro_stacks_full_width} {
      set choices [list $full_via(strap) $full_via(stack[expr {[lindex $top_box 3] - [lindex $top_box 1]}])]
    } else {
      set choices [list $full_via(stack[expr {[lindex $top_box 3] - [lindex $top_box 1]}])]
    }
    set pad_x0 [expr {min($x, $centre) + [lindex $bottom_box 0]}]
    set pad_x1 [expr {max($x, $centre) + [lindex $bottom_box 2]}]
    set placed 0
    foreach choice $choices {
      set shapes [shifted [via_boxes $choice $m8] $centre $y]
      set enclosure [lindex $shapes 0]
      set jog [list [expr {min($pad_x0, [lindex $enclosure 0])}] [expr {$y + [lindex $bottom_box 1]}] \
                 [expr {max($pad_x1, [lindex $enclosure 2])}] [expr {$y + [lindex $bottom_box 3]}]]
      if {!$is_strap} {
        lappend shapes $jog
      }
      if {[lsearch -exact [lmap shape $shapes {clashes $net_name $shape}] 1] >= 0} {
        continue
      }
      set swire [$box getSWire]
      set shape_type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $choice $centre $y $shape_type

      # the stack's pad and the via's enclosure joined by a wire, since the analysis joins
      # via nodes only through wires
      if {!$is_strap} {
        odb::dbSBox_create $swire $m8 {*}$jog COREWIRE
      }
      foreach shape $shapes {
        index_add $net_name $shape
      }
      if {$choice eq $full_via(strap) && !$is_strap} {
        incr widened
      } elseif {!$is_strap && $is_macro && $macro_stacks_full_width} {
        incr narrow
      }
      if {!$is_full} {
        incr centred
      }
      set placed 1
      break
    }
    if {!$placed} {
      puts "error: the via of $net_name at ($x, $y) can't be centred within $m8_space of the other net"
      exit 1
    }
  }
}
# a via at every crossing of an M8 strap with an M9 strap of its net
set added 0
foreach net_name $supply_nets {
  set vias {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [via_boxes [$box getBlockVia] $m9] ne {}} {
        dict set vias [join [$box getViaXY] ,] 1
      } elseif {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE" && [$box getDY] == $strap_height} {
        lappend straps $box
      }
    }
  }
  foreach box $straps {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach strap $m9_straps($net_name) {
      lassign $strap left bottom right top
      set centre [expr {($left + $right) / 2}]
      if {$left < [$box xMin] || $right > [$box xMax] || $y < $bottom || $y > $top || [dict exists $vias $centre,$y]} {
        continue
      }
      odb::dbSBox_create [$box getSWire] $full_via(strap) $centre $y STRIPE
      incr added
    }
  }
}
puts "pdn crossings: $ends m8 ends run across their strap, $centred vias centred, $widened macro stacks widened,\
  $narrow macro stacks left at two cuts, $added crossings given a via"
