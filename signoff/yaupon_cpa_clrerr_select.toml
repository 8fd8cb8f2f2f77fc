# Yaupon-CPA release 1.6: CLRERR bit select, a metal-only fix on release 1.5's routed top
include = ["signoff/yaupon_cpa.limits.toml", "signoff/yaupon_cpa.power.toml"]
design = "designs/yaupon_cpa_clrerr_select.json"
patience = 4

# The released build that the fix starts from, and the fix's own folder: the patched copy of the
# sources, its synthesis and the metal ECO stage
[vars]
release = "build"
fix = "build/yaupon_cpa_clrerr_select"
eco = "build/yaupon_cpa_clrerr_select/eco"

# The fixed layout is proved equal to the patched RTL synthesised with the top's own settings.
[files]
synth = "$fix/synth/1_synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# A metal-only fix leaves every cell, fill included, where the release put it, and the top's
# outline, ports and pins as its neighbours see them. The clock tree is kept whole as well, since a
# fix that clocks a spare flop names that flop under except. Function is proved by equiv against
# files.synth rather than frozen, because a fix changes it by design. The stage routes the patch
# up to met4, so met5 and via4, which carry the top's supply straps, keep the release's masks.
[frozen]
start = "$release/yaupon_cpa/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "metal-only ECO: cells, fill, ports, pins and the clock tree as released, met5 and via4 untouched"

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
lef = "$release/yaupon_cpa/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.v"]

# The partition as released, with its own sign-off run
[[macro]]
name = "pe_cluster"
lef = "$release/yaupon_cpa/kit/pe_cluster.lef"
gds = "$release/pe_cluster/final.gds"
lib = { slow = "$release/pe_cluster/pe_cluster_slow.lib", typical = "$release/pe_cluster/pe_cluster_typ.lib", fast = "$release/pe_cluster/pe_cluster_fast.lib" }
report = "$release/signoff/pe_cluster/report.json"

# The SRAM view limits these pins to 0.04 ns, below what any sky130hd cell drives at the slow corner; the SDC holds them to 0.5 ns
[[timing.macro_pin]]
name = ["u_mem_*/u_macro/addr0[*]", "u_mem_*/u_macro/wmask0[*]", "u_mem_*/u_macro/addr1[*]"]
reason = "the kit view's 0.04 ns input slew limit is below what any sky130hd cell drives at ss; held to the SDC's maximum transition"

# Chains 8 and 9 over the top's own flops are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
stage = "layout"
reason = "the top's own scan chains are stitched in the flow"

# The error-register bench of the patched copy, which checks every bit after each CLRERR
[[extra_bench]]
top = "yaupon_cpa_error_tb"
files = ["$fix/src/tb/yaupon_cpa_error_tb.sv"]
plusargs = ["+test=select", "+test=drops", "+test=same_edge", "+test=packet", "+test=reset"]

# The release 1.5 clear, planted in the patched copy: the benches must fail on it.
[[fault]]
patch = "tests/faults/clrerr_clear_all.patch"
fails = "bench"

# A metal-only fix adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
