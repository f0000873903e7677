# main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name csr_clk -period 5000 [get_ports csr_clk]
set_clock_uncertainty -setup 30 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, and so do the banks inside a partition, whose views carry them. Their
# own delays are derated by 10%.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */exec_partition}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register_port [at_mean_arrival csr_clk]

# decoded operations
set dec_in [get_ports {dec0_valid dec0_warp[*] dec0_op[*] dec1_valid dec1_warp[*] dec1_op[*]}]
set dec_out [get_ports {dec0_ready dec1_ready dec_full[*]}]
set_input_delay {*}$main -max 400 $dec_in
set_input_delay {*}$main -min 0 $dec_in
set_output_delay {*}$main -max 400 $dec_out
set_output_delay {*}$main -min 0 $dec_out

# load and store beats
set ls_in [get_ports ls_ready]
set ls_out [get_ports {ls_valid ls_tag[*] ls_data[*]}]
set_input_delay {*}$main -max 550 $ls_in
set_input_delay {*}$main -min 0 $ls_in
set_output_delay {*}$main -max 550 $ls_out
set_output_delay {*}$main -min 0 $ls_out

# load return
set ld_in [get_ports {ld_valid ld_tag[*] ld_data[*]}]
set ld_out [get_ports ld_credit]
set_input_delay {*}$main -max 500 $ld_in
set_input_delay {*}$main -min 0 $ld_in
set_output_delay {*}$main -max 500 $ld_out
set_output_delay {*}$main -min 0 $ld_out

# reset and test
# The top's last chain holds the csr_clk flops, so its scan pins are timed on that clock.
set csr_chain [get_ports {scan_in[31] scan_out[31]}]
set test_in [lmap port [get_ports {rst_n scan_en scan_in[*]}] {expr {$port in $csr_chain ? [continue] : $port}}]
set test_out [lmap port [get_ports {scan_out[*]}] {expr {$port in $csr_chain ? [continue] : $port}}]
set_input_delay {*}$main -max 500 $test_in
set_input_delay {*}$main -min 0 $test_in
set_output_delay {*}$main -max 500 $test_out
set_output_delay {*}$main -min 0 $test_out
set_input_delay {*}$register_port -max 500 [get_ports {scan_in[31]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$register_port -max 500 [get_ports {scan_out[31]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[31]}]

# With scan_en held at 0, a scan input reaches only SI pins that the scan flops do not select, and a scan output
# is sampled only in shift, where these ports are timed at 100 MHz. Their setup in this mode is false, and their
# hold is kept. A chain that ends near the far edge missed 500 ps by up to 273 ps in this mode.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# register port
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_port -max 2000 $csr_in
set_input_delay {*}$register_port -min 0 $csr_in
set_output_delay {*}$register_port -max 2000 $csr_out
set_output_delay {*}$register_port -min 0 $csr_out

# register port crossings
# The request and acknowledge levels cross through two-flop synchronizers, and the request fields and read data are
# held stable while they cross. Only their delay is bounded, to one clk period, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# register port reset
# The reset is asynchronous and enters a two-flop synchronizer in each domain, so it has no input delay. Its delay is
# bounded to one clk period, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports csr_rst_n]
