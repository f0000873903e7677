export DESIGN_NAME = exec_cluster
export DESIGN_NICKNAME = exec_cluster
export PLATFORM = asap7

export CLUSTER_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(CLUSTER_DIR)/../..)

# hardened partition and kit memories
PARTITION_DIR = $(WORK_HOME)/results/asap7/exec_partition/base
KIT_MEMORIES = fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(PARTITION_DIR)/exec_partition.lef \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(PARTITION_DIR)/exec_partition_slow.lib \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_GDS = $(PARTITION_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# corners
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_DIR)/exec_partition_slow.lib \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_DIR)/exec_partition_fast.lib \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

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

# floorplan
export RULES_TCL = $(OBJECTS_DIR)/rules.tcl
export RULES_LEVEL = top
export PRE_FLOORPLAN_TCL = $(CLUSTER_DIR)/outline.tcl
export FOOTPRINT_TCL = $(CLUSTER_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS = $(CLUSTER_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl
export POST_DETAIL_PLACE_TCL = $(CLUSTER_DIR)/placed_timing.tcl
export HOLD_SLACK_MARGIN = 10

# clock tree and routing
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/rules.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl
