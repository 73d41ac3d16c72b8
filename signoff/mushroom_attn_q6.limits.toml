# mushroom_attn_q6: limits of the specification for the top of the six-row derivative
kind = "block"
kit = "asap7"
cells = 58000                        # ceiling: twice the top's own planned 29,000 cells at ROWS = 6

[limits]
ir_drop_pct = 2.0                    # top's share of the 3% static drop; the tile holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM powers for the drop analysis; the 256x64 figure lies above the line
# between the two given ones
[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 2.5

[timing]
max_delay_ns = 1.176                 # crossings and asynchronous inputs, one core_clk period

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

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets, scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["core_clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one six-row query block every 256 cycles, sustained
[[goal]]
figure = "bench_block_cycles"
max = 256

# Outline fixed at RTL freeze: 335.664 x 334.800 um, aspect 1:1.003
[[goal]]
figure = "die_area_um2"
max = 112380.4
