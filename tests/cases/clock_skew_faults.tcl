set block [ord::get_db_block]

# six buffers ahead of the clock pin of one first-stage pass-through flop, a port register
set flop NULL
foreach inst [$block getInsts] {
  if {[string match {*u_passthru.stage1*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_clock_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
