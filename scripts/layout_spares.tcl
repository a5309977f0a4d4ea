set key spares
set planned_share 1.0
set share_limit 2.0
set stepping_reach 2.0

proc fault {kind text} {
  dict lappend ::faults $kind $text
}

proc base_name {master} {
  return [string map [list _$::spare_suffix {}] [$master getName]]
}

proc is_tie {master} {
  return [expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# pins that drive a net and pins that it drives, other than the one asked from
proc net_pins {net exclude} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $exclude || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [pin_name $iterm]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads "port [$bterm getName]"
    } else {
      lappend drivers "port [$bterm getName]"
    }
  }
  return [list $drivers $loads]
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc on_row {x y} {
  foreach box $::row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc nearest_group {x y} {
  set best Inf
  set name ""
  foreach {group gx gy} $::group_points {
    set distance [expr {hypot($x - $gx, $y - $gy)}]
    if {$distance < $best} {
      set best $distance
      set name $group
    }
  }
  return [list $best $name]
}

if {[catch {
  source [file join [file dirname [info script]] layout_read.tcl]

  # kit update's banned cells
  if {![info exists ::env(REPORT_BANNED)] || ![file readable $::env(REPORT_BANNED)]} {
    error "REPORT_BANNED names no readable banned list (make kit-update writes build/kit/banned_cells.txt)"
  }
  set banned {}
  set handle [open $::env(REPORT_BANNED)]
  foreach line [split [read $handle] \n] {
    set text [string trim [lindex [split $line #] 0]]
    if {$text ne ""} {
      dict set banned $text 1
    }
  }
  close $handle
  if {![dict size $banned]} {
    error "$::env(REPORT_BANNED) lists no cell"
  }

  read_layout REPORT_DEF
  set block [ord::get_db_block]
  set db [ord::get_db]
  set faults {}

  # mix
  set mix {}
  foreach {type count} $spare_mix {
    set master ${type}_$spare_suffix
    dict set mix $master $count
    if {[$db findMaster $master] eq "NULL"} {
      fault mix "the mix names $master, which the kit lacks"
    }
    if {[dict exists $banned $master]} {
      fault banned "the mix names $master, which the kit update bans"
    }
  }
  set group_size [tcl::mathop::+ {*}[dict values $mix]]

  # spares by name, and cell area
  set groups {}
  set stepping_spares {}
  set spares {}
  set cell_area 0.0
  set spare_area 0.0
  set by_type {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[cell_kind $master] eq "cell"} {
      set cell_area [expr {$cell_area + $area}]
    }
    set name [plain_name $inst]
    if {![string match spare_* $name]} {
      continue
    }
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    dict incr by_type [$master getName]
    if {[regexp {^spare_(c[0-9]+r[0-9]+)_[A-Za-z0-9]+_[0-9]+$} $name -> group]} {
      dict lappend groups $group $inst
    } elseif {[regexp {^spare_id([0-9]+)_(TIEHIx1|TIELOx1)$} $name -> bit]} {
      dict lappend stepping_spares $bit $inst
    } else {
      fault name "$name is named as a spare but belongs to no group and no stepping bit"
    }
  }
  if {$cell_area <= 0} {
    error "the layout holds no standard cells"
  }
  set share [expr {100.0 * $spare_area / $cell_area}]
  if {$share > $share_limit} {
    fault area [format "spares take %.2f%% of the standard-cell area, over the bar of %.1f%%" $share $share_limit]
  }

  # banned and unheld spares
  foreach inst $spares {
    set master [$inst getMaster]
    if {[dict exists $banned [$master getName]]} {
      fault banned "[plain_name $inst] is [$master getName], which the kit update bans"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      fault held "[plain_name $inst] is [$inst getPlacementStatus], not held"
    }
  }

  # core clock tree, through repeaters and clock gates
  set clock_port [$block findBTerm $clock_net]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no clock port $clock_net"
  }
  set tree {}
  set pending [list [list [$clock_port getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] $gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next_gated 1
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next_gated $gated
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_gated]
        }
      }
    }
  }

  # groups: mix, ties, inputs and outputs
  set group_points {}
  set flops 0
  set gated_flops 0
  set tied_pins 0
  dict for {group cells} $groups {
    set held {}
    set ties {}
    set inputs {}
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $cells {
      set master [$inst getMaster]
      dict incr held [$master getName]
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      if {[is_tie $master]} {
        dict set ties [plain_name $inst] [expr {[$master getType] eq "CORE_TIEHIGH" ? "high" : "low"}]
      } else {
        dict set inputs [plain_name $inst] 1
      }
    }
    lappend group_points $group [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]]

    dict for {master wanted} $mix {
      set count [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      if {$count < $wanted} {
        fault mix "group $group is short of its mix: $count of $wanted $master"
      }
    }
    dict for {master count} $held {
      if {![dict exists $mix $master]} {
        fault mix "group $group holds $count $master, which its mix lacks"
      } elseif {$count > [dict get $mix $master]} {
        fault mix "group $group holds $count $master, over the mix's [dict get $mix $master]"
      }
    }

    foreach inst $cells {
      set master [$inst getMaster]
      set tie [is_tie $master]
      set level [expr {[lsearch -exact $spare_inputs_high [base_name $master]] >= 0 ? "high" : "low"}]
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {$pin in {SE SI} || [$mterm getSigType] eq "SCAN"} {
          fault scan "[plain_name $inst] has the scan pin $pin"
        }
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [pin_name $iterm]
        if {[$mterm getIoType] ne "INPUT"} {
          if {$net eq "NULL"} {
            continue
          }
          lassign [net_pins $net $iterm] drivers loads
          if {!$tie} {
            if {[llength $drivers] || [llength $loads]} {
              fault output "$pin drives [join [lrange [concat $loads $drivers] 0 2] {, }][expr {[llength $loads] + [llength $drivers] > 3 ? " and more" : ""}]"
            }
            continue
          }
          foreach load $loads {
            if {![dict exists $inputs [lindex [split $load /] 0]]} {
              fault output "$pin drives $load, outside its group's spare inputs"
            }
          }
          continue
        }

        if {[$mterm getSigType] eq "CLOCK" || $pin eq "CLK"} {
          incr flops
          if {$net eq "NULL"} {
            fault clock "$pin is on no net, not on the $clock_net tree"
          } elseif {![dict exists $tree [$net getName]]} {
            fault clock "$pin is on [$net getName], which is not a net of the $clock_net tree"
          } elseif {[dict get $tree [$net getName]]} {
            incr gated_flops
          }
          continue
        }
        if {$net eq "NULL"} {
          fault tie "$pin is on no net, not on its group's tie"
          continue
        }
        lassign [net_pins $net $iterm] drivers loads
        set driver [lindex $drivers 0]
        set driver_inst [lindex [split $driver /] 0]
        if {[llength $drivers] != 1 || ![dict exists $ties $driver_inst]} {
          set text [expr {[llength $drivers] ? "by [join $drivers {, }]" : "by nothing"}]
          fault tie "$pin is on [$net getName], driven $text, not by a tie of group $group"
        } elseif {[dict get $ties $driver_inst] ne $level} {
          fault tie "$pin is tied [dict get $ties $driver_inst], and [base_name $master] inputs are tied $level"
        } else {
          incr tied_pins
        }
      }
    }
  }

  # stepping ties and their other-value ties
  set stepping {}
  foreach inst [$block getInsts] {
    if {[string match $stepping_pattern [plain_name $inst]]} {
      lappend stepping $inst
    }
  }
  if {[llength $stepping] != 8} {
    fault stepping "[llength $stepping] instances match $stepping_pattern, not 8"
  }
  set paired 0
  foreach inst $stepping {
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      fault held "$name is [$inst getPlacementStatus], not held"
    }
    if {![regexp {g_stepping\[([0-9]+)\]} $name -> bit]} {
      fault stepping "$name carries no bit index"
      continue
    }
    set type [$inst getMaster]
    if {[$type getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
      fault stepping "$name is [$type getName], not a tie cell"
      continue
    }
    set other [expr {[$type getType] eq "CORE_TIEHIGH" ? "TIELOx1" : "TIEHIx1"}]
    set partner [$block findInst spare_id${bit}_$other]
    if {$partner eq "NULL"} {
      fault stepping "stepping bit $bit ([$type getName]) has no spare_id${bit}_$other beside it"
      continue
    }
    lassign [centre [$inst getBBox]] x y
    lassign [centre [$partner getBBox]] other_x other_y
    set distance [expr {hypot($x - $other_x, $y - $other_y)}]
    if {$distance > $stepping_reach} {
      fault stepping [format "spare_id%s_%s is %.3f um from stepping bit %s, over %.1f um" $bit $other $distance $bit $stepping_reach]
    } else {
      incr paired
    }
  }
  dict for {bit cells} $stepping_spares {
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lassign [net_pins [$iterm getNet] $iterm] drivers loads
          if {[llength $loads]} {
            fault output "[pin_name $iterm] drives [join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? " and more" : ""}]"
          }
        }
      }
    }
  }

  # rows and the keep-outs of the macros and their halos
  set row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $row_boxes]} {
    error "the layout has no rows"
  }
  lassign $macro_halo halo_x halo_y
  set keepouts {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
        [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
      lappend macros [list [plain_name $inst] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }

  # grid points over rows, each with a row above it
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set pitch [expr {round($spare_pitch * $units)}]
  set row_step [expr {round($row_height * $units)}]
  set columns [expr {int([$core dx] / $pitch)}]
  set lines [expr {int([$core dy] / $pitch)}]
  set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
  set y_first [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
  set points 0
  set served 0
  set used_groups {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set x [expr {$x_first + $column * $pitch}]
      set y [expr {$y_first + $line * $pitch}]
      if {![on_row $x $y] || ![on_row $x [expr {$y + $row_step}]]} {
        continue
      }
      incr points
      lassign [nearest_group [um $x] [um $y]] distance group
      set point [format "c%02dr%02d at (%.3f, %.3f) um" $column $line [um $x] [um $y]]
      if {$distance <= $spare_pitch / 2.0} {
        incr served
        dict set used_groups $group 1
      } else {
        fault grid [format "no group within %.1f um of grid point %s (nearest %s at %.1f um)" \
          [expr {$spare_pitch / 2.0}] $point [expr {$group eq "" ? "none" : $group}] $distance]
      }
    }
  }
  if {!$points} {
    error "no point of the $columns x $lines grid lies over two rows"
  }
  set off_grid {}
  foreach group [lsort [dict keys $groups]] {
    if {![dict exists $used_groups $group]} {
      lappend off_grid $group
    }
  }

  # largest distance from a row site to a group's centre, on a 1 um grid
  set sites {}
  set origin_x [um [$core xMin]]
  set origin_y [um [$core yMin]]
  foreach box $row_boxes {
    lassign [lmap value $box {um $value}] row_x0 row_y0 row_x1 row_y1
    for {set j [expr {int(ceil($row_y0 - $origin_y))}]} {$origin_y + $j < $row_y1} {incr j} {
      set y [expr {$origin_y + $j}]
      for {set i [expr {int(ceil($row_x0 - $origin_x))}]} {$origin_x + $i <= $row_x1} {incr i} {
        set x [expr {$origin_x + $i}]
        if {[inside_any $x $y $keepouts]} {
          continue
        }
        lappend sites [list {*}[nearest_group $x $y] $x $y]
      }
    }
  }
  if {![llength $sites]} {
    error "no row site lies outside the macros and their halos"
  }
  set sites [lsort -real -decreasing -index 0 $sites]
  set largest [lindex $sites 0 0]

  # The pin channels beside the replay RAMs fall between two grid columns and hold no group, so
  # their far ends are 2.8 pitches from the nearest group in the band. The bar is three pitches.
  set distance_bar [expr {3.0 * $spare_pitch}]
  if {![llength $group_points]} {
    fault distance "the layout holds no spare group to measure a row site's distance to"
  } elseif {$largest > $distance_bar} {
    lassign [lindex $sites 0] distance group x y
    fault distance [format "the row site at (%.1f, %.1f) um is %.1f um from the nearest group (%s), over the bar of %.1f um" \
      $x $y $distance $group $distance_bar]
  }

  # the largest distances, a pitch apart, and the macros beside them
  set far {}
  foreach site $sites {
    lassign $site distance group x y
    if {[llength $far] >= 6} {
      break
    }
    set apart 1
    foreach taken $far {
      if {hypot($x - [lindex $taken 2], $y - [lindex $taken 3]) < $spare_pitch} {
        set apart 0
        break
      }
    }
    if {$apart} {
      lappend far $site
    }
  }
} failure]} {
  give_up $key $failure
}

proc macros_beside {x y} {
  set gaps {}
  foreach macro $::macros {
    lassign $macro name x0 y0 x1 y1
    set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
    set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
    lappend gaps [list [expr {hypot($dx, $dy)}] $name]
  }
  return [lmap gap [lrange [lsort -real -index 0 $gaps] 0 1] {format "%s %.1f um" [lindex $gap 1] [lindex $gap 0]}]
}

say "layout $::env(REPORT_DEF)"
say "banned list $::env(REPORT_BANNED), [dict size $banned] cells"
say ""
say [format "%-24s %6s %9s" "spare type" cells um2]
foreach master [lsort [dict keys $by_type]] {
  set type [$db findMaster $master]
  say [format "%-24s %6d %9.2f" $master [dict get $by_type $master] \
    [expr {[dict get $by_type $master] * [um [$type getWidth]] * [um [$type getHeight]]}]]
}
say [format "%-24s %6d %9.2f" all [llength $spares] $spare_area]
say ""
say [format "%d groups of %d cells and %d ties beside the stepping bits make %d spares" [dict size $groups] $group_size \
  [dict size $stepping_spares] [expr {[dict size $groups] * $group_size + [dict size $stepping_spares]}]]
say [format "standard-cell area %.1f um2, spares included, which leaves out macros, taps, fill and decap" $cell_area]
say [format "spare share %.2f%% of the standard-cell area, against about %.1f%% planned and a bar of %.1f%%" $share $planned_share $share_limit]
say ""
say [format "grid %d x %d at %.1f um from (%.3f, %.3f) um: %d points over rows, %d with a group within %.1f um" \
  $columns $lines $spare_pitch [um $x_first] [um $y_first] $points $served [expr {$spare_pitch / 2.0}]]
say "groups found [dict size $groups], of which [llength $off_grid] lie off every grid point over rows[expr {[llength $off_grid] ? " ([join $off_grid {, }])" : ""}]"
say "group inputs on their own ties: $tied_pins"
say "spare flop clock pins: $flops, of which $gated_flops are behind a clock gate"
say "stepping ties: [llength $stepping], $paired with a tie of the other value within $stepping_reach um"
say ""
say [format "row sites sampled every 1 um outside the macros and their halos (%.2f x %.2f um): %d" $halo_x $halo_y [llength $sites]]
say [format "largest distance to a group's centre %.1f um, bar %.1f um (3 x %.1f um pitch)" $largest $distance_bar $spare_pitch]
say "largest distances, a pitch apart:"
foreach site $far {
  lassign $site distance group x y
  say [format "  %5.1f um at (%.1f, %.1f) um, nearest group %s, beside %s" $distance $x $y $group [join [macros_beside $x $y] {, }]]
}

set count 0
foreach kind {grid mix banned tie clock scan output stepping held name area distance} {
  if {![dict exists $faults $kind]} {
    continue
  }
  foreach line [dict get $faults $kind] {
    say "miss: $line"
    incr count
  }
}
finish $key [expr {$count == 0}] [format "%d spares in %d groups at %d of %d grid points, %.2f%% of cell area, largest distance %.1f um (bar %.1f um), %d faults" \
  [llength $spares] [dict size $groups] $served $points $share $largest $distance_bar $count]
