set block [ord::get_db_block]

proc shift_pin {name dx} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  lassign $corners x0 y0 x1 y1
  odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1
  $bpin setPlacementStatus PLACED
}

# the flop behind a crossing input, also behind buffers and delay cells that repair put on the way
proc first_stage {bit} {
  set nets [list [[[ord::get_db_block] findBTerm "pt_in\[$bit\]"] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no flop behind pt_in\[$bit\]"
}

# pt_out[7] two M7 tracks east of pt_in[7]
shift_pin {pt_out[7]} 128

# the first-stage flop of bit 20 left free to move
set flop [first_stage 20]
$flop setPlacementStatus PLACED

# the first-stage flops of bits 40 and 54 swapped, which breaks the bit order of their row
set one [first_stage 40]
set other [first_stage 54]
lassign [$one getLocation] x0 y0
lassign [$other getLocation] x1 y1
foreach inst [list $one $other] {
  $inst setPlacementStatus PLACED
}
$one setLocation $x1 $y1
$other setLocation $x0 $y0
foreach inst [list $one $other] {
  $inst setPlacementStatus FIRM
}

# the first-stage flop of bit 100 in the middle of the band, off its rows
set flop [first_stage 100]
$flop setPlacementStatus PLACED
lassign [$flop getLocation] x y
$flop setLocation $x [expr {$y + 20 * 270}]
$flop setPlacementStatus FIRM
