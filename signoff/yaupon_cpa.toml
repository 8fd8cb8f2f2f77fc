# Yaupon-CPA top level: sign-off configuration
include = "signoff/yaupon_cpa.limits.toml"
design = "designs/yaupon_cpa.json"
patience = 4

[files]
synth = "build/yaupon_cpa/1_synth.v"
odb = "build/yaupon_cpa/final.odb"
gds = "build/yaupon_cpa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yaupon_cpa_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/yaupon_cpa_scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/yaupon_cpa_bist.sdc"]

# Bench model of the kit SRAM; the same timing as the kit's, plus a stuck-bit fault for the BIST run
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]

[[macro]]
name = "pe_cluster"
lef = "build/pe_cluster/pe_cluster.lef"
gds = "build/pe_cluster/final.gds"
lib = { slow = "build/pe_cluster/pe_cluster_slow.lib", fast = "build/pe_cluster/pe_cluster_fast.lib" }
