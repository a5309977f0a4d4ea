create_clock -name clk -period 740.7000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 567.8771 -clock [get_clocks {clk}] -max -add_delay [get_ports {lrx_valid}]
set_output_delay 32.1229 -clock [get_clocks {clk}] -max -add_delay [get_ports {ltx_valid}]
source /opt/signoff/sdc.tcl
