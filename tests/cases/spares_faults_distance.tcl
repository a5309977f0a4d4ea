# expect: over the bar of 60.0 um
set block [ord::get_db_block]

# the four groups nearest the south pin channel beside the replay RAM taken out, which leaves the
# channel's far end more than three pitches from a group
foreach group {c00r02 c01r02 c04r00 c04r01} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "the layout has no group $group"
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
}
