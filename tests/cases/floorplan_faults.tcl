set block [ord::get_db_block]

proc move_pin {name dx layer_name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [expr {$layer_name eq "" ? [$box getTechLayer] : [[[ord::get_db] getTech] findLayer $layer_name]}]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  lassign $corners x0 y0 x1 y1
  odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1
  $bpin setPlacementStatus PLACED
}

# a macro turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

# one end of a crossing bit half a micron off the other
move_pin {pt_out[3]} 500 ""

# a link pin on M8
move_pin {lrx_flit[0]} 0 M8

# a memory pin moved off the east edge
move_pin {mc_cmd_valid} -20000 ""

# a broken chain
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
    break
  }
}

# a cell on a macro
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] end]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set box [$macro getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}

# a pass-through flop left free to move
foreach inst [$block getInsts] {
  if {[string match *u_passthru* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setPlacementStatus PLACED
    break
  }
}

# supply grid: a via off its M9 strap's centre line, a crossing with two cuts, an M8 end inside an M9 strap
set m8_layer [[[ord::get_db] getTech] findLayer M8]
set strap_vias {}
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via8_9_*_140_1_14_* [[$box getBlockVia] getName]]} {
      lappend strap_vias $box
    } elseif {![$box isVia] && [$box getTechLayer] eq $m8_layer && [$box getWireShapeType] eq "STRIPE" && [$box getDY] == 140} {
      lappend straps $box
    }
  }
}
lassign $strap_vias moved narrowed
set two_cuts [$block findVia via8_9_1600_80_1_2_114_114]
foreach {box via dx} [list $moved [$moved getBlockVia] 114 $narrowed $two_cuts 0] {
  lassign [$box getViaXY] x y
  set swire [$box getSWire]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
}
set strap [lindex $straps 0]
set corners [list [$strap xMin] [$strap yMin] [expr {[$strap xMax] - 400}] [$strap yMax]]
set swire [$strap getSWire]
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $m8_layer {*}$corners STRIPE
