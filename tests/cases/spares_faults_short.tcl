# expect: group c07r04 is short of its mix: 1 of 2 NAND2x1_ASAP7_75t_L
set inst [[ord::get_db_block] findInst spare_c07r04_NAND2x1_1]
if {$inst eq "NULL"} {
  error "the layout has no spare_c07r04_NAND2x1_1"
}
odb::dbInst_destroy $inst
