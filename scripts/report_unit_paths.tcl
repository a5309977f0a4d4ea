source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_sdc $sdc_file
source $rc_script
estimate_parasitics -placement

# worst setup path into each unit's registers
foreach unit {u_unpack u_cmd_table u_wdb u_rdb u_pack u_pack.u_choice u_pack.u_replay u_regs u_passthru} {
  set pins [get_pins -quiet -hierarchical "${unit}.*/D"]
  if {[llength $pins] == 0} {
    puts "error: no register inputs under $unit"
    exit 2
  }
  puts "unit $unit"
  report_checks -path_delay max -to $pins -format full -digits 1 -fields {fanout}
}
