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
export CLUSTER_PARTITION_LATENCY = $(PARTITION_DIR)/exec_partition_latency.txt
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis, flops and the clock tree take the first flavour named. Repair can reach SLVT, as in the partition.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_DIR)/exec_partition_slow.lib \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_DIR)/exec_partition_fast.lib \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
# typical view of the hand-off abstract only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_DIR)/exec_partition_typ.lib \
	$(foreach memory,$(KIT_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# settings by stage
include $(CLUSTER_DIR)/synth.mk
include $(CLUSTER_DIR)/floorplan.mk
include $(CLUSTER_DIR)/place.mk
include $(CLUSTER_DIR)/clock_tree.mk
include $(CLUSTER_DIR)/route.mk
