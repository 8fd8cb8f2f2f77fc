# pe_cluster, functional mode at 80 MHz

set period 12.5

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan shift is off in functional operation, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# op link and reset, south edge
set ports [get_ports {op_valid op_data[*] rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

# array control, south edge
set ports [get_ports {ctl_stall ctl_gor}]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

set ports [get_ports {ctl_stall_req ctl_pending ctl_send_busy ctl_msg_error}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $ports
set_output_delay {*}$outside -min 0.0 $ports

# partition number
# The top ties part_id with cells beside these pins, so it never switches and
# only needs a nominal budget.
set ports [get_ports {part_id[*]}]
set_input_delay {*}$outside -max [expr {0.10 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

# line memory requests and load data, north edge
# The selects feed the top's drain grant, which sends the pops straight back, so
# mem?_cs and rx?_pop are budgeted as a pair that adds up to one period.
set ports [get_ports {mem?_cs}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] $ports
set_output_delay {*}$outside -min 0.0 $ports

set ports [get_ports {mem?_we mem?_addr[*] mem?_wmask[*] mem?_wdata[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $ports
set_output_delay {*}$outside -min 0.0 $ports

set ports [get_ports {mem?_rdata[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

# receive buffer heads and pops, north edge
set ports [get_ports {rx?_valid[*] rx?_slot[*] rx?_data[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $ports
set_output_delay {*}$outside -min 0.0 $ports

set ports [get_ports {rx?_pop[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

# message bus lanes, west and east edges
set ports [get_ports {eb_in_valid eb_in_msg[*] wb_in_valid wb_in_msg[*]}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

# The lane outputs leave straight from the edge nodes' registers. At 70% they
# pair with the next partition's inputs at 30%, so a crossing fits one period.
set ports [get_ports {eb_out_valid eb_out_msg[*] wb_out_valid wb_out_msg[*]}]
set_output_delay {*}$outside -max [expr {0.70 * $period}] $ports
set_output_delay {*}$outside -min 0.0 $ports

# scan and test, south edge
set ports [get_ports {scan_en scan_in[*] test_mode}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $ports
set_input_delay {*}$outside -min 0.0 $ports

set ports [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $ports
set_output_delay {*}$outside -min 0.0 $ports
