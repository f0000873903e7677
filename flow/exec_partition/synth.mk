# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PARTITION_HOME)/rtl/exec_pkg.sv \
	$(sort $(wildcard $(PARTITION_HOME)/rtl/lib/*.sv)) \
	$(sort $(wildcard $(PARTITION_HOME)/rtl/partition/*.sv))
export SDC_FILE = $(PARTITION_CONSTRAINTS)/exec_partition.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
