# Release 1.6: CLRERR bit select, a metal-only fix on the release 1.5 top

CLRERR_BUILD ?= $(YAUPON_ROOT)/build/yaupon_cpa_clrerr_select
CLRERR_SRC = $(CLRERR_BUILD)/src
CLRERR_SOURCE_PATCH = $(YAUPON_ROOT)/eco/clrerr_select_source.patch
CLRERR_METAL_PATCH = $(YAUPON_ROOT)/eco/clrerr_select.patch
CLRERR_SIGNOFF ?= $(YAUPON_ROOT)/build/signoff/yaupon_cpa_clrerr_select
CLRERR_THREADS ?= $(THREADS)

.PHONY: clrerr-select clrerr-select-src clrerr-select-synth clrerr-select-eco clrerr-select-signoff \
	clrerr-select-masks clrerr-select-bench clrerr-select-faults

clrerr-select: clrerr-select-synth clrerr-select-eco

# patched copy
# The committed sources with the fix's RTL, model and bench patch applied, and the cases made
# again by the patched model. The copy is made afresh when the patch or any committed file changes.
clrerr_copied = $(shell cd $(YAUPON_ROOT) && find . -path ./build -prune -o -path ./.git -prune -o -type f -print | sort)

clrerr-select-src: $(CLRERR_SRC)/.patched

$(CLRERR_BUILD)/hash/src.sha: yaupon_cpa-inputs
	$(call yaupon_hash,$(addprefix $(YAUPON_ROOT)/,$(clrerr_copied)))

$(CLRERR_SRC)/.patched: $(CLRERR_BUILD)/hash/src.sha
	rm -rf $(CLRERR_SRC)
	mkdir -p $(CLRERR_SRC)
	cd $(YAUPON_ROOT) && tar -c --exclude=./build --exclude=./.git . | tar -x -C $(CLRERR_SRC)
	patch -p1 -d $(CLRERR_SRC) --no-backup-if-mismatch < $(CLRERR_SOURCE_PATCH)
	cd $(CLRERR_SRC) && python3 tests/test_model.py && python3 tests/gen_cases.py
	touch $@

# synthesis
# The copy's own top flow, with the release's partition views, so that every setting is the top's.
# Its stage hashes redo it only when the patched sources change.
clrerr-select-synth: clrerr-select-src
	$(MAKE) --no-print-directory -C $(CLRERR_SRC) yaupon_cpa-synth YAUPON_BUILD=$(CLRERR_BUILD)/synth \
		PE_CLUSTER_VIEWS=$(abspath $(PE_CLUSTER_VIEWS)) PE_CLUSTER_ABSTRACT= YAUPON_THREADS=$(YAUPON_THREADS)

# metal-only patch on the release's routed top
clrerr-select-eco:
	$(MAKE) --no-print-directory yaupon_cpa-metal-eco METAL_ECO_PATCH=$(CLRERR_METAL_PATCH) \
		METAL_ECO_BUILD=$(CLRERR_BUILD)/eco

clrerr-select-signoff:
	signoff run signoff/yaupon_cpa_clrerr_select.toml -j $(CLRERR_THREADS) --out $(CLRERR_SIGNOFF)

# The fixed GDS against the release's, layer by layer
clrerr-select-masks:
	$(PYTHON_EXE) scripts/mask_diff.py --base build/yaupon_cpa/final.gds --changed $(CLRERR_BUILD)/eco/final.gds \
		--top yaupon_cpa | tee $(CLRERR_BUILD)/mask_list.txt; test $${PIPESTATUS[0]} -eq 0

# The fix's function on the patched RTL, as CI runs it: the top bench with the patched cases, and
# the error-register bench, which sign-off runs under coverage
clrerr-select-bench: clrerr-select-src
	signoff run signoff/yaupon_cpa_clrerr_select.toml --only lock,design,bench,coverage --out $(BUILD)/ci/yaupon_cpa_clrerr_select

# The fix's own checks must fail on a fixed top that is wrong on purpose: a spare output in use
# outside the patch, a used spare wired otherwise than the patch, a GDS with shapes added on poly
# and met5, and release 1.5's own top netlist under the error-register bench.
clrerr_faults = $(CLRERR_BUILD)/faults
clrerr_layout = openroad -python -no_splash scripts/check_floorplan.py --level top
clrerr-select-faults: $(CHECK_PARTITION_NETLIST)
	rm -rf $(clrerr_faults)
	mkdir -p $(clrerr_faults)
	for fault in eco_spare_output eco_spare_rewired; do \
		DB=$(CLRERR_BUILD)/eco/final.odb FAULT_DIR=$(clrerr_faults) openroad -no_splash -exit tests/faults/$$fault.tcl \
			> $(clrerr_faults)/$$fault.build.log 2>&1 || exit 1; \
		status=0; $(clrerr_layout) $(clrerr_faults)/$$fault.odb --partition-odb $(CHECK_PARTITION_ODB) \
			--eco-patch $(CLRERR_METAL_PATCH) > $(clrerr_faults)/$$fault.log 2>&1 || status=$$?; \
		test $$status -eq 1 || { echo "$$fault: layout check exited $$status, not 1"; exit 1; }; \
		grep "^FAIL" $(clrerr_faults)/$$fault.log; \
	done
	$(PYTHON_EXE) tests/faults/eco_mask_layers.py $(CLRERR_BUILD)/eco/final.gds $(clrerr_faults)
	status=0; $(PYTHON_EXE) scripts/mask_diff.py --base $(CLRERR_BUILD)/eco/final.gds \
		--changed $(clrerr_faults)/eco_mask_layers.gds --top yaupon_cpa > $(clrerr_faults)/eco_mask_layers.log 2>&1 \
		|| status=$$?; test $$status -eq 1 || { echo "eco_mask_layers: mask list exited $$status, not 1"; exit 1; }
	grep -q "poly 66/20" $(clrerr_faults)/eco_mask_layers.log && grep -q "met5 72/20" $(clrerr_faults)/eco_mask_layers.log
	tail -1 $(clrerr_faults)/eco_mask_layers.log
	env EXPORT_ODB=build/yaupon_cpa/final.odb EXPORT_NETLIST=$(clrerr_faults)/release_top.v $(check_openroad) \
		scripts/level_export.tcl > $(clrerr_faults)/release_top.log 2>&1
	status=0; tests/gates/error_bench.sh $(CHECK_ERROR_BENCH) $(clrerr_faults)/release_top.v $(CHECK_PARTITION_NETLIST) \
		$(clrerr_faults)/error_bench_release > $(clrerr_faults)/error_bench_release.log 2>&1 || status=$$?; \
		test $$status -eq 1 || { echo "error bench on release 1.5's netlist: exited $$status, not 1"; exit 1; }
	grep -c "^ERROR BENCH FAIL" $(clrerr_faults)/error_bench_release.log
	@echo "clrerr-select-faults: PASS"
