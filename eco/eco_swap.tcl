set eco_input frozen.odb
source [file join [file dirname [info script]] eco_common.tcl]

write_frozen $results_dir/frozen_cells.txt
read_frozen $results_dir/frozen_cells.txt

# global routes follow every edit of this session
set_layer_adjustments
global_route -start_incremental
remove_fillers

# family, drive and threshold from the cell name; an f cell sorts just above the plain one of
# its drive
proc drive_of {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive fast vt]} {
    return {}
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value 0$value
  }
  if {$fast eq "f"} {
    set value [expr {$value + 0.001}]
  }
  return [list $family $value $vt]
}

proc allowed {master honour_flow} {
  if {[is_banned $master]} {
    return 0
  }
  if {$honour_flow} {
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $master]} {
        return 0
      }
    }
  }
  return 1
}

# allowed masters of one family and threshold, smallest drive first
proc family_masters {family vt honour_flow} {
  set found {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      lassign [drive_of $name] master_family drive master_vt
      if {$master_family eq $family && $master_vt eq $vt && [allowed $name $honour_flow]} {
        lappend found [list $drive $name]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

proc smallest_master {family vt} {
  set found [family_masters $family $vt 1]
  if {$found eq ""} {
    error "no allowed ${family} cell at threshold $vt"
  }
  return [lindex $found 0 1]
}

proc next_master {master honour_flow} {
  lassign [drive_of $master] family drive vt
  foreach entry [family_masters $family $vt $honour_flow] {
    if {[lindex $entry 0] > $drive} {
      return [lindex $entry 1]
    }
  }
  error "no allowed drive of $family above $master"
}

# occupied sites, by row, once the fillers are gone
array set row_cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc span_is_free {y x_from x_to} {
  foreach span $::row_cells($y) {
    lassign $span low high
    if {$low < $x_to && $high > $x_from} {
      return 0
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x_from >= [$box xMin] && $x_to <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

proc swap_master {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster [$::db findMaster $master]]} {
    error "[$inst getName]: swap to $master refused"
  }
  $inst setDoNotTouch $held
}

proc threshold_twin {master honour_flow} {
  foreach other {L R} {
    set candidate [regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_$other]
    if {$candidate ne $master && [$::db findMaster $candidate] ne "NULL" && [allowed $candidate $honour_flow]} {
      return $candidate
    }
  }
  return ""
}

# The next drive is taken where it fits beside the cell, on its right or, for a cell that may
# move, on its left. Elsewhere the cell takes the twin of the same footprint at the next allowed
# threshold (SLVT to LVT): a fixed flop must keep its place, and the legalizer would move any
# other cell far on the routed layout, since the unchanged cells around it are locked.
proc replace_by_drive {inst honour_flow} {
  set master [[$inst getMaster] getName]
  set twin [next_master $master $honour_flow]
  set box [$inst getBBox]
  set y [$box yMin]
  set growth [expr {[[$::db findMaster $twin] getWidth] - [$box getDX]}]
  set span [list [$box xMax] [expr {[$box xMax] + max($growth, 0)}]]
  if {$growth > 0 && ![span_is_free $y {*}$span]} {
    set fixed [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}}]
    set span [list [expr {[$box xMin] - $growth}] [$box xMin]]
    if {$fixed || ![span_is_free $y {*}$span]} {
      set twin [threshold_twin $master $honour_flow]
      set span {0 0}
      if {$twin eq ""} {
        error "[$inst getName] ($master) has no allowed twin that fits in place"
      }
    }
  }
  swap_master $inst $twin
  lappend ::row_cells($y) $span
  return $twin
}

# three-group cells as two cells: an inner cell over some groups, whose output (h) joins the
# output cell; each entry gives the cells' pins and the original pins they take
set decompositions {
  AOI211 {AND2 {A A1 B A2}}                     {NOR3 {A h B B C C}}
  AOI221 {AO22 {A1 A1 A2 A2 B1 B1 B2 B2}}       {NOR2 {A h B C}}
  AOI222 {AO22 {A1 A1 A2 A2 B1 B1 B2 B2}}       {AOI21 {A1 C1 A2 C2 B h}}
  OAI211 {OR2 {A A1 B A2}}                      {NAND3 {A h B B C C}}
  OAI221 {OA22 {A1 A1 A2 A2 B1 B1 B2 B2}}       {NAND2 {A h B C}}
  OAI222 {OA22 {A1 A1 A2 A2 B1 B1 B2 B2}}       {OAI21 {A1 C1 A2 C2 B h}}
}
array set decomposition {}
foreach {shape inner output} $decompositions {
  set decomposition($shape) [list $inner $output]
}

proc decompose {inst shape} {
  set block [ord::get_db_block]
  set name [$inst getName]
  lassign [drive_of [[$inst getMaster] getName]] family drive vt
  lassign $::decomposition($shape) inner output
  array set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set nets([[$iterm getMTerm] getName]) [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  # the cell and its net take different names, since a netlist reader refuses a cell and a net
  # of one name
  set inner_name ${name}_eco1
  set inner_net ${inner_name}_net
  if {[$block findInst $inner_name] ne "NULL" || [$block findNet $inner_net] ne "NULL"} {
    error "$inner_name or $inner_net is taken"
  }
  set nets(h) [odb::dbNet_create $block $inner_net]
  set inner_inst [odb::dbInst_create $block [$::db findMaster [smallest_master [lindex $inner 0] $vt]] $inner_name]
  set output_inst [odb::dbInst_create $block [$::db findMaster [smallest_master [lindex $output 0] $vt]] $name]
  foreach {pin original} [lindex $inner 1] {
    [$inner_inst findITerm $pin] connect $nets($original)
  }
  [$inner_inst findITerm Y] connect $nets(h)
  foreach {pin original} [lindex $output 1] {
    [$output_inst findITerm $pin] connect $nets($original)
  }
  [$output_inst findITerm Y] connect $nets(Y)

  lassign $location x y
  $output_inst setOrient $orient
  $output_inst setLocation $x $y
  $output_inst setPlacementStatus PLACED
  $inner_inst setOrient $orient
  $inner_inst setLocation [expr {$x + [[$output_inst getMaster] getWidth]}] $y
  $inner_inst setPlacementStatus PLACED
  return "[[$inner_inst getMaster] getName] [[$output_inst getMaster] getName]"
}

# banned instances
set banned {}
foreach inst [$block getInsts] {
  if {[is_banned [[$inst getMaster] getName]]} {
    lappend banned $inst
  }
}
puts "banned instances: [llength $banned]"

array set replaced {}
foreach inst $banned {
  set master [[$inst getMaster] getName]
  set family [lindex [drive_of $master] 0]
  if {$family in {BUF INV}} {
    set twin [replace_by_drive $inst 1]
  } elseif {$family in {SDFH SDFL}} {
    set twin [replace_by_drive $inst 0]
  } elseif {[info exists decomposition($family)]} {
    set twin [decompose $inst $family]
  } else {
    error "[$inst getName]: no rule replaces $master"
  }
  set change "$master -> $twin"
  incr replaced($change)
}
foreach entry [lsort [array names replaced]] {
  puts "replaced $replaced($entry): $entry"
}

global_connect
legalize_changed

global_route -end_incremental

time_on_wires $results_dir/eco_swap.spef
report_slack eco_swap
count_changes

write_db $results_dir/eco_swap.odb
