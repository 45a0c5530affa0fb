# Puckrel-WDEC two-lane derivative, slice partition: limits from the specification
kind = "block"
kit = "asap7"
# About twice the slice's synthesis at two lanes: 92,428 cells with a 24-group
# gather window when planned, 91,711 with the 20-group window at the RTL freeze
cells = 185000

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

# Slice outline at the derivative's RTL freeze (specification, RTL freeze of
# the derivative): 229.176 x 230.040 um, 52,720 um2
[[goal]]
figure = "die_area_um2"
max = 52800
