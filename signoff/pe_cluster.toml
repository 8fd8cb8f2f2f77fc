# pe_cluster, the hardened partition: sign-off configuration
include = "signoff/pe_cluster.limits.toml"
design = "designs/pe_cluster.json"

[files]
synth = "build/pe_cluster/1_synth.v"
odb = "build/pe_cluster/final.odb"
gds = "build/pe_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pe_cluster_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pe_cluster_scan.sdc"]

# Bench model of the kit SRAM; the same timing as the kit's, plus fault plusargs for the BIST runs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two chains are stitched after synthesis on the ports that the RTL declares, outputs tied low"

# port budgets
# Shares of the period from the worst of the four placements; the specification derives each one.
[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["op_*", "rst_n"]
input_pct = [0, 50]

[[timing.port]]
name = ["part_id*"]
input_pct = [0, 10]

[[timing.port]]
name = ["ctl_stall", "ctl_gor"]
input_pct = [0, 25]

[[timing.port]]
name = ["ctl_stall_req", "ctl_pending", "ctl_send_busy", "ctl_msg_error"]
output_pct = [0, 40]

[[timing.port]]
name = ["mem*_cs"]
output_pct = [0, 75]

[[timing.port]]
name = ["mem*_we", "mem*_addr*", "mem*_wmask*", "mem*_wdata*"]
output_pct = [0, 50]

[[timing.port]]
name = ["mem*_rdata*"]
input_pct = [0, 30]

[[timing.port]]
name = ["rx*_valid*", "rx*_slot*", "rx*_data*"]
output_pct = [0, 50]

[[timing.port]]
name = ["rx*_pop*"]
input_pct = [0, 65]

[[timing.port]]
name = ["eb_in_*", "wb_in_*"]
input_pct = [0, 30]

[[timing.port]]
name = ["eb_out_*", "wb_out_*"]
output_pct = [0, 70]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
