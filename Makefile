# Yaupon-CPA build: RTL checks, both levels through the flow, sign-off

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export THREADS

.PHONY: all ci ci-function ci-flow ci-faults model cases signoff signoff-checks check-layouts

all: yaupon_cpa-place

include flow/pe_cluster.mk
include flow/yaupon_cpa.mk
include flow/metal_eco.mk
include checks.mk
include flow/handoff.mk
include flow/measure.mk
include tests/formal/formal.mk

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
	$(MAKE) check-reset-x
	$(MAKE) formal-schedule formal-schedule-fault formal-schedule-cover formal-schedule-cover-fault
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/pe_cluster.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pe_cluster
	signoff run signoff/yaupon_cpa.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/yaupon_cpa
	$(MAKE) check-bench-rtl

# The flow runs one stage at a time: ORFS's own make must not share the job slots.
ci-flow:
	$(MAKE) -j1 pe_cluster-place pe_cluster-spares pe_cluster-abstract yaupon_cpa-synth
	signoff run signoff/pe_cluster.toml --early $(BUILD)/pe_cluster/5_spares.odb --out $(BUILD)/ci/pe_cluster.early
	signoff run signoff/yaupon_cpa.toml --early $(BUILD)/yaupon_cpa/1_synth.v --out $(BUILD)/ci/yaupon_cpa.early
	openroad -python -no_splash scripts/check_floorplan.py --level partition $(BUILD)/pe_cluster/5_spares.odb
	DB=$(BUILD)/pe_cluster/5_spares.odb openroad -no_splash -exit scripts/check_supply.tcl
	$(MAKE) ci-faults

# The project's own checks must fail on a database that is wrong on purpose.
ci-faults:
	mkdir -p $(BUILD)/ci
	DB=$(BUILD)/pe_cluster/5_spares.odb BAD_DB=$(BUILD)/ci/bad_place.odb openroad -no_splash -exit tests/faults/bad_partition.tcl
	status=0; openroad -python -no_splash scripts/check_floorplan.py --level partition $(BUILD)/ci/bad_place.odb \
		--synth $(BUILD)/pe_cluster/1_synth.odb || status=$$?; test $$status -eq 1
	status=0; DB=$(BUILD)/ci/bad_place.odb openroad -no_splash -exit scripts/check_supply.tcl || status=$$?; \
		test $$status -eq 1
	DB=$(BUILD)/pe_cluster/5_spares.odb BAD_DB=$(BUILD)/ci/bad_spares.odb openroad -no_splash -exit tests/faults/bad_spares.tcl
	openroad -python -no_splash scripts/check_floorplan.py --level partition $(BUILD)/ci/bad_spares.odb \
		--synth $(BUILD)/pe_cluster/1_synth.odb | tee $(BUILD)/ci/bad_spares.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL: 1 spare outputs are connected" $(BUILD)/ci/bad_spares.log
	grep -q "^FAIL: spare reach" $(BUILD)/ci/bad_spares.log

# full sign-off
# Both levels are built to GDS with their views, each is judged whole by signoff,
# the partition first because the top's levels check reads its verdict, then the
# project's own checks run one at a time on the final databases and the hand-off
# set is written and read back. Every step runs even when an earlier one fails,
# and writes its exit status to STEP.status in a folder that is emptied first.
# The summary then prints the sign-off verdicts, every sign-off check that did not
# pass and each project step, with a failure on the pending list shown as open.
# The target fails if any row does not pass, open rows included. The thread count
# is pinned, since the flow's results depend on it.
SIGNOFF_THREADS ?= 8
signoff_steps = pe_cluster-skew check-layouts check-flat-timing check-sram-paths check-test-ports check-pop-pair \
	check-tap-latency check-scan check-scan-capture check-reset-x check-bist-gates check-bench-gates

# The steps run from a script, which calls make itself. A recipe line that names the make
# variable runs even under make -n, and the flow's own recursion would then rewrite its logs.
signoff:
	rm -rf $(CHECKS_BUILD)/status
	mkdir -p $(CHECKS_BUILD)/status
	bash scripts/signoff_steps.sh $(CHECKS_BUILD)/status $(SIGNOFF_THREADS) $(signoff_steps)

signoff-checks: pe_cluster-skew check-layouts check-flat-timing check-sram-paths check-test-ports check-pop-pair check-tap-latency check-scan check-scan-capture check-reset-x check-bist-gates check-bench-gates

# floorplan and scan targets on the final layouts
check-layouts:
	openroad -python -no_splash scripts/check_floorplan.py --level partition $(CHECK_PARTITION_ODB)
	openroad -python -no_splash scripts/check_floorplan.py --level top $(CHECK_TOP_ODB) --partition-odb $(CHECK_PARTITION_ODB) \
		$(if $(CHECK_ECO_PATCH),--eco-patch $(CHECK_ECO_PATCH))
	DB=$(CHECK_PARTITION_ODB) openroad -no_splash -exit scripts/check_supply.tcl
	DB=$(CHECK_TOP_ODB) openroad -no_splash -exit scripts/check_supply.tcl
