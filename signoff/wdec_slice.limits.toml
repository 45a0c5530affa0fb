# Puckrel-WDEC slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 135000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_64x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Slice outline at RTL freeze: 63% utilization at the floorplan (196.344 x 197.640 um)
[[goal]]
figure = "die_area_um2"
max = 38900
