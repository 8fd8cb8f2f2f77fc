# Project checks beside sign-off, one target each

CHECKS_BUILD ?= build/checks
CHECK_TIMEOUT ?= 1800

# inputs
# The defaults are the final databases and sign-off's parasitics. Before
# routing, the databases can be the placed ones, with both SPEF variables
# empty (parasitics estimated from placement) and CHECK_PROPAGATED=0.
CHECK_PARTITION_ODB ?= build/pe_cluster/final.odb
CHECK_TOP_ODB ?= build/yaupon_cpa/final.odb
CHECK_PARTITION_SPEF ?= build/signoff/pe_cluster/parasitics/%PVT%.spef
CHECK_TOP_SPEF ?= build/signoff/yaupon_cpa/parasitics/%PVT%.spef
CHECK_PROPAGATED ?= 1
CHECK_PARTITION_VIEWS ?= build/pe_cluster
CHECK_KIT ?= build/yaupon_cpa/kit
CHECK_RTL ?= rtl
# A top changed by a metal-only fix names its patch, whose spares the layout check then allows.
CHECK_ECO_PATCH ?=
CHECK_PARTITION_NETLIST ?= $(CHECKS_BUILD)/netlists/pe_cluster.v
CHECK_TOP_NETLIST ?= $(CHECKS_BUILD)/netlists/yaupon_cpa.v
CHECK_BIST_PARTITION_NETLIST ?= $(CHECK_PARTITION_NETLIST)
CHECK_BIST_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)

# limits
CHECK_SETUP_LIMIT ?= 0.0
CHECK_HOLD_LIMIT ?= 0.0
CHECK_FLAT_TOLERANCE ?= 0.05
CHECK_FLAT_SKEW_LIMIT ?= 0.25
CHECK_SRAM_LIMIT ?= 1.0

check_sram_lib = $(CHECK_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
check_openroad = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit
check_sta = timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 1 -exit

.PHONY: check-flat-timing check-sram-paths check-scan check-reset-x check-bist-gates check-netlists check-force

check-force:

# netlists
# Written afresh on every run, since the variables may name other databases than the last run's.
check-netlists: $(CHECKS_BUILD)/netlists/pe_cluster.v $(CHECKS_BUILD)/netlists/yaupon_cpa.v

$(CHECKS_BUILD)/netlists/pe_cluster.v: check-force
	@mkdir -p $(@D)
	env EXPORT_ODB=$(CHECK_PARTITION_ODB) EXPORT_NETLIST=$@ $(check_openroad) scripts/level_export.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; rm -f $@; exit 1; }

$(CHECKS_BUILD)/netlists/yaupon_cpa.v: check-force
	@mkdir -p $(@D)
	env EXPORT_ODB=$(CHECK_TOP_ODB) EXPORT_NETLIST=$@ $(check_openroad) scripts/level_export.tcl > $@.log 2>&1 \
		|| { tail -5 $@.log; rm -f $@; exit 1; }

# flat timing
# Each level alone gives its own figures in every mode, from the SPEF given or
# from parasitics estimated on its placement, which its first mode also writes
# for the flat run. The flat run takes one session for each mode and corner,
# each with its own log, and the target judges them together.
check_flat = $(CHECKS_BUILD)/flat
check_top_modes = func scan bist
check_partition_modes = func scan
check_flat_runs = $(foreach mode,$(check_top_modes),$(foreach corner,slow fast,$(check_flat)/$(mode)_$(corner).log))
check_figures = $(foreach mode,$(check_top_modes),$(check_flat)/yaupon_cpa_$(mode).fig) \
	$(foreach mode,$(check_partition_modes),$(check_flat)/pe_cluster_$(mode).fig)
check_estimated = $(if $(CHECK_TOP_SPEF)$(CHECK_PARTITION_SPEF),,1)
check_top_spef = $(if $(check_estimated),$(check_flat)/yaupon_cpa_%CORNER%.spef,$(CHECK_TOP_SPEF))
check_partition_spef = $(if $(check_estimated),$(check_flat)/pe_cluster_%CORNER%.spef,$(CHECK_PARTITION_SPEF))

# $(1) design, $(2) database, $(3) modes, $(4) its SPEF, $(5) and $(6) its macros' slow and fast Liberty
define check_level
	@mkdir -p $(check_flat)
	@rm -f $(check_flat)/$(1)_*.fig $@
	for mode in $(3); do \
		spef_out=; [ -n "$(check_estimated)" ] && [ $$mode = $(firstword $(3)) ] && spef_out=$(check_flat)/$(1); \
		env EXPORT_ODB=$(2) EXPORT_MODE=$$mode EXPORT_SDC=constraints/$(1)_$$mode.sdc \
			EXPORT_FIGURES=$(check_flat)/$(1)_$$mode.fig EXPORT_SPEF="$(if $(check_estimated),,$(4))" \
			EXPORT_SPEF_OUT=$$spef_out EXPORT_LIBS_SLOW="$(5)" EXPORT_LIBS_FAST="$(6)" EXPORT_PROPAGATED=$(CHECK_PROPAGATED) \
			$(check_openroad) scripts/level_export.tcl > $(check_flat)/$(1)_$$mode.log 2>&1 \
			|| { tail -5 $(check_flat)/$(1)_$$mode.log; exit 1; }; \
	done
	@touch $@
endef

$(check_flat)/pe_cluster.done: check-force
	$(call check_level,pe_cluster,$(CHECK_PARTITION_ODB),$(check_partition_modes),$(CHECK_PARTITION_SPEF),,)

$(check_flat)/yaupon_cpa.done: check-force
	$(call check_level,yaupon_cpa,$(CHECK_TOP_ODB),$(check_top_modes),$(CHECK_TOP_SPEF),\
		$(check_sram_lib) $(CHECK_PARTITION_VIEWS)/pe_cluster_slow.lib,$(check_sram_lib) $(CHECK_PARTITION_VIEWS)/pe_cluster_fast.lib)

# A failed session leaves its verdict in its log for the target to judge.
# Each session also writes a .boundary file for the run record. It holds a
# line for each interface group of the partition with the worst slack of the
# session's check through the group's pins on any copy and the pin that path
# crosses (held or untimed where none crosses), and it ends with a count.
# A slow session also writes each clock pin's arrival with its clock cells to
# a .arrivals file, which scripts/clock_groups.py sums up by group.
# With SPEF and a propagated clock, a session first runs a short one of its own
# that reads the SDC without the SPEF, for the port reference picked there.
# The partition has no BIST mode, and BIST holds scan_en and test_mode low, so there it is in its functional mode.
$(check_flat)/%.log: $(check_flat)/pe_cluster.done $(check_flat)/yaupon_cpa.done $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	-env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
		FLAT_PARTITION_MODE=$(if $(filter bist_%,$*),func,$(word 1,$(subst _, ,$*))) \
		FLAT_SDC=constraints/yaupon_cpa_$(word 1,$(subst _, ,$*)).sdc FLAT_SRAM_LIB=$(check_sram_lib) \
		FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
		FLAT_PARTITION_SPEF=$(check_partition_spef) FLAT_TOP_SPEF=$(check_top_spef) FLAT_PROPAGATED=$(CHECK_PROPAGATED) \
		FLAT_FIGURES="$(check_figures)" FLAT_SETUP_LIMIT=$(CHECK_SETUP_LIMIT) FLAT_HOLD_LIMIT=$(CHECK_HOLD_LIMIT) \
		FLAT_TOLERANCE=$(CHECK_FLAT_TOLERANCE) FLAT_SKEW_LIMIT=$(CHECK_FLAT_SKEW_LIMIT) FLAT_REPORT=$(check_flat)/$*.rpt \
		FLAT_BOUNDARY=$(check_flat)/$*.boundary FLAT_ARRIVALS=$(check_flat)/$*.arrivals \
		$(check_sta) scripts/flat_timing.tcl > $@ 2>&1

check-flat-timing: $(check_flat_runs)
	@status=0; \
	for log in $(check_flat_runs); do \
		grep -h -A1 "^mode/check" $$log | tail -n 1; \
		if ! grep -q "^FLAT PASS" $$log; then \
			status=1; echo "  $$log: $$(grep -h "^FLAT FAIL\|^Error" $$log | head -n 3 | tr '\n' ' ')"; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-flat-timing: FAIL"; exit 1; fi; \
	echo "check-flat-timing: PASS"

# SRAM paths
check-sram-paths:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; env SRAM_ODB=$(CHECK_TOP_ODB) SRAM_SDC=constraints/yaupon_cpa_func.sdc SRAM_LIB=$(check_sram_lib) \
		SRAM_PARTITION_LIB=$(CHECK_PARTITION_VIEWS)/pe_cluster_slow.lib SRAM_LIMIT=$(CHECK_SRAM_LIMIT) \
		SRAM_SPEF=$(subst %PVT%,ss_100C_1v60,$(subst %CORNER%,slow,$(CHECK_TOP_SPEF))) SRAM_PROPAGATED=$(CHECK_PROPAGATED) \
		$(check_openroad) scripts/sram_paths.tcl > $(CHECKS_BUILD)/sram_paths.log 2>&1 || status=$$?; \
	grep -v "STA-1140" $(CHECKS_BUILD)/sram_paths.log; \
	exit $$status

# select-to-pop pair
# The top's part of the path from each partition's mem<m>_cs through the drain grant to its
# rx<m>_pop must fit what the partition's two budgets leave. The same check must fail when its
# limit is cut by 5 ns.
check_pop_pair = env PAIR_ODB=$(CHECK_TOP_ODB) PAIR_SDC=constraints/yaupon_cpa_func.sdc PAIR_SRAM_LIB=$(check_sram_lib) \
	PAIR_PARTITION_LIB=$(CHECK_PARTITION_VIEWS)/pe_cluster_slow.lib PAIR_PARTITION_SDC=constraints/pe_cluster_func.sdc \
	PAIR_SPEF=$(subst %PVT%,ss_100C_1v60,$(subst %CORNER%,slow,$(CHECK_TOP_SPEF))) PAIR_PROPAGATED=$(CHECK_PROPAGATED)
.PHONY: check-pop-pair
check-pop-pair:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; $(check_pop_pair) $(check_openroad) scripts/pop_pair.tcl > $(CHECKS_BUILD)/pop_pair.log 2>&1 || status=$$?; \
	grep -v "STA-1140" $(CHECKS_BUILD)/pop_pair.log; test $$status -eq 0 || exit $$status; \
	result=0; $(check_pop_pair) PAIR_MARGIN=-5 $(check_openroad) scripts/pop_pair.tcl > $(CHECKS_BUILD)/pop_pair_cut.log 2>&1 \
		|| result=$$?; tail -1 $(CHECKS_BUILD)/pop_pair_cut.log; \
	test $$result -eq 1 && grep -q "^POP PAIR FAIL" $(CHECKS_BUILD)/pop_pair_cut.log \
		|| { echo "check-pop-pair: the cut limit did not fail (status $$result)"; exit 1; }

# parasitics faults
# The level run, flat timing and the SRAM paths are each given a copy of their
# SPEF with one net taken out. Each must stop and name that net's driver, and
# the target fails where one passes or stops for another reason. Each then
# runs on its real SPEF with an annotation report in another form, and must
# stop on it unread. The SPEF variables name their corner with %PVT% here.
.PHONY: check-parasitics-faults
check_faults = $(CHECKS_BUILD)/faults
check_fault_pvts = ss_100C_1v60 ff_n40C_1v95

check-parasitics-faults: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(check_faults)
	@for pvt in $(check_fault_pvts); do \
		python3 tests/faults/drop_spef_net.py $(subst %PVT%,$$pvt,$(CHECK_PARTITION_SPEF)) \
			$(check_faults)/pe_cluster_$$pvt.spef > $(check_faults)/pe_cluster.driver || exit 1; \
		python3 tests/faults/drop_spef_net.py $(subst %PVT%,$$pvt,$(CHECK_TOP_SPEF)) \
			$(check_faults)/yaupon_cpa_$$pvt.spef > $(check_faults)/yaupon_cpa.driver || exit 1; \
	done
	-env EXPORT_ODB=$(CHECK_PARTITION_ODB) EXPORT_MODE=func EXPORT_SDC=constraints/pe_cluster_func.sdc \
		EXPORT_FIGURES=$(check_faults)/pe_cluster_func.fig EXPORT_SPEF=$(check_faults)/pe_cluster_%PVT%.spef \
		EXPORT_PROPAGATED=$(CHECK_PROPAGATED) $(check_openroad) scripts/level_export.tcl > $(check_faults)/level.log 2>&1
	-env FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/yaupon_cpa_func.sdc FLAT_SRAM_LIB=$(check_sram_lib) \
		FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
		FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SPEF) FLAT_TOP_SPEF=$(check_faults)/yaupon_cpa_%PVT%.spef \
		FLAT_PROPAGATED=$(CHECK_PROPAGATED) $(check_sta) scripts/flat_timing.tcl > $(check_faults)/flat.log 2>&1
	-env SRAM_ODB=$(CHECK_TOP_ODB) SRAM_SDC=constraints/yaupon_cpa_func.sdc SRAM_LIB=$(check_sram_lib) \
		SRAM_PARTITION_LIB=$(CHECK_PARTITION_VIEWS)/pe_cluster_slow.lib SRAM_LIMIT=$(CHECK_SRAM_LIMIT) \
		SRAM_SPEF=$(check_faults)/yaupon_cpa_ss_100C_1v60.spef SRAM_PROPAGATED=$(CHECK_PROPAGATED) \
		$(check_openroad) scripts/sram_paths.tcl > $(check_faults)/sram_paths.log 2>&1
	-env FAULT_CHECK=scripts/level_export.tcl EXPORT_ODB=$(CHECK_PARTITION_ODB) EXPORT_MODE=func \
		EXPORT_SDC=constraints/pe_cluster_func.sdc EXPORT_FIGURES=$(check_faults)/pe_cluster_func.fig \
		EXPORT_SPEF=$(CHECK_PARTITION_SPEF) EXPORT_PROPAGATED=$(CHECK_PROPAGATED) \
		$(check_openroad) tests/faults/annotation_format.tcl > $(check_faults)/level_format.log 2>&1
	-env FAULT_CHECK=scripts/flat_timing.tcl FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/yaupon_cpa_func.sdc \
		FLAT_SRAM_LIB=$(check_sram_lib) FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
		FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SPEF) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
		FLAT_PROPAGATED=$(CHECK_PROPAGATED) $(check_sta) tests/faults/annotation_format.tcl > $(check_faults)/flat_format.log 2>&1
	-env FAULT_CHECK=scripts/sram_paths.tcl SRAM_ODB=$(CHECK_TOP_ODB) SRAM_SDC=constraints/yaupon_cpa_func.sdc \
		SRAM_LIB=$(check_sram_lib) SRAM_PARTITION_LIB=$(CHECK_PARTITION_VIEWS)/pe_cluster_slow.lib \
		SRAM_LIMIT=$(CHECK_SRAM_LIMIT) SRAM_SPEF=$(subst %PVT%,ss_100C_1v60,$(CHECK_TOP_SPEF)) \
		SRAM_PROPAGATED=$(CHECK_PROPAGATED) $(check_openroad) tests/faults/annotation_format.tcl \
		> $(check_faults)/sram_paths_format.log 2>&1
	@status=0; \
	for run in level flat sram_paths; do \
		if grep -q "cannot read the annotation report" $(check_faults)/$${run}_format.log \
				&& ! grep -q "PASS" $(check_faults)/$${run}_format.log; then \
			echo "$$run: stops on an annotation report it cannot read"; \
		else \
			status=1; echo "$$run: reads past an annotation report in another form, see $(check_faults)/$${run}_format.log"; \
		fi; \
	done; \
	for run in level:pe_cluster flat:yaupon_cpa sram_paths:yaupon_cpa; do \
		log=$(check_faults)/$${run%%:*}.log; driver=$$(cat $(check_faults)/$${run#*:}.driver); \
		if grep -q "^no parasitics.*: $$driver (" $$log && grep -q "drivers with a load have no parasitics" $$log \
				&& ! grep -q "PASS" $$log; then \
			echo "$${run%%:*}: stops on the missing net of $$driver"; \
		else \
			status=1; echo "$${run%%:*}: does not stop on the missing net of $$driver, see $$log"; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-parasitics-faults: FAIL"; exit 1; fi; \
	echo "check-parasitics-faults: PASS"

# flat clock faults
# Flat timing in func at ss runs on a copy of the top netlist with one flop's
# clock pin tied low, which tests/faults/cut_clock_pin.py writes and names. In
# a copy of the top's slow SPEF the script makes that pin's node an inner node
# of its net, since read_spef warns on a pin that has left its net and flat
# timing stops on any warning. The target passes only where the run fails on
# the unreached pin verdict alone, with that pin as the one not reached. It is
# no sign-off step and is run by hand. It runs the level sessions as
# check-flat-timing does.
.PHONY: check-flat-faults

check-flat-faults: $(check_flat)/pe_cluster.done $(check_flat)/yaupon_cpa.done $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(check_faults)
	python3 tests/faults/cut_clock_pin.py $(CHECK_TOP_NETLIST) $(check_faults)/yaupon_cpa_cut.v \
		$(subst %CORNER%,slow,$(subst %PVT%,ss_100C_1v60,$(CHECK_TOP_SPEF))) \
		$(check_faults)/yaupon_cpa_cut_ss_100C_1v60.spef > $(check_faults)/cut.pin
	-env FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=constraints/yaupon_cpa_func.sdc FLAT_SRAM_LIB=$(check_sram_lib) \
		FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(check_faults)/yaupon_cpa_cut.v \
		FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SPEF) FLAT_TOP_SPEF=$(check_faults)/yaupon_cpa_cut_%PVT%.spef \
		FLAT_PROPAGATED=1 FLAT_FIGURES="$(check_figures)" FLAT_SETUP_LIMIT=$(CHECK_SETUP_LIMIT) \
		FLAT_TOLERANCE=$(CHECK_FLAT_TOLERANCE) $(check_sta) scripts/flat_timing.tcl > $(check_faults)/flat_clock.log 2>&1
	@pin=$$(cat $(check_faults)/cut.pin); log=$(check_faults)/flat_clock.log; \
	if grep -qxF "not reached: $$pin" $$log && [ "$$(grep -c '^not reached: [^ ]*$$' $$log)" -eq 1 ] \
			&& grep -qx "FLAT FAIL: func unreached 1 pins over 0 pins" $$log; then \
		echo "flat: fails on $$pin, not reached"; \
	else \
		echo "flat: does not fail on $$pin alone as not reached, see $$log"; \
		echo "check-flat-faults: FAIL"; exit 1; \
	fi; \
	echo "check-flat-faults: PASS"

# scan shift
check-scan: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	SCAN_TIMEOUT=$(CHECK_TIMEOUT) tests/scan/run.sh $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(CHECKS_BUILD)/scan

# scan capture
.PHONY: check-scan-capture

check-scan-capture: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	SCAN_TIMEOUT=$(CHECK_TIMEOUT) tests/scan/capture.sh $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) \
		$(CHECKS_BUILD)/scan_capture $(CHECK_RTL)

# reset X
check-reset-x:
	tests/reset/run.sh $(CHECK_RTL) $(CHECKS_BUILD)/reset

# gate-level BIST
CHECK_BIST_JOBS ?= 3

check-bist-gates: $(CHECK_BIST_PARTITION_NETLIST) $(CHECK_BIST_TOP_NETLIST)
	BIST_TIMEOUT=$(CHECK_TIMEOUT) BIST_JOBS=$(CHECK_BIST_JOBS) tests/gates/run.sh $(CHECK_BIST_TOP_NETLIST) \
		$(CHECK_BIST_PARTITION_NETLIST) $(CHECKS_BUILD)/gates

# test pins
# Setup at ss of every west test pin to or from its partition or lane, in each mode.
.PHONY: check-test-ports
check-test-ports:
	@mkdir -p $(CHECKS_BUILD)/ports
	@status=0; for mode in func scan bist; do \
		env PORT_ODB=$(CHECK_TOP_ODB) PORT_MODE=$$mode PORT_SPEF=$(subst %PVT%,ss_100C_1v60,$(CHECK_TOP_SPEF)) \
			KIT_DIR=$(CHECK_KIT) PE_CLUSTER_VIEWS=$(CHECK_PARTITION_VIEWS) YAUPON_ROOT=$(CURDIR) \
			$(check_openroad) scripts/test_port_slack.tcl > $(CHECKS_BUILD)/ports/$$mode.log 2>&1 || status=1; \
		echo "== $$mode"; grep -v "^\[\|^Warning" $(CHECKS_BUILD)/ports/$$mode.log | grep -A100 "^port"; \
		grep -q "^PORTS PASS" $(CHECKS_BUILD)/ports/$$mode.log || status=1; \
	done; exit $$status

# clock taps
# Mean, first and last arrival of each tap group of the top at each corner, partitions with their
# views' insertion delay, for the run record.
.PHONY: check-tap-latency
check-tap-latency:
	@mkdir -p $(CHECKS_BUILD)/taps
	@status=0; for corner in ss tt ff; do \
		env TAP_ODB=$(CHECK_TOP_ODB) TAP_CORNER=$$corner TAP_SPEF=$(CHECK_TOP_SPEF) KIT_DIR=$(CHECK_KIT) \
			PE_CLUSTER_VIEWS=$(CHECK_PARTITION_VIEWS) YAUPON_ROOT=$(CURDIR) \
			$(check_openroad) scripts/tap_latency.tcl > $(CHECKS_BUILD)/taps/$$corner.log 2>&1 || status=1; \
		grep -v "^\[\|^Warning" $(CHECKS_BUILD)/taps/$$corner.log | grep -A40 "^group"; \
		grep -q "^TAP PASS" $(CHECKS_BUILD)/taps/$$corner.log || status=1; \
	done; exit $$status

# extra benches
# The top's extra benches (error register, SEND rate, reader rows) on the RTL and on the final
# netlists. Each planted RTL fault must make the named bench run fail.
check_extra_benches = python3 tests/gates/extra_benches.py --timeout $(CHECK_TIMEOUT)
bench_faults = clrerr_select_lost:yaupon_cpa_error_tb drain_idle_cycle:test=shift \
	port_schedule_lag:test=reader_phase
.PHONY: check-bench-rtl check-bench-gates check-bench-faults
check-bench-rtl:
	$(check_extra_benches) --build $(CHECKS_BUILD)/benches/rtl

check-bench-gates: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST)
	$(check_extra_benches) --build $(CHECKS_BUILD)/benches/gates --netlists $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)

check-bench-faults:
	@status=0; for entry in $(bench_faults); do \
		fault=$${entry%%:*}; run=$${entry#*:}; copy=$(CHECKS_BUILD)/benches/faults/$$fault; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
		patch -s -p1 -d $$copy < tests/faults/$$fault.patch || { echo "$$fault: patch does not apply"; status=1; continue; }; \
		result=0; $(check_extra_benches) --build $$copy/build --rtl-root $$copy > $$copy.log 2>&1 || result=$$?; \
		if [ $$result -ne 1 ] || ! grep -q "^EXTRA BENCH FAIL: .*$$run" $$copy.log; then \
			echo "$$fault: extra benches exited $$result without a failing $$run run"; status=1; \
		else grep "^EXTRA BENCH FAIL" $$copy.log | head -3; fi; \
	done; test $$status -eq 0 && echo "check-bench-faults: PASS"; exit $$status
