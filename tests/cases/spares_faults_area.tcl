# expect: of the standard-cell area, over the bar of 2.0%
set block [ord::get_db_block]

# every group's mix put in three times, as two more runs of the insertion would
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c[0-9]+r[0-9]+_} [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "the layout has no spare group"
}
foreach inst $cells {
  regexp {^(.*)_([0-9]+)$} [$inst getName] -> stem index
  lassign [$inst getLocation] x y
  foreach copy {1 2} {
    set twin [odb::dbInst_create $block [$inst getMaster] ${stem}_[expr {$index + 10 * $copy}]]
    $twin setLocation $x $y
    $twin setPlacementStatus FIRM
  }
}
