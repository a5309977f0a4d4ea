set key slvt_share
set limit 35.0

if {[catch {
  source [file join [file dirname [info script]] layout_read.tcl]
  read_layout REPORT_DEF
  set block [ord::get_db_block]

  # threshold flavour from the kit's name suffix
  set count [dict create R 0 L 0 SL 0 other 0]
  set area [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_kind $master] ne "cell"} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  set cells [tcl::mathop::+ {*}[dict values $count]]
  set cell_area [tcl::mathop::+ {*}[dict values $area]]
  if {!$cells} {
    error "the layout holds no standard cells"
  }
  set share [expr {100.0 * [dict get $count SL] / $cells}]
  set area_share [expr {100.0 * [dict get $area SL] / $cell_area}]
} failure]} {
  give_up $key $failure
}

say "layout $::env(REPORT_DEF)"
say [format "%-8s %9s %7s %11s %7s" flavour instances % um2 %]
foreach flavour {SL L R other} {
  say [format "%-8s %9d %7.1f %11.1f %7.1f" $flavour [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $cell_area}]]
}
say [format "%-8s %9d %7s %11.1f" all $cells "" $cell_area]
say ""
say "The share counts instances over every standard cell, which leaves out fill, decap, taps and macros."
say [format "SLVT share %.1f%% of instances (%.1f%% of cell area), limit %.1f%% of instances" $share $area_share $limit]
finish $key [expr {$share <= $limit}] [format "%.1f%% of %d cells (%.1f%% of area, limit %.1f%%)" $share $cells $area_share $limit]
