# Puckrel-WDEC two-lane slice partition
include = "signoff/wdec_slice_two_lane.limits.toml"
design = "designs/wdec_slice_two_lane.json"
patience = 3

[files]
synth = "build/wdec_slice_two_lane/synth/wdec_slice_two_lane.v"
def = "build/wdec_slice_two_lane/route/route.def"
gds = "build/wdec_slice_two_lane/final/wdec_slice_two_lane.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and the RTL ties the scan outputs low"

# Boundary budgets that the top gives the slice (specification, Budgets, Slice boundary): after the 21 ps of
# uncertainty the slice takes 200 ps of a registered path (the drain read pins included, which the slice registers
# at two lanes), 240 ps of the code and codebook words, 290 ps at the two clock-gate enables and 260 ps of the row
# data; the rest lies outside it
[[timing.port]]
name = "code_last"
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "code_set"
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "code_scale*"
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "code_index*"
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "book_addr*"
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "book_data*"
modes = ["func"]
input_ns = [0.0, 0.448]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "code_valid"
modes = ["func"]
input_ns = [0.0, 0.398]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "book_valid"
modes = ["func"]
input_ns = [0.0, 0.398]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "row_data*"
modes = ["func"]
output_ns = [0.0, 0.428]
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.488]
output_ns = [0.0, 0.488]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/wdec_slice_two_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_slice_shift.sdc"]
