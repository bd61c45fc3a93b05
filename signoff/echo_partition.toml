# Echo partition
include = "signoff/echo_partition.limits.toml"
design = "designs/echo_partition.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/erg_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/erg_sram_models.sv"]

# The capture buffers sit in the top, which the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/erg_sram_models.sv"]

[[mode]]
name = "func"
sdc = ["constraints/echo_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_partition/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/echo_partition/bist.sdc"]

# Port budgets, derived from the top's in the specification ("Partition port budgets")
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.1, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Full load is tracking locked with every target on, so power is taken over the steady state of each run (the
# workload run by default), which the bench reports, and not over its acquisition
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[files]
synth = "build/flow/echo_partition/synth/echo_partition.v"
def = "build/flow/echo_partition/route.def"
gds = "build/flow/echo_partition/echo_partition.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

[[retimed]]
registers = ["g_target*.u_target.u_prefetch.*", "g_target*.u_target.active"]
reason = "the layout flow's equivalence check proves the netlist, these registers included, against the RTL; the register-by-register comparison finds their next states different from some start states, so what they feed rests on its random runs"
