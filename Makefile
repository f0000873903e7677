SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: all bench bench-partition bench-cluster ci

all: bench

include flow/partition.mk
include flow/cluster.mk

# rtl checks of both levels; each signoff run gets its own folder
bench: bench-cluster bench-partition

bench-cluster:
	signoff run signoff/exec_cluster.toml --only lock,design,bench --out build/signoff/bench-exec_cluster

bench-partition:
	signoff run signoff/exec_partition.toml --only lock,design,bench --out build/signoff/bench-exec_partition
