set key passthru

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]}]
}

# flops next to a port, through buffers, delay cells and inverters
proc flop_after {bterm} {
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc flop_before {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return NULL
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return NULL
}

proc track_pitch {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "the DEF has no tracks on [$layer getName]"
  }
  set tracks [$grid getGridX]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

if {[catch {
  source [file join [file dirname [info script]] layout_read.tcl]
  read_layout REPORT_DEF
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign $column column_west column_east

  # crossing pins
  set counts [dict create pairs 0 south 0 north 0 aligned 0 same_layer 0 in_column 0]
  set worst_offset 0.0
  set pin_x {}
  set misses {}
  for {set bit 0} {$bit < $passthru_bits} {incr bit} {
    set in_port [$block findBTerm "pt_in\[$bit\]"]
    set out_port [$block findBTerm "pt_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "the design has no port pair for crossing bit $bit"
    }
    set in_box [pin_shape $in_port]
    set out_box [pin_shape $out_port]
    if {$in_box eq "NULL" || $out_box eq "NULL"} {
      lappend misses "bit $bit has an unplaced pin"
      lappend pin_x 0
      continue
    }
    dict incr counts pairs
    set in_layer [$in_box getTechLayer]
    set out_layer [$out_box getTechLayer]
    if {[$in_box yMin] == [$die yMin]} {
      dict incr counts south
    } else {
      lappend misses "pt_in\[$bit\] is not on the south edge"
    }
    if {[$out_box yMax] == [$die yMax]} {
      dict incr counts north
    } else {
      lappend misses "pt_out\[$bit\] is not on the north edge"
    }
    if {$in_layer eq $out_layer} {
      dict incr counts same_layer
    } else {
      lappend misses "pt_in\[$bit\] is on [$in_layer getName] and pt_out\[$bit\] on [$out_layer getName]"
    }

    # below half a track pitch both ends still take one routing track
    set in_x [expr {([$in_box xMin] + [$in_box xMax]) / 2.0}]
    set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2.0}]
    set offset [expr {abs($in_x - $out_x)}]
    set worst_offset [expr {max($worst_offset, [um $offset])}]
    if {$offset < [track_pitch $in_layer] / 2.0} {
      dict incr counts aligned
    } else {
      lappend misses [format "pt_in\[$bit\] and pt_out\[$bit\] are %.3f um apart" [um $offset]]
    }
    if {[um $in_x] >= $column_west && [um $in_x] <= $column_east && [um $out_x] >= $column_west && [um $out_x] <= $column_east} {
      dict incr counts in_column
    } else {
      lappend misses "the pins of bit $bit are outside the crossing column"
    }
    lappend pin_x [um $in_x]
  }

  # flop stages of each bit
  set stage_of {}
  set stages [dict create 1 {} 2 {}]
  for {set bit 0} {$bit < $passthru_bits} {incr bit} {
    set first [flop_after [$block findBTerm "pt_in\[$bit\]"]]
    set second [flop_before [$block findBTerm "pt_out\[$bit\]"]]
    foreach stage {1 2} inst [list $first $second] {
      if {$inst eq "NULL"} {
        lappend misses "bit $bit has no stage $stage flop"
        continue
      }
      if {![string match $passthru_pattern [plain_name $inst]]} {
        lappend misses "stage $stage of bit $bit is [plain_name $inst], outside $passthru_pattern"
        continue
      }
      dict set stage_of [$inst getName] $stage
      dict lappend stages $stage [list $bit $inst]
    }
  }
  set flops 0
  set stray 0
  foreach inst [$block getInsts] {
    if {[string match $passthru_pattern [plain_name $inst]] && [is_flop $inst]} {
      incr flops
      if {![dict exists $stage_of [$inst getName]]} {
        incr stray
        lappend misses "[plain_name $inst] belongs to no crossing bit"
      }
    }
  }
  if {!$flops} {
    error "no flop matches $passthru_pattern"
  }

  # the band between the macro rows
  set band_bottom [um [$core yMin]]
  set band_top [um [$core yMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box yMin]] < [um [$core yMin]] + 1} {
      set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
    } elseif {[um [$box yMax]] > [um [$core yMax]] - 1} {
      set band_top [expr {min($band_top, [um [$box yMin]])}]
    }
  }

  # rows across the column
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] <= $column_west && [um [$box xMax]] >= $column_east && [um [$box yMin]] >= $band_bottom && [um [$box yMax]] <= $band_top} {
      lappend rows [$box yMin]
    }
  }
  set rows [lsort -integer -unique $rows]
  if {![llength $rows]} {
    error "no row spans the crossing column between $band_bottom and $band_top um"
  }
  set row_order [dict create 1 $rows 2 [lreverse $rows]]

  # flop placement
  set tap_width [um [[[ord::get_db] findMaster $tap_master] getWidth]]
  foreach name {fixed inside under_pin rows_ok ordered} {
    dict set counts $name 0
  }
  set worst_drift 0.0
  set row_counts {}
  foreach stage {1 2} side {south north} {
    set by_row {}
    foreach entry [dict get $stages $stage] {
      lassign $entry bit inst
      set name [plain_name $inst]
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        dict incr counts fixed
      } else {
        lappend misses "$name is [$inst getPlacementStatus], not fixed"
      }
      set centre [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      if {$centre >= $column_west && $centre <= $column_east} {
        dict incr counts inside
      } else {
        lappend misses [format "%s has its centre at x %.3f um, outside the column" $name $centre]
      }

      # a flop starts centred on its pin and moves east only, past the flop before it or a tap
      set drift [expr {$centre - [lindex $pin_x $bit]}]
      set worst_drift [expr {max($worst_drift, $drift)}]
      set reach [expr {[um [[$inst getMaster] getWidth]] + $tap_width}]
      if {$drift >= -0.001 && $drift <= $reach + 0.001} {
        dict incr counts under_pin
      } else {
        lappend misses [format "%s is %.3f um %s of its pins, and may lie 0 to %.3f um east" $name [expr {abs($drift)}] \
          [expr {$drift < 0 ? "west" : "east"}] $reach]
      }
      dict lappend by_row [$box yMin] [list [$box xMin] $bit $name]
    }

    # a stage fills whole rows from its side of the band inwards
    set used [dict size $by_row]
    set expected [lrange [dict get $row_order $stage] 0 [expr {$used - 1}]]
    dict for {y members} $by_row {
      if {[lsearch -exact $expected $y] >= 0} {
        dict incr counts rows_ok [llength $members]
      } else {
        foreach member $members {
          lappend misses [format "%s sits in row %d from the band's %s side, and the stage uses %d rows" \
            [lindex $member 2] [expr {[lsearch -exact [dict get $row_order $stage] $y] + 1}] $side $used]
        }
      }

      # bits rise from west to east along a row
      set previous -1
      foreach member [lsort -integer -index 0 $members] {
        lassign $member x bit name
        if {$bit > $previous} {
          dict incr counts ordered
        } else {
          lappend misses "$name (bit $bit) lies east of bit $previous in its row"
        }
        set previous [expr {max($previous, $bit)}]
      }
    }
    lappend row_counts $used
  }
} failure]} {
  give_up $key $failure
}

set bits $passthru_bits
set total [expr {2 * $bits}]
say "layout $::env(REPORT_DEF)"
say [format "crossing column x %.1f to %.1f um, band %.3f to %.3f um" $column_west $column_east $band_bottom $band_top]
say ""
say [format "%-58s %6s %6s" rule met of]
foreach {label name of} [list \
    "pin pairs placed" pairs $bits \
    "pt_in on the south edge" south $bits \
    "pt_out on the north edge" north $bits \
    "pt_in and pt_out on one layer" same_layer $bits \
    "pt_in and pt_out within half a track in x" aligned $bits \
    "pins inside the crossing column" in_column $bits \
    "flops fixed" fixed $total \
    "flops centred inside the crossing column" inside $total \
    "flops at their pins' x or east of it by a flop and a tap" under_pin $total \
    "flops in the rows of their side of the band" rows_ok $total \
    "flops in bit order along their row" ordered $total] {
  say [format "%-58s %6d %6d" $label [dict get $counts $name] $of]
}
say ""
say "flops under $passthru_pattern: $flops, of which $stray belong to no bit"
say "rows in use: [lindex $row_counts 0] from the south side (first stage), [lindex $row_counts 1] from the north side (second stage)"
say [format "largest pin offset %.3f um, largest shift of a flop east of its pins %.3f um" $worst_offset $worst_drift]
foreach line [lrange $misses 0 19] {
  say "miss: $line"
}
if {[llength $misses] > 20} {
  say "miss: [expr {[llength $misses] - 20}] more"
}
set met [expr {[llength $misses] == 0}]
finish $key $met [format "%d of %d bits aligned, %d of %d flops fixed, %d under their pins, %d ordered, %d faults" \
  [dict get $counts aligned] $bits [dict get $counts fixed] $total [dict get $counts under_pin] [dict get $counts ordered] [llength $misses]]
