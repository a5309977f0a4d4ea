set block [ord::get_db_block]

# four RAMs more than the floorplan was sized for, stacked in the middle of the band
set master [[ord::get_db] findMaster fakeram7_64x256]
set core [$block getCoreArea]
for {set index 0} {$index < 4} {incr index} {
  set ram [odb::dbInst_create $block $master extra_ram_$index]
  $ram setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $ram setPlacementStatus PLACED
}
