# pucch_slice: one 16-antenna slice, hardened and placed four times
kind = "block"
kit = "asap7"

# planned 25,000 cells; ceiling at twice that
cells = 50000

[limits]
# the 2 % static drop per rail is shared: 0.8 % in the slice, 1.2 % at the top
ir_drop_pct = 0.8

[routing]
# slices use M1 to M5 only
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 3.0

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

# outline at RTL freeze: 96.024 x 192.240 um, the 2:1 rectangle at 53 %
[[goal]]
figure = "die_area_um2"
max = 18460
