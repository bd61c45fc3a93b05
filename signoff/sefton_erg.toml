# Sefton-ERG top level
include = "signoff/sefton_erg.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sefton_erg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sefton_erg/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sefton_erg/bist.sdc"]

# Scan ports outside shift: the chains still end on core_clk registers, so their pins keep a budget
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The hardened partition, by the views that its flow writes
[[macro]]
name = "echo_partition"
lef = "build/flow/echo_partition/echo_partition.lef"
gds = "build/flow/echo_partition/echo_partition.gds"
lib = { slow = "build/flow/echo_partition/echo_partition_slow.lib", typical = "build/flow/echo_partition/echo_partition_typ.lib", fast = "build/flow/echo_partition/echo_partition_fast.lib" }

[files]
synth = "build/flow/sefton_erg/synth/sefton_erg.v"
def = "build/flow/sefton_erg/route.def"
gds = "build/flow/sefton_erg/sefton_erg.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shifted data for half a cycle where a scan chain passes from one clock root to the next"
