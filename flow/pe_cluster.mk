# pe_cluster: synthesis in OpenROAD-flow-scripts, then the flow's own stages

PE_CLUSTER_BUILD ?= $(BUILD)/pe_cluster
PE_CLUSTER_RTL ?= rtl/pe_cluster.v rtl/pe.v rtl/msg_node.v rtl/clock_gate.v

pe_cluster_flow := flow/pe_cluster
pe_cluster_sdc := constraints/pe_cluster_func.sdc constraints/pe_cluster_scan.sdc constraints/pe_cluster_flow.sdc
pe_cluster_sram_lef := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
pe_cluster_orfs := $(abspath $(PE_CLUSTER_BUILD))/orfs
pe_cluster_results := $(pe_cluster_orfs)/results/sky130hd/pe_cluster/base

.PHONY: pe_cluster-synth pe_cluster-floorplan pe_cluster-pdn pe_cluster-scan pe_cluster-place pe_cluster-abstract pe_cluster-inputs
.DELETE_ON_ERROR:

pe_cluster-synth: $(PE_CLUSTER_BUILD)/1_synth.odb
pe_cluster-floorplan: $(PE_CLUSTER_BUILD)/2_floorplan.odb
pe_cluster-pdn: $(PE_CLUSTER_BUILD)/3_pdn.odb
pe_cluster-scan: $(PE_CLUSTER_BUILD)/4_scan.odb
pe_cluster-place: $(PE_CLUSTER_BUILD)/5_place.odb
pe_cluster-abstract: $(PE_CLUSTER_BUILD)/pe_cluster.lef

# input hashes
# Each database depends on a .inputs file with the hashes of its inputs, which
# is checked on every run and rewritten only when they differ. A stage is thus
# redone when an input's content changes, and not when only its date does.
$(PE_CLUSTER_BUILD)/%.inputs: pe_cluster-inputs
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(PE_CLUSTER_BUILD)/1_synth.inputs: INPUTS = $(PE_CLUSTER_RTL) constraints/pe_cluster_func.sdc $(pe_cluster_flow)/config.mk
$(PE_CLUSTER_BUILD)/2_floorplan.inputs: INPUTS = $(PE_CLUSTER_BUILD)/1_synth.odb $(pe_cluster_flow)/common.tcl $(pe_cluster_flow)/floorplan.tcl $(pe_cluster_sram_lef)
$(PE_CLUSTER_BUILD)/3_pdn.inputs: INPUTS = $(PE_CLUSTER_BUILD)/2_floorplan.odb $(pe_cluster_flow)/common.tcl $(pe_cluster_flow)/pdn.tcl
$(PE_CLUSTER_BUILD)/4_scan.inputs: INPUTS = $(PE_CLUSTER_BUILD)/3_pdn.odb $(pe_cluster_flow)/common.tcl $(pe_cluster_flow)/scan.tcl
$(PE_CLUSTER_BUILD)/5_place.inputs: INPUTS = $(PE_CLUSTER_BUILD)/4_scan.odb $(pe_cluster_flow)/common.tcl $(pe_cluster_flow)/place.tcl $(pe_cluster_flow)/report.tcl $(pe_cluster_sdc)
$(PE_CLUSTER_BUILD)/6_abstract.inputs: INPUTS = $(PE_CLUSTER_BUILD)/5_place.odb $(pe_cluster_flow)/common.tcl $(pe_cluster_flow)/abstract.tcl $(pe_cluster_sdc)

$(PE_CLUSTER_BUILD)/2_floorplan.inputs: $(PE_CLUSTER_BUILD)/1_synth.odb
$(PE_CLUSTER_BUILD)/3_pdn.inputs: $(PE_CLUSTER_BUILD)/2_floorplan.odb
$(PE_CLUSTER_BUILD)/4_scan.inputs: $(PE_CLUSTER_BUILD)/3_pdn.odb
$(PE_CLUSTER_BUILD)/5_place.inputs: $(PE_CLUSTER_BUILD)/4_scan.odb
$(PE_CLUSTER_BUILD)/6_abstract.inputs: $(PE_CLUSTER_BUILD)/5_place.odb

# One stage: openroad on the stage's script, with its log and run time.
pe_cluster_openroad = env PE_CLUSTER_BUILD=$(abspath $(PE_CLUSTER_BUILD)) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen $(2) \
	bash -c 'start=$$(date +%s); openroad -no_init -no_splash -exit -threads $(THREADS) $(pe_cluster_flow)/$(1).tcl; status=$$?; \
	echo "$(1)$(3): $$(( $$(date +%s) - start )) s"; exit $$status' 2>&1 | tee $(PE_CLUSTER_BUILD)/logs/$(1)$(3).log; \
	test $${PIPESTATUS[0]} -eq 0

# synthesis
$(PE_CLUSTER_BUILD)/1_synth.odb: $(PE_CLUSTER_BUILD)/1_synth.inputs
	start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(pe_cluster_flow)/config.mk) WORK_HOME=$(pe_cluster_orfs) \
		VERILOG_FILES="$(abspath $(PE_CLUSTER_RTL))" NUM_CORES=$(THREADS) clean_synth synth 2>&1 | tee $(PE_CLUSTER_BUILD)/logs/1_synth.log; \
	status=$${PIPESTATUS[0]}; echo "1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(PE_CLUSTER_BUILD)/logs/1_synth.log; \
	test $$status -eq 0
	cp $(pe_cluster_results)/1_2_yosys.v $(PE_CLUSTER_BUILD)/1_synth.v
	cp $(pe_cluster_orfs)/reports/sky130hd/pe_cluster/base/synth_stat.txt $(PE_CLUSTER_BUILD)/reports/1_synth_stat.txt
	cp $(pe_cluster_results)/1_synth.odb $@

# own stages
$(PE_CLUSTER_BUILD)/2_floorplan.odb: $(PE_CLUSTER_BUILD)/2_floorplan.inputs
	$(call pe_cluster_openroad,floorplan)

$(PE_CLUSTER_BUILD)/3_pdn.odb: $(PE_CLUSTER_BUILD)/3_pdn.inputs
	$(call pe_cluster_openroad,pdn)

$(PE_CLUSTER_BUILD)/4_scan.odb: $(PE_CLUSTER_BUILD)/4_scan.inputs
	$(call pe_cluster_openroad,scan)

$(PE_CLUSTER_BUILD)/5_place.odb: $(PE_CLUSTER_BUILD)/5_place.inputs
	$(call pe_cluster_openroad,place)
	$(call pe_cluster_openroad,report,MODE=func CORNER=slow,_func_slow)
	$(call pe_cluster_openroad,report,MODE=func CORNER=fast,_func_fast)
	$(call pe_cluster_openroad,report,MODE=scan CORNER=slow,_scan_slow)
	$(call pe_cluster_openroad,report,MODE=scan CORNER=fast,_scan_fast)

$(PE_CLUSTER_BUILD)/pe_cluster.lef: $(PE_CLUSTER_BUILD)/6_abstract.inputs
	$(call pe_cluster_openroad,abstract,CORNER=fast,_fast)
	$(call pe_cluster_openroad,abstract,CORNER=typ,_typ)
	$(call pe_cluster_openroad,abstract,CORNER=slow,_slow)
