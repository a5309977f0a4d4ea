# expect: spare_c07r04_BUFx4f_0 is BUFx2_ASAP7_75t_SL, which the kit update bans
set banned_master BUFx2_ASAP7_75t_SL
set handle [open $::env(REPORT_BANNED)]
set listed [lsearch -exact [split [read $handle] \n] $banned_master]
close $handle
if {$listed < 0} {
  error "$::env(REPORT_BANNED) does not list $banned_master"
}

# a spare buffer swapped for the banned SLVT buffer, as a careless cell replacement would
set inst [[ord::get_db_block] findInst spare_c07r04_BUFx4f_0]
if {$inst eq "NULL"} {
  error "the layout has no spare_c07r04_BUFx4f_0"
}
$inst swapMaster [[ord::get_db] findMaster $banned_master]
