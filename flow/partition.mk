PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

PARTITION_WORK = $(PARTITION_ROOT)/build/orfs
PARTITION_RESULTS = $(PARTITION_WORK)/results/asap7/exec_partition/base
PARTITION_SCRATCH = $(PARTITION_ROOT)/build/flow_part
PARTITION_RULES = $(PARTITION_SCRATCH)/rules/asap7_rules.tcl
PARTITION_CONFIG = $(PARTITION_ROOT)/flow/exec_partition/config.mk
PARTITION_KIT = $(FLOW_HOME)/platforms/asap7/lef

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
# Synthesis maps to LVT alone; RVT and SLVT are left to repair.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PARTITION_SYNTH_DONT_USE = $(PARTITION_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# ORFS stages run one after another, even under a parallel make of the project
PARTITION_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PARTITION_CONFIG) \
	WORK_HOME=$(PARTITION_WORK) \
	NUM_CORES=8
PARTITION_ORFS = $(PARTITION_MAKE) DONT_USE_CELLS='$(PARTITION_DONT_USE)'

# a stage runs again only when the contents of its inputs change
PARTITION_STAGE = $(PARTITION_ROOT)/flow/scripts/run_stage.sh
PARTITION_HOOKS = $(PARTITION_ROOT)/flow/scripts/scan_replace.tcl $(PARTITION_ROOT)/flow/scripts/rules.tcl
PARTITION_SYNTH_INPUTS = $(PARTITION_CONFIG) $(PARTITION_ROOT)/flow/exec_partition/synth.mk \
	$(PARTITION_ROOT)/rtl/exec_pkg.sv \
	$(sort $(wildcard $(PARTITION_ROOT)/rtl/lib/*.sv $(PARTITION_ROOT)/rtl/partition/*.sv)) \
	$(wildcard $(PARTITION_ROOT)/constraints/exec_partition.*.sdc)
PARTITION_FLOORPLAN_INPUTS = $(PARTITION_RESULTS)/1_synth.inputs $(PARTITION_HOOKS) $(PARTITION_RULES) \
	$(addprefix $(PARTITION_ROOT)/flow/exec_partition/,floorplan.mk pins.tcl macros.tcl floorplan.tcl pdn.tcl power_check.tcl)
PARTITION_PLACE_INPUTS = $(PARTITION_RESULTS)/2_floorplan.inputs $(PARTITION_HOOKS) $(PARTITION_RULES) \
	$(PARTITION_ROOT)/flow/scripts/scan_stitch.tcl $(PARTITION_ROOT)/flow/scripts/scan_enable_tree.tcl \
	$(addprefix $(PARTITION_ROOT)/flow/exec_partition/,place.mk global_place.tcl resize.tcl detail_place.tcl)
PARTITION_CTS_INPUTS = $(PARTITION_RESULTS)/3_place.inputs $(PARTITION_HOOKS) $(PARTITION_RULES) \
	$(PARTITION_ROOT)/flow/scripts/macro_clocks.tcl $(PARTITION_ROOT)/flow/scripts/clock_levels.tcl \
	$(PARTITION_ROOT)/constraints/exec_partition.flow.sdc \
	$(addprefix $(PARTITION_ROOT)/flow/exec_partition/,clock_tree.mk clock_tree.tcl clock_tree_post.tcl)
PARTITION_ROUTE_INPUTS = $(PARTITION_RESULTS)/4_cts.inputs $(PARTITION_HOOKS) $(PARTITION_RULES) \
	$(PARTITION_ROOT)/flow/exec_partition/route.mk
PARTITION_ECO_INPUTS = $(PARTITION_RESULTS)/5_route.inputs $(PARTITION_HOOKS) $(PARTITION_RULES) \
	$(addprefix $(PARTITION_ROOT)/flow/scripts/,eco.tcl eco_procs.tcl eco_finish.tcl eco_swaps.tcl)
PARTITION_FINAL_INPUTS = $(PARTITION_RESULTS)/5_4_eco.inputs

PARTITION_CHECK = $(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_ROOT)/flow/checks/check_partition.tcl

.PHONY: rules-partition synth-partition floorplan-partition gplace-partition place-partition abstract-partition
.PHONY: cts-partition grt-partition route-partition eco-partition final-partition
.PHONY: check-partition check-partition-bad early-partition

rules-partition:
	tclsh $(PARTITION_ROOT)/flow/rules/make_rules.tcl $(PARTITION_RULES) $(PARTITION_KIT)/asap7_tech_1x_201209.lef \
		$(PARTITION_KIT)/asap7sc7p5t_28_L_1x_220121a.lef $(PARTITION_KIT)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PARTITION_KIT)/asap7sc7p5t_28_SL_1x_220121a.lef

synth-partition:
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/1_synth.odb $(PARTITION_SYNTH_INPUTS) -- \
		$(PARTITION_MAKE) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

floorplan-partition: synth-partition rules-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/2_floorplan.odb $(PARTITION_FLOORPLAN_INPUTS) -- \
		$(PARTITION_ORFS) do-floorplan

place-partition: floorplan-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/3_place.odb $(PARTITION_PLACE_INPUTS) -- \
		$(PARTITION_ORFS) do-place

cts-partition: place-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/4_cts.odb $(PARTITION_CTS_INPUTS) -- \
		$(PARTITION_ORFS) do-cts

# global route alone, to judge a change before detailed routing
grt-partition: cts-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/5_1_grt.odb $(PARTITION_ROUTE_INPUTS) -- \
		$(PARTITION_ORFS) do-5_1_grt

route-partition: cts-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/5_route.odb $(PARTITION_ROUTE_INPUTS) -- \
		$(PARTITION_ORFS) do-route

# the last hold, setup and slew misses are repaired on the routed database, which then stands as 5_route.odb
eco-partition: route-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/5_4_eco.odb $(PARTITION_ECO_INPUTS) -- \
		$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

final-partition: eco-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/6_final.gds $(PARTITION_FINAL_INPUTS) -- \
		$(PARTITION_ORFS) do-finish do-gds

# global placement alone, for CI
gplace-partition: floorplan-partition
	$(PARTITION_STAGE) $(PARTITION_RESULTS)/3_3_place_gp.odb $(PARTITION_PLACE_INPUTS) -- \
		$(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# views for the top level, one corner a session, from the routed database or from ABSTRACT_STAGE
ABSTRACT_STAGE ?= 6_final
PARTITION_ABSTRACT_FROM = $(if $(filter 6_final,$(ABSTRACT_STAGE)),final-partition,$(if $(filter 3_place,$(ABSTRACT_STAGE)),place-partition,gplace-partition))
PARTITION_VIEW = $(PARTITION_STAGE) $(PARTITION_RESULTS)/exec_partition_$(1).lib \
	$(PARTITION_RESULTS)/$(ABSTRACT_STAGE).inputs $(PARTITION_ROOT)/flow/scripts/abstract.tcl \
	$(PARTITION_ROOT)/constraints/exec_partition.func.sdc -- \
	$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_ROOT)/flow/scripts/abstract.tcl \
	ABSTRACT_SDC=$(PARTITION_ROOT)/constraints/exec_partition.func.sdc \
	RUN_LOG_NAME_STEM=abstract_$(1) ABSTRACT_CORNER=$(1) ABSTRACT_STAGE=$(ABSTRACT_STAGE)

abstract-partition: $(PARTITION_ABSTRACT_FROM)
	$(call PARTITION_VIEW,slow)
	$(call PARTITION_VIEW,fast)
	$(call PARTITION_VIEW,typ)

check-partition: place-partition
	$(PARTITION_CHECK) RUN_LOG_NAME_STEM=check_partition

# a database with one pin moved south, one bank turned and M7 allowed must fail the check
check-partition-bad: place-partition
	if $(PARTITION_CHECK) RUN_LOG_NAME_STEM=check_partition_bad \
		CHECK_DAMAGE=$(PARTITION_ROOT)/tests/cases/exec_partition_bad_floorplan.tcl; then \
		echo "check_partition passed a bad floorplan" >&2; exit 1; \
	else \
		echo "check_partition failed the bad floorplan, as it must"; \
	fi

early-partition: place-partition
	cd $(PARTITION_ROOT) && signoff run signoff/exec_partition.toml --early $(PARTITION_RESULTS)/3_place.odb \
		--out build/flow_part/early
