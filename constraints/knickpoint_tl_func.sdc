# clocks
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# scan shift is off, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]
# test mode is off, so both resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# board drive and load
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM and register file views are typical only, so their delays take 10% each way and
# their setup and hold checks grow by 10%.
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# link layer, west
set link_inputs [get_ports {lrx_valid lrx_flit* lrx_seq* lrx_ack_* ltx_ready}]
set link_outputs [get_ports {lrx_ready ltx_valid ltx_flit* ltx_seq* ltx_ack_*}]
set_input_delay {*}$core -max 300 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 300 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# memory controller, east
set memory_inputs [get_ports {mc_cmd_ready mc_wr_ready mc_rd_valid mc_rd_data* mc_rd_tag*}]
set memory_outputs [get_ports {mc_cmd_valid mc_cmd_data* mc_wr_valid mc_wr_data* mc_wr_tag* mc_rd_ready}]
set_input_delay {*}$core -max 330 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 330 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# neighbouring channel, south to north
set_input_delay {*}$core -max 370 [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max 370 [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# test, chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -max 300 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# register port, north
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 5000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 5000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# test, chain 15
set_input_delay {*}$register_port -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_port -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[15]}]

# The two clocks are asynchronous. Every crossing ends in a two-flop synchronizer or is a
# word held steady by the handshake, so its delay is bounded to one core period and its
# hold check is dropped.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Both resets are asserted asynchronously and released through a synchronizer in their own
# domain, so the paths from their ports are bounded to one core period with no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
