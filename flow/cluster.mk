CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

CLUSTER_WORK = $(CLUSTER_ROOT)/build/orfs
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/exec_cluster/base
CLUSTER_RULES = $(CLUSTER_WORK)/objects/asap7/exec_cluster/base/rules.tcl
CLUSTER_CONFIG = $(CLUSTER_ROOT)/flow/exec_cluster/config.mk
CLUSTER_HOOKS = $(CLUSTER_ROOT)/flow/exec_cluster
CLUSTER_KIT = $(FLOW_HOME)/platforms/asap7/lef

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
# Of the platform's weak xp cells, the HB delay cells are left free for hold repair on the spine's wide buses.
CLUSTER_WEAK = A2O1A1*xp* AOI*xp* OAI*xp* O2A1O1*xp* HAxp* MAJIxp* NAND*xp* NOR*xp* XNOR*xp* XOR*xp* INVxp*
CLUSTER_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(CLUSTER_WEAK)) SDF* ICG* DFFHQx4_ASAP7*

# ORFS stages run one after another, even under a parallel make of the project
CLUSTER_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CLUSTER_CONFIG) \
	WORK_HOME=$(CLUSTER_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE)'

# the clock tree and routing stages use more threads, mostly for the detailed router
CLUSTER_ROUTE_CORES ?= 8
CLUSTER_ORFS_ROUTE = $(subst NUM_CORES=4,NUM_CORES=$(CLUSTER_ROUTE_CORES),$(CLUSTER_ORFS))

# the partition's abstract, from its own flow
CLUSTER_PARTITION = $(CLUSTER_WORK)/results/asap7/exec_partition/base
CLUSTER_VIEWS = $(addprefix $(CLUSTER_PARTITION)/,exec_partition.lef exec_partition_slow.lib exec_partition_fast.lib)

# a stage runs again only when the contents of its inputs change
CLUSTER_STAGE = $(CLUSTER_ROOT)/flow/scripts/run_stage.sh
# The partition's LEF joins the synthesized database, and later stages take its master from there.
CLUSTER_SYNTH_INPUTS = $(CLUSTER_CONFIG) $(CLUSTER_HOOKS)/synth.mk $(CLUSTER_PARTITION)/exec_partition.lef \
	$(CLUSTER_ROOT)/rtl/exec_pkg.sv \
	$(sort $(wildcard $(CLUSTER_ROOT)/rtl/lib/*.sv $(CLUSTER_ROOT)/rtl/cluster/*.sv)) \
	$(CLUSTER_HOOKS)/exec_cluster.sdc $(CLUSTER_ROOT)/constraints/exec_cluster.func.sdc
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_RESULTS)/1_synth.inputs $(CLUSTER_RULES) $(CLUSTER_PARTITION)/exec_partition.lef \
	$(CLUSTER_ROOT)/flow/scripts/scan_replace.tcl \
	$(addprefix $(CLUSTER_HOOKS)/,floorplan.mk outline.tcl footprint.tcl pins.tcl pdn.tcl pdn_ends.tcl)
# Placement reads the partition's Liberty views as they stand, and its result is not redone when only their timing
# changes. The clock tree stage and every later one are.
CLUSTER_PLACE_INPUTS = $(CLUSTER_RESULTS)/2_floorplan.inputs $(CLUSTER_RULES) $(CLUSTER_PARTITION)/exec_partition.lef \
	$(CLUSTER_ROOT)/flow/scripts/rules.tcl $(CLUSTER_ROOT)/flow/scripts/scan_stitch.tcl \
	$(CLUSTER_ROOT)/flow/scripts/scan_enable_tree.tcl \
	$(addprefix $(CLUSTER_HOOKS)/,place.mk global_place.tcl global_place_regions.tcl bit_regions.tcl resize.tcl detail_place.tcl placed_timing.tcl)
CLUSTER_CTS_INPUTS = $(CLUSTER_RESULTS)/3_place.inputs $(CLUSTER_RULES) $(CLUSTER_VIEWS) \
	$(CLUSTER_ROOT)/flow/scripts/rules.tcl $(CLUSTER_ROOT)/flow/scripts/macro_clocks.tcl \
	$(CLUSTER_ROOT)/flow/scripts/clock_levels.tcl $(CLUSTER_ROOT)/flow/scripts/eco_procs.tcl \
	$(CLUSTER_PARTITION)/exec_partition_latency.txt \
	$(addprefix $(CLUSTER_HOOKS)/,clock_tree.mk clock_tree.tcl clock_tree_post.tcl)
CLUSTER_ROUTE_INPUTS = $(CLUSTER_RESULTS)/4_cts.inputs $(CLUSTER_RULES) $(CLUSTER_ROOT)/flow/scripts/rules.tcl \
	$(addprefix $(CLUSTER_HOOKS)/,route.mk global_route.tcl)
CLUSTER_ECO_INPUTS = $(CLUSTER_RESULTS)/5_route.inputs $(CLUSTER_RULES) $(CLUSTER_ROOT)/flow/scripts/rules.tcl \
	$(addprefix $(CLUSTER_ROOT)/flow/scripts/,eco.tcl eco_procs.tcl eco_finish.tcl eco_swaps.tcl) $(CLUSTER_HOOKS)/global_route.tcl
CLUSTER_REPAIR_INPUTS = $(CLUSTER_RESULTS)/5_4_eco.inputs $(CLUSTER_HOOKS)/route_repair.tcl $(CLUSTER_HOOKS)/global_route.tcl
CLUSTER_FINAL_INPUTS = $(CLUSTER_RESULTS)/5_5_repair.inputs $(CLUSTER_PARTITION)/6_final.gds \
	$(addprefix $(CLUSTER_HOOKS)/,layer_rc.tcl)

.PHONY: synth-cluster floorplan-cluster place-cluster early-cluster clean-cluster
.PHONY: cts-cluster grt-cluster route-cluster eco-cluster repair-cluster final-cluster

$(CLUSTER_RULES): $(CLUSTER_ROOT)/flow/rules/make_rules.tcl
	tclsh $< $@ $(CLUSTER_KIT)/asap7_tech_1x_201209.lef $(CLUSTER_KIT)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(CLUSTER_KIT)/asap7sc7p5t_28_R_1x_220121a.lef $(CLUSTER_KIT)/asap7sc7p5t_28_SL_1x_220121a.lef

$(CLUSTER_VIEWS) $(CLUSTER_PARTITION)/exec_partition_latency.txt:
	@echo "exec_cluster needs the partition's abstract: $@ (make abstract-partition)" >&2
	@false

synth-cluster: $(CLUSTER_PARTITION)/exec_partition_slow.lib
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_SYNTH_INPUTS) -- \
		$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan-cluster: synth-cluster $(CLUSTER_RULES) $(CLUSTER_PARTITION)/exec_partition.lef
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_FLOORPLAN_INPUTS) -- \
		$(CLUSTER_ORFS) do-floorplan

place-cluster: floorplan-cluster $(CLUSTER_VIEWS)
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_PLACE_INPUTS) -- \
		$(CLUSTER_ORFS) do-place

cts-cluster: place-cluster $(CLUSTER_PARTITION)/exec_partition_latency.txt
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_CTS_INPUTS) -- \
		$(CLUSTER_ORFS_ROUTE) do-cts

grt-cluster: cts-cluster
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/5_1_grt.odb $(CLUSTER_ROUTE_INPUTS) -- \
		$(CLUSTER_ORFS_ROUTE) do-5_1_grt

route-cluster: cts-cluster
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_ROUTE_INPUTS) -- \
		$(CLUSTER_ORFS_ROUTE) do-route

# The last hold, setup and slew misses are repaired on the routed database, which then stands as 5_route.odb. Its
# incremental global route stops after 10 congestion iterations, as the main one does. Threshold-voltage swaps come
# first (ECO_SWAPS_FIRST), and the round after them repairs slew to 95% of the limit: this ECO_SLEW_MARGIN replaces
# route.mk's 15, which is an input of routing and is left as it stands. At 85% the round of run L5 rebuffered 122
# nets under the limit besides the 56 over it.
eco-cluster: route-cluster
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/5_4_eco.odb $(CLUSTER_ECO_INPUTS) -- \
		$(CLUSTER_ORFS_ROUTE) ECO_CONGESTION_ITERATIONS=10 ECO_SWAPS_FIRST=1 ECO_SLEW_MARGIN=5 \
		run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# the nets of the routing violations that the standing database carries, routed again (flow/exec_cluster/route_repair.tcl)
repair-cluster: eco-cluster
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/5_5_repair.odb $(CLUSTER_REPAIR_INPUTS) -- \
		$(CLUSTER_ORFS_ROUTE) ECO_CONGESTION_ITERATIONS=10 \
		run RUN_SCRIPT=$(CLUSTER_HOOKS)/route_repair.tcl RUN_LOG_NAME_STEM=5_5_repair

final-cluster: repair-cluster
	$(CLUSTER_STAGE) $(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_FINAL_INPUTS) -- \
		$(CLUSTER_ORFS_ROUTE) do-finish do-gds

early-cluster: place-cluster
	cd $(CLUSTER_ROOT) && signoff run signoff/exec_cluster.toml --early $(CLUSTER_RESULTS)/3_place.odb

clean-cluster:
	rm -rf $(CLUSTER_WORK)/*/asap7/exec_cluster

# the feed points of the top's IR analysis, committed in signoff/, must follow the power grid
.PHONY: bumps-cluster
bumps-cluster: floorplan-cluster
	mkdir -p $(CLUSTER_ROOT)/build/flow_top
	BUMPS_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb BUMPS_OUT=$(CLUSTER_ROOT)/build/flow_top/exec_cluster.bumps.toml \
		openroad -no_splash -exit $(CLUSTER_HOOKS)/bumps.tcl
	diff $(CLUSTER_ROOT)/build/flow_top/exec_cluster.bumps.toml $(CLUSTER_ROOT)/signoff/exec_cluster.bumps.toml

# the block's own views for the GPU top, one corner a session, from the routed database
CLUSTER_VIEW = $(CLUSTER_STAGE) $(CLUSTER_RESULTS)/exec_cluster_$(1).lib \
	$(CLUSTER_RESULTS)/6_final.inputs $(CLUSTER_ROOT)/flow/scripts/abstract.tcl \
	$(CLUSTER_ROOT)/constraints/exec_cluster.func.sdc -- \
	$(CLUSTER_ORFS_ROUTE) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/scripts/abstract.tcl \
	ABSTRACT_SDC=$(CLUSTER_ROOT)/constraints/exec_cluster.func.sdc \
	RUN_LOG_NAME_STEM=abstract_$(1) ABSTRACT_CORNER=$(1) ABSTRACT_STAGE=6_final

.PHONY: abstract-cluster
abstract-cluster: final-cluster
	$(call CLUSTER_VIEW,slow)
	$(call CLUSTER_VIEW,fast)
	$(call CLUSTER_VIEW,typ)
