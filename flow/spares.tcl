source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $results_dir/scan_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# rows that hold a point: the rows are cut around the macros and their halos
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc connect_tie {inst pin tie} {
  set net [[$tie findITerm [lindex [dict get $::tie_pins [[$tie getMaster] getName]] 0]] getNet]
  [$inst findITerm $pin] connect $net
}

set tie_pins [dict create TIEHIx1_$spare_suffix {H} TIELOx1_$spare_suffix {L}]
set clock [$block findNet $clock_net]

# a group: its cells in two rows about the grid point, each input on one of the group's ties
proc add_group {name x y} {
  set block [ord::get_db_block]
  set cells {}
  foreach {base count} $::spare_mix {
    set master [[ord::get_db] findMaster ${base}_$::spare_suffix]
    if {$master eq "NULL"} {
      error "spares: no master ${base}_$::spare_suffix"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${base}_$index]
      lappend cells $inst
    }
  }

  set high [$block findInst spare_${name}_TIEHIx1_0]
  set low [$block findInst spare_${name}_TIELOx1_0]
  foreach tie [list $high $low] {
    set pin [dict get $::tie_pins [[$tie getMaster] getName]]
    set net [odb::dbNet_create $block [$tie getName]_$pin]
    [$tie findITerm $pin] connect $net
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set base [string map [list _$::spare_suffix {}] [$master getName]]
    if {[string match TIE* $base]} {
      continue
    }
    set tie [expr {[lsearch -exact $::spare_inputs_high $base] >= 0 ? $high : $low}]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        $term connect $::clock
      } elseif {[$mterm getSigType] eq "SIGNAL"} {
        connect_tie $inst [$mterm getName] $tie
      }
    }
  }

  # first row: flops, the wide gates and the ties; second row: the rest
  set first {}
  set second {}
  foreach inst $cells {
    set base [string map [list _$::spare_suffix {}] [[$inst getMaster] getName]]
    if {[regexp {^(DFF|XOR|AO|TIE)} $base]} {
      lappend first $inst
    } else {
      lappend second $inst
    }
  }
  set row_step [dbu $::row_height]
  foreach line [list $first $second] offset {0 1} {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $line {
      $inst setLocation $left [expr {$y + $offset * $row_step}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
    }
  }
  return $cells
}

# spare groups on a grid over the rows: a point that lies on no row (a macro, its halo or the
# core's margin) gets no group
set core [$block getCoreArea]
set pitch [dbu $spare_pitch]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch)}]
set lines [expr {int(([$core yMax] - [$core yMin]) / $pitch)}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($lines - 1) * $pitch) / 2}]
set spares {}
set groups 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$x_start + $column * $pitch}]
    set y [expr {$y_start + $line * $pitch}]
    set row [row_at $x $y]
    set above [row_at $x [expr {$y + [dbu $row_height]}]]
    if {$row eq "" || $above eq ""} {
      continue
    }
    set name [format c%02dr%02d $column $line]
    set y_row [[$row getBBox] yMin]
    set spares [concat $spares [add_group $name $x $y_row]]
    incr groups
  }
}
puts "spare groups: $groups on a $columns x $lines grid at $spare_pitch um"

# the stepping byte's ties: a tie of the other value beside each
set stepping {}
foreach inst [$block getInsts] {
  if {[string match $stepping_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend stepping $inst
  }
}
if {[llength $stepping] != 8} {
  error "spares: [llength $stepping] stepping ties match $stepping_pattern, not 8"
}
foreach inst $stepping {
  regexp {g_stepping\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit
  set base [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "TIELOx1" : "TIEHIx1"}]
  set other [odb::dbInst_create $block [$db findMaster ${base}_$spare_suffix] spare_id${bit}_$base]
  set pin [dict get $tie_pins [[$other getMaster] getName]]
  set net [odb::dbNet_create $block spare_id${bit}_$pin]
  [$other findITerm $pin] connect $net
  lassign [$inst getLocation] x y
  $other setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $other setPlacementStatus PLACED
  lappend spares $other
  lappend stepping_pairs [list $inst $other]
}
global_connect
detailed_placement
check_placement -verbose

# Held from here on: no later repair, hold trim or legalizing may resize, buffer, move or take
# them out. The spare flops are held after the clock tree, whose builder refuses a held sink.
foreach inst [concat $spares $stepping] {
  $inst setPlacementStatus FIRM
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst $stepping {
  [[lindex [$inst getITerms] 0] getNet] setDoNotTouch 1
}
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set clocked 0
foreach inst $spares {
  set term [$inst findITerm CLK]
  if {$term ne "NULL" && [$term getNet] eq $clock} {
    incr clocked
  }
}
puts [format "spare cells: %d, %.1f um2, %d flops on %s" [llength $spares] $area $clocked $clock_net]
if {$clocked != 2 * $groups} {
  error "spares: $clocked spare flops on $clock_net, not [expr {2 * $groups}]"
}
foreach pair $stepping_pairs {
  lassign $pair inst other
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  puts [format "%s at (%.3f %.3f), %s at (%.3f %.3f)" [$inst getName] [um $x] [um $y] \
    [$other getName] [um $other_x] [um $other_y]]
}

write_db $results_dir/spares.odb
