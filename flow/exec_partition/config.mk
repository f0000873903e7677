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

# settings by stage
include $(PARTITION_FLOW)/synth.mk
include $(PARTITION_FLOW)/floorplan.mk
include $(PARTITION_FLOW)/place.mk
include $(PARTITION_FLOW)/clock_tree.mk
include $(PARTITION_FLOW)/route.mk
