# Pyramidpeak-TOK tile (tok_tile): the specification's limits for the hardened tile.
# Eight copies sit on the switched supply VDD_TOK. Port budgets of this partition
# follow the implementation and stand in the project's own configuration.
kind = "block"
kit = "asap7"

# Planned size 20,000 cells a tile. The setting is twice that, because synthesis
# settings alone move the count by about half.
cells = 40000

[limits]
# 3% at 1.25 times the dense-token power is 2.4% at that power; the tile takes 0.4 of it.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 54% utilization, 2:1. The routed tile's cells cover 3,014 um2
# (run tile-route-b), which at 54% is 5,582 um2 of core, and the 0.54 um core
# margin makes the die about 3% larger than its core.
[[goal]]
figure = "die_area_um2"
max = 5800

# Power on the dense-token workload. The signed-off tile of run make-signoff-g
# draws 4.17 mW, 1.89 mW of it in 170 BUFx24 clock buffers that drive about 14
# flops each. A clock tree sized for its loads should bring the tile to about
# 2.8 mW (an estimate), and the goal keeps 0.6 mW of that in hand.
[[goal]]
figure = "power_mw"
max = 3.4
