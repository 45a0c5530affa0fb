# Puckrel-WDEC two-lane block top
include = "signoff/wdec_two_lane.limits.toml"
design = "designs/wdec_two_lane.json"
patience = 4

# Slice views; an early run before the abstract exists takes -D slice_views=build/wdec_two_lane/slice_outline
[vars]
slice_views = "build/wdec_slice_two_lane/abstract"

[files]
synth = "build/wdec_two_lane/synth/wdec_two_lane.v"
def = "build/wdec_two_lane/eco/eco.def"
gds = "build/wdec_two_lane/final/wdec_two_lane.gds"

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
gds = "build/wdec_slice_two_lane/final/wdec_slice_two_lane.gds"
report = "build/signoff/wdec_slice_two_lane/report.json"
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

# Bumps of the chip's supply, 50 um apart for each rail; rerun scripts/bump_sources.tcl (make wdec_two_lane.bumps) when the die changes
[power]
# Written by scripts/bump_sources.tcl from floorplan.def
sources.VDD = [
  ["M9", 8.125, 6.500], ["M9", 8.125, 12.500], ["M9", 8.125, 18.500], ["M9", 14.375, 6.500], ["M9", 14.375, 12.500], ["M9", 14.375, 18.500],
  ["M9", 8.125, 56.500], ["M9", 8.125, 62.500], ["M9", 8.125, 68.500], ["M9", 14.375, 56.500], ["M9", 14.375, 62.500], ["M9", 14.375, 68.500],
  ["M9", 8.125, 106.500], ["M9", 8.125, 112.500], ["M9", 8.125, 118.500], ["M9", 14.375, 106.500], ["M9", 14.375, 112.500], ["M9", 14.375, 118.500],
  ["M9", 8.125, 156.500], ["M9", 8.125, 162.500], ["M9", 8.125, 168.500], ["M9", 14.375, 156.500], ["M9", 14.375, 162.500], ["M9", 14.375, 168.500],
  ["M9", 8.125, 206.500], ["M9", 8.125, 212.500], ["M9", 8.125, 218.500], ["M9", 14.375, 206.500], ["M9", 14.375, 212.500], ["M9", 14.375, 218.500],
  ["M9", 8.125, 256.500], ["M9", 8.125, 262.500], ["M9", 8.125, 268.500], ["M9", 14.375, 256.500], ["M9", 14.375, 262.500], ["M9", 14.375, 268.500],
  ["M9", 8.125, 306.500], ["M9", 8.125, 312.500], ["M9", 8.125, 318.500], ["M9", 14.375, 306.500], ["M9", 14.375, 312.500], ["M9", 14.375, 318.500],
  ["M9", 8.125, 356.500], ["M9", 8.125, 362.500], ["M9", 8.125, 368.500], ["M9", 14.375, 356.500], ["M9", 14.375, 362.500], ["M9", 14.375, 368.500],
  ["M9", 8.125, 406.500], ["M9", 8.125, 412.500], ["M9", 8.125, 418.500], ["M9", 14.375, 406.500], ["M9", 14.375, 412.500], ["M9", 14.375, 418.500],
  ["M9", 8.125, 456.500], ["M9", 8.125, 462.500], ["M9", 8.125, 468.500], ["M9", 14.375, 456.500], ["M9", 14.375, 462.500], ["M9", 14.375, 468.500],
  ["M9", 58.125, 6.500], ["M9", 58.125, 12.500], ["M9", 58.125, 18.500], ["M9", 64.375, 6.500], ["M9", 64.375, 12.500], ["M9", 64.375, 18.500],
  ["M9", 58.125, 56.500], ["M9", 58.125, 62.500], ["M9", 58.125, 68.500], ["M9", 64.375, 56.500], ["M9", 64.375, 62.500], ["M9", 64.375, 68.500],
  ["M9", 58.125, 106.500], ["M9", 58.125, 112.500], ["M9", 58.125, 118.500], ["M9", 64.375, 106.500], ["M9", 64.375, 112.500], ["M9", 64.375, 118.500],
  ["M9", 58.125, 156.500], ["M9", 58.125, 162.500], ["M9", 58.125, 168.500], ["M9", 64.375, 156.500], ["M9", 64.375, 162.500], ["M9", 64.375, 168.500],
  ["M9", 58.125, 206.500], ["M9", 58.125, 212.500], ["M9", 58.125, 218.500], ["M9", 64.375, 206.500], ["M9", 64.375, 212.500], ["M9", 64.375, 218.500],
  ["M9", 58.125, 256.500], ["M9", 58.125, 262.500], ["M9", 58.125, 268.500], ["M9", 64.375, 256.500], ["M9", 64.375, 262.500], ["M9", 64.375, 268.500],
  ["M9", 58.125, 306.500], ["M9", 58.125, 312.500], ["M9", 58.125, 318.500], ["M9", 64.375, 306.500], ["M9", 64.375, 312.500], ["M9", 64.375, 318.500],
  ["M9", 58.125, 356.500], ["M9", 58.125, 362.500], ["M9", 58.125, 368.500], ["M9", 64.375, 356.500], ["M9", 64.375, 362.500], ["M9", 64.375, 368.500],
  ["M9", 58.125, 406.500], ["M9", 58.125, 412.500], ["M9", 58.125, 418.500], ["M9", 64.375, 406.500], ["M9", 64.375, 412.500], ["M9", 64.375, 418.500],
  ["M9", 58.125, 456.500], ["M9", 58.125, 462.500], ["M9", 58.125, 468.500], ["M9", 64.375, 456.500], ["M9", 64.375, 462.500], ["M9", 64.375, 468.500],
  ["M9", 108.125, 6.500], ["M9", 108.125, 12.500], ["M9", 108.125, 18.500], ["M9", 114.375, 6.500], ["M9", 114.375, 12.500], ["M9", 114.375, 18.500],
  ["M9", 108.125, 56.500], ["M9", 108.125, 62.500], ["M9", 108.125, 68.500], ["M9", 114.375, 56.500], ["M9", 114.375, 62.500], ["M9", 114.375, 68.500],
  ["M9", 108.125, 106.500], ["M9", 108.125, 112.500], ["M9", 108.125, 118.500], ["M9", 114.375, 106.500], ["M9", 114.375, 112.500], ["M9", 114.375, 118.500],
  ["M9", 108.125, 156.500], ["M9", 108.125, 162.500], ["M9", 108.125, 168.500], ["M9", 114.375, 156.500], ["M9", 114.375, 162.500], ["M9", 114.375, 168.500],
  ["M9", 108.125, 206.500], ["M9", 108.125, 212.500], ["M9", 108.125, 218.500], ["M9", 114.375, 206.500], ["M9", 114.375, 212.500], ["M9", 114.375, 218.500],
  ["M9", 108.125, 256.500], ["M9", 108.125, 262.500], ["M9", 108.125, 268.500], ["M9", 114.375, 256.500], ["M9", 114.375, 262.500], ["M9", 114.375, 268.500],
  ["M9", 108.125, 306.500], ["M9", 108.125, 312.500], ["M9", 108.125, 318.500], ["M9", 114.375, 306.500], ["M9", 114.375, 312.500], ["M9", 114.375, 318.500],
  ["M9", 108.125, 356.500], ["M9", 108.125, 362.500], ["M9", 108.125, 368.500], ["M9", 114.375, 356.500], ["M9", 114.375, 362.500], ["M9", 114.375, 368.500],
  ["M9", 108.125, 406.500], ["M9", 108.125, 412.500], ["M9", 108.125, 418.500], ["M9", 114.375, 406.500], ["M9", 114.375, 412.500], ["M9", 114.375, 418.500],
  ["M9", 108.125, 456.500], ["M9", 108.125, 462.500], ["M9", 108.125, 468.500], ["M9", 114.375, 456.500], ["M9", 114.375, 462.500], ["M9", 114.375, 468.500],
  ["M9", 158.125, 6.500], ["M9", 158.125, 12.500], ["M9", 158.125, 18.500], ["M9", 164.375, 6.500], ["M9", 164.375, 12.500], ["M9", 164.375, 18.500],
  ["M9", 158.125, 56.500], ["M9", 158.125, 62.500], ["M9", 158.125, 68.500], ["M9", 164.375, 56.500], ["M9", 164.375, 62.500], ["M9", 164.375, 68.500],
  ["M9", 158.125, 106.500], ["M9", 158.125, 112.500], ["M9", 158.125, 118.500], ["M9", 164.375, 106.500], ["M9", 164.375, 112.500], ["M9", 164.375, 118.500],
  ["M9", 158.125, 156.500], ["M9", 158.125, 162.500], ["M9", 158.125, 168.500], ["M9", 164.375, 156.500], ["M9", 164.375, 162.500], ["M9", 164.375, 168.500],
  ["M9", 158.125, 206.500], ["M9", 158.125, 212.500], ["M9", 158.125, 218.500], ["M9", 164.375, 206.500], ["M9", 164.375, 212.500], ["M9", 164.375, 218.500],
  ["M9", 158.125, 256.500], ["M9", 158.125, 262.500], ["M9", 158.125, 268.500], ["M9", 164.375, 256.500], ["M9", 164.375, 262.500], ["M9", 164.375, 268.500],
  ["M9", 158.125, 306.500], ["M9", 158.125, 312.500], ["M9", 158.125, 318.500], ["M9", 164.375, 306.500], ["M9", 164.375, 312.500], ["M9", 164.375, 318.500],
  ["M9", 158.125, 356.500], ["M9", 158.125, 362.500], ["M9", 158.125, 368.500], ["M9", 164.375, 356.500], ["M9", 164.375, 362.500], ["M9", 164.375, 368.500],
  ["M9", 158.125, 406.500], ["M9", 158.125, 412.500], ["M9", 158.125, 418.500], ["M9", 164.375, 406.500], ["M9", 164.375, 412.500], ["M9", 164.375, 418.500],
  ["M9", 158.125, 456.500], ["M9", 158.125, 462.500], ["M9", 158.125, 468.500], ["M9", 164.375, 456.500], ["M9", 164.375, 462.500], ["M9", 164.375, 468.500],
  ["M9", 208.125, 6.500], ["M9", 208.125, 12.500], ["M9", 208.125, 18.500], ["M9", 214.375, 6.500], ["M9", 214.375, 12.500], ["M9", 214.375, 18.500],
  ["M9", 208.125, 56.500], ["M9", 208.125, 62.500], ["M9", 208.125, 68.500], ["M9", 214.375, 56.500], ["M9", 214.375, 62.500], ["M9", 214.375, 68.500],
  ["M9", 208.125, 106.500], ["M9", 208.125, 112.500], ["M9", 208.125, 118.500], ["M9", 214.375, 106.500], ["M9", 214.375, 112.500], ["M9", 214.375, 118.500],
  ["M9", 208.125, 156.500], ["M9", 208.125, 162.500], ["M9", 208.125, 168.500], ["M9", 214.375, 156.500], ["M9", 214.375, 162.500], ["M9", 214.375, 168.500],
  ["M9", 208.125, 206.500], ["M9", 208.125, 212.500], ["M9", 208.125, 218.500], ["M9", 214.375, 206.500], ["M9", 214.375, 212.500], ["M9", 214.375, 218.500],
  ["M9", 208.125, 256.500], ["M9", 208.125, 262.500], ["M9", 208.125, 268.500], ["M9", 214.375, 256.500], ["M9", 214.375, 262.500], ["M9", 214.375, 268.500],
  ["M9", 208.125, 306.500], ["M9", 208.125, 312.500], ["M9", 208.125, 318.500], ["M9", 214.375, 306.500], ["M9", 214.375, 312.500], ["M9", 214.375, 318.500],
  ["M9", 208.125, 356.500], ["M9", 208.125, 362.500], ["M9", 208.125, 368.500], ["M9", 214.375, 356.500], ["M9", 214.375, 362.500], ["M9", 214.375, 368.500],
  ["M9", 208.125, 406.500], ["M9", 208.125, 412.500], ["M9", 208.125, 418.500], ["M9", 214.375, 406.500], ["M9", 214.375, 412.500], ["M9", 214.375, 418.500],
  ["M9", 208.125, 456.500], ["M9", 208.125, 462.500], ["M9", 208.125, 468.500], ["M9", 214.375, 456.500], ["M9", 214.375, 462.500], ["M9", 214.375, 468.500],
  ["M9", 258.125, 6.500], ["M9", 258.125, 12.500], ["M9", 258.125, 18.500], ["M9", 264.375, 6.500], ["M9", 264.375, 12.500], ["M9", 264.375, 18.500],
  ["M9", 258.125, 56.500], ["M9", 258.125, 62.500], ["M9", 258.125, 68.500], ["M9", 264.375, 56.500], ["M9", 264.375, 62.500], ["M9", 264.375, 68.500],
  ["M9", 258.125, 106.500], ["M9", 258.125, 112.500], ["M9", 258.125, 118.500], ["M9", 264.375, 106.500], ["M9", 264.375, 112.500], ["M9", 264.375, 118.500],
  ["M9", 258.125, 156.500], ["M9", 258.125, 162.500], ["M9", 258.125, 168.500], ["M9", 264.375, 156.500], ["M9", 264.375, 162.500], ["M9", 264.375, 168.500],
  ["M9", 258.125, 206.500], ["M9", 258.125, 212.500], ["M9", 258.125, 218.500], ["M9", 264.375, 206.500], ["M9", 264.375, 212.500], ["M9", 264.375, 218.500],
  ["M9", 258.125, 256.500], ["M9", 258.125, 262.500], ["M9", 258.125, 268.500], ["M9", 264.375, 256.500], ["M9", 264.375, 262.500], ["M9", 264.375, 268.500],
  ["M9", 258.125, 306.500], ["M9", 258.125, 312.500], ["M9", 258.125, 318.500], ["M9", 264.375, 306.500], ["M9", 264.375, 312.500], ["M9", 264.375, 318.500],
  ["M9", 258.125, 356.500], ["M9", 258.125, 362.500], ["M9", 258.125, 368.500], ["M9", 264.375, 356.500], ["M9", 264.375, 362.500], ["M9", 264.375, 368.500],
  ["M9", 258.125, 406.500], ["M9", 258.125, 412.500], ["M9", 258.125, 418.500], ["M9", 264.375, 406.500], ["M9", 264.375, 412.500], ["M9", 264.375, 418.500],
  ["M9", 258.125, 456.500], ["M9", 258.125, 462.500], ["M9", 258.125, 468.500], ["M9", 264.375, 456.500], ["M9", 264.375, 462.500], ["M9", 264.375, 468.500],
  ["M9", 308.125, 6.500], ["M9", 308.125, 12.500], ["M9", 308.125, 18.500], ["M9", 314.375, 6.500], ["M9", 314.375, 12.500], ["M9", 314.375, 18.500],
  ["M9", 308.125, 56.500], ["M9", 308.125, 62.500], ["M9", 308.125, 68.500], ["M9", 314.375, 56.500], ["M9", 314.375, 62.500], ["M9", 314.375, 68.500],
  ["M9", 308.125, 106.500], ["M9", 308.125, 112.500], ["M9", 308.125, 118.500], ["M9", 314.375, 106.500], ["M9", 314.375, 112.500], ["M9", 314.375, 118.500],
  ["M9", 308.125, 156.500], ["M9", 308.125, 162.500], ["M9", 308.125, 168.500], ["M9", 314.375, 156.500], ["M9", 314.375, 162.500], ["M9", 314.375, 168.500],
  ["M9", 308.125, 206.500], ["M9", 308.125, 212.500], ["M9", 308.125, 218.500], ["M9", 314.375, 206.500], ["M9", 314.375, 212.500], ["M9", 314.375, 218.500],
  ["M9", 308.125, 256.500], ["M9", 308.125, 262.500], ["M9", 308.125, 268.500], ["M9", 314.375, 256.500], ["M9", 314.375, 262.500], ["M9", 314.375, 268.500],
  ["M9", 308.125, 306.500], ["M9", 308.125, 312.500], ["M9", 308.125, 318.500], ["M9", 314.375, 306.500], ["M9", 314.375, 312.500], ["M9", 314.375, 318.500],
  ["M9", 308.125, 356.500], ["M9", 308.125, 362.500], ["M9", 308.125, 368.500], ["M9", 314.375, 356.500], ["M9", 314.375, 362.500], ["M9", 314.375, 368.500],
  ["M9", 308.125, 406.500], ["M9", 308.125, 412.500], ["M9", 308.125, 418.500], ["M9", 314.375, 406.500], ["M9", 314.375, 412.500], ["M9", 314.375, 418.500],
  ["M9", 308.125, 456.500], ["M9", 308.125, 462.500], ["M9", 308.125, 468.500], ["M9", 314.375, 456.500], ["M9", 314.375, 462.500], ["M9", 314.375, 468.500],
  ["M9", 358.125, 6.500], ["M9", 358.125, 12.500], ["M9", 358.125, 18.500], ["M9", 364.375, 6.500], ["M9", 364.375, 12.500], ["M9", 364.375, 18.500],
  ["M9", 358.125, 56.500], ["M9", 358.125, 62.500], ["M9", 358.125, 68.500], ["M9", 364.375, 56.500], ["M9", 364.375, 62.500], ["M9", 364.375, 68.500],
  ["M9", 358.125, 106.500], ["M9", 358.125, 112.500], ["M9", 358.125, 118.500], ["M9", 364.375, 106.500], ["M9", 364.375, 112.500], ["M9", 364.375, 118.500],
  ["M9", 358.125, 156.500], ["M9", 358.125, 162.500], ["M9", 358.125, 168.500], ["M9", 364.375, 156.500], ["M9", 364.375, 162.500], ["M9", 364.375, 168.500],
  ["M9", 358.125, 206.500], ["M9", 358.125, 212.500], ["M9", 358.125, 218.500], ["M9", 364.375, 206.500], ["M9", 364.375, 212.500], ["M9", 364.375, 218.500],
  ["M9", 358.125, 256.500], ["M9", 358.125, 262.500], ["M9", 358.125, 268.500], ["M9", 364.375, 256.500], ["M9", 364.375, 262.500], ["M9", 364.375, 268.500],
  ["M9", 358.125, 306.500], ["M9", 358.125, 312.500], ["M9", 358.125, 318.500], ["M9", 364.375, 306.500], ["M9", 364.375, 312.500], ["M9", 364.375, 318.500],
  ["M9", 358.125, 356.500], ["M9", 358.125, 362.500], ["M9", 358.125, 368.500], ["M9", 364.375, 356.500], ["M9", 364.375, 362.500], ["M9", 364.375, 368.500],
  ["M9", 358.125, 406.500], ["M9", 358.125, 412.500], ["M9", 358.125, 418.500], ["M9", 364.375, 406.500], ["M9", 364.375, 412.500], ["M9", 364.375, 418.500],
  ["M9", 358.125, 456.500], ["M9", 358.125, 462.500], ["M9", 358.125, 468.500], ["M9", 364.375, 456.500], ["M9", 364.375, 462.500], ["M9", 364.375, 468.500],
  ["M9", 408.125, 6.500], ["M9", 408.125, 12.500], ["M9", 408.125, 18.500], ["M9", 414.375, 6.500], ["M9", 414.375, 12.500], ["M9", 414.375, 18.500],
  ["M9", 408.125, 56.500], ["M9", 408.125, 62.500], ["M9", 408.125, 68.500], ["M9", 414.375, 56.500], ["M9", 414.375, 62.500], ["M9", 414.375, 68.500],
  ["M9", 408.125, 106.500], ["M9", 408.125, 112.500], ["M9", 408.125, 118.500], ["M9", 414.375, 106.500], ["M9", 414.375, 112.500], ["M9", 414.375, 118.500],
  ["M9", 408.125, 156.500], ["M9", 408.125, 162.500], ["M9", 408.125, 168.500], ["M9", 414.375, 156.500], ["M9", 414.375, 162.500], ["M9", 414.375, 168.500],
  ["M9", 408.125, 206.500], ["M9", 408.125, 212.500], ["M9", 408.125, 218.500], ["M9", 414.375, 206.500], ["M9", 414.375, 212.500], ["M9", 414.375, 218.500],
  ["M9", 408.125, 256.500], ["M9", 408.125, 262.500], ["M9", 408.125, 268.500], ["M9", 414.375, 256.500], ["M9", 414.375, 262.500], ["M9", 414.375, 268.500],
  ["M9", 408.125, 306.500], ["M9", 408.125, 312.500], ["M9", 408.125, 318.500], ["M9", 414.375, 306.500], ["M9", 414.375, 312.500], ["M9", 414.375, 318.500],
  ["M9", 408.125, 356.500], ["M9", 408.125, 362.500], ["M9", 408.125, 368.500], ["M9", 414.375, 356.500], ["M9", 414.375, 362.500], ["M9", 414.375, 368.500],
  ["M9", 408.125, 406.500], ["M9", 408.125, 412.500], ["M9", 408.125, 418.500], ["M9", 414.375, 406.500], ["M9", 414.375, 412.500], ["M9", 414.375, 418.500],
  ["M9", 408.125, 456.500], ["M9", 408.125, 462.500], ["M9", 408.125, 468.500], ["M9", 414.375, 456.500], ["M9", 414.375, 462.500], ["M9", 414.375, 468.500],
  ["M9", 458.125, 6.500], ["M9", 458.125, 12.500], ["M9", 458.125, 18.500], ["M9", 464.375, 6.500], ["M9", 464.375, 12.500], ["M9", 464.375, 18.500],
  ["M9", 458.125, 56.500], ["M9", 458.125, 62.500], ["M9", 458.125, 68.500], ["M9", 464.375, 56.500], ["M9", 464.375, 62.500], ["M9", 464.375, 68.500],
  ["M9", 458.125, 106.500], ["M9", 458.125, 112.500], ["M9", 458.125, 118.500], ["M9", 464.375, 106.500], ["M9", 464.375, 112.500], ["M9", 464.375, 118.500],
  ["M9", 458.125, 156.500], ["M9", 458.125, 162.500], ["M9", 458.125, 168.500], ["M9", 464.375, 156.500], ["M9", 464.375, 162.500], ["M9", 464.375, 168.500],
  ["M9", 458.125, 206.500], ["M9", 458.125, 212.500], ["M9", 458.125, 218.500], ["M9", 464.375, 206.500], ["M9", 464.375, 212.500], ["M9", 464.375, 218.500],
  ["M9", 458.125, 256.500], ["M9", 458.125, 262.500], ["M9", 458.125, 268.500], ["M9", 464.375, 256.500], ["M9", 464.375, 262.500], ["M9", 464.375, 268.500],
  ["M9", 458.125, 306.500], ["M9", 458.125, 312.500], ["M9", 458.125, 318.500], ["M9", 464.375, 306.500], ["M9", 464.375, 312.500], ["M9", 464.375, 318.500],
  ["M9", 458.125, 356.500], ["M9", 458.125, 362.500], ["M9", 458.125, 368.500], ["M9", 464.375, 356.500], ["M9", 464.375, 362.500], ["M9", 464.375, 368.500],
  ["M9", 458.125, 406.500], ["M9", 458.125, 412.500], ["M9", 458.125, 418.500], ["M9", 464.375, 406.500], ["M9", 464.375, 412.500], ["M9", 464.375, 418.500],
  ["M9", 458.125, 456.500], ["M9", 458.125, 462.500], ["M9", 458.125, 468.500], ["M9", 464.375, 456.500], ["M9", 464.375, 462.500], ["M9", 464.375, 468.500],
  ["M9", 508.125, 6.500], ["M9", 508.125, 12.500], ["M9", 508.125, 18.500], ["M9", 514.375, 6.500], ["M9", 514.375, 12.500], ["M9", 514.375, 18.500],
  ["M9", 508.125, 56.500], ["M9", 508.125, 62.500], ["M9", 508.125, 68.500], ["M9", 514.375, 56.500], ["M9", 514.375, 62.500], ["M9", 514.375, 68.500],
  ["M9", 508.125, 106.500], ["M9", 508.125, 112.500], ["M9", 508.125, 118.500], ["M9", 514.375, 106.500], ["M9", 514.375, 112.500], ["M9", 514.375, 118.500],
  ["M9", 508.125, 156.500], ["M9", 508.125, 162.500], ["M9", 508.125, 168.500], ["M9", 514.375, 156.500], ["M9", 514.375, 162.500], ["M9", 514.375, 168.500],
  ["M9", 508.125, 206.500], ["M9", 508.125, 212.500], ["M9", 508.125, 218.500], ["M9", 514.375, 206.500], ["M9", 514.375, 212.500], ["M9", 514.375, 218.500],
  ["M9", 508.125, 256.500], ["M9", 508.125, 262.500], ["M9", 508.125, 268.500], ["M9", 514.375, 256.500], ["M9", 514.375, 262.500], ["M9", 514.375, 268.500],
  ["M9", 508.125, 306.500], ["M9", 508.125, 312.500], ["M9", 508.125, 318.500], ["M9", 514.375, 306.500], ["M9", 514.375, 312.500], ["M9", 514.375, 318.500],
  ["M9", 508.125, 356.500], ["M9", 508.125, 362.500], ["M9", 508.125, 368.500], ["M9", 514.375, 356.500], ["M9", 514.375, 362.500], ["M9", 514.375, 368.500],
  ["M9", 508.125, 406.500], ["M9", 508.125, 412.500], ["M9", 508.125, 418.500], ["M9", 514.375, 406.500], ["M9", 514.375, 412.500], ["M9", 514.375, 418.500],
  ["M9", 508.125, 456.500], ["M9", 508.125, 462.500], ["M9", 508.125, 468.500], ["M9", 514.375, 456.500], ["M9", 514.375, 462.500], ["M9", 514.375, 468.500],
]
sources.VSS = [
  ["M9", 36.250, 31.500], ["M9", 36.250, 37.500], ["M9", 36.250, 43.500], ["M9", 42.500, 31.500], ["M9", 42.500, 37.500], ["M9", 42.500, 43.500],
  ["M9", 36.250, 81.500], ["M9", 36.250, 87.500], ["M9", 36.250, 93.500], ["M9", 42.500, 81.500], ["M9", 42.500, 87.500], ["M9", 42.500, 93.500],
  ["M9", 36.250, 131.500], ["M9", 36.250, 137.500], ["M9", 36.250, 143.500], ["M9", 42.500, 131.500], ["M9", 42.500, 137.500], ["M9", 42.500, 143.500],
  ["M9", 36.250, 181.500], ["M9", 36.250, 187.500], ["M9", 36.250, 193.500], ["M9", 42.500, 181.500], ["M9", 42.500, 187.500], ["M9", 42.500, 193.500],
  ["M9", 36.250, 231.500], ["M9", 36.250, 237.500], ["M9", 36.250, 243.500], ["M9", 42.500, 231.500], ["M9", 42.500, 237.500], ["M9", 42.500, 243.500],
  ["M9", 36.250, 281.500], ["M9", 36.250, 287.500], ["M9", 36.250, 293.500], ["M9", 42.500, 281.500], ["M9", 42.500, 287.500], ["M9", 42.500, 293.500],
  ["M9", 36.250, 331.500], ["M9", 36.250, 337.500], ["M9", 36.250, 343.500], ["M9", 42.500, 331.500], ["M9", 42.500, 337.500], ["M9", 42.500, 343.500],
  ["M9", 36.250, 381.500], ["M9", 36.250, 387.500], ["M9", 36.250, 393.500], ["M9", 42.500, 381.500], ["M9", 42.500, 387.500], ["M9", 42.500, 393.500],
  ["M9", 36.250, 431.500], ["M9", 36.250, 437.500], ["M9", 36.250, 443.500], ["M9", 42.500, 431.500], ["M9", 42.500, 437.500], ["M9", 42.500, 443.500],
  ["M9", 36.250, 481.500], ["M9", 36.250, 487.500], ["M9", 36.250, 493.500], ["M9", 42.500, 481.500], ["M9", 42.500, 487.500], ["M9", 42.500, 493.500],
  ["M9", 86.250, 31.500], ["M9", 86.250, 37.500], ["M9", 86.250, 43.500], ["M9", 92.500, 31.500], ["M9", 92.500, 37.500], ["M9", 92.500, 43.500],
  ["M9", 86.250, 81.500], ["M9", 86.250, 87.500], ["M9", 86.250, 93.500], ["M9", 92.500, 81.500], ["M9", 92.500, 87.500], ["M9", 92.500, 93.500],
  ["M9", 86.250, 131.500], ["M9", 86.250, 137.500], ["M9", 86.250, 143.500], ["M9", 92.500, 131.500], ["M9", 92.500, 137.500], ["M9", 92.500, 143.500],
  ["M9", 86.250, 181.500], ["M9", 86.250, 187.500], ["M9", 86.250, 193.500], ["M9", 92.500, 181.500], ["M9", 92.500, 187.500], ["M9", 92.500, 193.500],
  ["M9", 86.250, 231.500], ["M9", 86.250, 237.500], ["M9", 86.250, 243.500], ["M9", 92.500, 231.500], ["M9", 92.500, 237.500], ["M9", 92.500, 243.500],
  ["M9", 86.250, 281.500], ["M9", 86.250, 287.500], ["M9", 86.250, 293.500], ["M9", 92.500, 281.500], ["M9", 92.500, 287.500], ["M9", 92.500, 293.500],
  ["M9", 86.250, 331.500], ["M9", 86.250, 337.500], ["M9", 86.250, 343.500], ["M9", 92.500, 331.500], ["M9", 92.500, 337.500], ["M9", 92.500, 343.500],
  ["M9", 86.250, 381.500], ["M9", 86.250, 387.500], ["M9", 86.250, 393.500], ["M9", 92.500, 381.500], ["M9", 92.500, 387.500], ["M9", 92.500, 393.500],
  ["M9", 86.250, 431.500], ["M9", 86.250, 437.500], ["M9", 86.250, 443.500], ["M9", 92.500, 431.500], ["M9", 92.500, 437.500], ["M9", 92.500, 443.500],
  ["M9", 86.250, 481.500], ["M9", 86.250, 487.500], ["M9", 86.250, 493.500], ["M9", 92.500, 481.500], ["M9", 92.500, 487.500], ["M9", 92.500, 493.500],
  ["M9", 136.250, 31.500], ["M9", 136.250, 37.500], ["M9", 136.250, 43.500], ["M9", 142.500, 31.500], ["M9", 142.500, 37.500], ["M9", 142.500, 43.500],
  ["M9", 136.250, 81.500], ["M9", 136.250, 87.500], ["M9", 136.250, 93.500], ["M9", 142.500, 81.500], ["M9", 142.500, 87.500], ["M9", 142.500, 93.500],
  ["M9", 136.250, 131.500], ["M9", 136.250, 137.500], ["M9", 136.250, 143.500], ["M9", 142.500, 131.500], ["M9", 142.500, 137.500], ["M9", 142.500, 143.500],
  ["M9", 136.250, 181.500], ["M9", 136.250, 187.500], ["M9", 136.250, 193.500], ["M9", 142.500, 181.500], ["M9", 142.500, 187.500], ["M9", 142.500, 193.500],
  ["M9", 136.250, 231.500], ["M9", 136.250, 237.500], ["M9", 136.250, 243.500], ["M9", 142.500, 231.500], ["M9", 142.500, 237.500], ["M9", 142.500, 243.500],
  ["M9", 136.250, 281.500], ["M9", 136.250, 287.500], ["M9", 136.250, 293.500], ["M9", 142.500, 281.500], ["M9", 142.500, 287.500], ["M9", 142.500, 293.500],
  ["M9", 136.250, 331.500], ["M9", 136.250, 337.500], ["M9", 136.250, 343.500], ["M9", 142.500, 331.500], ["M9", 142.500, 337.500], ["M9", 142.500, 343.500],
  ["M9", 136.250, 381.500], ["M9", 136.250, 387.500], ["M9", 136.250, 393.500], ["M9", 142.500, 381.500], ["M9", 142.500, 387.500], ["M9", 142.500, 393.500],
  ["M9", 136.250, 431.500], ["M9", 136.250, 437.500], ["M9", 136.250, 443.500], ["M9", 142.500, 431.500], ["M9", 142.500, 437.500], ["M9", 142.500, 443.500],
  ["M9", 136.250, 481.500], ["M9", 136.250, 487.500], ["M9", 136.250, 493.500], ["M9", 142.500, 481.500], ["M9", 142.500, 487.500], ["M9", 142.500, 493.500],
  ["M9", 186.250, 31.500], ["M9", 186.250, 37.500], ["M9", 186.250, 43.500], ["M9", 192.500, 31.500], ["M9", 192.500, 37.500], ["M9", 192.500, 43.500],
  ["M9", 186.250, 81.500], ["M9", 186.250, 87.500], ["M9", 186.250, 93.500], ["M9", 192.500, 81.500], ["M9", 192.500, 87.500], ["M9", 192.500, 93.500],
  ["M9", 186.250, 131.500], ["M9", 186.250, 137.500], ["M9", 186.250, 143.500], ["M9", 192.500, 131.500], ["M9", 192.500, 137.500], ["M9", 192.500, 143.500],
  ["M9", 186.250, 181.500], ["M9", 186.250, 187.500], ["M9", 186.250, 193.500], ["M9", 192.500, 181.500], ["M9", 192.500, 187.500], ["M9", 192.500, 193.500],
  ["M9", 186.250, 231.500], ["M9", 186.250, 237.500], ["M9", 186.250, 243.500], ["M9", 192.500, 231.500], ["M9", 192.500, 237.500], ["M9", 192.500, 243.500],
  ["M9", 186.250, 281.500], ["M9", 186.250, 287.500], ["M9", 186.250, 293.500], ["M9", 192.500, 281.500], ["M9", 192.500, 287.500], ["M9", 192.500, 293.500],
  ["M9", 186.250, 331.500], ["M9", 186.250, 337.500], ["M9", 186.250, 343.500], ["M9", 192.500, 331.500], ["M9", 192.500, 337.500], ["M9", 192.500, 343.500],
  ["M9", 186.250, 381.500], ["M9", 186.250, 387.500], ["M9", 186.250, 393.500], ["M9", 192.500, 381.500], ["M9", 192.500, 387.500], ["M9", 192.500, 393.500],
  ["M9", 186.250, 431.500], ["M9", 186.250, 437.500], ["M9", 186.250, 443.500], ["M9", 192.500, 431.500], ["M9", 192.500, 437.500], ["M9", 192.500, 443.500],
  ["M9", 186.250, 481.500], ["M9", 186.250, 487.500], ["M9", 186.250, 493.500], ["M9", 192.500, 481.500], ["M9", 192.500, 487.500], ["M9", 192.500, 493.500],
  ["M9", 236.250, 31.500], ["M9", 236.250, 37.500], ["M9", 236.250, 43.500], ["M9", 242.500, 31.500], ["M9", 242.500, 37.500], ["M9", 242.500, 43.500],
  ["M9", 236.250, 81.500], ["M9", 236.250, 87.500], ["M9", 236.250, 93.500], ["M9", 242.500, 81.500], ["M9", 242.500, 87.500], ["M9", 242.500, 93.500],
  ["M9", 236.250, 131.500], ["M9", 236.250, 137.500], ["M9", 236.250, 143.500], ["M9", 242.500, 131.500], ["M9", 242.500, 137.500], ["M9", 242.500, 143.500],
  ["M9", 236.250, 181.500], ["M9", 236.250, 187.500], ["M9", 236.250, 193.500], ["M9", 242.500, 181.500], ["M9", 242.500, 187.500], ["M9", 242.500, 193.500],
  ["M9", 236.250, 231.500], ["M9", 236.250, 237.500], ["M9", 236.250, 243.500], ["M9", 242.500, 231.500], ["M9", 242.500, 237.500], ["M9", 242.500, 243.500],
  ["M9", 236.250, 281.500], ["M9", 236.250, 287.500], ["M9", 236.250, 293.500], ["M9", 242.500, 281.500], ["M9", 242.500, 287.500], ["M9", 242.500, 293.500],
  ["M9", 236.250, 331.500], ["M9", 236.250, 337.500], ["M9", 236.250, 343.500], ["M9", 242.500, 331.500], ["M9", 242.500, 337.500], ["M9", 242.500, 343.500],
  ["M9", 236.250, 381.500], ["M9", 236.250, 387.500], ["M9", 236.250, 393.500], ["M9", 242.500, 381.500], ["M9", 242.500, 387.500], ["M9", 242.500, 393.500],
  ["M9", 236.250, 431.500], ["M9", 236.250, 437.500], ["M9", 236.250, 443.500], ["M9", 242.500, 431.500], ["M9", 242.500, 437.500], ["M9", 242.500, 443.500],
  ["M9", 236.250, 481.500], ["M9", 236.250, 487.500], ["M9", 236.250, 493.500], ["M9", 242.500, 481.500], ["M9", 242.500, 487.500], ["M9", 242.500, 493.500],
  ["M9", 286.250, 31.500], ["M9", 286.250, 37.500], ["M9", 286.250, 43.500], ["M9", 292.500, 31.500], ["M9", 292.500, 37.500], ["M9", 292.500, 43.500],
  ["M9", 286.250, 81.500], ["M9", 286.250, 87.500], ["M9", 286.250, 93.500], ["M9", 292.500, 81.500], ["M9", 292.500, 87.500], ["M9", 292.500, 93.500],
  ["M9", 286.250, 131.500], ["M9", 286.250, 137.500], ["M9", 286.250, 143.500], ["M9", 292.500, 131.500], ["M9", 292.500, 137.500], ["M9", 292.500, 143.500],
  ["M9", 286.250, 181.500], ["M9", 286.250, 187.500], ["M9", 286.250, 193.500], ["M9", 292.500, 181.500], ["M9", 292.500, 187.500], ["M9", 292.500, 193.500],
  ["M9", 286.250, 231.500], ["M9", 286.250, 237.500], ["M9", 286.250, 243.500], ["M9", 292.500, 231.500], ["M9", 292.500, 237.500], ["M9", 292.500, 243.500],
  ["M9", 286.250, 281.500], ["M9", 286.250, 287.500], ["M9", 286.250, 293.500], ["M9", 292.500, 281.500], ["M9", 292.500, 287.500], ["M9", 292.500, 293.500],
  ["M9", 286.250, 331.500], ["M9", 286.250, 337.500], ["M9", 286.250, 343.500], ["M9", 292.500, 331.500], ["M9", 292.500, 337.500], ["M9", 292.500, 343.500],
  ["M9", 286.250, 381.500], ["M9", 286.250, 387.500], ["M9", 286.250, 393.500], ["M9", 292.500, 381.500], ["M9", 292.500, 387.500], ["M9", 292.500, 393.500],
  ["M9", 286.250, 431.500], ["M9", 286.250, 437.500], ["M9", 286.250, 443.500], ["M9", 292.500, 431.500], ["M9", 292.500, 437.500], ["M9", 292.500, 443.500],
  ["M9", 286.250, 481.500], ["M9", 286.250, 487.500], ["M9", 286.250, 493.500], ["M9", 292.500, 481.500], ["M9", 292.500, 487.500], ["M9", 292.500, 493.500],
  ["M9", 336.250, 31.500], ["M9", 336.250, 37.500], ["M9", 336.250, 43.500], ["M9", 342.500, 31.500], ["M9", 342.500, 37.500], ["M9", 342.500, 43.500],
  ["M9", 336.250, 81.500], ["M9", 336.250, 87.500], ["M9", 336.250, 93.500], ["M9", 342.500, 81.500], ["M9", 342.500, 87.500], ["M9", 342.500, 93.500],
  ["M9", 336.250, 131.500], ["M9", 336.250, 137.500], ["M9", 336.250, 143.500], ["M9", 342.500, 131.500], ["M9", 342.500, 137.500], ["M9", 342.500, 143.500],
  ["M9", 336.250, 181.500], ["M9", 336.250, 187.500], ["M9", 336.250, 193.500], ["M9", 342.500, 181.500], ["M9", 342.500, 187.500], ["M9", 342.500, 193.500],
  ["M9", 336.250, 231.500], ["M9", 336.250, 237.500], ["M9", 336.250, 243.500], ["M9", 342.500, 231.500], ["M9", 342.500, 237.500], ["M9", 342.500, 243.500],
  ["M9", 336.250, 281.500], ["M9", 336.250, 287.500], ["M9", 336.250, 293.500], ["M9", 342.500, 281.500], ["M9", 342.500, 287.500], ["M9", 342.500, 293.500],
  ["M9", 336.250, 331.500], ["M9", 336.250, 337.500], ["M9", 336.250, 343.500], ["M9", 342.500, 331.500], ["M9", 342.500, 337.500], ["M9", 342.500, 343.500],
  ["M9", 336.250, 381.500], ["M9", 336.250, 387.500], ["M9", 336.250, 393.500], ["M9", 342.500, 381.500], ["M9", 342.500, 387.500], ["M9", 342.500, 393.500],
  ["M9", 336.250, 431.500], ["M9", 336.250, 437.500], ["M9", 336.250, 443.500], ["M9", 342.500, 431.500], ["M9", 342.500, 437.500], ["M9", 342.500, 443.500],
  ["M9", 336.250, 481.500], ["M9", 336.250, 487.500], ["M9", 336.250, 493.500], ["M9", 342.500, 481.500], ["M9", 342.500, 487.500], ["M9", 342.500, 493.500],
  ["M9", 386.250, 31.500], ["M9", 386.250, 37.500], ["M9", 386.250, 43.500], ["M9", 392.500, 31.500], ["M9", 392.500, 37.500], ["M9", 392.500, 43.500],
  ["M9", 386.250, 81.500], ["M9", 386.250, 87.500], ["M9", 386.250, 93.500], ["M9", 392.500, 81.500], ["M9", 392.500, 87.500], ["M9", 392.500, 93.500],
  ["M9", 386.250, 131.500], ["M9", 386.250, 137.500], ["M9", 386.250, 143.500], ["M9", 392.500, 131.500], ["M9", 392.500, 137.500], ["M9", 392.500, 143.500],
  ["M9", 386.250, 181.500], ["M9", 386.250, 187.500], ["M9", 386.250, 193.500], ["M9", 392.500, 181.500], ["M9", 392.500, 187.500], ["M9", 392.500, 193.500],
  ["M9", 386.250, 231.500], ["M9", 386.250, 237.500], ["M9", 386.250, 243.500], ["M9", 392.500, 231.500], ["M9", 392.500, 237.500], ["M9", 392.500, 243.500],
  ["M9", 386.250, 281.500], ["M9", 386.250, 287.500], ["M9", 386.250, 293.500], ["M9", 392.500, 281.500], ["M9", 392.500, 287.500], ["M9", 392.500, 293.500],
  ["M9", 386.250, 331.500], ["M9", 386.250, 337.500], ["M9", 386.250, 343.500], ["M9", 392.500, 331.500], ["M9", 392.500, 337.500], ["M9", 392.500, 343.500],
  ["M9", 386.250, 381.500], ["M9", 386.250, 387.500], ["M9", 386.250, 393.500], ["M9", 392.500, 381.500], ["M9", 392.500, 387.500], ["M9", 392.500, 393.500],
  ["M9", 386.250, 431.500], ["M9", 386.250, 437.500], ["M9", 386.250, 443.500], ["M9", 392.500, 431.500], ["M9", 392.500, 437.500], ["M9", 392.500, 443.500],
  ["M9", 386.250, 481.500], ["M9", 386.250, 487.500], ["M9", 386.250, 493.500], ["M9", 392.500, 481.500], ["M9", 392.500, 487.500], ["M9", 392.500, 493.500],
  ["M9", 436.250, 31.500], ["M9", 436.250, 37.500], ["M9", 436.250, 43.500], ["M9", 442.500, 31.500], ["M9", 442.500, 37.500], ["M9", 442.500, 43.500],
  ["M9", 436.250, 81.500], ["M9", 436.250, 87.500], ["M9", 436.250, 93.500], ["M9", 442.500, 81.500], ["M9", 442.500, 87.500], ["M9", 442.500, 93.500],
  ["M9", 436.250, 131.500], ["M9", 436.250, 137.500], ["M9", 436.250, 143.500], ["M9", 442.500, 131.500], ["M9", 442.500, 137.500], ["M9", 442.500, 143.500],
  ["M9", 436.250, 181.500], ["M9", 436.250, 187.500], ["M9", 436.250, 193.500], ["M9", 442.500, 181.500], ["M9", 442.500, 187.500], ["M9", 442.500, 193.500],
  ["M9", 436.250, 231.500], ["M9", 436.250, 237.500], ["M9", 436.250, 243.500], ["M9", 442.500, 231.500], ["M9", 442.500, 237.500], ["M9", 442.500, 243.500],
  ["M9", 436.250, 281.500], ["M9", 436.250, 287.500], ["M9", 436.250, 293.500], ["M9", 442.500, 281.500], ["M9", 442.500, 287.500], ["M9", 442.500, 293.500],
  ["M9", 436.250, 331.500], ["M9", 436.250, 337.500], ["M9", 436.250, 343.500], ["M9", 442.500, 331.500], ["M9", 442.500, 337.500], ["M9", 442.500, 343.500],
  ["M9", 436.250, 381.500], ["M9", 436.250, 387.500], ["M9", 436.250, 393.500], ["M9", 442.500, 381.500], ["M9", 442.500, 387.500], ["M9", 442.500, 393.500],
  ["M9", 436.250, 431.500], ["M9", 436.250, 437.500], ["M9", 436.250, 443.500], ["M9", 442.500, 431.500], ["M9", 442.500, 437.500], ["M9", 442.500, 443.500],
  ["M9", 436.250, 481.500], ["M9", 436.250, 487.500], ["M9", 436.250, 493.500], ["M9", 442.500, 481.500], ["M9", 442.500, 487.500], ["M9", 442.500, 493.500],
  ["M9", 486.250, 31.500], ["M9", 486.250, 37.500], ["M9", 486.250, 43.500], ["M9", 492.500, 31.500], ["M9", 492.500, 37.500], ["M9", 492.500, 43.500],
  ["M9", 486.250, 81.500], ["M9", 486.250, 87.500], ["M9", 486.250, 93.500], ["M9", 492.500, 81.500], ["M9", 492.500, 87.500], ["M9", 492.500, 93.500],
  ["M9", 486.250, 131.500], ["M9", 486.250, 137.500], ["M9", 486.250, 143.500], ["M9", 492.500, 131.500], ["M9", 492.500, 137.500], ["M9", 492.500, 143.500],
  ["M9", 486.250, 181.500], ["M9", 486.250, 187.500], ["M9", 486.250, 193.500], ["M9", 492.500, 181.500], ["M9", 492.500, 187.500], ["M9", 492.500, 193.500],
  ["M9", 486.250, 231.500], ["M9", 486.250, 237.500], ["M9", 486.250, 243.500], ["M9", 492.500, 231.500], ["M9", 492.500, 237.500], ["M9", 492.500, 243.500],
  ["M9", 486.250, 281.500], ["M9", 486.250, 287.500], ["M9", 486.250, 293.500], ["M9", 492.500, 281.500], ["M9", 492.500, 287.500], ["M9", 492.500, 293.500],
  ["M9", 486.250, 331.500], ["M9", 486.250, 337.500], ["M9", 486.250, 343.500], ["M9", 492.500, 331.500], ["M9", 492.500, 337.500], ["M9", 492.500, 343.500],
  ["M9", 486.250, 381.500], ["M9", 486.250, 387.500], ["M9", 486.250, 393.500], ["M9", 492.500, 381.500], ["M9", 492.500, 387.500], ["M9", 492.500, 393.500],
  ["M9", 486.250, 431.500], ["M9", 486.250, 437.500], ["M9", 486.250, 443.500], ["M9", 492.500, 431.500], ["M9", 492.500, 437.500], ["M9", 492.500, 443.500],
  ["M9", 486.250, 481.500], ["M9", 486.250, 487.500], ["M9", 486.250, 493.500], ["M9", 492.500, 481.500], ["M9", 492.500, 487.500], ["M9", 492.500, 493.500],
]
