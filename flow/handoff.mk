# yaupon_cpa hand-off set for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_ODB ?= build/yaupon_cpa/final.odb
HANDOFF_GDS ?= build/yaupon_cpa/final.gds
HANDOFF_PARTITION_VIEWS ?= build/pe_cluster
HANDOFF_KIT ?= build/yaupon_cpa/kit
HANDOFF_TOLERANCE ?= 0.020
HANDOFF_TIMEOUT ?= 3600

# A metal-only fix names its patch, and the top's spare list marks the spares that it uses.
HANDOFF_ECO_PATCH ?=

# A SPEF for each corner, named with %PVT% (ss_100C_1v60 and so on), is taken as it is.
# Left empty, each corner is extracted afresh.
HANDOFF_SPEF ?=

handoff_corners = ss tt ff
handoff_modes = func scan bist
handoff_pvts = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_partition_views = slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95
handoff_check = openroad -python -no_splash scripts/check_views.py --odb $(HANDOFF_ODB) \
	--partition-odb $(HANDOFF_PARTITION_VIEWS)/final.odb --slacks $(HANDOFF_WORK) \
	--tolerance $(HANDOFF_TOLERANCE) --jobs $(THREADS)
handoff_session = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit

.PHONY: handoff handoff-check handoff-faults

# The set is written afresh on every run, since the variables may name other databases than the last run's.
# Sign-off's port slacks come first, timed as sign-off times them on the set's own SPEF; the hand-off SDC
# takes its clock reference from them, and the Liberty views their OCV. The manifest lists each file with
# its corner or mode, and a set that fails its read-back loses its manifest, so that it is not taken for a
# whole one. Sessions run side by side, up to THREADS at a time. Each level's spare list is written from
# that level's own final database, since the top's database sees the partitions as blocks.
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	printf "%s\n" $(handoff_corners) | xargs -P $(THREADS) -L 1 sh -c 'env YAUPON_ROOT=$(CURDIR) \
		HANDOFF_CORNER=$$0 HANDOFF_STEP=parasitics HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) KIT_DIR=$(HANDOFF_KIT) \
		PE_CLUSTER_VIEWS=$(HANDOFF_PARTITION_VIEWS) $(handoff_session) flow/yaupon_cpa/views.tcl \
		> $(HANDOFF_WORK)/parasitics_$$0.log 2>&1 || { tail -5 $(HANDOFF_WORK)/parasitics_$$0.log; exit 255; }'
	for mode in $(handoff_modes); do for corner in $(handoff_corners); do echo $$mode $$corner; done; done | \
		xargs -P $(THREADS) -L 1 sh -c 'env PORT_ODB=$(HANDOFF_ODB) PORT_MODE=$$0 PORT_CORNER=$$1 \
		PORT_SPEF=$(HANDOFF_DIR)/yaupon_cpa_%PVT%.spef PORT_OUT=$(HANDOFF_WORK)/slack_$$0_$$1.txt KIT_DIR=$(HANDOFF_KIT) \
		PE_CLUSTER_VIEWS=$(HANDOFF_PARTITION_VIEWS) YAUPON_ROOT=$(CURDIR) $(handoff_session) scripts/port_slack.tcl \
		> $(HANDOFF_WORK)/slack_$$0_$$1.log 2>&1 || { tail -5 $(HANDOFF_WORK)/slack_$$0_$$1.log; exit 255; }'
	for mode in $(handoff_modes); do for corner in $(handoff_corners); do echo $$mode $$corner; done; done | \
		xargs -P $(THREADS) -L 1 sh -c 'env YAUPON_ROOT=$(CURDIR) HANDOFF_MODE=$$0 HANDOFF_CORNER=$$1 HANDOFF_STEP=model \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ODB=$(HANDOFF_ODB) KIT_DIR=$(HANDOFF_KIT) \
		PE_CLUSTER_VIEWS=$(HANDOFF_PARTITION_VIEWS) $(handoff_session) flow/yaupon_cpa/views.tcl \
		> $(HANDOFF_WORK)/model_$$0_$$1.log 2>&1 || { tail -5 $(HANDOFF_WORK)/model_$$0_$$1.log; exit 255; }'
	python3 scripts/view_offsets.py --raw $(HANDOFF_WORK)/raw --slacks $(HANDOFF_WORK) --out $(HANDOFF_DIR) \
		--work $(HANDOFF_WORK)/offsets --jobs $(THREADS)
	for mode in $(handoff_modes); do \
		python3 scripts/handoff_sdc.py $$mode --sdc constraints/yaupon_cpa_$$mode.sdc \
			--slacks $(HANDOFF_WORK)/slack_$${mode}_ss.txt $(HANDOFF_WORK)/slack_$${mode}_ff.txt \
			--out $(HANDOFF_DIR)/yaupon_cpa_$$mode.sdc || exit 1; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/yaupon_cpa.gds
	cp $(HANDOFF_PARTITION_VIEWS)/pe_cluster.v $(HANDOFF_DIR)/pe_cluster.v
	for entry in $(handoff_partition_views); do \
		cp $(HANDOFF_PARTITION_VIEWS)/pe_cluster_$${entry%%:*}.lib $(HANDOFF_DIR)/pe_cluster_$${entry##*:}.lib; \
	done
	timeout $(HANDOFF_TIMEOUT) openroad -python -no_splash scripts/spare_list.py $(HANDOFF_PARTITION_VIEWS)/final.odb \
		--out $(HANDOFF_DIR)/spares_pe_cluster.tsv
	timeout $(HANDOFF_TIMEOUT) openroad -python -no_splash scripts/spare_list.py $(HANDOFF_ODB) \
		$(if $(HANDOFF_ECO_PATCH),--eco-patch $(HANDOFF_ECO_PATCH)) --out $(HANDOFF_DIR)/spares_yaupon_cpa.tsv
	{ \
		echo "# yaupon_cpa hand-off set from $(HANDOFF_ODB) and $(HANDOFF_GDS)"; \
		echo "# parasitics: $(if $(HANDOFF_SPEF),copied from $(HANDOFF_SPEF),extracted with the kit's rules for each corner)"; \
		printf "%-36s %-12s %s\n" file view corner_or_mode \
			yaupon_cpa.gds layout all yaupon_cpa.lef abstract all yaupon_cpa.v netlist all pe_cluster.v netlist all; \
		for pvt in $(handoff_pvts); do \
			for mode in $(handoff_modes); do printf "%-36s %-12s %s\n" yaupon_cpa_$${mode}_$$pvt.lib timing $$mode/$$pvt; done; \
			printf "%-36s %-12s %s\n" yaupon_cpa_$$pvt.spef parasitics $$pvt pe_cluster_$$pvt.lib timing $$pvt; \
		done; \
		for mode in $(handoff_modes); do printf "%-36s %-12s %s\n" yaupon_cpa_$$mode.sdc constraints $$mode; done; \
		printf "%-36s %-12s %s\n" spares_pe_cluster.tsv spares all spares_yaupon_cpa.tsv spares all; \
		echo "# The port budgets count from the edge at clk plus the insertion delay, in ns, which sign-off"; \
		echo "# measures as the registers' mean clock arrival with the budget's clkbuf_8 at clk."; \
		for corner in $(handoff_corners); do grep -h "^insertion func" $(HANDOFF_WORK)/slack_func_$$corner.txt; done | \
			awk '{ print "insertion_delay", $$3, $$4 }'; \
	} > $(HANDOFF_DIR)/manifest.txt
	$(MAKE) --no-print-directory handoff-check || { mv $(HANDOFF_DIR)/manifest.txt $(HANDOFF_WORK)/manifest.failed.txt; exit 1; }

handoff-check:
	$(handoff_check) all --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check 2>&1 | tee $(HANDOFF_WORK)/check.log; test $${PIPESTATUS[0]} -eq 0

# The read-back must fail on a set with one fault each: a LEF pin moved, a GDS pin moved, a netlist
# port renamed, a file left out of the manifest, the op link's setup arcs 50 ps optimistic in the func
# view at ss and, as a second fault, at tt, one port delay of a hand-off SDC 10 ps smaller, and one
# spare cell of the partition's list moved by a site, and, for a set from a metal-only fix, a spare that
# the fix uses listed as free. Each fault is a copy of the built set, and the
# part of the read-back that covers it must end with exit status 1.
handoff_fault_dir = $(HANDOFF_WORK)/faults
handoff_faults = lef:geometry gds:geometry netlist:netlist manifest:manifest lib:timing lib-tt:timing sdc:constraints \
	spares:spares $(if $(HANDOFF_ECO_PATCH),spares-used:spares)

handoff-faults:
	@test -f $(HANDOFF_DIR)/manifest.txt || { echo "handoff-faults: no whole set in $(HANDOFF_DIR)"; exit 1; }
	status=0; \
	for entry in $(handoff_faults); do \
		fault=$${entry%%:*}; part=$${entry##*:}; \
		python3 tests/faults/bad_views.py $$fault --views $(HANDOFF_DIR) --out $(handoff_fault_dir)/$$fault || exit 1; \
		result=0; $(handoff_check) $$part --modes func --views $(handoff_fault_dir)/$$fault \
			--work $(handoff_fault_dir)/$${fault}_check > $(handoff_fault_dir)/$$fault.log 2>&1 || result=$$?; \
		grep "^FAIL\|^check_views" $(handoff_fault_dir)/$$fault.log; \
		if [ $$result -ne 1 ]; then echo "handoff-faults: $$fault ended with status $$result, wanted 1"; status=1; fi; \
	done; \
	exit $$status
