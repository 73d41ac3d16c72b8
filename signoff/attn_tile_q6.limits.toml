# attn_tile_q6: limits of the specification for the tile of the six-row derivative
kind = "block"
kit = "asap7"
cells = 60000                        # ceiling: twice the tile's planned 30,000 cells at ROWS = 6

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

# Outline fixed at RTL freeze: 78.894 x 114.210 um, sized for 58% utilization with spares
[[goal]]
figure = "die_area_um2"
max = 9010.5
