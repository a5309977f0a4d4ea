set eco_input a0.odb
source [file join [file dirname [info script]] eco_common.tcl]
write_frozen $results_dir/a0_cells.txt
read_frozen $results_dir/a0_cells.txt

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# instances by a pattern on their names without the escapes of bus indices
proc find_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bit_of {inst} {
  if {![regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    error "a1: [$inst getName] has no bit index"
  }
  return $bit
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "a1: [$inst getName] has no output pin"
}

proc output_net {inst} {
  set net [[output_term $inst] getNet]
  if {$net eq "NULL"} {
    error "a1: the output of [$inst getName] has no net"
  }
  return $net
}

# a register's cells by bit
proc register_bits {pattern width} {
  set cells [find_cells $pattern]
  if {[llength $cells] != $width} {
    error "a1: [llength $cells] cells match $pattern, not $width"
  }
  set bits {}
  foreach inst $cells {
    if {![is_register $inst]} {
      error "a1: [$inst getName] is no register"
    }
    dict set bits [bit_of $inst] $inst
  }
  if {[dict size $bits] != $width} {
    error "a1: the cells of $pattern do not cover bits 0 to [expr {$width - 1}]"
  }
  return $bits
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# nets of a cone and their levels, up to registers and the net left out, and the ends reached.
# Scan pins end no path, since the chain runs from every flop's output to the next flop.
proc cone_from {nets {left_out ""}} {
  set levels {}
  set ends 0
  set front $nets
  set level 0
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq $left_out || [dict exists $levels $net]} {
        continue
      }
      dict set levels $net $level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] ni {SI SE}} {
            incr ends
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        incr ends
      }
    }
    set front $next
    incr level
  }
  return [list $levels $ends]
}

proc tie_net {group level} {
  set name spare_${group}_[dict get {high TIEHIx1_0_H low TIELOx1_0_L} $level]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "a1: the tie net $name is missing"
  }
  return $net
}

# Held cells and nets refuse new connections, so the flags are lifted for the edit and set again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "a1: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "a1: the net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc group_of {inst} {
  regexp {^spare_(c[0-9]+r[0-9]+)_} [$inst getName] -> group
  return $group
}

# the spare groups' free cells by type, whose outputs are open
set spares {}
foreach inst [find_cells spare_c*r*_*_*] {
  if {[regexp {^spare_c[0-9]+r[0-9]+_(.+)_[0-9]+$} [$inst getName] -> type]
      && [[output_term $inst] getNet] eq "NULL"} {
    dict lappend spares $type $inst
  }
}

# the free spare of a type with the least wire to the points it joins, and its reach
set used {}
proc take_spare {type points purpose} {
  global spares used
  if {![dict exists $spares $type] || [llength [dict get $spares $type]] == 0} {
    error "a1: no free spare $type is left for $purpose"
  }
  set best ""
  foreach inst [dict get $spares $type] {
    set cost 0.0
    foreach point $points {
      set cost [expr {$cost + [distance [center $inst] $point]}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $best]
  set reach [tcl::mathfunc::max {*}[lmap point $points {distance [center $best] $point}]]
  lappend used [list $type [group_of $best] [$best getName] $reach $purpose]
  return [list $best [group_of $best]]
}

# the time-out's registers
set limit_bits [register_bits *u_replay.timer_limit\\\[*\\\]* 16]
set timeout_bits [register_bits *u_regs.u_file.cfg_replay_timeout\\\[*\\\]* 16]
set limit_nets {}
dict for {bit inst} $limit_bits {
  lappend limit_nets [output_net $inst]
}

# the first net of the limit's cone that every path crosses
lassign [cone_from $limit_nets] levels ends
if {$ends == 0} {
  error "a1: the time-out limit reaches no register"
}
set match_net ""
foreach net [lsort -integer -stride 2 -index 1 $levels] {
  if {$net ni $limit_nets && [lindex [cone_from $limit_nets $net] 1] == 0} {
    set match_net $net
    break
  }
}
if {$match_net eq ""} {
  error "a1: no single net carries every path of the time-out comparison"
}
set comparison ""
foreach iterm [$match_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set comparison [$iterm getInst]
  }
}
if {$comparison eq ""} {
  error "a1: the comparison's net [$match_net getName] has no driver"
}
puts "a1: the comparison converges on [$match_net getName], driven by [$comparison getName]\
  ([[$comparison getMaster] getName])"

# The flops of the time-out register have inverted outputs (QN), so a NAND2 of two bits is high
# when either bit is set. Each later level is an OR.
set timeout_terms {}
dict for {bit inst} $timeout_bits {
  set iterm [output_term $inst]
  if {[[$iterm getMTerm] getName] ne "QN"} {
    error "a1: [$inst getName] drives its output from [[$iterm getMTerm] getName], not QN"
  }
  dict set timeout_terms $bit [list $inst [$iterm getNet]]
}

# a level of the zero detect: spare and input pair with the least wire between them first
proc detect_level {inputs type name pins {ties {}}} {
  global spares
  set outputs {}
  while {[llength $inputs] > 0} {
    set best ""
    foreach inst [dict get $spares $type] {
      set point [center $inst]
      for {set first 0} {$first < [llength $inputs]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $inputs]} {incr second} {
          set cost [expr {[distance $point [lindex $inputs $first 0]]
                          + [distance $point [lindex $inputs $second 0]]}]
          if {$best eq "" || $cost < $best} {
            set best $cost
            set chosen [list $first $second]
          }
        }
      }
    }
    if {$best eq ""} {
      error "a1: no free spare $type is left for the $name level"
    }
    lassign $chosen first second
    set pair [list [lindex $inputs $first] [lindex $inputs $second]]
    set inputs [lreplace [lreplace $inputs $second $second] $first $first]
    set index [llength $outputs]
    lassign [take_spare $type [lmap input $pair {lindex $input 0}] \
      "$name $index ([lindex $pair 0 2] and [lindex $pair 1 2])"] gate group
    set net [new_net a1_timeout_${name}_$index]
    connect $gate [lindex $pins 0] [lindex $pair 0 1]
    connect $gate [lindex $pins 1] [lindex $pair 1 1]
    foreach {pin level} $ties {
      connect $gate $pin [tie_net $group $level]
    }
    connect $gate [[[output_term $gate] getMTerm] getName] $net
    lappend outputs [list [center $gate] $net "$name $index"]
  }
  return $outputs
}

# The zero detect takes its spares from the groups nearest the register and the comparison, as
# few as hold the cells that it needs, so that its levels stay short.
set needed {NAND2x1 8 OR2x2 4 AO22x1 2 OA22x2 1}
set logic_point [centroid [concat [dict values $timeout_bits] [list $comparison]]]
set group_cells {}
dict for {type cells} $spares {
  foreach inst $cells {
    dict lappend group_cells [group_of $inst] $inst
  }
}
set ranked [lsort -real -index 1 [lmap group [dict keys $group_cells] {
  list $group [distance [centroid [dict get $group_cells $group]] $logic_point]
}]]
set near {}
set nearby {}
foreach entry $ranked {
  lappend near [lindex $entry 0]
  set nearby {}
  dict for {type cells} $spares {
    dict set nearby $type {}
    foreach inst $cells {
      if {[group_of $inst] in $near} {
        dict lappend nearby $type $inst
      }
    }
  }
  set short 0
  foreach {type count} $needed {
    if {![dict exists $nearby $type] || [llength [dict get $nearby $type]] < $count} {
      set short 1
    }
  }
  if {!$short} {
    break
  }
}
if {$short} {
  error "a1: the spare groups hold too few free cells for the zero detect ($needed)"
}
set spares $nearby
puts "a1: the zero detect takes the groups $near"

# zero detect: NAND2 over bit pairs, OR2 over those, AO22 as an OR2 with two inputs tied high
set inputs {}
dict for {bit term} $timeout_terms {
  lassign $term inst net
  lappend inputs [list [center $inst] $net "bit $bit"]
}
set inputs [detect_level $inputs NAND2x1 set {A B}]
set inputs [detect_level $inputs OR2x2 quarter {A B}]
lassign [detect_level $inputs AO22x1 half {A1 B1} {A2 high B2 high}] first second

# The converging net runs far to the replay's start logic, so its wire stays and the zero detect
# gates the input of its AND gate with the shortest wire instead, which gives the same function:
# (half 0 | half 1) & (equal | 0).
if {![string match AND* [[$comparison getMaster] getName]]} {
  error "a1: the comparison ends in [[$comparison getMaster] getName], which is no AND gate"
}
set gated_pin ""
foreach iterm [$comparison getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set wire [[$iterm getNet] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {$gated_pin eq "" || $length < $gated_length} {
    set gated_pin $iterm
    set gated_length $length
  }
}
set equal_net [$gated_pin getNet]
lassign [take_spare OA22x2 [list [center $comparison] [lindex $first 0] [lindex $second 0]] \
  "time-out gate (half 0, half 1 and [$comparison getName])"] gate group
set gated_net [new_net a1_timeout_gated]
connect $gate A1 [lindex $first 1]
connect $gate A2 [lindex $second 1]
connect $gate B1 $equal_net
connect $gate B2 [tie_net $group low]
connect $gate Y $gated_net
connect $comparison [[$gated_pin getMTerm] getName] $gated_net
puts "a1: the zero detect gates [[$gated_pin getMTerm] getName] of [$comparison getName] ([$equal_net getName])"

# stepping byte: each bit that the reference netlist ties otherwise takes the neighbouring tie
if {![info exists ::env(A1_NETLIST)] || ![file isfile $::env(A1_NETLIST)]} {
  error "a1: A1_NETLIST names no reference netlist"
}
set stream [open $::env(A1_NETLIST)]
set reference [read $stream]
close $stream
set reference_ties {}
set pattern {^\s*(TIE(?:HI|LO)x1)_\S+\s+\\?\S*g_stepping\\?\[([0-9]+)\\?\]\S*u_stepping\M}
foreach {line type bit} [regexp -all -inline -line $pattern $reference] {
  dict set reference_ties $bit $type
}
set stepping [find_cells $stepping_pattern]
if {[llength $stepping] != 8 || [dict size $reference_ties] != 8} {
  error "a1: [llength $stepping] stepping ties in the layout and [dict size $reference_ties] in the\
    reference netlist, not 8"
}
set flipped {}
foreach inst $stepping {
  set bit [bit_of $inst]
  set type [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
  set wanted [dict get $reference_ties $bit]
  if {$type eq $wanted} {
    continue
  }
  set neighbour [[ord::get_db_block] findInst spare_id${bit}_$wanted]
  if {$neighbour eq "NULL"} {
    error "a1: the stepping bit $bit has no neighbouring $wanted (spare_id${bit}_$wanted)"
  }
  set net [output_net $inst]
  set target [output_net $neighbour]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      connect [$iterm getInst] [[$iterm getMTerm] getName] $target
    }
  }
  lappend flipped $bit
  lappend used [list $wanted id$bit [$neighbour getName] [distance [center $neighbour] [center $inst]] \
    "stepping bit $bit"]
}
puts "a1: stepping bits moved to their neighbouring tie: [lsort -integer $flipped]"

foreach entry $used {
  lassign $entry type group name reach purpose
  puts [format "a1: spare %s of group %s (%s) for %s, %.1f um away" $type $group $name $purpose $reach]
}

# cells, places and fill as in A0
proc fill_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $cells]
}
set a0_fill [fill_cells]
array set a0_changes [count_changes]
foreach kind {resized moved added removed swapped replacements} {
  if {$a0_changes($kind) != 0} {
    error "a1: the connection edits changed cells ($kind $a0_changes($kind))"
  }
}

# shapes of a net's wire, each with the layers that it covers
proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
      lappend found [list $layers [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# microns of wire on each routing layer, and cuts of each via
proc wire_summary {shapes} {
  set summary {}
  foreach shape $shapes {
    if {[llength $shape] == 4} {
      dict incr summary [lindex $shape 1]
      continue
    }
    lassign $shape layer x_min y_min x_max y_max
    if {![dict exists $summary $layer]} {
      dict set summary $layer 0.0
    }
    dict set summary $layer [expr {[dict get $summary $layer] + [um [expr {max($x_max - $x_min, $y_max - $y_min)}]]}]
  }
  return [lmap {name value} $summary {
    format "%s %s" $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]
  }]
}

# The touched nets are routed on M2 and M3 alone. Nets that only gained pins and whose wire keeps
# to those layers keep it, and the router extends it. Every other touched net loses its wire and
# is routed anew, since the router would route a net with wire above its top layer anew anyway.
set route_layers {M2 M3}
set top_level [[[ord::get_db_tech] findLayer [lindex $route_layers end]] getRoutingLevel]
set touched [touched_nets]
array set a0_shapes {}
set cleared {}
foreach net $touched {
  set name [$net getName]
  set a0_shapes($name) [wire_shapes $net]
  set keep [info exists frozen_pins($name)]
  foreach pin [expr {$keep ? $frozen_pins($name) : {}}] {
    if {$pin ni [net_pins $net]} {
      set keep 0
    }
  }
  foreach shape $a0_shapes($name) {
    foreach layer [lindex $shape 0] {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
        set keep 0
      }
    }
  }
  if {!$keep} {
    lappend cleared $net
  }
}
puts "a1: touched nets: [llength $touched], wires cleared: [clear_wires $cleared]"

# worst slack through the touched nets
proc touched_slack {touched corner min_max} {
  set paths [find_timing_paths -through [get_nets [lmap net $touched {$net getName}]] \
    -path_delay $min_max -corner $corner -group_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "a1: no timed path goes through the touched nets at $corner"
  }
  return $worst
}

# Every other net is held while the touched ones are routed: the router moves the wires of
# neighbours and clock trunks, whatever their wire type or dont_touch flag, but never those of a
# special net. So each held net's wire is taken off it and drawn as special wire for the route,
# and given back afterwards unchanged.
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || $net in $touched} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      if {[$shape getTechVia] eq "NULL"} {
        error "a1: [$net getName] holds a via that the technology does not define"
      }
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "a1: [llength $held] nets held, the touched ones routed on [join $route_layers -]"

set_routing_layers -signal [join $route_layers -]
global_route
set drc $reports_dir/a1_route_drc.rpt
detailed_route -output_drc $drc -verbose 1 -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers end]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

foreach entry $held {
  lassign $entry net wire
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

# Markers that name only supply nets are left out of the count: A0's grid has 833 of them on M8
# and V8, which the route holds.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
set markers 0
set stream [open $drc]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $supply_nets} {
        incr markers
        break
      }
    }
  }
}
close $stream
set faults [count_wiring_faults]
set antennas [check_antennas -report_file $reports_dir/a1_antenna.rpt]
set unrouted 0
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
set stream [open $reports_dir/route_summary.rpt w]
puts $stream "router_violations $markers"
puts $stream "wiring_faults $faults"
puts $stream "antenna_violations $antennas"
puts $stream "unrouted_nets $unrouted"
close $stream
puts "router violations $markers, wiring faults $faults, antenna violations $antennas, unrouted nets $unrouted"
if {$markers != 0 || $faults != 0 || $antennas != 0 || $unrouted != 0} {
  error "a1: the route left $markers markers on signal nets, $faults wiring faults, $antennas antenna\
    violations and $unrouted unrouted nets"
}
if {[fill_cells] ne $a0_fill} {
  error "a1: the fill differs from A0's"
}
array set a1_changes [count_changes $reports_dir/eco_changes.rpt]
foreach kind {resized moved added removed swapped replacements} {
  if {$a1_changes($kind) != 0} {
    error "a1: the route changed cells ($kind $a1_changes($kind))"
  }
}

# layers where a touched net's wire lost or gained a shape
set changed_layers {}
set stream [open $reports_dir/a1_nets.rpt w]
foreach net $touched {
  set name [$net getName]
  set shapes [wire_shapes $net]
  foreach shape [concat $shapes $a0_shapes($name)] {
    if {($shape in $shapes) != ($shape in $a0_shapes($name))} {
      lappend changed_layers {*}[lindex $shape 0]
    }
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [um [[$net getWire] getLength]]}]
  set line [format "%s %.2f um: %s (A0: %s)" $name $length [join [wire_summary $shapes] ", "] \
    [join [wire_summary $a0_shapes($name)] ", "]]
  puts $stream $line
  puts "a1: net $line"
}
close $stream
set changed_layers [lsort -unique $changed_layers]
set held_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $changed_layers} {
    lappend held_layers [$layer getName]
  }
}
foreach layer {V7 M8 V8 M9} {
  if {$layer in $changed_layers} {
    error "a1: the supply layer $layer changed"
  }
}
set stream [open $reports_dir/a1_layers.rpt w]
puts $stream "changed $changed_layers"
puts $stream "held $held_layers"
close $stream
puts "a1: changed layers: $changed_layers"
puts "a1: held layers: $held_layers"

# outputs, timed on the updated kit's extraction
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
write_sdc $results_dir/final.sdc
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

set report $reports_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_slack a1_final

set report $reports_dir/a1_paths.rpt
set names [get_nets [lmap net $touched {$net getName}]]
report_checks -path_delay max -through $names -corner slow -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -through $names -corner fast -format full_clock_expanded -digits 1 >> $report
foreach corner {slow fast} {
  puts [format "a1_final touched paths %s: setup %.1f hold %.1f" $corner \
    [touched_slack $touched $corner max] [touched_slack $touched $corner min]]
}
