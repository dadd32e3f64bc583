# Pyramidpeak-TOK top (tok_top): the specification's limits for the block.
kind = "block"
kit = "asap7"

# Planned size 13,000 cells of the top's own logic. The setting is twice that,
# because synthesis settings alone move the count by about half.
cells = 26000

[limits]
# 3% at 1.25 times the dense-token power is 2.4% at that power; the top takes 2.0 of it.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each 64x64 two-port text SRAM counts 2 mW (an estimate).
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingest streams, west: the DMA is distant, so both directions get 500 ps outside.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Descriptor links, east.
[[timing.port]]
name = "m_desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Text read ports, east.
[[timing.port]]
name = "txt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# APB4, south, on pclk.
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# One driver and load for every port, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained dense-token workload, all eight streams.
[[goal]]
figure = "bench_ingest_gbytes_per_s"
min = 64.0

# Ingest to descriptor, without backpressure, worst case over the workload.
[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline: eight tiles at their 54% outline (about 107.3 x 53.7 um) in one
# column, seven channels at the 12 um maximum, west, east, south and north
# strips of 20, 30, 20 and 4.3 um, and the core margin: about 158.4 x 538.8 um.
[[goal]]
figure = "die_area_um2"
max = 85500

# Power on the dense-token workload. The signed-off block of run make-signoff-g
# draws 121.2 mW: the text SRAMs 60.1 mW as counted, the eight tiles 33.3 mW and
# the top's own cells 27.8 mW, of which 12.5 mW in 710 BUFx24 clock buffers.
# Tiles at their own goal and the top's clock tree sized for its loads should
# give about 102 mW (an estimate), and the goal keeps 6 mW of that in hand.
[[goal]]
figure = "power_mw"
max = 108
