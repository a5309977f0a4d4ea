# expect: spare_c07r04_XOR2x1_0 is PLACED, not held
set inst [[ord::get_db_block] findInst spare_c07r04_XOR2x1_0]
if {$inst eq "NULL"} {
  error "the layout has no spare_c07r04_XOR2x1_0"
}
$inst setPlacementStatus PLACED
