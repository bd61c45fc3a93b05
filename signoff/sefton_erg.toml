# Sefton-ERG top level
include = "signoff/sefton_erg.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/erg_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/erg_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/erg_sram_models.sv"]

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

# Full load is tracking locked with every target on, so power is taken over the steady state of each run (the
# workload run by default), which the bench reports, and not over its acquisition
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[files]
synth = "build/flow/sefton_erg/synth/sefton_erg.v"
def = "build/flow/sefton_erg/final.def"
gds = "build/flow/sefton_erg/sefton_erg.gds"

# The kit's extra rule decks stay out, as they do at a release of over 10,000 cells. On this die their latch-up
# deck had not ended after 90 minutes, while the other five extra decks and the main rules took 10 to 90 minutes
# and found nothing.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shifted data for half a cycle where a scan chain passes from one clock root to the next"

# Clock-domain crossings: core_clk, host_clk and tck are asynchronous to each other
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_done", "u_packet_decoder.u_config_fifo.read_gray", "u_packet_decoder.u_status_fifo.read_gray", "u_test_controller.bist_toggle", "u_packet_decoder.fifo_reset", "u_packet_decoder.host_acknowledge"]
reason = "Gray-coded FIFO read pointers, the BIST start toggle, the BIST done flag and the stream FIFOs' reset request and its acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_decoder.u_config_fifo.write_gray", "u_packet_decoder.u_status_fifo.write_gray"]
stages = 3
gated_by = ["u_packet_decoder.fifo_reset", "u_packet_decoder.u_host_reset_seen.q", "u_packet_decoder.host_waiting", "u_packet_decoder.u_fifo_reset_sync.q"]
reason = "Gray-coded FIFO write pointers into three stages, so that a pointer cleared by one domain's reset arrives after the other side's clear; the last stage takes that clear"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_clock_control.u_tck_reset.stage", "u_mbist.u_tap_reset.stage"]
reason = "TAP reset, released in tck and in core_clk by synchronizers"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_clock_control.u_host_reset.stage"]
reason = "host domain reset, released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_control.u_core_reset.stage"]
reason = "core domain reset, released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_control.u_host_reset.stage[1]"]
to = ["u_packet_decoder.u_host_reset_sync.stage"]
reason = "the host reset is stretched in core_clk before a synchronizer takes it as data"

[[crossing]]
scheme = "qualified"
from = ["u_packet_decoder.u_config_fifo.memory"]
to = ["u_packet_decoder.u_parser.word", "u_packet_decoder.u_parser.word_last"]
reason = "configuration FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_packet_decoder.u_status_fifo.memory"]
to = ["u_packet_decoder.u_host_interface.sts_tdata", "u_packet_decoder.u_host_interface.sts_tlast"]
reason = "status FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.u_capture_a_engine.fail", "u_mbist.u_capture_b_engine.fail", "u_mbist.u_master_engine.fail", "u_part*.bist_fail"]
to = ["u_test_controller.fail_held"]
reason = "BIST fail bits are copied into tck as the synchronized done flag rises, and are read only while it stays high"

[[crossing]]
scheme = "static"
from = ["u_test_controller.wrp_mode"]
to = ["u_part*.wrp_mode"]
reason = "the wrapper mode is set through the TAP before a test and held through it"
