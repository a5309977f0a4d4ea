# expect: spare_c07r04_DFFHQNx1_0/CLK is on spare_c07r04_TIELOx1_0_L, which is not a net of the clk tree
set block [ord::get_db_block]
set inst [$block findInst spare_c07r04_DFFHQNx1_0]
set net [$block findNet spare_c07r04_TIELOx1_0_L]
if {$inst eq "NULL" || $net eq "NULL"} {
  error "the layout has no spare_c07r04_DFFHQNx1_0 or no net spare_c07r04_TIELOx1_0_L"
}
set pin [$inst findITerm CLK]
$pin disconnect
$pin connect $net
