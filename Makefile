SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: all bench bench-cluster bench-partition ci ci-function ci-flow signoff views

all: place-cluster

include flow/partition.mk
include flow/cluster.mk
include sim/sim.mk
include flow/checks.mk

# rtl checks of both levels; each signoff run gets its own folder
bench: bench-cluster bench-partition

bench-cluster:
	signoff run signoff/exec_cluster.toml --only lock,design,bench --out build/signoff/bench-exec_cluster

bench-partition:
	signoff run signoff/exec_partition.toml --only lock,design,bench --out build/signoff/bench-exec_partition

# continuous integration: the rtl checks beside the flow through the partition's global placement
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@echo "ci: 2 passed, 0 failed"

ci-function:
	signoff run signoff/exec_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-exec_cluster
	signoff run signoff/exec_partition.toml --only lock,design,bench --out build/signoff/ci-exec_partition
	$(MAKE) --no-print-directory fourstate fourstate-bad

ci-flow: gplace-partition
	$(PARTITION_CHECK) RUN_LOG_NAME_STEM=check_partition_ci CHECK_STAGE=3_3_place_gp
	if $(PARTITION_CHECK) RUN_LOG_NAME_STEM=check_partition_ci_bad CHECK_STAGE=3_3_place_gp \
		CHECK_DAMAGE=$(ROOT)/tests/cases/exec_partition_bad_floorplan.tcl; then \
		echo "check_partition passed a bad floorplan" >&2; exit 1; \
	else \
		echo "check_partition failed the bad floorplan, as it must"; \
	fi
	signoff run signoff/exec_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early-exec_partition
	$(MAKE) --no-print-directory abstract-partition ABSTRACT_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory synth-cluster
	signoff run signoff/exec_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-exec_cluster

# Sign-off from a clean checkout: both levels to GDS with their views, the signoff command at each level, and the
# project's own scripts. Every step runs, and the last line names those that failed.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS = fourstate fourstate-bad scan-partition scan-partition-bad scan-cluster \
	flat-timing flat-timing-bad clock-flat clock-flat-bad vt-share vt-share-bad \
	rule-check rule-check-bad top-floorplan top-floorplan-bad bumps-cluster check-partition check-partition-bad

signoff:
	$(MAKE) --no-print-directory final-partition abstract-partition
	$(MAKE) --no-print-directory views
	failed=""; \
	signoff run signoff/exec_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed exec_partition"; \
	signoff run signoff/exec_cluster.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed exec_cluster"; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"

# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
VIEWS = build/views
views: abstract-partition abstract-cluster
	mkdir -p $(VIEWS)/exec_partition $(VIEWS)/exec_cluster
	cp $(PARTITION_RESULTS)/6_final.gds $(VIEWS)/exec_partition/exec_partition.gds
	cp $(PARTITION_RESULTS)/exec_partition.lef $(PARTITION_RESULTS)/exec_partition_{slow,fast,typ}.lib $(VIEWS)/exec_partition/
	cp $(PARTITION_RESULTS)/6_final.v $(VIEWS)/exec_partition/exec_partition.v
	cp $(PARTITION_RESULTS)/6_final.spef $(VIEWS)/exec_partition/exec_partition.spef
	cp constraints/exec_partition.func.sdc constraints/exec_partition.shift.sdc $(VIEWS)/exec_partition/
	cp $(CLUSTER_RESULTS)/6_final.gds $(VIEWS)/exec_cluster/exec_cluster.gds
	cp $(CLUSTER_RESULTS)/exec_cluster.lef $(CLUSTER_RESULTS)/exec_cluster_{slow,fast,typ}.lib $(VIEWS)/exec_cluster/
	cp $(CLUSTER_RESULTS)/6_final.v $(VIEWS)/exec_cluster/exec_cluster.v
	cp $(CLUSTER_RESULTS)/6_final.spef $(VIEWS)/exec_cluster/exec_cluster.spef
	cp constraints/exec_cluster.func.sdc constraints/exec_cluster.shift.sdc $(VIEWS)/exec_cluster/
	cp $(PARTITION_RULES) $(VIEWS)/manufacturability_rules.tcl
