# attn_tile: limits of the specification for the tile partition
kind = "block"
kit = "asap7"
cells = 52000                        # ceiling: twice the tile's planned 26,000 cells

[limits]
ir_drop_pct = 1.0                    # tile's share of the 3% static drop; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline fixed at RTL freeze: 64.746 x 94.230 um, sized for 58% utilization
[[goal]]
figure = "die_area_um2"
max = 6101.1
