set misses 0
set checks 0

proc miss {message} {
  incr ::misses
  puts "miss: $message"
}

proc check {condition message} {
  incr ::checks
  if {![uplevel 1 [list expr $condition]]} {
    miss $message
    return 0
  }
  return 1
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [matches_any [[$inst getMaster] getName] {BUF* INV* HB* ICG*}]
}

# the port that a pin's net comes from, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [driver_inst $net]
    if {$inst eq "NULL" || ![is_repeater $inst]} {
      return ""
    }
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# M8 to M9 crossings of the supply grid: no M8 strap ends inside an M9 strap of its net, every
# M8 to M9 via covers its M9 strap's width on the strap's centre line, and a via on an M8 strap
# has cuts across the whole strap
proc check_supply_grid {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set strap_height [expr {round($::m8_width * [$block getDbUnitsPerMicron])}]
  set cut_pitch [expr {round($::m8_m9_cut_pitch * [$block getDbUnitsPerMicron])}]
  foreach net_name {VDD VSS} {
    set m9_straps {}
    set m8_straps {}
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[$box getBlockVia] ne "NULL"} {
            lappend vias $box
          }
        } elseif {[$box getTechLayer] eq $m9 && [$box getWireShapeType] eq "STRIPE"} {
          lappend m9_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$box getTechLayer] eq $m8 && [$box getWireShapeType] eq "STRIPE" && [$box getDY] == $strap_height} {
          lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    check {[llength $m9_straps] > 0 && [llength $m8_straps] > 0} "$net_name has no M8 or no M9 straps"

    set ends_inside {}
    foreach strap $m8_straps {
      lassign $strap x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      foreach column $m9_straps {
        lassign $column left bottom right top
        if {$y < $bottom || $y > $top} {
          continue
        }
        foreach end [list $x0 $x1] {
          if {$left < $end && $end < $right} {
            lappend ends_inside "([um $end], [um $y])"
          }
        }
      }
    }
    check {[llength $ends_inside] == 0} \
      "[llength $ends_inside] M8 strap ends of $net_name lie inside an M9 strap of the net, first [lrange $ends_inside 0 2]"

    set v8_count 0
    set off_centre {}
    set partial {}
    foreach box $vias {
      set via [$box getBlockVia]
      set cuts {}
      set top_box {}
      set bottom_box {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq $m9} {
          set top_box [list [$shape xMin] [$shape xMax]]
        } elseif {$layer eq $m8} {
          set bottom_box [list [$shape xMin] [$shape xMax]]
        } elseif {[$layer getType] eq "CUT"} {
          lappend cuts [list [$shape xMin] [$shape xMax]]
        }
      }
      if {$top_box eq {} || $bottom_box eq {}} {
        continue
      }
      incr v8_count
      lassign [$box getViaXY] x y
      set where "([um $x], [um $y])"
      set strap {}
      foreach column $m9_straps {
        lassign $column left bottom right top
        if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
          set strap $column
          break
        }
      }
      if {$strap eq {}} {
        lappend off_centre "$where on no strap"
        continue
      }
      lassign $strap left bottom right top
      if {$x != ($left + $right) / 2 || [lindex $top_box 1] - [lindex $top_box 0] != $right - $left} {
        lappend off_centre $where
        continue
      }
      set on_m8_strap 0
      foreach m8_strap $m8_straps {
        lassign $m8_strap x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set on_m8_strap 1
          break
        }
      }
      set first [tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 0}]]
      set last [tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 1}]]
      if {$on_m8_strap && ($x + $first - $left > $cut_pitch || $right - $x - $last > $cut_pitch)} {
        lappend partial "$where [llength $cuts] cuts"
      }
    }
    check {$v8_count > 0} "$net_name has no M8 to M9 vias"
    check {[llength $off_centre] == 0} \
      "[llength $off_centre] of $v8_count M8 to M9 vias of $net_name cover part of their M9 strap or lie off its centre line, first [lrange $off_centre 0 2]"
    check {[llength $partial] == 0} \
      "[llength $partial] M8 to M9 vias on M8 straps of $net_name have cuts across only part of the M9 strap, first [lrange $partial 0 2]"
  }
}

proc run_checks {} {
  global top_signal_layer signal_layers clock_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  # outline and utilization
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set macro_area 0.0
  set cell_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {($::cell_area + $macro_area) / $::utilization}]
  set expected_height [expr {round(sqrt($core_area / $::aspect_ratio) / $::row_height) * $::row_height}]
  set expected_width [expr {round($expected_height * $::aspect_ratio / $::site_width) * $::site_width}]
  check {abs($core_width - $expected_width) < 0.01 && abs($core_height - $expected_height) < 0.01} \
    "core is $core_width x $core_height um, the settings give $expected_width x $expected_height"
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$core_width * $core_height}]]
  check {$utilization <= $::utilization_limit} \
    [format "utilization %.1f%% is over %.1f%%" [expr {100 * $utilization}] [expr {100 * $::utilization_limit}]]

  # macros
  set row_height [um [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
  set band_bottom [expr {[um [$core yMin]] + $row_height}]
  set band_top [expr {[um [$core yMax]] - $row_height}]
  check {[llength $macros] == 18} "[llength $macros] macros, 18 expected"
  set channels {}
  foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    check {$orient in {R0 MY}} "macro $name is $orient, not R0 or MY"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
      "macro $name lies outside the core"
    set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
    set reach [expr {round($::pin_channel * [$block getDbUnitsPerMicron])}]
    set channel [expr {$orient eq "MY" ? [list $pin_x [$box yMin] [expr {$pin_x + $reach}] [$box yMax]] : [list [expr {$pin_x - $reach}] [$box yMin] $pin_x [$box yMax]]}]
    lappend channels [list $name $channel]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      check {!([$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin])} \
        "macros $name and [plain_name $other] overlap"
      lassign $channel x0 y0 x1 y1
      check {!([$other_box xMin] < $x1 - 1 && [$other_box xMax] > $x0 + 1 && [$other_box yMin] < $y1 - 1 && [$other_box yMax] > $y0 + 1)} \
        "macro [plain_name $other] sits in the pin channel of $name"
    }
  }

  # keep-outs: a soft blockage over every pin channel, and no cell on a macro or its halo
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [$blockage getBBox]
    }
  }
  foreach entry $channels {
    lassign $entry name channel
    lassign $channel x0 y0 x1 y1
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $x0 + 1 && [$box xMax] >= $x1 - 1 && [$box yMin] <= $y0 + 1 && [$box yMax] >= $y1 - 1} {
        set covered 1
      }
    }
    check {$covered} "the pin channel of $name has no soft blockage"
  }
  lassign $::macro_halo halo_x halo_y
  set halo_x [expr {round($halo_x * [$block getDbUnitsPerMicron]) - 1}]
  set halo_y [expr {round($halo_y * [$block getDbUnitsPerMicron]) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMin] < [$mbox xMax] + $halo_x && [$box xMax] > [$mbox xMin] - $halo_x && [$box yMin] < [$mbox yMax] + $halo_y && [$box yMax] > [$mbox yMin] - $halo_y} {
        incr intruders
        if {$intruders <= 5} {
          miss "cell [plain_name $inst] lies on [plain_name $macro] or its halo"
        }
      }
    }
  }
  check {$intruders == 0} "$intruders cells lie on macros or their halos"

  # pins: side, layer and span
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  lassign $::column column_west column_east
  set pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
      }
    }
    if {$layer eq ""} {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        miss "port $name has no pin"
      }
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$box xMin] == $die_x0} {
      set side west
    } elseif {[$box xMax] == $die_x1} {
      set side east
    } elseif {[$box yMin] == $die_y0} {
      set side south
    } elseif {[$box yMax] == $die_y1} {
      set side north
    } else {
      set side none
    }
    dict set pins $name [list $side $layer [um [$box xCenter]] [um [$box yCenter]]]
    set level [[$tech findLayer $layer] getRoutingLevel]
    check {$level <= [[$tech findLayer $top_signal_layer] getRoutingLevel]} "port $name is on $layer, above $top_signal_layer"
  }

  proc pins_of {pins patterns} {
    set found {}
    dict for {name pin} $pins {
      if {[matches_any $name $patterns]} {
        lappend found $name $pin
      }
    }
    if {![llength $found]} {
      miss "no port matches $patterns"
    }
    return $found
  }

  proc hold_side {pins patterns side layers} {
    foreach {name pin} [pins_of $pins $patterns] {
      lassign $pin pin_side layer
      check {$pin_side eq $side} [expr {$pin_side eq "none" ? "port $name touches no edge of the die" : "port $name is on the $pin_side edge, not $side"}]
      check {$layer in $layers} "port $name is on $layer, not on $layers"
    }
  }

  proc span {pins patterns index} {
    set values {}
    foreach {name pin} [pins_of $pins $patterns] {
      lappend values [lindex $pin $index]
    }
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end]]
  }

  hold_side $pins $::west_lower west $::pin_layers_horizontal
  hold_side $pins $::west_upper west $::pin_layers_horizontal
  foreach patterns $::east_pins {
    hold_side $pins $patterns east $::pin_layers_horizontal
  }
  hold_side $pins $::north_pins north $::pin_layers_vertical
  hold_side $pins $::south_pins south $::pin_layers_vertical
  hold_side $pins {pt_in*} south $::pin_layers_vertical
  hold_side $pins {pt_out*} north $::pin_layers_vertical

  lassign [span $pins $::west_lower 3] low_bottom low_top
  lassign [span $pins $::west_upper 3] up_bottom up_top
  check {$low_bottom >= $band_bottom && $up_top <= $band_top} "link pins leave the band ($band_bottom to $band_top um)"
  check {$up_bottom > $low_top} "ltx pins are not above lrx pins"
  set previous_bottom ""
  foreach patterns $::east_pins {
    lassign [span $pins $patterns 3] bottom top
    if {$previous_bottom ne ""} {
      check {$top < $previous_bottom} "$patterns pins are not below the group above them"
    }
    set previous_bottom $bottom
  }
  check {[lindex [span $pins $::north_pins 2] 0] > $column_east} "register pins reach into the crossing column"
  check {[lindex [span $pins $::south_pins 2] 1] < $column_west} "clock, reset and test pins reach into the crossing column"

  for {set bit 0} {$bit < $::passthru_bits} {incr bit} {
    set in_name "pt_in\[$bit\]"
    set out_name "pt_out\[$bit\]"
    if {![dict exists $pins $in_name] || ![dict exists $pins $out_name]} {
      miss "crossing bit $bit has no pin pair"
      continue
    }
    set in_x [lindex [dict get $pins $in_name] 2]
    set out_x [lindex [dict get $pins $out_name] 2]
    check {abs($in_x - $out_x) < 0.0005} "pt_in\[$bit\] at x $in_x and pt_out\[$bit\] at x $out_x differ"
    check {$in_x >= $column_west && $in_x <= $column_east} "pt_in\[$bit\] at x $in_x is outside the crossing column"
  }

  # pass-through flops: fixed, under the column, at the south and north sides of the band
  set first 0
  set second 0
  foreach inst [$block getInsts] {
    if {![string match $::passthru_pattern [plain_name $inst]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [plain_name $inst]
    set box [$inst getBBox]
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "pass-through flop $name is not fixed"
    check {[um [$box xMin]] >= $column_west - 2 && [um [$box xMax]] <= $column_east + 2} "pass-through flop $name is outside the column"
    if {[um [$box yMin]] < ($band_bottom + $band_top) / 2} {
      incr first
      check {[um [$box yMin]] < $band_bottom + 6} "pass-through flop $name is not at the south side of the band"
    } else {
      incr second
      check {[um [$box yMax]] > $band_top - 6} "pass-through flop $name is not at the north side of the band"
    }
  }
  check {$first == $::passthru_bits && $second == $::passthru_bits} \
    "pass-through flops: $first at the south side and $second at the north side, $::passthru_bits each expected"

  # scan chains
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set scan_flops $inst 0
    }
  }
  set chain_count [expr {$::scan_chains_core + 1}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
      miss "chain $chain has no scan_in or scan_out net"
      continue
    }
    set clock [expr {$chain == $::scan_chain_register ? "reg_clk" : "clk"}]
    set out_net [$out_port getNet]
    set net [$in_port getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
      # repair may have put buffers or inverters between a flop and the next scan input
      set next {}
      set reached {}
      set pending [list $net]
      while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend reached $current
        foreach iterm [$current getITerms] {
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $load
          } elseif {[$iterm isInputSignal] && [is_repeater $load] && ![string match ICG* [[$load getMaster] getName]]} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
      if {[llength $next] != 1} {
        set ended 1
        check {[lsearch -exact $reached $out_net] >= 0} \
          "chain $chain breaks after $length flops ([llength $next] scan inputs behind net [plain_name $net])"
        break
      }
      set inst [lindex $next 0]
      set name [plain_name $inst]
      if {[dict get $scan_flops $inst]} {
        miss "flop $name is on chain $chain twice or on two chains"
        break
      }
      dict set scan_flops $inst [expr {$chain + 1}]
      incr length
      set last $name
      check {![matches_any $name $::reset_sync_pattern]} "reset synchronizer flop $name is on chain $chain"
      set port [source_port [[$inst findITerm CLK] getNet]]
      check {$port eq $clock} "flop $name on chain $chain is clocked from '$port', not $clock"
      set enable [source_port [[$inst findITerm SE] getNet]]
      check {$enable eq "scan_en"} "flop $name on chain $chain takes its scan enable from '$enable'"
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        check 0 "chain $chain ends at $name with no output net"
        break
      }
    }
    check {$length > 0} "chain $chain is empty"
    check {![string match $::sync_first_stage_pattern $last]} "chain $chain ends on synchronizer first stage $last"
    puts "chain $chain: $length flops on $clock"
  }
  set unchained 0
  dict for {inst chain} $scan_flops {
    if {!$chain} {
      incr unchained
    }
  }
  check {$unchained == 0} "$unchained scan flops are on no chain"

  # supply grid
  check_supply_grid

  # routing layers
  foreach range [list $signal_layers $clock_layers] {
    foreach layer $range {
      set tech_layer [$tech findLayer $layer]
      check {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] >= 1 && [$tech_layer getRoutingLevel] <= [[$tech findLayer M7] getRoutingLevel]} \
        "routing layer setting $layer is outside M1 to M7"
    }
  }
  set above 0
  set top_level [[$tech findLayer M7] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  check {$above == 0} "$above signal wire shapes lie above M7"
}

if {[catch {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
    source $::env(CHECK_EDITS)
  }
  run_checks
} failure]} {
  puts "error: the check could not run: $failure"
  exit 2
}

puts "$checks checks, $misses missed"
exit [expr {$misses ? 1 : 0}]
