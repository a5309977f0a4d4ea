source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# the scan flop has two more pins, which the database's own swap refuses, so each flop is
# rebuilt on its twin with the same name, place and nets
proc swap_flop {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

array set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set twin ""
  foreach {plain scan} $scan_flop_map {
    if {[string match $plain [$master getName]]} {
      regexp {_ASAP7_75t_(.*)$} [$master getName] -> vt
      set twin [$db findMaster $scan$vt]
    }
  }
  if {[matches_any $name $reset_sync_pattern]} {
    lappend kept "$name ([$master getName])"
    continue
  }
  if {$twin eq "" || $twin eq "NULL"} {
    error "flop $name ([$master getName]) has no scan twin"
  }
  swap_flop $inst $twin
  incr swapped([$master getName])
}

foreach master [lsort [array names swapped]] {
  puts "swapped $swapped($master) of $master"
}
puts "kept off the chains: [llength $kept]"
foreach entry $kept {
  puts "  $entry"
}

global_connect
write_db $results_dir/scan_swap.odb
