# yaupon_cpa flow

YAUPON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
YAUPON_BUILD ?= $(YAUPON_ROOT)/build/yaupon_cpa
YAUPON_FLOW := $(YAUPON_ROOT)/flow/yaupon_cpa
THREADS ?= 4
# The top runs on more threads than the partition, pinned so that its runs repeat.
YAUPON_THREADS ?= 8

# partition views
# For a stand-in, point PE_CLUSTER_VIEWS at its folder and leave PE_CLUSTER_ABSTRACT empty.
PE_CLUSTER_VIEWS ?= $(YAUPON_ROOT)/build/pe_cluster
PE_CLUSTER_ABSTRACT ?= pe_cluster-abstract
YAUPON_PARTITION = $(addprefix $(PE_CLUSTER_VIEWS)/,pe_cluster.lef pe_cluster_slow.lib pe_cluster_fast.lib)

# SRAM views
YAUPON_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
YAUPON_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
YAUPON_KIT = $(YAUPON_BUILD)/kit
YAUPON_KIT_VIEWS = $(YAUPON_KIT)/$(YAUPON_SRAM).lef $(YAUPON_KIT)/$(YAUPON_SRAM)_TT_1p8V_25C.lib

YAUPON_ORFS = $(YAUPON_BUILD)/orfs
YAUPON_ORFS_RESULTS = $(YAUPON_ORFS)/results/sky130hd/yaupon_cpa/base
YAUPON_SYNTH = $(YAUPON_BUILD)/1_synth.odb
YAUPON_SDC = $(addprefix $(YAUPON_ROOT)/constraints/yaupon_cpa_,func.sdc scan.sdc bist.sdc flow.sdc)
YAUPON_COMMON = $(YAUPON_FLOW)/common.tcl
YAUPON_LOGS = $(YAUPON_BUILD)/logs

YAUPON_ENV = YAUPON_ROOT=$(YAUPON_ROOT) YAUPON_BUILD=$(YAUPON_BUILD) KIT_DIR=$(YAUPON_KIT) \
	PE_CLUSTER_VIEWS=$(PE_CLUSTER_VIEWS) FLOW_HOME=$(FLOW_HOME) THREADS=$(YAUPON_THREADS) SYNTH_ODB=$(YAUPON_SYNTH)
YAUPON_OPENROAD = env $(YAUPON_ENV) openroad -no_init -threads $(YAUPON_THREADS) -exit

.DELETE_ON_ERROR:
.PHONY: yaupon_cpa-kit yaupon_cpa-synth yaupon_cpa-floorplan yaupon_cpa-pdn yaupon_cpa-scan yaupon_cpa-place \
	yaupon_cpa-bands yaupon_cpa-spares yaupon_cpa-cts yaupon_cpa-grt yaupon_cpa-route yaupon_cpa-eco yaupon_cpa-final yaupon_cpa-power yaupon_cpa-clean yaupon_cpa-inputs

yaupon_cpa-kit: $(YAUPON_KIT_VIEWS)
yaupon_cpa-synth: yaupon_cpa-kit $(YAUPON_SYNTH)
yaupon_cpa-floorplan: yaupon_cpa-synth $(YAUPON_BUILD)/2_floorplan.odb
yaupon_cpa-pdn: yaupon_cpa-floorplan $(YAUPON_BUILD)/3_pdn.odb
yaupon_cpa-scan: yaupon_cpa-pdn $(YAUPON_BUILD)/4_scan.odb
yaupon_cpa-place: yaupon_cpa-scan $(YAUPON_BUILD)/5_place.odb
yaupon_cpa-bands: yaupon_cpa-place $(YAUPON_BUILD)/5_bands.odb
yaupon_cpa-spares: yaupon_cpa-bands $(YAUPON_BUILD)/5_spares.odb
yaupon_cpa-cts: yaupon_cpa-spares $(YAUPON_BUILD)/6_cts.odb
yaupon_cpa-grt: yaupon_cpa-cts $(YAUPON_BUILD)/7_grt.odb
yaupon_cpa-route: yaupon_cpa-grt $(YAUPON_BUILD)/8_route.odb
yaupon_cpa-eco: yaupon_cpa-route $(YAUPON_BUILD)/8_eco.odb
yaupon_cpa-final: yaupon_cpa-eco $(YAUPON_BUILD)/8_sram.odb $(YAUPON_BUILD)/final.odb $(YAUPON_BUILD)/final.gds

# content of the inputs
# A stage's hash file is rewritten only when the content of its inputs changes, and the stage follows its time.
yaupon_cpa-inputs:

define yaupon_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs a stage's command into its log, with its time, and shows the log's end when it fails.
define yaupon_run
	@mkdir -p $(YAUPON_LOGS)
	@echo "yaupon_cpa $(1) ..."
	@start=$$(date +%s); cd $(YAUPON_ROOT) && ( $(2) ) > $(YAUPON_LOGS)/$(1).log 2>&1 \
		|| { tail -40 $(YAUPON_LOGS)/$(1).log; exit 1; }; \
		echo "yaupon_cpa $(1): $$(( $$(date +%s) - start )) s" | tee -a $(YAUPON_LOGS)/times.txt
endef

$(YAUPON_BUILD)/hash/kit.sha: yaupon_cpa-inputs
	$(call yaupon_hash,$(YAUPON_ROOT)/scripts/sram_views.py $(YAUPON_SRAM_DIR)/lef/$(YAUPON_SRAM).lef \
		$(YAUPON_SRAM_DIR)/lib/$(YAUPON_SRAM)_TT_1p8V_25C.lib)

$(YAUPON_KIT_VIEWS) &: $(YAUPON_BUILD)/hash/kit.sha
	$(call yaupon_run,kit,python3 scripts/sram_views.py --out $(YAUPON_KIT))

# synthesis
# The whole RTL folder counts, since the partition's RTL changes its views anyway.
$(YAUPON_BUILD)/hash/synth.sha: yaupon_cpa-inputs $(YAUPON_KIT_VIEWS) | $(PE_CLUSTER_ABSTRACT)
	$(call yaupon_hash,$(wildcard $(YAUPON_ROOT)/rtl/*.v) $(YAUPON_FLOW)/config.mk $(YAUPON_FLOW)/synth_names.tcl $(YAUPON_ROOT)/constraints/yaupon_cpa_func.sdc \
		$(YAUPON_KIT_VIEWS) $(YAUPON_PARTITION))

YAUPON_ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(YAUPON_FLOW)/config.mk \
	WORK_HOME=$(YAUPON_ORFS) KIT_DIR=$(YAUPON_KIT) PE_CLUSTER_VIEWS=$(PE_CLUSTER_VIEWS) NUM_CORES=$(YAUPON_THREADS)

$(YAUPON_SYNTH): $(YAUPON_BUILD)/hash/synth.sha
	$(call yaupon_run,1_synth,$(YAUPON_ORFS_MAKE) clean_synth && $(YAUPON_ORFS_MAKE) synth)
	@mkdir -p $(YAUPON_BUILD)/reports
	cp $(YAUPON_ORFS_RESULTS)/1_2_yosys.v $(YAUPON_BUILD)/1_synth.v
	cp $(YAUPON_ORFS)/reports/sky130hd/yaupon_cpa/base/synth_stat.txt $(YAUPON_BUILD)/reports/1_synth_stat.txt
	cp $(YAUPON_ORFS_RESULTS)/1_synth.odb $@

# own stages
$(YAUPON_BUILD)/hash/floorplan.sha: yaupon_cpa-inputs $(YAUPON_SYNTH)
	$(call yaupon_hash,$(YAUPON_FLOW)/floorplan.tcl $(YAUPON_COMMON) $(YAUPON_SYNTH) $(YAUPON_KIT_VIEWS) $(YAUPON_PARTITION))

$(YAUPON_BUILD)/2_floorplan.odb: $(YAUPON_BUILD)/hash/floorplan.sha
	$(call yaupon_run,2_floorplan,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/floorplan.tcl)

$(YAUPON_BUILD)/hash/pdn.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/2_floorplan.odb
	$(call yaupon_hash,$(YAUPON_FLOW)/pdn.tcl $(YAUPON_COMMON) $(YAUPON_BUILD)/2_floorplan.odb)

$(YAUPON_BUILD)/3_pdn.odb: $(YAUPON_BUILD)/hash/pdn.sha
	$(call yaupon_run,3_pdn,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/pdn.tcl)

$(YAUPON_BUILD)/hash/scan.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/3_pdn.odb
	$(call yaupon_hash,$(YAUPON_FLOW)/scan.tcl $(YAUPON_COMMON) $(YAUPON_BUILD)/3_pdn.odb)

$(YAUPON_BUILD)/4_scan.odb: $(YAUPON_BUILD)/hash/scan.sha
	$(call yaupon_run,4_scan,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/scan.tcl)

$(YAUPON_BUILD)/hash/place.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/4_scan.odb
	$(call yaupon_hash,$(addprefix $(YAUPON_FLOW)/,place.tcl report.tcl image.tcl) $(YAUPON_COMMON) $(YAUPON_SDC) \
		$(YAUPON_ROOT)/scripts/sram_derates.py \
		$(YAUPON_PARTITION) $(YAUPON_BUILD)/4_scan.odb)

$(YAUPON_BUILD)/5_place.odb: $(YAUPON_BUILD)/hash/place.sha
	$(call yaupon_run,5_derates,python3 scripts/sram_derates.py --check $(filter-out %flow.sdc,$(YAUPON_SDC)))
	$(call yaupon_run,5_place,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/place.tcl)
	$(call yaupon_run,5_report_func,env MODE=func $(YAUPON_OPENROAD) $(YAUPON_FLOW)/report.tcl)
	$(call yaupon_run,5_report_scan,env MODE=scan $(YAUPON_OPENROAD) $(YAUPON_FLOW)/report.tcl)
	$(call yaupon_run,5_report_bist,env MODE=bist $(YAUPON_OPENROAD) $(YAUPON_FLOW)/report.tcl)
	$(call yaupon_run,5_image,env QT_QPA_PLATFORM=offscreen $(YAUPON_ENV) openroad -no_init -gui -exit $(YAUPON_FLOW)/image.tcl)
	@grep -h "^Mode\|^worst slack\|^tns" $(YAUPON_LOGS)/5_report_func.log $(YAUPON_LOGS)/5_report_scan.log \
		$(YAUPON_LOGS)/5_report_bist.log

# units held to their bands, scan chains reordered
$(YAUPON_BUILD)/hash/bands.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/5_place.odb
	$(call yaupon_hash,$(YAUPON_FLOW)/bands.tcl $(YAUPON_COMMON) $(YAUPON_SDC) $(YAUPON_BUILD)/5_place.odb)

$(YAUPON_BUILD)/5_bands.odb: $(YAUPON_BUILD)/hash/bands.sha
	@mkdir -p $(YAUPON_BUILD)/reports
	$(call yaupon_run,5_bands,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/bands.tcl)

# spare cells
$(YAUPON_BUILD)/hash/spares.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/5_bands.odb
	$(call yaupon_hash,$(YAUPON_FLOW)/spares.tcl $(YAUPON_ROOT)/scripts/spare_cells.tcl $(YAUPON_COMMON) $(YAUPON_BUILD)/5_bands.odb)

$(YAUPON_BUILD)/5_spares.odb: $(YAUPON_BUILD)/hash/spares.sha
	$(call yaupon_run,5_spares,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/spares.tcl)
	@grep -h -A9 "^Spare groups" $(YAUPON_LOGS)/5_spares.log

# clock tree and repair
# The partition's timing views set the tree's taps, so a new view rebuilds the tree.
$(YAUPON_BUILD)/hash/cts.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/5_spares.odb
	$(call yaupon_hash,$(addprefix $(YAUPON_FLOW)/,cts.tcl latency.tcl rebuffer_chains.tcl) $(YAUPON_COMMON) $(YAUPON_SDC) \
		$(YAUPON_ROOT)/scripts/clock_skew.tcl \
		$(YAUPON_PARTITION) $(YAUPON_BUILD)/5_spares.odb)

$(YAUPON_BUILD)/6_cts.odb: $(YAUPON_BUILD)/hash/cts.sha
	$(call yaupon_run,6_cts,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/cts.tcl)
	@grep -h "^Arrival of\|^clock clk at\|^worst slack\|^tns" $(YAUPON_LOGS)/6_cts.log | tail -24

# routing
# The partition's LEF, like the SRAM's, has no antenna values. A run-time copy adds them to its inputs.
YAUPON_PARTITION_LEF = $(YAUPON_KIT)/pe_cluster.lef

# The antenna values come from the partition's final database: the gates behind each input pin
# and the partition's own wire on it.
YAUPON_PARTITION_PINS = $(YAUPON_KIT)/pe_cluster_pins.tsv

$(YAUPON_BUILD)/hash/partition_pins.sha: yaupon_cpa-inputs
	$(call yaupon_hash,$(YAUPON_ROOT)/scripts/partition_pins.py $(PE_CLUSTER_VIEWS)/final.odb)

$(YAUPON_PARTITION_PINS): $(YAUPON_BUILD)/hash/partition_pins.sha
	$(call yaupon_run,partition_pins,openroad -python -no_splash scripts/partition_pins.py $(PE_CLUSTER_VIEWS)/final.odb --out $@)

$(YAUPON_BUILD)/hash/partition_lef.sha: yaupon_cpa-inputs $(YAUPON_PARTITION_PINS)
	$(call yaupon_hash,$(YAUPON_ROOT)/scripts/partition_lef.py $(PE_CLUSTER_VIEWS)/pe_cluster.lef $(YAUPON_PARTITION_PINS))

$(YAUPON_PARTITION_LEF): $(YAUPON_BUILD)/hash/partition_lef.sha
	$(call yaupon_run,partition_lef,python3 scripts/partition_lef.py $(PE_CLUSTER_VIEWS)/pe_cluster.lef --pins $(YAUPON_PARTITION_PINS) --out $@)

$(YAUPON_BUILD)/hash/grt.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/6_cts.odb $(YAUPON_PARTITION_LEF)
	$(call yaupon_hash,$(YAUPON_FLOW)/grt.tcl $(YAUPON_FLOW)/rebuffer_chains.tcl $(YAUPON_FLOW)/upsize.tcl $(YAUPON_FLOW)/north_margin.tcl $(YAUPON_COMMON) $(YAUPON_SDC) $(YAUPON_ROOT)/scripts/clock_skew.tcl \
		$(YAUPON_PARTITION_LEF) $(YAUPON_BUILD)/6_cts.odb)

$(YAUPON_BUILD)/7_grt.odb: $(YAUPON_BUILD)/hash/grt.sha
	$(call yaupon_run,7_grt,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/grt.tcl)
	@grep -h "^Global route\|^clock clk at\|^worst slack\|^tns\|^Antenna" $(YAUPON_LOGS)/7_grt.log | tail -12

$(YAUPON_BUILD)/hash/route.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/7_grt.odb
	$(call yaupon_hash,$(YAUPON_FLOW)/route.tcl $(YAUPON_COMMON) $(YAUPON_BUILD)/7_grt.odb)

$(YAUPON_BUILD)/8_route.odb: $(YAUPON_BUILD)/hash/route.sha
	$(call yaupon_run,8_route,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/route.tcl)

# repair on the routed database
$(YAUPON_BUILD)/hash/eco.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/8_route.odb
	$(call yaupon_hash,$(addprefix $(YAUPON_FLOW)/,eco.tcl clock_match.tcl flat_arrivals.tcl upsize.tcl north_margin.tcl latency.tcl) \
		$(YAUPON_COMMON) $(YAUPON_SDC) $(YAUPON_ROOT)/scripts/clock_skew.tcl $(YAUPON_PARTITION) \
		$(addprefix $(PE_CLUSTER_VIEWS)/,pe_cluster.v pe_cluster_slow.spef) $(YAUPON_BUILD)/8_route.odb)

# The clock match, its second round and the repair after it run in sessions of their own (see eco.tcl).
$(YAUPON_BUILD)/8_eco.odb: $(YAUPON_BUILD)/hash/eco.sha
	$(call yaupon_run,8_eco,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/eco.tcl)
	$(call yaupon_run,8_eco_round_2,env ECO_PHASE=2 $(YAUPON_OPENROAD) $(YAUPON_FLOW)/eco.tcl)
	$(call yaupon_run,8_eco_repair,env ECO_PHASE=3 $(YAUPON_OPENROAD) $(YAUPON_FLOW)/eco.tcl)
	@grep -h "^ECO \|^worst slack\|^tns\|^Antenna" $(YAUPON_LOGS)/8_eco_repair.log | tail -12

# SRAM input margin on the routed database
$(YAUPON_BUILD)/hash/sram_margin.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/8_eco.odb
	$(call yaupon_hash,$(addprefix $(YAUPON_FLOW)/,sram_margin.tcl north_margin.tcl) $(YAUPON_COMMON) $(YAUPON_SDC) \
		$(YAUPON_PARTITION) $(YAUPON_BUILD)/8_eco.odb)

$(YAUPON_BUILD)/8_sram.odb: $(YAUPON_BUILD)/hash/sram_margin.sha
	$(call yaupon_run,8_sram_margin,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/sram_margin.tcl)
	@grep -h "^SRAM \|^worst slack\|^tns\|^Antenna" $(YAUPON_LOGS)/8_sram_margin.log | tail -12

# final database, layout and picture
# The partition's GDS is the routed one from its own flow, the SRAM's the kit's.
YAUPON_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(YAUPON_SRAM_DIR)/gds/$(YAUPON_SRAM).gds \
	$(PE_CLUSTER_VIEWS)/final.gds

$(YAUPON_BUILD)/hash/final.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/8_sram.odb
	$(call yaupon_hash,$(addprefix $(YAUPON_FLOW)/,final.tcl latency.tcl image_route.tcl image_clock.tcl) $(YAUPON_COMMON) $(YAUPON_SDC) \
		$(YAUPON_ROOT)/scripts/clock_skew.tcl $(YAUPON_PARTITION) $(YAUPON_BUILD)/8_sram.odb)

$(YAUPON_BUILD)/final.odb $(YAUPON_BUILD)/final.def &: $(YAUPON_BUILD)/hash/final.sha
	$(call yaupon_run,9_final,$(YAUPON_OPENROAD) $(YAUPON_FLOW)/final.tcl)
	$(call yaupon_run,9_image,env QT_QPA_PLATFORM=offscreen $(YAUPON_ENV) openroad -no_init -gui -exit $(YAUPON_FLOW)/image_route.tcl)
	$(call yaupon_run,9_image_clock,env QT_QPA_PLATFORM=offscreen $(YAUPON_ENV) openroad -no_init -gui -exit $(YAUPON_FLOW)/image_clock.tcl)
	@grep -h "^Filler\|^worst slack\|^tns\|^clock clk at" $(YAUPON_LOGS)/9_final.log

$(YAUPON_BUILD)/hash/gds.sha: yaupon_cpa-inputs $(YAUPON_BUILD)/final.def
	$(call yaupon_hash,$(YAUPON_FLOW)/gds.py $(YAUPON_BUILD)/final.def $(YAUPON_KIT)/$(YAUPON_SRAM).lef \
		$(YAUPON_PARTITION_LEF) $(YAUPON_GDS))

$(YAUPON_BUILD)/final.gds: $(YAUPON_BUILD)/hash/gds.sha
	$(call yaupon_run,9_gds,$(PYTHON_EXE) $(YAUPON_FLOW)/gds.py --def $(YAUPON_BUILD)/final.def --out $@ \
		--lef $(YAUPON_KIT)/$(YAUPON_SRAM).lef $(YAUPON_PARTITION_LEF) --gds $(YAUPON_GDS))

# sign-off supply sources
# A generated file that is committed, so it is written only on request.
yaupon_cpa-power: $(YAUPON_BUILD)/final.odb
	$(call yaupon_run,power_sources,env POWER_ODB=$< POWER_TOML=$(YAUPON_ROOT)/signoff/yaupon_cpa.power.toml \
		openroad -no_init -exit $(YAUPON_ROOT)/scripts/power_sources.tcl)

yaupon_cpa-clean:
	rm -rf $(YAUPON_BUILD)
