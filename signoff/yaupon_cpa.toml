# Yaupon-CPA top level: sign-off configuration
include = ["signoff/yaupon_cpa.limits.toml", "signoff/yaupon_cpa.power.toml"]
design = "designs/yaupon_cpa.json"
patience = 4

# The top's slew limit; the SDC of each mode sets it. The partition is held to the kit's own limits.
[timing]
max_slew_ns = 0.5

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
lef = "build/yaupon_cpa/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.v"]

# The layout takes the partition's abstract as a run-time copy with antenna values on its inputs
[[macro]]
name = "pe_cluster"
lef = "build/yaupon_cpa/kit/pe_cluster.lef"
gds = "build/pe_cluster/final.gds"
lib = { slow = "build/pe_cluster/pe_cluster_slow.lib", typical = "build/pe_cluster/pe_cluster_typ.lib", fast = "build/pe_cluster/pe_cluster_fast.lib" }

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

# benches beside the top bench
# The error-register bench checks every status_error bit after each CLRERR; the rate bench
# measures the SEND rate of message patterns and the reader's rows under full load.
[[extra_bench]]
top = "yaupon_cpa_error_tb"
files = ["tb/yaupon_cpa_error_tb.sv"]
plusargs = ["+test=select", "+test=drops", "+test=same_edge", "+test=packet", "+test=reset"]

[[extra_bench]]
top = "yaupon_cpa_rate_tb"
files = ["tb/yaupon_cpa_rate_tb.sv"]
plusargs = ["+test=shift", "+test=self_pairs", "+test=shift_west", "+test=self_alternate", "+test=reader", "+test=reader_phase"]

# planted faults
# Each takes back one function that a bench checks: the top bench must fail on the first, and
# our own runs of the extra benches on the other two.
[[fault]]
patch = "tests/faults/clrerr_select_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/drain_idle_cycle.patch"
command = "make check-bench-rtl"
says = "EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=shift"

[[fault]]
patch = "tests/faults/port_schedule_lag.patch"
command = "make check-bench-rtl"
says = "EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=reader_phase"
