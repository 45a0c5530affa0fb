# Puckrel-WDEC block top
include = "signoff/wdec.limits.toml"
design = "designs/wdec.json"
patience = 4

# Slice views; an early run before the abstract exists takes -D slice_views=build/wdec/slice_outline
[vars]
slice_views = "build/wdec_slice/abstract"

[files]
synth = "build/wdec/synth/wdec.v"
def = "build/wdec/eco/eco.def"
gds = "build/wdec/final/wdec.gds"

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Hardened slice
[[macro]]
name = "wdec_slice"
lef = "$slice_views/wdec_slice.lef"
gds = "build/wdec_slice/final/wdec_slice.gds"
lib = { slow = "$slice_views/wdec_slice_ss.lib", typical = "$slice_views/wdec_slice_tt.lib", fast = "$slice_views/wdec_slice_ff.lib" }

# Only the error register takes written data, in bits 2:0; the other registers ignore what is written
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has writable bits only in the error register (bits 2:0, write 1 to clear); writes to the counters clear them whatever the data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n comes from outside the block, asynchronous to clk, and enters the two-flop synchronizer in the spine"

# Ports that the specification gives no budget: scan data in func, every port in shift, and the clock and reset drivers.
# rst_n is asynchronous: the SDC bounds it by set_max_delay and gives it no input delay
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/wdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdec_shift.sdc"]

# Bumps of the chip's supply, 50 um apart for each rail; rerun scripts/bump_sources.tcl (make wdec.bumps) when the die changes
[power]
# Written by scripts/bump_sources.tcl from floorplan.def
sources.VDD = [
  ["M9", 17.500, 12.040], ["M9", 17.500, 18.040], ["M9", 17.500, 24.040],
  ["M9", 17.500, 62.040], ["M9", 17.500, 68.040], ["M9", 17.500, 74.040],
  ["M9", 17.500, 112.040], ["M9", 17.500, 118.040], ["M9", 17.500, 124.040],
  ["M9", 17.500, 162.040], ["M9", 17.500, 168.040], ["M9", 17.500, 174.040],
  ["M9", 17.500, 212.040], ["M9", 17.500, 218.040], ["M9", 17.500, 224.040],
  ["M9", 17.500, 262.040], ["M9", 17.500, 268.040], ["M9", 17.500, 274.040],
  ["M9", 17.500, 312.040], ["M9", 17.500, 318.040], ["M9", 17.500, 324.040],
  ["M9", 17.500, 362.040], ["M9", 17.500, 368.040], ["M9", 17.500, 374.040],
  ["M9", 17.500, 412.040], ["M9", 17.500, 418.040], ["M9", 17.500, 424.040],
  ["M9", 67.500, 12.040], ["M9", 67.500, 18.040], ["M9", 67.500, 24.040],
  ["M9", 67.500, 62.040], ["M9", 67.500, 68.040], ["M9", 67.500, 74.040],
  ["M9", 67.500, 112.040], ["M9", 67.500, 118.040], ["M9", 67.500, 124.040],
  ["M9", 67.500, 162.040], ["M9", 67.500, 168.040], ["M9", 67.500, 174.040],
  ["M9", 67.500, 212.040], ["M9", 67.500, 218.040], ["M9", 67.500, 224.040],
  ["M9", 67.500, 262.040], ["M9", 67.500, 268.040], ["M9", 67.500, 274.040],
  ["M9", 67.500, 312.040], ["M9", 67.500, 318.040], ["M9", 67.500, 324.040],
  ["M9", 67.500, 362.040], ["M9", 67.500, 368.040], ["M9", 67.500, 374.040],
  ["M9", 67.500, 412.040], ["M9", 67.500, 418.040], ["M9", 67.500, 424.040],
  ["M9", 117.500, 12.040], ["M9", 117.500, 18.040], ["M9", 117.500, 24.040],
  ["M9", 117.500, 62.040], ["M9", 117.500, 68.040], ["M9", 117.500, 74.040],
  ["M9", 117.500, 112.040], ["M9", 117.500, 118.040], ["M9", 117.500, 124.040],
  ["M9", 117.500, 162.040], ["M9", 117.500, 168.040], ["M9", 117.500, 174.040],
  ["M9", 117.500, 212.040], ["M9", 117.500, 218.040], ["M9", 117.500, 224.040],
  ["M9", 117.500, 262.040], ["M9", 117.500, 268.040], ["M9", 117.500, 274.040],
  ["M9", 117.500, 312.040], ["M9", 117.500, 318.040], ["M9", 117.500, 324.040],
  ["M9", 117.500, 362.040], ["M9", 117.500, 368.040], ["M9", 117.500, 374.040],
  ["M9", 117.500, 412.040], ["M9", 117.500, 418.040], ["M9", 117.500, 424.040],
  ["M9", 167.500, 12.040], ["M9", 167.500, 18.040], ["M9", 167.500, 24.040],
  ["M9", 167.500, 62.040], ["M9", 167.500, 68.040], ["M9", 167.500, 74.040],
  ["M9", 167.500, 112.040], ["M9", 167.500, 118.040], ["M9", 167.500, 124.040],
  ["M9", 167.500, 162.040], ["M9", 167.500, 168.040], ["M9", 167.500, 174.040],
  ["M9", 167.500, 212.040], ["M9", 167.500, 218.040], ["M9", 167.500, 224.040],
  ["M9", 167.500, 262.040], ["M9", 167.500, 268.040], ["M9", 167.500, 274.040],
  ["M9", 167.500, 312.040], ["M9", 167.500, 318.040], ["M9", 167.500, 324.040],
  ["M9", 167.500, 362.040], ["M9", 167.500, 368.040], ["M9", 167.500, 374.040],
  ["M9", 167.500, 412.040], ["M9", 167.500, 418.040], ["M9", 167.500, 424.040],
  ["M9", 217.500, 12.040], ["M9", 217.500, 18.040], ["M9", 217.500, 24.040],
  ["M9", 217.500, 62.040], ["M9", 217.500, 68.040], ["M9", 217.500, 74.040],
  ["M9", 217.500, 112.040], ["M9", 217.500, 118.040], ["M9", 217.500, 124.040],
  ["M9", 217.500, 162.040], ["M9", 217.500, 168.040], ["M9", 217.500, 174.040],
  ["M9", 217.500, 212.040], ["M9", 217.500, 218.040], ["M9", 217.500, 224.040],
  ["M9", 217.500, 262.040], ["M9", 217.500, 268.040], ["M9", 217.500, 274.040],
  ["M9", 217.500, 312.040], ["M9", 217.500, 318.040], ["M9", 217.500, 324.040],
  ["M9", 217.500, 362.040], ["M9", 217.500, 368.040], ["M9", 217.500, 374.040],
  ["M9", 217.500, 412.040], ["M9", 217.500, 418.040], ["M9", 217.500, 424.040],
  ["M9", 267.500, 12.040], ["M9", 267.500, 18.040], ["M9", 267.500, 24.040],
  ["M9", 267.500, 62.040], ["M9", 267.500, 68.040], ["M9", 267.500, 74.040],
  ["M9", 267.500, 112.040], ["M9", 267.500, 118.040], ["M9", 267.500, 124.040],
  ["M9", 267.500, 162.040], ["M9", 267.500, 168.040], ["M9", 267.500, 174.040],
  ["M9", 267.500, 212.040], ["M9", 267.500, 218.040], ["M9", 267.500, 224.040],
  ["M9", 267.500, 262.040], ["M9", 267.500, 268.040], ["M9", 267.500, 274.040],
  ["M9", 267.500, 312.040], ["M9", 267.500, 318.040], ["M9", 267.500, 324.040],
  ["M9", 267.500, 362.040], ["M9", 267.500, 368.040], ["M9", 267.500, 374.040],
  ["M9", 267.500, 412.040], ["M9", 267.500, 418.040], ["M9", 267.500, 424.040],
  ["M9", 317.500, 12.040], ["M9", 317.500, 18.040], ["M9", 317.500, 24.040],
  ["M9", 317.500, 62.040], ["M9", 317.500, 68.040], ["M9", 317.500, 74.040],
  ["M9", 317.500, 112.040], ["M9", 317.500, 118.040], ["M9", 317.500, 124.040],
  ["M9", 317.500, 162.040], ["M9", 317.500, 168.040], ["M9", 317.500, 174.040],
  ["M9", 317.500, 212.040], ["M9", 317.500, 218.040], ["M9", 317.500, 224.040],
  ["M9", 317.500, 262.040], ["M9", 317.500, 268.040], ["M9", 317.500, 274.040],
  ["M9", 317.500, 312.040], ["M9", 317.500, 318.040], ["M9", 317.500, 324.040],
  ["M9", 317.500, 362.040], ["M9", 317.500, 368.040], ["M9", 317.500, 374.040],
  ["M9", 317.500, 412.040], ["M9", 317.500, 418.040], ["M9", 317.500, 424.040],
  ["M9", 367.500, 12.040], ["M9", 367.500, 18.040], ["M9", 367.500, 24.040],
  ["M9", 367.500, 62.040], ["M9", 367.500, 68.040], ["M9", 367.500, 74.040],
  ["M9", 367.500, 112.040], ["M9", 367.500, 118.040], ["M9", 367.500, 124.040],
  ["M9", 367.500, 162.040], ["M9", 367.500, 168.040], ["M9", 367.500, 174.040],
  ["M9", 367.500, 212.040], ["M9", 367.500, 218.040], ["M9", 367.500, 224.040],
  ["M9", 367.500, 262.040], ["M9", 367.500, 268.040], ["M9", 367.500, 274.040],
  ["M9", 367.500, 312.040], ["M9", 367.500, 318.040], ["M9", 367.500, 324.040],
  ["M9", 367.500, 362.040], ["M9", 367.500, 368.040], ["M9", 367.500, 374.040],
  ["M9", 367.500, 412.040], ["M9", 367.500, 418.040], ["M9", 367.500, 424.040],
  ["M9", 417.500, 12.040], ["M9", 417.500, 18.040], ["M9", 417.500, 24.040],
  ["M9", 417.500, 62.040], ["M9", 417.500, 68.040], ["M9", 417.500, 74.040],
  ["M9", 417.500, 112.040], ["M9", 417.500, 118.040], ["M9", 417.500, 124.040],
  ["M9", 417.500, 162.040], ["M9", 417.500, 168.040], ["M9", 417.500, 174.040],
  ["M9", 417.500, 212.040], ["M9", 417.500, 218.040], ["M9", 417.500, 224.040],
  ["M9", 417.500, 262.040], ["M9", 417.500, 268.040], ["M9", 417.500, 274.040],
  ["M9", 417.500, 312.040], ["M9", 417.500, 318.040], ["M9", 417.500, 324.040],
  ["M9", 417.500, 362.040], ["M9", 417.500, 368.040], ["M9", 417.500, 374.040],
  ["M9", 417.500, 412.040], ["M9", 417.500, 418.040], ["M9", 417.500, 424.040],
  ["M9", 467.500, 12.040], ["M9", 467.500, 18.040], ["M9", 467.500, 24.040],
  ["M9", 467.500, 62.040], ["M9", 467.500, 68.040], ["M9", 467.500, 74.040],
  ["M9", 467.500, 112.040], ["M9", 467.500, 118.040], ["M9", 467.500, 124.040],
  ["M9", 467.500, 162.040], ["M9", 467.500, 168.040], ["M9", 467.500, 174.040],
  ["M9", 467.500, 212.040], ["M9", 467.500, 218.040], ["M9", 467.500, 224.040],
  ["M9", 467.500, 262.040], ["M9", 467.500, 268.040], ["M9", 467.500, 274.040],
  ["M9", 467.500, 312.040], ["M9", 467.500, 318.040], ["M9", 467.500, 324.040],
  ["M9", 467.500, 362.040], ["M9", 467.500, 368.040], ["M9", 467.500, 374.040],
  ["M9", 467.500, 412.040], ["M9", 467.500, 418.040], ["M9", 467.500, 424.040],
]
sources.VSS = [
  ["M9", 30.000, 24.540], ["M9", 30.000, 30.540], ["M9", 30.000, 36.540],
  ["M9", 30.000, 74.540], ["M9", 30.000, 80.540], ["M9", 30.000, 86.540],
  ["M9", 30.000, 124.540], ["M9", 30.000, 130.540], ["M9", 30.000, 136.540],
  ["M9", 30.000, 174.540], ["M9", 30.000, 180.540], ["M9", 30.000, 186.540],
  ["M9", 30.000, 224.540], ["M9", 30.000, 230.540], ["M9", 30.000, 236.540],
  ["M9", 30.000, 274.540], ["M9", 30.000, 280.540], ["M9", 30.000, 286.540],
  ["M9", 30.000, 324.540], ["M9", 30.000, 330.540], ["M9", 30.000, 336.540],
  ["M9", 30.000, 374.540], ["M9", 30.000, 380.540], ["M9", 30.000, 386.540],
  ["M9", 30.000, 424.540], ["M9", 30.000, 430.540],
  ["M9", 80.000, 24.540], ["M9", 80.000, 30.540], ["M9", 80.000, 36.540],
  ["M9", 80.000, 74.540], ["M9", 80.000, 80.540], ["M9", 80.000, 86.540],
  ["M9", 80.000, 124.540], ["M9", 80.000, 130.540], ["M9", 80.000, 136.540],
  ["M9", 80.000, 174.540], ["M9", 80.000, 180.540], ["M9", 80.000, 186.540],
  ["M9", 80.000, 224.540], ["M9", 80.000, 230.540], ["M9", 80.000, 236.540],
  ["M9", 80.000, 274.540], ["M9", 80.000, 280.540], ["M9", 80.000, 286.540],
  ["M9", 80.000, 324.540], ["M9", 80.000, 330.540], ["M9", 80.000, 336.540],
  ["M9", 80.000, 374.540], ["M9", 80.000, 380.540], ["M9", 80.000, 386.540],
  ["M9", 80.000, 424.540], ["M9", 80.000, 430.540],
  ["M9", 130.000, 24.540], ["M9", 130.000, 30.540], ["M9", 130.000, 36.540],
  ["M9", 130.000, 74.540], ["M9", 130.000, 80.540], ["M9", 130.000, 86.540],
  ["M9", 130.000, 124.540], ["M9", 130.000, 130.540], ["M9", 130.000, 136.540],
  ["M9", 130.000, 174.540], ["M9", 130.000, 180.540], ["M9", 130.000, 186.540],
  ["M9", 130.000, 224.540], ["M9", 130.000, 230.540], ["M9", 130.000, 236.540],
  ["M9", 130.000, 274.540], ["M9", 130.000, 280.540], ["M9", 130.000, 286.540],
  ["M9", 130.000, 324.540], ["M9", 130.000, 330.540], ["M9", 130.000, 336.540],
  ["M9", 130.000, 374.540], ["M9", 130.000, 380.540], ["M9", 130.000, 386.540],
  ["M9", 130.000, 424.540], ["M9", 130.000, 430.540],
  ["M9", 180.000, 24.540], ["M9", 180.000, 30.540], ["M9", 180.000, 36.540],
  ["M9", 180.000, 74.540], ["M9", 180.000, 80.540], ["M9", 180.000, 86.540],
  ["M9", 180.000, 124.540], ["M9", 180.000, 130.540], ["M9", 180.000, 136.540],
  ["M9", 180.000, 174.540], ["M9", 180.000, 180.540], ["M9", 180.000, 186.540],
  ["M9", 180.000, 224.540], ["M9", 180.000, 230.540], ["M9", 180.000, 236.540],
  ["M9", 180.000, 274.540], ["M9", 180.000, 280.540], ["M9", 180.000, 286.540],
  ["M9", 180.000, 324.540], ["M9", 180.000, 330.540], ["M9", 180.000, 336.540],
  ["M9", 180.000, 374.540], ["M9", 180.000, 380.540], ["M9", 180.000, 386.540],
  ["M9", 180.000, 424.540], ["M9", 180.000, 430.540],
  ["M9", 230.000, 24.540], ["M9", 230.000, 30.540], ["M9", 230.000, 36.540],
  ["M9", 230.000, 74.540], ["M9", 230.000, 80.540], ["M9", 230.000, 86.540],
  ["M9", 230.000, 124.540], ["M9", 230.000, 130.540], ["M9", 230.000, 136.540],
  ["M9", 230.000, 174.540], ["M9", 230.000, 180.540], ["M9", 230.000, 186.540],
  ["M9", 230.000, 224.540], ["M9", 230.000, 230.540], ["M9", 230.000, 236.540],
  ["M9", 230.000, 274.540], ["M9", 230.000, 280.540], ["M9", 230.000, 286.540],
  ["M9", 230.000, 324.540], ["M9", 230.000, 330.540], ["M9", 230.000, 336.540],
  ["M9", 230.000, 374.540], ["M9", 230.000, 380.540], ["M9", 230.000, 386.540],
  ["M9", 230.000, 424.540], ["M9", 230.000, 430.540],
  ["M9", 280.000, 24.540], ["M9", 280.000, 30.540], ["M9", 280.000, 36.540],
  ["M9", 280.000, 74.540], ["M9", 280.000, 80.540], ["M9", 280.000, 86.540],
  ["M9", 280.000, 124.540], ["M9", 280.000, 130.540], ["M9", 280.000, 136.540],
  ["M9", 280.000, 174.540], ["M9", 280.000, 180.540], ["M9", 280.000, 186.540],
  ["M9", 280.000, 224.540], ["M9", 280.000, 230.540], ["M9", 280.000, 236.540],
  ["M9", 280.000, 274.540], ["M9", 280.000, 280.540], ["M9", 280.000, 286.540],
  ["M9", 280.000, 324.540], ["M9", 280.000, 330.540], ["M9", 280.000, 336.540],
  ["M9", 280.000, 374.540], ["M9", 280.000, 380.540], ["M9", 280.000, 386.540],
  ["M9", 280.000, 424.540], ["M9", 280.000, 430.540],
  ["M9", 330.000, 24.540], ["M9", 330.000, 30.540], ["M9", 330.000, 36.540],
  ["M9", 330.000, 74.540], ["M9", 330.000, 80.540], ["M9", 330.000, 86.540],
  ["M9", 330.000, 124.540], ["M9", 330.000, 130.540], ["M9", 330.000, 136.540],
  ["M9", 330.000, 174.540], ["M9", 330.000, 180.540], ["M9", 330.000, 186.540],
  ["M9", 330.000, 224.540], ["M9", 330.000, 230.540], ["M9", 330.000, 236.540],
  ["M9", 330.000, 274.540], ["M9", 330.000, 280.540], ["M9", 330.000, 286.540],
  ["M9", 330.000, 324.540], ["M9", 330.000, 330.540], ["M9", 330.000, 336.540],
  ["M9", 330.000, 374.540], ["M9", 330.000, 380.540], ["M9", 330.000, 386.540],
  ["M9", 330.000, 424.540], ["M9", 330.000, 430.540],
  ["M9", 380.000, 24.540], ["M9", 380.000, 30.540], ["M9", 380.000, 36.540],
  ["M9", 380.000, 74.540], ["M9", 380.000, 80.540], ["M9", 380.000, 86.540],
  ["M9", 380.000, 124.540], ["M9", 380.000, 130.540], ["M9", 380.000, 136.540],
  ["M9", 380.000, 174.540], ["M9", 380.000, 180.540], ["M9", 380.000, 186.540],
  ["M9", 380.000, 224.540], ["M9", 380.000, 230.540], ["M9", 380.000, 236.540],
  ["M9", 380.000, 274.540], ["M9", 380.000, 280.540], ["M9", 380.000, 286.540],
  ["M9", 380.000, 324.540], ["M9", 380.000, 330.540], ["M9", 380.000, 336.540],
  ["M9", 380.000, 374.540], ["M9", 380.000, 380.540], ["M9", 380.000, 386.540],
  ["M9", 380.000, 424.540], ["M9", 380.000, 430.540],
  ["M9", 430.000, 24.540], ["M9", 430.000, 30.540], ["M9", 430.000, 36.540],
  ["M9", 430.000, 74.540], ["M9", 430.000, 80.540], ["M9", 430.000, 86.540],
  ["M9", 430.000, 124.540], ["M9", 430.000, 130.540], ["M9", 430.000, 136.540],
  ["M9", 430.000, 174.540], ["M9", 430.000, 180.540], ["M9", 430.000, 186.540],
  ["M9", 430.000, 224.540], ["M9", 430.000, 230.540], ["M9", 430.000, 236.540],
  ["M9", 430.000, 274.540], ["M9", 430.000, 280.540], ["M9", 430.000, 286.540],
  ["M9", 430.000, 324.540], ["M9", 430.000, 330.540], ["M9", 430.000, 336.540],
  ["M9", 430.000, 374.540], ["M9", 430.000, 380.540], ["M9", 430.000, 386.540],
  ["M9", 430.000, 424.540], ["M9", 430.000, 430.540],
]
