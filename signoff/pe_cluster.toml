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

# Bench model of the kit SRAM; the same timing as the kit's, plus a stuck-bit fault for the BIST run
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.v"]
