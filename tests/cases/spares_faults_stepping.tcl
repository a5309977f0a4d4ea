# expect: um from stepping bit 3, over 2.0 um
set partner NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_id3_TIE* [$inst getName]]} {
    set partner $inst
  }
}
if {$partner eq "NULL"} {
  error "the layout has no tie beside stepping bit 3"
}

# the other-value tie of bit 3 five microns east of its bit
lassign [$partner getLocation] x y
$partner setPlacementStatus PLACED
$partner setLocation [expr {$x + 5000}] $y
$partner setPlacementStatus FIRM
