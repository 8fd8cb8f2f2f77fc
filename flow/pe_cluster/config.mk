# pe_cluster synthesis in OpenROAD-flow-scripts; the later stages are the scripts beside this file

PE_CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = sky130hd
export DESIGN_NAME = pe_cluster
export DESIGN_NICKNAME = pe_cluster
export WORK_HOME ?= $(PE_CLUSTER_ROOT)/build/pe_cluster/orfs

# sources and constraints
export VERILOG_FILES ?= $(addprefix $(PE_CLUSTER_ROOT)/rtl/,pe_cluster.v pe.v msg_node.v clock_gate.v)
export SDC_FILE = $(PE_CLUSTER_ROOT)/constraints/pe_cluster_func.sdc

# synthesis
# The kit's full adders ripple at about 1.1 ns a bit at the slow corner, and
# with them the ALU missed by almost 8 ns after placement. Without the adder map,
# and with the ABC script that maps for delay, the same RTL placed with positive
# slack in 2% less area. SYNTH_ARGS = -noabc gained under 0.1 ns for 14% more cells.
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ABC_AREA = 1
export ADDER_MAP_FILE =

# corners
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export HOLD_SLACK_MARGIN = 0.05

# routing stays on met1 to met4; the top owns met5
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
