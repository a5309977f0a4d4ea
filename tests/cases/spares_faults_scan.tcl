# expect: spare_c07r04_DFFHQNx1_1 has the scan pin SE
set block [ord::get_db_block]
set old [$block findInst spare_c07r04_DFFHQNx1_1]
if {$old eq "NULL"} {
  error "the layout has no spare_c07r04_DFFHQNx1_1"
}

# the spare flop put back as a scan flop in its place, with its data pin on the group's low tie
lassign [$old getLocation] x y
set orient [$old getOrient]
set data [[$old findITerm D] getNet]
set clock [[$old findITerm CLK] getNet]
odb::dbInst_destroy $old
set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] spare_c07r04_DFFHQNx1_1]
$inst setOrient $orient
$inst setLocation $x $y
$inst setPlacementStatus FIRM
if {$data ne "NULL"} {
  [$inst findITerm D] connect $data
}
if {$clock ne "NULL"} {
  [$inst findITerm CLK] connect $clock
}
