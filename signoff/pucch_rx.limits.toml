# pucch_rx: the top level, spine logic and four slices
kind = "block"
kit = "asap7"

# planned 17,000 cells of the top level's own logic; ceiling at twice that
cells = 34000

[limits]
# the 2 % static drop per rail is shared: 1.2 % at the top, 0.8 % in each slice
ir_drop_pct = 1.2

[routing]
# top-level signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.0

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional clock at 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# tones from the fronthaul extraction block
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.380]

# decisions to the L1 control processor
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.420]

# on-chip neighbours drive and load every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# an RB-symbol accepted every 192 cycles by each slice, sustained
[[goal]]
figure = "bench_rb_cycles"
max = 192

# HARQ timeline: last tone's input register to the decisions' output register
[[goal]]
figure = "bench_harq_latency"
max = 75

# outline at RTL freeze: 197.208 x 469.800 um, four slices, 10 um channels at most and the spine band
[[goal]]
figure = "die_area_um2"
max = 92650
