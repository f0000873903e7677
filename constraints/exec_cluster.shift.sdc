# main clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 30 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# scan shift mode
set_case_analysis 1 [get_ports scan_en]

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

# ports of the main clock
set main_in [get_ports {
  dec0_valid dec0_warp[*] dec0_op[*] dec1_valid dec1_warp[*] dec1_op[*]
  ls_ready ld_valid ld_tag[*] ld_data[*] rst_n scan_en scan_in[*]
}]
set main_out [get_ports {dec0_ready dec1_ready dec_full[*] ls_valid ls_tag[*] ls_data[*] ld_credit scan_out[*]}]

# The top's last chain holds the csr_clk flops, so its scan pins are timed on that clock.
set csr_chain [get_ports {scan_in[31] scan_out[31]}]
set main_in [lmap port $main_in {expr {$port in $csr_chain ? [continue] : $port}}]
set main_out [lmap port $main_out {expr {$port in $csr_chain ? [continue] : $port}}]
set_input_delay {*}$main -max 3000 $main_in
set_input_delay {*}$main -min 0 $main_in
set_output_delay {*}$main -max 3000 $main_out
set_output_delay {*}$main -min 0 $main_out

# register port and the csr_clk chain
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[31]}]
set csr_out [get_ports {csr_ack csr_rdata[*] scan_out[31]}]
set_input_delay {*}$register_port -max 3000 $csr_in
set_input_delay {*}$register_port -min 0 $csr_in
set_output_delay {*}$register_port -max 3000 $csr_out
set_output_delay {*}$register_port -min 0 $csr_out

# register port crossings
# The two clocks stay unrelated in shift, so the synchronized levels and held fields are bounded as in functional
# operation, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# register port reset
# The reset is asynchronous and enters a two-flop synchronizer in each domain, so it has no input delay. Its delay is
# bounded to one clk period, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports csr_rst_n]
set_false_path -hold -from [get_ports csr_rst_n]
