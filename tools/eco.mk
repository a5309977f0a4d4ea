# the router's own extraction and estimate steps for the ECO
ECO_HOOKS := tools/eco_hooks.tcl
