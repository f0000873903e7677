# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/exec_pkg.sv \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/cluster/*.sv))
export SDC_FILE = $(CLUSTER_DIR)/exec_cluster.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The kit's adder map gives ripple counters, 660 ps over at 1 GHz. Without it the adders get a parallel prefix.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
