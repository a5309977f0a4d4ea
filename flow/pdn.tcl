source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results_dir/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer M2 -width $rail_width -followpins
add_pdn_connect -grid rails -layers {M1 M2}
pdngen

# straps and macro stacks
# the M8 straps run along the middle of the rows, clear of the stacks that drop to the rails at the
# row edges. they are built apart from the rails, because the grid builder otherwise takes M8 for
# the layer that feeds the rails and stops on every rail with no M8 strap over it. its checks after
# this pass and the one before report the rails as cut off, until the last pass joins them.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid straps -layer M8 -width $m8_width -spacing [expr {$row_height - $m8_width}] \
  -pitch [expr {2 * $row_height}] -offset [expr {$row_height / 2}]
add_pdn_stripe -grid straps -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

define_pdn_grid -name macros -macro -cells [join $macro_masters |] -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $macro_via_columns -cut_pitch $stack_cut_pitch
pdngen

# stacks to the rails, a few cuts wide to leave the vertical tracks under the straps free
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M2 M9} -max_columns $rail_via_columns -cut_pitch $stack_cut_pitch
pdngen

# full crossings between M8 and M9
source [file join [file dirname [info script]] pdn_crossings.tcl]

# supply connectivity
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/pdn.odb
