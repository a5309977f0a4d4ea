source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# one corner's Liberty, and the files without a corner in their name (the macros' typical views)
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set corner_libs {}
  foreach lib $::env(VIEW_LIBS) {
    if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> lib_corner] && $lib_corner ne $corner} {
      continue
    }
    lappend corner_libs $lib
  }
  if {![llength [lsearch -all -regexp $corner_libs "_${corner}_"]]} {
    error "no $corner Liberty in VIEW_LIBS"
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

read_db $::env(VIEW_ODB)

# every placed master but fill, decap and taps needs a timing view of this corner
if {[info exists corner]} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set unmodelled {}
  foreach master [dict keys $masters] {
    set physical 0
    foreach pattern [concat $filler_cells $tap_master] {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend unmodelled $master
    }
  }
  if {[llength $unmodelled]} {
    error "no $corner Liberty for [llength $unmodelled] masters: [lrange [lsort $unmodelled] 0 9]"
  }
}

proc report_port_slacks {} {
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach check {max min} {
      set worst ""
      foreach port $ports {
        set slack [get_property $port slack_$check]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      puts "port slack $direction $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
    }
  }
}
