# expect: spare_c07r04_NAND2x1_0/A is on spare_c06r04_TIELOx1_0_L
set block [ord::get_db_block]
set inst [$block findInst spare_c07r04_NAND2x1_0]
set net [$block findNet spare_c06r04_TIELOx1_0_L]
if {$inst eq "NULL" || $net eq "NULL"} {
  error "the layout has no spare_c07r04_NAND2x1_0 or no net spare_c06r04_TIELOx1_0_L"
}

# one input moved onto the neighbouring group's tie
set pin [$inst findITerm A]
$pin disconnect
$pin connect $net
