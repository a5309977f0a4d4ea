# expect: spare_c07r04_INVx2_0/Y drives spare_c07r04_INVx2_1/A
set block [ord::get_db_block]
set first [$block findInst spare_c07r04_INVx2_0]
set second [$block findInst spare_c07r04_INVx2_1]
if {$first eq "NULL" || $second eq "NULL"} {
  error "the layout has no spare_c07r04_INVx2_0 or spare_c07r04_INVx2_1"
}

# two spare inverters chained, as a metal change left half done would leave them
set net [odb::dbNet_create $block spare_c07r04_chain]
[$first findITerm Y] connect $net
set pin [$second findITerm A]
$pin disconnect
$pin connect $net
