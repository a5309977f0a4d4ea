source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc_file

set block [ord::get_db_block]

# the reset synchronizers' bypass gates keep their form through repair
foreach inst [$block getInsts] {
  if {[string match *u_bypass [string map {\\ {}} [$inst getName]]]} {
    $inst setDoNotTouch 1
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $step}]]
}

proc find_insts {master_pattern name_pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern $plain]} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

# outline from the cell area, the macros and the utilization
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [format %.3f [expr {$core_margin + $core_width}]]
set core_y1 [format %.3f [expr {$core_margin + $core_height}]]
set die_x1 [format %.3f [expr {$core_x1 + $core_margin}]]
set die_y1 [format %.3f [expr {$core_y1 + $core_margin}]]
puts "core $core_width x $core_height um for [format %.0f $macro_area] um2 of macros and $cell_area um2 of cells at $utilization"

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

# macro rows
# macro origins sit on the site grid in x, and in y on the M4 pitch, which puts the macros' M4 pins
# on the M4 tracks
set placed_macros {}
set channels {}

proc place_macro_row {groups edge} {
  upvar placed_macros placed_macros channels channels
  set x $::core_x0
  set previous ""
  foreach group $groups {
    lassign $group master_name pattern orient
    set members [find_insts $master_name $pattern]
    if {![llength $members]} {
      error "no $master_name matches $pattern"
    }
    foreach inst $members {
      set width [um [[$inst getMaster] getWidth]]
      set height [um [[$inst getMaster] getHeight]]
      if {$edge eq "north"} {
        set y [snap [expr {$::core_y1 - $height}] $::macro_y_step down]
      } else {
        set y [snap $::core_y0 $::macro_y_step up]
      }
      if {$orient eq "R0"} {
        set x [expr {$x + $::pin_channel}]
      } elseif {$previous eq "R0"} {
        set x [expr {$x + [lindex $::macro_halo 0]}]
      }
      set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width up]}]
      if {$orient eq "R0"} {
        lappend channels [list [expr {$x - $::pin_channel}] $y $x [expr {$y + $height}]]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      lappend placed_macros [$inst getName]
      set x [expr {$x + $width}]
      if {$orient eq "MY"} {
        lappend channels [list $x $y [expr {$x + $::pin_channel}] [expr {$y + $height}]]
        set x [expr {$x + $::pin_channel}]
      }
      set previous $orient
    }
  }
  return $x
}

set north_end [place_macro_row $north_row north]
set south_end [place_macro_row $south_row south]
set band_bottom 0
set band_top $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {[um [$box yMin]] < $core_y0 + 1} {
      set band_bottom [expr {max($band_bottom, [um [$box yMax]])}]
    } else {
      set band_top [expr {min($band_top, [um [$box yMin]])}]
    }
  }
}
puts "macro rows end at x $north_end (north) and $south_end (south), band $band_bottom to $band_top"

# command table banks
# two banks stand back to back against the south row west of the crossing column, and two against
# the north row east of it, a halo off the rows. no x then holds a bank at both sides of the band,
# which would leave the band's east-west wires there only M6. each pair is centred on the body of
# the nearest RAM, because a bank at the mouth of a RAM pin channel stops the channel's wires from
# leaving it (run route-1 overflowed there).
lassign $column column_west column_east
lassign $macro_halo halo_x halo_y
set banks [find_insts {*}$table_banks]
if {[llength $banks] != 4} {
  error "expected four command table banks, found [llength $banks]"
}
set south_centre ""
set north_centre ""
foreach inst [find_insts fakeram7_64x256 *] {
  set box [$inst getBBox]
  set x_min [um [$box xMin]]
  set x_max [um [$box xMax]]
  set centre [expr {($x_min + $x_max) / 2}]
  if {[um [$box yMin]] < $core_y0 + 1} {
    if {$x_max <= $column_west && ($south_centre eq "" || $centre > $south_centre)} {
      set south_centre $centre
    }
  } elseif {$x_min >= $column_east && ($north_centre eq "" || $centre < $north_centre)} {
    set north_centre $centre
  }
}
if {$south_centre eq "" || $north_centre eq ""} {
  error "no RAM body for the command table banks beside the crossing column"
}
# The banks' power rails are M4 bars across their whole width, so every M9 strap over a bank
# drops a via stack onto them, and a stack at a pin edge hemmed in the pins there (run route-2).
# Pins that lay between two M5 tracks could not be reached either (run route-3). Each bank takes
# the place nearest its own whose pin column lies on an M5 track and in a gap between straps.
set stripe_step [expr {$m9_pitch / 2}]
set strap_phase [expr {$core_x0 + $m9_offset}]
set pin_track_pitch 0.048
set pin_track_offset 0.012

proc bank_x {wanted width orient direction} {
  global stripe_step strap_phase pin_track_pitch pin_track_offset pin_strap_clearance \
    pin_track_phase
  set pin_offset [expr {$orient eq "R0" ? 0.012 : $width - 0.012}]
  set first [expr {round(($wanted + $pin_offset - $pin_track_offset) / $pin_track_pitch)}]
  set best ""
  for {set step -80} {$step <= 80} {incr step} {
    set pin [expr {$pin_track_offset + ($first + $step + $pin_track_phase) * $pin_track_pitch}]
    set x [expr {$pin - $pin_offset}]
    if {($direction eq "down" && $x > $wanted) || ($direction eq "up" && $x < $wanted)} {
      continue
    }
    set strap [expr {($pin - $strap_phase) / $stripe_step}]
    set distance [expr {abs($strap - round($strap)) * $stripe_step}]
    if {$distance < $pin_strap_clearance} {
      continue
    }
    if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "no place near $wanted puts a bank's pins on a track clear of the straps"
  }
  return [format %.3f $best]
}

foreach inst $banks edge {south south north north} order {inner outer inner outer} {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  if {$edge eq "south"} {
    set y [snap [expr {$band_bottom + $halo_y}] $macro_y_step up]
    set centre $south_centre
  } else {
    set y [snap [expr {$band_top - $halo_y - $height}] $macro_y_step down]
    set centre $north_centre
  }
  set west_x [bank_x [expr {$centre - $halo_x / 2 - $width}] $width R0 down]
  set east_x [bank_x [expr {$centre + $halo_x / 2}] $width MY up]
  if {($edge eq "south") == ($order eq "inner")} {
    # pins east
    set x $east_x
    set orient MY
    lappend channels [list [expr {$x + $width}] $y [expr {$x + $width + $pin_channel}] [expr {$y + $height}]]
  } else {
    # pins west
    set x $west_x
    set orient R0
    lappend channels [list [expr {$x - $pin_channel}] $y $x [expr {$y + $height}]]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  lappend placed_macros [$inst getName]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
    error "macro [$inst getName] matches no row group"
  }
}
if {[llength $placed_macros] != [llength [lsort -unique $placed_macros]]} {
  error "a macro matches more than one row group"
}

# pins
proc snap_to_track {layer_name coordinate along} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  return [expr {$origin + round(([dbu $coordinate] - $origin) / double($step)) * $step}]
}

proc spread_pins {patterns edge layers from to} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set names [lsort -dictionary -unique $names]
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  set step [expr {($to - $from) / [llength $names]}]
  set along [expr {$edge in {north south} ? "x" : "y"}]
  array set last {}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set track [snap_to_track $layer [expr {$from + ($index + 0.5) * $step}] $along]
    if {[info exists last($layer)] && $track <= $last($layer)} {
      error "pins $patterns do not fit between $from and $to on $layers"
    }
    set last($layer) $track
    set position [um $track]
    switch $edge {
      north { set location [list $position $::die_y1] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_x1 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set band_middle [expr {($band_bottom + $band_top) / 2.0}]
spread_pins $west_lower west $pin_layers_horizontal $band_bottom $band_middle
spread_pins $west_upper west $pin_layers_horizontal $band_middle $band_top

# east pins share the band's height in proportion to their counts, so that the write drain and the
# read data input sit in the band rather than at the ends of the macro rows
set east_counts {}
foreach patterns $east_pins {
  lappend east_counts [llength [get_ports $patterns]]
}
set east_total [tcl::mathop::+ {*}$east_counts]
set east_span [expr {$band_top - $band_bottom}]
set y_top $band_top
foreach patterns $east_pins count $east_counts {
  set y_bottom [expr {$y_top - $east_span * $count / $east_total}]
  spread_pins $patterns east $pin_layers_horizontal $y_bottom $y_top
  set y_top $y_bottom
}

spread_pins $north_pins north $pin_layers_vertical [expr {$column_east + $edge_clearance}] [expr {$core_x1 - $edge_clearance}]
spread_pins $south_pins south $pin_layers_vertical [expr {$core_x0 + $edge_clearance}] [expr {$column_west - $edge_clearance}]

# both ends of a crossing bit take the same track
spread_pins {pt_in*} south $pin_layers_vertical $column_west $column_east
spread_pins {pt_out*} north $pin_layers_vertical $column_west $column_east

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pass-through flops
# each stage fills rows at its side of the band, bit by bit under its pins. every flop takes the
# width of its scan twin, so that the swap after the floorplan leaves the rows legal.
proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc flop_after_port {bterm} {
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
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  error "no flop behind port [$bterm getName]"
}

proc flop_before_port {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no flop ahead of port [$bterm getName]"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      error "port [$bterm getName] is driven by [$inst getName], not a flop"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc scan_twin {master} {
  foreach {plain scan} $::scan_flop_map {
    if {[string match $plain [$master getName]]} {
      regexp {_ASAP7_75t_(.*)$} [$master getName] -> vt
      return [[ord::get_db] findMaster $scan$vt]
    }
  }
  return $master
}

proc strip_rows {from direction} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] > $::column_west || [um [$box xMax]] < $::column_east} {
      continue
    }
    if {($direction eq "up" && [um [$box yMin]] >= $from) || ($direction eq "down" && [um [$box yMax]] <= $from)} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [expr {$direction eq "up" ? "-increasing" : "-decreasing"}] $rows] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc place_strip {flops pin_xs rows} {
  set slot 0
  foreach inst $flops {
    set slot [expr {max($slot, [um [[scan_twin [$inst getMaster]] getWidth]])}]
  }
  set per_row [expr {int(($::column_east - $::column_west) / $slot) - 1}]
  set row_count [expr {int(ceil([llength $flops] / double($per_row)))}]
  if {$row_count > [llength $rows]} {
    error "the crossing column has [llength $rows] rows, and needs $row_count"
  }
  set site [dbu $::site_width]
  for {set r 0} {$r < $row_count} {incr r} {
    set row [lindex $rows $r]
    set box [$row getBBox]
    set blocked {}
    foreach other [[ord::get_db_block] getInsts] {
      if {[$other isPlaced] && [[$other getBBox] yMin] == [$box yMin] && [[$other getMaster] getName] eq $::tap_master} {
        lappend blocked [list [[$other getBBox] xMin] [[$other getBBox] xMax]]
      }
    }
    set cursor [$box xMin]
    for {set i $r} {$i < [llength $flops]} {incr i $row_count} {
      set inst [lindex $flops $i]
      set width [[scan_twin [$inst getMaster]] getWidth]
      set x [expr {max($cursor, [dbu [lindex $pin_xs $i]] - $width / 2)}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
      foreach span [lsort -integer -index 0 $blocked] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set cursor [expr {$x + $width}]
    }
  }
}

set first_stage {}
set second_stage {}
set pin_xs {}
for {set bit 0} {$bit < $passthru_bits} {incr bit} {
  set in_port [$block findBTerm "pt_in\[$bit\]"]
  set out_port [$block findBTerm "pt_out\[$bit\]"]
  set first [flop_after_port $in_port]
  set second [flop_before_port $out_port]
  foreach inst [list $first $second] {
    if {![string match $passthru_pattern [string map {\\ {}} [$inst getName]]]} {
      error "[$inst getName] at crossing bit $bit is not a pass-through flop"
    }
  }
  lappend first_stage $first
  lappend second_stage $second
  lappend pin_xs [um [[$in_port getBBox] xCenter]]
}
place_strip $first_stage $pin_xs [strip_rows $band_bottom up]
place_strip $second_stage $pin_xs [strip_rows $band_top down]

# keep-outs: soft blockages over each pin channel, so that only repair buffers land there
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

report_design_area
write_db $results_dir/floorplan.odb
