# expect: spare_c07r04_NOR2x1_0/A is tied low, and NOR2x1 inputs are tied high
set block [ord::get_db_block]
set inst [$block findInst spare_c07r04_NOR2x1_0]
set net [$block findNet spare_c07r04_TIELOx1_0_L]
if {$inst eq "NULL" || $net eq "NULL"} {
  error "the layout has no spare_c07r04_NOR2x1_0 or no net spare_c07r04_TIELOx1_0_L"
}
set pin [$inst findITerm A]
$pin disconnect
$pin connect $net
