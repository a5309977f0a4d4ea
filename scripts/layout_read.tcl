set report_channel ""
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file mkdir [file dirname $::env(REPORT_FILE)]
  set report_channel [open $::env(REPORT_FILE) w]
}

proc say {line} {
  puts $line
  if {$::report_channel ne ""} {
    puts $::report_channel $line
    flush $::report_channel
  }
}

proc finish {key passed figure} {
  say "[expr {$passed ? "pass" : "miss"}] $key $figure"
  exit [expr {$passed ? 0 : 1}]
}

proc give_up {key reason} {
  say "miss $key not measured: $reason"
  exit 2
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# the settings take the flow's folders from the environment, which a report does not use
foreach name {RESULTS_DIR REPORTS_DIR SYNTH_NETLIST_FILES SDC_FILE} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc read_layout {variable} {
  global tech_lef cell_lefs macro_lefs
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable names no readable DEF"
  }
  set def $::env($variable)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def
  if {[ord::get_db_block] eq "NULL"} {
    error "$def holds no design"
  }
  if {[info exists ::env(REPORT_EDITS)] && $::env(REPORT_EDITS) ne ""} {
    source $::env(REPORT_EDITS)
  }
}

# kind of cell by its LEF class
proc cell_kind {master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {[string match CORE* $type]} {
    return cell
  }
  error "[$master getName] is of class $type, which the report does not count"
}
