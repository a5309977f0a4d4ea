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
  set target [expr {100.0 * $utilization}]

  # The outline is set once, at RTL freeze, from the frozen cell area and the layout's macros
  # at the utilization target, as the floorplan does. Later cells change the figure, not the core.
  set freeze_area [expr {($cell_area + [dict get $area macro]) / $utilization}]
  set freeze_height [expr {round(sqrt($freeze_area / $aspect_ratio) / $row_height) * $row_height}]
  set freeze_width [expr {round($freeze_height * $aspect_ratio / $site_width) * $site_width}]
  set width_error [expr {abs([um [$core dx]] - $freeze_width)}]
  set height_error [expr {abs([um [$core dy]] - $freeze_height)}]
  set outline_kept [expr {$width_error < $site_width / 2 && $height_error < $row_height / 2}]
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
say [format "freeze outline %.3f x %.3f um, from %.1f um2 of cells and the macros at %.1f%%" $freeze_width $freeze_height $cell_area $target]
say [format "utilization %.1f%%, against %.1f%% at RTL freeze; the specification sets the outline, not this figure" $figure $target]
finish $key $outline_kept [format "core %.3f x %.3f um %s the freeze outline (%.3f x %.3f um); utilization %.1f%% (%.1f%% at freeze)" \
  [um [$core dx]] [um [$core dy]] [expr {$outline_kept ? "is" : "is not"}] $freeze_width $freeze_height $figure $target]
