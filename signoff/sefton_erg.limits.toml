# Sefton-ERG top level: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "shift", "bist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["dac_*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["adc_*", "dac_*", "cfg_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_dac_msps"
min = 230.0

# Outline fixed at RTL freeze: 3,220 x 2,300 um (1.4:1)
[[goal]]
figure = "die_area_um2"
max = 7406000
