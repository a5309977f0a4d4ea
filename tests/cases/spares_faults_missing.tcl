# expect: no group within 10.0 um of grid point c07r04
set block [ord::get_db_block]

# group c07r04 taken out whole, with its tie nets
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_c07r04_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "the layout has no group c07r04"
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[string match spare_c07r04_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
