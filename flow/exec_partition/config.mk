export DESIGN_NAME = exec_partition
export DESIGN_NICKNAME = exec_partition
export PLATFORM = asap7

export PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PARTITION_HOME := $(abspath $(PARTITION_FLOW)/../..)
export PARTITION_CONSTRAINTS = $(PARTITION_HOME)/constraints
export RULES_TCL = $(PARTITION_HOME)/build/flow_part/rules/asap7_rules.tcl

# bank macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fakeram.*

# corners, with the macros' typical view in both
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# typical view of the abstract only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PARTITION_HOME)/rtl/exec_pkg.sv \
	$(sort $(wildcard $(PARTITION_HOME)/rtl/lib/*.sv)) \
	$(sort $(wildcard $(PARTITION_HOME)/rtl/partition/*.sv))
export SDC_FILE = $(PARTITION_CONSTRAINTS)/exec_partition.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export RULES_LEVEL = partition
export DIE_AREA = 0 0 186.84 145.8
export CORE_AREA = 2.16 2.16 184.68 143.64
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_FLOW)/power_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export PRE_GLOBAL_PLACE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/global_place.tcl
export PRE_RESIZE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export PRE_DETAIL_PLACE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/detail_place.tcl
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree and routing
export PRE_CTS_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_HOME)/flow/scripts/rules.tcl
