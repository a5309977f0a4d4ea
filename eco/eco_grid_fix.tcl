# The supply grid's mend of flow/grid_fix.tcl on the ECO's routed database, in M8 and V8 alone.
# The ECO starts from the frozen design as routed, before that mend, because its router wires the
# touched nets around the grid's shapes, and a changed grid changed the wiring of 2,981 nets in a
# trial: B0's base then no longer matched eco/b0_base.digest.
set grid_fix_input eco_route.odb
set grid_fix_output eco_grid_fixed.odb
source [file join [file dirname [info script]] .. flow grid_fix.tcl]
