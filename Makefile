# Yaupon-CPA build: RTL checks, both levels through the flow, sign-off

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all ci ci-function ci-flow model cases

all: yaupon_cpa-place

include flow/pe_cluster.mk
include flow/yaupon_cpa.mk

# reference model and cases
cases:
	python3 tests/gen_cases.py

model:
	$(MAKE) -C model/murphi all

# landing check
# The function checks and the flow run side by side; each signoff run has its own folder.
ci:
	python3 tests/test_model.py
	python3 tests/gen_cases.py --check
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/pe_cluster.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pe_cluster
	signoff run signoff/yaupon_cpa.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/yaupon_cpa

ci-flow: pe_cluster-place yaupon_cpa-synth
	signoff run signoff/pe_cluster.toml --early $(BUILD)/pe_cluster/5_place.odb --out $(BUILD)/ci/pe_cluster.early
	signoff run signoff/yaupon_cpa.toml --early $(BUILD)/yaupon_cpa/1_synth.v --out $(BUILD)/ci/yaupon_cpa.early
