# Puckrel-WDEC two-lane derivative, slice partition: limits from the specification
kind = "block"
kit = "asap7"
# Twice the first two-lane synthesis of the slice (92,428 cells, 24-group gather window)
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
