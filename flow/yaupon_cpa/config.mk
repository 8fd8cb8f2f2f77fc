# yaupon_cpa synthesis in OpenROAD-flow-scripts

YAUPON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = sky130hd
export DESIGN_NAME = yaupon_cpa
export DESIGN_NICKNAME = yaupon_cpa
export WORK_HOME ?= $(YAUPON_ROOT)/build/yaupon_cpa/orfs

# sources and constraints
# The partition's own units stay out: pe_cluster and the SRAM come in as cells from their Liberty views.
PARTITION_UNITS = pe_cluster pe msg_node
export VERILOG_FILES ?= $(filter-out $(PARTITION_UNITS:%=$(YAUPON_ROOT)/rtl/%.v),$(wildcard $(YAUPON_ROOT)/rtl/*.v))
export SDC_FILE = $(YAUPON_ROOT)/constraints/yaupon_cpa_func.sdc

# macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
KIT_DIR ?= $(YAUPON_ROOT)/build/yaupon_cpa/kit
PE_CLUSTER_VIEWS ?= $(YAUPON_ROOT)/build/pe_cluster
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM).lef $(PE_CLUSTER_VIEWS)/pe_cluster.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib $(PE_CLUSTER_VIEWS)/pe_cluster_slow.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
# The SRAM wrapper stays a module, so every macro keeps the name u_mem_k/u_macro.
export SYNTH_KEEP_MODULES = sram_512x32
export SYNTH_CANONICALIZE_TCL = $(YAUPON_ROOT)/flow/yaupon_cpa/synth_names.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ABC_AREA ?= 0

# corners
# The SRAM has a typical view only, so both corners read it; the SDC derates it.
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	$(PE_CLUSTER_VIEWS)/pe_cluster_slow.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(KIT_DIR)/$(SRAM)_TT_1p8V_25C.lib \
	$(PE_CLUSTER_VIEWS)/pe_cluster_fast.lib
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met5
