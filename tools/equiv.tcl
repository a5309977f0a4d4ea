# words: run folder, netlist, stages folder, top, parameters, scan (auto, yes or no), clocks,
# scan outputs, scan constants, wall budget in seconds, threads, then the Liberty files
lassign $argv run netlist stages top parameters scan clocks scan_outputs scan_constants budget threads
set libraries [lrange $argv 11 end]

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

file mkdir $run/in $run/out

# netlist
set handle [open $netlist r]
set text [read $handle]
close $handle

# Scan is taken to be in when the netlist holds scan flops, which synthesis never maps.
if {$scan eq "auto"} {
  set scan [expr {[regexp {\mSDF\w*_ASAP7_75t_\w+} $text] ? "yes" : "no"}]
}
puts "equiv: scan in the netlist: $scan"

# scan outputs off the netlist copy
if {$scan eq "yes"} {
  if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $text -> ports]} {
    error "equiv: no header of module $top in $netlist"
  }
  set names [regexp -all -inline {[^\s,]+} [string range $text {*}$ports]]
  foreach port $scan_outputs {
    if {$port ni $names} {
      error "equiv: $netlist has no port $port"
    }
    set names [lsearch -all -inline -exact -not $names $port]
  }
  set text [string replace $text {*}$ports [join $names {, }]]
  foreach port $scan_outputs {
    if {![regsub "\\moutput(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
      error "equiv: no declaration of output $port in $netlist"
    }
  }
}
set handle [open $run/in/net.v w]
puts -nonewline $handle $text
close $handle
unset text

# reference from the RTL, with the sources and order of synthesis
read_liberty $libraries
set sources [list rtl/tl_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options $sources
if {$scan eq "yes"} {
  remove_ports $scan_outputs
}
write_reference -findings $run/in/findings.txt $run/in/ref.v

# findings that weaken or stop the proof
set handle [open $run/in/findings.txt r]
set kinds {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {stop x z undriven latch full_case parallel_case case_equality}} {
    dict incr kinds $kind
  }
}
close $handle
if {[dict exists $kinds stop]} {
  error "equiv: the reference was refused, see $run/in/findings.txt"
}
dict for {kind count} $kinds {
  puts "equiv: reference finding $kind: $count"
}

# job
set job [open $run/in/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# The pulse rule gives no answer on a golden with more than one clock, so it is turned
# off; pulses on clocks and resets and the crossings are left to the sign-off checks.
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {$scan eq "yes"} {
  set held {}
  foreach port $scan_constants {
    lappend held "$port: 0"
  }
  puts $job "constants: {[join $held {, }]}"
}
puts $job "hints: [quoted [list $stages]]"
puts $job "report_json: 'out/report.json'"
puts $job "log_file: 'out/eqcheck.log'"
puts $job "trace_vcd: 'out/difference.vcd'"
puts $job "budget_wall_s: $budget"
puts $job "threads: $threads"
close $job
