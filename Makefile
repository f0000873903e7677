SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: all bench bench-cluster bench-partition ci ci-function ci-cluster ci-partition ci-flow signoff views inside inside-bad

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

# Continuous integration: the top's rtl checks, the partition's with the simulations of our own, and the flow
# through the partition's global placement, side by side at fixed core counts.
ci:
	$(MAKE) --no-print-directory -j3 ci-cluster ci-partition ci-flow
	@echo "ci: 3 passed, 0 failed"

ci-function: ci-cluster ci-partition

ci-cluster:
	signoff run signoff/exec_cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci-exec_cluster

ci-partition:
	signoff run signoff/exec_partition.toml -j 3 --only lock,design,bench --out build/signoff/ci-exec_partition
	$(MAKE) --no-print-directory fourstate fourstate-bad inside inside-bad

# checks bound inside the block, outside the sign-off bench: the nine-cycle rule over the bench's runs, and the
# full staging memory of review case R4; each also runs on a patched copy of the RTL, where it must fail
INSIDE = tb/inside/run.sh
inside:
	$(INSIDE) nine build/sim/inside/nine
	$(INSIDE) staging build/sim/inside/staging

inside-bad:
	for check in nine:nine_cycle_late_pick staging:staging_drain_first; do \
		status=0; $(INSIDE) $${check%%:*} build/sim/inside/$${check%%:*}-bad tests/cases/$${check##*:}.patch || status=$$?; \
		if [ $$status -ne 1 ]; then echo "inside $${check%%:*} ended with status $$status on the patched RTL, 1 expected" >&2; exit 1; fi; \
		echo "inside $${check%%:*} failed the patched RTL, as it must"; \
	done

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
# project's own scripts. Every step runs, and the last line names those that failed. The partition's sign-off runs
# beside the top's flow, at core counts that fill the machine without sharing a core.
SIGNOFF_CORES ?= 6
SIGNOFF_TOP_CORES ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(ROOT)/build/signoff/failed
OWN_CHECKS = fourstate fourstate-bad inside inside-bad scan-partition scan-partition-bad scan-cluster \
	flat-timing flat-timing-bad clock-flat clock-flat-bad vt-share vt-share-bad \
	rule-check rule-check-bad lef-tracks-bad scan-ports scan-ports-bad top-floorplan top-floorplan-bad bumps-cluster check-partition check-partition-bad

.PHONY: signoff-exec_partition signoff-exec_cluster

signoff:
	$(MAKE) --no-print-directory final-partition abstract-partition
	mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory -k -j2 views signoff-exec_partition || echo views >> $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory signoff-exec_cluster
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@failed=$$(sort -u $(SIGNOFF_FAILED) | tr '\n' ' '); \
	echo "signoff: failed: $${failed:-none}"; \
	test -z "$$failed"

signoff-exec_partition:
	signoff run signoff/exec_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || echo exec_partition >> $(SIGNOFF_FAILED)

signoff-exec_cluster:
	signoff run signoff/exec_cluster.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) || echo exec_cluster >> $(SIGNOFF_FAILED)

# hand-off views of both levels from their final databases, with each level's rule script and rule check
VIEWS = $(ROOT)/build/views

# The rule check runs again on the databases of the views. A failed rule is recorded in the manifest and does not
# stop the views, because make signoff judges the rule check itself. A check that cannot run leaves no verdict, and
# that stops them. A reserved M7 track obstructed in the top's abstract stops them too.
views: abstract-partition abstract-cluster
	@test "$(ABSTRACT_STAGE)" = 6_final || { echo "views: ABSTRACT_STAGE is $(ABSTRACT_STAGE), not 6_final" >&2; exit 1; }
	rm -f $(CHECK_OUT)/rule_check_partition.log $(CHECK_OUT)/rule_check_top.log
	-$(MAKE) --no-print-directory rule-check CHECK_PARTITION_ODB=$(PARTITION_RESULTS)/6_final.odb \
		CHECK_TOP_ODB=$(CLUSTER_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory lef-tracks CHECK_TOP_ODB=$(CLUSTER_RESULTS)/6_final.odb \
		CHECK_TOP_LEF=$(CLUSTER_RESULTS)/exec_cluster.lef
	$(ROOT)/flow/scripts/views.sh $(VIEWS) $(CHECK_RULES) \
		exec_partition $(PARTITION_RESULTS) $(PARTITION_RULES) $(CHECK_OUT)/rule_check_partition.log \
		exec_cluster $(CLUSTER_RESULTS) $(CLUSTER_RULES) $(CHECK_OUT)/rule_check_top.log
