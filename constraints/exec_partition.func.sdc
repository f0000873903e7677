# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is 0 in functional operation, so scan muxes and clock gate test enables stay out of these paths
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# bank macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# partition budget against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 [all_inputs -no_clocks]
# mem_ready and rst_n leave spine registers with no logic after them, so their budget is that register's
# clock-to-output and the wire to the pin
set_input_delay {*}$outside -max 400 [get_ports {mem_ready rst_n}]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 550 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
