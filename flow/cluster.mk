CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

CLUSTER_WORK = $(CLUSTER_ROOT)/build/orfs
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/exec_cluster/base
CLUSTER_RULES = $(CLUSTER_WORK)/objects/asap7/exec_cluster/base/rules.tcl
CLUSTER_CONFIG = $(CLUSTER_ROOT)/flow/exec_cluster/config.mk
CLUSTER_HOOKS = $(CLUSTER_ROOT)/flow/exec_cluster
CLUSTER_KIT = $(FLOW_HOME)/platforms/asap7/lef

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS stages run one after another, even under a parallel make of the project
CLUSTER_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CLUSTER_CONFIG) \
	WORK_HOME=$(CLUSTER_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE)'

# the partition's abstract, from its own flow
CLUSTER_PARTITION = $(CLUSTER_WORK)/results/asap7/exec_partition/base
CLUSTER_VIEWS = $(addprefix $(CLUSTER_PARTITION)/,exec_partition.lef exec_partition_slow.lib exec_partition_fast.lib)

# a stage runs again only when the contents of its inputs change
CLUSTER_STAGE = $(CLUSTER_ROOT)/flow/scripts/run_stage.sh
CLUSTER_SYNTH_INPUTS = $(CLUSTER_CONFIG) $(CLUSTER_VIEWS) \
	$(CLUSTER_ROOT)/rtl/exec_pkg.sv \
	$(sort $(wildcard $(CLUSTER_ROOT)/rtl/lib/*.sv $(CLUSTER_ROOT)/rtl/cluster/*.sv)) \
	$(CLUSTER_HOOKS)/exec_cluster.sdc $(CLUSTER_ROOT)/constraints/exec_cluster.func.sdc
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_RESULTS)/1_synth.inputs $(CLUSTER_CONFIG) $(CLUSTER_RULES) \
	$(CLUSTER_ROOT)/flow/scripts/scan_replace.tcl \
	$(addprefix $(CLUSTER_HOOKS)/,outline.tcl footprint.tcl pins.tcl pdn.tcl)
CLUSTER_PLACE_INPUTS = $(CLUSTER_RESULTS)/2_floorplan.inputs $(CLUSTER_CONFIG) $(CLUSTER_RULES) \
	$(CLUSTER_ROOT)/flow/scripts/rules.tcl $(CLUSTER_HOOKS)/placed_timing.tcl

.PHONY: synth-cluster floorplan-cluster place-cluster early-cluster clean-cluster

$(CLUSTER_RULES): $(CLUSTER_ROOT)/flow/rules/make_rules.tcl
	tclsh $< $@ $(CLUSTER_KIT)/asap7_tech_1x_201209.lef $(CLUSTER_KIT)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(CLUSTER_KIT)/asap7sc7p5t_28_R_1x_220121a.lef $(CLUSTER_KIT)/asap7sc7p5t_28_SL_1x_220121a.lef

$(CLUSTER_VIEWS):
	@echo "exec_cluster needs the partition's abstract: $@ (make abstract-partition)" >&2
	@false

synth-cluster: $(CLUSTER_VIEWS)
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_SYNTH_INPUTS) -- \
		$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan-cluster: synth-cluster $(CLUSTER_RULES)
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_FLOORPLAN_INPUTS) -- \
		$(CLUSTER_ORFS) do-floorplan

place-cluster: floorplan-cluster
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_PLACE_INPUTS) -- \
		$(CLUSTER_ORFS) do-place

early-cluster: place-cluster
	cd $(CLUSTER_ROOT) && signoff run signoff/exec_cluster.toml --early $(CLUSTER_RESULTS)/3_place.odb

clean-cluster:
	rm -rf $(CLUSTER_WORK)/*/asap7/exec_cluster
