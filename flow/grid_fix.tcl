# Supply grid at M9 straps that lie partly over a macro and partly over rows beside it
#
# The power grid stage runs each M8 strap end that falls inside an M9 strap of its net on to the
# strap's far edge, and tops each macro stack with a full 14-cut crossing on the strap's centre
# line (flow/pdn_crossings.tcl). Where the M9 strap lies partly over a macro's body and partly
# over the rows beside it, the same stretch of strap then holds M8 strap ends, the macro's stacks
# and the stacks to the rails, each at its own height: the widened macro stacks overlap or nearly
# touch the straps and the rail stacks' pads, and leave steps, notches and cuts that break the
# kit's M8 and V8 rules. This stage mends them on the routed database, in M8 and V8 alone, so that
# the cells, their places and every wire below M8 stay as they were routed:
# - each M8 strap end that was run on across such a strap is cut back to the strap's near edge,
#   and its crossing via is removed
# - each macro stack's 14-cut via and its M8 wires (its pad and the wire to the centre line) are
#   removed, and one M8 bar under the strap joins the macro's stacks and the rail stacks' pads
#   beside them
# - each macro stack gets the two-cut via of the rail stacks on the strap's centre line, unless
#   its cuts would stand closer than the V8 spacing to another cut; it then reaches M9 through
#   the bar
# The stage stops if a shape of the other net, or of the net but beside the bar, comes within the
# reach of the kit's M8 spacing rules, or if a via or wire on such a strap is of no known kind.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# the ECO sets its own databases (eco/eco_grid_fix.tcl)
if {![info exists grid_fix_input]} {
  set grid_fix_input routed.odb
  set grid_fix_output grid_fixed.odb
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results_dir/$grid_fix_input

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set supply_nets {VDD VSS}
set strap_height [expr {round($m8_width * $dbu)}]
# the widest M8 spacing that the kit's judged rules ask, between edges of up to 120 nm
set m8_reach [expr {round(0.08 * $dbu)}]
set cut_space [[$tech findLayer V8] getSpacing]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc via_boxes {via layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc cut_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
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

proc fail {message} {
  puts "error: grid fix: $message"
  exit 1
}

# the supply shapes, by net: M9 straps, M8 straps, M8 wires, V7 and V8 vias
proc collect {net_name} {
  set shapes [dict create m9 {} m8_straps {} m8_wires {} v7 {} v8 {}]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        if {[via_boxes $via $::m9] ne {} && [via_boxes $via $::m8] ne {}} {
          dict lappend shapes v8 $box
        } elseif {[via_boxes $via $::m8] ne {} && [via_boxes $via $::m7] ne {}} {
          dict lappend shapes v7 $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $::m9 && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend shapes m9 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq $::m8 && [$box getWireShapeType] eq "STRIPE" && [$box getDY] == $::strap_height} {
        dict lappend shapes m8_straps $box
      } elseif {$layer eq $::m8} {
        dict lappend shapes m8_wires $box
      }
    }
  }
  return $shapes
}

# every M8 shape of the supply nets whose x range comes within reach of x0 to x1, as {net box}
proc m8_near {x0 x1 reach} {
  set found {}
  foreach net_name $::supply_nets {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set shapes [shifted [via_boxes $via $::m8] {*}[$box getViaXY]]
        } elseif {[$box getTechLayer] eq $::m8} {
          set shapes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        } else {
          continue
        }
        foreach shape $shapes {
          if {[lindex $shape 0] < $x1 + $reach && $x0 - $reach < [lindex $shape 2]} {
            lappend found [list $net_name $shape]
          }
        }
      }
    }
  }
  return $found
}

set straps_cut 0
set vias_removed 0
set wires_removed 0
set bars 0
set vias_added 0
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set body [$inst getBBox]
  set bx0 [$body xMin]
  set bx1 [$body xMax]
  lassign [lmap value $macro_halo {expr {round($value * $dbu)}}] halo_x halo_y
  set hx0 [expr {$bx0 - $halo_x}]
  set hx1 [expr {$bx1 + $halo_x}]
  set hy0 [expr {[$body yMin] - $halo_y}]
  set hy1 [expr {[$body yMax] + $halo_y}]

  foreach net_name $supply_nets {
    set shapes [collect $net_name]
    foreach strap [dict get $shapes m9] {
      lassign $strap left bottom right top
      # over the macro's body, and out of its halo on one side
      if {!($left < $bx1 && $right > $bx0) || !($left < $hx0 || $right > $hx1)} {
        continue
      }
      set near_edge [expr {$left < $hx0 ? $left : $right}]
      set centre [expr {($left + $right) / 2}]

      # the stacks' top vias below M8 on the strap beside and over the macro
      set macro_stacks {}
      set rail_ys {}
      foreach box [dict get $shapes v7] {
        lassign [$box getViaXY] x y
        if {$x < $left || $x > $right || $y < $hy0 || $y > $hy1} {
          continue
        }
        if {$bx0 <= $x && $x <= $bx1} {
          lappend macro_stacks $box
        } elseif {$x < $hx0 || $x > $hx1} {
          lappend rail_ys $y
        } else {
          fail "a stack of $net_name at ([um $x], [um $y]) stands in the halo of [$inst getName]"
        }
      }
      if {$macro_stacks eq {} || $rail_ys eq {}} {
        continue
      }
      set macro_ys [lmap box $macro_stacks {lindex [$box getViaXY] 1}]

      # M8 straps run on across the strap: cut back to its near edge
      set cut_ys {}
      foreach box [dict get $shapes m8_straps] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $hy0 || $y > $hy1 || [$box xMax] <= $left || [$box xMin] >= $right} {
          continue
        }
        if {$near_edge == $left && [$box xMin] < $left && [$box xMax] <= $right} {
          set corners [list [$box xMin] [$box yMin] $left [$box yMax]]
        } elseif {$near_edge == $right && [$box xMax] > $right && [$box xMin] >= $left} {
          set corners [list $right [$box yMin] [$box xMax] [$box yMax]]
        } else {
          fail "the M8 strap of $net_name at y [um $y] does not end on the strap at [um $centre] from its near side"
        }
        set swire [$box getSWire]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m8 {*}$corners STRIPE
        lappend cut_ys $y
        incr straps_cut
      }

      # the crossings of those straps and the macro stacks' vias go; the rail stacks' stay
      set two_cut {}
      foreach box [dict get $shapes v8] {
        lassign [$box getViaXY] x y
        if {$x < $left || $x > $right || $y < $hy0 || $y > $hy1} {
          continue
        }
        # a rail stack's via has two cuts; a macro stack at the same height has its own 14-cut via
        if {[lsearch -exact $rail_ys $y] >= 0 && [llength [cut_boxes [$box getBlockVia]]] <= 2} {
          set two_cut [$box getBlockVia]
        } elseif {[lsearch -exact $macro_ys $y] >= 0 || [lsearch -exact $cut_ys $y] >= 0} {
          odb::dbSBox_destroy $box
          incr vias_removed
        } else {
          fail "the V8 via of $net_name at ([um $x], [um $y]) is of no known stack or strap"
        }
      }
      if {$two_cut eq {}} {
        fail "no rail stack's via on the strap of $net_name at [um $centre]"
      }
      # the macro stacks' wires to the centre line go; the rail stacks' stay
      foreach box [dict get $shapes m8_wires] {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $hy0 || $y > $hy1 || [$box xMax] <= $left || [$box xMin] >= $right} {
          continue
        }
        # a macro stack's wire reaches over the macro's body; a rail stack's stops at the centre line
        if {[lsearch -exact $macro_ys $y] >= 0 && [$box xMax] > $bx0 && [$box xMin] < $bx1} {
          odb::dbSBox_destroy $box
          incr wires_removed
        } elseif {[lsearch -exact $rail_ys $y] < 0} {
          fail "the M8 wire of $net_name at ([um [$box xMin]], [um $y]) is of no known stack"
        }
      }

      # the bar covers each macro stack's pad and the two-cut via's box at its height
      lassign [lindex [via_boxes $two_cut $m8] 0] via_x0 via_y0 via_x1 via_y1
      set x0 [expr {$centre + $via_x0}]
      set x1 [expr {$centre + $via_x1}]
      set y0 {}
      set y1 {}
      foreach box $macro_stacks {
        lassign [$box getViaXY] x y
        foreach pad [concat [shifted [via_boxes [$box getBlockVia] $m8] $x $y] \
                            [list [list $x0 [expr {$y + $via_y0}] $x1 [expr {$y + $via_y1}]]]] {
          lassign $pad a0 b0 a1 b1
          set x0 [expr {min($x0, $a0)}]
          set x1 [expr {max($x1, $a1)}]
          set y0 [expr {$y0 eq {} ? $b0 : min($y0, $b0)}]
          set y1 [expr {$y1 eq {} ? $b1 : max($y1, $b1)}]
        }
      }

      # M8 of the net across the bar's width within reach of its ends joins it; M8 of the other
      # net, or of the net beside the bar, within reach stops the stage
      set near [m8_near $x0 $x1 $m8_reach]
      set grown 1
      while {$grown} {
        set grown 0
        foreach item $near {
          lassign $item owner shape
          lassign $shape a0 b0 a1 b1
          if {$owner ne $net_name || $a1 <= $x0 || $a0 >= $x1} {
            continue
          }
          if {$b0 < $y1 + $m8_reach && $y0 - $m8_reach < $b1 && ($b0 < $y0 || $b1 > $y1)} {
            set y0 [expr {min($y0, $b0)}]
            set y1 [expr {max($y1, $b1)}]
            set grown 1
          }
        }
      }
      foreach item $near {
        lassign $item owner shape
        lassign $shape a0 b0 a1 b1
        if {!($a0 < $x1 + $m8_reach && $x0 - $m8_reach < $a1 && $b0 < $y1 + $m8_reach && $y0 - $m8_reach < $b1)} {
          continue
        }
        if {$owner ne $net_name || $a1 <= $x0 || $a0 >= $x1} {
          fail "the M8 bar of $net_name at x [um $x0] to [um $x1], y [um $y0] to [um $y1] would come\
            within [um $m8_reach] um of M8 of $owner at ([um $a0], [um $b0]) to ([um $a1], [um $b1])"
        }
      }
      set swire [[lindex $macro_stacks 0] getSWire]
      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 COREWIRE
      incr bars

      # the cuts that stay on the strap near the bar
      set cuts {}
      foreach swire_box [[$block findNet $net_name] getSWires] {
        foreach box [$swire_box getWires] {
          if {![$box isVia] || [$box getBlockVia] eq "NULL" || [via_boxes [$box getBlockVia] $m9] eq {}} {
            continue
          }
          lassign [$box getViaXY] x y
          if {$x >= $left && $x <= $right && $y >= $y0 - $dbu && $y <= $y1 + $dbu} {
            lappend cuts {*}[shifted [cut_boxes [$box getBlockVia]] $x $y]
          }
        }
      }
      # a two-cut via for each macro stack whose cuts keep the V8 spacing
      foreach y [lsort -integer $macro_ys] {
        set new_cuts [shifted [cut_boxes $two_cut] $centre $y]
        set clear 1
        foreach cut $new_cuts {
          lassign $cut a0 b0 a1 b1
          foreach other $cuts {
            lassign $other c0 d0 c1 d1
            if {hypot(max($c0 - $a1, $a0 - $c1, 0), max($d0 - $b1, $b0 - $d1, 0)) < $cut_space} {
              set clear 0
            }
          }
        }
        if {!$clear} {
          incr joined
          continue
        }
        odb::dbSBox_create $swire $two_cut $centre $y STRIPE
        lappend cuts {*}$new_cuts
        incr vias_added
      }
      puts "grid fix: [$inst getName], $net_name strap at x [um $left] to [um $right]: [llength $cut_ys] M8 straps cut\
        back, bar at x [um $x0] to [um $x1], y [um $y0] to [um $y1], [llength $macro_stacks] macro stacks beside\
        [llength $rail_ys] rail stacks"
    }
  }
}
puts "grid fix: $straps_cut M8 straps cut back, $vias_removed V8 vias and $wires_removed M8 wires removed, $bars bars,\
  $vias_added two-cut vias added, $joined macro stacks reach M9 through their bar alone"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/$grid_fix_output
