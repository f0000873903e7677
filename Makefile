SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: all bench bench-cluster bench-partition ci ci-function ci-flow

all: place-cluster

include flow/partition.mk
include flow/cluster.mk
include sim/sim.mk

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
	signoff run signoff/exec_cluster.toml --only lock,design,bench,mutants --out build/signoff/ci-exec_cluster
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
