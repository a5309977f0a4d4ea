set key utilization

if {[catch {
  source [file join [file dirname [info script]] layout_read.tcl]
  read_layout REPORT_DEF
  set block [ord::get_db_block]

  set area [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0]
  set count [dict create cell 0 tap 0 fill 0 macro 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr count $kind
  }

  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    error "the core has no area"
  }
  if {![dict get $count cell] || ![dict get $count macro]} {
    error "[dict get $count cell] standard cells and [dict get $count macro] macros"
  }
  set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
  set figure [expr {100.0 * $used / $core_area}]
  set limit [expr {100.0 * $utilization_limit}]
  set target [expr {100.0 * $utilization}]
} failure]} {
  give_up $key $failure
}

say "layout $::env(REPORT_DEF)"
say [format "%-16s %8s %12s" part instances um2]
foreach kind {cell tap macro fill} label {{standard cells} taps macros {fill and decap}} {
  say [format "%-16s %8d %12.1f" $label [dict get $count $kind] [dict get $area $kind]]
}
say [format "%-16s %8s %12.1f (%.3f x %.3f um)" core "" $core_area [um [$core dx]] [um [$core dy]]]
say ""
say "Fill and decap are left out of the used area."
say [format "utilization %.1f%% against a target of %.1f%% at RTL freeze, and a placement limit of %.1f%%" $figure $target $limit]
finish $key [expr {$figure <= $limit}] [format "%.1f%% (limit %.1f%%, target %.1f%%)" $figure $limit $target]
