SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD = $(SIM_ROOT)/build/sim

.PHONY: fourstate fourstate-bad scan-partition scan-partition-bad scan-cluster

# four-state simulation of the rtl, as written and with every if and case as a multiplexer
FOURSTATE = $(SIM_ROOT)/sim/fourstate.sh
FOURSTATE_BAD = $(SIM_ROOT)/tests/cases/fourstate_csr_ack_no_reset.patch

fourstate:
	$(FOURSTATE) rtl $(SIM_BUILD)/fourstate/rtl
	$(FOURSTATE) elaborated $(SIM_BUILD)/fourstate/elaborated

# csr_ack left without reset must be reported unknown in both forms
fourstate-bad:
	for mode in rtl elaborated; do \
		$(FOURSTATE) $$mode $(SIM_BUILD)/fourstate-bad/$$mode $(FOURSTATE_BAD); \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^fourstate: cycle .*: csr_ack is x" $(SIM_BUILD)/fourstate-bad/$$mode/fourstate.log; then \
			echo "fourstate $$mode: csr_ack without reset was not caught (exit $$status)" >&2; \
			exit 1; \
		fi; \
		echo "fourstate $$mode: failed on csr_ack without reset, as it must"; \
	done

# scan shift through every chain, from the stitched databases and their chain reports
SCAN_STAGE ?= 6_final
SCAN = $(SIM_ROOT)/sim/scan_shift.sh
SCAN_PARTITION_RESULTS = $(SIM_ROOT)/build/orfs/results/asap7/exec_partition/base
SCAN_CLUSTER_RESULTS = $(SIM_ROOT)/build/orfs/results/asap7/exec_cluster/base
SCAN_PARTITION_ODB ?= $(SCAN_PARTITION_RESULTS)/$(SCAN_STAGE).odb
SCAN_PARTITION_CHAINS ?= $(SCAN_PARTITION_RESULTS)/scan_chains.txt
SCAN_CLUSTER_ODB ?= $(SCAN_CLUSTER_RESULTS)/$(SCAN_STAGE).odb
SCAN_CLUSTER_CHAINS ?= $(SCAN_CLUSTER_RESULTS)/scan_chains.txt
SCAN_BAD = $(SIM_ROOT)/tests/cases/scan_skip_flop.tcl

scan-partition:
	$(SCAN) partition $(SIM_BUILD)/scan/partition $(SCAN_PARTITION_ODB) $(SCAN_PARTITION_CHAINS)

scan-cluster:
	$(SCAN) cluster $(SIM_BUILD)/scan/cluster $(SCAN_CLUSTER_ODB) $(SCAN_CLUSTER_CHAINS) \
		$(SCAN_PARTITION_ODB) $(SCAN_PARTITION_CHAINS)

# chain 7 with one flop bypassed must be the one chain that fails
scan-partition-bad:
	$(SCAN) partition $(SIM_BUILD)/scan/partition-bad $(SCAN_PARTITION_ODB) $(SCAN_PARTITION_CHAINS) $(SCAN_BAD); \
	status=$$?; \
	log=$(SIM_BUILD)/scan/partition-bad/scan.log; \
	if [ $$status -ne 1 ] || ! grep -q "^scan: 7 .* MISMATCH" $$log || ! grep -q "^scan: FAIL, 1 of 24 chains" $$log; then \
		echo "scan partition: the bypassed flop of chain 7 was not caught (exit $$status)" >&2; \
		exit 1; \
	fi; \
	echo "scan partition: failed on chain 7 alone, as it must"
